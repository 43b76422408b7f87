# Functional constraints with 60 ps of setup uncertainty on clk and no pclk, so that flat setup
# misses and the 146 APB registers have no clock
source [file join [file dirname [info script]] ../../../constraints/dvu_func.sdc]
set_clock_uncertainty -setup 60 [get_clocks clk]
delete_clock [get_clocks pclk]
