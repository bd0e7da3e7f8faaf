// Clock controller output monitor

module occ_monitor #(
  parameter string NAME = "occ",
  parameter realtime FAST_HIGH = 370.35,
  parameter realtime SCAN_HIGH = 5000.0
) (
  input logic       clk_fast,
  input logic       clk_scan,
  input logic       gclk,
  input logic [2:0] mode,
  input logic       armed
);

  localparam logic [2:0] FUNC = 3'd1;
  localparam logic [2:0] SHIFT = 3'd2;
  localparam logic [2:0] CAPTURE = 3'd3;

  int      errors = 0;
  int      pulses = 0;
  int      window_pulses = 0;
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $error("%s at %0.2f ps: %s", NAME, $realtime, message);
    end
  endtask

  // count pulses in a capture window
  task automatic window_begin();
    window_pulses = 0;
  endtask

  task automatic window_end(int expected);
    if (window_pulses != expected) begin
      fail($sformatf("%0d pulses in the capture window, expected %0d", window_pulses, expected));
    end
  endtask

  // no unknown value once armed
  always @(gclk) begin
    if (armed && $isunknown(gclk)) begin
      fail("clock output unknown");
    end
  end

  always begin
    #50.0;
    if (armed && $isunknown(gclk)) begin
      fail("clock output unknown");
    end
  end

  // full pulses and no narrow low gap
  always @(posedge gclk) begin
    if (armed && last_fall >= 0.0 && $realtime - last_fall < FAST_HIGH / 2.0) begin
      fail($sformatf("low gap of %0.2f ps", $realtime - last_fall));
    end
    last_rise = $realtime;
    pulses++;
    window_pulses++;
  end

  always @(negedge gclk) begin
    realtime width;
    width = $realtime - last_rise;
    if (armed && last_rise >= 0.0) begin
      if (!((width > FAST_HIGH - 1.0 && width < FAST_HIGH + 1.0) ||
            (width > SCAN_HIGH - 1.0 && width < SCAN_HIGH + 1.0))) begin
        fail($sformatf("high pulse of %0.2f ps", width));
      end
    end
    last_fall = $realtime;
  end

  // follow the fast clock in functional mode
  always @(clk_fast) begin
    #1.0;
    if (armed && mode == FUNC && gclk !== clk_fast) begin
      fail("output does not follow the fast clock");
    end
  end

  // follow clk_scan in shift
  always @(clk_scan or gclk) begin
    #1.0;
    if (armed && mode == SHIFT && gclk !== clk_scan) begin
      fail("output does not follow clk_scan in shift");
    end
  end

  // no pulse in capture outside a window
  always @(posedge gclk) begin
    if (armed && mode == CAPTURE && window_pulses > 2) begin
      fail("more than two pulses for one trigger");
    end
  end

endmodule
