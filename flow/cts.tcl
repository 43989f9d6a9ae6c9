source flow/setup.tcl

set_dont_use $dont_use

# CLOCK TREES
# The limits follow the plan's skew and insertion budgets. The tree is
# estimated on the clock layers, where it will be routed.
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew \
    -sink_clustering_size $cts_cluster_size -apply_ndr $cts_ndr
set_propagated_clock [all_clocks]

run_level_scripts $cts_scripts

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_cell_summary $result.cells.json
report_design_area
report_worst_slack -max
report_worst_slack -min
save_stage
