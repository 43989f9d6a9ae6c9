source flow/setup.tcl

# PORTS
# The level's pin plan reads every port with its direction and the die, and
# answers with one place_pin command a pin, on the layers' own tracks.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set ports_file $result.ports.tsv
set out [open $ports_file w]
puts $out [format "die\t%.4f\t%.4f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
foreach layer_name [list $pin_layer_vertical $pin_layer_horizontal] {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set pattern [$grid getGridPatternX 0]
    } else {
        set pattern [$grid getGridPatternY 0]
    }
    lassign $pattern origin count step
    puts $out [format "track\t%s\t%s\t%.4f\t%.4f\t%.4f" $layer_name [string tolower [$layer getDirection]] \
        [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}] [expr {double([$layer getWidth]) / $dbu}]]
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    puts $out "port\t[$bterm getName]\t[string tolower [$bterm getIoType]]"
}
close $out

puts [exec python3 $pin_script $ports_file $result.pins.tcl $pin_layer_vertical $pin_layer_horizontal]
source $result.pins.tcl

save_stage
