source flow/setup.tcl

# OUTLINE
# Before the outline is frozen the core follows the target utilization.
if {$die_width > 0} {
    set core_right [expr {$die_width - $core_margin}]
    set core_top [expr {$die_height - $core_margin}]
    initialize_floorplan -site $site \
        -die_area "0 0 $die_width $die_height" \
        -core_area "$core_margin $core_margin $core_right $core_top"
} else {
    initialize_floorplan -site $site \
        -utilization $target_utilization \
        -aspect_ratio $aspect_ratio \
        -core_space $core_margin
}

# TRACKS
source $platform/openRoad/make_tracks.tcl

run_level_scripts $floorplan_scripts

write_cell_summary $result.cells.json
report_design_area
save_stage
