// Configuration unit testbench

`timescale 1ns / 1ps

module tb_cfg;
  import fhr_pkg::*;

  localparam int LANES = 10;

  // clk_cfg rises with every other clk_core edge
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core = 1'b1;
  logic rst_cfg = 1'b1;

  always #1 clk_core = !clk_core;

  initial begin
    #1;
    forever begin
      clk_cfg = 1'b1;
      #2;
      clk_cfg = 1'b0;
      #2;
    end
  end

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  cfg_t        cfg;
  logic        ev_cplane_section = 1'b0;
  logic        ev_section_overflow = 1'b0;
  logic        ev_cplane_unknown_eaxc = 1'b0;
  logic        ev_cplane_malformed = 1'b0;
  logic [2:0]  ev_uplane_unknown_eaxc = '0;
  logic [2:0]  ev_uplane_malformed = '0;
  logic        ev_prb_written = 1'b0;
  logic        ev_unknown_section = 1'b0;
  logic        ev_comp_mismatch = 1'b0;
  logic        ev_uplane_section = 1'b0;
  logic [4:0]  ev_duplicate_prb = '0;
  logic [4:0]  ev_late_prb = '0;
  logic [4:0]  ev_tile_overflow = '0;
  logic        ev_tile_complete = 1'b0;
  logic        ev_tile_expired = 1'b0;
  logic [7:0]  tiles_in_use = '0;
  logic        query_request;
  query_key_t  query_key;
  logic        answer_valid;
  logic        answer_tag;
  logic        answer_found;
  logic [14:0] answer_beam;
  logic [7:0]  answer_comp;

  fhr_cfg #(
    .LANES(LANES)
  ) dut (.*);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  int errors;
  int checks;

  // expected register contents, by address
  logic [31:0] expect_reg [int];
  longint      count_sum [13];

  task automatic check(string what, logic [31:0] got, logic [31:0] want);
    checks++;
    if (got !== want) begin
      $display("ERROR: %s: got %08h, expected %08h", what, got, want);
      errors++;
    end
  endtask

  // One AXI4-Lite access. A write and a read may go together; order 0 offers AW and W
  // together, 1 AW first, 2 W first. Responses are taken after response_delay cycles.
  task automatic axi_access(
    input  logic        do_write,
    input  logic [11:0] write_addr,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strb,
    input  int          order,
    input  logic        do_read,
    input  logic [11:0] read_addr,
    input  int          response_delay,
    output logic [1:0]  write_resp,
    output logic [31:0] read_data,
    output logic [1:0]  read_resp
  );
    logic aw_done;
    logic w_done;
    logic b_done;
    logic ar_done;
    logic r_done;
    int   cycle;
    int   aw_cycle;
    int   w_cycle;
    int   b_wait;
    int   r_wait;
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    cycle = 0;
    aw_cycle = 0;
    w_cycle = 0;
    b_wait = 0;
    r_wait = 0;
    write_resp = 'x;
    read_data = 'x;
    read_resp = 'x;
    while (!(b_done && r_done)) begin
      @(negedge clk_cfg);
      awvalid = !aw_done && (order != 2 || (w_done && cycle >= w_cycle + 2));
      awaddr = awvalid ? write_addr : 12'($urandom);
      wvalid = !w_done && (order != 1 || (aw_done && cycle >= aw_cycle + 2));
      wdata = wvalid ? write_data : $urandom;
      wstrb = wvalid ? write_strb : 4'($urandom);
      arvalid = !ar_done;
      araddr = arvalid ? read_addr : 12'($urandom);
      bready = !b_done && bvalid && b_wait >= response_delay;
      rready = !r_done && rvalid && r_wait >= response_delay;
      #0.1;
      if (awvalid && awready) begin
        aw_done = 1'b1;
        aw_cycle = cycle;
      end
      if (wvalid && wready) begin
        w_done = 1'b1;
        w_cycle = cycle;
      end
      if (arvalid && arready) begin
        ar_done = 1'b1;
      end
      if (bvalid && !b_done) begin
        if (bready) begin
          write_resp = bresp;
          b_done = 1'b1;
        end
        b_wait++;
      end
      if (rvalid && !r_done) begin
        if (rready) begin
          read_data = rdata;
          read_resp = rresp;
          r_done = 1'b1;
        end
        r_wait++;
      end
      cycle++;
      if (cycle > 100) begin
        $display("ERROR: access to %03h / %03h does not finish", write_addr, read_addr);
        errors++;
        break;
      end
    end
    @(negedge clk_cfg);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int order, logic [1:0] want_resp);
    logic [1:0]  write_resp;
    logic [31:0] read_data;
    logic [1:0]  read_resp;
    axi_access(1'b1, addr, data, strb, order, 1'b0, '0, $urandom_range(0, 2), write_resp, read_data, read_resp);
    check($sformatf("write response at %03h", addr), 32'(write_resp), 32'(want_resp));
  endtask

  task automatic axi_read(logic [11:0] addr, logic [31:0] want_data, logic [1:0] want_resp);
    logic [1:0]  write_resp;
    logic [31:0] read_data;
    logic [1:0]  read_resp;
    axi_access(1'b0, '0, '0, '0, 0, 1'b1, addr, $urandom_range(0, 2), write_resp, read_data, read_resp);
    check($sformatf("read data at %03h", addr), read_data, want_data);
    check($sformatf("read response at %03h", addr), 32'(read_resp), 32'(want_resp));
  endtask

  // implemented bits of each writable register
  function automatic logic [31:0] reg_mask(int addr);
    if (addr == 'h010) return 32'h0000_003F;
    if (addr == 'h014) return 32'h0000_0003;
    if (addr >= 'h020 && addr <= 'h02C) return 32'h0000_01FF;
    if (addr >= 'h100 && addr <= 'h1FC) return 32'h8300_FFFF;
    if (addr == 'h030) return 32'h003F_FFFF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  task automatic reset_expect();
    expect_reg.delete();
    expect_reg['h000] = 32'h4648_0100;
    expect_reg['h004] = 32'(LANES);
    expect_reg['h010] = 32'd14;
    expect_reg['h014] = 32'd2;
    for (int c = 0; c < 4; c++) begin
      expect_reg['h020 + 4 * c] = 32'd273;
    end
    expect_reg['h030] = 32'd0;
    expect_reg['h034] = 32'd0;
    for (int i = 0; i < 64; i++) begin
      expect_reg['h100 + 4 * i] = 32'd0;
    end
  endtask

  // cfg output against the expected registers
  task automatic check_cfg_output();
    check("cfg.tile_age", 32'(cfg.tile_age), expect_reg['h010]);
    check("cfg.section_slots", 32'(cfg.section_slots), expect_reg['h014]);
    for (int c = 0; c < 4; c++) begin
      check($sformatf("cfg.carrier_prbs[%0d]", c), 32'(cfg.carrier_prbs[c]), expect_reg['h020 + 4 * c]);
    end
    for (int i = 0; i < 64; i++) begin
      check($sformatf("cfg eAxC %0d", i),
            {cfg.eaxc_valid[i], 5'd0, cfg.eaxc_carrier[i], 8'd0, cfg.eaxc_id[i]}, expect_reg['h100 + 4 * i]);
    end
  endtask

  task automatic check_all_registers();
    foreach (expect_reg[addr]) begin
      axi_read(12'(addr), expect_reg[addr], OKAY);
    end
    check_cfg_output();
  endtask

  task automatic check_counters();
    for (int i = 0; i < 13; i++) begin
      axi_read(12'h200 + 12'(4 * i), 32'(count_sum[i]), OKAY);
    end
  endtask

  // core-domain event source
  logic events_on = 1'b0;

  always @(negedge clk_core) begin
    if (events_on) begin
      ev_cplane_section = 1'($urandom);
      ev_section_overflow = 1'($urandom);
      ev_cplane_unknown_eaxc = 1'($urandom);
      ev_cplane_malformed = 1'($urandom);
      ev_uplane_unknown_eaxc = 3'($urandom);
      ev_uplane_malformed = 3'($urandom);
      ev_prb_written = 1'($urandom);
      ev_unknown_section = 1'($urandom);
      ev_comp_mismatch = 1'($urandom);
      ev_uplane_section = 1'($urandom);
      ev_duplicate_prb = 5'($urandom);
      ev_late_prb = 5'($urandom);
      ev_tile_overflow = 5'($urandom);
      ev_tile_complete = 1'($urandom);
      ev_tile_expired = 1'($urandom);
    end else begin
      ev_cplane_section = 1'b0;
      ev_section_overflow = 1'b0;
      ev_cplane_unknown_eaxc = 1'b0;
      ev_cplane_malformed = 1'b0;
      ev_uplane_unknown_eaxc = '0;
      ev_uplane_malformed = '0;
      ev_prb_written = 1'b0;
      ev_unknown_section = 1'b0;
      ev_comp_mismatch = 1'b0;
      ev_uplane_section = 1'b0;
      ev_duplicate_prb = '0;
      ev_late_prb = '0;
      ev_tile_overflow = '0;
      ev_tile_complete = 1'b0;
      ev_tile_expired = 1'b0;
    end
  end

  // sum what the counters should hold
  always @(posedge clk_core) begin
    if (rst_core) begin
      for (int i = 0; i < 13; i++) begin
        count_sum[i] = 0;
      end
    end else begin
      count_sum[0] += ev_cplane_section;
      count_sum[1] += ev_section_overflow;
      count_sum[2] += ev_cplane_unknown_eaxc + ev_uplane_unknown_eaxc;
      count_sum[3] += ev_cplane_malformed + ev_uplane_malformed;
      count_sum[4] += ev_unknown_section;
      count_sum[5] += ev_duplicate_prb;
      count_sum[6] += ev_late_prb;
      count_sum[7] += ev_tile_overflow;
      count_sum[8] += ev_tile_complete;
      count_sum[9] += ev_tile_expired;
      count_sum[10] += ev_prb_written;
      count_sum[11] += ev_uplane_section;
      count_sum[12] += ev_comp_mismatch;
    end
  end

  // Stand-in section table on clk_core: it takes a new request after query_delay cycles and
  // answers it three cycles later, dropping its answer as soon as it sees a newer request.
  logic       answer_on = 1'b0;
  int         query_delay = 2;
  logic       request_q;
  logic       pending;
  int         wait_count;
  int         lookup_count;
  query_key_t lookup_key;

  assign pending = request_q != answer_tag;

  function automatic logic [23:0] table_entry(query_key_t key);
    return {key.eaxc[0], key.section_id[11:0] ^ 12'h5A5, key.slot_tag, key.eaxc[5:1], 2'b01};
  endfunction

  always @(posedge clk_core) begin
    if (rst_core) begin
      request_q <= 1'b0;
      answer_tag <= 1'b0;
      answer_valid <= 1'b0;
      wait_count <= 0;
      lookup_count <= 0;
    end else begin
      request_q <= query_request;
      answer_valid <= (answer_valid || lookup_count == 1) && !pending;
      if (lookup_count != 0) begin
        lookup_count <= lookup_count - 1;
      end
      if (lookup_count == 1) begin
        answer_found <= table_entry(lookup_key)[23];
        answer_beam <= table_entry(lookup_key)[23] ? {3'd0, table_entry(lookup_key)[22:11]} : '0;
        answer_comp <= table_entry(lookup_key)[23] ? table_entry(lookup_key)[10:3] : '0;
      end
      if (pending && answer_on) begin
        if (wait_count >= query_delay) begin
          answer_tag <= request_q;
          lookup_key <= query_key;
          lookup_count <= 3;
          wait_count <= 0;
        end else begin
          wait_count <= wait_count + 1;
        end
      end
    end
  end

  function automatic logic [31:0] result_of(logic [21:0] key);
    logic [23:0] entry;
    entry = table_entry(query_key_t'(key));
    return entry[23] ? {2'b11, 7'd0, 3'd0, entry[22:11], entry[10:3]} : 32'h8000_0000;
  endfunction

  // poll SECTION_RESULT until done, at most limit reads
  task automatic poll_result(logic [21:0] key, int limit);
    logic [31:0] result;
    int          reads;
    reads = 0;
    result = '0;
    while (!result[31] && reads < limit) begin
      axi_access(1'b0, '0, '0, '0, 0, 1'b1, 12'h034, 0, write_resp, result, read_resp);
      reads++;
    end
    check($sformatf("SECTION_RESULT of key %06h", key), result, result_of(key));
  endtask

  // Write SECTION_QUERY and offer a read of SECTION_RESULT gap cycles after the write's
  // address and data; the read data is returned.
  task automatic write_then_read(logic [21:0] key, int gap, output logic [31:0] result);
    logic write_done;
    logic read_done;
    logic b_done;
    logic r_done;
    int   write_cycle;
    write_done = 1'b0;
    read_done = 1'b0;
    b_done = 1'b0;
    r_done = 1'b0;
    write_cycle = 0;
    for (int cycle = 0; !(b_done && r_done); cycle++) begin
      @(negedge clk_cfg);
      awvalid = !write_done;
      wvalid = !write_done;
      awaddr = 12'h030;
      wdata = 32'(key);
      wstrb = 4'hF;
      arvalid = write_done && !read_done && (cycle >= write_cycle + gap);
      araddr = 12'h034;
      bready = 1'b1;
      rready = 1'b1;
      #0.1;
      if (awvalid && awready && wready) begin
        write_done = 1'b1;
        write_cycle = cycle;
      end
      if (arvalid && arready) begin
        read_done = 1'b1;
      end
      b_done = b_done || bvalid;
      if (rvalid) begin
        r_done = 1'b1;
        result = rdata;
      end
      if (cycle > 50) begin
        $display("ERROR: write and read of the query do not finish");
        errors++;
        break;
      end
    end
    @(negedge clk_cfg);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  // readies stay low from the first edge that sees rst_cfg
  int   ready_in_reset;
  logic rst_cfg_seen = 1'b1;

  always @(posedge clk_cfg) begin
    rst_cfg_seen <= rst_cfg;
  end

  always @(negedge clk_cfg) begin
    if (rst_cfg && rst_cfg_seen && (awready || wready || arready)) begin
      ready_in_reset++;
    end
    if (!rst_cfg && $isunknown({awready, wready, arready, bvalid, bresp, rvalid, rresp, cfg, query_request, query_key})) begin
      $display("ERROR: unknown control output or configuration after reset");
      errors++;
    end
  end

  logic [31:0] value;
  logic [31:0] old_value;
  logic [1:0]  write_resp;
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  int          addr;
  logic [3:0]  strb;
  cfg_t        cfg_before;

  initial begin
    $display("reset");
    rst_core = 1'b1;
    rst_cfg = 1'b1;
    repeat (8) @(negedge clk_cfg);
    check("readies in reset", {awready, wready, arready}, 3'b000);
    rst_core = 1'b0;
    rst_cfg = 1'b0;
    @(negedge clk_cfg);
    check("readies after reset", {awready, wready, arready}, 3'b111);

    $display("reset values of every register");
    reset_expect();
    check_all_registers();
    check_counters();
    axi_read(12'h300, 32'd0, OKAY);

    $display("write and read every writable register, in all three channel orders");
    for (int pass = 0; pass < 3; pass++) begin
      foreach (expect_reg[a]) begin
        if (reg_mask(a) != 0) begin
          value = $urandom;
          axi_write(12'(a), value, 4'hF, pass, OKAY);
          expect_reg[a] = value & reg_mask(a);
        end
      end
      check_all_registers();
    end

    $display("byte strobes");
    for (int i = 0; i < 200; i++) begin
      case ($urandom_range(0, 3))
        0: addr = 'h010;
        1: addr = 'h014;
        2: addr = ($urandom_range(0, 1) == 0) ? 'h030 : 'h020 + 4 * $urandom_range(0, 3);
        default: addr = 'h100 + 4 * $urandom_range(0, 63);
      endcase
      value = $urandom;
      strb = 4'($urandom);
      axi_write(12'(addr), value, strb, $urandom_range(0, 2), OKAY);
      expect_reg[addr] = ((expect_reg[addr] & ~strobe_mask(strb)) | (value & strobe_mask(strb))) & reg_mask(addr);
      axi_read(12'(addr), expect_reg[addr], OKAY);
    end
    check_all_registers();

    $display("SLVERR for read-only and unmapped addresses");
    cfg_before = cfg;
    foreach (expect_reg[a]) begin
      if (reg_mask(a) == 0) begin
        axi_write(12'(a), 32'hFFFF_FFFF, 4'hF, 0, SLVERR);
      end
    end
    for (int i = 0; i < 13; i++) begin
      axi_write(12'h200 + 12'(4 * i), 32'hFFFF_FFFF, 4'hF, 1, SLVERR);
    end
    axi_write(12'h300, 32'hFFFF_FFFF, 4'hF, 2, SLVERR);
    for (int i = 0; i < 15; i++) begin
      logic [11:0] bad [15];
      bad = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h038, 12'h0FC, 12'h234, 12'h2FC,
              12'h304, 12'h400, 12'h800, 12'hFFC, 12'h011, 12'h102, 12'h013};
      axi_write(bad[i], 32'hFFFF_FFFF, 4'hF, i % 3, SLVERR);
      axi_read(bad[i], 32'd0, SLVERR);
    end
    for (int i = 0; i < 200; i++) begin
      addr = $urandom_range(0, 4095);
      if (!expect_reg.exists(addr) && !(addr >= 'h200 && addr <= 'h230 && addr % 4 == 0) && addr != 'h300) begin
        axi_write(12'(addr), $urandom, 4'hF, 0, SLVERR);
        axi_read(12'(addr), 32'd0, SLVERR);
      end
    end
    check("cfg unchanged by refused writes", 32'(cfg == cfg_before), 32'd1);
    check_all_registers();

    $display("write and read of one register in one cycle");
    for (int i = 0; i < 20; i++) begin
      case (i % 3)
        0: addr = 'h010;
        1: addr = 'h024;
        default: addr = 'h100 + 4 * $urandom_range(0, 63);
      endcase
      old_value = expect_reg[addr];
      value = $urandom & reg_mask(addr);
      axi_access(1'b1, 12'(addr), value, 4'hF, 0, 1'b1, 12'(addr), 0, write_resp, read_data, read_resp);
      check("simultaneous write response", 32'(write_resp), 32'(OKAY));
      check("simultaneous read returns the old value", read_data, old_value);
      expect_reg[addr] = value;
      axi_read(12'(addr), value, OKAY);
    end
    $display("counters");
    check_counters();
    events_on = 1'b1;
    repeat (500) @(negedge clk_core);
    // a read while counting lies between the sums before and after it
    for (int i = 0; i < 13; i++) begin
      longint low;
      low = count_sum[i];
      axi_access(1'b0, '0, '0, '0, 0, 1'b1, 12'h200 + 12'(4 * i), 0, write_resp, read_data, read_resp);
      checks++;
      if (longint'(read_data) < low || longint'(read_data) > count_sum[i]) begin
        $display("ERROR: counter %0d read %0d while counting, outside %0d to %0d", i, read_data, low, count_sum[i]);
        errors++;
      end
    end
    events_on = 1'b0;
    repeat (6) @(negedge clk_core);
    check_counters();
    $display("  sums %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", count_sum[0], count_sum[1], count_sum[2],
             count_sum[3], count_sum[4], count_sum[5], count_sum[6], count_sum[7], count_sum[8], count_sum[9],
             count_sum[10], count_sum[11], count_sum[12]);

    $display("STATUS");
    tiles_in_use = 8'hA5;
    repeat (4) @(negedge clk_core);
    axi_read(12'h300, 32'h0000_00A5, OKAY);
    tiles_in_use = 8'd192;
    repeat (4) @(negedge clk_core);
    axi_read(12'h300, 32'd192, OKAY);

    $display("section query");
    answer_on = 1'b1;
    begin
      logic [21:0] key;
      for (int i = 0; i < 40; i++) begin
        query_delay = (i < 20) ? $urandom_range(0, 3) : $urandom_range(10, 60);
        key = 22'($urandom);
        axi_write(12'h030, 32'(key), 4'hF, i % 3, OKAY);
        expect_reg['h030] = 32'(key);
        poll_result(key, 100);
      end
      $display("  40 queries answered, found and not found");

      // the write clears the result at once, and an answer to an older write never shows
      query_delay = 40;
      axi_write(12'h030, 32'h0012_3456, 4'hF, 0, OKAY);
      axi_read(12'h034, 32'd0, OKAY);
      query_delay = 2;
      axi_write(12'h030, 32'h0023_4567, 4'hF, 1, OKAY);
      poll_result(22'h23_4567, 100);
      query_delay = 6;
      for (int i = 0; i < 10; i++) begin
        key = 22'($urandom);
        axi_write(12'h030, 32'(key), 4'hF, 0, OKAY);
        axi_write(12'h030, 32'(key ^ 22'h15), 4'hF, 2, OKAY);
        poll_result(key ^ 22'h15, 100);
      end
      expect_reg['h030] = 32'(key ^ 22'h15);

      // a read right behind the write sees the new result or none, never the last one
      for (int gap = 1; gap <= 4; gap++) begin
        logic [31:0] result;
        key = 22'($urandom) | 22'h1;
        axi_write(12'h030, 32'(key), 4'hF, 0, OKAY);
        poll_result(key, 100);
        write_then_read(key ^ 22'h41, gap, result);
        checks++;
        if (result == result_of(key) && result != result_of(key ^ 22'h41)) begin
          $display("ERROR: read %0d cycles behind the write returned the last result %08h", gap, result);
          errors++;
        end
        poll_result(key ^ 22'h41, 100);
      end
      expect_reg['h030] = 32'(key ^ 22'h41);
      $display("  results cleared by each write, older answers never shown");

      // rst_cfg clears the key and the result, and the table's answer is not shown after it
      @(negedge clk_cfg);
      rst_cfg = 1'b1;
      repeat (4) @(negedge clk_cfg);
      rst_cfg = 1'b0;
      @(negedge clk_cfg);
      repeat (20) @(negedge clk_core);
      axi_read(12'h030, 32'd0, OKAY);
      axi_read(12'h034, 32'd0, OKAY);
      axi_write(12'h030, 32'h0001_0001, 4'h1, 0, OKAY);
      poll_result(22'h00_0001, 100);
    end
    answer_on = 1'b0;
    repeat (20) @(negedge clk_core);

    $display("rst_cfg alone keeps the counters, rst_core alone keeps the registers");
    @(negedge clk_cfg);
    rst_cfg = 1'b1;
    repeat (4) @(negedge clk_cfg);
    check("readies in rst_cfg", {awready, wready, arready}, 3'b000);
    rst_cfg = 1'b0;
    @(negedge clk_cfg);
    reset_expect();
    check_all_registers();
    check_counters();
    axi_write(12'h010, 32'd33, 4'hF, 0, OKAY);
    expect_reg['h010] = 32'd33;
    @(negedge clk_core);
    rst_core = 1'b1;
    repeat (8) @(negedge clk_core);
    rst_core = 1'b0;
    repeat (2) @(negedge clk_core);
    check_counters();
    check_all_registers();

    check("readies seen high in reset", 32'(ready_in_reset), 32'd0);
    $display("%0d checks", checks);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_cfg: %0d errors", errors);
    end
    $display("PASS tb_cfg");
    $finish;
  end

endmodule
