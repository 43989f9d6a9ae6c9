set level $::env(LEVEL)
set design $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
set result $::env(RESULT)
source flow/$level/config.tcl

# LIBRARIES
# Stages from the clock tree on repair the slow and the fast corner together.
if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

# DESIGN
if {$::env(INPUT) eq ""} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $design
} else {
    read_db $::env(INPUT)
}

# CONSTRAINTS
if {[info exists skip_driving_cells]} {
    proc set_driving_cell {args} {}
}
read_sdc $::env(SDC)
source $platform/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# at 19 ohm/um, so it is estimated on that layer.
set_wire_rc -clock -layer $clock_layer
if {$::env(INPUT) ne ""} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {} {
    global result
    write_db $result.odb
    write_def $result.def
}

proc run_level_scripts {scripts} {
    foreach script $scripts {
        uplevel #0 [list source $script]
    }
}

# Cell figures by master, threshold flavour and kind. Utilization counts
# standard cells, taps and macros over the core area, as sign-off does.
proc write_cell_summary {path} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    array set by_type {}
    array set by_vt {}
    set cells 0
    set flops 0
    set taps 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        set name [$master getName]
        if {[string match TAPCELL* $name]} {
            incr taps
            continue
        }
        incr cells
        if {[regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $name -> base vt]} {
            incr by_type($base)
            incr by_vt($vt)
        } else {
            incr by_type($name)
        }
        if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
            incr flops
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set die [$block getDieArea]

    set out [open $path w]
    puts $out "\{"
    puts $out "  \"cells\": $cells,"
    puts $out "  \"flops\": $flops,"
    puts $out "  \"taps\": $taps,"
    puts $out [format {  "cell_area_um2": %.3f,} $cell_area]
    puts $out [format {  "macro_area_um2": %.3f,} $macro_area]
    puts $out [format {  "core_area_um2": %.3f,} $core_area]
    puts $out [format {  "die_um": [%.3f, %.3f],} [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    if {$core_area > 0} {
        puts $out [format {  "utilization_pct": %.2f,} [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    }
    set entries {}
    foreach vt [lsort [array names by_vt]] {
        lappend entries "\"$vt\": $by_vt($vt)"
    }
    puts $out "  \"by_vt\": \{[join $entries {, }]\},"
    set entries {}
    foreach type [lsort [array names by_type]] {
        lappend entries "    \"$type\": $by_type($type)"
    }
    puts $out "  \"by_type\": \{\n[join $entries ",\n"]\n  \}"
    puts $out "\}"
    close $out
}
