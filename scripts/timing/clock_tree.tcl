if {![info exists session_ready] && [catch {source scripts/timing/session.tcl} message]} {
    puts "clock_tree: could not run: $message"
    exit 2
}
if {$clocks ne "propagated"} {
    puts "clock_tree: could not run: clock trees need propagated clocks, not TIMING_CLOCKS=$clocks"
    exit 2
}

# LIMITS
# Insertion and skew in ps, from the clock's port. rgclk is reported only.
set limits [dict create \
    cclk [dict create insertion [setting CLOCK_CCLK_INSERTION 650] skew [setting CLOCK_CCLK_SKEW 120]] \
    rclk [dict create insertion [setting CLOCK_RCLK_INSERTION 380] skew [setting CLOCK_RCLK_SKEW 60]]]

if {[catch {
    # LEAVES
    # Register and SRAM clock pins. Clock gates and dividers pass the clock on
    # and are no leaves. Each leaf has its early and late arrival of the rising
    # source edge, derates included.
    set figures {}
    set missing {}
    set leaf_table [open $prefix.clock_leaves.tsv w]
    puts $leaf_table "clock\tpart\tpin\tearly_ps\tlate_ps"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach pin [all_registers -clock $clock -clock_pins] {
            set outputs [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"]
            if {1 in [lmap output $outputs { sta::is_clock $output }]} {
                continue
            }
            set pin_name [get_full_name $pin]
            set part [expr {[regexp {^(u_lane\d+)/} $pin_name -> lane] ? $lane : "top"}]
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]
                || abs($early) > 1e6 || abs($late) > 1e6} {
                lappend missing $name:$pin_name
                continue
            }
            puts $leaf_table [format "%s\t%s\t%s\t%.1f\t%.1f" $name $part $pin_name $early $late]
            foreach key [list $name [list $name $part]] {
                if {![dict exists $figures $key]} {
                    dict set figures $key [dict create leaves 0 early_min $early early_max $early late_min $late late_max $late]
                }
                dict with figures $key {
                    incr leaves
                    set early_min [expr {min($early_min, $early)}]
                    set early_max [expr {max($early_max, $early)}]
                    set late_min [expr {min($late_min, $late)}]
                    set late_max [expr {max($late_max, $late)}]
                }
            }
        }
    }
    close $leaf_table

    # TREE CELLS
    # Buffers and inverters that drive a clock net, counted for each clock.
    set clock_nets [sta::find_all_clk_nets]
    set tree_pins {}
    set buffers {}
    foreach net $clock_nets {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin is_hierarchical]} {
                continue
            }
            lappend tree_pins $pin
            set cell [[$pin instance] liberty_cell]
            if {[$pin is_driver] && $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
                foreach clock [get_property $pin clocks] {
                    dict incr buffers [get_name $clock]
                }
            }
        }
    }

    # INSERTION AND SKEW
    # Skew is the spread of the leaves' late arrivals, or of their early ones
    # where that is wider, so that the derates do not count as skew.
    set misses {}
    set report [open $prefix.clock_tree.rpt w]
    puts $report "Clock trees of rxeq_top with u_lane0 to u_lane3 from their netlists, [session_note]"
    puts $report "Times in ps from the rising edge at the clock's port."
    puts $report "The span (latest late less earliest early arrival) holds the derates too and is not judged."
    puts $report ""
    puts $report [format "%-8s %-8s %7s %9s %10s %9s %8s %8s %8s  %s" \
        clock part leaves buffers early_min late_max skew span limits status]
    set clock_table [open $prefix.clock_tree.tsv w]
    puts $clock_table "mode\tcorner\tclock\tleaves\tearly_min_ps\tlate_max_ps\tskew_ps\tstatus"
    foreach key [lsort [dict keys $figures]] {
        lassign $key name part
        dict with figures $key {
            set skew [expr {max($late_max - $late_min, $early_max - $early_min)}]
        }
        set insertion [dict get $figures $key late_max]
        set kind [expr {[string match rclk* $name] ? "rclk" : $name}]
        set bound ""
        set status ""
        if {$part eq "" && [dict exists $limits $kind]} {
            set insertion_limit [dict get $limits $kind insertion]
            set skew_limit [dict get $limits $kind skew]
            set bound "$insertion_limit/$skew_limit"
            set status met
            if {$insertion > $insertion_limit} {
                lappend misses "$name insertion [format %.1f $insertion] ps over $insertion_limit"
                set status MISS
            }
            if {$skew > $skew_limit} {
                lappend misses "$name skew [format %.1f $skew] ps over $skew_limit"
                set status MISS
            }
        } elseif {$part eq ""} {
            set status "figures only"
        }
        set count ""
        if {$part eq ""} {
            set part all
            set count [expr {[dict exists $buffers $name] ? [dict get $buffers $name] : 0}]
        }
        set early_min [dict get $figures $key early_min]
        if {$part eq "all"} {
            puts $clock_table [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%s" $mode $corner $name \
                [dict get $figures $key leaves] $early_min $insertion $skew $status]
        }
        puts $report [format "%-8s %-8s %7d %9s %10.1f %9.1f %8.1f %8.1f %8s  %s" $name $part \
            [dict get $figures $key leaves] $count $early_min $insertion $skew [expr {$insertion - $early_min}] \
            $bound $status]
    }
    close $clock_table
    foreach leaf $missing {
        puts $report "no arrival: $leaf"
    }
    if {[llength $missing]} {
        lappend misses "[llength $missing] leaves have no clock arrival"
    }
    foreach name [dict keys $limits] {
        if {![llength [lsearch -all -inline -glob [dict keys $figures] $name*]]} {
            lappend misses "no leaf of $name found"
        }
    }

    # CLOCK SLEW
    # Limits from set_max_transition on clocks (both paths or -clock_path) or on
    # the whole design. A limit on ports or on data paths alone does not count.
    set slew_limit {}
    foreach call $slew_limits {
        set flags [lsearch -all -inline -glob $call -*]
        set words [lsearch -all -inline -not -glob $call -*]
        lassign $words value objects
        if {"-data_path" in $flags && "-clock_path" ni $flags} {
            continue
        }
        foreach object $objects {
            if {[sta::is_object $object] && [sta::object_type $object] eq "Clock"} {
                set key [get_name $object]
            } elseif {![sta::is_object $object] && $object eq [current_design]} {
                set key *
            } else {
                continue
            }
            if {![dict exists $slew_limit $key] || $value < [dict get $slew_limit $key]} {
                dict set slew_limit $key $value
            }
        }
    }
    set slew_checked 0
    set slew_misses 0
    set worst_slew 0.0
    if {[dict size $slew_limit]} {
        set slew_checked 1
        foreach pin $tree_pins {
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                continue
            }
            set limit {}
            foreach clock [get_property $pin clocks] {
                foreach key [list [get_name $clock] *] {
                    if {[dict exists $slew_limit $key]} {
                        lappend limit [dict get $slew_limit $key]
                    }
                }
            }
            if {![llength $limit]} {
                continue
            }
            set limit [tcl::mathfunc::min {*}$limit]
            set worst_slew [expr {max($worst_slew, $slew)}]
            if {$slew > $limit} {
                incr slew_misses
                if {$slew_misses <= 20} {
                    puts $report [format "clock slew %.1f ps over %s at %s" $slew $limit [get_full_name $pin]]
                }
            }
        }
        puts $report [format "clock slew: %d tree pins, worst %.1f ps, %d over the limits %s" \
            [llength $tree_pins] $worst_slew $slew_misses $slew_limit]
        if {$slew_misses} {
            lappend misses "$slew_misses clock pins over their slew limit"
        }
    } else {
        puts $report "clock slew: NOT CHECKED, $mode_sdc sets no clock-path slew limit"
    }
    close $report
} message]} {
    puts "clock_tree: could not run: $message"
    exit 2
}

# VERDICT
foreach miss $misses {
    puts "missed: $miss"
}
set figures_line {}
foreach name [lsort [lmap key [dict keys $figures] { expr {[llength $key] == 1 ? $key : [continue]} }]] {
    dict with figures $name {
        lappend figures_line [format "%s %.0f/%.0f" $name $late_max \
            [expr {max($late_max - $late_min, $early_max - $early_min)}]]
    }
}
if {[llength $misses]} {
    set verdict MISS
    set code 1
} elseif {!$slew_checked} {
    # The slew part has nothing to judge without a limit in the constraints; the
    # summary says so, and insertion and skew still decide.
    set verdict "PASS (clock slew not judged: the SDC sets no clock-path slew limit)"
    set code 0
} else {
    set verdict PASS
    set code 0
}
set summary "clock_tree $mode $corner: $verdict, insertion/skew ps [join $figures_line {, }] ([session_note])"
puts $summary
set out [open $prefix.clock_tree.summary w]
puts $out $summary
close $out
exit $code
