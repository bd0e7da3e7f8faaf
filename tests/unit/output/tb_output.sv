// Drain and L1 output testbench

`timescale 1ps/1ps

module tb_output;
  import fhr_pkg::*;

  localparam int LANES = 3;

  logic clk_core = 1'b0;
  logic clk_l1 = 1'b0;
  logic rst_core = 1'b1;
  logic rst_l1 = 1'b1;
  logic run_core = 1'b0;
  logic clear_core = 1'b1;
  logic run_l1 = 1'b0;
  logic clear_l1 = 1'b1;

  always #370 clk_core = ~clk_core;
  always #417 clk_l1 = ~clk_l1;

  // grid writers
  logic [LANES-1:0]           wr_valid = '0;
  grid_wr_t                   wr [LANES];
  logic [LANES-1:0]           wr_grant;
  logic [GROUPS-1:0]          ack_valid;
  logic [GROUPS-1:0][7:0]     ack_tile;
  logic [L1_PORTS-1:0]        rd_valid;
  grid_addr_t                 rd_addr [L1_PORTS];
  logic [L1_PORTS-1:0]        rd_grant;
  logic [L1_PORTS-1:0]        rd_data_valid;
  logic [L1_PORTS-1:0][127:0] rd_data;

  fhr_grid #(
    .LANES(LANES)
  ) u_grid (
    .clk           (clk_core),
    .rst           (rst_core),
    .wr_valid      (wr_valid),
    .wr            (wr),
    .wr_grant      (wr_grant),
    .ack_valid     (ack_valid),
    .ack_tile      (ack_tile),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_grant      (rd_grant),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  // drain
  logic                              q_valid = 1'b0;
  drain_tile_t                       q_tile;
  logic                              q_ready;
  logic [L1_PORTS-1:0]               free_valid;
  logic [L1_PORTS-1:0][7:0]          free_tile;
  logic [L1_PORTS-1:0]               out_valid;
  logic [L1_PORTS-1:0][127:0]        out_data;
  logic [L1_PORTS-1:0]               out_last;
  logic [L1_PORTS-1:0][5:0]          out_free;
  logic [L1_PORTS-1:0]               tag_valid;
  logic [L1_PORTS-1:0][TAG_BITS-1:0] tag;
  logic [L1_PORTS-1:0]               tag_ready;
  logic [L1_PORTS-1:0]               tile_done;

  fhr_drain u_drain (
    .clk           (clk_core),
    .rst           (rst_core),
    .l1_run        (run_core),
    .q_valid       (q_valid),
    .q_tile        (q_tile),
    .q_ready       (q_ready),
    .free_valid    (free_valid),
    .free_tile     (free_tile),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_grant      (rd_grant),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_free      (out_free),
    .tag_valid     (tag_valid),
    .tag           (tag),
    .tag_ready     (tag_ready),
    .tile_done     (tile_done)
  );

  // L1 ports
  logic [L1_PORTS-1:0][127:0]        l1_tdata;
  logic [L1_PORTS-1:0][TAG_BITS-1:0] l1_tuser;
  logic [L1_PORTS-1:0]               l1_tlast;
  logic [L1_PORTS-1:0]               l1_tvalid;
  logic [L1_PORTS-1:0]               l1_tready = '0;

  for (genvar p = 0; p < L1_PORTS; p++) begin : g_l1
    fhr_l1_out u_l1_out (
      .clk_core     (clk_core),
      .rst_core     (rst_core),
      .clk_l1       (clk_l1),
      .rst_l1       (rst_l1),
      .x_run_core   (run_core),
      .x_clear_core (clear_core),
      .x_run_l1     (run_l1),
      .x_clear_l1   (clear_l1),
      .wr_valid     (out_valid[p]),
      .wr_data      (out_data[p]),
      .wr_last      (out_last[p]),
      .wr_free      (out_free[p]),
      .tag_valid    (tag_valid[p]),
      .tag          (tag[p]),
      .tag_ready    (tag_ready[p]),
      .tile_done    (tile_done[p]),
      .l1_tdata     (l1_tdata[p]),
      .l1_tuser     (l1_tuser[p]),
      .l1_tlast     (l1_tlast[p]),
      .l1_tvalid    (l1_tvalid[p]),
      .l1_tready    (l1_tready[p])
    );
  end

  int errors = 0;

  // grid contents: every word holds a pattern of its tile and beat
  function automatic logic [127:0] word_of(int tile, int beat);
    return {16'(tile), 16'(beat), 32'(tile * 48 + beat) ^ 32'h5a5a_3c3c, ~32'(beat << 8 | tile),
            32'hc0de_0000 | 32'(tile)};
  endfunction

  function automatic grid_addr_t address_of(int tile, int beat);
    grid_addr_t a;
    int         grid_word;
    grid_word = 48 * tile + beat;
    a.group = 4'(grid_word % 9);
    a.macro = 2'((grid_word / 9) % 4);
    a.row = 8'(grid_word / 36);
    return a;
  endfunction

  // writers hold a word until granted; rewrites keep the contents and load the macros
  int  write_next = 0;
  bit  write_fill = 1'b1;
  int  write_chance = 0;
  logic [LANES-1:0] wr_taken = '0;

  always @(posedge clk_core) begin
    wr_taken <= wr_valid & wr_grant;
  end

  always @(negedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (!wr_valid[l] || wr_taken[l]) begin
        int tile;
        int beat;
        wr_valid[l] <= 1'b0;
        if (write_fill && write_next < 192 * 48) begin
          tile = write_next / 48;
          beat = write_next % 48;
          write_next++;
          wr_valid[l] <= 1'b1;
        end else begin
          tile = int'($urandom_range(191));
          beat = int'($urandom_range(47));
          wr_valid[l] <= !write_fill && int'($urandom_range(99)) < write_chance;
        end
        wr[l].data <= word_of(tile, beat);
        wr[l].addr <= address_of(tile, beat);
        wr[l].tile <= 8'(tile);
      end
    end
  end

  // tiles offered to the drain; a tile number is reused once freed
  drain_tile_t offered [$];
  drain_tile_t by_tag [int];
  bit          tile_out [192];
  int          tag_of_tile [192];
  realtime     delivered [int];
  realtime     l1_reset_time = -1.0e9;
  int          next_tag = 0;
  int          queued = 0;
  int          freed = 0;
  int          full_tiles = 0;

  function automatic void offer(int tile, logic [15:0] present);
    drain_tile_t d;
    d.tile = 8'(tile);
    // unique tag, fields at their maximum every 16 tiles
    d.tag = (next_tag % 16 == 15) ? {1'b1, 4'hf, 6'h3f, 4'd13, 5'(next_tag)} : 20'(next_tag);
    d.tag[4:0] = 5'(next_tag);
    d.tag[19:5] = 15'(next_tag >> 5) | ((next_tag % 16 == 15) ? 15'h7fe0 : 15'h0);
    d.present = present;
    next_tag++;
    offered.push_back(d);
    by_tag[int'(d.tag)] = d;
    tile_out[tile] = 1'b1;
    tag_of_tile[tile] = int'(d.tag);
    queued++;
  endfunction

  // keep the queue topped up with full tiles
  bit feeding = 1'b0;
  int feed_tile = 0;

  always @(negedge clk_core) begin
    if (feeding && offered.size() < 2) begin
      while (tile_out[feed_tile]) begin
        feed_tile = (feed_tile + 1) % 192;
      end
      offer(feed_tile, 16'hffff);
    end
  end

  always @(negedge clk_core) begin
    q_valid <= offered.size() > 0;
    q_tile <= offered.size() > 0 ? offered[0] : '0;
  end

  always @(posedge clk_core) begin
    if (!rst_core && q_valid && q_ready) begin
      void'(offered.pop_front());
    end
    for (int p = 0; p < L1_PORTS; p++) begin
      if (!rst_core && free_valid[p]) begin
        if (!tile_out[free_tile[p]]) begin
          $display("FAIL tile %0d freed but not out", free_tile[p]);
          errors++;
        end else if (!delivered.exists(tag_of_tile[free_tile[p]])) begin
          $display("FAIL tile %0d freed before its last beat left", free_tile[p]);
          errors++;
        end
        tile_out[free_tile[p]] = 1'b0;
        freed++;
      end
    end
  end

  // L1 sinks: check every beat, keep whole tiles
  int  beat_count [L1_PORTS];
  int  tile_tag [L1_PORTS];
  int  ready_chance = 100;
  int  beats [L1_PORTS];
  int  valid_cycles [L1_PORTS];
  bit  counting = 1'b0;
  int  partial_tiles = 0;

  always @(negedge clk_l1) begin
    for (int p = 0; p < L1_PORTS; p++) begin
      l1_tready[p] <= int'($urandom_range(99)) < ready_chance;
    end
  end

  always @(posedge clk_l1) begin
    for (int p = 0; p < L1_PORTS; p++) begin
      if (counting) begin
        valid_cycles[p] += l1_tvalid[p] ? 1 : 0;
      end
      if (l1_tvalid[p] && l1_tready[p]) begin
        drain_tile_t d;
        logic [127:0] expect_word;
        int           b;
        if (counting) begin
          beats[p]++;
        end
        b = beat_count[p];
        if (b == 0) begin
          tile_tag[p] = int'(l1_tuser[p]);
        end
        if (!by_tag.exists(int'(l1_tuser[p])) || int'(l1_tuser[p]) != tile_tag[p]) begin
          $display("FAIL port %0d beat %0d: tag %h unknown or changed", p, b, l1_tuser[p]);
          errors++;
        end else begin
          d = by_tag[int'(l1_tuser[p])];
          expect_word = d.present[b / 3] ? word_of(int'(d.tile), b) : '0;
          if (l1_tdata[p] !== expect_word || l1_tlast[p] !== (b == 47)) begin
            $display("FAIL port %0d tile %0d beat %0d: %h last %b, expected %h", p, d.tile, b,
                     l1_tdata[p], l1_tlast[p], expect_word);
            errors++;
          end
        end
        beat_count[p] = (b == 47) ? 0 : b + 1;
        if (b == 47) begin
          // a tile whose last beat left within 12 ns before an L1 reset may come again
          if (delivered.exists(tile_tag[p])
              && !(l1_reset_time >= 0.0 && delivered[tile_tag[p]] >= l1_reset_time - 12000.0)) begin
            $display("FAIL tag %h delivered twice", tile_tag[p]);
            errors++;
          end
          delivered[tile_tag[p]] = $realtime;
        end
      end
    end
  end

  // drain port activity while counting
  int room_cycles [L1_PORTS];
  int refused_cycles [L1_PORTS];
  int core_cycles = 0;

  always @(posedge clk_core) begin
    if (counting) begin
      core_cycles++;
      for (int p = 0; p < L1_PORTS; p++) begin
        refused_cycles[p] += (rd_valid[p] && !rd_grant[p]) ? 1 : 0;
      end
      room_cycles[0] += (u_drain.g_port[0].u_port.current_valid
                         && !u_drain.g_port[0].u_port.allow) ? 1 : 0;
      room_cycles[1] += (u_drain.g_port[1].u_port.current_valid
                         && !u_drain.g_port[1].u_port.allow) ? 1 : 0;
    end
  end

  // L1 reset in the order the crossing controller gives: the L1 domain reset first,
  // then the stop on both sides, then the clears, then both run again
  task automatic l1_reset();
    @(posedge clk_l1);
    #1 rst_l1 = 1'b1;
    l1_reset_time = $realtime;
    @(posedge clk_l1);
    #1 run_l1 = 1'b0;
    // a started tile is dropped by the sink and comes again from beat 0
    for (int p = 0; p < L1_PORTS; p++) begin
      if (beat_count[p] != 0) begin
        partial_tiles++;
      end
      beat_count[p] = 0;
    end
    repeat (4) @(posedge clk_core);
    #1 run_core = 1'b0;
    repeat (6) @(posedge clk_core);
    #1 clear_core = 1'b1;
    @(posedge clk_l1);
    #1 clear_l1 = 1'b1;
    repeat (6) @(posedge clk_l1);
    #1 rst_l1 = 1'b0;
    clear_l1 = 1'b0;
    @(posedge clk_core);
    #1 clear_core = 1'b0;
    repeat (4) @(posedge clk_core);
    #1 run_core = 1'b1;
    @(posedge clk_l1);
    #1 run_l1 = 1'b1;
  endtask

  task automatic wait_all(int limit);
    int waited;
    waited = 0;
    while ((offered.size() > 0 || freed < queued) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (freed < queued) begin
      $display("FAIL time-out: %0d tiles queued, %0d freed", queued, freed);
      errors++;
    end
  endtask

  function automatic logic [15:0] random_present(int kind);
    case (kind)
      0: return 16'hffff;
      1: return 16'h0000;
      2: return 16'h0001;
      3: return 16'h8000;
      default: return 16'($urandom);
    endcase
  endfunction

  // offer up to count tiles, each tile number only while it is not out
  task automatic offer_tiles(int count, int kinds);
    int tile;
    for (int k = 0; k < count; k++) begin
      tile = int'($urandom_range(191));
      while (tile_out[tile]) begin
        tile = (tile + 1) % 192;
      end
      offer(tile, random_present(int'($urandom_range(kinds))));
    end
  endtask

  initial begin
    int start;

    repeat (6) @(posedge clk_core);
    #1 rst_core = 1'b0;
    clear_core = 1'b0;
    rst_l1 = 1'b0;
    clear_l1 = 1'b0;
    repeat (4) @(posedge clk_core);
    #1 run_core = 1'b1;
    run_l1 = 1'b1;

    $display("fill the grid");
    while (write_next < 192 * 48) begin
      @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);
    write_fill = 1'b0;

    $display("complete and partial tiles, L1 always ready");
    offer_tiles(40, 5);
    wait_all(20000);
    $display("  %0d tiles queued, %0d delivered, %0d freed", queued, delivered.size(), freed);

    $display("throughput, full tiles, L1 always ready, writes on the grid");
    write_chance = 100;
    feeding = 1'b1;
    // count from the first beats on
    repeat (100) @(posedge clk_core);
    counting = 1'b1;
    repeat (3000) @(posedge clk_l1);
    counting = 1'b0;
    feeding = 1'b0;
    wait_all(40000);
    for (int p = 0; p < L1_PORTS; p++) begin
      $display("  port %0d: %0d beats in 3000 L1 cycles; of %0d core cycles %0d waited for room, %0d refused a read",
               p, beats[p], core_cycles, room_cycles[p], refused_cycles[p]);
      if (beats[p] < 2950) begin
        $display("FAIL port %0d not kept busy", p);
        errors++;
      end
    end

    $display("back-pressure and grid writes");
    ready_chance = 40;
    write_chance = 60;
    offer_tiles(120, 5);
    wait_all(100000);
    $display("  %0d tiles queued, %0d delivered, %0d freed", queued, delivered.size(), freed);

    $display("L1 resets in mid-tile");
    ready_chance = 70;
    for (int r = 0; r < 12; r++) begin
      offer_tiles(12, 5);
      repeat (100 + int'($urandom_range(400))) @(posedge clk_core);
      l1_reset();
    end
    wait_all(100000);
    $display("  %0d tiles queued, %0d delivered, %0d freed, %0d cut and sent again",
             queued, delivered.size(), freed, partial_tiles);
    if (partial_tiles < 6) begin
      $display("FAIL too few resets hit a tile in flight");
      errors++;
    end

    // every tag arrives whole exactly once
    if (delivered.size() != queued) begin
      $display("FAIL %0d tiles queued, %0d delivered whole", queued, delivered.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS output");
    end else begin
      $display("FAIL output, %0d errors", errors);
    end
    $finish;
  end

endmodule
