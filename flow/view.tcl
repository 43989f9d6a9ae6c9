# The views must not count the top's port drivers into the partition's arcs,
# so set_driving_cell is read as a no-op here.
set skip_driving_cells 1
source flow/setup.tcl

# TIMING VIEW
# One corner a session. Ideal clocks before the tree: latencies in this view
# are estimates.
set corner $::env(VIEW_CORNER)
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib
