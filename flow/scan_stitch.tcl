set block [ord::get_db_block]

proc microns {dbu} { ord::dbu_to_microns $dbu }

proc center {object} {
    set box [$object getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc unloaded {net} {
    expr {[llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0}
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc buffer_output {buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# CLOCK ROOTS
# A flop's domain is the clock port that its CLK pin traces back to, through
# clock gates (CLK pin) and buffers.
array unset root_of_net
array set root_of_net {}
proc clock_root {net} {
    set path {}
    while {![info exists ::root_of_net($net)]} {
        lappend path $net
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
        }
        if {$port ne ""} {
            set ::root_of_net($net) $port
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "scan stitch: clock net [$net getName] has no driver and no port"
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} {
            error "scan stitch: clock net [$net getName] comes from [$inst getName] ([[$inst getMaster] getName])"
        }
        set net [[lindex $inputs 0] getNet]
    }
    foreach visited $path {
        set ::root_of_net($visited) $::root_of_net($net)
    }
    return $::root_of_net($net)
}

# SCAN FLOPS BY DOMAIN
array unset domain_flops
array set domain_flops {}
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} { continue }
    set name [$inst getName]
    if {[excluded $name]} {
        error "scan stitch: $name is a scan flop but matches scan_exclude"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan stitch: $name has no clock"
    }
    lappend domain_flops([clock_root $clock_net]) $inst
    incr flop_count
}
foreach domain [lsort [array names domain_flops]] {
    if {![dict exists $scan_chains $domain]} {
        error "scan stitch: [llength $domain_flops($domain)] scan flops on $domain, which has no chain"
    }
}
puts "scan stitch: $flop_count scan flops"

# CHAIN ENDS
# A chain starts at its scan input, after the port buffer if there is one.
# Whatever that net drives (a partition's scan input at the top) follows the
# chain's last flop. Where it drives nothing, the chain ends at its scan
# output, whose driver is a tie cell until then.
proc is_scan_input {iterm} {
    expr {[[$iterm getMTerm] getName] eq "SI" && [[[$iterm getInst] getMaster] findMTerm SE] ne "NULL"}
}

proc chain_head {chain} {
    set bterm [$::block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL"} { error "scan stitch: no port scan_in\[$chain\]" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block scan_in\[$chain\]]
        $bterm connect $net
    }
    while {1} {
        set loads [loads_of $net]
        if {[llength $loads] != 1} { break }
        set load [lindex $loads 0]
        if {[is_scan_input $load] || ![is_buffer [$load getInst]]} { break }
        set net [buffer_output [$load getInst]]
    }
    return $net
}

proc tied_output {chain} {
    set bterm [$::block findBTerm scan_out\[$chain\]]
    if {$bterm eq "NULL"} { error "scan stitch: no port scan_out\[$chain\]" }
    set net [$bterm getNet]
    set sink $bterm
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [list $sink $net] }
        set inst [$driver getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { return [list $sink $net] }
        if {![is_buffer $inst]} {
            error "scan stitch: scan_out\[$chain\] is driven by [$inst getName], neither a chain nor a tie"
        }
        set sink [$inst findITerm A]
        set net [$sink getNet]
    }
    return [list $sink NULL]
}

# What a chain passes after this level's flops, through buffers: partition
# chains at the top, and then its scan output.
proc follow_chain {net} {
    set steps {}
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend steps [list out [$bterm getName]]
                return $steps
            }
        }
        set loads [loads_of $net]
        if {[llength $loads] != 1} {
            error "scan stitch: chain runs into [llength $loads] pins at [$net getName]"
        }
        set inst [[lindex $loads 0] getInst]
        if {[is_buffer $inst]} {
            set net [buffer_output $inst]
            continue
        }
        set pin [[[lindex $loads 0] getMTerm] getName]
        if {![[$inst getMaster] isBlock] || ![regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
            error "scan stitch: chain runs into [$inst getName]/$pin"
        }
        lappend steps [list partition [$inst getName] $inner]
        set net [[$inst findITerm scan_out\[$inner\]] getNet]
    }
}

proc tail_names {steps} {
    set names {}
    foreach step $steps {
        lassign $step kind name inner
        lappend names [expr {$kind eq "partition" ? "$name/$inner" : $name}]
    }
    join $names " "
}

# OLD LINKS
# The script can run again once the cells have been placed anew. A property
# of the block then names the pins that each chain feeds, since repair may
# have replaced the end buffer. Every scan input is cut from its old link,
# the flop's own QN on the first run.
proc pin_name {pin} {
    if {[string match *dbBTerm* $pin]} {
        return [list port [$pin getName]]
    }
    list [[$pin getInst] getName] [[$pin getMTerm] getName]
}

proc find_pin {name} {
    lassign $name owner pin
    if {$owner eq "port"} {
        return [$::block findBTerm $pin]
    }
    set inst [$::block findInst $owner]
    expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}
}

proc free_name {kind base} {
    set name $base
    for {set copy 1} {[$::block find$kind $name] ne "NULL"} {incr copy} {
        set name ${base}_$copy
    }
    return $name
}

set chains_of_level {}
foreach {domain chains} $scan_chains {
    lappend chains_of_level {*}$chains
}
set old_links {}
array unset feeds
array set feeds {}
foreach chain $chains_of_level {
    set property [odb::dbStringProperty_find $block scan_feed_$chain]
    if {$property eq "NULL"} { continue }
    set feeds($chain) {}
    foreach name [$property getValue] {
        set sink [find_pin $name]
        if {$sink eq "NULL"} {
            error "scan stitch: chain $chain fed [join $name /], which is gone"
        }
        if {[$sink getNet] ne "NULL"} { lappend old_links [$sink getNet] }
        $sink disconnect
        lappend feeds($chain) $sink
    }
}

array unset heads
array set heads {}
foreach chain $chains_of_level {
    set heads($chain) [chain_head $chain]
    if {![info exists feeds($chain)]} {
        set feeds($chain) [lmap iterm [loads_of $heads($chain)] {
            if {[is_scan_input $iterm]} { continue } else { set iterm }
        }]
    }
}

foreach domain [array names domain_flops] {
    foreach flop $domain_flops($domain) {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} { lappend old_links [$si getNet] }
        $si disconnect
    }
}

# ORDER
# The flops of a domain are cut into bands across the line from the chains'
# inputs to their outputs, one band a chain with equal counts. A band is cut
# into square tiles along that line and each tile is walked on a Hilbert
# curve, which enters and leaves the tile on the side next to the pins, so
# that clusters and gaps cost no long links.
proc hilbert {size x y} {
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc order_band {flops start stop} {
    set along [expr {abs([lindex $stop 0] - [lindex $start 0]) >= abs([lindex $stop 1] - [lindex $start 1]) ? 0 : 1}]
    set across [expr {1 - $along}]
    set sign [expr {[lindex $stop $along] >= [lindex $start $along] ? 1.0 : -1.0}]
    set points [lmap flop $flops {
        set point [center $flop]
        list $flop [expr {$sign * [lindex $point $along]}] [lindex $point $across]
    }]
    set first [tcl::mathfunc::min {*}[lmap point $points { lindex $point 1 }]]
    set bottom [tcl::mathfunc::min {*}[lmap point $points { lindex $point 2 }]]
    set top [tcl::mathfunc::max {*}[lmap point $points { lindex $point 2 }]]
    set side [expr {max(1.0, $top - $bottom)}]
    set from_top [expr {abs([lindex $start $across] - $top) < abs([lindex $start $across] - $bottom)}]
    set size 256
    set keyed {}
    foreach point $points {
        lassign $point flop a c
        set tile [expr {int(($a - $first) / $side)}]
        set u [expr {($a - $first) / $side - $tile}]
        set v [expr {$from_top ? ($top - $c) / $side : ($c - $bottom) / $side}]
        set x [expr {min($size - 1, int($u * $size))}]
        set y [expr {min($size - 1, int($v * $size))}]
        lappend keyed [list $flop [expr {$tile * $size * $size + [hilbert $size $x $y]}]]
    }
    lmap item [lsort -integer -index 1 $keyed] { lindex $item 0 }
}

proc split_bands {flops chains across} {
    set sorted [lsort -real -index 1 [lmap flop $flops { list $flop [lindex [center $flop] $across] }]]
    set count [llength $sorted]
    set bands {}
    for {set band 0} {$band < $chains} {incr band} {
        set first [expr {$band * $count / $chains}]
        set last [expr {($band + 1) * $count / $chains - 1}]
        lappend bands [lmap item [lrange $sorted $first $last] { lindex $item 0 }]
    }
    return $bands
}

# STITCH
set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set records {}
set tie_nets {}
foreach {domain chains} $scan_chains {
    if {![info exists domain_flops($domain)]} {
        foreach chain $chains {
            set tail [follow_chain $heads($chain)]
            lappend records [list $chain $domain {} $tail]
            puts "scan stitch: chain $chain on $domain, no flops of this level, then [tail_names $tail]"
        }
        continue
    }
    set ends {}
    foreach chain $chains {
        if {[llength $feeds($chain)] > 0} {
            set stop [center [lindex $feeds($chain) 0]]
        } else {
            set stop [center [$block findBTerm scan_out\[$chain\]]]
        }
        lappend ends [list $chain [center [$block findBTerm scan_in\[$chain\]]] $stop]
    }
    lassign [lindex $ends 0] chain start stop
    set across [expr {abs([lindex $stop 0] - [lindex $start 0]) >= abs([lindex $stop 1] - [lindex $start 1]) ? 1 : 0}]
    set ends [lsort -real -index [list 1 $across] $ends]
    set bands [split_bands $domain_flops($domain) [llength $chains] $across]

    foreach end $ends band $bands {
        lassign $end chain start stop
        set order [order_band $band $start $stop]
        set net $heads($chain)
        set wire 0.0
        set longest 0.0
        set previous $start
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
            set here [center $flop]
            set link [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
            set wire [expr {$wire + $link}]
            if {$previous ne $start} { set longest [expr {max($longest, $link)}] }
            set previous $here
        }

        # The way from the last flop to the chain's end can cross the block,
        # so a buffer beside the flop takes that wire off its QN.
        set buffer [odb::dbInst_create $block $scan_buffer [free_name Inst scan_buffer_$chain]]
        $buffer setLocation {*}[lmap value $previous { ord::microns_to_dbu $value }]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block [free_name Net scan_end_$chain]]
        [$buffer findITerm Y] connect $net
        set sinks $feeds($chain)
        if {[llength $sinks] == 0} {
            lassign [tied_output $chain] sink tied
            if {$tied ne "NULL"} { lappend tie_nets $tied }
            set sinks [list $sink]
        }
        foreach sink $sinks {
            $sink disconnect
            $sink connect $net
        }
        set names [lmap sink $sinks { pin_name $sink }]
        set property [odb::dbStringProperty_find $block scan_feed_$chain]
        if {$property eq "NULL"} {
            odb::dbStringProperty_create $block scan_feed_$chain $names
        } else {
            $property setValue $names
        }
        set tail [follow_chain $net]
        set wire [expr {$wire + abs([lindex $stop 0] - [lindex $previous 0]) + abs([lindex $stop 1] - [lindex $previous 1])}]
        lappend records [list $chain $domain $order $tail]
        puts [format "scan stitch: chain %d on %s, %d flops, %.0f um, longest link %.1f um, then %s" \
            $chain $domain [llength $order] $wire $longest [tail_names $tail]]
    }
}

# CLEAN-UP
# Tie cells left without a load, and the buffers and inverters that fed only
# an old link.
foreach net [lsort -unique $tie_nets] {
    if {![unloaded $net]} { continue }
    set driver [driver_of $net]
    if {$driver ne "NULL"} { odb::dbInst_destroy [$driver getInst] }
    odb::dbNet_destroy $net
}

set removed 0
set front [lsort -unique $old_links]
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        if {![unloaded $net]} { continue }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { continue }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { continue }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    set front [lsort -unique $next]
}
if {$removed > 0} {
    puts "scan stitch: $removed buffers and inverters of the old links removed"
}

# RECORD
# One row a chain element from scan_in to scan_out. Every scan flop inverts
# (QN drives the next SI), so a flop holds the input bit inverted as often as
# there are flops before it. Behind a partition that count is left to the
# partition's own record, and the column shows a dash.
set record [open $result.chains.tsv w]
puts $record "chain\tclock\tposition\tkind\tname\tinverted"
foreach item [lsort -integer -index 0 $records] {
    lassign $item chain domain order tail
    set position 0
    foreach flop $order {
        puts $record "$chain\t$domain\t$position\tflop\t[$flop getName]\t[expr {$position % 2}]"
        incr position
    }
    set inverted [expr {$position % 2}]
    foreach step $tail {
        lassign $step kind name inner
        if {$kind eq "partition"} {
            puts $record "$chain\t$domain\t$position\tpartition\t$name/$inner\t$inverted"
            set inverted -
        } else {
            puts $record "$chain\t$domain\t$position\tout\t$name\t$inverted"
        }
    }
}
close $record
