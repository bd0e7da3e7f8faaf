// Crossing reset, one side

module fhr_xing_side (
  input  logic       clk,
  input  logic       request,
  input  logic [1:0] other_phase,
  output logic [1:0] phase,
  output logic       run,
  output logic       clear
);

  // Phases are Gray coded, because the other side samples them through a
  // synchronizer. A side moves on only when the other is at most one phase
  // behind, so that a late sample never lets both sides drift apart.
  localparam logic [1:0] RUN   = 2'b00;
  localparam logic [1:0] BLOCK = 2'b01;

  logic       request_seen;
  logic [1:0] other;
  logic       other_block;

  // synchronize the request and the other side
  fhr_sync #(
    .WIDTH (1),
    .STAGES(3)
  ) u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  fhr_sync #(
    .WIDTH (2),
    .STAGES(2)
  ) u_phase_sync (
    .clk(clk),
    .d  (other_phase),
    .q  (other)
  );

  assign other_block = (other == BLOCK);

  // Step through run, block, clear and done. While the request is seen, bit 0
  // is held at 1, which parks the side in clear once the other side has
  // stopped. This also brings the phase out of an unknown power-up value.
  always_ff @(posedge clk) begin
    phase[0] <= request_seen || (phase[1] ? (phase[0] ? !other[1] : other_block)
                                          : (phase[0] || other_block));
    phase[1] <= phase[1] ? (phase[0] || other[0] || request_seen)
                         : (phase[0] && other[0]);
  end

  assign run = (phase == RUN);
  assign clear = phase[1];

endmodule
