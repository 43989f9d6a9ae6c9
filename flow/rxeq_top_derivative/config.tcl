# COMMON
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set clock_layer M5
set signal_layers M2-M7
set clock_layers M4-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# FLOORPLAN
# The derivative's die is 395.28 x 238.95 um (1.654:1, 94,452 um2), within the
# area goal. Above the 166.32 um partitions the band takes 67.23 um, and the
# rest of the width is a strip east of u_lane3.
# The strip holds the ring master beside the ring ports and the units of lane
# 3 that work on the partition's north pins (plan, section Area recovery).
set lane_abstract [lsearch -inline -glob $::env(CELL_LEFS) *rxeq_lane*.lef]
if {$lane_abstract eq ""} { error "no abstract of rxeq_lane among the LEF files" }
set lef_handle [open $lane_abstract]
if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [read $lef_handle] -> lane_width lane_height]} {
    error "no SIZE in $lane_abstract"
}
close $lef_handle
set lane_pitch [expr {ceil(($lane_width + 8.0) / 1.728 - 1e-6) * 1.728}]
set lane_side 5.184
set lane_south 5.4
set band_height 67.23
set core_margin 1.08
set east_strip 20.304
set die_width [expr {2 * $lane_side + 3 * $lane_pitch + $lane_width + $east_strip}]
set die_height [expr {$lane_south + $lane_height + $band_height}]
set target_utilization 66
set aspect_ratio 1.7
set capture_channel 19.008
set row_halo 2.0

# The chip's M9 supply straps run north to south on a 43.2 um pitch from
# x = 16.2 um and feed its M8 straps above the block. The weight banks stand
# under them where they can, so that their current takes the shortest way
# through the chip's grid.
set chip_m9_pitch 43.2
set chip_m9_offset 16.2
set floorplan_scripts {flow/rxeq_top_derivative/floorplan.tcl}

# PINS
set pin_script flow/rxeq_top_derivative/pins.py
set pin_layer_vertical M5
set pin_layer_horizontal M4

# POWER GRID
set tap_distance 20
# The supply pins are the top's M7 straps. The chip crosses them with M8
# straps of each rail every 10.8 um, VSS from y = 2.7 um and VDD 5.4 um above,
# and feeds them at the crossings.
set supply_pin_layer M7
set feed_pitch 10.8
set feed_offset 2.7
set grid_script flow/rxeq_top/pdn.tcl
set pdn_scripts {}

# SCAN
set scan_exclude {*_sync.stage* *_sync.q*}
set scan_chains {cclk {0 1 2 3} rclk0 4 rclk1 5 rclk2 6 rclk3 7 rgclk 8}   ;# clock port, then its chains
set scan_stitch_script flow/scan_stitch.tcl

# PLACEMENT
set place_density 0.70
set lane_density 0.72
set sizing_rounds 16
set place_scripts {flow/rxeq_top_derivative/place_groups.tcl flow/rxeq_top_derivative/repair_price.tcl}

# REPORTS
set report_scripts {flow/rxeq_top/report_units.tcl}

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
