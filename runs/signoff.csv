name,figure,value
fhr,bench_prb_per_cycle,0.556
fhr,bench_rx_stall_cycles,0
fhr,cell_area_um2,27931.8
fhr,core_area_um2,116225
fhr,die_area_um2,119273
fhr,excepted_endpoints,20984
fhr,exceptions,36
fhr,hold_slack_ns,-0.532576
fhr,max_delays_ns,0.74
fhr,period_ns,0.7407
fhr,power_mw,324.321
fhr,setup_slack_ns,-4.88401
fhr,synth_cells,125516
fhr,timed_endpoints,245292
fhr,wire_length_um,2.69177e+06
