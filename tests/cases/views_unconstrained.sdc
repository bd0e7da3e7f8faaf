current_design views_small
create_clock -name clk -period 500.0000 [get_ports {clk}]
set_clock_uncertainty -setup 20.0000 clk
set_clock_uncertainty -hold 10.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {data_in}]
set_input_delay 200.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_in}]
set_load -pin_load 5.0000 [get_ports {data_out}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {data_in}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
