set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)

# LIBRARIES AND NETLISTS
# The model is taken from the flat block, as the hand-off SDC is, with the
# partition linked from its netlist and SPEF. Taken over the partition's
# Liberty view, where each partition pin is a lumped load, it gave scan_out[0]
# to [3] up to 6.6 ps less setup slack in shift than the flat block.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design $design
set partitions [lmap cell [get_cells *] { expr {[get_property $cell ref_name] eq $::env(PARTITION) ? [get_full_name $cell] : [continue]} }]
if {![llength $partitions]} {
    error "$design holds no instance of $::env(PARTITION)"
}
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(PARTITION_SPEF)
}

# CONSTRAINTS
# The model must not count the chip's port drivers into its arcs, so
# set_driving_cell is read as a no-op.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The layout's constraints take setup off the scan ports, so that repair sees
# only their hold. The model must carry their setup too, which shift times.
sta::unset_path_exceptions -setup -from [get_ports scan_in*]
sta::unset_path_exceptions -setup -to [get_ports scan_out*]

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(MODEL_LIB)
