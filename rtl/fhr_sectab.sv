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
  output logic               lk_mismatch,
  input  logic               query_request,
  input  query_key_t         query_key,
  output logic               answer_valid,
  output logic               answer_tag,
  output logic               answer_found,
  output logic [14:0]        answer_beam,
  output logic [7:0]         answer_comp,
  output logic               ev_cplane_section,
  output logic               ev_section_overflow,
  output logic               ev_unknown_eaxc,
  output logic               ev_malformed
);

  localparam int WAYS = 2;
  localparam int ROWS = 256;
  localparam int STASH = 8;

  // Entry ranges as stored, with the last symbol and the PRB end worked out at insert. The
  // matcher looks up only PRBs below CARRIER_PRBS, at most 511, so both PRB bounds are held
  // at 511 without changing a compare.
  typedef struct packed {
    logic [3:0] first_symbol;
    logic [3:0] last_symbol;
    logic [8:0] first_prb;
    logic [8:0] prb_end;
  } range_t;

  // macro row, less the key bits that the row index gives
  typedef struct packed {
    logic        spare;
    logic [14:0] beam_id;
    logic [7:0]  comp_hdr;
    logic        eaxc_high;
    logic [8:0]  section_high;
    logic [3:0]  slot_tag;
    range_t      range;
  } row_t;

  typedef struct packed {
    logic [5:0]  eaxc;
    logic [11:0] section_id;
    logic [3:0]  slot_tag;
    range_t      range;
    logic [14:0] beam_id;
    logic [7:0]  comp_hdr;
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
    STASH_PUT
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
        && (frag_start >= {1'b0, range.first_prb})
        && (frag_end <= {2'b00, range.prb_end});
  endfunction

  function automatic logic [6:0] common_row(
    input logic [5:0]  eaxc,
    input logic [11:0] section_id,
    input logic [3:0]  slot_tag
  );
    return {eaxc[3:0], section_id[2:0] ^ {slot_tag[0], 2'b00}};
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
      tick <= strobe_q && (slot_q != last_slot);
      if (strobe_q) begin
        slot_seen <= 1'b1;
      end
      for (int age = 0; age < 4; age++) begin
        expire_at[age] <= (3'(age) + 3'd1) >= {1'b0, slot_limit};
      end
      limit_q <= slot_limit;
    end
    // Follow the slot on every cycle until the first strobe, so that the first
    // change after a reset already counts.
    slot_q <= sym_slot;
    if (strobe_q || !slot_seen) begin
      last_slot <= slot_q;
    end
  end

  // Each row holds in flops the slot-change count of its write modulo 3, or FREE. Live rows
  // are at most two changes old, so three values tell them apart. In the cycle after a
  // change every row whose age reaches the limit is freed at once, and so is every row of
  // the new count, which is three changes old. Lookups sample the rows in their cycle 2, so
  // a lookup whose cycle 1 is the change still sees the rows from before it.
  localparam logic [1:0] FREE = 2'd3;

  logic [1:0] epoch;
  logic [1:0] epoch_next;
  logic [1:0] write_stamp;
  logic       kill;
  logic [3:0] kill_stamp;

  assign epoch_next = (epoch == 2'd2) ? 2'd0 : epoch + 2'd1;
  assign write_stamp = tick ? epoch_next : epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= '0;
      kill <= 1'b0;
    end else begin
      if (tick) begin
        epoch <= epoch_next;
      end
      kill <= tick;
    end
    for (int stamp = 0; stamp < 3; stamp++) begin
      kill_stamp[stamp] <= (2'(stamp) == epoch_next)
          || ((2'(stamp) == epoch) && (limit_q <= 2'd1))
          || ((2'(stamp) != epoch) && (2'(stamp) != epoch_next) && (limit_q <= 2'd2));
    end
    kill_stamp[FREE] <= 1'b0;
  end

  // row states in flops, stash in flops
  logic [WAYS-1:0][ROWS-1:0][1:0] row_state;
  logic [STASH-1:0]               stash_valid;
  logic [STASH-1:0][1:0]          stash_age;
  stash_t                         stash [STASH];

  // macros
  logic [WAYS-1:0]       macro_enable;
  logic [WAYS-1:0]       macro_write;
  logic [WAYS-1:0][7:0]  macro_addr;
  logic [63:0]           macro_wdata;
  logic [WAYS-1:0][63:0] macro_rdata;
  row_t                  read_row [WAYS];
  logic [WAYS-1:0]       lookup_valid;
  logic [WAYS-1:0]       read_valid;
  logic                  stage2_valid;
  logic                  stage2_query;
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

  // query request from the configuration clock, registered with its key
  logic       request_q;
  query_key_t query_q;
  logic       query_pending;
  logic       query_issue;
  logic [6:0] query_common;
  logic [7:0] query_row [WAYS];

  // A reset leaves the configuration side's request pending, so that a query
  // written before or during it is answered once the core runs.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= query_request;
      answer_tag <= !query_request;
    end else begin
      request_q <= query_request;
      if (query_issue) begin
        answer_tag <= request_q;
      end
    end
    query_q <= query_key;
  end

  assign query_pending = request_q != answer_tag;
  assign query_common = common_row(query_q.eaxc, query_q.section_id, query_q.slot_tag);
  assign query_row[0] = {query_q.eaxc[4], query_common};
  assign query_row[1] = {query_q.eaxc[4] ^ query_q.eaxc[5], query_common};

  // Register read data next to the macros, and the valid bit of the row read, sampled in
  // cycle 2 from the registered key. A bit set by then belongs to a write that the macro
  // read already saw, and a bit cleared by then belongs to a row that expired before it.
  logic [7:0] stage2_row [WAYS];

  assign stage2_row[0] = {stage2_key.eaxc[4],
                          common_row(stage2_key.eaxc, stage2_key.section_id, stage2_key.slot_tag)};
  assign stage2_row[1] = {stage2_key.eaxc[4] ^ stage2_key.eaxc[5],
                          common_row(stage2_key.eaxc, stage2_key.section_id, stage2_key.slot_tag)};

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      lookup_valid[way] = row_state[way][stage2_row[way]] != FREE;
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      read_row[way] <= row_t'(macro_rdata[way]);
    end
    read_valid <= lookup_valid;
  end

  // stash compare in cycle 1
  logic [STASH-1:0] lookup_stash_match;

  // Stash compare, all but the PRB end in cycle 1. The end and the compression header are
  // checked in cycle 2 against the same entries, which hold still meanwhile: a write in
  // cycle 1 goes only to a free entry, because a replacement in place waits for a cycle
  // without a lookup.
  logic [STASH-1:0] stash_key_match;

  always_comb begin
    for (int i = 0; i < STASH; i++) begin
      lookup_stash_match[i] = stash_valid[i]
          && (stash[i].eaxc == lk_key.eaxc)
          && (stash[i].section_id == lk_key.section_id)
          && (stash[i].slot_tag == lk_key.slot_tag)
          && (lk_key.symbol >= stash[i].range.first_symbol)
          && (lk_key.symbol <= stash[i].range.last_symbol)
          && (lk_key.start_prb >= {1'b0, stash[i].range.first_prb});
    end
  end

  // lookup cycles 2 and 3
  logic [STASH-1:0] stage2_stash_match;
  logic [10:0]      stage2_end;
  logic [7:0]       stage2_comp;
  logic             stage2_stash_hit;
  logic             stage2_stash_mismatch;
  logic             stage3_valid;
  logic             stage3_query;
  sect_key_t        stage3_key;
  logic [10:0]      stage3_end;
  logic [7:0]       stage3_comp;
  logic             stage3_stash_hit;
  logic             stage3_stash_mismatch;
  logic [WAYS-1:0]  way_key;
  logic [WAYS-1:0]  way_match;
  logic [WAYS-1:0]  way_comp;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_query <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_query <= 1'b0;
    end else begin
      stage2_valid <= lk_valid;
      stage2_query <= query_issue;
      stage3_valid <= stage2_valid;
      stage3_query <= stage2_query;
    end
    stage2_key <= lk_key;
    if (query_issue) begin
      stage2_key.eaxc <= query_q.eaxc;
      stage2_key.section_id <= query_q.section_id;
      stage2_key.slot_tag <= query_q.slot_tag;
    end
    stage2_end <= {1'b0, lk_key.start_prb} + {3'b000, lk_key.num_prb};
    stage2_stash_match <= lookup_stash_match;
    stage3_key <= stage2_key;
    stage3_end <= stage2_end;
    stage3_comp <= stage2_comp;
    stage3_stash_hit <= stage2_stash_hit;
    stage3_stash_mismatch <= stage2_stash_mismatch;
  end

  // The ingress passes on U-plane sections with udCompMeth 1 only, so the section's
  // udCompHdr byte is its width and 1.
  assign stage2_comp = {stage2_key.width, 4'd1};

  // stash PRB end and compression header in cycle 2
  always_comb begin
    stage2_stash_hit = 1'b0;
    stage2_stash_mismatch = 1'b0;
    for (int i = 0; i < STASH; i++) begin
      if (stage2_stash_match[i] && ({1'b0, stage2_end} <= {3'b000, stash[i].range.prb_end})) begin
        if (stash[i].comp_hdr == stage2_comp) begin
          stage2_stash_hit = 1'b1;
        end else begin
          stage2_stash_mismatch = 1'b1;
        end
      end
    end
  end

  // key, range and compression header of each way in cycle 3
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_key[way] = read_valid[way]
          && (read_row[way].eaxc_high == stage3_key.eaxc[5])
          && (read_row[way].section_high == stage3_key.section_id[11:3])
          && (read_row[way].slot_tag == stage3_key.slot_tag);
      way_match[way] = way_key[way]
          && covers(stage3_key.symbol, stage3_key.start_prb, stage3_end, read_row[way].range);
      way_comp[way] = read_row[way].comp_hdr == stage3_comp;
    end
  end

  assign lk_hit = stage3_valid && (|(way_match & way_comp) || stage3_stash_hit);

  // A match with another compression header is reported a cycle later, beside the
  // matcher's stage 4, which counts it.
  always_ff @(posedge clk) begin
    if (rst) begin
      lk_mismatch <= 1'b0;
    end else begin
      lk_mismatch <= stage3_valid && (|(way_match & ~way_comp) || stage3_stash_mismatch);
    end
  end

  // request as stored
  logic [6:0]  insert_common;
  logic [1:0]  home_top;
  range_t      request_range;
  range_t      insert_range;
  logic [4:0]  insert_symbol_end;
  logic [10:0] insert_prb_end;
  row_t        insert_row;

  assign insert_common = common_row(req_eaxc, req_rec.section_id, req_rec.slot_tag);
  assign home_top[0] = req_eaxc[4];
  assign home_top[1] = req_eaxc[4] ^ req_eaxc[5];
  assign insert_symbol_end = {1'b0, req_rec.start_symbol}
      + ((req_rec.num_symbol == 4'd0) ? 5'd0 : {1'b0, req_rec.num_symbol} - 5'd1);
  assign insert_prb_end = {1'b0, req_rec.start_prb} + {3'b000, req_rec.num_prb};
  assign request_range = '{
    first_symbol: req_rec.start_symbol,
    last_symbol:  insert_symbol_end[4] ? 4'd15 : insert_symbol_end[3:0],
    first_prb:    req_rec.start_prb[9] ? 9'h1FF : req_rec.start_prb[8:0],
    prb_end:      ((req_rec.num_prb == 8'd0) || (insert_prb_end[10:9] != 2'b00)) ? 9'h1FF
                                                                                 : insert_prb_end[8:0]
  };
  // The head of the queue stays for at least a cycle before its first write, so its
  // range is taken from a register.
  always_ff @(posedge clk) begin
    insert_range <= request_range;
  end

  assign insert_row = '{
    spare:        1'b0,
    beam_id:      req_rec.beam_id,
    comp_hdr:     req_rec.comp_hdr,
    eaxc_high:    req_eaxc[5],
    section_high: req_rec.section_id[11:3],
    slot_tag:     req_rec.slot_tag,
    range:        insert_range
  };

  // States of the four rows of the common index. Live is the state at the end of this
  // cycle, with this cycle's expiry applied.
  logic [1:0][1:0] common_state [WAYS];
  logic [1:0]      common_live [WAYS];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int top = 0; top < 2; top++) begin
        common_state[way][top] = row_state[way][{1'(top), insert_common}];
        common_live[way][top] = (common_state[way][top] != FREE) && !(kill && kill_stamp[common_state[way][top]]);
      end
    end
  end

  // The insert sequence reads live bits when it decides, two or more cycles after its last
  // write, so every set has landed by then.
  state_t          state;
  logic [WAYS-1:0] read_live;
  logic [WAYS-1:0] home_match;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      read_live[way] = common_live[way][(state == PLAN) ? !home_top[way] : home_top[way]];
      home_match[way] = read_live[way]
          && (read_row[way].eaxc_high == req_eaxc[5])
          && (read_row[way].section_high == req_rec.section_id[11:3])
          && (read_row[way].slot_tag == req_rec.slot_tag);
    end
  end

  // The stash key compare serves the insert in START and the query otherwise.
  logic [5:0]  compare_eaxc;
  logic [11:0] compare_section;
  logic [3:0]  compare_slot_tag;

  assign compare_eaxc = (state == START) ? req_eaxc : query_q.eaxc;
  assign compare_section = (state == START) ? req_rec.section_id : query_q.section_id;
  assign compare_slot_tag = (state == START) ? req_rec.slot_tag : query_q.slot_tag;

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
          && (stash[i].eaxc == compare_eaxc)
          && (stash[i].section_id == compare_section)
          && (stash[i].slot_tag == compare_slot_tag);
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
  logic       insert_busy;
  logic       insert_read;

  assign write_slot = (step == 2'd2) ? plan_slot[2] : (step == 2'd1) ? plan_slot[1] : plan_slot[0];
  assign source_slot = (step == 2'd2) ? plan_slot[1] : plan_slot[0];
  assign write_grant = (state == WRITE) && !lk_valid;
  assign insert_busy = (state == START) || (state == WAIT_HOME) || (state == READ_AWAY)
      || (state == MOVE_READ) || (state == WRITE);
  assign insert_read = !lk_valid && insert_busy && (state != WRITE);
  assign macro_wdata = (step == 2'd0) ? insert_row : move_row;

  // A query takes a cycle that neither a lookup nor the insert sequence uses.
  assign query_issue = query_pending && !lk_valid && !insert_busy;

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
      end else if (state == START) begin
        insert_addr[way] = {home_top[way], insert_common};
      end else begin
        insert_addr[way] = query_row[way];
      end
      macro_enable[way] = lk_valid || insert_read || query_issue
          || (write_grant && (write_slot[1] == 1'(way)));
      macro_write[way] = write_grant && (write_slot[1] == 1'(way));
      macro_addr[way] = lk_valid ? lookup_row[way] : insert_addr[way];
    end
  end

  // insert sequence
  state_t     state_next;
  logic       finish;
  logic       stash_write;
  logic [2:0] stash_write_index;
  logic       overflow;
  logic       plan_load;
  logic       plan_way;
  logic       plan_moves_load;
  logic       pick_second;

  // shortest chain, way 0 first on a tie
  assign pick_second = !chain_found[0] || (chain_found[1] && (chain_moves[1] < chain_moves[0]));

  always_comb begin
    state_next = state;
    finish = 1'b0;
    stash_write = 1'b0;
    stash_write_index = stash_free_index;
    overflow = 1'b0;
    plan_load = 1'b0;
    plan_way = 1'b0;
    plan_moves_load = 1'b0;
    case (state)
      IDLE: begin
        if (req_valid) begin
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
        end else if (!common_live[0][home_top[0]] && !common_live[1][home_top[1]]) begin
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
      default: begin
        state_next = IDLE;
      end
    endcase
    if (finish) begin
      state_next = START;
    end
  end

  assign req_pop = finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step <= '0;
    end else begin
      state <= state_next;
      if (plan_load) begin
        step <= '0;
      end else if (plan_moves_load) begin
        step <= pick_second ? chain_moves[1] : chain_moves[0];
      end else if (write_grant && (step != 2'd0)) begin
        step <= step - 2'd1;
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

  // Row states are set one cycle after the write, to keep the row decode off the grant. A
  // copy takes the state of its source at the write, and an expiry in the cycle after it,
  // so that it expires with its source. A new entry takes the count of its write.
  logic       set_pending;
  logic       set_copy;
  logic       set_way;
  logic [7:0] set_row;
  logic [1:0] set_written;
  logic [1:0] set_state;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_pending <= 1'b0;
    end else begin
      set_pending <= write_grant;
    end
    set_copy <= step != 2'd0;
    set_way <= write_slot[1];
    set_row <= {write_slot[0], insert_common};
    if (step == 2'd0) begin
      set_written <= write_stamp;
    end else if (common_live[source_slot[1]][source_slot[0]]) begin
      set_written <= common_state[source_slot[1]][source_slot[0]];
    end else begin
      set_written <= FREE;
    end
  end

  assign set_state = (set_copy && kill && kill_stamp[set_written]) ? FREE : set_written;

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (rst) begin
          row_state[way][row] <= FREE;
        end else if (set_pending && (set_way == 1'(way)) && (set_row == 8'(row))) begin
          row_state[way][row] <= set_state;
        end else if (kill && kill_stamp[row_state[way][row]]) begin
          row_state[way][row] <= FREE;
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
        range:      insert_range,
        beam_id:    req_rec.beam_id,
        comp_hdr:   req_rec.comp_hdr
      };
    end
  end

  // Query answer. The stash is compared in the query's cycle 1 and its entry read in cycle 2,
  // before a replacement in place can land, and a way's row overrides it in cycle 3.
  logic [STASH-1:0] query_stash_match;
  logic [14:0]      query_stash_beam;
  logic [7:0]       query_stash_comp;

  always_comb begin
    query_stash_beam = '0;
    query_stash_comp = '0;
    for (int i = 0; i < STASH; i++) begin
      if (query_stash_match[i]) begin
        query_stash_beam = query_stash_beam | stash[i].beam_id;
        query_stash_comp = query_stash_comp | stash[i].comp_hdr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= (answer_valid || stage3_query) && !query_pending;
    end
    if (query_issue) begin
      query_stash_match <= stash_key_match;
    end
    if (stage2_query) begin
      answer_found <= |query_stash_match;
      answer_beam <= query_stash_beam;
      answer_comp <= query_stash_comp;
    end
    if (stage3_query && (way_key != 2'b00)) begin
      answer_found <= 1'b1;
      answer_beam <= way_key[0] ? read_row[0].beam_id : read_row[1].beam_id;
      answer_comp <= way_key[0] ? read_row[0].comp_hdr : read_row[1].comp_hdr;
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
