source flow/setup.tcl

set_dont_use $dont_use

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# Stitched by location once the cells have their first places.
if {[info exists scan_stitch_script] && $scan_stitch_script ne ""} {
    source $scan_stitch_script
}

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

run_level_scripts $place_scripts

write_cell_summary $result.cells.json
report_design_area
save_stage
