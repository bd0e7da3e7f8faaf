// Scan shift harness

`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int MAX_SHIFTS = 65536;

  logic clk_core = 1'b0;
  logic clk_l1 = 1'b0;
  logic clk_mac = 1'b0;
  logic clk_scan = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic occ_trigger = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_l1_n = 1'b1;
  logic rst_mac_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  logic [31:0] stimulus [MAX_SHIFTS];
  int shifts;
  string stimulus_file;
  string observed_file;
  int observed;

  // the design, with every other input held at 0
  `include "dut_instance.svh"

  initial begin
    if (!$value$plusargs("shifts=%d", shifts) || shifts < 1 || shifts > MAX_SHIFTS) begin
      $fatal(1, "tb_scan_shift: +shifts=N is needed, 1 to %0d", MAX_SHIFTS);
    end
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file)) begin
      $fatal(1, "tb_scan_shift: +stimulus=FILE and +observed=FILE are needed");
    end
    $readmemh(stimulus_file, stimulus, 0, shifts - 1);
    observed = $fopen(observed_file, "w");
    if (observed == 0) begin
      $fatal(1, "tb_scan_shift: cannot write %s", observed_file);
    end

    // Enter shift with clk_scan low. The OCCs hand over to clk_scan only after their own
    // clocks have run for a few cycles, so both PLL clocks run for 20 ns and then stop low.
    #10;
    test_mode = 1'b1;
    scan_en = 1'b1;
    fork
      repeat (27) begin
        #0.370 clk_core = 1'b1;
        #0.370 clk_core = 1'b0;
      end
      repeat (24) begin
        #0.417 clk_l1 = 1'b1;
        #0.417 clk_l1 = 1'b0;
      end
    join
    #20;
    $display("tb_scan_shift: shift mode entered at %0t, %0d shifts follow", $time, shifts);

    // Shift: scan_in changes while clk_scan is low, scan_out is read before the next edge
    for (int shift = 0; shift < shifts; shift++) begin
      scan_in = stimulus[shift];
      #5 clk_scan = 1'b1;
      #5 clk_scan = 1'b0;
      $fwrite(observed, "%b\n", scan_out);
      if (shift % 500 == 499) begin
        $display("tb_scan_shift: %0d of %0d shifts", shift + 1, shifts);
      end
    end
    $fclose(observed);
    $display("tb_scan_shift: done at %0t", $time);
    $finish;
  end

endmodule
