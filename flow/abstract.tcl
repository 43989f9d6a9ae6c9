source flow/setup.tcl

# ABSTRACT
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
    set abstract $::env(ABSTRACT_LEF)
} else {
    set abstract $::env(VIEW_DIR)/$design.lef
}
write_abstract_lef -bloat_occupied_layers $abstract
