# The views must not count the top's port drivers into the partition's arcs,
# so set_driving_cell is read as a no-op here.
set skip_driving_cells 1
source flow/setup.tcl

# TIMING VIEW
# One corner a session, so that no other corner's delays leak into the view.
# Before the tree, clocks are ideal and the latencies in the view are estimates.
set corner $::env(VIEW_CORNER)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib
