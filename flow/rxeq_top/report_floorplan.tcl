proc microns {dbu} { format %.3f [ord::dbu_to_microns $dbu] }

set block [ord::get_db_block]
set die [$block getDieArea]
puts "die [microns [$die xMax]] x [microns [$die yMax]] um"

# MACROS
set blocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocks [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
        [$inst getOrient] [[$inst getMaster] getName] [$inst getName]]
}
puts [format "%-9s %-9s %-9s %-9s %-6s %-18s %s" x1 y1 x2 y2 orient master instance]
foreach entry [lsort -real -index 0 $blocks] { puts [format "%-9s %-9s %-9s %-9s %-6s %-18s %s" {*}$entry] }

# CHANNELS BETWEEN PARTITIONS
set lanes [lsort -real -index 0 [lmap entry $blocks { if {[lindex $entry 5] ne "rxeq_lane"} continue; set entry }]]
for {set i 1} {$i < [llength $lanes]} {incr i} {
    set gap [expr {[lindex $lanes $i 0] - [lindex $lanes $i-1 2]}]
    puts "channel [lindex $lanes $i-1 6] to [lindex $lanes $i 6]: [format %.3f $gap] um"
}

# PIN SIDES
set sides {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
            [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
        set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
        regsub {\[\d+\]$} [$bterm getName] {} bus
        dict lappend sides "$side [[$box getTechLayer] getName] $bus" [ord::dbu_to_microns [expr {$side in {south north} ? $x : $y}]]
    }
}
foreach key [lsort [dict keys $sides]] {
    set places [lsort -real [dict get $sides $key]]
    puts [format "%-6s %-4s %-16s %4d pins  %8.3f to %8.3f um" {*}$key [llength $places] [lindex $places 0] [lindex $places end]]
}
