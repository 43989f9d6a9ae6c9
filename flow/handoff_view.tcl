# The views must not count the top's port drivers into the partition's arcs,
# so set_driving_cell is read as a no-op here.
set skip_driving_cells 1
source flow/setup.tcl

# TIMING MODEL
# One corner a session, from the routed level's extracted parasitics.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The layout's constraints take setup off the scan ports, so that repair sees
# only their hold. The model must carry their setup too, which shift times.
sta::unset_path_exceptions -setup -from [get_ports scan_in*]
sta::unset_path_exceptions -setup -to [get_ports scan_out*]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(MODEL_LIB)
