# UNIT OF A CELL
# Registers keep their unit in their names: a lane's units under g_lane[N],
# the engine under u_train.u_bp.
proc unit_key {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(?:g_lane|u_align\.g_lane|u_merge\.g_lane|u_train\.g_lane)\[(\d)\]\.} $name -> lane]} {
        return lane$lane
    }
    if {[string match u_train.u_bp.* $name]} {
        return engine
    }
    return ""
}

set block [ord::get_db_block]
set out [open $prefix.units.rpt w]

# WORST SLACK BY UNIT
set endpoints $prefix.endpoints.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end > $endpoints
array set worst {}
array set failing {}
set handle [open $endpoints]
while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
        continue
    }
    set unit [join [lrange [split [regsub -all {\[\d+\]} [string map {\\ {}} $pin] {[]}] .] 0 end-1] .]
    if {$unit eq ""} {
        set unit (ports)
    }
    incr failing($unit)
    if {![info exists worst($unit)] || $slack < $worst($unit)} {
        set worst($unit) $slack
    }
}
close $handle
puts $out [format "%-40s %8s %10s" unit failing worst_ps]
foreach unit [lsort -command {apply {{a b} { expr {$::worst($a) < $::worst($b) ? -1 : 1} }}} [array names worst]] {
    puts $out [format "%-40s %8d %10.2f" $unit $failing($unit) $worst($unit)]
}

# REGISTERS BY COLUMN
# Share of each lane's and the engine's registers that stand in each column
# of the band, the columns being split halfway across the channels.
set partitions [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} \
    [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne "rxeq_lane"} continue; set inst }]]
set core [$block getCoreArea]
set edges [list [$core xMin]]
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    lappend edges [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
}
lappend edges [$core xMax]
set band_bottom [tcl::mathfunc::max {*}[lmap part $partitions { [$part getBBox] yMax }]]
set columns [llength $partitions]

array set placed {}
foreach inst [$block getInsts] {
    set unit [unit_key [$inst getName]]
    if {$unit eq ""} {
        continue
    }
    lassign [$inst getLocation] x y
    set column 0
    while {$column < $columns - 1 && $x >= [lindex $edges [expr {$column + 1}]]} {
        incr column
    }
    incr placed($unit,$column)
    incr placed($unit)
}
puts $out ""
puts $out [format "%-10s %8s %s" unit registers [join [lmap column [lsort -integer [lmap part $partitions { string range [$part getName] end end }]] { format "%8s" column$column }]]]
foreach unit {lane0 lane1 lane2 lane3 engine} {
    if {![info exists placed($unit)]} {
        continue
    }
    set shares {}
    for {set column 0} {$column < $columns} {incr column} {
        set count [expr {[info exists placed($unit,$column)] ? $placed($unit,$column) : 0}]
        lappend shares [format "%7.1f%%" [expr {100.0 * $count / $placed($unit)}]]
    }
    puts $out [format "%-10s %8d %s" $unit $placed($unit) [join $shares]]
}

# BAND UTILIZATION
# Standard cells over the rows of each column above the partitions.
array set cell_area {}
array set row_area {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $band_bottom} {
        continue
    }
    for {set column 0} {$column < $columns} {incr column} {
        set left [expr {max([$box xMin], [lindex $edges $column])}]
        set right [expr {min([$box xMax], [lindex $edges [expr {$column + 1}]])}]
        if {$right > $left} {
            set row_area($column) [expr {[info exists row_area($column)] ? $row_area($column) : 0.0}]
            set row_area($column) [expr {$row_area($column) + double($right - $left) * [$box dy]}]
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$y < $band_bottom} {
        continue
    }
    set column 0
    while {$column < $columns - 1 && $x >= [lindex $edges [expr {$column + 1}]]} {
        incr column
    }
    set cell_area($column) [expr {[info exists cell_area($column)] ? $cell_area($column) : 0.0}]
    set cell_area($column) [expr {$cell_area($column) + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts $out ""
puts $out [format "%-10s %10s %10s %8s" column cells_um2 rows_um2 use]
for {set column 0} {$column < $columns} {incr column} {
    puts $out [format "%-10s %10.1f %10.1f %7.1f%%" column$column [expr {$cell_area($column) / $dbu / $dbu}] \
        [expr {$row_area($column) / $dbu / $dbu}] [expr {100.0 * $cell_area($column) / $row_area($column)}]]
}
close $out
