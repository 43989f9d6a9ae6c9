if {![info exists session_ready] && [catch {source scripts/timing/session.tcl} message]} {
    puts "gray_bus: could not run: $message"
    exit 2
}

# LIMITS
# Per bit, the late delay from the launching flop's clock pin to the first
# synchronizer flop's D, and per bus the spread from the earliest early to the
# latest late bit, in ps.
set delay_limit [setting GRAY_DELAY 450]
set spread_limit [setting GRAY_SPREAD 70]

# BUSES
# Write pointer from rclk into cclk and read pointer from cclk into rclk, in
# each partition's elastic buffer.
set buses {wptr u_eb.u_wptr_sync.stage rptr u_eb.u_rptr_sync.stage}

if {[catch {
    set misses {}
    set worst_delay 0.0
    set worst_spread 0.0
    set bus_table [open $prefix.gray_bus.tsv w]
    puts $bus_table "mode\tcorner\tpart\tbus\tdelay_ps\tspread_ps\tstatus"
    set report [open $prefix.gray_bus.rpt w]
    puts $report "Gray pointer crossings of rxeq_top with u_lane0 to u_lane3 from their netlists, [session_note]"
    puts $report "Delays in ps from the launching flop's clock pin to the synchronizer's D, derates included."
    puts $report ""
    puts $report [format "%-8s %-5s %3s %-40s %8s %8s %9s  %s" part bus bit launch early late sdc_slack status]
    foreach lane $lanes {
        foreach {bus stage} $buses {
            set bits {}
            foreach pin [get_pins -quiet u_lane$lane/$stage*/D] {
                if {[regexp {stage\[(\d+)\]} [get_full_name $pin] -> bit]} {
                    dict set bits $bit $pin
                }
            }
            if {[lsort -integer [dict keys $bits]] ne {0 1 2 3}} {
                error "u_lane$lane/$stage has bits [lsort -integer [dict keys $bits]], not 0 to 3"
            }

            set earliest {}
            set latest {}
            foreach bit {0 1 2 3} {
                set capture [dict get $bits $bit]
                set end [lindex [find_timing_paths -to $capture -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
                if {$end eq ""} {
                    error "no timed path reaches [get_full_name $capture]"
                }
                set start [[[$end path] start_path] pin]
                set launch [get_pins -of_objects [$start instance] -filter "is_register_clock == true"]
                if {[llength $launch] != 1} {
                    error "the path to [get_full_name $capture] starts at no single register clock pin"
                }
                # An ideal clock reaches the register at its edge, which is at
                # 0 for every clock of the constraints. The pin's own arrival
                # follows the unbuffered network then and is not used.
                if {$clocks eq "ideal"} {
                    set launch_early 0.0
                    set launch_late 0.0
                } else {
                    set launch_early [get_property $launch arrival_min_rise]
                    set launch_late [get_property $launch arrival_max_rise]
                }
                set early [expr {[get_property $capture arrival_min] - $launch_early}]
                set late [expr {[get_property $capture arrival_max] - $launch_late}]
                set slack [sta::time_sta_ui [$end slack]]
                set status met
                if {$late > $delay_limit} {
                    lappend misses [format "u_lane%d %s bit %d delay %.1f ps over %s" $lane $bus $bit $late $delay_limit]
                    set status MISS
                }
                puts $report [format "%-8s %-5s %3d %-40s %8.1f %8.1f %9.1f  %s" u_lane$lane $bus $bit \
                    [get_full_name [$launch instance]] $early $late $slack $status]
                lappend earliest $early
                lappend latest $late
                set worst_delay [expr {max($worst_delay, $late)}]
            }
            set spread [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]
            set worst_spread [expr {max($worst_spread, $spread)}]
            set status met
            if {$spread > $spread_limit} {
                lappend misses [format "u_lane%d %s spread %.1f ps over %s" $lane $bus $spread $spread_limit]
                set status MISS
            }
            puts $report [format "%-8s %-5s %-44s %8s %8.1f %9s  %s" u_lane$lane $bus spread "" $spread "" $status]
            if {[tcl::mathfunc::max {*}$latest] > $delay_limit} {
                set status MISS
            }
            puts $bus_table [format "%s\t%s\tu_lane%d\t%s\t%.1f\t%.1f\t%s" $mode $corner $lane $bus \
                [tcl::mathfunc::max {*}$latest] $spread $status]
        }
    }
    close $report
    close $bus_table
} message]} {
    puts "gray_bus: could not run: $message"
    exit 2
}

# VERDICT
foreach miss $misses {
    puts "missed: $miss"
}
set verdict [expr {[llength $misses] ? "MISS" : "PASS"}]
set summary [format "gray_bus %s %s: %s, worst delay %.1f ps (limit %s), worst spread %.1f ps (limit %s), %d buses (%s)" \
    $mode $corner $verdict $worst_delay $delay_limit $worst_spread $spread_limit [expr {2 * [llength $lanes]}] [session_note]]
puts $summary
set out [open $prefix.gray_bus.summary w]
puts $out $summary
close $out
exit [expr {$verdict eq "PASS" ? 0 : 1}]
