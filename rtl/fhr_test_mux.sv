// Test-mode bypass

module fhr_test_mux (
  input  logic test_mode,
  input  logic functional,
  input  logic test,
  output logic out
);

  logic functional_mode;

  assign functional_mode = !test_mode;

  // The bypass is a kit cell of its own, so that synthesis cannot merge it into the
  // logic downstream. Case analysis on test_mode then blocks the test input at this cell.
  AO22x1_ASAP7_75t_R u_cell (
    .A1(test_mode),
    .A2(test),
    .B1(functional_mode),
    .B2(functional),
    .Y (out)
  );

endmodule
