name,figure,value
rxeq_lane,bench_cycles,4910
rxeq_lane,bench_idle_cycle_pct,5.543
rxeq_lane,bench_latency_max_cycles,14
rxeq_lane,bench_symbols_per_valid_cycle,20
rxeq_lane,cell_area_um2,10444
rxeq_lane,core_area_um2,13545.2
rxeq_lane,die_area_um2,14082.6
rxeq_lane,excepted_endpoints,1672
rxeq_lane,exceptions,28
rxeq_lane,hold_slack_ns,0.009974
rxeq_lane,max_delays_ns,17.667
rxeq_lane,period_ns,0.711111
rxeq_lane,power_mw,29.7405
rxeq_lane,setup_slack_ns,0.029232
rxeq_lane,synth_cells,55143
rxeq_lane,timed_endpoints,40375
rxeq_lane,wire_length_um,327327
rxeq_top,bench_cycles,4910
rxeq_top,bench_idle_cycle_pct,5.543
rxeq_top,bench_latency_max_cycles,14
rxeq_top,bench_symbols_per_valid_cycle,20
rxeq_top,cell_area_um2,14902
rxeq_top,core_area_um2,92204.9
rxeq_top,die_area_um2,93549
rxeq_top,excepted_endpoints,4306
rxeq_top,exceptions,18
rxeq_top,hold_slack_ns,0.010219
rxeq_top,max_delays_ns,17.217
rxeq_top,period_ns,0.711111
rxeq_top,power_mw,269.574
rxeq_top,setup_slack_ns,0.036841
rxeq_top,synth_cells,75530
rxeq_top,timed_endpoints,80122
rxeq_top,wire_length_um,641602
rxeq_top_derivative,bench_cycles,4910
rxeq_top_derivative,bench_idle_cycle_pct,5.543
rxeq_top_derivative,bench_latency_max_cycles,14
rxeq_top_derivative,bench_symbols_per_valid_cycle,20
rxeq_top_derivative,cell_area_um2,16565
rxeq_top_derivative,core_area_um2,93086.9
rxeq_top_derivative,die_area_um2,94452.2
rxeq_top_derivative,excepted_endpoints,4306
rxeq_top_derivative,exceptions,18
rxeq_top_derivative,hold_slack_ns,0.007229
rxeq_top_derivative,max_delays_ns,17.217
rxeq_top_derivative,period_ns,0.711111
rxeq_top_derivative,power_mw,275.202
rxeq_top_derivative,setup_slack_ns,0.00815
rxeq_top_derivative,synth_cells,74832
rxeq_top_derivative,timed_endpoints,81634
rxeq_top_derivative,wire_length_um,720279
