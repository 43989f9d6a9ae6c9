set cclk_period 711.111
set rclk_period 1505.882
set rgclk_period 5000.0
set test_value free

source constraints/rxeq_top.tcl
