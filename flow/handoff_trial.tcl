# The block from its hand-off views alone (abstract LEF, timing model and
# constraints), placed in a chip outline with a buffer on each port, timed at
# its boundary with placement-estimated wires.
set trial $::env(TRIAL_DIR)
set handoff $::env(HANDOFF_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM)

# VIEWS
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $handoff/rxeq_top.lef
foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
}
read_liberty $handoff/rxeq_top_$corner.lib
read_verilog $trial/rxeq_chip.v
link_design rxeq_chip

# OUTLINE
# The block sits in the middle of an outline 40 um larger on every side, so
# that the port buffers have rows around it.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster rxeq_top]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set margin 40.0
set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_x $die_y] \
    -core_area [list 2.0 2.0 [expr {$die_x - 2.0}] [expr {$die_y - 2.0}]]
source $platform/openRoad/make_tracks.tcl

set block_inst [[ord::get_db_block] findInst u_block]
set site_height 0.27
set site_width 0.054
set x [expr {round($margin / $site_width) * $site_width}]
set y [expr {round($margin / $site_height) * $site_height}]
$block_inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
$block_inst setPlacementStatus FIRM
puts "trial outline [format %.3f $die_x] x [format %.3f $die_y] um, u_block at ($x, $y)"

# PLACEMENT
# Each chip pin goes on the die edge straight out from the block pin of the
# same name, on its layer, as the chip's own drivers would sit by the block.
set die [[ord::get_db_block] getDieArea]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$mterm getBBox]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu + $x}]
    set pin_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu + $y}]
    set edges [list west [expr {$pin_x - $x}] east [expr {$x + $width - $pin_x}] \
        south [expr {$pin_y - $y}] north [expr {$y + $height - $pin_y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    switch $edge {
        west { set location [list 0 $pin_y] }
        east { set location [list $die_x $pin_y] }
        south { set location [list $pin_x 0] }
        north { set location [list $pin_x $die_y] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.024 0.24} -force_to_die_boundary
}
global_placement -skip_io -density 0.5
detailed_placement
check_placement

# TIMING
source $platform/setRC.tcl
estimate_parasitics -placement

# Exceptions on the block's inner pins have nothing to act on in a model.
set kept {}
set inner 0
set source [open $handoff/rxeq_top.$mode.$corner.sdc]
foreach line [split [read $source] \n] {
    if {[string match "*get_pins *" $line] && ![string match "#*" [string trim $line]]} {
        incr inner
        continue
    }
    lappend kept $line
}
close $source
set sdc $trial/$mode.$corner.sdc
set out [open $sdc w]
puts $out [join $kept \n]
close $out
read_sdc $sdc

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $trial/$mode.$corner.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $trial/$mode.$corner.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $trial/$mode.$corner.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $trial/$mode.$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $trial/$mode.$corner.rpt

set lines {}
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set worst [lindex $ends 0]
    set negative [llength [lmap end $ends { expr {[$end slack] < 0 ? 1 : [continue]} }]]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$worst eq ""} {
        lappend lines "$check none timed"
        continue
    }
    lappend lines [format "%s wns %.1f ps at %s (%d endpoints, %d negative)" $check \
        [sta::time_sta_ui [$worst slack]] [get_full_name [[$worst path] pin]] [llength $ends] $negative]
}
set summary "trial $mode $corner: [join $lines {; }]; $inner inner-pin lines of the SDC left out"
puts $summary
set out [open $trial/$mode.$corner.summary w]
puts $out $summary
close $out
