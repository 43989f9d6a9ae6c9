source flow/setup.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# A level with macros or an upper grid of its own names its script instead.
if {[info exists grid_script]} {
    source $grid_script
} else {
    # Rails on M1 doubled on M2, upright straps on M5 and level straps on M6.
    # The M6 straps are the supply pins that the top joins from M7.
    define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset [expr {$strap_pitch_m5 / 4}]
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset [expr {$strap_pitch_m6 / 4}]
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
}
pdngen

run_level_scripts $pdn_scripts

save_stage
