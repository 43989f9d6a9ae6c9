source flow/setup.tcl
set prefix [file rootname $::env(INPUT)]

# TIMING
# Slow corner only, with the derates and uncertainty of the constraints.
estimate_parasitics -placement
set timing $prefix.timing.rpt
report_worst_slack -max > $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 5 -format end >> $timing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# UTILIZATION
report_design_area

run_level_scripts $report_scripts

# CONGESTION
# A global route of the placed cells shows where routes crowd; the result
# is not saved.
global_route -allow_congestion -verbose -congestion_report_file $prefix.congestion.rpt
