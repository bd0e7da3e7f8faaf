// Drain port

module fhr_drain_port
  import fhr_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                run,
  output logic                can_take,
  input  logic                take,
  input  drain_tile_t         q_tile,
  output logic                free_valid,
  output logic [7:0]          free_tile,
  output logic                rd_valid,
  output grid_addr_t          rd_addr,
  input  logic                rd_grant,
  input  logic                rd_data_valid,
  input  logic [127:0]        rd_data,
  output logic                out_valid,
  output logic [127:0]        out_data,
  output logic                out_last,
  input  logic [5:0]          out_free,
  output logic                tag_valid,
  output logic [TAG_BITS-1:0] tag,
  input  logic                tag_ready,
  input  logic                tile_done
);

  typedef struct packed {
    logic [7:0]          tile;
    logic [TAG_BITS-1:0] tag;
    logic [15:0]         present;
    grid_addr_t          start;
  } entry_t;

  // unfreed tiles, oldest at head, send points at the tile being sent
  entry_t     entries [4];
  entry_t     incoming;
  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] send;
  logic       pop;
  logic [2:0] head_next;

  // first grid word of the tile, 144 * (tile / 3) + 48 * (tile % 3)
  logic [5:0] tile_third;
  logic [1:0] tile_rest;

  assign tile_third = 6'(q_tile.tile / 8'd3);
  assign tile_rest = 2'(q_tile.tile % 8'd3);

  always_comb begin
    incoming.tile = q_tile.tile;
    incoming.tag = q_tile.tag;
    incoming.present = q_tile.present;
    incoming.start.row = {tile_third, tile_rest};
    case (tile_rest)
      2'd1: begin
        incoming.start.group = 4'd3;
        incoming.start.macro = 2'd1;
      end
      2'd2: begin
        incoming.start.group = 4'd6;
        incoming.start.macro = 2'd2;
      end
      default: begin
        incoming.start.group = 4'd0;
        incoming.start.macro = 2'd0;
      end
    endcase
  end

  assign can_take = run && send == tail && (tail - head) != 3'd4;

  // A tag popped on the L1 side just after rst_l1_n fell may belong to a tile that the
  // receiver lost in its own reset. Hold each free for 16 cycles, longer than the L1
  // crossing takes to stop this side, and drop the held frees at the stop so that those
  // tiles are sent again.
  logic [15:0] done_delay;

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      done_delay <= '0;
    end else begin
      done_delay <= {done_delay[14:0], tile_done};
    end
  end

  assign pop = done_delay[15] && head != tail;
  assign head_next = pop ? head + 3'd1 : head;

  // The row at the tail is not in use until the port is full, so it loads the
  // queued tile in every such cycle, behind a clock gate of its own. A take then
  // only moves the tail, and the row's enable is made of registers alone.
  for (genvar row = 0; row < 4; row++) begin : g_entry
    logic   entry_clock;
    entry_t entry;

    fhr_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (tail[1:0] == 2'(row) && (tail - head) != 3'd4),
      .test_enable(1'b0),
      .gclk       (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= incoming;
    end

    assign entries[row] = entry;
  end

  // free tiles in order
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      free_valid <= 1'b0;
    end else begin
      head <= head_next;
      free_valid <= pop;
    end
  end

  logic [7:0] free_tile_n;

  always_ff @(posedge clk) begin
    free_tile_n <= ~entries[head[1:0]].tile;
  end

  assign free_tile = ~free_tile_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
    end else if (take) begin
      tail <= tail + 3'd1;
    end
  end

  // send the current tile
  logic        current_valid;
  logic        tag_sent;
  logic [15:0] present;
  logic [3:0]  slot;
  logic [1:0]  word;
  logic        last_beat;
  logic        allow;
  logic        ready;
  logic        zero_issue;
  logic        issue;
  entry_t      next_entry;

  assign next_entry = entries[send[1:0]];
  assign last_beat = slot == 4'd15 && word == 2'd2;
  assign tag_valid = run && current_valid && !tag_sent;
  assign ready = run && current_valid && allow && (tag_sent || tag_ready);
  assign rd_valid = ready && present[0];
  assign zero_issue = ready && !present[0];
  assign issue = zero_issue || (rd_valid && rd_grant);

  // After a stop of the L1 crossing every unfreed tile is sent again from beat 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      send <= '0;
      current_valid <= 1'b0;
      tag_sent <= 1'b0;
    end else if (!run) begin
      send <= head_next;
      current_valid <= 1'b0;
      tag_sent <= 1'b0;
    end else if (current_valid) begin
      if (tag_valid && tag_ready) begin
        tag_sent <= 1'b1;
      end
      if (issue && last_beat) begin
        send <= send + 3'd1;
        current_valid <= 1'b0;
        tag_sent <= 1'b0;
      end
    end else if (send != tail || take) begin
      current_valid <= 1'b1;
    end
  end

  // load the tag between tiles
  logic tag_clock;

  fhr_clock_gate u_tag_gate (
    .clk        (clk),
    .enable     (!current_valid),
    .test_enable(1'b0),
    .gclk       (tag_clock)
  );

  logic [TAG_BITS-1:0] tag_n;

  always_ff @(posedge tag_clock) begin
    tag_n <= ~((send != tail) ? next_entry.tag : incoming.tag);
  end

  assign tag = ~tag_n;

  always_ff @(posedge clk) begin
    if (!current_valid) begin
      present <= (send != tail) ? next_entry.present : incoming.present;
      rd_addr <= (send != tail) ? next_entry.start : incoming.start;
      slot <= 4'd0;
      word <= 2'd0;
    end else if (issue) begin
      if (word == 2'd2) begin
        word <= 2'd0;
        slot <= slot + 4'd1;
        present <= present >> 1;
      end else begin
        word <= word + 2'd1;
      end
      if (rd_addr.group != 4'd8) begin
        rd_addr.group <= rd_addr.group + 4'd1;
      end else begin
        rd_addr.group <= 4'd0;
        rd_addr.macro <= rd_addr.macro + 2'd1;
        if (rd_addr.macro == 2'd3) begin
          rd_addr.row <= rd_addr.row + 8'd1;
        end
      end
    end
  end

  // The free count misses the word in the L1 FIFO's write register and the words
  // written in the last two cycles, so room is counted against every word issued since.
  logic [6:0] committed;
  logic [6:0] room;
  logic [1:0] wrote;
  logic [6:0] committed_issue;
  logic [6:0] committed_idle;

  // the read grant arrives late, so both sums are ready before it
  assign room = {1'b0, out_free} - committed;
  assign committed_issue = committed + 7'd1 - 7'(wrote[1]);
  assign committed_idle = committed - 7'(wrote[1]);

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      committed <= '0;
      wrote <= '0;
      allow <= 1'b0;
    end else begin
      committed <= issue ? committed_issue : committed_idle;
      wrote <= {wrote[0], out_valid};
      allow <= issue ? ($signed(room) >= 2) : ($signed(room) >= 1);
    end
  end

  // track each word until its data returns
  logic [3:0] stage_valid;
  logic [2:0] stage_zero;
  logic [3:0] stage_last;

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_zero <= {stage_zero[1:0], zero_issue};
    stage_last <= {stage_last[2:0], last_beat};
  end

  // The grid's read registers sit beside macros across the whole die, so the word
  // is registered once after the group mux on its way to the L1 FIFO.
  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      out_data <= stage_zero[2] ? '0 : rd_data;
    end
  end

  assign out_valid = run && stage_valid[3];
  assign out_last = stage_last[3];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(run && stage_valid[2] && !stage_zero[2]) || rd_data_valid) else $error("grid read data missing");
    end
  end

endmodule
