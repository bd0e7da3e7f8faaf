name,figure,value
fhr,bench_prb_per_cycle,0.557
fhr,bench_rx_stall_cycles,0
fhr,cell_area_um2,28198.1
fhr,core_area_um2,116225
fhr,die_area_um2,119273
fhr,excepted_endpoints,152054
fhr,exceptions,52
fhr,hold_slack_ns,0.010157
fhr,max_delays_ns,15.74
fhr,period_ns,0.7407
fhr,power_mw,326.751
fhr,setup_slack_ns,0.025496
fhr,synth_cells,132557
fhr,timed_endpoints,140777
fhr,wire_length_um,2.71169e+06
