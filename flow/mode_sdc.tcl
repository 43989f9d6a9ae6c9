source flow/setup.tcl

# MODE CONSTRAINTS
# Read again behind the tree, so that the port delays take their reference
# pins, and written out whole for the integration.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_sdc $::env(MODE_SDC)
