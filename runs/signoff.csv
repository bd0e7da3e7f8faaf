name,figure,value
fhr,bench_prb_per_cycle,0.557
fhr,bench_rx_stall_cycles,0
fhr,cell_area_um2,28288
fhr,core_area_um2,116225
fhr,die_area_um2,119273
fhr,excepted_endpoints,152140
fhr,exceptions,54
fhr,hold_slack_ns,0.00907
fhr,max_delays_ns,15.74
fhr,multicycles,3
fhr,period_ns,0.7407
fhr,power_mw,328.046
fhr,setup_slack_ns,0.014081
fhr,synth_cells,131925
fhr,timed_endpoints,140901
fhr,wire_length_um,2.78593e+06
