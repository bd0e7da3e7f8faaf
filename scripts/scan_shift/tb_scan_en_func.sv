// Functional mode with scan_en toggling

`timescale 1ns / 1ps

module tb_scan_en_func;

  localparam int REGISTERS = 14;
  localparam int TIMEOUT = 200;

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
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  wire clk_cfg_out;
  logic [11:0] cfg_awaddr = '0;
  logic cfg_awvalid = 1'b0;
  wire cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_wvalid = 1'b0;
  wire cfg_wready;
  wire [1:0] cfg_bresp;
  wire cfg_bvalid;
  logic cfg_bready = 1'b0;
  logic [11:0] cfg_araddr = '0;
  logic cfg_arvalid = 1'b0;
  wire cfg_arready;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  wire cfg_rvalid;
  logic cfg_rready = 1'b0;

  logic [11:0] address [REGISTERS];
  logic [31:0] written [REGISTERS];
  int failures = 0;
  int toggles;

  // the design, with every other input held at 0
  `include "dut_instance.svh"

  always #0.370 clk_core = ~clk_core;
  always #0.4165 clk_l1 = ~clk_l1;
  always #1.280 clk_mac = ~clk_mac;

  // Stop a run whose configuration port no longer answers, or whose clk_cfg_out stopped
  task automatic give_up(input string what);
    $display("tb_scan_en_func: %s", what);
    $display("tb_scan_en_func: FAIL");
    $finish;
  endtask

  initial begin
    #(TIMEOUT * 100);
    give_up("time out, clk_cfg_out or the configuration port stopped");
  end

  // Write one register. Inputs change after a falling clk_cfg_out edge, and each handshake is
  // judged before the rising edge that completes it.
  task automatic cfg_write(input logic [11:0] addr, input logic [31:0] data);
    logic address_now;
    logic data_now;
    logic response_now;
    @(negedge clk_cfg_out);
    cfg_awaddr = addr;
    cfg_awvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hf;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b1;
    for (int cycle = 0; cycle < TIMEOUT; cycle++) begin
      #0.1;
      address_now = cfg_awvalid && cfg_awready;
      data_now = cfg_wvalid && cfg_wready;
      response_now = cfg_bvalid;
      @(negedge clk_cfg_out);
      if (address_now) cfg_awvalid = 1'b0;
      if (data_now) cfg_wvalid = 1'b0;
      if (response_now) begin
        cfg_bready = 1'b0;
        return;
      end
    end
    give_up($sformatf("no response to the write of 0x%03h", addr));
  endtask

  // Read one register
  task automatic cfg_read(input logic [11:0] addr, output logic [31:0] data);
    logic address_now;
    logic data_now;
    @(negedge clk_cfg_out);
    cfg_araddr = addr;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    for (int cycle = 0; cycle < TIMEOUT; cycle++) begin
      #0.1;
      address_now = cfg_arvalid && cfg_arready;
      data_now = cfg_rvalid;
      data = cfg_rdata;
      @(negedge clk_cfg_out);
      if (address_now) cfg_arvalid = 1'b0;
      if (data_now) begin
        cfg_rready = 1'b0;
        return;
      end
    end
    give_up($sformatf("no data for the read of 0x%03h", addr));
  endtask

  // Read every written register back and count the differences
  task automatic check(input string when);
    logic [31:0] data;
    int wrong = 0;
    cfg_read(12'h000, data);
    if (data !== 32'h46480100) begin
      $display("tb_scan_en_func: %s, VERSION reads 0x%08h", when, data);
      wrong++;
    end
    for (int index = 0; index < REGISTERS; index++) begin
      cfg_read(address[index], data);
      if (data !== written[index]) begin
        $display("tb_scan_en_func: %s, 0x%03h reads 0x%08h, written 0x%08h", when, address[index], data,
                 written[index]);
        wrong++;
      end
    end
    $display("tb_scan_en_func: %s, %0d of %0d registers as written", when, REGISTERS + 1 - wrong, REGISTERS + 1);
    failures += wrong;
  endtask

  initial begin
    if (!$value$plusargs("toggles=%d", toggles)) begin
      toggles = 8;
    end

    // Registers to load: tile age, section lifetime, carrier sizes and part of the eAxC map
    address[0] = 12'h010;
    written[0] = 32'h0000002a;
    address[1] = 12'h014;
    written[1] = 32'h00000003;
    for (int carrier = 0; carrier < 4; carrier++) begin
      address[2 + carrier] = 12'h020 + 12'(4 * carrier);
      written[2 + carrier] = 32'(24 + 83 * carrier);
    end
    for (int index = 0; index < REGISTERS - 6; index++) begin
      address[6 + index] = 12'h100 + 12'(4 * index);
      written[6 + index] = {1'b1, 5'd0, 2'(index), 8'd0, 16'(16'h1230 + 16'h0111 * index)};
    end

    // Reset in functional mode with scan_en low, then release every reset
    repeat (40) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_l1_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (60) @(posedge clk_core);
    $display("tb_scan_en_func: resets released at %0t, test_mode 0", $time);

    // Load the registers and read them back
    for (int index = 0; index < REGISTERS; index++) begin
      cfg_write(address[index], written[index]);
    end
    check("after loading");

    // Raise scan_en for one, two, then four clk_core cycles at a time, between clk_core edges
    for (int toggle = 0; toggle < toggles; toggle++) begin
      @(negedge clk_core);
      scan_en = 1'b1;
      repeat (1 << (toggle % 3)) @(negedge clk_core);
      scan_en = 1'b0;
      repeat (5) @(negedge clk_core);
    end
    $display("tb_scan_en_func: scan_en raised %0d times with test_mode 0", toggles);

    // The registers must keep their values
    check("after scan_en");
    if (failures) begin
      $display("tb_scan_en_func: %0d registers lost their values", failures);
      $display("tb_scan_en_func: FAIL");
    end else begin
      $display("tb_scan_en_func: PASS");
    end
    $finish;
  end

endmodule
