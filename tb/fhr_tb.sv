// Lyndenor-FHR top-level testbench

`timescale 1ns / 1ps

module fhr_tb;

  localparam int COMMANDS = 4096;
  localparam int LINK_DEPTH = 16384;
  localparam int TILES = 4096;
  localparam int WORDS = 65536;
  localparam int CHECKPOINTS = 32;
  localparam int CHECK_LINES = 14;
  localparam int TAGS = 1 << 19;

  localparam logic [7:0] OP_HEADER = 8'h00;
  localparam logic [7:0] OP_WAIT_STROBE = 8'h01;
  localparam logic [7:0] OP_WAIT_NS = 8'h02;
  localparam logic [7:0] OP_PHASE = 8'h03;
  localparam logic [7:0] OP_WAIT_LINKS = 8'h04;
  localparam logic [7:0] OP_WAIT_MUST = 8'h05;
  localparam logic [7:0] OP_WRITE = 8'h06;
  localparam logic [7:0] OP_READ = 8'h07;
  localparam logic [7:0] OP_COUNTERS = 8'h08;
  localparam logic [7:0] OP_L1_READY = 8'h09;
  localparam logic [7:0] OP_RESET = 8'h0A;
  localparam logic [7:0] OP_WRITE_BG = 8'h0B;
  localparam logic [7:0] OP_MEASURE = 8'h0C;
  localparam logic [7:0] OP_STROBE_LT = 8'h0D;
  localparam logic [7:0] OP_MAC_PERIOD = 8'h0E;
  localparam logic [7:0] OP_LOG = 8'h0F;
  localparam logic [7:0] OP_STROBES = 8'h10;
  localparam logic [7:0] OP_WRITE_READ = 8'h11;
  localparam logic [7:0] OP_STALLS = 8'h12;
  localparam logic [7:0] OP_WAIT_QUIET = 8'h13;
  localparam logic [7:0] OP_MAX_TAGS = 8'h15;
  localparam logic [7:0] OP_BURSTS = 8'h16;
  localparam logic [7:0] OP_L1_PERIOD = 8'h17;
  localparam logic [7:0] OP_QUERY = 8'h18;
  localparam logic [7:0] OP_CFG_RESPONSE = 8'h19;
  localparam logic [7:0] OP_LINK_HOLD = 8'h1A;
  localparam logic [7:0] OP_SLOT = 8'h1B;
  localparam logic [7:0] OP_RESET_QUERY = 8'h1C;
  localparam logic [7:0] OP_STALL_FIGURE = 8'h1D;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam logic [7:0] LINK_BEAT = 8'h00;
  localparam logic [7:0] LINK_PHASE = 8'h01;
  localparam logic [7:0] LINK_GAP = 8'h02;
  localparam logic [7:0] LINK_MARK = 8'h03;
  localparam logic [7:0] LINK_END = 8'hFF;

  localparam logic [18:0] LARGEST_TAG = {4'd15, 6'd63, 4'd13, 5'd17};

  // run data
  string test = "";
  string folder = "";
  logic [127:0] commands [COMMANDS];
  logic [95:0] link_records [4 * LINK_DEPTH];
  logic [127:0] tiles [TILES];
  logic [127:0] words [WORDS];
  logic [127:0] checks [CHECKPOINTS * CHECK_LINES];
  int tile_count = 0;
  int word_count = 0;
  int checkpoint_count = 0;
  real watchdog_ns = 1.0e6;
  bit loaded = 1'b0;
  bit judged = 1'b0;
  int rx_window = 5;
  int l1_window = 5;
  int cfg_window = 3;
  real mac_reset_at = 0.0;
  real core_reset_at = 0.0;
  real l1_reset_at = 0.0;
  real cfg_reset_at = 0.0;

  // clock edges since each reset fell, per port
  int mac_edges [2];
  int l1_edges [2];
  int cfg_edges = 0;

  // expected tile lookup by tag
  int tag_head [TAGS];
  int tag_next [TILES];
  bit consumed [TILES];
  int must_scan = 0;

  // tiles that an L1 reset may send a second time
  localparam int RECENT_TILES = 16;
  int recent_index [RECENT_TILES];
  real recent_done [RECENT_TILES];
  int recent_head = 0;
  bit repeat_allowed [TILES];
  logic [15:0] seen_present [TILES];
  logic [19:0] seen_tag [TILES];
  int repeats = 0;
  bit trace = 1'b0;
  real first_beat_ns [2];

  // clocks
  real core_ns = 0.7407;
  real l1_ns = 0.8333;
  real mac_ns = 2.56;
  real cfg_ns = 1.4814;
  logic clk_core = 1'b0;
  logic clk_l1 = 1'b0;
  logic clk_mac = 1'b0;
  event core_pre;
  event l1_pre;
  event mac_pre;
  bit edge_near = 1'b0;

  // resets
  logic rst_core_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic rst_l1_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  // links
  logic [63:0] rx_tdata [4];
  logic [7:0] rx_tkeep [4];
  logic rx_tlast [4];
  logic rx_tvalid [4];
  logic rx_tready [4];
  int link_pointer [4];
  bit link_idle [4];
  int link_phase_beats [4];
  longint stall_cycles = 0;
  longint link_stalls [4];
  longint link_stall_mark [4];
  longint short_stalls = 0;
  bit short_figures = 1'b0;
  bit hold_through_reset [4];
  longint longest_stall [4];
  int phase = 0;

  // L1 ports
  logic [127:0] l1_tdata [2];
  logic [19:0] l1_tuser [2];
  logic l1_tlast [2];
  logic l1_tvalid [2];
  logic l1_tready [2];
  int ready_mode [2];
  int ready_chance = 128;
  int l1_phase_beats = 0;
  real last_beat_ns = 0.0;
  bit largest_seen [2];

  // what L1 has shown since the last core reset
  longint seen_prbs = 0;
  longint seen_complete = 0;
  longint seen_expired = 0;
  longint seen_total_prbs = 0;
  int tiles_seen = 0;

  // throughput window
  bit measuring = 1'b0;
  longint measure_base = 0;
  longint measure_from = 0;
  longint measure_to = 0;
  real measure_start_ns = 0.0;
  real measure_stop_ns = 0.0;
  longint measure_start_prbs = 0;
  longint measure_stop_prbs = 0;
  bit measure_started = 1'b0;
  bit measure_done = 1'b0;

  // configuration port
  logic clk_cfg_out;
  logic [11:0] cfg_awaddr = '0;
  logic cfg_awvalid = 1'b0;
  logic cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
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
  bit axi_busy = 1'b0;
  logic [31:0] last_read [1024];

  // symbol timing
  logic sym_strobe = 1'b0;
  logic [7:0] sym_slot = 8'h10;
  int strobe_period = 0;
  int strobe_count = 0;
  int slot_base = 16;
  int strobe_epoch = 0;
  int strobe_first = 0;
  real strobe_origin = 0.0;

  // scan inputs, which functional mode ignores
  real scan_ns = 10.0;
  logic clk_scan = 1'b0;
  logic [31:0] scan_in = '0;
  logic occ_trigger = 1'b0;

  // In capture mode the links and the configuration port run on clk_scan, and the core and
  // L1 registers see only the bursts of the clock controllers.
  logic test_mode = 1'b0;
  wire link_clock = test_mode ? clk_scan : clk_mac;

  // configuration clock hold while both resets are asserted
  localparam int CFG_HOLD_CYCLES = 12;
  real both_reset_at = 0.0;
  bit both_reset = 1'b1;

  // section queries
  localparam int QUERY_POLLS = 1000;
  int queries = 0;
  int queries_found = 0;
  bit trace_queries = 1'b0;

  // test
  logic [31:0] scan_out;
  int errors = 0;
  longint stall_mark = 0;

  fhr_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_mac     (clk_mac),
    .rst_mac_n   (rst_mac_n),
    .rx0_tdata   (rx_tdata[0]),
    .rx0_tkeep   (rx_tkeep[0]),
    .rx0_tlast   (rx_tlast[0]),
    .rx0_tvalid  (rx_tvalid[0]),
    .rx0_tready  (rx_tready[0]),
    .rx1_tdata   (rx_tdata[1]),
    .rx1_tkeep   (rx_tkeep[1]),
    .rx1_tlast   (rx_tlast[1]),
    .rx1_tvalid  (rx_tvalid[1]),
    .rx1_tready  (rx_tready[1]),
    .rx2_tdata   (rx_tdata[2]),
    .rx2_tkeep   (rx_tkeep[2]),
    .rx2_tlast   (rx_tlast[2]),
    .rx2_tvalid  (rx_tvalid[2]),
    .rx2_tready  (rx_tready[2]),
    .rx3_tdata   (rx_tdata[3]),
    .rx3_tkeep   (rx_tkeep[3]),
    .rx3_tlast   (rx_tlast[3]),
    .rx3_tvalid  (rx_tvalid[3]),
    .rx3_tready  (rx_tready[3]),
    .clk_l1      (clk_l1),
    .rst_l1_n    (rst_l1_n),
    .l1_0_tdata  (l1_tdata[0]),
    .l1_0_tuser  (l1_tuser[0]),
    .l1_0_tlast  (l1_tlast[0]),
    .l1_0_tvalid (l1_tvalid[0]),
    .l1_0_tready (l1_tready[0]),
    .l1_1_tdata  (l1_tdata[1]),
    .l1_1_tuser  (l1_tuser[1]),
    .l1_1_tlast  (l1_tlast[1]),
    .l1_1_tvalid (l1_tvalid[1]),
    .l1_1_tready (l1_tready[1]),
    .clk_cfg_out (clk_cfg_out),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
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
    .sym_strobe  (sym_strobe),
    .sym_slot    (sym_slot),
    .clk_scan    (clk_scan),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .occ_trigger (occ_trigger)
  );

  // report a failure
  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("fhr_tb: %0.3f ns: ERROR %s", $realtime, text);
    end
    if (errors == 41) begin
      $display("fhr_tb: further errors are counted but not printed");
    end
  endfunction

  function automatic string counter_name(int index);
    case (index)
      0: return "CPLANE_SECTIONS";
      1: return "SECTION_OVERFLOW";
      2: return "UNKNOWN_EAXC";
      3: return "MALFORMED";
      4: return "UNKNOWN_SECTION";
      5: return "DUPLICATE_PRB";
      6: return "LATE_PRB";
      7: return "TILE_OVERFLOW";
      8: return "TILES_COMPLETE";
      9: return "TILES_EXPIRED";
      10: return "PRBS_WRITTEN";
      11: return "UPLANE_SECTIONS";
      12: return "COMP_MISMATCH";
      default: return "STATUS";
    endcase
  endfunction

  function automatic string tag_text(logic [19:0] tag);
    string text;
    text = $sformatf("tag %05h (eAxC %0d, slot tag %0d, symbol %0d, block %0d", tag, tag[14:9], tag[18:15], tag[8:5],
                     tag[4:0]);
    if (tag[19]) begin
      text = {text, ", expired"};
    end
    return {text, ")"};
  endfunction

  // clocks at their own periods, with an event 1 ps before each rising edge
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      core_ns = value;
    end
    cfg_ns = 2.0 * core_ns;
    forever begin
      #(core_ns / 2.0 - 0.001);
      -> core_pre;
      edge_near = 1'b1;
      #0.001;
      clk_core = 1'b1;
      edge_near = 1'b0;
      #(core_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #0.123;
    forever begin
      #(l1_ns / 2.0 - 0.001);
      -> l1_pre;
      edge_near = 1'b1;
      #0.001;
      clk_l1 = 1'b1;
      edge_near = 1'b0;
      #(l1_ns / 2.0);
      clk_l1 = 1'b0;
    end
  end

  initial begin
    #0.257;
    forever begin
      #(mac_ns / 2.0 - 0.001);
      if (!test_mode) begin
        -> mac_pre;
        edge_near = 1'b1;
      end
      #0.001;
      clk_mac = 1'b1;
      edge_near = 1'b0;
      #(mac_ns / 2.0);
      clk_mac = 1'b0;
    end
  end

  // scan clock, trigger and chain inputs toggle as a tester would, and in capture mode only
  // the bursts move the trigger
  initial begin
    #3.1;
    forever begin
      #(scan_ns / 2.0 - 0.001);
      if (test_mode) begin
        -> mac_pre;
        edge_near = 1'b1;
      end
      #0.001;
      clk_scan = 1'b1;
      if (test_mode) begin
        edge_near = 1'b0;
      end
      if ($urandom % 16 == 0 && !test_mode) begin
        occ_trigger = !occ_trigger;
      end
      #(scan_ns / 2.0);
      clk_scan = 1'b0;
      scan_in = $urandom;
    end
  end

  // one capture burst per rising edge of occ_trigger, raised on a rising edge of clk_scan
  task automatic capture_bursts(int count);
    repeat (count) begin
      @(posedge clk_scan);
      occ_trigger = 1'b1;
      @(posedge clk_scan);
      occ_trigger = 1'b0;
    end
  endtask

  // clk_cfg_out stays low while rst_core_n and rst_cfg_n are both asserted
  always @(rst_core_n or rst_cfg_n) begin
    if (!rst_core_n && !rst_cfg_n && !both_reset) begin
      both_reset = 1'b1;
      both_reset_at = $realtime;
    end else if (rst_core_n || rst_cfg_n) begin
      both_reset = 1'b0;
    end
  end

  always @(posedge clk_core or negedge clk_core) begin
    if (both_reset && !test_mode && clk_cfg_out !== 1'b0 && $realtime - both_reset_at > CFG_HOLD_CYCLES * core_ns) begin
      fail($sformatf("clk_cfg_out is %b %0.1f ns after rst_core_n and rst_cfg_n were both asserted", clk_cfg_out,
                     $realtime - both_reset_at));
    end
  end

  function automatic string handshake_name(int index);
    case (index)
      0: return "cfg_awready";
      1: return "cfg_wready";
      2: return "cfg_bvalid";
      3: return "cfg_arready";
      default: return "cfg_rvalid";
    endcase
  endfunction

  // This check backs the functional constraints' multicycle from clk_core to the five handshake
  // outputs, which requires that none of them changes where clk_cfg_out falls. A change and a fall
  // can come in either order within a time step, and each side therefore compares its time with
  // the other's latest one. Time 0 is skipped, because the ports settle there from their random
  // start values without any clock edge.
  localparam int HANDSHAKE_REPORTS = 3;
  int handshake_reports = 0;
  real cfg_fall_at = -1.0;
  real handshake_change_at = -1.0;
  logic [4:0] handshakes_seen = '0;
  logic [4:0] handshakes_before = '0;
  logic [4:0] handshakes_moved = '0;
  logic [4:0] handshakes_flagged = '0;

  function automatic void handshake_at_fall();
    if (test_mode || $realtime == 0.0) begin
      return;
    end
    for (int index = 0; index < 5; index++) begin
      if (handshakes_moved[index] && !handshakes_flagged[index] && handshake_reports < HANDSHAKE_REPORTS) begin
        handshake_reports++;
        fail($sformatf("%s changed from %b to %b at %0.3f ns, where clk_cfg_out falls", handshake_name(index),
                       handshakes_before[index], handshakes_seen[index], $realtime));
      end
    end
    handshakes_flagged |= handshakes_moved;
  endfunction

  always @(cfg_awready or cfg_wready or cfg_bvalid or cfg_arready or cfg_rvalid) begin
    logic [4:0] now;
    now = {cfg_rvalid, cfg_arready, cfg_bvalid, cfg_wready, cfg_awready};
    if (handshake_change_at != $realtime) begin
      handshake_change_at = $realtime;
      handshakes_before = handshakes_seen;
      handshakes_moved = '0;
      handshakes_flagged = '0;
    end
    handshakes_moved |= now ^ handshakes_seen;
    handshakes_seen = now;
    if (cfg_fall_at == $realtime) begin
      handshake_at_fall();
    end
  end

  always @(negedge clk_cfg_out) begin
    cfg_fall_at = $realtime;
    if (handshake_change_at == $realtime) begin
      handshake_at_fall();
    end
  end

  always @(posedge link_clock) begin
    if ($realtime > mac_reset_at) mac_edges[0]++;
    if ($realtime > core_reset_at) mac_edges[1]++;
  end

  always @(posedge clk_l1) begin
    if ($realtime > l1_reset_at) l1_edges[0]++;
    if ($realtime > core_reset_at) l1_edges[1]++;
  end

  always @(posedge clk_cfg_out) begin
    if ($realtime > cfg_reset_at) cfg_edges++;
  end

  // load the run's files
  task automatic load(string name, output bit ok);
    int handle;
    handle = $fopen(name, "r");
    ok = handle != 0;
    if (ok) begin
      $fclose(handle);
    end else begin
      fail($sformatf("cannot read %s", name));
    end
  endtask

  task automatic load_run(output bit ok);
    bit found;
    ok = 1'b1;
    for (int index = 0; index < COMMANDS; index++) begin
      commands[index] = {OP_END, 120'h0};
    end
    for (int index = 0; index < 4 * LINK_DEPTH; index++) begin
      link_records[index] = {LINK_END, 88'h0};
    end
    load({folder, "/commands.hex"}, found);
    ok &= found;
    if (found) begin
      $readmemh({folder, "/commands.hex"}, commands);
    end
    for (int link = 0; link < 4; link++) begin
      load($sformatf("%s/link%0d.hex", folder, link), found);
      ok &= found;
      if (found) begin
        $readmemh($sformatf("%s/link%0d.hex", folder, link), link_records, link * LINK_DEPTH);
      end
    end
    load({folder, "/tiles.hex"}, found);
    ok &= found;
    if (found) begin
      $readmemh({folder, "/tiles.hex"}, tiles);
    end
    load({folder, "/words.hex"}, found);
    ok &= found;
    if (found) begin
      $readmemh({folder, "/words.hex"}, words);
    end
    load({folder, "/counters.hex"}, found);
    ok &= found;
    if (found) begin
      $readmemh({folder, "/counters.hex"}, checks);
    end
    if (!ok || commands[0][127:120] != OP_HEADER) begin
      fail("the run's files are missing or have no header");
      ok = 1'b0;
      return;
    end
    tile_count = int'(commands[0][119:96]);
    word_count = int'(commands[0][95:64]);
    watchdog_ns = real'(commands[0][63:32]);
    checkpoint_count = int'(commands[0][31:0]);
    if (tile_count > TILES || word_count > WORDS || checkpoint_count > CHECKPOINTS) begin
      fail("the run's files exceed the bench's tables");
      ok = 1'b0;
      return;
    end

    // link the expected tiles of each tag in their order
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_head[tag] = -1;
    end
    for (int index = tile_count - 1; index >= 0; index--) begin
      tag_next[index] = tag_head[tiles[index][18:0]];
      tag_head[tiles[index][18:0]] = index;
      consumed[index] = 1'b0;
    end
    for (int address = 0; address < 1024; address++) begin
      last_read[address] = 32'h0;
    end
    for (int index = 0; index < TILES; index++) begin
      repeat_allowed[index] = 1'b0;
    end
    for (int slot = 0; slot < RECENT_TILES; slot++) begin
      recent_index[slot] = -1;
    end
  endtask

  // symbol strobes on the falling edge of clk_core, sym_slot every 14
  initial begin
    int epoch;
    real target;
    forever begin
      wait (strobe_period != 0);
      epoch = strobe_epoch;

      // time each strobe from the origin so that the schedule never drifts
      target = strobe_origin + real'(strobe_count + 1 - strobe_first) * strobe_period * core_ns;
      while ($realtime + 0.0005 < target && epoch == strobe_epoch) begin
        #(target - $realtime < 20.0 ? target - $realtime : 20.0);
      end
      if (epoch != strobe_epoch) begin
        continue;
      end
      @(negedge clk_core);
      if (epoch == strobe_epoch) begin
        strobe_count++;
        sym_strobe = 1'b1;
        if (strobe_count % 14 == 0) begin
          sym_slot = 8'((slot_base + strobe_count / 14) % 256);
        end
        @(negedge clk_core);
        sym_strobe = 1'b0;
      end
    end
  end

  // links: sample 1 ps before the rising edge, drive on the falling edge
  task automatic skip_to_mark(int link);
    logic [95:0] record;
    forever begin
      record = link_records[link * LINK_DEPTH + link_pointer[link]];
      if (record[95:88] == LINK_MARK) begin
        link_pointer[link]++;
        return;
      end
      if (record[95:88] == LINK_END || (record[95:88] == LINK_PHASE && int'(record[31:0]) > phase)) begin
        return;
      end
      link_pointer[link]++;
    end
  endtask

  task automatic link_driver(int link);
    logic [95:0] record;
    bit valid;
    bit accepted;
    bit was_reset;
    bit held;
    int idle;
    longint run_length;
    run_length = 0;
    held = 1'b0;
    hold_through_reset[link] = 1'b0;
    link_stalls[link] = 0;
    longest_stall[link] = 0;
    valid = 1'b0;
    was_reset = 1'b0;
    idle = 0;
    link_pointer[link] = 0;
    link_idle[link] = 1'b0;
    rx_tvalid[link] = 1'b0;
    rx_tdata[link] = '0;
    rx_tkeep[link] = '0;
    rx_tlast[link] = 1'b0;
    forever begin
      @(mac_pre);
      accepted = valid && rx_tready[link] && (rst_mac_n || hold_through_reset[link]);

      // a MAC that is not reset itself holds its beat through a reset and goes on with the frame
      if (hold_through_reset[link] && (!rst_mac_n || !rst_core_n) && valid && !rx_tready[link] && !held) begin
        held = 1'b1;
        $display("fhr_tb: %0.3f ns: link %0d holds beat %0d of its phase through the reset", $realtime, link,
                 link_phase_beats[link]);
      end
      if (judged && rx_tready[link] &&
          ((!rst_mac_n && mac_edges[0] >= rx_window) || (!rst_core_n && mac_edges[1] >= rx_window))) begin
        fail($sformatf("rx%0d_tready is high %0d clk_mac edges after %s fell", link,
                       !rst_mac_n ? mac_edges[0] + 1 : mac_edges[1] + 1, !rst_mac_n ? "rst_mac_n" : "rst_core_n"));
      end
      if (valid && !rx_tready[link]) begin
        stall_cycles++;
        link_stalls[link]++;
        run_length++;
        if (run_length > longest_stall[link]) begin
          longest_stall[link] = run_length;
        end
      end else begin
        run_length = 0;
      end
      @(negedge link_clock);

      // the link's own MAC is reset with rst_mac_n, so the frame ends there
      if (!rst_mac_n && !hold_through_reset[link]) begin
        if (!was_reset) begin
          skip_to_mark(link);
        end
        was_reset = 1'b1;
        valid = 1'b0;
        idle = 0;
        rx_tvalid[link] = 1'b0;
        continue;
      end
      was_reset = 1'b0;
      if (accepted) begin
        link_phase_beats[link]++;
        link_pointer[link]++;
        held = 1'b0;
        if (rx_tlast[link]) begin
          idle = 3;
        end
      end
      if (accepted || !valid) begin
        valid = 1'b0;
        forever begin
          record = link_records[link * LINK_DEPTH + link_pointer[link]];
          if (record[95:88] == LINK_BEAT) begin
            if (idle > 0) begin
              idle--;
            end else begin
              valid = 1'b1;
              rx_tdata[link] = record[63:0];
              rx_tkeep[link] = record[79:72];
              rx_tlast[link] = record[80];
            end
            break;
          end else if (record[95:88] == LINK_PHASE) begin
            if (int'(record[31:0]) > phase) begin
              if (idle > 0) begin
                idle--;
              end
              break;
            end
            link_pointer[link]++;
          end else if (record[95:88] == LINK_GAP) begin
            idle += int'(record[31:0]);
            link_pointer[link]++;
          end else if (record[95:88] == LINK_MARK) begin
            link_pointer[link]++;
          end else begin
            if (idle > 0) begin
              idle--;
            end
            break;
          end
        end
      end
      rx_tvalid[link] = valid;
      record = link_records[link * LINK_DEPTH + link_pointer[link]];
      link_idle[link] = !valid && idle == 0 &&
                        (record[95:88] == LINK_END || (record[95:88] == LINK_PHASE && int'(record[31:0]) > phase));
    end
  endtask

  initial begin
    for (int link = 0; link < 4; link++) begin
      automatic int number = link;
      link_phase_beats[link] = 0;
      fork
        link_driver(number);
      join_none
    end
  end

  // L1 ports: collect 48 beats, then compare the tile with the expected ones of its tag
  logic [127:0] beats [2][48];
  int beat_count [2];
  logic [19:0] tile_tag [2];

  function automatic bit tile_matches(int port, int index, output string why, output logic [15:0] present);
    logic [127:0] tile;
    logic [15:0] must;
    logic [15:0] may;
    logic [15:0] needed;
    int rank;
    int base;
    bit zero;
    bit same;
    tile = tiles[index];
    needed = tile[127:112];
    must = tile[111:96];
    may = tile[95:80];
    base = int'(tile[55:32]);
    rank = 0;
    present = '0;
    why = "";
    for (int slot = 0; slot < 16; slot++) begin
      zero = beats[port][3 * slot] == '0 && beats[port][3 * slot + 1] == '0 && beats[port][3 * slot + 2] == '0;
      same = 1'b0;
      if (must[slot] || may[slot]) begin
        same = beats[port][3 * slot] == words[base + 3 * rank] &&
               beats[port][3 * slot + 1] == words[base + 3 * rank + 1] &&
               beats[port][3 * slot + 2] == words[base + 3 * rank + 2];
        rank++;
      end
      if (same) begin
        present[slot] = 1'b1;
      end
      if (must[slot] && !same) begin
        for (int word = 0; word < 3; word++) begin
          if (beats[port][3 * slot + word] != words[base + 3 * (rank - 1) + word]) begin
            why = $sformatf("beat %0d (PRB slot %0d word %0d): expected %032h, seen %032h", 3 * slot + word, slot,
                            word, words[base + 3 * (rank - 1) + word], beats[port][3 * slot + word]);
            break;
          end
        end
        return 1'b0;
      end
      if (may[slot] && !same && !zero) begin
        why = $sformatf("PRB slot %0d holds neither its data nor zeros: beat %0d expected %032h or 0, seen %032h",
                        slot, 3 * slot, words[base + 3 * (rank - 1)], beats[port][3 * slot]);
        return 1'b0;
      end
      if (!must[slot] && !may[slot] && !zero) begin
        for (int word = 0; word < 3; word++) begin
          if (beats[port][3 * slot + word] != '0) begin
            why = $sformatf("beat %0d (PRB slot %0d, not present) expected zero, seen %032h", 3 * slot + word, slot,
                            beats[port][3 * slot + word]);
            break;
          end
        end
        return 1'b0;
      end
    end
    case (tile[79:78])
      2'd0: if (tile_tag[port][19]) begin
        why = "tuser bit 19 is 1 for a tile that completes";
        return 1'b0;
      end
      2'd1: if (!tile_tag[port][19]) begin
        why = "tuser bit 19 is 0 for a tile that expires";
        return 1'b0;
      end
      2'd2: if (tile_tag[port][19] == (present == needed)) begin
        why = $sformatf("tuser bit 19 is %0d with PRBs %04h present of %04h needed", tile_tag[port][19], present,
                        needed);
        return 1'b0;
      end
      default: ;
    endcase
    return 1'b1;
  endfunction

  // allow a second copy of every tile whose last beat left 12 ns or less before now
  function automatic void allow_repeats();
    for (int slot = 0; slot < RECENT_TILES; slot++) begin
      if (recent_index[slot] >= 0 && $realtime - recent_done[slot] <= 12.0) begin
        repeat_allowed[recent_index[slot]] = 1'b1;
      end
    end
  endfunction

  // a second copy must equal the first beat for beat
  function automatic bit tile_repeats(int port);
    int index;
    string why;
    logic [15:0] present;
    index = tag_head[tile_tag[port][18:0]];
    while (index >= 0) begin
      if (consumed[index] && repeat_allowed[index] && seen_tag[index] == tile_tag[port] &&
          tile_matches(port, index, why, present) && present == seen_present[index]) begin
        repeat_allowed[index] = 1'b0;
        repeats++;
        $display("fhr_tb: %0.3f ns: note: port %0d sent tile %0d again after an L1 reset, %s", $realtime, port, index,
                 tag_text(tile_tag[port]));
        return 1'b1;
      end
      index = tag_next[index];
    end
    return 1'b0;
  endfunction

  function automatic void tile_done(int port);
    int index;
    int first;
    string why;
    string first_why;
    logic [15:0] present;
    if (tile_repeats(port)) begin
      return;
    end
    index = tag_head[tile_tag[port][18:0]];
    first = -1;
    while (index >= 0) begin
      if (!consumed[index]) begin
        if (tile_matches(port, index, why, present)) begin
          break;
        end
        if (first < 0) begin
          first = index;
          first_why = why;
        end
      end
      index = tag_next[index];
    end
    tiles_seen++;
    if (tile_tag[port][18:0] == LARGEST_TAG) begin
      largest_seen[port] = 1'b1;
    end
    if (index < 0) begin
      if (first < 0) begin
        logic [15:0] filled;
        for (int slot = 0; slot < 16; slot++) begin
          filled[slot] = beats[port][3 * slot] != '0 || beats[port][3 * slot + 1] != '0 || beats[port][3 * slot + 2] != '0;
        end
        fail($sformatf("port %0d sent a tile that no model outcome has, %s, PRB slots %04h not zero", port,
                       tag_text(tile_tag[port]), filled));
      end else begin
        fail($sformatf("port %0d, %s, expected tile %0d: %s", port, tag_text(tile_tag[port]), first, first_why));
      end
      return;
    end
    consumed[index] = 1'b1;
    seen_present[index] = present;
    seen_tag[index] = tile_tag[port];
    recent_index[recent_head] = index;
    recent_done[recent_head] = $realtime + 0.001;
    recent_head = (recent_head + 1) % RECENT_TILES;
    seen_prbs += $countones(present);
    seen_total_prbs += $countones(present);
    if (tile_tag[port][19]) begin
      seen_expired++;
    end else begin
      seen_complete++;
    end
    if (measuring) begin
      if (!measure_started && seen_total_prbs - measure_base >= measure_from) begin
        measure_started = 1'b1;
        measure_start_ns = $realtime;
        measure_start_prbs = seen_total_prbs;
      end
      if (!measure_done && seen_total_prbs - measure_base >= measure_to) begin
        measure_done = 1'b1;
        measure_stop_ns = $realtime;
        measure_stop_prbs = seen_total_prbs;
      end
    end
  endfunction

  task automatic l1_sink(int port);
    bit taken;
    beat_count[port] = 0;
    l1_tready[port] = 1'b0;
    largest_seen[port] = 1'b0;
    forever begin
      @(l1_pre);
      taken = l1_tvalid[port] && l1_tready[port];
      if (!rst_l1_n || !rst_core_n) begin
        if (judged && l1_tvalid[port] &&
            ((!rst_l1_n && l1_edges[0] >= l1_window) || (!rst_core_n && l1_edges[1] >= l1_window))) begin
          fail($sformatf("l1_%0d_tvalid is high %0d clk_l1 edges after %s fell", port,
                         !rst_l1_n ? l1_edges[0] + 1 : l1_edges[1] + 1, !rst_l1_n ? "rst_l1_n" : "rst_core_n"));
        end
        beat_count[port] = 0;
        taken = 1'b0;
      end
      if (taken) begin
        l1_phase_beats++;
        last_beat_ns = $realtime;
        if (beat_count[port] == 0) begin
          tile_tag[port] = l1_tuser[port];
          first_beat_ns[port] = $realtime + 0.001;
        end else if (l1_tuser[port] != tile_tag[port]) begin
          fail($sformatf("port %0d beat %0d: tuser changed from %05h to %05h within a tile", port, beat_count[port],
                         tile_tag[port], l1_tuser[port]));
        end
        if (l1_tlast[port] != (beat_count[port] == 47)) begin
          fail($sformatf("port %0d beat %0d of %s: tlast is %0d", port, beat_count[port], tag_text(tile_tag[port]),
                         l1_tlast[port]));
        end
        beats[port][beat_count[port]] = l1_tdata[port];
        beat_count[port]++;
        if (beat_count[port] == 48) begin
          beat_count[port] = 0;
          if (trace) begin
            $display("fhr_tb: port %0d: %s, beats from %0.3f to %0.3f ns", port, tag_text(tile_tag[port]),
                     first_beat_ns[port], $realtime + 0.001);
          end
          tile_done(port);
        end
      end
      @(negedge clk_l1);
      case (ready_mode[port])
        0: l1_tready[port] = 1'b0;
        2: l1_tready[port] = ($urandom % 256) < ready_chance;
        default: l1_tready[port] = 1'b1;
      endcase
    end
  endtask

  initial begin
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    for (int port = 0; port < 2; port++) begin
      automatic int number = port;
      fork
        l1_sink(number);
      join_none
    end
  end

  // AXI4-Lite master on clk_cfg_out: drive 150 ps after the rising edge, sample 100 ps before the next
  task automatic cfg_edge();
    @(posedge clk_cfg_out);
    #0.15;
  endtask

  task automatic cfg_sample();
    #(cfg_ns - 0.25);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int variant, output logic [1:0] response, output bit done);
    bit address_done;
    bit data_done;
    int cycle;
    int response_cycle;
    address_done = 1'b0;
    data_done = 1'b0;
    done = 1'b0;
    response = 2'b11;
    cycle = 0;
    response_cycle = -1;
    cfg_edge();
    while (!done) begin
      cfg_awaddr = address;
      cfg_wdata = data;
      cfg_wstrb = strobe;
      cfg_awvalid = !address_done && (variant != 2 || cycle >= 3);
      cfg_wvalid = !data_done && (variant != 1 || cycle >= 3);
      cfg_bready = variant != 3 || (response_cycle >= 0 && cycle >= response_cycle + 5);
      cfg_sample();
      if (!rst_cfg_n) begin
        break;
      end
      if (cfg_awvalid && cfg_awready) begin
        address_done = 1'b1;
      end
      if (cfg_wvalid && cfg_wready) begin
        data_done = 1'b1;
      end
      if (cfg_bvalid && response_cycle < 0) begin
        response_cycle = cycle;
        if (!(address_done && data_done)) begin
          fail($sformatf("write to %03h: bvalid before both address and data were taken", address));
        end
      end
      if (cfg_bvalid && cfg_bready) begin
        response = cfg_bresp;
        done = 1'b1;
      end
      cfg_edge();
      cycle++;
      if (cycle > 400) begin
        fail($sformatf("write to %03h: no response in 400 cycles", address));
        break;
      end
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, input int variant, output logic [31:0] data,
                          output logic [1:0] response, output bit done);
    bit address_done;
    int cycle;
    int data_cycle;
    logic [31:0] held;
    address_done = 1'b0;
    done = 1'b0;
    cycle = 0;
    data_cycle = -1;
    data = '0;
    response = 2'b11;
    cfg_edge();
    while (!done) begin
      cfg_araddr = address;
      cfg_arvalid = !address_done;
      cfg_rready = variant != 3 || (data_cycle >= 0 && cycle >= data_cycle + 4);
      cfg_sample();
      if (!rst_cfg_n) begin
        break;
      end
      if (cfg_arvalid && cfg_arready) begin
        address_done = 1'b1;
      end
      if (cfg_rvalid && data_cycle < 0) begin
        data_cycle = cycle;
        held = cfg_rdata;
      end else if (cfg_rvalid && cfg_rdata != held) begin
        fail($sformatf("read of %03h: rdata changed while rvalid waited for rready", address));
      end
      if (cfg_rvalid && cfg_rready) begin
        data = cfg_rdata;
        response = cfg_rresp;
        done = 1'b1;
      end
      cfg_edge();
      cycle++;
      if (cycle > 400) begin
        fail($sformatf("read of %03h: no response in 400 cycles", address));
        break;
      end
    end
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
  endtask

  // write and read one register in the same cycle
  task automatic axi_write_read(input logic [11:0] address, input logic [31:0] data, input logic [31:0] old_value);
    bit write_done;
    bit read_done;
    bit address_done;
    bit data_done;
    bit read_address_done;
    int write_edge;
    int read_edge;
    int cycle;
    logic [31:0] value;
    write_done = 1'b0;
    read_done = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    read_address_done = 1'b0;
    write_edge = -1;
    read_edge = -1;
    cycle = 0;
    cfg_edge();
    while (!(write_done && read_done)) begin
      cfg_awaddr = address;
      cfg_araddr = address;
      cfg_wdata = data;
      cfg_wstrb = 4'hF;
      cfg_awvalid = !address_done;
      cfg_wvalid = !data_done;
      cfg_arvalid = !read_address_done;
      cfg_bready = 1'b1;
      cfg_rready = 1'b1;
      cfg_sample();
      if (cfg_awvalid && cfg_awready) begin
        address_done = 1'b1;
      end
      if (cfg_wvalid && cfg_wready) begin
        data_done = 1'b1;
      end
      if (address_done && data_done && write_edge < 0) begin
        write_edge = cycle;
      end
      if (cfg_arvalid && cfg_arready) begin
        read_address_done = 1'b1;
        read_edge = cycle;
      end
      if (cfg_bvalid && !write_done) begin
        write_done = 1'b1;
      end
      if (cfg_rvalid && !read_done) begin
        read_done = 1'b1;
        value = cfg_rdata;
      end
      cfg_edge();
      cycle++;
      if (cycle > 400) begin
        fail($sformatf("write and read of %03h: no response in 400 cycles", address));
        break;
      end
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
    if (write_edge == read_edge && value != old_value) begin
      fail($sformatf("write and read of %03h in one cycle: read %08h, expected the old value %08h", address, value,
                     old_value));
    end else if (write_edge != read_edge) begin
      $display("fhr_tb: note: write and read of %03h were taken in cycles %0d and %0d, read %08h", address,
               write_edge, read_edge, value);
    end
  endtask

  // readies stay low while the configuration reset is asserted
  initial begin
    forever begin
      @(posedge clk_cfg_out);
      #(cfg_ns - 0.1);
      if (judged && !rst_cfg_n && (cfg_awready || cfg_wready || cfg_arready) && cfg_edges >= cfg_window) begin
        fail($sformatf("cfg_awready, cfg_wready or cfg_arready is high %0d clk_cfg_out edges after rst_cfg_n fell",
                       cfg_edges + 1));
      end
    end
  end

  // resets
  task automatic reset_domains(input logic [3:0] domains, input int lengths [4]);
    wait (!edge_near);
    if (domains[0]) begin
      rst_mac_n = 1'b0;
      mac_reset_at = $realtime;
      mac_edges[0] = 0;
    end
    if (domains[1]) begin
      rst_core_n = 1'b0;
      core_reset_at = $realtime;
      mac_edges[1] = 0;
      l1_edges[1] = 0;
      seen_prbs = 0;
      seen_complete = 0;
      seen_expired = 0;
    end
    if (domains[2]) begin
      rst_l1_n = 1'b0;
      l1_reset_at = $realtime;
      l1_edges[0] = 0;
      allow_repeats();
    end
    if (domains[3]) begin
      rst_cfg_n = 1'b0;
      cfg_reset_at = $realtime;
      cfg_edges = 0;
    end
    for (int step = 0; step < 4; step++) begin
      automatic int domain = step;
      if (domains[domain]) begin
        fork
          begin
            #(lengths[domain] / 1000.0);
            wait (!edge_near);
            case (domain)
              0: rst_mac_n = 1'b1;
              1: rst_core_n = 1'b1;
              2: rst_l1_n = 1'b1;
              default: rst_cfg_n = 1'b1;
            endcase
          end
        join_none
      end
    end
    // in capture mode the core and L1 registers reset only on the bursts' pulses
    while (test_mode && !((!domains[0] || rst_mac_n) && (!domains[1] || rst_core_n) && (!domains[2] || rst_l1_n) &&
                          (!domains[3] || rst_cfg_n))) begin
      capture_bursts(1);
    end
    wait ((!domains[0] || rst_mac_n) && (!domains[1] || rst_core_n) && (!domains[2] || rst_l1_n) &&
          (!domains[3] || rst_cfg_n));
  endtask

  task automatic reset_command(logic [127:0] command);
    string names;
    int lengths [4];
    int kind;
    int argument;
    real start;
    lengths[0] = int'(command[63:48]);
    lengths[1] = int'(command[47:32]);
    lengths[2] = int'(command[31:16]);
    lengths[3] = int'(command[15:0]);
    kind = int'(command[95:92]);
    argument = int'(command[91:64]);
    start = $realtime;
    case (kind)
      1: begin
        while (link_phase_beats[argument >> 24] < (argument & 32'hFFFF) && $realtime - start < 100000.0) begin
          @(posedge link_clock);
        end
      end
      2: begin
        while (l1_phase_beats < argument && $realtime - start < 100000.0) begin
          @(posedge clk_l1);
        end
      end
      3: begin
        repeat (argument + 1) @(posedge clk_cfg_out);
      end
      default: ;
    endcase
    if ($realtime - start >= 100000.0) begin
      fail($sformatf("reset trigger %0d (%0d) never came", kind, argument));
    end
    #(real'(command[119:100]) / 1000.0);
    names = "";
    if (command[96]) names = {names, " mac"};
    if (command[97]) names = {names, " core"};
    if (command[98]) names = {names, " l1"};
    if (command[99]) names = {names, " cfg"};
    $display("fhr_tb: %0.3f ns: reset%s, port 0 at beat %0d of %05h, port 1 at beat %0d of %05h", $realtime, names,
             beat_count[0], tile_tag[0], beat_count[1], tile_tag[1]);
    reset_domains(command[99:96], lengths);
  endtask

  // compare the counters with the model
  task automatic check_counters(int checkpoint);
    logic [31:0] values [CHECK_LINES];
    logic [127:0] line;
    logic [1:0] response;
    bit done;
    longint seen;
    longint expected;
    int partner;
    for (int index = 0; index < CHECK_LINES; index++) begin
      axi_read(index == CHECK_LINES - 1 ? 12'h300 : 12'(12'h200 + 4 * index), 0, values[index], response, done);
      if (!done || response != 2'b00) begin
        fail($sformatf("read of %s: response %0d", counter_name(index), response));
      end
    end
    for (int index = 0; index < CHECK_LINES; index++) begin
      line = checks[checkpoint * CHECK_LINES + index];
      if (line[3]) begin
        continue;
      end
      if (values[index] < line[95:64] || values[index] > line[63:32]) begin
        if (line[95:64] == line[63:32]) begin
          fail($sformatf("checkpoint %0d: %s is %0d, expected %0d", checkpoint, counter_name(index), values[index],
                         line[95:64]));
        end else begin
          fail($sformatf("checkpoint %0d: %s is %0d, expected %0d to %0d", checkpoint, counter_name(index),
                         values[index], line[95:64], line[63:32]));
        end
      end
      if (line[1:0] != 0 || line[7:4] != 0) begin
        case (line[1:0])
          2'd1: seen = seen_prbs;
          2'd2: seen = seen_complete;
          2'd3: seen = seen_expired;
          default: seen = 0;
        endcase
        expected = longint'(line[127:96]) + (line[2] ? -seen : seen);
        partner = int'(line[7:4]);
        if (partner != 0) begin
          expected -= longint'(values[partner - 1]);
        end
        if (longint'(values[index]) != expected) begin
          fail($sformatf("checkpoint %0d: %s is %0d, expected %0d from %s", checkpoint, counter_name(index),
                         values[index], expected, partner != 0 ? counter_name(partner - 1) : "what L1 showed"));
        end
      end
    end
    $display("fhr_tb: checkpoint %0d: complete %0d, expired %0d, PRBs %0d, late %0d, duplicate %0d, mismatch %0d, status %0d",
             checkpoint, values[8], values[9], values[10], values[6], values[5], values[12], values[13]);
  endtask

  // look up one key through SECTION_QUERY and poll SECTION_RESULT until its lookup is done
  task automatic section_query(logic [127:0] command);
    logic [21:0] key;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    bit either;
    logic [3:0] strobe;
    int polls;
    bit early;
    string what;
    key = command[117:96];
    expected = command[95:64];
    mask = command[63:32];
    either = command[0];
    strobe = command[7:4];
    what = $sformatf("query of eAxC %0d, section %03h, slot tag %0d", key[5:0], key[17:6], key[21:18]);
    if (strobe != 4'hF) begin
      what = $sformatf("%s with byte strobes %b", what, strobe);
    end
    axi_write(12'h030, {10'h0, key}, strobe, 0, response, done);
    if (!done || response != 2'b00) begin
      fail($sformatf("%s: the write of SECTION_QUERY answered %0d", what, response));
      return;
    end
    queries++;
    early = 1'b0;
    for (polls = 1; polls <= QUERY_POLLS; polls++) begin
      axi_read(12'h034, 0, value, response, done);
      if (!done || response != 2'b00) begin
        fail($sformatf("%s: the read of SECTION_RESULT answered %0d", what, response));
        return;
      end
      if (value[31]) begin
        break;
      end
      if (value != '0 && !early) begin
        fail($sformatf("%s: SECTION_RESULT is %08h before its lookup is done, expected 0", what, value));
        early = 1'b1;
      end
    end
    if (!value[31]) begin
      fail($sformatf("%s: not done after %0d reads of SECTION_RESULT", what, QUERY_POLLS));
      return;
    end
    if (value[30]) begin
      queries_found++;
    end
    if (trace_queries) begin
      $display("fhr_tb: %0.3f ns: %s: %08h after %0d reads", $realtime, what, value, polls);
    end
    if (either && value == 32'h8000_0000) begin
      return;
    end
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: SECTION_RESULT is %08h, expected %08h%s", what, value & mask, expected & mask,
                     either ? " or 80000000" : ""));
    end
  endtask

  // Responses waiting at a reset: RVALID and BVALID must be low at every clk_cfg_out edge after
  // the window that the readies have once the reset falls (high at edges 1 to 3, as sampled at
  // the edge), and a response may never come without its request (AMBA AXI and ACE Protocol
  // Specification, A3.1.2).
  bit response_watch = 1'b0;
  bit response_released = 1'b0;
  bit response_failed = 1'b0;
  int response_edges = 0;
  int response_after = 0;
  string response_what = "";
  logic pre_rvalid = 1'b0;
  logic pre_bvalid = 1'b0;

  always @(core_pre) begin
    pre_rvalid = cfg_rvalid;
    pre_bvalid = cfg_bvalid;
  end

  always @(posedge clk_cfg_out) begin
    if (response_watch) begin
      if (response_released) begin
        response_after++;
      end else begin
        response_edges++;
      end
      if (!response_failed && (pre_rvalid || pre_bvalid) && (response_released || response_edges > cfg_window)) begin
        response_failed = 1'b1;
        if (response_released) begin
          fail($sformatf("%s: cfg_%s is 1 at clk_cfg_out rising edge %0d after the reset was released, with no request outstanding",
                         response_what, pre_rvalid ? "rvalid" : "bvalid", response_after));
        end else begin
          fail($sformatf("%s: cfg_%s is still 1 at clk_cfg_out rising edge %0d after the reset pins fell, past the window of %0d",
                         response_what, pre_rvalid ? "rvalid" : "bvalid", response_edges, cfg_window));
        end
      end
    end
  end

  // leave a read of VERSION or a write of TILE_AGE unanswered, then reset the domains
  task automatic response_reset(bit write, logic [3:0] domains, int length_ps);
    int lengths [4];
    int cycle;
    bit address_done;
    bit data_done;
    bit waiting;
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    string request;
    string resets;
    request = write ? "write of TILE_AGE with cfg_bready" : "read of VERSION with cfg_rready";
    resets = domains[1] ? "rst_core_n and rst_cfg_n" : "rst_cfg_n alone";
    response_what = $sformatf("%s held low, then %s for %0d ns", request, resets, length_ps / 1000);
    $display("fhr_tb: %0.3f ns: %s", $realtime, response_what);
    for (int domain = 0; domain < 4; domain++) begin
      lengths[domain] = length_ps;
    end

    // the request, with its response left waiting
    address_done = 1'b0;
    data_done = !write;
    waiting = 1'b0;
    cfg_edge();
    for (cycle = 0; cycle < 40 && !waiting; cycle++) begin
      cfg_awaddr = 12'h010;
      cfg_wdata = 32'd5;
      cfg_wstrb = 4'hF;
      cfg_araddr = 12'h000;
      cfg_awvalid = write && !address_done;
      cfg_wvalid = write && !data_done;
      cfg_arvalid = !write && !address_done;
      cfg_bready = 1'b0;
      cfg_rready = 1'b0;
      cfg_sample();
      if ((cfg_awvalid && cfg_awready) || (cfg_arvalid && cfg_arready)) begin
        address_done = 1'b1;
      end
      if (cfg_wvalid && cfg_wready) begin
        data_done = 1'b1;
      end
      waiting = write ? cfg_bvalid : cfg_rvalid;
      cfg_edge();
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    if (!waiting) begin
      fail($sformatf("%s: no response in 40 cycles", response_what));
      return;
    end
    repeat (3) cfg_edge();

    // both pins fall at once and rise at once, the ready rising with them
    response_edges = 0;
    response_after = 0;
    response_released = 1'b0;
    response_failed = 1'b0;
    response_watch = 1'b1;
    fork
      reset_domains(domains, lengths);
    join_none
    #0.01;
    wait ((!domains[1] || rst_core_n) && (!domains[3] || rst_cfg_n));
    response_released = 1'b1;
    cfg_rready = 1'b1;
    cfg_bready = 1'b1;
    $display("fhr_tb: %0.3f ns: released after %0d clk_cfg_out edges", $realtime, response_edges);
    for (cycle = 0; cycle < 2000 && response_after < 24; cycle++) begin
      @(posedge clk_core);
    end
    if (response_after < 24) begin
      fail($sformatf("%s: clk_cfg_out gave %0d edges in 2000 core cycles after the release", response_what,
                     response_after));
    end
    response_watch = 1'b0;
    cfg_rready = 1'b0;
    cfg_bready = 1'b0;

    // the port answers again, with the registers at their reset values
    axi_read(12'h000, 0, value, response, done);
    if (!done || response != 2'b00 || value != 32'h46480100) begin
      fail($sformatf("%s: VERSION read afterwards gave %08h, response %0d", response_what, value, response));
    end
    if (write && domains[3]) begin
      axi_read(12'h010, 0, value, response, done);
      if (!done || response != 2'b00 || value != 32'd14) begin
        fail($sformatf("%s: TILE_AGE read afterwards gave %08h, response %0d, expected its reset value 14",
                       response_what, value, response));
      end
    end
  endtask

  // Power-up from a forced state. With the divider's synchronizer at 1, clk_cfg_out is held from
  // the first edge, so no clk_cfg_out edge clears the slave before rst_cfg_n rises. RVALID and
  // BVALID must still be low during the reset (AMBA AXI and ACE Protocol Specification, A3.1.2),
  // and no handshake may be high at the first clk_cfg_out edges after the release.
  localparam int POWERUP_READY_EDGES = 3;
  localparam int POWERUP_EDGES = 24;
  bit powerup_watch = 1'b0;
  real powerup_at = 0.0;
  real powerup_restart_at = 0.0;
  int powerup_edges = 0;
  int powerup_after = 0;
  logic [4:0] pre_handshakes = '0;
  logic [4:0] reset_failed = '0;
  logic [4:0] edge_failed = '0;
  string powerup_what = "";

  // The forces are applied by fhr_tb_powerup, which is bound in from its own file and left out of
  // the sign-off bench, because that bench also runs on netlists. powerup_force asks for rvalid
  // (bit 0) or bvalid (bit 1), and 0 releases. The module sets powerup_bound at time 0.
  logic [1:0] powerup_force = 2'b00;
  bit powerup_bound = 1'b0;

  // sample the handshakes before each clk_core edge, and check them through the reset
  always @(core_pre) begin
    pre_handshakes = {cfg_rvalid, cfg_arready, cfg_bvalid, cfg_wready, cfg_awready};
    if (powerup_watch && !rst_cfg_n && $realtime - powerup_at > cfg_window * cfg_ns) begin
      for (int index = 0; index < 5; index++) begin
        if (pre_handshakes[index] && !reset_failed[index]) begin
          reset_failed[index] = 1'b1;
          fail($sformatf("%s: %s is 1 %0.1f ns after the resets were asserted, with rst_cfg_n still low",
                         powerup_what, handshake_name(index), $realtime - powerup_at));
        end
      end
    end
  end

  // check the handshakes at every clk_cfg_out edge of the reset and after it
  always @(posedge clk_cfg_out) begin
    if (powerup_watch) begin
      if (rst_cfg_n) begin
        powerup_after++;
        if (powerup_after == 1) begin
          powerup_restart_at = $realtime;
        end
      end else begin
        powerup_edges++;
      end
      for (int index = 0; index < 5; index++) begin
        if (pre_handshakes[index] && !edge_failed[index]) begin
          if (!rst_cfg_n && $realtime - powerup_at > cfg_window * cfg_ns) begin
            edge_failed[index] = 1'b1;
            fail($sformatf("%s: %s is 1 at clk_cfg_out rising edge %0d after the resets were asserted, with rst_cfg_n low",
                           powerup_what, handshake_name(index), powerup_edges));
          end else if (rst_cfg_n && (index == 2 || index == 4)) begin
            edge_failed[index] = 1'b1;
            fail($sformatf("%s: %s is 1 at clk_cfg_out rising edge %0d after rst_cfg_n rose, with no request outstanding",
                           powerup_what, handshake_name(index), powerup_after));
          end else if (rst_cfg_n && powerup_after <= POWERUP_READY_EDGES) begin
            edge_failed[index] = 1'b1;
            fail($sformatf("%s: %s is 1 at clk_cfg_out rising edge %0d after rst_cfg_n rose, within the first %0d",
                           powerup_what, handshake_name(index), powerup_after, POWERUP_READY_EDGES));
          end
        end
      end
    end
  end

  // force the divider's synchronizer and one response register to 1, then power up with every
  // clock running and rst_cfg_n released first
  task automatic cfg_powerup(bit write, bit ready);
    int lengths [4];
    int cycle;
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    string level;
    lengths[0] = 48000;
    lengths[1] = 48000;
    lengths[2] = 16000;
    lengths[3] = 33000;
    level = ready ? "high" : "low";
    powerup_what = $sformatf("power-up with %s at 1, cfg_rready and cfg_bready %s", write ? "bvalid" : "rvalid",
                             level);
    $display("fhr_tb: %0.3f ns: %s", $realtime, powerup_what);
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_rready = ready;
    cfg_bready = ready;

    // Assert the resets with the state forced, and release the forces 1 ps before the next
    // clk_core edge. That edge is then the first that the forced state meets.
    wait (!edge_near);
    powerup_force = write ? 2'b10 : 2'b01;
    powerup_at = $realtime;
    powerup_edges = 0;
    powerup_after = 0;
    reset_failed = '0;
    edge_failed = '0;
    powerup_watch = 1'b1;
    fork
      reset_domains(4'hF, lengths);
    join_none
    @(core_pre);
    powerup_force = 2'b00;
    if (!powerup_bound) begin
      fail($sformatf("%s: module fhr_tb_powerup is absent from this build, so nothing was forced (build tb/fhr_tb_powerup.sv with the bench)",
                     powerup_what));
    end

    // watch clk_cfg_out start again after the release
    wait (rst_cfg_n);
    $display("fhr_tb: %0.3f ns: rst_cfg_n released after %0d clk_cfg_out edges", $realtime, powerup_edges);
    for (cycle = 0; cycle < 2000 && powerup_after < POWERUP_EDGES; cycle++) begin
      @(posedge clk_core);
    end
    if (powerup_after < POWERUP_EDGES) begin
      fail($sformatf("%s: clk_cfg_out gave %0d edges in 2000 core cycles after rst_cfg_n rose", powerup_what,
                     powerup_after));
    end else begin
      $display("fhr_tb: %0.3f ns: clk_cfg_out rose again at %0.3f ns, %0d edges checked after the release",
               $realtime, powerup_restart_at, powerup_after);
    end
    wait (rst_core_n && rst_mac_n && rst_l1_n);
    powerup_watch = 1'b0;
    cfg_rready = 1'b0;
    cfg_bready = 1'b0;

    // read VERSION to see the port answer again
    axi_read(12'h000, 0, value, response, done);
    if (!done || response != 2'b00 || value != 32'h46480100) begin
      fail($sformatf("%s: VERSION read afterwards gave %08h, response %0d", powerup_what, value, response));
    end else begin
      $display("fhr_tb: %0.3f ns: VERSION read %08h", $realtime, value);
    end
  endtask

  // a query written while rst_core_n is asserted, polled once the core runs again
  task automatic reset_query(logic [127:0] command);
    int lengths [4];
    logic [21:0] key;
    logic [31:0] expected;
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    bit early;
    int reads;
    real released;
    real limit;
    string what;
    key = command[117:96];
    expected = command[95:64];
    limit = real'(command[63:32]) * core_ns;
    for (int domain = 0; domain < 4; domain++) begin
      lengths[domain] = int'(command[31:0]);
    end
    what = $sformatf("query of eAxC %0d, section %03h, slot tag %0d written during rst_core_n", key[5:0], key[17:6],
                     key[21:18]);
    fork
      reset_domains(4'b0010, lengths);
    join_none
    #0.01;
    wait (!rst_core_n);
    #20.0;
    axi_write(12'h030, {10'h0, key}, 4'hF, 0, response, done);
    if (!done || response != 2'b00) begin
      fail($sformatf("%s: the write of SECTION_QUERY answered %0d", what, response));
      return;
    end
    if (rst_core_n) begin
      fail($sformatf("%s: the write ended after the reset, so the run does not test it", what));
    end
    queries++;
    wait (rst_core_n);
    released = $realtime;
    early = 1'b0;
    reads = 0;
    value = '0;
    while ($realtime - released < limit) begin
      axi_read(12'h034, 0, value, response, done);
      reads++;
      if (!done || response != 2'b00) begin
        fail($sformatf("%s: the read of SECTION_RESULT answered %0d", what, response));
        return;
      end
      if (value[31]) begin
        break;
      end
      if (value != '0 && !early) begin
        fail($sformatf("%s: SECTION_RESULT is %08h before its lookup is done, expected 0", what, value));
        early = 1'b1;
      end
    end
    if (!value[31]) begin
      fail($sformatf("%s: SECTION_RESULT done is still 0 after %0d reads over %0.0f core cycles from the release",
                     what, reads, limit / core_ns));
      return;
    end
    $display("fhr_tb: %0.3f ns: %s: %08h after %0d reads, %0.0f core cycles from the release", $realtime, what,
             value, reads, ($realtime - released) / core_ns);
    if (value[30]) begin
      queries_found++;
    end
    if (value != expected) begin
      fail($sformatf("%s: SECTION_RESULT is %08h, expected %08h", what, value, expected));
    end
  endtask

  // links held back within frames since the last mark, as a figure of the short-section run
  function automatic void stall_figure(int prbs);
    longint total;
    longint per_link [4];
    total = 0;
    for (int link = 0; link < 4; link++) begin
      per_link[link] = link_stalls[link] - link_stall_mark[link];
      total += per_link[link];
      link_stall_mark[link] = link_stalls[link];
    end
    short_stalls += total;
    short_figures = 1'b1;
    $display("FIGURE rx_stall_cycles_short_%0dprb %0d", prbs, total);
    if (total != 0) begin
      fail($sformatf("sections of %0d PRBs at line rate: rx tready was low with tvalid high for %0d clk_mac cycles within frames (links %0d %0d %0d %0d)",
                     prbs, total, per_link[0], per_link[1], per_link[2], per_link[3]));
    end
  endfunction

  function automatic bit musts_done(int limit);
    for (int index = must_scan; index < limit; index++) begin
      if (tiles[index][77] && !consumed[index]) begin
        must_scan = index;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void report_missing(int limit);
    int shown;
    shown = 0;
    for (int index = 0; index < limit; index++) begin
      if (tiles[index][77] && !consumed[index]) begin
        shown++;
        if (shown <= 5) begin
          fail($sformatf("tile %0d never left, %s", index, tag_text({1'b0, tiles[index][18:0]})));
        end
      end
    end
    if (shown > 5) begin
      fail($sformatf("%0d tiles in all never left", shown));
    end
    if (shown > 0) begin
      $display("fhr_tb: port 0 tvalid %0d tready %0d at beat %0d, port 1 tvalid %0d tready %0d at beat %0d, last beat at %0.0f ns",
               l1_tvalid[0], l1_tready[0], beat_count[0], l1_tvalid[1], l1_tready[1], beat_count[1], last_beat_ns);
    end
  endfunction

  // run the command list
  initial begin
    bit ok;
    bit done;
    logic [127:0] command;
    logic [1:0] response;
    logic [31:0] value;
    real deadline;
    int pointer;
    string label;

    // a diagnosis aid: give every handshake the same number of cycles to fall after a reset
    if ($value$plusargs("reset_grace=%d", rx_window)) begin
      l1_window = rx_window;
      cfg_window = rx_window;
      $display("fhr_tb: note: handshakes may stay up for %0d cycles after a reset is asserted", rx_window);
    end
    trace = $test$plusargs("trace_tiles");
    trace_queries = $test$plusargs("trace_queries");
    mac_edges[0] = 0;
    mac_edges[1] = 0;
    l1_edges[0] = 0;
    l1_edges[1] = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    // another folder of cases, for trials of the generator
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    folder = {folder, "/", test};
    test_mode = test == "capture";
    for (int link = 0; link < 4; link++) begin
      rx_tvalid[link] = 1'b0;
    end
    load_run(ok);
    if (!ok) begin
      $display("fhr_tb: %s: BENCH FAIL", test);
      $display("BENCH FAIL");
      $finish;
    end
    loaded = 1'b1;
    $display("fhr_tb: %s: %0d expected tiles, %0d checkpoints, watchdog %0.0f ns", test, tile_count,
             checkpoint_count, watchdog_ns);

    // a run whose first command sets sym_slot holds that value through the power-up reset
    if (commands[1][127:120] == OP_SLOT && !commands[1][104]) begin
      sym_slot = commands[1][103:96];
    end

    // power up twice from a forced state, the first time from time 0, before any clock edge
    if (test == "reset_cfg_powerup") begin
      cfg_powerup(1'b0, 1'b1);
      cfg_powerup(1'b1, 1'b0);
    end

    // hold every reset at its minimum length for the random-state run, longer otherwise
    #1.0;
    if (test == "reset_all") begin
      int lengths [4];
      lengths[0] = 48000;
      lengths[1] = 48000;
      lengths[2] = 16000;
      lengths[3] = 32000;
      rst_core_n = 1'b0;
      rst_mac_n = 1'b0;
      rst_l1_n = 1'b0;
      rst_cfg_n = 1'b0;
      reset_domains(4'hF, lengths);
    end else if (test_mode) begin
      cfg_ns = scan_ns;
      capture_bursts(8);
      rst_core_n = 1'b1;
      rst_mac_n = 1'b1;
      rst_l1_n = 1'b1;
      rst_cfg_n = 1'b1;
    end else if (test != "reset_cfg_powerup") begin
      #100.0;
      rst_core_n = 1'b1;
      rst_mac_n = 1'b1;
      rst_l1_n = 1'b1;
      rst_cfg_n = 1'b1;
    end
    judged = 1'b1;
    $display("fhr_tb: %s: resets released", test);

    pointer = 1;
    forever begin
      command = commands[pointer];
      pointer++;
      case (command[127:120])
        OP_WAIT_STROBE: begin
          if (strobe_count > int'(command[119:96])) begin
            $display("fhr_tb: note: strobe %0d had passed at the wait for strobe %0d", strobe_count, command[119:96]);
          end
          wait (strobe_count >= int'(command[119:96]));
        end
        OP_WAIT_NS: #(real'(command[95:64]));
        OP_PHASE: begin
          for (int link = 0; link < 4; link++) begin
            link_phase_beats[link] = 0;
          end
          l1_phase_beats = 0;
          phase = int'(command[119:96]);
          for (int link = 0; link < 4; link++) begin
            link_idle[link] = 1'b0;
          end
          @(negedge link_clock);
        end
        OP_WAIT_LINKS: begin
          deadline = $realtime + real'(command[95:64]);
          @(negedge link_clock);
          @(negedge link_clock);
          while (!(link_idle[0] && link_idle[1] && link_idle[2] && link_idle[3]) && $realtime < deadline) begin
            @(negedge link_clock);
          end
          if ($realtime >= deadline) begin
            fail($sformatf("links still busy after %0.0f ns (pointers %0d %0d %0d %0d)", real'(command[95:64]),
                           link_pointer[0], link_pointer[1], link_pointer[2], link_pointer[3]));
          end
        end
        OP_WAIT_MUST: begin
          deadline = $realtime + real'(command[95:64]);
          while (!musts_done(int'(command[119:96])) && $realtime < deadline) begin
            #50.0;
          end
          if ($realtime >= deadline) begin
            report_missing(int'(command[119:96]));
          end
        end
        OP_WRITE, OP_WRITE_BG: begin
          if (command[127:120] == OP_WRITE_BG) begin
            fork
              begin
                logic [1:0] ignored_response;
                bit ignored_done;
                axi_busy = 1'b1;
                axi_write(command[107:96], command[95:64], command[35:32], 0, ignored_response, ignored_done);
                axi_busy = 1'b0;
              end
            join_none
            @(posedge clk_cfg_out);
          end else begin
            wait (!axi_busy);
            axi_write(command[107:96], command[95:64], command[35:32], int'(command[39:36]), response, done);
            if (!done) begin
              fail($sformatf("write of %08h to %03h was not answered", command[95:64], command[107:96]));
            end else if (command[44] && response != command[41:40]) begin
              fail($sformatf("write of %08h to %03h answered %0d, expected %0d", command[95:64], command[107:96],
                             response, command[41:40]));
            end
          end
        end
        OP_READ: begin
          wait (!axi_busy);
          axi_read(command[107:96], int'(command[7:6]), value, response, done);
          if (!done) begin
            fail($sformatf("read of %03h was not answered", command[107:96]));
          end else begin
            if (command[4] && response != command[1:0]) begin
              fail($sformatf("read of %03h answered %0d, expected %0d", command[107:96], response, command[1:0]));
            end
            if ((value & command[63:32]) != (command[95:64] & command[63:32])) begin
              fail($sformatf("read of %03h gave %08h, expected %08h", command[107:96], value & command[63:32],
                             command[95:64] & command[63:32]));
            end
            if (command[5] && value < last_read[command[107:98]]) begin
              fail($sformatf("counter %03h went back from %0d to %0d", command[107:96], last_read[command[107:98]],
                             value));
            end
            last_read[command[107:98]] = value;
          end
        end
        OP_WRITE_READ: begin
          wait (!axi_busy);
          axi_write_read(command[107:96], command[95:64], command[63:32]);
        end
        OP_COUNTERS: begin
          wait (!axi_busy);
          check_counters(int'(command[119:96]));
        end
        OP_L1_READY: begin
          ready_mode[0] = int'(command[99:96]);
          ready_mode[1] = int'(command[103:100]);
          ready_chance = int'(command[95:64]);
        end
        OP_RESET: reset_command(command);
        OP_MEASURE: begin
          measuring = 1'b1;
          measure_base = seen_total_prbs;
          measure_from = longint'(command[119:96]);
          measure_to = longint'(command[95:64]);
        end
        OP_STROBE_LT: begin
          if (strobe_count >= int'(command[119:96])) begin
            fail($sformatf("the step ran into strobe %0d, which the case needs to come later", command[119:96]));
          end
        end
        OP_MAC_PERIOD: mac_ns = real'(command[119:96]) / 1000.0;
        OP_L1_PERIOD: l1_ns = real'(command[119:96]) / 10000.0;
        OP_BURSTS: capture_bursts(int'(command[119:96]));
        OP_LOG: begin
          label = "";
          for (int index = 14; index >= 0; index--) begin
            label = $sformatf("%s%c", label, command[8 * index +: 8]);
          end
          $display("fhr_tb: %s: %0.0f ns: %s", test, $realtime, label);
        end
        OP_STROBES: begin
          strobe_epoch++;
          strobe_count = int'(command[95:64]);
          strobe_first = strobe_count;
          strobe_origin = $realtime;
          slot_base = int'(sym_slot) - strobe_count / 14 + 256;
          strobe_period = int'(command[119:96]);
        end
        OP_STALLS: begin
          if (command[96]) begin
            stall_mark = stall_cycles;
          end else if (stall_cycles != stall_mark) begin
            fail($sformatf("the links were held back for %0d cycles", stall_cycles - stall_mark));
          end
        end
        OP_WAIT_QUIET: begin
          deadline = $realtime + 200000.0;
          while (($realtime - last_beat_ns < real'(command[95:64]) || beat_count[0] != 0 || beat_count[1] != 0) &&
                 $realtime < deadline) begin
            #20.0;
          end
        end
        OP_MAX_TAGS: begin
          for (int port = 0; port < 2; port++) begin
            if (!largest_seen[port]) begin
              $display("fhr_tb: note: port %0d never carried the largest tag; the port of a tile is free", port);
            end
          end
        end
        OP_QUERY: begin
          wait (!axi_busy);
          section_query(command);
        end
        OP_CFG_RESPONSE: begin
          wait (!axi_busy);
          response_reset(command[96], command[67:64], int'(command[63:32]));
        end
        OP_LINK_HOLD: begin
          for (int link = 0; link < 4; link++) begin
            hold_through_reset[link] = command[96 + link];
          end
        end
        OP_SLOT: begin
          if (command[104]) begin
            @(negedge clk_core);
            sym_strobe = 1'b1;
            sym_slot = command[103:96];
            @(negedge clk_core);
            sym_strobe = 1'b0;
          end else if (pointer != 2) begin
            fail("sym_slot may change without a strobe only before the power-up reset");
          end
        end
        OP_RESET_QUERY: begin
          wait (!axi_busy);
          reset_query(command);
        end
        OP_STALL_FIGURE: begin
          if (command[96]) begin
            for (int link = 0; link < 4; link++) begin
              link_stall_mark[link] = link_stalls[link];
            end
          end else begin
            stall_figure(int'(command[95:64]));
          end
        end
        OP_END: break;
        default: fail($sformatf("unknown command %02h", command[127:120]));
      endcase
    end

    // final checks
    report_missing(tile_count);
    $display("fhr_tb: %s: %0d tiles seen, %0d sent again after an L1 reset, %0d PRBs, %0d link stall cycles, %0d errors",
             test, tiles_seen, repeats, seen_total_prbs, stall_cycles, errors);
    $display("fhr_tb: %s: link stall cycles %0d %0d %0d %0d, longest %0d %0d %0d %0d", test, link_stalls[0],
             link_stalls[1], link_stalls[2], link_stalls[3], longest_stall[0], longest_stall[1], longest_stall[2],
             longest_stall[3]);
    if (queries > 0) begin
      $display("fhr_tb: %s: %0d section queries, %0d found", test, queries, queries_found);
    end
    if (test == "workload") begin
      $display("FIGURE rx_stall_cycles %0d", stall_cycles);
    end
    if (short_figures) begin
      $display("FIGURE rx_stall_cycles_short %0d", short_stalls);
    end
    if (test == "capacity") begin
      if (measure_done) begin
        $display("FIGURE prb_per_cycle %0.3f", real'(measure_stop_prbs - measure_start_prbs) /
                 ((measure_stop_ns - measure_start_ns) / core_ns));
      end else begin
        fail("the throughput window never closed");
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    wait (loaded);
    #(watchdog_ns);
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    $display("fhr_tb: %s: %0d tiles seen, stopped by the watchdog", test, tiles_seen);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
