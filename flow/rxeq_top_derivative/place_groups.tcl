set block [ord::get_db_block]
set core [$block getCoreArea]

proc microns {dbu} { ord::dbu_to_microns $dbu }
proc dbu {microns} { ord::microns_to_dbu $microns }

proc is_register {master} {
    regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]
}

# Lane of a register, macro or partition by its name, the east strip for the
# ring master and lane 3's merge FIFO, alignment detector and weight update, or
# shared for the engine and the rest.
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(?:u_align\.g_lane\[3\]|u_merge\.g_lane\[3\]|u_train\.g_lane\[3\]\.u_wupd)\.} $name]} {
        return strip
    }
    if {[regexp {^(?:g_lane|u_align\.g_lane|u_merge\.g_lane|u_train\.g_lane)\[(\d)\]\.} $name -> lane]} {
        return $lane
    }
    if {[regexp {^u_lane(\d)$} $name -> lane]} {
        return $lane
    }
    if {[regexp {^u_ring_master\.} $name]} {
        return strip
    }
    return shared
}

# UNITS BY CONE
# Only registers and macros keep their unit in their names. Every other cell
# takes the units of the registers, macros, partitions and ports that it feeds,
# found by walking back from their inputs, and joins a unit only if it feeds
# that unit alone.
array set units {}
array set seeds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $master]} {
        set unit [unit_of [$inst getName]]
        set units($inst) [list $unit]
        lappend seeds($unit) $inst
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        lappend seeds(shared) $bterm
    }
}

foreach unit [array names seeds] {
    set front {}
    foreach seed $seeds($unit) {
        if {[string match *dbBTerm* $seed]} {
            lappend front [$seed getNet]
            continue
        }
        foreach iterm [$seed getITerms] {
            if {![$iterm isInputSignal] || [$iterm isClocked]} { continue }
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend front $net }
        }
    }
    array unset seen
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            if {[info exists seen($net)]} { continue }
            set seen($net) 1
            if {[$net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} { continue }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} { continue }
                set inst [$driver getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [is_register $master]} { continue }
                if {[info exists units($inst)] && $unit in $units($inst)} { continue }
                lappend units($inst) $unit
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
                }
            }
        }
        set front $next
    }
}

array set members {}
array set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![info exists units($inst)]} { continue }
    if {[llength $units($inst)] != 1} { continue }
    set unit [lindex $units($inst) 0]
    if {$unit eq "shared"} { continue }
    lappend members($unit) $inst
    set area($unit) [expr {[info exists area($unit)] ? $area($unit) : 0.0}]
    set area($unit) [expr {$area($unit) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# BAND LAYOUT
# A lane's region covers its macros and the rows between them, and a slab along
# the top of its own partition, where its pins are, as deep as its cells need
# at lane_density. Global placement keeps every other cell out of a region, so
# the engine and the shared logic take the rest of the band, between the slabs
# and the macros. A region of the engine's own would have to span nearly the
# whole band at the density that the rest leaves, which crowds the routes.
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {max(0.0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0.0, min($ay2, $by2) - max($ay1, $by1))}
}

proc row_area {boxes} {
    set total 0.0
    foreach box $boxes {
        foreach row $::row_boxes { set total [expr {$total + [overlap $box $row]}] }
    }
    return $total
}

set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set partitions {}
set macro_boxes {}
array set lane_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set corners [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    set lane [unit_of [$inst getName]]
    if {[[$inst getMaster] getName] eq "rxeq_lane"} {
        lappend partitions [list $lane {*}$corners]
    } else {
        lappend macro_boxes $corners
        lappend lane_macros($lane) $corners
    }
}
set partitions [lsort -index 0 $partitions]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set band_top [microns [$core yMax]]
set band_bottom [expr {[tcl::mathfunc::max {*}[lmap part $partitions { lindex $part 4 }]] + $row_halo}]
set strip_top [expr {[tcl::mathfunc::min {*}[lmap part $partitions { lindex $part 2 }]] - $row_halo}]
set macro_bottom [expr {[tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 1 }]] - $row_halo}]

# Column edges halfway across the channels.
set edges [list $core_left]
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    lappend edges [expr {([lindex $left 3] + [lindex $right 1]) / 2.0}]
}
lappend edges $core_right

# The weight banks' hold strips reach about 5 um past their pin edges.
set pin_room 6.0
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
array set boxes {}
foreach part $partitions {
    set lane [lindex $part 0]
    set column_left [lindex $edges $lane]
    set column_right [lindex $edges [expr {$lane + 1}]]
    set macros_left [expr {max($column_left, [tcl::mathfunc::min {*}[lmap box $lane_macros($lane) { lindex $box 0 }]] - $pin_room)}]
    set macros_right [expr {min($column_right, [tcl::mathfunc::max {*}[lmap box $lane_macros($lane) { lindex $box 2 }]] + $pin_room)}]
    set upper [list $macros_left $macro_bottom $macros_right $band_top]
    set need [expr {$area($lane) / $lane_density}]
    set depth 0.0
    while {1} {
        set slab [list $column_left $band_bottom $column_right [expr {$band_bottom + $depth}]]
        if {[row_area [list $upper $slab]] >= $need || $band_bottom + $depth >= $macro_bottom} { break }
        set depth [expr {$depth + $row_height}]
    }
    set boxes($lane) [list $upper $slab]
}

# REGIONS
proc make_region {name type boxes insts} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    }
    $region setRegionType $type
    foreach inst $insts { $region addInst $inst }
    return $region
}

set regions {}
foreach part $partitions {
    set lane [lindex $part 0]
    set rows [row_area $boxes($lane)]
    puts [format "lane %d: %d cells, %.1f um2 in %.1f um2 of rows (%.0f%%), boxes %s" $lane [llength $members($lane)] \
        $area($lane) $rows [expr {100 * $area($lane) / $rows}] [lmap box $boxes($lane) { lmap v $box { format %.1f $v } }]]
    lappend regions [make_region lane$lane INCLUSIVE $boxes($lane) $members($lane)]
}

# EAST STRIP
# The strip east of u_lane3 holds the ring master, beside the ring ports and
# u_lane3's ring pins, and lane 3's merge FIFO, alignment detector and weight
# update, below the lane's north pins. The region is exclusive, so that the
# engine does not spill into the strip, away from the band.
set strip_left [expr {[lindex [lindex $partitions end] 3] + $row_halo}]
set strip_box [list $strip_left $strip_top $core_right $band_bottom]
set rows [row_area [list $strip_box]]
puts [format "east strip: %d cells, %.1f um2 in %.1f um2 of strip rows (%.0f%%)" [llength $members(strip)] \
    $area(strip) $rows [expr {100 * $area(strip) / $rows}]]
lappend regions [make_region strip EXCLUSIVE [list $strip_box] $members(strip)]

# The rows below the partitions serve the buffers of the south ports only. An
# exclusive region keeps every other cell out of them, which global placement
# otherwise strands there, 170 um from the band, when the band fills up.
set south {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [[$bterm getBBox] yMin] > [[$block getDieArea] yMin]} { continue }
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} { lappend south [$iterm getInst] }
    }
}
set south [lsort -unique $south]
puts "south rows: [llength $south] port buffers"
lappend regions [make_region south EXCLUSIVE [list [list $core_left $core_bottom $core_right $strip_top]] $south]

# PLACEMENT BY UNIT
# The regions steer global placement only. They are removed before repair, so
# that buffers and legalization are not held to them.
global_placement -timing_driven -routability_driven -density $place_density
foreach region $regions { odb::dbRegion_destroy $region }

# SCAN CHAINS
# The placement by unit moves every cell again, so the chains are stitched
# anew from where the cells now stand.
if {[info exists scan_stitch_script] && $scan_stitch_script ne ""} {
    source $scan_stitch_script
}

# The repair above fixes limits only, which leaves long nets to small drivers;
# a quick sizing pass gives them stronger ones and repeaters.
estimate_parasitics -placement
repair_design
size_placement -rounds $sizing_rounds
detailed_placement
optimize_mirroring
check_placement -verbose
