// On-chip clock controller

module fhr_occ (
  input  logic clk_fast,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic scan_en,
  input  logic occ_trigger,
  output logic clk_out
);

  logic shift_mode;
  logic scan_enable;
  logic scan_seen;
  logic fast_on;
  logic fast_on_last;
  logic test_seen;
  logic trigger_seen;
  logic trigger_last;
  logic capture_start;
  logic [1:0] pulse_count;
  logic fast_enable;
  logic fast_clock;
  logic scan_clock;

  assign shift_mode = test_mode && scan_en;

  // bring the modes and the trigger into the fast clock
  fhr_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_scan_sync (
    .clk(clk_fast),
    .d  (scan_enable),
    .q  (scan_seen)
  );

  fhr_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_fast_sync (
    .clk(clk_fast),
    .d  (!shift_mode && !scan_seen),
    .q  (fast_on)
  );

  fhr_sync #(
    .WIDTH (2),
    .STAGES(2)
  ) u_test_sync (
    .clk(clk_fast),
    .d  ({test_mode, occ_trigger}),
    .q  ({test_seen, trigger_seen})
  );

  // The scan side opens one fast cycle after fast_on falls, when the fast
  // gate's latch already holds 0, so both gates are never open together.
  always_ff @(posedge clk_fast) begin
    fast_on_last <= fast_on;
  end

  assign scan_enable = shift_mode && !fast_on && !fast_on_last;

  // count two capture cycles per trigger edge
  always_ff @(posedge clk_fast) begin
    trigger_last <= trigger_seen;
  end

  assign capture_start = trigger_seen && !trigger_last;

  always_ff @(posedge clk_fast) begin
    if (!test_seen || !fast_on) begin
      pulse_count <= 2'd0;
    end else if (capture_start) begin
      pulse_count <= 2'd2;
    end else if (pulse_count != 2'd0) begin
      pulse_count <= pulse_count - 2'd1;
    end
  end

  assign fast_enable = fast_on && (!test_seen || pulse_count != 2'd0);

  // Gate each source and merge. The scan gate's latch is transparent while
  // clk_scan is low, so a mode switch with clk_scan held low needs no scan edge.
  fhr_clock_gate u_fast_gate (
    .clk        (clk_fast),
    .enable     (fast_enable),
    .test_enable(1'b0),
    .gclk       (fast_clock)
  );

  fhr_clock_gate u_scan_gate (
    .clk        (clk_scan),
    .enable     (scan_enable),
    .test_enable(1'b0),
    .gclk       (scan_clock)
  );

  assign clk_out = fast_clock || scan_clock;

endmodule
