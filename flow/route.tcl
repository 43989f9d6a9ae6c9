source flow/setup.tcl

set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $result.congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $result.drc.rpt -droute_end_iter 64 -verbose 1

# REPAIR ON EXTRACTED WIRES
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
set open_faults [check_wiring]
set violations [finish_route]
puts "route: $violations router violations, $open_faults wiring faults"

write_cell_summary $result.cells.json
report_design_area
save_stage
