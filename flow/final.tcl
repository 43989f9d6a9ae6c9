source flow/setup.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result.spef
read_spef $result.spef

# HAND-OFF
write_verilog $result.v
write_verilog -include_pwr_gnd $result.pg.v

# TIMING
set timing $result.timing.rpt
foreach corner {slow fast} {
    puts "corner $corner"
}
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 5 -format end >> $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_clock_skew >> $timing
report_clock_min_period >> $timing

write_cell_summary $result.cells.json
report_design_area
save_stage
