# COMMON
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set clock_layer M5
set signal_layers M2-M6
set clock_layers M4-M6
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# FLOORPLAN
# The outline holds the placed netlist with its taps at 72% of the core, about
# twice as tall as wide. Placement adds some 2% to the scan netlist's area
# (9,504 um2 at scan, 9,710 um2 placed, 55,143 cells), so make lane-outline,
# which sizes from the scan netlist, reads about 70% here.
set die_width 84.672
set die_height 166.320
set core_margin 1.08
set target_utilization 72
set aspect_ratio 2.0
set floorplan_scripts {}

# PINS
set pin_script flow/rxeq_lane/pins.py
set pin_layer_vertical M5
set pin_layer_horizontal M4

# POWER GRID
# The partition may drop 1% of the supply. With M5 straps every 10.8 um the
# rails between them dropped 1.14% in the first routed run, so M5 is doubled.
set tap_distance 20
set strap_pitch_m5 5.4
set strap_pitch_m6 10.8
set supply_pin_layer M6
set pdn_scripts {}

# SCAN
set scan_exclude {*_sync.stage* *_sync.q*}
set scan_chains {cclk {0 1 2 3} rclk 4 rgclk 5}   ;# clock port, then its chains
set scan_stitch_script flow/scan_stitch.tcl

# PLACEMENT
set place_density 0.78
set place_scripts {}

# REPORTS
set report_scripts {flow/rxeq_lane/report_units.tcl}

# CLOCK TREE
# Skew and slew aims of the tree, under the plan's limits of 120 ps of cclk
# skew across the hierarchy and 60 ps of clock slew at the typical corner.
set cts_max_skew 30
set cts_max_slew 55
set cts_cluster_size 24
set cts_ndr half
set cts_scripts {}
set setup_margin 5
set hold_margin 10

# ROUTING
set route_adjustment 0.3
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
