# The views must not count the top's port drivers into the partition's arcs,
# so set_driving_cell is read as a no-op here.
set skip_driving_cells 1
source flow/setup.tcl

# VIEWS
# Ideal clocks before the tree: latencies in this view are estimates.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
write_timing_model -library_name ${design}_slow -cell_name $design $::env(VIEW_DIR)/${design}_slow.lib
