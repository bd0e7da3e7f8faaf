# Functional mode with a clk_l1 source latency that no tree can meet

source [file join [file dirname [info script]] .. .. constraints func.sdc]

set_clock_latency -source 500 [get_clocks clk_l1]
