// Reset synchronizer

module fhr_reset_sync #(
  parameter int STRETCH = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic extend,
  input  logic enable,
  input  logic test_mode,
  output logic rst
);

  logic request;
  logic stretched;

  // synchronize assertion and release
  fhr_sync #(
    .WIDTH (1),
    .STAGES(3)
  ) u_sync (
    .clk(clk),
    .d  (!rst_n),
    .q  (request)
  );

  // hold the reset for STRETCH more cycles, and move it only when enabled
  if (STRETCH > 0) begin : g_stretch
    logic [$clog2(STRETCH+1)-1:0] count;

    always_ff @(posedge clk) begin
      if (request || extend) begin
        count <= STRETCH[$clog2(STRETCH+1)-1:0];
      end else if (count != '0) begin
        count <= count - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (enable) begin
        stretched <= request || (count != '0);
      end
    end
  end else begin : g_plain
    assign stretched = request;
  end

  // let the tester drive the reset directly
  fhr_test_mux u_bypass (
    .test_mode (test_mode),
    .functional(stretched),
    .test      (!rst_n),
    .out       (rst)
  );

endmodule
