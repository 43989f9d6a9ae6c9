# Static IR probe of a grid script on a placed top: the grid is built again
# over the placed cells, the SRAMs and partitions draw fixed powers, and the
# rail is fed at the chip's crossings listed in a source file.
foreach lib $::env(PROBE_LIBS) {
    read_liberty $lib
}
read_db $::env(PROBE_ODB)
read_sdc $::env(PROBE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# GRID
set supply_pin_layer M7
pdngen -ripup
set_voltage_domain -name CORE -power VDD -ground VSS
source $::env(PROBE_GRID)
pdngen

# LOADS
foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 4.0e-3 }
        fakeregfile_64x64 { set_pdnsim_inst_power -inst [$inst getName] -power 3.0e-3 }
        rxeq_lane { set_pdnsim_inst_power -inst [$inst getName] -power 29.2e-3 }
    }
}

# DROP
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(PROBE_SOURCES).$net -voltage_file $::env(PROBE_OUT).$net.csv
}
