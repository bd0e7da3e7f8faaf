name,figure,value
fhr,bench_prb_per_cycle,0.556
fhr,bench_rx_stall_cycles,0
fhr,cell_area_um2,27645.4
fhr,core_area_um2,116225
fhr,die_area_um2,119273
fhr,excepted_endpoints,141146
fhr,exceptions,52
fhr,hold_slack_ns,0.010245
fhr,max_delays_ns,10.74
fhr,period_ns,0.7407
fhr,power_mw,325.004
fhr,setup_slack_ns,0.00557
fhr,synth_cells,131465
fhr,timed_endpoints,140371
fhr,wire_length_um,2.60192e+06
