# GDS of a routed level, written by the router's own stream-out. Cells and
# partitions are copied unchanged from their GDS files.
read_db $::env(INPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
write_gds -tech $platform/KLayout/asap7.lyt -cells $::env(CELL_GDS) -allow_empty {^fake.*} $::env(GDS)
