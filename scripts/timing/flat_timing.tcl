if {![info exists session_ready] && [catch {source scripts/timing/session.tcl} message]} {
    puts "flat_timing: could not run: $message"
    exit 2
}

# SLACK BY PATH GROUP
# One path to each endpoint. Worst and total negative slack per group and check,
# in ps.
if {[catch {
    set groups {}
    foreach {check side} {setup max hold min} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set group [string map {{ } _} [$end path_group_name]]
            dict set groups $check $group wns [sta::time_sta_ui [$end slack]]
            dict set groups $check $group tns 0.0
            dict set groups $check $group failing 0
        }
        foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
            set slack [sta::time_sta_ui [$end slack]]
            if {$slack >= 0} {
                continue
            }
            set group [string map {{ } _} [$end path_group_name]]
            dict with groups $check $group {
                set tns [expr {$tns + $slack}]
                incr failing
            }
        }
    }

    # KNOWN MISSES
    set known [pending_rows flat_timing]
    set misses {}
    set waived {}
    set used {}
    dict for {check by_group} $groups {
        dict for {group figures} $by_group {
            if {[dict get $figures wns] >= 0} {
                continue
            }
            set key flat_timing:$check:$group/$mode/$corner
            set rows [lmap row $known { expr {[string match $row $key] ? $row : [continue]} }]
            if {[llength $rows]} {
                lappend waived $key
                lappend used {*}$rows
            } else {
                lappend misses $key
            }
        }
    }

    # REPORT
    set report [open $prefix.flat_timing.rpt w]
    puts $report "Flat timing of rxeq_top with u_lane0 to u_lane3 from their netlists, [session_note]"
    puts $report ""
    puts $report [format "%-6s %-20s %12s %14s %8s  %s" check group wns_ps tns_ps failing status]
    dict for {check by_group} $groups {
        dict for {group figures} $by_group {
            set key flat_timing:$check:$group/$mode/$corner
            set status [expr {$key in $misses ? "MISS" : ($key in $waived ? "known" : "met")}]
            puts $report [format "%-6s %-20s %12.1f %14.1f %8d  %s" $check $group \
                [dict get $figures wns] [dict get $figures tns] [dict get $figures failing] $status]
        }
    }
    foreach row $known {
        if {$row ni $used} {
            puts $report "note: pending row $row matches no miss of this run"
        }
    }
    close $report
    report_checks -path_delay max -group_path_count 5 -format end >> $prefix.flat_timing.rpt
    report_checks -path_delay min -group_path_count 5 -format end >> $prefix.flat_timing.rpt
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $prefix.flat_timing.rpt
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $prefix.flat_timing.rpt

    set worst {}
    foreach check {setup hold} {
        set wns [tcl::mathfunc::min {*}[lmap {group figures} [dict get $groups $check] { dict get $figures wns }]]
        set tns [tcl::mathop::+ 0.0 {*}[lmap {group figures} [dict get $groups $check] { dict get $figures tns }]]
        lappend worst [format "%s wns %.1f tns %.1f" $check $wns $tns]
    }
} message]} {
    puts "flat_timing: could not run: $message"
    exit 2
}

# VERDICT
set verdict [expr {[llength $misses] ? "MISS" : "PASS"}]
set summary [format "flat_timing %s %s: %s %s, %d missed, %d known (%s)" $mode $corner $verdict \
    [join $worst ", "] [llength $misses] [llength $waived] [session_note]]
foreach key $misses {
    puts "missed: $key"
}
puts $summary
set out [open $prefix.flat_timing.summary w]
puts $out $summary
close $out
exit [expr {$verdict eq "PASS" ? 0 : 1}]
