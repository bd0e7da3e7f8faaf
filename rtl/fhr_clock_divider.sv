// Clock divide by two

module fhr_clock_divider (
  input  logic clk,
  input  logic hold,
  output logic clk_div
);

  // toggle unless held low
  always_ff @(posedge clk) begin
    clk_div <= !hold && !clk_div;
  end

endmodule
