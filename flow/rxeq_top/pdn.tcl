# BAND GRID
# Rails and the M5/M6 mesh feed the band's cells. M5 also crosses the SRAMs, whose
# supply pins are horizontal M4 bars.
define_pdn_grid -name top -voltage_domains CORE -pins $::supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# TOP STRAPS
# M7 runs north to south over the whole die, lands on the partitions' M6 supply
# pins and on the band's M6, and carries the supply pins. The top uses nothing
# above M7, and the chip feeds these pins from its own M8 straps where they cross.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart and the rules want 45, so the cut pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# PARTITIONS
define_pdn_grid -name lanes -macro -cells rxeq_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMS
define_pdn_grid -name srams -macro -cells {fakeram_256x64} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid srams -layers {M4 M5}

# The 64x64 macros draw their current at their centres. Their own M5 straps
# join every M4 bar to the band's M6 straps, which run on over the macro, so
# the current reaches the nearest M7 strap of each rail wherever the macro
# stands between the M7 pairs.
define_pdn_grid -name regfiles -macro -cells {fakeregfile_64x64} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
