module views_small (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire clk_tree;
 wire data_buffered;
 wire data_held;

 BUFx4_ASAP7_75t_R u_clock_buffer (.A(clk),
    .Y(clk_tree));
 BUFx2_ASAP7_75t_R u_input_buffer (.A(data_in),
    .Y(data_buffered));
 DFFHQNx1_ASAP7_75t_R u_register (.CLK(clk_tree),
    .D(data_buffered),
    .QN(data_held));
 INVx2_ASAP7_75t_R u_output_inverter (.A(data_held),
    .Y(data_out));
endmodule
