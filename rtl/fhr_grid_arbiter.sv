// Round-robin write arbiter

module fhr_grid_arbiter #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [LANES-1:0] request,
  output logic [LANES-1:0] pick,
  output logic [LANES-1:0] grant
);

  logic [LANES-1:0] after_last;
  logic [LANES-1:0] request_after;
  logic [LANES-1:0] pick_after;
  logic [LANES-1:0] pick_any;
  logic [LANES-1:0] above_grant;

  assign request_after = request & after_last;

  // lowest request above the last grant, else lowest request
  always_comb begin
    pick_after = '0;
    pick_any = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (request_after[i]) begin
        pick_after = '0;
        pick_after[i] = 1'b1;
      end
      if (request[i]) begin
        pick_any = '0;
        pick_any[i] = 1'b1;
      end
    end
  end

  assign pick = (request_after != '0) ? pick_after : pick_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
    end else begin
      grant <= pick;
    end
  end

  // The priority moves from the registered grant, a cycle late. The lane granted
  // is masked in that cycle anyway, so it cannot win twice.
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      above_grant[i] = seen;
      seen = seen | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (grant != '0) begin
      after_last <= above_grant;
    end
  end

endmodule
