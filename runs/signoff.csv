name,figure,value
rxeq_lane,bench_cycles,4910
rxeq_lane,bench_idle_cycle_pct,5.543
rxeq_lane,bench_latency_max_cycles,14
rxeq_lane,bench_symbols_per_valid_cycle,20
rxeq_lane,cell_area_um2,10296.3
rxeq_lane,core_area_um2,13723.4
rxeq_lane,die_area_um2,14265.5
rxeq_lane,excepted_endpoints,1614
rxeq_lane,exceptions,28
rxeq_lane,hold_slack_ns,0.009297
rxeq_lane,max_delays_ns,17.667
rxeq_lane,period_ns,0.711111
rxeq_lane,power_mw,29.164
rxeq_lane,setup_slack_ns,0.021097
rxeq_lane,synth_cells,56373
rxeq_lane,timed_endpoints,40375
rxeq_lane,wire_length_um,315826
