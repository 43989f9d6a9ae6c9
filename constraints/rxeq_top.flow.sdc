set cclk_period 711.111
set rclk_period 1505.882
set rgclk_period 5000.0
set test_value free

source constraints/rxeq_top.tcl

# DECISION OUTPUTS
# The chip's first buffer on a decision output can stand 40 um from the pin,
# and that wire and the buffer take about 45 ps of the 320 ps that the chip
# keeps. The layout times these outputs with 50 ps more, so that the block
# leaves room for them.
set_output_delay {*}$core_clock -max 370 [get_ports {dec_data* dec_valid}]
