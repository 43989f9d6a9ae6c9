# PLACEMENT OF UNITS
# Centroid of each unit's cells, to hold the floorplan to the data flow:
# the rclk side in the south, the deskew line and register node in the north.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
array set sum_x {}
array set sum_y {}
array set count {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(u_[a-z0-9_]+)(?:\.(in_word|half|wptr|rptr|u_wptr_sync|u_rptr_sync)\y)?} $name -> unit part]} {
        continue
    }
    if {$part ne ""} {
        set unit $unit.$part
    }
    lassign [$inst getLocation] x y
    set sum_x($unit) [expr {[info exists sum_x($unit)] ? $sum_x($unit) + $x : $x}]
    set sum_y($unit) [expr {[info exists sum_y($unit)] ? $sum_y($unit) + $y : $y}]
    incr count($unit)
}
set out [open $prefix.units.rpt w]
puts $out [format "%-20s %7s %9s %9s" unit cells x_um y_um]
foreach unit [lsort [array names count]] {
    puts $out [format "%-20s %7d %9.1f %9.1f" $unit $count($unit) \
        [expr {double($sum_x($unit)) / $count($unit) / $dbu}] [expr {double($sum_y($unit)) / $count($unit) / $dbu}]]
}

# WEIGHT REPLICAS
# Each replica must sit beside the multipliers that it drives: distance from
# the register to the centroid of its loads, and the span of its net.
array set distance {}
array set span {}
array set replicas {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(u_l[12]\.g_group\[\d+\])\.u_copy\.q} $name -> group]} {
        continue
    }
    set net [[$inst findITerm QN] getNet]
    set load_x 0.0
    set load_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set load_x [expr {$load_x + $x}]
        set load_y [expr {$load_y + $y}]
        incr loads
    }
    if {$loads == 0} {
        continue
    }
    lassign [$inst getLocation] x y
    set box [$net getTermBBox]
    set gap [expr {(abs($load_x / $loads - $x) + abs($load_y / $loads - $y)) / double($dbu)}]
    set width [expr {double([$box dx] + [$box dy]) / $dbu}]
    set distance($group) [expr {[info exists distance($group)] ? $distance($group) + $gap : $gap}]
    set span($group) [expr {[info exists span($group)] ? $span($group) + $width : $width}]
    incr replicas($group)
}
puts $out ""
puts $out [format "%-20s %7s %12s %12s" "replica group" flops to_loads_um net_span_um]
foreach group [lsort [array names replicas]] {
    puts $out [format "%-20s %7d %12.2f %12.2f" $group $replicas($group) \
        [expr {$distance($group) / $replicas($group)}] [expr {$span($group) / $replicas($group)}]]
}
close $out

# GRAY POINTERS
report_checks -path_delay max -to [get_pins *u_eb.u_wptr_sync.stage*/D] -group_path_count 4 -format end > $prefix.gray.rpt
report_checks -path_delay max -to [get_pins *u_eb.u_rptr_sync.stage*/D] -group_path_count 4 -format end >> $prefix.gray.rpt
