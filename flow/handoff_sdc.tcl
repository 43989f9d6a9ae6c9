# A mode's constraints for the chip team, at one corner, from the flat block:
# the top's netlist with the partition's netlist under each instance, and each
# level's parasitics. The constraint files are sourced (not read_sdc) so that
# each command keeps its file and line, and with them the comment that gives
# its reason. Port budgets that count from a register's clock arrival inside
# the block are written as numbers from the clock port, and the session checks
# them against the reference-pin form, port by port.
set design $::env(DESIGN)
set corner $::env(HANDOFF_CORNER)
set mode_source $::env(MODE_SOURCE)
set output $::env(MODE_SDC)

# LIBRARIES AND NETLISTS
# Cells and SRAMs only. The partition is linked from its netlist.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design $design
set partitions [lmap cell [get_cells *] { expr {[get_property $cell ref_name] eq $::env(PARTITION) ? [get_full_name $cell] : [continue]} }]
if {![llength $partitions]} {
    error "$design holds no instance of $::env(PARTITION)"
}
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(PARTITION_SPEF)
}

# RECORDING
namespace eval handoff {
    variable calls {}
    variable objects {}
    variable sdc_commands {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_clock_groups set_propagated_clock set_case_analysis set_timing_derate set_driving_cell
        set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
        set_false_path set_multicycle_path set_max_transition set_max_capacitance set_max_fanout
        set_disable_timing group_path
    }
    variable object_commands {get_ports get_pins get_clocks get_lib_cells get_cells get_nets all_inputs all_outputs all_clocks}

    proc from_constraints {} {
        set frame [info frame -2]
        return [expr {[dict get $frame type] eq "source" && [string match *constraints/* [dict get $frame file]]}]
    }

    proc wrap {command kind} {
        rename ::$command ::handoff::original_$command
        proc ::$command {args} [string map [list COMMAND $command KIND $kind] {
            set result [uplevel 1 [list ::handoff::original_COMMAND {*}$args]]
            if {[::handoff::from_constraints]} {
                set frame [info frame -1]
                ::handoff::note_KIND COMMAND $args $result [dict get $frame file] [dict get $frame line]
            }
            return $result
        }]
    }

    proc note_command {command arguments result file line} {
        variable calls
        lappend calls [list $command $arguments $file $line]
    }

    proc note_object {command arguments result file line} {
        variable objects
        if {$result ne ""} {
            dict set objects $result [list $command {*}$arguments]
        }
    }

    foreach command $sdc_commands {
        if {[info commands ::$command] ne ""} {
            wrap $command command
        }
    }
    foreach command $object_commands {
        wrap $command object
    }
}

# CONSTRAINTS
# Budgets count from the clock tree's mean arrival, as in the block's sign-off.
set ::clock_tree_built 1
source $mode_source

# PARTITION BOUNDS
# The partition's own constraints are run in a separate interpreter in which
# every SDC and object command only records itself. Those that name pins or
# cells of the partition and none of its ports are applied again under each
# instance, with each partition clock replaced by the flat clock at the
# instance's clock pin. The partition's clocks, port budgets and port settings
# are the top's business and stay out. Unknown procedures (the sign-off helper's)
# return 0 in that interpreter, which only the port budgets use.
namespace eval handoff {
    variable inner_objects {get_pins get_cells get_nets}
    variable port_objects {get_ports all_inputs all_outputs}

    proc partition_calls {file} {
        variable sdc_commands
        variable object_commands
        variable inner_objects
        variable port_objects
        set reader [interp create]
        $reader eval {
            set calls {}
            set objects {}
            rename source original_source
            proc source {file} {
                if {[string match constraints/* $file]} {
                    uplevel #0 [list original_source $file]
                }
            }
            proc unknown {args} {
                return 0
            }
        }
        foreach command $sdc_commands {
            $reader eval [list proc $command args [string map [list COMMAND $command] {
                set frame [info frame -1]
                lappend ::calls [list COMMAND $args [dict get $frame file] [dict get $frame line]]
                return ""
            }]]
        }
        foreach command $object_commands {
            $reader eval [list proc $command args [string map [list COMMAND $command] {
                set token "<object [dict size $::objects]>"
                dict set ::objects $token [list COMMAND {*}$args]
                return $token
            }]]
        }
        $reader eval [list source $file]
        set objects [$reader eval {set objects}]
        set calls [$reader eval {set calls}]
        interp delete $reader

        set kept {}
        foreach call $calls {
            set kinds [lmap word [lindex $call 1] { expr {[dict exists $objects $word] ? [lindex [dict get $objects $word] 0] : [continue]} }]
            set inner [llength [lmap kind $kinds { expr {$kind in $inner_objects ? $kind : [continue]} }]]
            set ports [llength [lmap kind $kinds { expr {$kind in $port_objects ? $kind : [continue]} }]]
            if {$inner && !$ports} {
                lappend kept $call
            }
        }
        return [list $kept $objects]
    }

    # $objects maps each token of the reader to its command. Clocks are mapped
    # through $clock_map, pins and cells are found under the current instance.
    proc apply_partition {calls objects clock_map instance} {
        current_instance $instance
        foreach call $calls {
            lassign $call command arguments file line
            set words {}
            foreach word $arguments {
                if {![dict exists $objects $word]} {
                    lappend words $word
                    continue
                }
                set object_args [lassign [dict get $objects $word] object_command]
                if {$object_command eq "get_clocks"} {
                    set names [lmap name $object_args { dict get $clock_map $name }]
                    set result [original_get_clocks $names]
                    note_object get_clocks [list $names] $result $file $line
                } else {
                    set result [original_$object_command {*}$object_args]
                    if {$result eq ""} {
                        current_instance
                        error "$object_command $object_args finds nothing under $instance ($file line $line)"
                    }
                    set names [lmap object $result { get_full_name $object }]
                    if {[lsearch -regexp $names {[\s{}\\"]}] >= 0} {
                        current_instance
                        error "$object_command $object_args under $instance gives names that the SDC cannot quote"
                    }
                    note_object $object_command [list [join $names " "]] $result $file $line
                }
                lappend words $result
            }
            original_$command {*}$words
            lappend ::handoff::calls [list $command $words $file $line $instance]
        }
        current_instance
    }
}

set partition_source [string map [list $design $::env(PARTITION)] $mode_source]
lassign [handoff::partition_calls $partition_source] partition_calls partition_objects
if {![llength $partition_calls]} {
    error "$partition_source holds no bound on the partition's own pins"
}
set partition_clocks {}
foreach call $partition_calls {
    foreach word [lindex $call 1] {
        if {[dict exists $partition_objects $word] && [lindex [dict get $partition_objects $word] 0] eq "get_clocks"} {
            lappend partition_clocks {*}[lrange [dict get $partition_objects $word] 1 end]
        }
    }
}
set clock_maps {}
foreach instance $partitions {
    set clock_map {}
    foreach clock [lsort -unique $partition_clocks] {
        set flat [get_property [get_pins $instance/$clock] clocks]
        if {[llength $flat] != 1} {
            error "$instance/$clock carries [llength $flat] clocks of the flat block, not one"
        }
        dict set clock_map $clock [get_name $flat]
    }
    dict set clock_maps $instance $clock_map
    handoff::apply_partition $partition_calls $partition_objects $clock_map $instance
}
set_propagated_clock [all_clocks]

# REASONS
# A command's reason is its own trailing comment, or else the nearest comment
# block above it. A heading in capitals names the section.
namespace eval handoff {
    variable file_lines {}

    proc lines_of {file} {
        variable file_lines
        if {![dict exists $file_lines $file]} {
            set source [open $file]
            dict set file_lines $file [split [read $source] \n]
            close $source
        }
        return [dict get $file_lines $file]
    }

    proc comment_of {text} {
        set text [string trim $text]
        if {![string match "#*" $text]} {
            return ""
        }
        return [list [string trim [string trimleft $text #]]]
    }

    proc heading {comment} {
        return [regexp {^[A-Z][A-Z0-9 ]+(\(.*\))?$} $comment]
    }

    proc reason {file line} {
        set lines [lines_of $file]
        set trailing ""
        if {[regexp {;\s*#\s*(.*)$} [lindex $lines [expr {$line - 1}]] -> comment]} {
            set trailing [string trim $comment]
        }

        # nearest comment block above, and the heading above that
        set index [expr {$line - 2}]
        while {$index >= 0 && [comment_of [lindex $lines $index]] eq ""} {
            incr index -1
        }
        set block {}
        while {$index >= 0 && [set comment [comment_of [lindex $lines $index]]] ne ""} {
            if {[heading [lindex $comment 0]]} {
                break
            }
            set block [linsert $block 0 [lindex $comment 0]]
            incr index -1
        }
        while {$index >= 0 && !([set comment [comment_of [lindex $lines $index]]] ne "" && [heading [lindex $comment 0]])} {
            incr index -1
        }
        set section ""
        set lead {}
        if {$index >= 0} {
            set section [lindex [comment_of [lindex $lines $index]] 0]
            while {[set comment [comment_of [lindex $lines [incr index]]]] ne ""} {
                lappend lead [lindex $comment 0]
            }
        }
        return [list $section [join $lead " "] [join $block " "] $trailing]
    }

    proc wrapped {text} {
        return "# [join [regexp -all -inline {\S.{0,90}(?=\s|$)} $text] "\n# "]"
    }

    proc quote {word} {
        if {$word eq "" || [regexp {[\s\[\]$\\{}";]} $word]} {
            return "{$word}"
        }
        return $word
    }

    proc argument {word} {
        variable objects
        if {[dict exists $objects $word]} {
            set call [dict get $objects $word]
            return "\[[join [concat [lindex $call 0] [lmap part [lrange $call 1 end] { quote $part }]]]\]"
        }
        return [quote $word]
    }
}

# PORT BUDGETS
# A budget with -reference_pin counts from that register's clock arrival. An
# input launches there, late for setup and early for hold, so its number is the
# budget plus that arrival. An output is captured there, early for setup and
# late for hold, so its number is the budget less that arrival.
namespace eval handoff {
    variable value_flags {-clock -reference_pin}

    proc split_delay {arguments} {
        variable value_flags
        set flags {}
        set values {}
        set positional {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            set word [lindex $arguments $index]
            if {$word in $value_flags} {
                dict set values $word [lindex $arguments [incr index]]
            } elseif {[string match -* $word] && ![string is double -strict $word]} {
                lappend flags $word
            } else {
                lappend positional $word
            }
        }
        return [list $flags $values $positional]
    }

    proc resolved {command arguments} {
        lassign [split_delay $arguments] flags values positional
        lassign $positional delay ports
        if {![dict exists $values -reference_pin]} {
            return [list [list $command $arguments]]
        }
        set reference [dict get $values -reference_pin]
        set sides [expr {"-max" in $flags ? "max" : ("-min" in $flags ? "min" : "max min")}]
        set result {}
        foreach side $sides {
            set launch [expr {$command eq "set_input_delay"}]
            set edge [expr {($side eq "max") == $launch ? "max" : "min"}]
            set arrival [get_property $reference arrival_${edge}_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                error "no clock arrival at the reference pin [get_full_name $reference]"
            }
            set words [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
            set number [expr {$launch ? $delay + $arrival : $delay - $arrival}]
            lappend words -$side -clock [dict get $values -clock] [format %.3f $number] $ports
            lappend result [list $command $words [get_full_name $reference] $arrival]
        }
        return $result
    }
}

# SLACK AT THE PORTS
source flow/handoff_ports.tcl

set before [port_slacks]
set delays {}
set budget_lines 0
foreach call $handoff::calls {
    lassign $call command arguments file line
    if {$command in {set_input_delay set_output_delay}} {
        foreach entry [handoff::resolved $command $arguments] {
            lappend delays $entry
        }
    }
}
set unset {}
foreach entry $delays {
    lassign $entry command words
    lassign [handoff::split_delay $words] flags values positional
    set key [list $command [dict get $values -clock] [lindex $positional 1]]
    if {$key ni $unset} {
        sta::unset_[string range $command 4 end] -clock [dict get $values -clock] [lindex $positional 1]
        lappend unset $key
    }
}
foreach entry $delays {
    lassign $entry command words
    handoff::original_$command {*}$words
    incr budget_lines
}
set after [port_slacks $::env(HANDOFF_MACROS)]

# At an output the reference register shares its clock path with the
# launching one, and the common path's early and late spread is credited back.
# A number at the port cannot carry that credit, so it may only be pessimistic.
set largest 0.0
set optimism 0.0
set compared 0
set table [open $::env(PORT_SLACKS) w]
puts $table "port\tcheck\treference_pin_slack_ps\tslack_ps\tmacros_on_path"
set through_macros 0
dict for {port by_side} $before {
    dict for {side figures} $by_side {
        set slack [lindex $figures 0]
        if {![dict exists $after $port $side]} {
            error "$port has a $side path with the reference pins and none with numbers"
        }
        lassign [dict get $after $port $side] number macros
        puts $table [format "%s\t%s\t%.3f\t%.3f\t%s" $port [expr {$side eq "max" ? "setup" : "hold"}] $slack $number [join $macros ,]]
        set largest [expr {max($largest, abs($slack - $number))}]
        set optimism [expr {max($optimism, $number - $slack)}]
        if {[llength $macros]} {
            incr through_macros
        }
        incr compared
    }
}
close $table
puts [format "handoff_sdc %s %s: %d port slacks compared, numbers up to %.1f ps more pessimistic and %.1f ps more optimistic than reference pins, %d worst port paths through %s" \
    [file rootname [file tail $mode_source]] $corner $compared $largest $optimism $through_macros [join $::env(HANDOFF_MACROS) " or "]]
if {$optimism > 0.5} {
    error "the budgets written as numbers give up to [format %.1f $optimism] ps more slack than the reference-pin budgets"
}

# CLOCK FIGURES
# Insertion from each clock port to its earliest and latest leaf (register and
# SRAM clock pins; clock gates pass the clock on), derates included, the skew
# as the flat timing check counts it, and the transition at the port that the
# block's input driver gives.
set table [open $::env(CLOCK_FIGURES) w]
puts $table "clock\tport\tleaves\tearliest_ps\tlatest_ps\tskew_ps\tport_rise_ps\tport_fall_ps"
foreach clock [all_clocks] {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set outputs [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"]
        if {1 in [lmap pin_out $outputs { sta::is_clock $pin_out }]} {
            continue
        }
        set early_pin [get_property $pin arrival_min_rise]
        set late_pin [get_property $pin arrival_max_rise]
        if {[string is double -strict $early_pin] && [string is double -strict $late_pin] && abs($late_pin) < 1e6} {
            lappend early $early_pin
            lappend late $late_pin
        }
    }
    if {![llength $late]} {
        error "[get_name $clock] reaches no register with a clock arrival"
    }
    set skew [expr {max([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late],
                        [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early])}]
    set port [lindex [get_property $clock sources] 0]
    puts $table [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" [get_name $clock] [get_full_name $port] [llength $late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $skew \
        [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
}
close $table

# WRITING
set out [open $output w]
puts $out [handoff::wrapped "Constraints of $design in mode [lindex [split [file tail $mode_source] .] 1] at the $corner corner,\
    generated by flow/handoff_sdc.tcl from $mode_source, with $partition_source under each instance of\
    $::env(PARTITION), and the flat netlists in [file dirname [file normalize $::env(TOP_NETLIST)]]. Port budgets\
    count from the clock's edge at its port and hold this corner's clock arrival at the block's registers.\
    Units are ps and fF."]
set section_now ""
set reason_now ""
set instance_now ""
foreach call $handoff::calls {
    lassign $call command arguments file line instance
    lassign [handoff::reason $file $line] section lead block trailing
    if {$instance ne ""} {
        set section "$section IN $instance"
    }
    if {$section ne $section_now} {
        puts $out "\n# $section"
        if {$instance ne $instance_now} {
            set renamed [lmap {clock flat} [dict get $clock_maps $instance] { expr {$clock ne $flat ? "$clock is $flat" : [continue]} }]
            puts $out [handoff::wrapped "The bounds of $::env(PARTITION) on its own inner pins, applied under $instance[expr {[llength $renamed] ? ", where its [join $renamed {, }]" : ""}]."]
            set instance_now $instance
        }
        if {$lead ne ""} {
            puts $out [handoff::wrapped $lead]
        }
        set section_now $section
        set reason_now $lead
    }
    if {$block ne $reason_now} {
        if {$block ne ""} {
            puts $out [handoff::wrapped $block]
        }
        set reason_now $block
    }
    set entries [expr {$command in {set_input_delay set_output_delay} ? [handoff::resolved $command $arguments] : [list [list $command $arguments]]}]
    foreach entry $entries {
        lassign $entry name words reference arrival
        set text [join [concat $name [lmap word $words { handoff::argument $word }]]]
        if {$reference ne ""} {
            append text [format "   ;# clock arrival %.1f at %s" $arrival $reference]
        } elseif {$trailing ne ""} {
            append text "   ;# $trailing"
        }
        puts $out $text
    }
}
puts $out "\n# CLOCK TREES\n# The block's clocks are built, so they are timed as propagated."
puts $out "set_propagated_clock \[all_clocks\]"
close $out
puts "handoff_sdc: wrote $output, [llength $handoff::calls] commands, $budget_lines port budgets as numbers,\
    [llength $partition_calls] partition bounds under each of [join $partitions {, }]"
