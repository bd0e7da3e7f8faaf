// Crossing reset monitor

module xing_monitor #(
  parameter string NAME = "xing"
) (
  input logic clk_a,
  input logic clk_b,
  input logic request,
  input logic run_a,
  input logic clear_a,
  input logic run_b,
  input logic clear_b,
  input logic armed
);

  int      errors = 0;
  realtime assert_time = 0.0;
  realtime release_time = 0.0;
  realtime stop_a_max = 0.0;
  realtime stop_b_max = 0.0;
  realtime park_max = 0.0;
  realtime start_a_max = 0.0;
  realtime start_b_max = 0.0;
  bit      parked = 1'b1;
  bit      cleared_a = 1'b0;
  bit      cleared_b = 1'b0;
  bit      b_cleared_for_a = 1'b0;
  bit      a_cleared_for_b = 1'b0;
  bit      quiet = 1'b0;

  task automatic fail(string message);
    if (!armed) begin
      return;
    end
    errors++;
    if (errors <= 10) begin
      $error("%s at %0.2f ps: %s", NAME, $realtime, message);
    end
  endtask

  // request edges
  always @(posedge request) begin
    assert_time = $realtime;
    parked = 1'b0;
    quiet = 1'b0;
  end

  always @(negedge request) begin
    release_time = $realtime;
    if (!parked) begin
      fail("request released before both sides were parked in clear");
    end
  end

  // A quiet request is one that was not cut short by another request.
  task automatic set_quiet(bit value);
    quiet = value;
  endtask

  // stop after the request
  always @(negedge run_a) begin
    if (request && $realtime - assert_time > stop_a_max) begin
      stop_a_max = $realtime - assert_time;
    end
    cleared_a = 1'b0;
    b_cleared_for_a = 1'b0;
  end

  always @(negedge run_b) begin
    if (request && $realtime - assert_time > stop_b_max) begin
      stop_b_max = $realtime - assert_time;
    end
    cleared_b = 1'b0;
    a_cleared_for_b = 1'b0;
  end

  // clear only while both sides are stopped
  always @(posedge clear_a) begin
    if (run_a !== 1'b0 || run_b !== 1'b0) begin
      fail("side a starts clearing while a side runs");
    end
  end

  always @(posedge clear_b) begin
    if (run_a !== 1'b0 || run_b !== 1'b0) begin
      fail("side b starts clearing while a side runs");
    end
  end

  always @(clear_a or clear_b or run_a or run_b) begin
    if (clear_a === 1'b1 && run_a !== 1'b0) begin
      fail("side a clears while running");
    end
    if (clear_b === 1'b1 && run_b !== 1'b0) begin
      fail("side b clears while running");
    end
    if (clear_a === 1'b1) begin
      cleared_a = 1'b1;
      a_cleared_for_b = 1'b1;
    end
    if (clear_b === 1'b1) begin
      cleared_b = 1'b1;
      b_cleared_for_a = 1'b1;
    end
  end

  // both sides parked in clear while the request is held
  always @(posedge clk_a or posedge clk_b) begin
    if (request && !parked && clear_a === 1'b1 && clear_b === 1'b1) begin
      parked = 1'b1;
      if ($realtime - assert_time > park_max) begin
        park_max = $realtime - assert_time;
      end
    end
  end

  // both sides cleared before either runs
  always @(posedge run_a) begin
    if (!cleared_a || !b_cleared_for_a) begin
      fail("side a runs before both sides cleared");
    end
    if (quiet && $realtime - release_time > start_a_max) begin
      start_a_max = $realtime - release_time;
    end
  end

  always @(posedge run_b) begin
    if (!cleared_b || !a_cleared_for_b) begin
      fail("side b runs before both sides cleared");
    end
    if (quiet && $realtime - release_time > start_b_max) begin
      start_b_max = $realtime - release_time;
    end
  end

endmodule
