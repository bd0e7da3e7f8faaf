// Clock controller testbench

`timescale 1ps/10fs

module tb_occ;

  localparam realtime CORE_HALF = 370.35;
  localparam realtime L1_HALF = 416.65;
  localparam realtime MAC_HALF = 1280.0;
  localparam realtime SCAN_HALF = 5000.0;
  localparam realtime HOLD_LOW = 20000.0;
  localparam int TRIGGERS = 4;

  localparam logic [2:0] SWITCH = 3'd0;
  localparam logic [2:0] FUNC = 3'd1;
  localparam logic [2:0] SHIFT = 3'd2;
  localparam logic [2:0] CAPTURE = 3'd3;

  logic clk_core = 1'b0;
  logic clk_l1 = 1'b0;
  logic clk_mac = 1'b0;
  logic clk_scan = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic occ_trigger = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_l1_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [2:0] mode = SWITCH;
  logic armed = 1'b0;
  bit violate;

  logic gclk_core;
  logic gclk_l1;
  logic gclk_mac;
  logic gclk_cfg;
  logic clk_cfg_out;
  logic rst_core;
  logic rst_l1;
  logic rst_mac;
  logic rst_core_mac;
  logic rst_cfg;
  logic rst_cfg_port;
  logic mac_run_mac;
  logic mac_clear_mac;
  logic mac_run_core;
  logic mac_clear_core;
  logic l1_run_core;
  logic l1_clear_core;
  logic l1_run_l1;
  logic l1_clear_l1;

  fhr_clocks dut (.*);

  occ_monitor #(
    .NAME     ("gclk_core"),
    .FAST_HIGH(CORE_HALF),
    .SCAN_HIGH(SCAN_HALF)
  ) u_core_monitor (
    .clk_fast(clk_core),
    .clk_scan(clk_scan),
    .gclk    (gclk_core),
    .mode    (mode),
    .armed   (armed)
  );

  occ_monitor #(
    .NAME     ("gclk_l1"),
    .FAST_HIGH(L1_HALF),
    .SCAN_HIGH(SCAN_HALF)
  ) u_l1_monitor (
    .clk_fast(clk_l1),
    .clk_scan(clk_scan),
    .gclk    (gclk_l1),
    .mode    (mode),
    .armed   (armed)
  );

  // free-running fast clocks, unrelated phases
  always #(CORE_HALF) clk_core = !clk_core;

  initial begin
    #(97.3);
    forever #(L1_HALF) clk_l1 = !clk_l1;
  end

  always #(MAC_HALF) clk_mac = !clk_mac;

  // tester steps
  task automatic scan_cycles(int count);
    repeat (count) begin
      #(SCAN_HALF) clk_scan = 1'b1;
      #(SCAN_HALF) clk_scan = 1'b0;
    end
  endtask

  task automatic change_modes(logic test_value, logic scan_value);
    mode = SWITCH;
    // With +violate the return to functional mode lands just after a rising
    // edge of clk_scan, against the rule that clk_scan is held low.
    if (violate && !test_value && scan_en) begin
      #(SCAN_HALF) clk_scan = 1'b1;
      #(200.0);
      test_mode = test_value;
      scan_en = scan_value;
      #(SCAN_HALF - 200.0) clk_scan = 1'b0;
    end else begin
      test_mode = test_value;
      scan_en = scan_value;
    end
    #(HOLD_LOW);
  endtask

  task automatic capture_trigger(int index);
    #(SCAN_HALF) clk_scan = 1'b1;
    occ_trigger = 1'b1;
    u_core_monitor.window_end(index == 0 ? 0 : 2);
    u_l1_monitor.window_end(index == 0 ? 0 : 2);
    u_core_monitor.window_begin();
    u_l1_monitor.window_begin();
    #(SCAN_HALF) clk_scan = 1'b0;
    scan_cycles(1);
    #(SCAN_HALF) clk_scan = 1'b1;
    occ_trigger = 1'b0;
    #(SCAN_HALF) clk_scan = 1'b0;
    scan_cycles(1);
  endtask

  initial begin
    violate = $test$plusargs("violate");

    // apply every reset at its minimum length
    $display("tb_occ: resets at minimum length");
    fork
      #16000.0 rst_l1_n = 1'b1;
      #32000.0 rst_cfg_n = 1'b1;
      #48000.0 rst_core_n = 1'b1;
      #48000.0 rst_mac_n = 1'b1;
    join
    armed = 1'b1;

    // functional, with clk_scan toggling to show that it is ignored
    $display("tb_occ: functional");
    mode = FUNC;
    fork
      scan_cycles(10);
    join
    #(SCAN_HALF);

    // functional to shift
    $display("tb_occ: functional to shift");
    change_modes(1'b1, 1'b1);
    mode = SHIFT;
    scan_cycles(8);

    // shift to capture
    $display("tb_occ: shift to capture");
    change_modes(1'b1, 1'b0);
    mode = CAPTURE;
    u_core_monitor.window_begin();
    u_l1_monitor.window_begin();
    for (int index = 0; index <= TRIGGERS; index++) begin
      if (index < TRIGGERS) begin
        $display("tb_occ: capture trigger %0d", index + 1);
        capture_trigger(index);
      end else begin
        scan_cycles(2);
        u_core_monitor.window_end(2);
        u_l1_monitor.window_end(2);
      end
    end

    // capture to shift
    $display("tb_occ: capture to shift");
    change_modes(1'b1, 1'b1);
    mode = SHIFT;
    scan_cycles(8);

    // shift to functional
    $display("tb_occ: shift to functional");
    change_modes(1'b0, 1'b0);
    mode = FUNC;
    #100000.0;

    // report
    $display("tb_occ: gclk_core %0d pulses, %0d errors", u_core_monitor.pulses, u_core_monitor.errors);
    $display("tb_occ: gclk_l1 %0d pulses, %0d errors", u_l1_monitor.pulses, u_l1_monitor.errors);
    if (u_core_monitor.errors == 0 && u_l1_monitor.errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
