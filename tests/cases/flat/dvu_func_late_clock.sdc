# Functional constraints with 150 ps of source latency on clk, which the flat insertion must miss
source [file join [file dirname [info script]] ../../../constraints/dvu_func.sdc]
set_clock_latency -source 150 [get_clocks clk]
