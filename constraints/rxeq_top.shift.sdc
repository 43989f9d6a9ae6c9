set cclk_period 10000.0
set rclk_period 10000.0
set rgclk_period 10000.0
set test_value 1

source constraints/rxeq_top.tcl
