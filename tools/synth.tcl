# LIBRARIES
# The first library sets the units, so macros' views come last.
foreach lib [concat $::env(SLOW_LIBS) $::env(SYNTH_EXTRA_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# Slow and small cells are barred as in the platform. DFFHQx4 has no scan
# twin, so flops must come out as DFFHQN and be swapped for SDFH in layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}
set_thread_count $::env(THREADS)

# DESIGN
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)

# Registers keep their RTL names and copies, so that sign-off can pair them
# and the replicated weight registers survive as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

# ESTIMATE
# The aim below 1 keeps room for the scan flops that replace the plain ones
# in layout (slower clock to output, longer setup).
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE) aim $::env(SYNTH_AIM)]

read_sdc -read_dir /opt/signoff -read_dir [pwd]/constraints $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_OUT)/stages

# RESULTS
set report_dir $::env(SYNTH_OUT)
report_results > $report_dir/1_synth.results.rpt
report_cell_usage -flat > $report_dir/1_synth.cells.rpt
report_checks -path_count 20 > $report_dir/1_synth.paths.rpt
write_register_record $report_dir/1_synth.registers.tsv
write_netlist $::env(SYNTH_NETLIST)
