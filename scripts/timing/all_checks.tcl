if {[catch {source scripts/timing/session.tcl} message]} {
    puts "all_checks: could not run: $message"
    exit 2
}

# CHECKS
# The three checks share this session. Their exit is turned into an error that
# carries the code, so that the next check still runs.
rename exit end_session
proc exit {{code 0}} {
    return -code error -errorcode [list CHECK_EXIT $code] "exit $code"
}

# The checks run in this scope and set variables of their own, so the names
# here are kept apart from theirs.
set check_codes {}
foreach check_script {flat_timing clock_tree gray_bus} {
    if {[catch {source scripts/timing/$check_script.tcl} check_message check_options]} {
        set check_reason [dict get $check_options -errorcode]
        if {[lindex $check_reason 0] eq "CHECK_EXIT"} {
            dict set check_codes $check_script [lindex $check_reason 1]
        } else {
            puts "$check_script: could not run: $check_message"
            dict set check_codes $check_script 2
        }
    } else {
        dict set check_codes $check_script 0
    }
}

# VERDICT
# A missed limit gives 1 even where another check could not run.
set check_values [dict values $check_codes]
puts "all_checks $mode $corner: [join [lmap {check_script value} $check_codes { string cat $check_script=$value }] {, }]"
end_session [expr {1 in $check_values ? 1 : (2 in $check_values ? 2 : 0)}]
