// Section table

module fhr_sectab
  import fhr_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  cfg_t               cfg,
  input  logic               sym_strobe,
  input  logic [7:0]         sym_slot,
  input  logic [LINKS-1:0]   cp_valid,
  input  cplane_entry_t      cp_entry [LINKS],
  output logic [LINKS-1:0]   cp_ready,
  input  logic               lk_valid,
  input  sect_key_t          lk_key,
  output logic               lk_hit,
  output logic               ev_cplane_section,
  output logic               ev_section_overflow,
  output logic               ev_unknown_eaxc,
  output logic               ev_malformed
);

  localparam int WAYS = 2;
  localparam int ROWS = 256;
  localparam int STASH = 8;
  localparam int STAMP_BITS = 8;

  // entry ranges as stored, with the last symbol and the PRB end worked out at insert
  typedef struct packed {
    logic [3:0]  first_symbol;
    logic [3:0]  last_symbol;
    logic [9:0]  first_prb;
    logic [10:0] prb_end;
  } range_t;

  // macro row, less the key bits that the row index gives
  typedef struct packed {
    logic [12:0]           spare;
    logic [STAMP_BITS-1:0] stamp;
    logic                  eaxc_high;
    logic [8:0]            section_high;
    logic [3:0]            slot_tag;
    range_t                range;
  } row_t;

  typedef struct packed {
    logic [5:0]  eaxc;
    logic [11:0] section_id;
    logic [3:0]  slot_tag;
    range_t      range;
  } stash_t;

  typedef enum logic [3:0] {
    IDLE,
    START,
    WAIT_HOME,
    CHECK_HOME,
    READ_AWAY,
    WAIT_AWAY,
    PLAN,
    MOVE_READ,
    MOVE_WAIT,
    MOVE_HOLD,
    WRITE,
    STASH_PUT,
    SWEEP_READ,
    SWEEP_WAIT,
    SWEEP_CHECK
  } state_t;

  // fragment inside an entry's symbols and PRBs
  function automatic logic covers(
    input logic [3:0]  symbol,
    input logic [9:0]  frag_start,
    input logic [10:0] frag_end,
    input range_t      range
  );
    return (symbol >= range.first_symbol)
        && (symbol <= range.last_symbol)
        && (frag_start >= range.first_prb)
        && (frag_end <= range.prb_end);
  endfunction

  function automatic logic [6:0] common_row(
    input logic [5:0]  eaxc,
    input logic [11:0] section_id,
    input logic [3:0]  slot_tag
  );
    return {eaxc[3:0], section_id[2:0] ^ {slot_tag[0], 2'b00}};
  endfunction

  // stamp still inside the live depth
  function automatic logic fresh(
    input logic [STAMP_BITS-1:0] stamp,
    input logic [STAMP_BITS-1:0] epoch,
    input logic [1:0]            depth
  );
    logic [STAMP_BITS-1:0] age;
    age = epoch - stamp;
    return (age[STAMP_BITS-1:2] == '0) && (age[1:0] < depth);
  endfunction

  // age one stash entry at a slot change, giving {valid, age}
  function automatic logic [2:0] aged(
    input logic [1:0] age,
    input logic [3:0] expire_at
  );
    if (expire_at[age]) begin
      return 3'b000;
    end
    return {1'b1, age + 2'd1};
  endfunction

  // merge, eAxC lookup and request queue
  logic        req_valid;
  logic [5:0]  req_eaxc;
  cplane_rec_t req_rec;
  logic        req_pop;

  fhr_sectab_intake u_intake (
    .clk             (clk),
    .rst             (rst),
    .cfg             (cfg),
    .cp_valid        (cp_valid),
    .cp_entry        (cp_entry),
    .cp_ready        (cp_ready),
    .req_valid       (req_valid),
    .req_eaxc        (req_eaxc),
    .req_rec         (req_rec),
    .req_pop         (req_pop),
    .ev_unknown_eaxc (ev_unknown_eaxc),
    .ev_malformed    (ev_malformed)
  );

  // slot change detection
  logic       strobe_q;
  logic [7:0] slot_q;
  logic [7:0] last_slot;
  logic       slot_seen;
  logic       tick;
  logic [3:0] expire_at;
  logic [1:0] slot_limit;
  logic [1:0] limit_q;

  assign slot_limit = (cfg.section_slots == 2'd0) ? 2'd1 : cfg.section_slots;

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_q <= 1'b0;
      slot_seen <= 1'b0;
      tick <= 1'b0;
      expire_at <= '0;
      limit_q <= 2'd1;
    end else begin
      strobe_q <= sym_strobe;
      tick <= strobe_q && slot_seen && (slot_q != last_slot);
      if (strobe_q) begin
        slot_seen <= 1'b1;
      end
      for (int age = 0; age < 4; age++) begin
        expire_at[age] <= (3'(age) + 3'd1) >= {1'b0, slot_limit};
      end
      limit_q <= slot_limit;
    end
    slot_q <= sym_slot;
    if (strobe_q) begin
      last_slot <= slot_q;
    end
  end

  // Rows carry the epoch of their write instead of an age. An entry is live while fewer
  // than depth slot changes have passed since then. Depth follows SECTION_SLOTS one slot
  // change at a time, so that entries age as if each had its own counter.
  logic [STAMP_BITS-1:0] epoch;
  logic [1:0]            depth;
  logic [STAMP_BITS-1:0] write_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= '0;
      depth <= 2'd3;
    end else if (tick) begin
      epoch <= epoch + 1'b1;
      depth <= (depth < limit_q) ? depth + 2'd1 : limit_q;
    end
  end

  assign write_stamp = epoch + STAMP_BITS'(tick);

  // valid bits in flops, stash in flops
  logic [WAYS-1:0][ROWS-1:0] row_valid;
  logic [STASH-1:0]          stash_valid;
  logic [STASH-1:0][1:0]     stash_age;
  stash_t                    stash [STASH];

  // macros
  logic [WAYS-1:0]       macro_enable;
  logic [WAYS-1:0]       macro_write;
  logic [WAYS-1:0][7:0]  macro_addr;
  logic [63:0]           macro_wdata;
  logic [WAYS-1:0][63:0] macro_rdata;
  row_t                  read_row [WAYS];
  logic [WAYS-1:0]       lookup_valid;
  logic [WAYS-1:0]       insert_valid;
  logic [WAYS-1:0]       sample_valid;
  logic [WAYS-1:0]       read_valid;
  logic                  stage2_valid;
  sect_key_t             stage2_key;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    fhr_sram_256x64 u_sram (
      .clk   (clk),
      .enable(macro_enable[way]),
      .write (macro_write[way]),
      .addr  (macro_addr[way]),
      .wdata (macro_wdata),
      .rdata (macro_rdata[way])
    );
  end

  // lookup rows
  logic [6:0] lookup_common;
  logic [7:0] lookup_row [WAYS];

  assign lookup_common = common_row(lk_key.eaxc, lk_key.section_id, lk_key.slot_tag);
  assign lookup_row[0] = {lk_key.eaxc[4], lookup_common};
  assign lookup_row[1] = {lk_key.eaxc[4] ^ lk_key.eaxc[5], lookup_common};

  // Register read data next to the macros, with the valid bit of the row read. An insert
  // samples the bit with its read, and a lookup takes it in cycle 2 from its registered
  // row. A bit set by then belongs to a write that the macro read already saw, and a bit
  // cleared by then belongs to an expired row.
  logic       set_pending;
  logic       set_way;
  logic [7:0] set_row;
  logic [7:0] stage2_row [WAYS];

  assign stage2_row[0] = {stage2_key.eaxc[4],
                          common_row(stage2_key.eaxc, stage2_key.section_id, stage2_key.slot_tag)};
  assign stage2_row[1] = {stage2_key.eaxc[4] ^ stage2_key.eaxc[5],
                          common_row(stage2_key.eaxc, stage2_key.section_id, stage2_key.slot_tag)};

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      lookup_valid[way] = row_valid[way][stage2_row[way]];
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      read_row[way] <= row_t'(macro_rdata[way]);
    end
    sample_valid <= insert_valid;
    read_valid <= stage2_valid ? lookup_valid : sample_valid;
  end

  // stash compare in cycle 1
  logic [STASH-1:0] lookup_stash_match;

  // Stash compare, all but the PRB end in cycle 1. The end is checked in cycle 2
  // against the same entries, which hold still meanwhile: a write in cycle 1 goes only
  // to a free entry, because a replacement in place waits for a cycle without a lookup.
  logic [STASH-1:0] stash_key_match;

  always_comb begin
    for (int i = 0; i < STASH; i++) begin
      lookup_stash_match[i] = stash_valid[i]
          && (stash[i].eaxc == lk_key.eaxc)
          && (stash[i].section_id == lk_key.section_id)
          && (stash[i].slot_tag == lk_key.slot_tag)
          && (lk_key.symbol >= stash[i].range.first_symbol)
          && (lk_key.symbol <= stash[i].range.last_symbol)
          && (lk_key.start_prb >= stash[i].range.first_prb);
    end
  end

  // lookup cycles 2 and 3
  logic [STAMP_BITS-1:0] stage2_epoch;
  logic [1:0]            stage2_depth;
  logic [STASH-1:0]      stage2_stash_match;
  logic [10:0]           stage2_end;
  logic                  stage2_stash_hit;
  logic                  stage3_valid;
  sect_key_t             stage3_key;
  logic [10:0]           stage3_end;
  logic [STAMP_BITS-1:0] stage3_epoch;
  logic [1:0]            stage3_depth;
  logic                  stage3_stash_hit;
  logic [WAYS-1:0]       way_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= lk_valid;
      stage3_valid <= stage2_valid;
    end
    stage2_key <= lk_key;
    stage2_end <= {1'b0, lk_key.start_prb} + {3'b000, lk_key.num_prb};
    stage2_epoch <= epoch;
    stage2_depth <= depth;
    stage2_stash_match <= lookup_stash_match;
    stage3_key <= stage2_key;
    stage3_end <= stage2_end;
    stage3_epoch <= stage2_epoch;
    stage3_depth <= stage2_depth;
    stage3_stash_hit <= stage2_stash_hit;
  end

  // stash PRB end in cycle 2
  always_comb begin
    stage2_stash_hit = 1'b0;
    for (int i = 0; i < STASH; i++) begin
      stage2_stash_hit |= stage2_stash_match[i] && (stage2_end <= stash[i].range.prb_end);
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_hit[way] = read_valid[way]
          && fresh(read_row[way].stamp, stage3_epoch, stage3_depth)
          && (read_row[way].eaxc_high == stage3_key.eaxc[5])
          && (read_row[way].section_high == stage3_key.section_id[11:3])
          && (read_row[way].slot_tag == stage3_key.slot_tag)
          && covers(stage3_key.symbol, stage3_key.start_prb, stage3_end, read_row[way].range);
    end
  end

  assign lk_hit = stage3_valid && (|way_hit || stage3_stash_hit);

  // request as stored
  logic [6:0]  insert_common;
  logic [1:0]  home_top;
  range_t      request_range;
  range_t      insert_range;
  logic [4:0]  insert_symbol_end;
  row_t        insert_row;

  assign insert_common = common_row(req_eaxc, req_rec.section_id, req_rec.slot_tag);
  assign home_top[0] = req_eaxc[4];
  assign home_top[1] = req_eaxc[4] ^ req_eaxc[5];
  assign insert_symbol_end = {1'b0, req_rec.start_symbol}
      + ((req_rec.num_symbol == 4'd0) ? 5'd0 : {1'b0, req_rec.num_symbol} - 5'd1);
  assign request_range = '{
    first_symbol: req_rec.start_symbol,
    last_symbol:  insert_symbol_end[4] ? 4'd15 : insert_symbol_end[3:0],
    first_prb:    req_rec.start_prb,
    prb_end:      (req_rec.num_prb == 8'd0) ? 11'h7FF
                                            : {1'b0, req_rec.start_prb} + {3'b000, req_rec.num_prb}
  };
  // The head of the queue stays for at least a cycle before its first write, so its
  // range is taken from a register.
  always_ff @(posedge clk) begin
    insert_range <= request_range;
  end

  assign insert_row = '{
    spare:        '0,
    stamp:        write_stamp,
    eaxc_high:    req_eaxc[5],
    section_high: req_rec.section_id[11:3],
    slot_tag:     req_rec.slot_tag,
    range:        insert_range
  };

  // live rows just read, for the insert and the sweep
  logic [WAYS-1:0] read_live;
  logic [WAYS-1:0] home_match;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      read_live[way] = read_valid[way] && fresh(read_row[way].stamp, epoch, depth);
      home_match[way] = read_live[way]
          && (read_row[way].eaxc_high == req_eaxc[5])
          && (read_row[way].section_high == req_rec.section_id[11:3])
          && (read_row[way].slot_tag == req_rec.slot_tag);
    end
  end

  // stash match and free entry for the insert
  logic             stash_hit;
  logic [2:0]       stash_hit_index;
  logic             stash_free;
  logic [2:0]       stash_free_index;

  always_comb begin
    stash_hit = 1'b0;
    stash_hit_index = '0;
    stash_free = 1'b0;
    stash_free_index = '0;
    for (int i = STASH - 1; i >= 0; i--) begin
      stash_key_match[i] = stash_valid[i]
          && (stash[i].eaxc == req_eaxc)
          && (stash[i].section_id == req_rec.section_id)
          && (stash[i].slot_tag == req_rec.slot_tag);
      if (stash_key_match[i]) begin
        stash_hit = 1'b1;
        stash_hit_index = 3'(i);
      end
      if (!stash_valid[i]) begin
        stash_free = 1'b1;
        stash_free_index = 3'(i);
      end
    end
  end

  // The two rows of a key differ only in the top address bit, so every move stays among
  // the four rows of its common index. Only occupancy and the stored eAxC bit of the four
  // rows are kept for the plan, and a moved row is read again just before its copy is
  // written. Two moves reach any free row of the four, because a chain of three passes
  // the other home row, whose own chain is then shorter.
  state_t          state;
  logic            start_stash_hit;
  logic [2:0]      start_stash_index;
  logic            away_read;
  logic [WAYS-1:0] home_live;
  logic [WAYS-1:0] home_high;
  logic [1:0]      near_live [WAYS];
  logic [1:0]      near_high [WAYS];
  logic [1:0]      chain [WAYS][3];
  logic [WAYS-1:0] chain_found;
  logic [1:0]      chain_moves [WAYS];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int top = 0; top < 2; top++) begin
        if (1'(top) == home_top[way]) begin
          near_live[way][top] = home_live[way];
          near_high[way][top] = home_high[way];
        end else begin
          near_live[way][top] = read_live[way];
          near_high[way][top] = read_row[way].eaxc_high;
        end
      end
    end
  end

  always_comb begin
    for (int first = 0; first < WAYS; first++) begin
      chain[first][0] = {1'(first), home_top[first]};
      chain_found[first] = 1'b0;
      chain_moves[first] = '0;
      for (int hop = 1; hop < 3; hop++) begin
        chain[first][hop] = '0;
      end
      for (int hop = 1; hop < 3; hop++) begin
        if (!chain_found[first]) begin
          chain[first][hop] = {!chain[first][hop-1][1],
                               chain[first][hop-1][0] ^ near_high[chain[first][hop-1][1]][chain[first][hop-1][0]]};
          if (!near_live[chain[first][hop][1]][chain[first][hop][0]]) begin
            chain_found[first] = 1'b1;
            chain_moves[first] = 2'(hop);
          end
        end
      end
    end
  end

  // plan registers
  logic [1:0] plan_slot [3];
  logic [1:0] step;
  logic [1:0] write_slot;
  logic [1:0] source_slot;
  row_t       move_row;
  logic       write_grant;
  logic       insert_read;
  logic [7:0] sweep_row;

  assign write_slot = (step == 2'd2) ? plan_slot[2] : (step == 2'd1) ? plan_slot[1] : plan_slot[0];
  assign source_slot = (step == 2'd2) ? plan_slot[1] : plan_slot[0];
  assign write_grant = (state == WRITE) && !lk_valid;
  assign insert_read = !lk_valid
      && ((state == START) || (state == WAIT_HOME) || (state == READ_AWAY) || (state == MOVE_READ)
          || (state == SWEEP_READ));
  assign macro_wdata = (step == 2'd0) ? insert_row : move_row;

  // macro ports, lookups first
  logic [7:0] insert_addr [WAYS];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (state == WRITE) begin
        insert_addr[way] = {write_slot[0], insert_common};
      end else if (state == MOVE_READ) begin
        insert_addr[way] = {source_slot[0], insert_common};
      end else if ((state == WAIT_HOME) || (state == READ_AWAY)) begin
        insert_addr[way] = {!home_top[way], insert_common};
      end else if (state == SWEEP_READ) begin
        insert_addr[way] = sweep_row;
      end else begin
        insert_addr[way] = {home_top[way], insert_common};
      end
      macro_enable[way] = lk_valid || insert_read || (write_grant && (write_slot[1] == 1'(way)));
      macro_write[way] = write_grant && (write_slot[1] == 1'(way));
      macro_addr[way] = lk_valid ? lookup_row[way] : insert_addr[way];
    end
  end

  // The row of an insert is one of the two of its common index, so the state only picks
  // between two valid bits. A write sets its bit one cycle late, so a read of that row in
  // between takes the bit from the pending set instead.
  logic [1:0] common_valid [WAYS];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      common_valid[way][0] = row_valid[way][{1'b0, insert_common}];
      common_valid[way][1] = row_valid[way][{1'b1, insert_common}];
      insert_valid[way] = common_valid[way][insert_addr[way][7]]
          || (set_pending && (set_way == 1'(way)) && (set_row == insert_addr[way]));
    end
  end

  // valid bits of the swept row, sampled while the row is read
  logic [WAYS-1:0] sweep_valid;

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      sweep_valid[way] <= row_valid[way][sweep_row];
    end
  end

  // insert sequence, with sweep steps in between
  state_t     state_next;
  logic       finish;
  logic       stash_write;
  logic [2:0] stash_write_index;
  logic       overflow;
  logic       plan_load;
  logic       plan_way;
  logic       plan_moves_load;
  logic       pick_second;
  logic       sweep_active;
  logic       sweep_turn;
  logic [2:0] insert_count;
  logic       sweep_start;
  logic       sweep_done;

  // shortest chain, way 0 first on a tie
  assign pick_second = !chain_found[0] || (chain_found[1] && (chain_moves[1] < chain_moves[0]));

  always_comb begin
    sweep_start = sweep_active && (!req_valid || sweep_turn);
    state_next = state;
    finish = 1'b0;
    stash_write = 1'b0;
    stash_write_index = stash_free_index;
    overflow = 1'b0;
    plan_load = 1'b0;
    plan_way = 1'b0;
    plan_moves_load = 1'b0;
    sweep_done = 1'b0;
    case (state)
      IDLE: begin
        if (sweep_start) begin
          state_next = SWEEP_READ;
        end else if (req_valid) begin
          state_next = START;
        end
      end
      START: begin
        if (!req_valid) begin
          state_next = IDLE;
        end else if (insert_read) begin
          state_next = WAIT_HOME;
        end
      end
      WAIT_HOME: begin
        if (start_stash_hit) begin
          if (!lk_valid) begin
            stash_write = 1'b1;
            stash_write_index = start_stash_index;
            finish = 1'b1;
          end
        end else if (sample_valid == 2'b00) begin
          plan_load = 1'b1;
          state_next = WRITE;
        end else begin
          state_next = CHECK_HOME;
        end
      end
      CHECK_HOME: begin
        if (home_match[0]) begin
          plan_load = 1'b1;
          state_next = WRITE;
        end else if (home_match[1]) begin
          plan_load = 1'b1;
          plan_way = 1'b1;
          state_next = WRITE;
        end else if (!read_live[0]) begin
          plan_load = 1'b1;
          state_next = WRITE;
        end else if (!read_live[1]) begin
          plan_load = 1'b1;
          plan_way = 1'b1;
          state_next = WRITE;
        end else if (away_read) begin
          state_next = PLAN;
        end else begin
          state_next = READ_AWAY;
        end
      end
      READ_AWAY: begin
        if (insert_read) begin
          state_next = WAIT_AWAY;
        end
      end
      WAIT_AWAY: begin
        state_next = PLAN;
      end
      PLAN: begin
        if (chain_found != 2'b00) begin
          plan_moves_load = 1'b1;
          state_next = MOVE_READ;
        end else begin
          state_next = STASH_PUT;
        end
      end
      STASH_PUT: begin
        if (stash_free) begin
          stash_write = 1'b1;
        end else begin
          overflow = 1'b1;
        end
        finish = 1'b1;
      end
      MOVE_READ: begin
        if (insert_read) begin
          state_next = MOVE_WAIT;
        end
      end
      MOVE_WAIT: begin
        state_next = MOVE_HOLD;
      end
      MOVE_HOLD: begin
        state_next = WRITE;
      end
      WRITE: begin
        if (write_grant) begin
          if (step == 2'd0) begin
            finish = 1'b1;
          end else if (step == 2'd2) begin
            state_next = MOVE_READ;
          end
        end
      end
      SWEEP_READ: begin
        if (insert_read) begin
          state_next = SWEEP_WAIT;
        end
      end
      SWEEP_WAIT: begin
        state_next = SWEEP_CHECK;
      end
      SWEEP_CHECK: begin
        sweep_done = 1'b1;
        state_next = req_valid ? START : IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (finish) begin
      state_next = (sweep_active && sweep_turn) ? SWEEP_READ : START;
    end
  end

  assign req_pop = finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step <= '0;
      sweep_active <= 1'b0;
      sweep_turn <= 1'b0;
      sweep_row <= '0;
      insert_count <= '0;
    end else begin
      state <= state_next;
      if (plan_load) begin
        step <= '0;
      end else if (plan_moves_load) begin
        step <= pick_second ? chain_moves[1] : chain_moves[0];
      end else if (write_grant && (step != 2'd0)) begin
        step <= step - 2'd1;
      end

      // Sweep every row once after each slot change, clearing rows that have expired.
      // Every eighth insert gives way to a sweep step, so that no stamp can come round
      // again before its row is cleared.
      if (sweep_done) begin
        sweep_row <= sweep_row + 8'd1;
        sweep_turn <= 1'b0;
        if (sweep_row == 8'hFF) begin
          sweep_active <= 1'b0;
        end
      end
      if (tick) begin
        sweep_active <= 1'b1;
      end
      if (finish) begin
        insert_count <= insert_count + 3'd1;
        if (insert_count == 3'd7) begin
          sweep_turn <= 1'b1;
        end
      end
    end
    if (plan_load) begin
      plan_slot[0] <= {plan_way, home_top[plan_way]};
    end
    if (plan_moves_load) begin
      for (int hop = 0; hop < 3; hop++) begin
        plan_slot[hop] <= pick_second ? chain[1][hop] : chain[0][hop];
      end
    end

    // The stash match is used from a register in the cycle after START. Only the insert
    // sequence writes the stash, so the match still holds then.
    if (state == START) begin
      start_stash_hit <= stash_hit;
      start_stash_index <= stash_hit_index;
    end

    // The other rows are read while the home rows are checked, and used if both are taken.
    if (state == WAIT_HOME) begin
      away_read <= insert_read;
    end
    if (state == CHECK_HOME) begin
      home_live <= read_live;
      home_high[0] <= read_row[0].eaxc_high;
      home_high[1] <= read_row[1].eaxc_high;
    end
    if (state == MOVE_HOLD) begin
      move_row <= read_row[source_slot[1]];
    end
  end

  // Valid bits are set and cleared one cycle after the write or the sweep check, to keep
  // the row decode off the grant. A late clear is harmless, because the stamp of an
  // expired row already fails every compare.
  logic [WAYS-1:0] clear_pending;
  logic [7:0]      clear_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_pending <= 1'b0;
      clear_pending <= '0;
    end else begin
      set_pending <= write_grant;
      for (int way = 0; way < WAYS; way++) begin
        clear_pending[way] <= sweep_done && sweep_valid[way]
            && !fresh(read_row[way].stamp, epoch, depth);
      end
    end
    set_way <= write_slot[1];
    set_row <= {write_slot[0], insert_common};
    clear_row <= sweep_row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= '0;
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        if (set_pending && (set_way == 1'(way))) begin
          row_valid[way][set_row] <= 1'b1;
        end
        if (clear_pending[way]) begin
          row_valid[way][clear_row] <= 1'b0;
        end
      end
    end
  end

  // stash entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < STASH; i++) begin
      if (rst) begin
        stash_valid[i] <= 1'b0;
      end else if (stash_write && (stash_write_index == 3'(i))) begin
        stash_valid[i] <= 1'b1;
        stash_age[i] <= '0;
      end else if (tick && stash_valid[i]) begin
        {stash_valid[i], stash_age[i]} <= aged(stash_age[i], expire_at);
      end
    end
    if (stash_write) begin
      stash[stash_write_index] <= '{
        eaxc:       req_eaxc,
        section_id: req_rec.section_id,
        slot_tag:   req_rec.slot_tag,
        range:      insert_range
      };
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_cplane_section <= 1'b0;
      ev_section_overflow <= 1'b0;
    end else begin
      ev_cplane_section <= stash_write || (write_grant && (step == 2'd0));
      ev_section_overflow <= overflow;
    end
  end

endmodule
