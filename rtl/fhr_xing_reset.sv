// Crossing reset controller

module fhr_xing_reset (
  input  logic clk_a,
  input  logic rst_a_n,
  input  logic clk_b,
  input  logic rst_b_n,
  input  logic test_mode,
  output logic run_a,
  output logic clear_a,
  output logic run_b,
  output logic clear_b
);

  // A request must stay asserted until both sides are parked in clear: 8
  // cycles of the slower clock and 4 of the faster one.
  logic       request;
  logic [1:0] phase_a;
  logic [1:0] phase_b;
  logic       side_run_a;
  logic       side_clear_a;
  logic       side_run_b;
  logic       side_clear_b;

  assign request = !rst_a_n || !rst_b_n;

  // one handshake side per clock
  fhr_xing_side u_side_a (
    .clk        (clk_a),
    .request    (request),
    .other_phase(phase_b),
    .phase      (phase_a),
    .run        (side_run_a),
    .clear      (side_clear_a)
  );

  fhr_xing_side u_side_b (
    .clk        (clk_b),
    .request    (request),
    .other_phase(phase_a),
    .phase      (phase_b),
    .run        (side_run_b),
    .clear      (side_clear_b)
  );

  // let the tester drive the crossing directly
  fhr_test_mux u_run_a_bypass (
    .test_mode (test_mode),
    .functional(side_run_a),
    .test      (!request),
    .out       (run_a)
  );

  fhr_test_mux u_clear_a_bypass (
    .test_mode (test_mode),
    .functional(side_clear_a),
    .test      (request),
    .out       (clear_a)
  );

  fhr_test_mux u_run_b_bypass (
    .test_mode (test_mode),
    .functional(side_run_b),
    .test      (!request),
    .out       (run_b)
  );

  fhr_test_mux u_clear_b_bypass (
    .test_mode (test_mode),
    .functional(side_clear_b),
    .test      (request),
    .out       (clear_b)
  );

endmodule
