# The block's timing model placed once in a wrapper whose ports carry the
# block's names, timed under the block's hand-off constraints, port by port.
set cell $::env(CELL)

# LIBRARIES AND NETLIST
foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
}
read_liberty $::env(MODEL_LIB)
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)

# CONSTRAINTS
# Exceptions on the block's inner pins have nothing to act on in a model.
# Those lines are left out and counted; every other line is read as written.
set kept {}
set inner 0
set source [open $::env(MODE_SDC)]
foreach line [split [read $source] \n] {
    if {[string match "*get_pins *" $line] && ![string match "#*" [string trim $line]]} {
        incr inner
        continue
    }
    lappend kept $line
}
close $source
set filtered $::env(RESULT).sdc
set out [open $filtered w]
puts $out [join $kept \n]
close $out
read_sdc $filtered
puts "handoff_model: [file tail $::env(MODE_SDC)] read with $inner inner-pin lines left out"

# SLACK AT THE PORTS
source flow/handoff_ports.tcl
set table [open $::env(RESULT).ports.tsv w]
puts $table "port\tcheck\tslack_ps"
set count 0
dict for {port by_side} [port_slacks] {
    dict for {side figures} $by_side {
        puts $table [format "%s\t%s\t%.3f" $port [expr {$side eq "max" ? "setup" : "hold"}] [lindex $figures 0]]
        incr count
    }
}
close $table
puts "handoff_model: $count port slacks of $cell in $::env(RESULT).ports.tsv"
