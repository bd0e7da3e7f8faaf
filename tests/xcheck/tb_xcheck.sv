// Reset unknown-value check of the whole top

`timescale 1ps/10fs

module tb_xcheck;

  localparam realtime CORE_HALF = 370.35;
  localparam realtime L1_HALF = 416.65;
  localparam realtime MAC_HALF = 1280.0;
  localparam realtime SCAN_HALF = 5000.0;

  logic clk_core = 1'b0;
  logic clk_l1 = 1'b0;
  logic clk_mac = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic rst_l1_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic checking = 1'b0;
  int   errors = 0;
  int   samples = 0;

  // quiet inputs
  logic [63:0]  rx_tdata = '0;
  logic [7:0]   rx_tkeep = '0;
  logic [11:0]  cfg_address = '0;
  logic [31:0]  cfg_data = '0;
  logic [7:0]   sym_slot = '0;
  logic [31:0]  scan_in = '0;

  logic         rx0_tready;
  logic         rx1_tready;
  logic         rx2_tready;
  logic         rx3_tready;
  logic [127:0] l1_0_tdata;
  logic [19:0]  l1_0_tuser;
  logic         l1_0_tlast;
  logic         l1_0_tvalid;
  logic [127:0] l1_1_tdata;
  logic [19:0]  l1_1_tuser;
  logic         l1_1_tlast;
  logic         l1_1_tvalid;
  logic         clk_cfg_out;
  logic         cfg_awready;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic [31:0]  scan_out;

  fhr_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_mac     (clk_mac),
    .rst_mac_n   (rst_mac_n),
    .rx0_tdata   (rx_tdata),
    .rx0_tkeep   (rx_tkeep),
    .rx0_tlast   (1'b0),
    .rx0_tvalid  (1'b0),
    .rx0_tready  (rx0_tready),
    .rx1_tdata   (rx_tdata),
    .rx1_tkeep   (rx_tkeep),
    .rx1_tlast   (1'b0),
    .rx1_tvalid  (1'b0),
    .rx1_tready  (rx1_tready),
    .rx2_tdata   (rx_tdata),
    .rx2_tkeep   (rx_tkeep),
    .rx2_tlast   (1'b0),
    .rx2_tvalid  (1'b0),
    .rx2_tready  (rx2_tready),
    .rx3_tdata   (rx_tdata),
    .rx3_tkeep   (rx_tkeep),
    .rx3_tlast   (1'b0),
    .rx3_tvalid  (1'b0),
    .rx3_tready  (rx3_tready),
    .clk_l1      (clk_l1),
    .rst_l1_n    (rst_l1_n),
    .l1_0_tdata  (l1_0_tdata),
    .l1_0_tuser  (l1_0_tuser),
    .l1_0_tlast  (l1_0_tlast),
    .l1_0_tvalid (l1_0_tvalid),
    .l1_0_tready (1'b1),
    .l1_1_tdata  (l1_1_tdata),
    .l1_1_tuser  (l1_1_tuser),
    .l1_1_tlast  (l1_1_tlast),
    .l1_1_tvalid (l1_1_tvalid),
    .l1_1_tready (1'b1),
    .clk_cfg_out (clk_cfg_out),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_awaddr  (cfg_address),
    .cfg_awvalid (1'b0),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_data),
    .cfg_wstrb   (4'h0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (1'b1),
    .cfg_araddr  (cfg_address),
    .cfg_arvalid (1'b0),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b1),
    .sym_strobe  (1'b0),
    .sym_slot    (sym_slot),
    .clk_scan    (clk_scan),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .occ_trigger (1'b0)
  );

  // free-running clocks, unrelated phases
  always #(CORE_HALF) clk_core = !clk_core;

  initial begin
    #(97.3);
    forever #(L1_HALF) clk_l1 = !clk_l1;
  end

  initial begin
    #(311.0);
    forever #(MAC_HALF) clk_mac = !clk_mac;
  end

  always #(SCAN_HALF) clk_scan = !clk_scan;

  // every control output, clock and reset
  task automatic check(string name, logic [3:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $error("unknown %s at %0.2f ps", name, $realtime);
      end
    end
  endtask

  always begin
    #(100.0);
    if (checking) begin
      samples++;
      check("rx0_tready", rx0_tready);
      check("rx1_tready", rx1_tready);
      check("rx2_tready", rx2_tready);
      check("rx3_tready", rx3_tready);
      check("l1_0_tvalid", l1_0_tvalid);
      check("l1_0_tlast", l1_0_tlast);
      check("l1_1_tvalid", l1_1_tvalid);
      check("l1_1_tlast", l1_1_tlast);
      check("clk_cfg_out", clk_cfg_out);
      check("cfg_awready", cfg_awready);
      check("cfg_wready", cfg_wready);
      check("cfg_bresp", cfg_bresp);
      check("cfg_bvalid", cfg_bvalid);
      check("cfg_arready", cfg_arready);
      check("cfg_rresp", cfg_rresp);
      check("cfg_rvalid", cfg_rvalid);
      check("gclk_core", dut.gclk_core);
      check("gclk_l1", dut.gclk_l1);
      check("gclk_mac", dut.gclk_mac);
      check("gclk_cfg", dut.gclk_cfg);
      check("rst_core", dut.rst_core);
      check("rst_l1", dut.rst_l1);
      check("rst_mac", dut.rst_mac);
      check("rst_cfg", dut.rst_cfg);
      check("mac_run_mac", dut.mac_run_mac);
      check("mac_clear_mac", dut.mac_clear_mac);
      check("mac_run_core", dut.mac_run_core);
      check("mac_clear_core", dut.mac_clear_core);
      check("l1_run_core", dut.l1_run_core);
      check("l1_clear_core", dut.l1_clear_core);
      check("l1_run_l1", dut.l1_run_l1);
      check("l1_clear_l1", dut.l1_clear_l1);
    end
  end

  initial begin
    // power up with every reset at its minimum length
    $display("tb_xcheck: resets at minimum length from power-up");
    fork
      #16000.0 rst_l1_n = 1'b1;
      #32000.0 rst_cfg_n = 1'b1;
      #48000.0 rst_core_n = 1'b1;
      #48000.0 rst_mac_n = 1'b1;
    join

    // let the synchronizers and crossings finish
    #40000.0;
    $display("tb_xcheck: checking outputs");
    checking = 1'b1;
    #200000.0;
    checking = 1'b0;

    $display("tb_xcheck: %0d samples, %0d unknown values", samples, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
