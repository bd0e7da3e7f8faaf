name,figure,value
fhr,bench_prb_per_cycle,0.556
fhr,bench_rx_stall_cycles,0
fhr,cell_area_um2,27938.3
fhr,core_area_um2,116225
fhr,die_area_um2,119273
fhr,excepted_endpoints,141050
fhr,exceptions,52
fhr,hold_slack_ns,0.01001
fhr,max_delays_ns,10.74
fhr,period_ns,0.7407
fhr,power_mw,323.823
fhr,setup_slack_ns,0.013556
fhr,synth_cells,131465
fhr,timed_endpoints,137821
fhr,wire_length_um,2.63731e+06
