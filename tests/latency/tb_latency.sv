// Header to grid latency

`timescale 1ns / 1ps

module tb_latency;

  import fhr_pkg::*;

  localparam real CORE_NS = 0.7407;
  localparam real L1_NS = 0.8333;
  localparam real MAC_NS = 2.56;

  localparam logic [15:0] EAXC_ID = 16'h4A21;
  localparam int EAXC_INDEX = 5;
  localparam logic [11:0] SECTION_ID = 12'h2A5;
  localparam int SUBFRAME = 6;
  localparam int SLOT = 1;
  localparam logic [3:0] SLOT_TAG = 4'b1001;
  localparam int PRBS = 3;
  localparam int CARRIER_PRBS = 273;

  // clocks
  logic clk_core = 1'b0;
  logic clk_l1 = 1'b0;
  logic clk_mac = 1'b0;

  always #(CORE_NS / 2.0) clk_core = !clk_core;

  initial begin
    #0.123;
    forever #(L1_NS / 2.0) clk_l1 = !clk_l1;
  end

  initial begin
    #0.257;
    forever #(MAC_NS / 2.0) clk_mac = !clk_mac;
  end

  // ports
  logic rst_core_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic rst_l1_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [63:0] rx_tdata = '0;
  logic [7:0] rx_tkeep = '0;
  logic rx_tlast = 1'b0;
  logic rx_tvalid = 1'b0;
  logic [3:0] rx_tready;
  logic [127:0] l1_tdata [2];
  logic [19:0] l1_tuser [2];
  logic [1:0] l1_tlast;
  logic [1:0] l1_tvalid;
  logic clk_cfg_out;
  logic [11:0] cfg_awaddr = '0;
  logic cfg_awvalid = 1'b0;
  logic cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic cfg_wvalid = 1'b0;
  logic cfg_wready;
  logic [1:0] cfg_bresp;
  logic cfg_bvalid;
  logic cfg_bready = 1'b0;
  logic [11:0] cfg_araddr = '0;
  logic cfg_arvalid = 1'b0;
  logic cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rvalid;
  logic cfg_rready = 1'b0;
  logic [31:0] scan_out;

  fhr_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_mac     (clk_mac),
    .rst_mac_n   (rst_mac_n),
    .rx0_tdata   (rx_tdata),
    .rx0_tkeep   (rx_tkeep),
    .rx0_tlast   (rx_tlast),
    .rx0_tvalid  (rx_tvalid),
    .rx0_tready  (rx_tready[0]),
    .rx1_tdata   (64'h0),
    .rx1_tkeep   (8'h0),
    .rx1_tlast   (1'b0),
    .rx1_tvalid  (1'b0),
    .rx1_tready  (rx_tready[1]),
    .rx2_tdata   (64'h0),
    .rx2_tkeep   (8'h0),
    .rx2_tlast   (1'b0),
    .rx2_tvalid  (1'b0),
    .rx2_tready  (rx_tready[2]),
    .rx3_tdata   (64'h0),
    .rx3_tkeep   (8'h0),
    .rx3_tlast   (1'b0),
    .rx3_tvalid  (1'b0),
    .rx3_tready  (rx_tready[3]),
    .clk_l1      (clk_l1),
    .rst_l1_n    (rst_l1_n),
    .l1_0_tdata  (l1_tdata[0]),
    .l1_0_tuser  (l1_tuser[0]),
    .l1_0_tlast  (l1_tlast[0]),
    .l1_0_tvalid (l1_tvalid[0]),
    .l1_0_tready (1'b1),
    .l1_1_tdata  (l1_tdata[1]),
    .l1_1_tuser  (l1_tuser[1]),
    .l1_1_tlast  (l1_tlast[1]),
    .l1_1_tvalid (l1_tvalid[1]),
    .l1_1_tready (1'b1),
    .clk_cfg_out (clk_cfg_out),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (4'hF),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .sym_strobe  (1'b0),
    .sym_slot    (8'h10),
    .clk_scan    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (32'h0),
    .scan_out    (scan_out),
    .occ_trigger (1'b0)
  );

  int errors = 0;
  int limit = 12;

  function automatic void fail(string text);
    errors++;
    $display("tb_latency: %0.3f ns: ERROR %s", $realtime, text);
  endfunction

  // probe every grid macro
  logic [GROUPS-1:0][GROUP_MACROS-1:0] macro_write;
  logic [7:0] macro_row [GROUPS][GROUP_MACROS];
  logic [127:0] macro_data [GROUPS][GROUP_MACROS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_probe_group
    for (genvar m = 0; m < GROUP_MACROS; m++) begin : g_probe_macro
      assign macro_write[g][m] = dut.u_grid.g_group[g].u_group.g_macro[m].u_sram.enable
                                 && dut.u_grid.g_group[g].u_group.g_macro[m].u_sram.write;
      assign macro_row[g][m] = dut.u_grid.g_group[g].u_group.g_macro[m].u_sram.addr;
      assign macro_data[g][m] = dut.u_grid.g_group[g].u_group.g_macro[m].u_sram.wdata;
    end
  end

  // count core cycles, sample each one at its falling edge
  int cycle = 0;
  bit armed = 1'b0;
  bit accepted = 1'b0;
  bit commanded = 1'b0;
  int accept_cycle;
  int command_cycle;
  match_req_t accept_header;
  block_cmd_t first_command;
  int write_count = 0;
  int write_cycle [64];
  int write_group [64];
  int write_macro [64];
  logic [7:0] write_row [64];
  logic [127:0] write_data [64];

  always @(posedge clk_core) cycle++;

  always @(negedge clk_core) begin
    if (armed && !accepted && dut.u_matcher.hdr_accept[0] && dut.hdr_valid[0]) begin
      accepted = 1'b1;
      accept_cycle = cycle;
      accept_header = dut.hdr[0];
    end
    if (armed && dut.u_matcher.hdr_accept[3:1] != '0) begin
      fail($sformatf("a header was accepted on link mask %b", dut.u_matcher.hdr_accept));
    end
    if (accepted && !commanded && dut.cmd_valid && dut.cmd_link == 2'd0) begin
      commanded = 1'b1;
      command_cycle = cycle;
      first_command = dut.cmd;
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int m = 0; m < GROUP_MACROS; m++) begin
        if (armed && macro_write[g][m] && write_count < 64) begin
          write_cycle[write_count] = cycle;
          write_group[write_count] = g;
          write_macro[write_count] = m;
          write_row[write_count] = macro_row[g][m];
          write_data[write_count] = macro_data[g][m];
          write_count++;
        end
      end
    end
  end

  // drive AXI4-Lite 150 ps after the rising edge, sample 100 ps before the next
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int count;
    address_done = 1'b0;
    data_done = 1'b0;
    count = 0;
    @(posedge clk_cfg_out);
    #0.15;
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_bready = 1'b1;
    forever begin
      cfg_awvalid = !address_done;
      cfg_wvalid = !data_done;
      #(2.0 * CORE_NS - 0.25);
      address_done |= cfg_awvalid && cfg_awready;
      data_done |= cfg_wvalid && cfg_wready;
      if (cfg_bvalid) begin
        if (cfg_bresp != 2'b00) begin
          fail($sformatf("write to %03h answered %0d", address, cfg_bresp));
        end
        break;
      end
      @(posedge clk_cfg_out);
      #0.15;
      count++;
      if (count > 100) begin
        fail($sformatf("write to %03h was not answered", address));
        break;
      end
    end
    @(posedge clk_cfg_out);
    #0.15;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit address_done;
    int count;
    address_done = 1'b0;
    count = 0;
    data = '0;
    @(posedge clk_cfg_out);
    #0.15;
    cfg_araddr = address;
    cfg_rready = 1'b1;
    forever begin
      cfg_arvalid = !address_done;
      #(2.0 * CORE_NS - 0.25);
      address_done |= cfg_arvalid && cfg_arready;
      if (cfg_rvalid) begin
        data = cfg_rdata;
        break;
      end
      @(posedge clk_cfg_out);
      #0.15;
      count++;
      if (count > 100) begin
        fail($sformatf("read of %03h was not answered", address));
        break;
      end
    end
    @(posedge clk_cfg_out);
    #0.15;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
  endtask

  // frame building
  logic [7:0] frame [$];

  function automatic void put16(int value);
    frame.push_back(8'(value >> 8));
    frame.push_back(8'(value));
  endfunction

  function automatic void put_headers(bit vlan, logic [7:0] message, int size);
    frame.delete();
    for (int index = 0; index < 6; index++) frame.push_back(index == 0 ? 8'h02 : 8'(8'hF0 + index));
    for (int index = 0; index < 6; index++) frame.push_back(index == 0 ? 8'h02 : 8'(8'h50 + index));
    if (vlan) begin
      put16(16'h8100);
      put16(16'h2064);
    end
    put16(16'hAEFE);
    frame.push_back(8'h10);
    frame.push_back(message);
    put16(size);
    put16(EAXC_ID);
    frame.push_back(8'h00);
    frame.push_back(8'h80);
  endfunction

  function automatic int timing(int symbol);
    return (SUBFRAME << 12) | (SLOT << 6) | symbol;
  endfunction

  // one C-plane section for every symbol and PRB of the slot, with the U-plane's udCompHdr
  function automatic void build_cplane(bit vlan, int width);
    put_headers(vlan, 8'h02, 8 + 8 + 4);
    frame.push_back(8'h10);
    frame.push_back(8'h21);
    put16(timing(0));
    frame.push_back(8'd1);
    frame.push_back(8'd1);
    frame.push_back({4'(width), 4'h1});
    frame.push_back(8'h00);
    frame.push_back(8'(SECTION_ID >> 4));
    frame.push_back({SECTION_ID[3:0], 4'h0});
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    frame.push_back(8'hFF);
    frame.push_back(8'hFE);
    frame.push_back(8'h00);
    frame.push_back(8'h07);
  endfunction

  // mantissas and the grid words they give
  logic [15:0] mantissa [PRBS][24];
  logic [3:0] exponent [PRBS];
  logic [127:0] expected [3];
  int seed = 32'h1F3A;

  function automatic logic [15:0] expand(logic [15:0] value, int width, int shift);
    longint number;
    number = longint'(value);
    if (value[width - 1]) begin
      number = number - (longint'(1) << width);
    end
    number = number <<< shift;
    if (number > 32767) number = 32767;
    if (number < -32768) number = -32768;
    return 16'(number);
  endfunction

  function automatic void make_prbs(int width, int shift);
    for (int prb = 0; prb < PRBS; prb++) begin
      exponent[prb] = 4'(shift);
      for (int value = 0; value < 24; value++) begin
        seed = seed * 1103515245 + 12345;
        mantissa[prb][value] = 16'(seed >> 8) & 16'((1 << width) - 1);
      end
    end

    // extremes first, so that both saturation limits are taken
    mantissa[0][0] = 16'(1 << (width - 1));
    mantissa[0][1] = 16'((1 << (width - 1)) - 1);
    mantissa[0][2] = 16'((1 << width) - 1);
    mantissa[0][3] = 16'd1;
    for (int word = 0; word < 3; word++) begin
      for (int element = 0; element < 4; element++) begin
        expected[word][32 * element +: 16] = expand(mantissa[0][8 * word + 2 * element], width, shift);
        expected[word][32 * element + 16 +: 16] = expand(mantissa[0][8 * word + 2 * element + 1], width, shift);
      end
    end
  endfunction

  function automatic void build_uplane(bit vlan, int width, int symbol, int start_prb);
    logic [383:0] bits;
    int size;
    size = 4 + 6 + PRBS * (3 * width + 1) + 4;
    put_headers(vlan, 8'h00, size);
    frame.push_back(8'h10);
    frame.push_back(8'h21);
    put16(timing(symbol));
    frame.push_back(8'(SECTION_ID >> 4));
    frame.push_back({SECTION_ID[3:0], 2'b00, 2'(start_prb >> 8)});
    frame.push_back(8'(start_prb));
    frame.push_back(8'(PRBS));
    frame.push_back({4'(width), 4'h1});
    frame.push_back(8'h00);
    for (int prb = 0; prb < PRBS; prb++) begin
      frame.push_back({4'h0, exponent[prb]});
      bits = '0;
      for (int value = 0; value < 24; value++) begin
        for (int bit_index = 0; bit_index < width; bit_index++) begin
          bits[383 - value * width - bit_index] = mantissa[prb][value][width - 1 - bit_index];
        end
      end
      for (int index = 0; index < 3 * width; index++) begin
        frame.push_back(bits[383 - 8 * index -: 8]);
      end
    end
  endfunction

  // send the frame on link 0, sampling tready just before each rising edge
  task automatic send_frame();
    int beats;
    int beat;
    beats = (frame.size() + 7) / 8;
    beat = 0;
    @(negedge clk_mac);
    while (beat < beats) begin
      rx_tvalid = 1'b1;
      rx_tlast = beat == beats - 1;
      rx_tdata = '0;
      rx_tkeep = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (8 * beat + lane < frame.size()) begin
          rx_tdata[8 * lane +: 8] = frame[8 * beat + lane];
          rx_tkeep[lane] = 1'b1;
        end
      end
      #(MAC_NS / 2.0 - 0.05);
      if (rx_tready[0]) begin
        beat++;
      end
      @(negedge clk_mac);
    end
    rx_tvalid = 1'b0;
    rx_tlast = 1'b0;

    // idle gap between frames
    repeat (3) @(negedge clk_mac);
  endtask

  // run one case from reset
  task automatic run_case(string name, int width, bit vlan, int symbol, int start_prb, int shift, output int latency);
    logic [31:0] value;
    string vlan_text;
    int wait_count;
    int tile;
    int slot;
    int last_cycle;
    bit found;
    latency = -1;
    vlan_text = vlan ? "with" : "without";
    $display("tb_latency: %s: W = %0d, %s VLAN tag, first PRB %0d", name, width, vlan_text, start_prb);

    // reset every domain
    armed = 1'b0;
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_l1_n = 1'b0;
    rst_cfg_n = 1'b0;
    #100.0;
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_l1_n = 1'b1;
    rst_cfg_n = 1'b1;
    wait_count = 0;
    while (!rx_tready[0] && wait_count < 1000) begin
      @(negedge clk_mac);
      wait_count++;
    end
    if (!rx_tready[0]) begin
      fail("rx0_tready stays low after the reset");
      return;
    end

    // map the eAxC ID
    axi_write(12'(12'h100 + 4 * EAXC_INDEX), 32'h8000_0000 | 32'(EAXC_ID));
    axi_read(12'(12'h100 + 4 * EAXC_INDEX), value);
    if (value != (32'h8000_0000 | 32'(EAXC_ID))) begin
      fail($sformatf("EAXC_MAP[%0d] reads %08h", EAXC_INDEX, value));
    end

    // load the section and wait until the table holds it
    build_cplane(vlan, width);
    send_frame();
    value = '0;
    wait_count = 0;
    while (value != 32'd1 && wait_count < 50) begin
      axi_read(12'h200, value);
      wait_count++;
    end
    if (value != 32'd1) begin
      fail($sformatf("CPLANE_SECTIONS reads %0d", value));
      return;
    end
    repeat (50) @(negedge clk_core);

    // send the U-plane section into an idle block
    make_prbs(width, shift);
    build_uplane(vlan, width, symbol, start_prb);
    accepted = 1'b0;
    commanded = 1'b0;
    write_count = 0;
    armed = 1'b1;
    send_frame();
    wait_count = 0;
    while (write_count < 3 * PRBS && wait_count < 500) begin
      @(negedge clk_core);
      wait_count++;
    end
    repeat (20) @(negedge clk_core);
    armed = 1'b0;

    // accepted header and its first block
    if (!accepted) begin
      fail("the matcher never accepted the header");
      return;
    end
    if (accept_header.eaxc != 6'(EAXC_INDEX) || accept_header.slot_tag != SLOT_TAG
        || accept_header.symbol != 4'(symbol) || accept_header.section_id != SECTION_ID
        || accept_header.start_prb != 10'(start_prb) || accept_header.num_prb != 8'(PRBS)
        || accept_header.carrier_prbs != 9'(CARRIER_PRBS)) begin
      fail($sformatf("accepted header %p is not the one sent", accept_header));
    end
    if (!commanded) begin
      fail("no block command followed the accept");
      return;
    end
    tile = int'(first_command.tile);
    slot = start_prb % 16;
    if (!first_command.keep[slot]) begin
      fail($sformatf("the block command for tile %0d does not keep slot %0d", tile, slot));
      return;
    end
    $display("tb_latency: %s: header accepted in cycle %0d, block command for tile %0d in cycle %0d, slot %0d", name,
             accept_cycle, tile, command_cycle, slot);

    // find the three words of the first PRB by address
    last_cycle = accept_cycle;
    for (int word = 0; word < 3; word++) begin
      int grid_word;
      int group;
      int macro;
      int row;
      grid_word = 48 * tile + 3 * slot + word;
      group = grid_word % 9;
      macro = (grid_word / 9) % 4;
      row = grid_word / 36;
      found = 1'b0;
      for (int index = 0; index < write_count && !found; index++) begin
        if (write_group[index] == group && write_macro[index] == macro && int'(write_row[index]) == row) begin
          found = 1'b1;
          $display("tb_latency: %s: word %0d (group %0d, macro %0d, row %0d) written in cycle %0d, data %032h", name,
                   word, group, macro, row, write_cycle[index], write_data[index]);
          if (write_data[index] != expected[word]) begin
            fail($sformatf("%s: word %0d is %032h, expected %032h", name, word, write_data[index], expected[word]));
          end
          if (write_cycle[index] > last_cycle) begin
            last_cycle = write_cycle[index];
          end
        end
      end
      if (!found) begin
        fail($sformatf("%s: word %0d (group %0d, macro %0d, row %0d) was never written", name, word, group, macro,
                       row));
        return;
      end
    end
    if (write_count != 3 * PRBS) begin
      fail($sformatf("%s: %0d macro writes, expected %0d", name, write_count, 3 * PRBS));
    end
    // Count cycles from the start of the accept cycle to the edge that writes the last word,
    // which closes the cycle in which the write is seen.
    latency = last_cycle - accept_cycle + 1;
    if (latency > limit) begin
      fail($sformatf("%s: latency %0d cycles exceeds the limit of %0d", name, latency, limit));
    end
  endtask

  // four cases from reset, then the worst
  initial begin
    int latency [4];
    int worst;
    if ($value$plusargs("limit=%d", limit)) begin
      $display("tb_latency: limit lowered to %0d cycles", limit);
    end
    run_case("W6", 6, 1'b0, 3, 37, 11, latency[0]);
    run_case("W6_vlan", 6, 1'b1, 4, 90, 9, latency[1]);
    run_case("W16", 16, 1'b0, 5, 150, 1, latency[2]);
    run_case("W16_vlan", 16, 1'b1, 13, 200, 0, latency[3]);
    worst = -1;
    foreach (latency[index]) begin
      if (latency[index] > worst) begin
        worst = latency[index];
      end
    end
    $display("FIGURE latency_cycles_W6 %0d", latency[0]);
    $display("FIGURE latency_cycles_W6_vlan %0d", latency[1]);
    $display("FIGURE latency_cycles_W16 %0d", latency[2]);
    $display("FIGURE latency_cycles_W16_vlan %0d", latency[3]);
    $display("FIGURE latency_cycles_worst %0d", worst);
    $display("tb_latency: worst %0d cycles, limit %0d, %0d errors", worst, limit, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000.0;
    $display("tb_latency: ERROR watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
