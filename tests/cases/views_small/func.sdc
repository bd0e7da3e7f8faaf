# Small block for the read-back check

create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

set_input_delay -clock clk -max 200 [get_ports data_in]
set_input_delay -clock clk -min 0 [get_ports data_in]
set_output_delay -clock clk -max 200 [get_ports data_out]
set_output_delay -clock clk -min 0 [get_ports data_out]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports data_in]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
