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

  // macro row, less the key bits that the row index gives
  typedef struct packed {
    logic        spare;
    logic        eaxc_high;
    logic [8:0]  section_high;
    logic [3:0]  slot_tag;
    logic [3:0]  start_symbol;
    logic [3:0]  num_symbol;
    logic [9:0]  start_prb;
    logic [7:0]  num_prb;
    logic [14:0] beam_id;
    logic [7:0]  comp_hdr;
  } row_t;

  typedef struct packed {
    logic [5:0]  eaxc;
    logic [11:0] section_id;
    logic [3:0]  slot_tag;
    logic [3:0]  start_symbol;
    logic [3:0]  num_symbol;
    logic [9:0]  start_prb;
    logic [7:0]  num_prb;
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
    WRITE
  } state_t;

  // symbol range and PRB range of a fragment inside an entry
  function automatic logic covers(
    input logic [3:0]  symbol,
    input logic [9:0]  frag_start,
    input logic [10:0] frag_end,
    input logic [3:0]  start_symbol,
    input logic [3:0]  num_symbol,
    input logic [9:0]  start_prb,
    input logic [7:0]  num_prb
  );
    logic [4:0]  symbol_end;
    logic [10:0] prb_end;
    symbol_end = {1'b0, start_symbol} + ((num_symbol == 4'd0) ? 5'd1 : {1'b0, num_symbol});
    prb_end = {1'b0, start_prb} + {3'b000, num_prb};
    return (symbol >= start_symbol)
        && ({1'b0, symbol} < symbol_end)
        && (frag_start >= start_prb)
        && ((num_prb == 8'd0) || (frag_end <= prb_end));
  endfunction

  function automatic logic [6:0] common_row(
    input logic [5:0]  eaxc,
    input logic [11:0] section_id,
    input logic [3:0]  slot_tag
  );
    return {eaxc[3:0], section_id[2:0] ^ {slot_tag[0], 2'b00}};
  endfunction

  // age one entry at a slot change, giving {valid, age}
  function automatic logic [2:0] aged(
    input logic       valid,
    input logic [1:0] age,
    input logic       tick,
    input logic [3:0] expire_at
  );
    if (valid && tick) begin
      if (expire_at[age]) begin
        return 3'b000;
      end
      return {1'b1, age + 2'd1};
    end
    return {valid, age};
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

  assign slot_limit = (cfg.section_slots == 2'd0) ? 2'd1 : cfg.section_slots;

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_q <= 1'b0;
      slot_seen <= 1'b0;
      tick <= 1'b0;
      expire_at <= '0;
    end else begin
      strobe_q <= sym_strobe;
      tick <= strobe_q && slot_seen && (slot_q != last_slot);
      if (strobe_q) begin
        slot_seen <= 1'b1;
      end
      for (int age = 0; age < 4; age++) begin
        expire_at[age] <= (3'(age) + 3'd1) >= {1'b0, slot_limit};
      end
    end
    slot_q <= sym_slot;
    if (strobe_q) begin
      last_slot <= slot_q;
    end
  end

  // valid bits and ages in flops
  logic [WAYS-1:0][ROWS-1:0]       row_valid;
  logic [WAYS-1:0][ROWS-1:0]       row_age_low;
  logic [WAYS-1:0][ROWS-1:0]       row_age_high;
  logic [STASH-1:0]                stash_valid;
  logic [STASH-1:0][1:0]           stash_age;
  stash_t                          stash [STASH];

  // macros
  logic [WAYS-1:0]       macro_enable;
  logic [WAYS-1:0]       macro_write;
  logic [WAYS-1:0][7:0]  macro_addr;
  logic [WAYS-1:0][63:0] macro_wdata;
  logic [WAYS-1:0][63:0] macro_rdata;
  logic                  read_pending;
  row_t                  read_row [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    fhr_sram_256x64 u_sram (
      .clk   (clk),
      .enable(macro_enable[way]),
      .write (macro_write[way]),
      .addr  (macro_addr[way]),
      .wdata (macro_wdata[way]),
      .rdata (macro_rdata[way])
    );
  end

  // register read data next to the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= |(macro_enable & ~macro_write);
    end
    if (read_pending) begin
      read_row[0] <= row_t'(macro_rdata[0]);
      read_row[1] <= row_t'(macro_rdata[1]);
    end
  end

  // Sample the valid bits and compare the stash in the cycle of the macro read, so that a
  // lookup sees one state of the table even when an insert writes in the next cycle.
  logic [6:0]       lookup_common;
  logic [7:0]       lookup_row [WAYS];
  logic [10:0]      lookup_end;
  logic [STASH-1:0] lookup_stash_match;

  assign lookup_common = common_row(lk_key.eaxc, lk_key.section_id, lk_key.slot_tag);
  assign lookup_row[0] = {lk_key.eaxc[4], lookup_common};
  assign lookup_row[1] = {lk_key.eaxc[4] ^ lk_key.eaxc[5], lookup_common};
  assign lookup_end = {1'b0, lk_key.start_prb} + {3'b000, lk_key.num_prb};

  always_comb begin
    for (int i = 0; i < STASH; i++) begin
      lookup_stash_match[i] = stash_valid[i]
          && (stash[i].eaxc == lk_key.eaxc)
          && (stash[i].section_id == lk_key.section_id)
          && (stash[i].slot_tag == lk_key.slot_tag)
          && covers(lk_key.symbol, lk_key.start_prb, lookup_end,
                    stash[i].start_symbol, stash[i].num_symbol,
                    stash[i].start_prb, stash[i].num_prb);
    end
  end

  // lookup cycles 2 and 3
  logic            stage2_valid;
  sect_key_t       stage2_key;
  logic [WAYS-1:0] stage2_row_valid;
  logic            stage2_stash_hit;
  logic            stage3_valid;
  sect_key_t       stage3_key;
  logic [10:0]     stage3_end;
  logic [WAYS-1:0] stage3_row_valid;
  logic            stage3_stash_hit;
  logic [WAYS-1:0] way_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= lk_valid;
      stage3_valid <= stage2_valid;
    end
    stage2_key <= lk_key;
    stage2_row_valid[0] <= row_valid[0][lookup_row[0]];
    stage2_row_valid[1] <= row_valid[1][lookup_row[1]];
    stage2_stash_hit <= |lookup_stash_match;
    stage3_key <= stage2_key;
    stage3_end <= {1'b0, stage2_key.start_prb} + {3'b000, stage2_key.num_prb};
    stage3_row_valid <= stage2_row_valid;
    stage3_stash_hit <= stage2_stash_hit;
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_hit[way] = stage3_row_valid[way]
          && (read_row[way].eaxc_high == stage3_key.eaxc[5])
          && (read_row[way].section_high == stage3_key.section_id[11:3])
          && (read_row[way].slot_tag == stage3_key.slot_tag)
          && covers(stage3_key.symbol, stage3_key.start_prb, stage3_end,
                    read_row[way].start_symbol, read_row[way].num_symbol,
                    read_row[way].start_prb, read_row[way].num_prb);
    end
  end

  assign lk_hit = stage3_valid && (|way_hit || stage3_stash_hit);

  // insert state
  state_t      state;
  logic [5:0]  insert_eaxc;
  cplane_rec_t insert_rec;
  row_t        insert_row;
  logic [6:0]  insert_common;
  logic [1:0]  home_top;
  row_t        neighbour [WAYS][2];
  logic [1:0]  plan_slot [3];
  logic [1:0]  plan_moves;
  logic [1:0]  step;

  assign insert_common = common_row(insert_eaxc, insert_rec.section_id, insert_rec.slot_tag);
  assign home_top[0] = insert_eaxc[4];
  assign home_top[1] = insert_eaxc[4] ^ insert_eaxc[5];
  assign insert_row = '{
    spare:        1'b0,
    eaxc_high:    insert_eaxc[5],
    section_high: insert_rec.section_id[11:3],
    slot_tag:     insert_rec.slot_tag,
    start_symbol: insert_rec.start_symbol,
    num_symbol:   insert_rec.num_symbol,
    start_prb:    insert_rec.start_prb,
    num_prb:      insert_rec.num_prb,
    beam_id:      insert_rec.beam_id,
    comp_hdr:     insert_rec.comp_hdr
  };

  // valid bits and ages of the four rows that the key can reach
  logic [WAYS-1:0][1:0]      near_valid;
  logic [WAYS-1:0][1:0][1:0] near_age;
  logic [WAYS-1:0]           home_valid;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int top = 0; top < 2; top++) begin
        near_valid[way][top] = row_valid[way][{1'(top), insert_common}];
        near_age[way][top] = {row_age_high[way][{1'(top), insert_common}], row_age_low[way][{1'(top), insert_common}]};
      end
      home_valid[way] = near_valid[way][home_top[way]];
    end
  end

  // stash match and free entry for the insert
  logic [STASH-1:0] insert_stash_match;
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
      insert_stash_match[i] = stash_valid[i]
          && (stash[i].eaxc == insert_eaxc)
          && (stash[i].section_id == insert_rec.section_id)
          && (stash[i].slot_tag == insert_rec.slot_tag);
      if (insert_stash_match[i]) begin
        stash_hit = 1'b1;
        stash_hit_index = 3'(i);
      end
      if (!stash_valid[i]) begin
        stash_free = 1'b1;
        stash_free_index = 3'(i);
      end
    end
  end

  // key compare against the home rows just read
  logic [WAYS-1:0] home_match;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      home_match[way] = home_valid[way]
          && (read_row[way].eaxc_high == insert_eaxc[5])
          && (read_row[way].section_high == insert_rec.section_id[11:3])
          && (read_row[way].slot_tag == insert_rec.slot_tag);
    end
  end

  // The two rows of a key differ only in the top address bit, so every move stays among
  // the four rows of its common index. The home rows come from the buffer and the other
  // two from the read just made. Two moves reach any free row of the four, because a
  // chain of three passes the other home row, whose own chain is then shorter.
  row_t            view [WAYS][2];
  logic [1:0]      chain [WAYS][3];
  logic [WAYS-1:0] chain_found;
  logic [1:0]      chain_moves [WAYS];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int top = 0; top < 2; top++) begin
        view[way][top] = (1'(top) == home_top[way]) ? neighbour[way][top] : read_row[way];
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
      if (!near_valid[first][home_top[first]]) begin
        chain_found[first] = 1'b1;
      end else begin
        for (int hop = 1; hop < 3; hop++) begin
          if (!chain_found[first]) begin
            chain[first][hop] = {!chain[first][hop-1][1],
                                 chain[first][hop-1][0] ^ view[chain[first][hop-1][1]][chain[first][hop-1][0]].eaxc_high};
            if (!near_valid[chain[first][hop][1]][chain[first][hop][0]]) begin
              chain_found[first] = 1'b1;
              chain_moves[first] = 2'(hop);
            end
          end
        end
      end
    end
  end

  // Copy the residents from the free end of the chain back towards the home row, and write
  // the new row last, so that a moved entry is always in one of its rows.
  logic [1:0] write_slot;
  logic [1:0] source_slot;
  row_t       write_data;
  logic [2:0] write_state;
  logic       write_grant;

  assign write_slot = plan_slot[step];
  assign source_slot = plan_slot[2'(step - 2'd1)];
  assign write_grant = (state == WRITE) && !lk_valid;

  always_comb begin
    if (step == 2'd0) begin
      write_data = insert_row;
      write_state = 3'b100;
    end else begin
      write_data = neighbour[source_slot[1]][source_slot[0]];
      write_state = aged(near_valid[source_slot[1]][source_slot[0]],
                         near_age[source_slot[1]][source_slot[0]], tick, expire_at);
    end
  end

  // macro ports, lookups first
  logic insert_read;

  assign insert_read = !lk_valid && ((state == START) || (state == READ_AWAY));

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      macro_enable[way] = lk_valid || insert_read || (write_grant && (write_slot[1] == 1'(way)));
      macro_write[way] = write_grant && (write_slot[1] == 1'(way));
      macro_wdata[way] = write_data;
      if (lk_valid) begin
        macro_addr[way] = lookup_row[way];
      end else if (state == WRITE) begin
        macro_addr[way] = {write_slot[0], insert_common};
      end else if (state == READ_AWAY) begin
        macro_addr[way] = {!home_top[way], insert_common};
      end else begin
        macro_addr[way] = {home_top[way], insert_common};
      end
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
        if (stash_hit) begin
          stash_write = 1'b1;
          stash_write_index = stash_hit_index;
          finish = 1'b1;
        end else if (home_valid == 2'b00) begin
          plan_load = 1'b1;
          state_next = WRITE;
        end else if (insert_read) begin
          state_next = WAIT_HOME;
        end
      end
      WAIT_HOME: begin
        state_next = CHECK_HOME;
      end
      CHECK_HOME: begin
        if (home_match[0]) begin
          plan_load = 1'b1;
          state_next = WRITE;
        end else if (home_match[1]) begin
          plan_load = 1'b1;
          plan_way = 1'b1;
          state_next = WRITE;
        end else if (!home_valid[0]) begin
          plan_load = 1'b1;
          state_next = WRITE;
        end else if (!home_valid[1]) begin
          plan_load = 1'b1;
          plan_way = 1'b1;
          state_next = WRITE;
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
          state_next = WRITE;
        end else if (stash_free) begin
          stash_write = 1'b1;
          finish = 1'b1;
        end else begin
          overflow = 1'b1;
          finish = 1'b1;
        end
      end
      WRITE: begin
        if (write_grant && (step == 2'd0)) begin
          finish = 1'b1;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (finish) begin
      state_next = req_valid ? START : IDLE;
    end
  end

  assign req_pop = req_valid && ((state == IDLE) || finish);

  // shortest chain, way 0 first on a tie
  logic pick_second;

  assign pick_second = !chain_found[0] || (chain_found[1] && (chain_moves[1] < chain_moves[0]));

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
    if (req_pop) begin
      insert_eaxc <= req_eaxc;
      insert_rec <= req_rec;
    end
    if (plan_load) begin
      plan_slot[0] <= {plan_way, home_top[plan_way]};
      plan_moves <= '0;
    end
    if (plan_moves_load) begin
      for (int hop = 0; hop < 3; hop++) begin
        plan_slot[hop] <= pick_second ? chain[1][hop] : chain[0][hop];
      end
      plan_moves <= pick_second ? chain_moves[1] : chain_moves[0];
    end
    if (state == CHECK_HOME) begin
      neighbour[0][home_top[0]] <= read_row[0];
      neighbour[1][home_top[1]] <= read_row[1];
    end
    if (state == PLAN) begin
      neighbour[0][!home_top[0]] <= read_row[0];
      neighbour[1][!home_top[1]] <= read_row[1];
    end
  end

  // valid and age per row, as whole vectors
  logic [WAYS-1:0][ROWS-1:0] write_select;
  logic [WAYS-1:0][ROWS-1:0] age_step;
  logic [WAYS-1:0][ROWS-1:0] expire_now;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      write_select[way] = '0;
      write_select[way][{write_slot[0], insert_common}] = write_grant && (write_slot[1] == 1'(way));
      age_step[way] = {ROWS{tick}} & row_valid[way];
      expire_now[way] = age_step[way]
          & ((~row_age_high[way] & ~row_age_low[way] & {ROWS{expire_at[0]}})
           | (~row_age_high[way] &  row_age_low[way] & {ROWS{expire_at[1]}})
           | ( row_age_high[way] & ~row_age_low[way] & {ROWS{expire_at[2]}})
           | ( row_age_high[way] &  row_age_low[way] & {ROWS{expire_at[3]}}));
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      if (rst) begin
        row_valid[way] <= '0;
      end else begin
        row_valid[way] <= (write_select[way] & {ROWS{write_state[2]}})
                        | (~write_select[way] & row_valid[way] & ~expire_now[way]);
      end
      row_age_low[way] <= (write_select[way] & {ROWS{write_state[0]}})
                        | (~write_select[way] & (row_age_low[way] ^ age_step[way]));
      row_age_high[way] <= (write_select[way] & {ROWS{write_state[1]}})
                         | (~write_select[way] & (row_age_high[way] ^ (age_step[way] & row_age_low[way])));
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
        {stash_valid[i], stash_age[i]} <= aged(1'b1, stash_age[i], 1'b1, expire_at);
      end
    end
    if (stash_write) begin
      stash[stash_write_index] <= '{
        eaxc:         insert_eaxc,
        section_id:   insert_rec.section_id,
        slot_tag:     insert_rec.slot_tag,
        start_symbol: insert_rec.start_symbol,
        num_symbol:   insert_rec.num_symbol,
        start_prb:    insert_rec.start_prb,
        num_prb:      insert_rec.num_prb,
        beam_id:      insert_rec.beam_id,
        comp_hdr:     insert_rec.comp_hdr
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
