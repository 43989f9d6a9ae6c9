source flow/setup.tcl

# NETLIST AND PARASITICS
# Placement estimates stand in for extraction until the level is routed. The
# platform has one RC set, so the file serves both corners.
write_verilog $result.v
estimate_parasitics -placement -spef_file ${result}_estimate.spef
