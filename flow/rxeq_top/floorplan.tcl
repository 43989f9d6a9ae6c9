proc microns {dbu} { ord::dbu_to_microns $dbu }
proc dbu {microns} { ord::microns_to_dbu $microns }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# Lane index of an instance: the first number in its name (u_lane2, g_lane[2].u_capwr...).
proc lane_of {inst} {
    if {![regexp {(\d+)} [$inst getName] -> lane]} { error "no lane index in [$inst getName]" }
    return $lane
}

proc insts_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}

# PARTITIONS
set block [ord::get_db_block]
set lanes [insts_of rxeq_lane]
if {[llength $lanes] != 4} { error "expected four rxeq_lane instances, found [llength $lanes]" }
set lanes [lsort -command {apply {{a b} { expr {[lane_of $a] - [lane_of $b]} }}} $lanes]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

if {abs($lane_width - $::lane_width) > 0.001 || abs($lane_height - $::lane_height) > 0.001} {
    error "rxeq_lane is $lane_width x $lane_height um in the library, but the die was sized for $::lane_width x $::lane_height"
}
set channel [expr {$::lane_pitch - $lane_width}]
if {$channel > 10.0} { error "channel of [format %.3f $channel] um between partitions exceeds 10 um" }
set core [$block getCoreArea]
set core_top [microns [$core yMax]]

foreach lane $lanes {
    set x [expr {$::lane_side + [lane_of $lane] * $::lane_pitch}]
    place_macro -macro_name [$lane getName] -location [list $x $::lane_south] -orientation R0
}

# SRAMS
# Each lane's two capture banks face each other across a channel that holds the
# capture writer and their hold buffers. The weight bank stands back to back with
# the inner capture bank and faces the lane's logic. Lanes 0 and 1 keep their
# macros at the west end of the band and lanes 2 and 3 at the east end, which
# leaves the middle of the band to the backpropagation engine.
#
# A weight bank draws 3 mW at its centre over 234 um2, the densest load in the
# band, so each stands with its centre under one of the chip's M9 straps, where
# the supply enters the block. The west lanes take the first such strap east
# of their western neighbour and the east lanes the first west of their eastern
# neighbour, with room for both macros' hold buffers between them.
set macro_grid 0.432                            ;# site and M5 pitch
set back_gap 0.864
set group_gap 12.0
set macro_top [snap_down $core_top 0.192]
set captures [insts_of fakeram_256x64]
set weights [insts_of fakeregfile_64x64]
if {[llength $captures] != 8 || [llength $weights] != 4} {
    error "expected 8 capture and 4 weight banks, found [llength $captures] and [llength $weights]"
}
set capture_width [microns [[[lindex $captures 0] getMaster] getWidth]]
set capture_height [microns [[[lindex $captures 0] getMaster] getHeight]]
set weight_width [microns [[[lindex $weights 0] getMaster] getWidth]]
set weight_height [microns [[[lindex $weights 0] getMaster] getHeight]]
set capture_y [snap_down [expr {$macro_top - $capture_height}] 0.192]
set weight_y [snap_down [expr {$macro_top - $weight_height}] 0.192]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]

proc lane_macros {n} {
    set lane_captures [lmap inst $::captures { if {[lane_of $inst] != $n} continue; set inst }]
    set lane_weight [lmap inst $::weights { if {[lane_of $inst] != $n} continue; set inst }]
    if {[llength $lane_captures] != 2 || [llength $lane_weight] != 1} { error "lane $n: expected two capture banks and one weight bank" }
    return [concat $lane_captures $lane_weight]
}

proc feed_strap {index} { expr {$::feed_offset + $index * $::feed_pitch} }

# The span of a lane's row of macros from its weight bank's centre.
set half_weight [expr {$weight_width / 2}]
set group_reach [expr {$half_weight + $back_gap + 2 * $capture_width + $::capture_channel}]

# STRIP EAST OF THE ROW
# The last lane's capture banks stand one above the other at the core's east
# edge, the upper one in the band and the lower one in the strip beside
# u_lane3, both with their pins toward the partition. The capture writer sits
# between the banks and the partition's north-east corner, where its capture
# pins are. The gap to the partition is too narrow for rows, so the lower bank's
# hold buffers stand above and below it.
set last_lane [lindex $lanes end]
set n [lane_of $last_lane]
lassign [lane_macros $n] outer inner weight
set strip [expr {$core_right - [microns [[$last_lane getBBox] xMax]]}]
if {$strip < $capture_width + 2 * $::row_halo + 4.0} { error "the strip east of the partitions is too narrow for a capture bank" }
set stack_x [snap_down [expr {$core_right - $capture_width}] $macro_grid]
set index [expr {int(floor(($stack_x - $group_gap - $half_weight - $::feed_offset) / $::feed_pitch))}]
set centre [feed_strap $index]
place_macro -macro_name [$outer getName] -location [list $stack_x $capture_y] -orientation R0
place_macro -macro_name [$inner getName] -location [list $stack_x [snap_down [expr {$capture_y - 2 * $::row_halo - $capture_height}] 0.192]] -orientation R0
place_macro -macro_name [$weight getName] -location [list [snap_down [expr {$centre - $half_weight}] $macro_grid] $weight_y] -orientation R0
puts [format "lane %d: capture banks stacked at x = %.3f um, weight bank centre %.1f um" $n $stack_x $centre]
set east_limit [expr {$centre - $half_weight - $group_gap}]

# EAST LANES, FROM EAST TO WEST
# Weight bank, inner capture bank, channel, outer capture bank from west to east.
foreach lane [lreverse [lrange $lanes 2 end-1]] {
    set n [lane_of $lane]
    lassign [lane_macros $n] outer inner weight
    set index [expr {int(floor(($east_limit - $group_reach - $::feed_offset) / $::feed_pitch))}]
    set centre [feed_strap $index]
    set weight_x [snap_down [expr {$centre - $half_weight}] $macro_grid]
    set inner_x [snap_up [expr {$weight_x + $weight_width + $back_gap}] $macro_grid]
    set outer_x [snap_up [expr {$inner_x + $capture_width + $::capture_channel}] $macro_grid]
    place_macro -macro_name [$weight getName] -location [list $weight_x $weight_y] -orientation R0
    place_macro -macro_name [$inner getName] -location [list $inner_x $capture_y] -orientation MY
    place_macro -macro_name [$outer getName] -location [list $outer_x $capture_y] -orientation R0
    if {$outer_x + $capture_width > $east_limit} { error "lane $n: macros reach past [format %.3f $east_limit] um" }
    puts [format "lane %d: macros %.3f to %.3f um, weight bank centre %.1f um" $n $weight_x [expr {$outer_x + $capture_width}] $centre]
    set east_limit [expr {$weight_x - $group_gap}]
}

# WEST LANES, FROM WEST TO EAST
# Outer capture bank, channel, inner capture bank, weight bank from west to east.
# MY puts the pins, which the macros carry on their left edge, on the east side.
set west_limit $core_left
foreach lane [lrange $lanes 0 1] {
    set n [lane_of $lane]
    lassign [lane_macros $n] outer inner weight
    set index [expr {int(ceil(($west_limit + $group_reach - $::feed_offset) / $::feed_pitch))}]
    set centre [feed_strap $index]
    set weight_x [snap_down [expr {$centre - $half_weight}] $macro_grid]
    set inner_x [snap_down [expr {$weight_x - $back_gap - $capture_width}] $macro_grid]
    set outer_x [snap_down [expr {$inner_x - $::capture_channel - $capture_width}] $macro_grid]
    if {$outer_x < $west_limit} { error "lane $n: macros reach past [format %.3f $west_limit] um" }
    place_macro -macro_name [$outer getName] -location [list $outer_x $capture_y] -orientation MY
    place_macro -macro_name [$inner getName] -location [list $inner_x $capture_y] -orientation R0
    place_macro -macro_name [$weight getName] -location [list $weight_x $weight_y] -orientation MY
    puts [format "lane %d: macros %.3f to %.3f um, weight bank centre %.1f um" $n $outer_x [expr {$weight_x + $weight_width}] $centre]
    set west_limit [expr {$weight_x + $weight_width + $group_gap}]
}
if {$west_limit > $east_limit} { error "the lanes' macros overlap in the middle of the band" }
puts [format "band middle for the engine: %.1f to %.1f um" [expr {$west_limit - $group_gap}] [expr {$east_limit + $group_gap}]]

# HOLD BUFFER ROOM
# Every SRAM input needs about five hold buffers at each corner. A soft blockage on
# the first rows in front of the pin edge keeps global placement out of them, so
# repair finds room there later. Its depth follows from the macro's inputs at 60%
# density.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[microns [$buffer_master getWidth]] * [microns [$buffer_master getHeight]]}]
foreach inst [concat $captures $weights] {
    set master [$inst getMaster]
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    set box [$inst getBBox]
    set x1 [microns [$box xMin]]
    set y1 [microns [$box yMin]]
    set x2 [microns [$box xMax]]
    set y2 [microns [$box yMax]]
    set depth [expr {max(1.0, 5 * $inputs * $buffer_area / (0.6 * ($y2 - $y1)))}]
    if {[$inst getOrient] eq "MY"} {
        set edge [expr {$x2 + $::row_halo}]
        set strip [list $edge $y1 [expr {$edge + $depth}] $y2]
    } else {
        set edge [expr {$x1 - $::row_halo}]
        set strip [list [expr {$edge - $depth}] $y1 $edge $y2]
    }
    set blockage [odb::dbBlockage_create $block {*}[lmap value $strip { dbu $value }]]
    $blockage setSoft
}

foreach inst [concat $lanes $captures $weights] { $inst setPlacementStatus FIRM }

# ROWS
# The channels between partitions and the strips at their sides are narrower than
# the 14 um that a row needs for its taps, so their rows go and they carry routing only.
cut_rows -halo_width_x $::row_halo -halo_width_y $::row_halo -row_min_width 14
