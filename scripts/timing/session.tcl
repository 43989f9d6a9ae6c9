# SETTINGS
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [setting TIMING_MODE func]
set corner [setting TIMING_CORNER slow]
set parasitics [setting TIMING_PARASITICS extracted]
set clocks [setting TIMING_CLOCKS propagated]
set top_dir [setting TIMING_TOP_DIR build/rxeq_top/final]
set lane_dir [setting TIMING_LANE_DIR build/rxeq_lane/final]
set report_dir [setting TIMING_REPORTS build/timing]
set mode_sdc [setting TIMING_SDC constraints/rxeq_top.$mode.sdc]
set lanes {0 1 2 3}

if {$mode ni {func shift}} {
    error "TIMING_MODE is '$mode', not func or shift"
}
if {$corner ni {slow typical fast}} {
    error "TIMING_CORNER is '$corner', not slow, typical or fast"
}
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
switch $parasitics {
    extracted { set spef_suffix "" }
    estimate { set spef_suffix _estimate }
    default { error "TIMING_PARASITICS is '$parasitics', not extracted or estimate" }
}
if {$clocks ni {propagated ideal}} {
    error "TIMING_CLOCKS is '$clocks', not propagated or ideal"
}
if {![info exists ::env(TIMING_LIBS)] || [llength $::env(TIMING_LIBS)] == 0} {
    error "TIMING_LIBS names no Liberty file for the $corner corner"
}
set inputs [list $top_dir/rxeq_top.v $lane_dir/rxeq_lane.v \
    $top_dir/rxeq_top$spef_suffix.spef $lane_dir/rxeq_lane$spef_suffix.spef \
    $mode_sdc constraints/rxeq_lane.tcl {*}$::env(TIMING_LIBS)]
foreach input $inputs {
    if {![file readable $input]} {
        error "cannot read $input"
    }
}
file mkdir $report_dir
set prefix $report_dir/${mode}_$corner
set session_start [clock seconds]

# LIBRARIES
# Cells and SRAMs only. The partition is linked from its netlist, never from
# its timing view.
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}

# NETLISTS
read_verilog $top_dir/rxeq_top.v
read_verilog $lane_dir/rxeq_lane.v
link_design rxeq_top
foreach lane $lanes {
    if {[get_cells -quiet u_lane$lane] eq ""} {
        error "rxeq_top has no instance u_lane$lane"
    }
}

# PARASITICS
read_spef $top_dir/rxeq_top$spef_suffix.spef
foreach lane $lanes {
    read_spef -path u_lane$lane $lane_dir/rxeq_lane$spef_suffix.spef
}

# CONSTRAINTS
# With propagated clocks the port budgets count from the mean arrival at the
# flat design's registers, as after a tree. Ideal clocks serve a placed layout,
# whose unbuffered clock nets would give no useful latency.
if {$clocks eq "propagated"} {
    set clock_tree_built 1
}

# Slew limits are noted as the constraints set them, for the clock check.
set slew_limits {}
rename set_max_transition set_max_transition_of_sdc
proc set_max_transition {args} {
    lappend ::slew_limits $args
    uplevel 1 [list set_max_transition_of_sdc {*}$args]
}

read_sdc $mode_sdc
foreach extra [setting TIMING_EXTRA_SDC ""] {
    read_sdc $extra
}
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
puts "constraints read after [expr {[clock seconds] - $session_start}] s"

# PARTITION EXCEPTIONS
# The top's SDC covers its own crossings only. The partition's crossing bounds
# are taken from its constraints and applied under each instance, with rclk
# read as that lane's rclkN. Port budgets and clocks of the partition do not
# apply inside the flat design, so lines that name ports are left out.
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path}
set exceptions {}
set bounds {}
set source [open constraints/rxeq_lane.tcl]
set command ""
foreach line [split [read $source] \n] {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    set command [string trim $command]
    if {[regexp {^set\s+(\w+)\s+([0-9.]+)\s*(;.*)?$} $command -> name value]} {
        dict set bounds $name $value
    } elseif {[regexp {^(\w+)} $command -> first] && $first in $exception_commands
              && ![string match *get_ports* $command]} {
        lappend exceptions [regsub {\s*;#.*$} $command ""]
    }
    set command ""
}
close $source
if {![llength $exceptions]} {
    error "constraints/rxeq_lane.tcl holds no crossing exception"
}

namespace eval partition {
    variable lane 0

    proc get_pins {args} {
        variable lane
        set patterns [lmap pattern [lindex $args end] { string cat u_lane$lane/ $pattern }]
        set pins [::get_pins -quiet {*}[lrange $args 0 end-1] $patterns]
        if {$pins eq ""} {
            error "no pin matches $patterns"
        }
        return $pins
    }

    proc get_clocks {args} {
        variable lane
        set names [lmap name [lindex $args end] { expr {$name eq "rclk" ? "rclk$lane" : $name} }]
        return [::get_clocks {*}[lrange $args 0 end-1] $names]
    }
}
dict for {name value} $bounds {
    set partition::$name $value
}
foreach lane $lanes {
    set partition::lane $lane
    foreach exception $exceptions {
        namespace eval partition $exception
    }
}
puts "applied [llength $exceptions] partition exceptions under each of u_lane[join $lanes ,u_lane]"

# PENDING LIST
# Rows of signoff/pending whose key starts with a check's name mark its known
# misses. Keys may hold *.
proc pending_rows {check} {
    set rows {}
    set pending [setting TIMING_PENDING signoff/pending]
    if {![file readable $pending]} {
        error "cannot read $pending"
    }
    set source [open $pending]
    foreach line [split [read $source] \n] {
        set key [lindex [split [string trim $line]] 0]
        if {[string match $check:* $key]} {
            lappend rows $key
        }
    }
    close $source
    return $rows
}

proc session_note {} {
    global parasitics clocks mode corner
    set note "$mode $corner, [expr {$parasitics eq "estimate" ? "parasitics ESTIMATED from placement" : "extracted parasitics"}]"
    if {$clocks eq "ideal"} {
        append note ", IDEAL clocks"
    }
    return $note
}

puts "flat session ready in [expr {[clock seconds] - $session_start}] s: [session_note]"
set session_ready 1
