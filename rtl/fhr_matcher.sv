// Section matcher and tile allocator

module fhr_matcher
  import fhr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [5:0]                tile_age,
  input  logic                      sym_strobe,
  input  logic [LINKS-1:0]          hdr_valid,
  input  match_req_t                hdr [LINKS],
  output logic [LINKS-1:0]          hdr_accept,
  input  logic [LINKS-1:0]          link_kill,
  output logic                      lk_valid,
  output sect_key_t                 lk_key,
  input  logic                      lk_hit,
  output logic                      cmd_valid,
  output logic [1:0]                cmd_link,
  output block_cmd_t                cmd,
  input  logic [LINKS-1:0]          cmd_pop,
  input  logic                      cancel_valid,
  input  cancel_t                   cancel,
  input  logic [GROUPS-1:0]         ack_valid,
  input  logic [GROUPS-1:0][7:0]    ack_tile,
  output logic                      q_valid,
  output drain_tile_t               q_tile,
  input  logic                      q_ready,
  input  logic [L1_PORTS-1:0]       free_valid,
  input  logic [L1_PORTS-1:0][7:0]  free_tile,
  output logic                      ev_unknown_section,
  output logic                      ev_uplane_section,
  output logic [4:0]                ev_duplicate_prb,
  output logic [4:0]                ev_late_prb,
  output logic [4:0]                ev_tile_overflow,
  output logic                      ev_tile_complete,
  output logic                      ev_tile_expired,
  output logic [7:0]                tiles_in_use
);

  localparam int KEY_BITS = 19;
  localparam int CREDITS = 4;
  localparam int DRAIN_SLOTS = 8;

  // tile key, in the bit order of the tile tag
  typedef struct packed {
    logic [3:0] slot_tag;
    logic [5:0] eaxc;
    logic [3:0] symbol;
    logic [4:0] block;
  } tile_key_t;

  // header being cut into block requests, one per link
  typedef struct packed {
    logic [5:0]  eaxc;
    logic [3:0]  slot_tag;
    logic [3:0]  symbol;
    logic [11:0] section_id;
    logic [9:0]  start_prb;
    logic [7:0]  num_prb;
    logic [4:0]  block;
    logic [4:0]  last_block;
    logic [3:0]  final_slot;
    logic [8:0]  carrier_last;
    logic        first;
  } walk_t;

  // block request in stages 1 to 3
  typedef struct packed {
    logic [1:0]  link;
    logic        first;
    tile_key_t   key;
    logic [15:0] slots;
    logic [3:0]  last_slot;
  } request_t;

  typedef enum logic [1:0] {
    DROP_DUPLICATE = 2'd0,
    DROP_LATE      = 2'd1,
    DROP_OVERFLOW  = 2'd2
  } drop_t;

  // block outcome in stage 4
  typedef struct packed {
    logic [1:0]  link;
    logic        first;
    logic        found;
    tile_key_t   key;
    logic [7:0]  tile;
    logic        allocate;
    logic [15:0] keep;
    logic [15:0] present;
    logic [3:0]  last_slot;
    logic [15:0] dropped;
    drop_t       reason;
  } outcome_t;

  function automatic logic [TILES-1:0] tile_select(input logic enable, input logic [7:0] index);
    for (int tile = 0; tile < TILES; tile++) begin
      tile_select[tile] = enable && index == 8'(tile);
    end
  endfunction

  function automatic logic [7:0] tile_index(input logic [TILES-1:0] onehot);
    tile_index = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (onehot[tile]) begin
        tile_index = tile_index | 8'(tile);
      end
    end
  endfunction

  function automatic logic [15:0] slot_range(input logic [3:0] low, input logic [3:0] high);
    for (int slot = 0; slot < 16; slot++) begin
      slot_range[slot] = 4'(slot) >= low && 4'(slot) <= high;
    end
  endfunction

  function automatic logic [4:0] slot_count(input logic [15:0] slots);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] halves;
    for (int pair = 0; pair < 8; pair++) begin
      pairs[pair] = 2'(slots[2*pair]) + 2'(slots[2*pair+1]);
    end
    for (int quad = 0; quad < 4; quad++) begin
      quads[quad] = 3'(pairs[2*quad]) + 3'(pairs[2*quad+1]);
    end
    for (int half = 0; half < 2; half++) begin
      halves[half] = 4'(quads[2*half]) + 4'(quads[2*half+1]);
    end
    slot_count = 5'(halves[0]) + 5'(halves[1]);
  endfunction


  function automatic logic [LINKS-1:0] lowest_link(input logic [LINKS-1:0] request);
    lowest_link = '0;
    for (int link = LINKS - 1; link >= 0; link--) begin
      if (request[link]) begin
        lowest_link = '0;
        lowest_link[link] = 1'b1;
      end
    end
  endfunction

  // links above the last grant first
  function automatic logic [LINKS-1:0] round_robin(input logic [LINKS-1:0] request,
                                                   input logic [LINKS-1:0] upper);
    round_robin = (|(request & upper)) ? lowest_link(request & upper) : lowest_link(request);
  endfunction

  function automatic logic [LINKS-1:0] above(input logic [LINKS-1:0] grant);
    above = '0;
    for (int link = 1; link < LINKS; link++) begin
      above[link] = above[link-1] | grant[link-1];
    end
  endfunction

  // tile table view
  logic [TILES-1:0]               tile_free;
  logic [TILES-1:0]               tile_open;
  logic [TILES-1:0]               tile_closing;
  logic [TILES-1:0]               tile_queued;
  logic [TILES-1:0]               tile_idle;
  logic [TILES-1:0]               tile_expired;
  logic [TILES-1:0][KEY_BITS-1:0] tile_key;
  logic [TILES-1:0][15:0]         tile_present;

  // An age at the limit expires at the next strobe, so the limit is one below the tile age
  // (0 acts as 1).
  logic       strobe;
  logic [5:0] age_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe <= 1'b0;
      age_limit <= '0;
    end else begin
      strobe <= sym_strobe;
      age_limit <= (tile_age == '0) ? 6'd0 : tile_age - 6'd1;
    end
  end

  // accept headers and walk their blocks

  logic [LINKS-1:0]          walk_valid;
  walk_t                     walk [LINKS];
  walk_t                     walk_load [LINKS];
  logic [LINKS-1:0][9:0]     end_prb;
  logic [LINKS-1:0][2:0]     credits;
  logic [LINKS-1:0][2:0]     credit_next;
  logic [LINKS-1:0]          credit_ok;
  logic [LINKS-1:0]          fresh;
  logic [LINKS-1:0]          withdrawn;
  logic [LINKS-1:0]          dropped_issue;
  logic [LINKS-1:0]          walk_done;
  logic [LINKS-1:0]          accept_ready;
  logic [LINKS-1:0]          accept_grant;
  logic [LINKS-1:0]          accept_upper;
  logic [LINKS-1:0]          issue_ready;
  logic [LINKS-1:0]          issue_grant;
  logic [LINKS-1:0]          issue_other;
  walk_t                     fresh_walk;
  walk_t                     other_walk;
  request_t                  fresh_request;
  request_t                  other_request;
  logic [LINKS-1:0]          issue_upper;
  logic                      issue;
  walk_t                     issue_walk;
  request_t                  walk_request [LINKS];
  request_t                  issue_request;
  logic [LINKS-1:0][1:0]     killed;

  // stage registers
  logic                      s1_valid;
  request_t                  s1;
  logic                      s2_valid;
  request_t                  s2;
  logic                      s3_valid;
  request_t                  s3;
  logic                      s4_valid;
  outcome_t                  s4;
  logic [15:0]               s4_keep_count;

  assign hdr_accept = fresh;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      credit_next[link] = credits[link] - 3'(issue_grant[link]) + 3'(cmd_pop[link])
                        + 3'(killed[link]);
      walk_done[link] = walk[link].block >= walk[link].last_block;
    end
  end

  // precompute the fields of every offered header
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      end_prb[link] = hdr[link].start_prb + 10'(hdr[link].num_prb) - 10'd1;
      walk_load[link].eaxc = hdr[link].eaxc;
      walk_load[link].slot_tag = hdr[link].slot_tag;
      walk_load[link].symbol = hdr[link].symbol;
      walk_load[link].section_id = hdr[link].section_id;
      walk_load[link].start_prb = hdr[link].start_prb;
      walk_load[link].num_prb = hdr[link].num_prb;
      walk_load[link].block = hdr[link].start_prb[8:4];
      walk_load[link].last_block = end_prb[link][8:4];
      walk_load[link].final_slot = end_prb[link][3:0];
      walk_load[link].carrier_last = hdr[link].carrier_prbs - 9'd1;
      walk_load[link].first = 1'b1;
    end
  end

  // Accept is registered, so the header sampled at the edge stays offered in the accept cycle;
  // a header withdrawn in that cycle is dropped.
  assign withdrawn = fresh & ~hdr_valid;
  assign accept_ready = hdr_valid & ~fresh & ~walk_valid & credit_ok;
  assign accept_grant = round_robin(accept_ready, accept_upper) & ~link_kill;

  // One block request a cycle, a newly accepted header first; it always has a walk and a
  // credit. Kills and withdrawals stay out of this arbiter for timing, so a request issued in
  // such a cycle is dropped from stage 1 next.
  assign issue_ready = walk_valid & credit_ok;
  assign issue_other = round_robin(issue_ready, issue_upper);
  assign issue_grant = (|fresh) ? fresh : issue_other;
  assign issue = |issue_grant;

  // key, slots and needed slots of every link's next block, ahead of the grant
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      walk_request[link].link = 2'(link);
      walk_request[link].first = walk[link].first;
      walk_request[link].key.slot_tag = walk[link].slot_tag;
      walk_request[link].key.eaxc = walk[link].eaxc;
      walk_request[link].key.symbol = walk[link].symbol;
      walk_request[link].key.block = walk[link].block;
      walk_request[link].slots = slot_range(walk[link].first ? walk[link].start_prb[3:0] : 4'd0,
                                            walk_done[link] ? walk[link].final_slot : 4'd15);
      walk_request[link].last_slot = (walk[link].carrier_last[8:4] > walk[link].block)
                                   ? 4'd15 : walk[link].carrier_last[3:0];
    end
  end

  // select the granted link's block
  always_comb begin
    fresh_walk = '0;
    fresh_request = '0;
    other_walk = '0;
    other_request = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (fresh[link]) begin
        fresh_walk = fresh_walk | walk[link];
        fresh_request = fresh_request | walk_request[link];
      end
      if (issue_other[link]) begin
        other_walk = other_walk | walk[link];
        other_request = other_request | walk_request[link];
      end
    end
    issue_walk = (|fresh) ? fresh_walk : other_walk;
    issue_request = (|fresh) ? fresh_request : other_request;
  end

  // requests dropped by a kill give their credit back
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      killed[link] = 2'(s1_valid && s1.link == 2'(link) && (link_kill[link] || dropped_issue[link]))
                   + 2'(s2_valid && s2.link == 2'(link) && link_kill[link])
                   + 2'(s3_valid && s3.link == 2'(link) && link_kill[link]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= '0;
      fresh <= '0;
      dropped_issue <= '0;
      accept_upper <= '0;
      issue_upper <= '0;
      credit_ok <= '1;
      for (int link = 0; link < LINKS; link++) begin
        credits[link] <= 3'(CREDITS);
      end
    end else begin
      fresh <= accept_grant;
      dropped_issue <= link_kill | withdrawn;
      if (|accept_grant) begin
        accept_upper <= above(accept_grant);
      end
      if (issue) begin
        issue_upper <= above(issue_grant);
      end
      for (int link = 0; link < LINKS; link++) begin
        if (accept_grant[link]) begin
          walk_valid[link] <= 1'b1;
        end else if (link_kill[link] || withdrawn[link]) begin
          walk_valid[link] <= 1'b0;
        end else if (issue_grant[link] && walk_done[link]) begin
          walk_valid[link] <= 1'b0;
        end
        credits[link] <= credit_next[link];
        credit_ok[link] <= credit_next[link] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (accept_grant[link]) begin
        walk[link] <= walk_load[link];
      end else if (issue_grant[link]) begin
        walk[link].block <= walk[link].block + 5'd1;
        walk[link].first <= 1'b0;
      end
    end
  end

  // look up the section, compare tile and freed keys

  logic             freed_hit;
  logic [TILES-1:0] compare_hit;
  logic [2:0]       same_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1 <= '0;
      lk_valid <= 1'b0;
      lk_key <= '0;
    end else begin
      s1_valid <= issue;
      s1 <= issue_request;
      lk_valid <= issue && issue_walk.first;
      lk_key.eaxc <= issue_walk.eaxc;
      lk_key.section_id <= issue_walk.section_id;
      lk_key.slot_tag <= issue_walk.slot_tag;
      lk_key.symbol <= issue_walk.symbol;
      lk_key.start_prb <= issue_walk.start_prb;
      lk_key.num_prb <= issue_walk.num_prb;
    end
  end

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      compare_hit[tile] = !tile_free[tile] && tile_key[tile] == s1.key;
    end
  end

  // keys of the requests one, two and three ahead
  assign same_key[0] = s2.key == s1.key;
  assign same_key[1] = s3.key == s1.key;
  assign same_key[2] = s4.key == s1.key;

  // forward allocations of the requests two and three ahead

  logic [TILES-1:0] s2_hit;
  logic             s2_freed;
  logic [2:0]       s2_same;
  logic             same_ahead;
  logic             forward_s4;
  logic             forward_s5;
  logic             s5_valid;
  logic [7:0]       s5_tile;
  logic             s5_allocate;
  logic [4:0]       s5_count;
  logic             s6_valid;
  logic [7:0]       s6_tile;
  logic [5:0]       s6_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !link_kill[s1.link] && !dropped_issue[s1.link];
    end
    s2 <= s1;
    s2_hit <= compare_hit;
    s2_freed <= freed_hit;
    s2_same <= same_key;
  end

  assign same_ahead = s2_same[0] && s3_valid;
  assign forward_s4 = s2_same[1] && s4_valid && s4.allocate;
  assign forward_s5 = s2_same[2] && s5_valid && s5_allocate;

  // take the hit or allocate, claim the slots

  logic [TILES-1:0] s3_select;
  logic [7:0]       s3_index;
  logic             s3_hit;
  logic             s3_freed;
  logic             s3_same;
  logic [LINKS-1:0] lookup_found;
  logic [15:0]      table_present;
  logic             table_open;
  logic             pending_new;
  logic [15:0]      pending_slots;
  logic             hit;
  logic             hit_open;
  logic [15:0]      hit_present;
  logic             covered;
  logic             found;
  logic             kill;
  logic             allocating;
  logic             late;
  logic             overflow;
  logic [15:0]      keep;
  logic [15:0]      dropped;
  logic [7:0]       claim_tile;
  logic             consume_free;
  logic             free_found;
  logic [7:0]       free_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !link_kill[s2.link];
    end
    s3 <= s2;
    s3_same <= same_ahead;
    s3_freed <= s2_freed;
    s3_hit <= forward_s4 || forward_s5 || (|s2_hit);
    if (forward_s4) begin
      s3_select <= tile_select(1'b1, s4.tile);
      s3_index <= s4.tile;
    end else if (forward_s5) begin
      s3_select <= tile_select(1'b1, s5_tile);
      s3_index <= s5_tile;
    end else begin
      s3_select <= s2_hit;
      s3_index <= tile_index(s2_hit);
    end
  end

  // re-read state and slots of the hit tile
  always_comb begin
    table_present = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (s3_select[tile]) begin
        table_present = table_present | tile_present[tile];
      end
    end
    table_open = |(s3_select & tile_open);
  end

  // The request just ahead may have allocated the tile for this key, or claimed slots of the
  // hit tile, neither of which the table shows yet.
  assign pending_new = s3_same && s4_valid && s4.allocate;
  assign pending_slots = (s4_valid && s4.tile == s3_index) ? s4.keep : 16'd0;
  assign hit = pending_new || s3_hit;
  assign hit_open = pending_new || table_open;
  assign hit_present = pending_new ? s4.keep : (table_present | pending_slots);
  assign covered = &(hit_present | ~slot_range(4'd0, s3.last_slot));

  assign found = s3.first ? lk_hit : lookup_found[s3.link];
  assign kill = link_kill[s3.link];

  // classify the block
  always_comb begin
    late = 1'b0;
    overflow = 1'b0;
    allocating = 1'b0;
    keep = '0;
    dropped = '0;
    claim_tile = pending_new ? s4.tile : s3_index;
    if (hit) begin
      if (!hit_open || covered) begin
        late = 1'b1;
        dropped = s3.slots;
      end else begin
        keep = s3.slots & ~hit_present;
        dropped = s3.slots & hit_present;
      end
    end else if (s3_freed) begin
      late = 1'b1;
      dropped = s3.slots;
    end else if (free_found) begin
      allocating = 1'b1;
      keep = s3.slots;
      claim_tile = free_index;
    end else begin
      overflow = 1'b1;
      dropped = s3.slots;
    end
  end

  assign consume_free = s3_valid && !kill && found && allocating;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s4 <= '0;
      s4_keep_count <= '0;
      lookup_found <= '0;
    end else begin
      s4_valid <= s3_valid && !kill;
      s4.link <= s3.link;
      s4.first <= s3.first;
      s4.found <= found;
      s4.key <= s3.key;
      s4.tile <= claim_tile;
      s4.allocate <= consume_free;
      s4.keep <= keep & {16{found}};
      s4_keep_count <= keep & {16{found}};
      s4.present <= hit ? hit_present : 16'd0;
      s4.last_slot <= s3.last_slot;
      s4.dropped <= dropped & {16{found}};
      s4.reason <= late ? DROP_LATE : (overflow ? DROP_OVERFLOW : DROP_DUPLICATE);
      if (s3_valid && s3.first) begin
        lookup_found[s3.link] <= lk_hit;
      end
    end
  end

  // keep the next free tile ready

  logic [TILES-1:0] claim_select;
  logic [TILES-1:0] free_avail;
  logic [TILES-1:0] s4_allocated;
  logic             lowest_found;
  logic [7:0]       lowest_index;
  logic             second_found;
  logic [7:0]       second_index;
  logic             lowest_taken;
  logic [2:0]       unused_found;
  logic [2:0][7:0]  unused_index;

  assign claim_select = tile_select(s4_valid, s4.tile);
  assign free_avail = tile_free & ~(s4.allocate ? s4_allocated : '0);

  fhr_matcher_first #(
    .WIDTH(TILES),
    .INDEX_BITS(8)
  ) u_free_first (
    .request      (free_avail),
    .found        (lowest_found),
    .index        (lowest_index),
    .found_second (second_found),
    .index_second (second_index)
  );

  // The tile being allocated is still free in the table, and it is either the lowest free tile
  // or, after a lower one was freed, above it.
  assign lowest_taken = lowest_index == free_index;

  // decode the allocated tile a cycle early, off the finder's path
  always_ff @(posedge clk) begin
    s4_allocated <= tile_select(1'b1, free_index);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_found <= 1'b0;
      free_index <= '0;
    end else if (consume_free && lowest_taken) begin
      free_found <= second_found;
      free_index <= second_index;
    end else begin
      free_found <= lowest_found;
      free_index <= lowest_index;
    end
  end

  // issue the command, update the table, count drops

  logic                      c1_valid;
  cancel_t                   c1;
  logic                      c2_valid;
  cancel_t                   c2;
  logic                      c3_valid;
  logic [7:0]                c3_tile;
  logic [4:0]                c3_count;
  logic                      c4_valid;
  logic [7:0]                c4_tile;
  logic [5:0]                c4_words;
  logic [15:0]               present_after;
  logic                      complete;
  logic                      claimed;
  logic [4:0]                drop_count;
  logic [L1_PORTS-1:0]       release_ok;

  assign cmd_valid = s4_valid;
  assign cmd_link = s4.link;
  assign cmd.tile = s4.tile;
  assign cmd.keep = s4.keep;

  // Slots of the tile read in stage 3 may since have been cancelled, and a cancelled slot
  // must not count toward completion.
  always_comb begin
    present_after = s4.present;
    if (c2_valid && c2.tile == s4.tile) begin
      present_after = present_after & ~c2.slots;
    end
    if (c1_valid && c1.tile == s4.tile) begin
      present_after = present_after & ~c1.slots;
    end
    present_after = present_after | s4.keep;
  end

  assign claimed = s4_valid && s4.keep != '0;
  assign complete = claimed && &(present_after | ~slot_range(4'd0, s4.last_slot));
  assign drop_count = slot_count(s4.dropped);

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_unknown_section <= 1'b0;
      ev_duplicate_prb <= '0;
      ev_late_prb <= '0;
      ev_tile_overflow <= '0;
      s5_valid <= 1'b0;
      s5_allocate <= 1'b0;
      s5_count <= '0;
      tiles_in_use <= '0;
    end else begin
      ev_unknown_section <= s4_valid && s4.first && !s4.found;
      ev_duplicate_prb <= (s4_valid && s4.reason == DROP_DUPLICATE) ? drop_count : 5'd0;
      ev_late_prb <= (s4_valid && s4.reason == DROP_LATE) ? drop_count : 5'd0;
      ev_tile_overflow <= (s4_valid && s4.reason == DROP_OVERFLOW) ? drop_count : 5'd0;
      s5_valid <= s4_valid;
      s5_allocate <= s4_valid && s4.allocate;
      s5_count <= slot_count(s4_keep_count);
      tiles_in_use <= tiles_in_use + 8'(s4_valid && s4.allocate)
                    - 8'(freed_valid[0]) - 8'(freed_valid[1]);
    end
    s5_tile <= s4.tile;
  end

  // The claim's words reach the count three cycles after the claim, well before any write of
  // the block can be acked, and the queue guard covers the cycles in between.

  logic [TILES-1:0] count_select;
  logic [TILES-1:0] add_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
      s6_words <= '0;
    end else begin
      s6_valid <= s5_valid;
      s6_words <= {s5_count, 1'b0} + 6'(s5_count);
    end
    s6_tile <= s5_tile;
  end

  assign count_select = tile_select(s5_valid, s5_tile);
  assign add_select = tile_select(s6_valid, s6_tile);

  // apply cancels, slots first and words later

  logic [TILES-1:0] cancel_select;
  logic [TILES-1:0] remove_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
    end else begin
      c1_valid <= cancel_valid;
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
      c4_valid <= c3_valid;
    end
    c1 <= cancel;
    c2 <= c1;
    c3_tile <= c2.tile;
    c3_count <= slot_count(c2.slots);
    c4_tile <= c3_tile;
    c4_words <= {c3_count, 1'b0} + 6'(c3_count);
  end

  assign cancel_select = tile_select(c1_valid, c1.tile);
  assign remove_select = tile_select(c4_valid, c4_tile);

  // count write acks per tile

  logic [GROUPS-1:0]            ack_valid_r;
  logic [GROUPS-1:0][7:0]       ack_tile_r;
  logic [GROUPS-1:0][TILES-1:0] ack_select;
  logic [TILES-1:0][3:0]        ack_sum;
  logic [TILES-1:0][3:0]        ack_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid_r <= '0;
      ack_count <= '0;
    end else begin
      ack_valid_r <= ack_valid;
      ack_count <= ack_sum;
    end
    ack_tile_r <= ack_tile;
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      ack_select[group] = tile_select(ack_valid_r[group], ack_tile_r[group]);
    end
    for (int tile = 0; tile < TILES; tile++) begin
      ack_sum[tile] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        ack_sum[tile] = ack_sum[tile] + 4'(ack_select[group][tile]);
      end
    end
  end

  // queue one idle closing tile a cycle

  logic [TILES-1:0] queue_ready;
  logic [TILES-1:0] queue_select;
  logic             queue_valid;
  logic [7:0]       queue_index;
  logic             queue_found;
  logic [7:0]       queue_next;

  assign queue_select = tile_select(queue_valid, queue_index);

  // A claim in stages 4 to 6 has not reached the words in flight yet.
  assign queue_ready = tile_closing & tile_idle & ~queue_select
                     & ~(claimed ? claim_select : '0)
                     & ~((s5_count != '0) ? count_select : '0)
                     & ~((s6_words != '0) ? add_select : '0);

  fhr_matcher_first #(
    .WIDTH(TILES),
    .INDEX_BITS(8)
  ) u_queue_first (
    .request      (queue_ready),
    .found        (queue_found),
    .index        (queue_next),
    .found_second (unused_found[0]),
    .index_second (unused_index[0])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 1'b0;
      queue_index <= '0;
      ev_tile_complete <= 1'b0;
      ev_tile_expired <= 1'b0;
    end else begin
      queue_valid <= queue_found;
      queue_index <= queue_next;
      ev_tile_complete <= queue_valid && !(|(queue_select & tile_expired));
      ev_tile_expired <= queue_valid && (|(queue_select & tile_expired));
    end
  end

  // offer queued tiles to the drain

  logic [TILES-1:0] pick_select;
  logic [TILES-1:0] offer_select;
  logic [TILES-1:0] offer_upper;
  logic             pick_valid;
  logic [7:0]       pick_index;
  logic [3:0]       offer_group;
  logic             upper_found;
  logic [7:0]       upper_index;
  logic             lower_found;
  logic [7:0]       lower_index;
  logic             offer_load;
  logic             offer_room;
  logic [3:0]       drain_free_count;
  logic [18:0]      pick_key;
  logic             pick_expired;
  logic [15:0]      pick_present;

  assign pick_select = tile_select(1'b1, pick_index);
  assign offer_select = tile_select(q_valid, q_tile.tile);
  assign offer_load = (!q_valid || q_ready) && offer_room;
  assign offer_room = drain_free_count > 4'(q_valid);

  // Priority rotates over groups of 16 tiles, which keeps the pointer compare small.
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      offer_upper[tile] = 4'(tile / 16) > offer_group;
    end
  end

  fhr_matcher_first #(
    .WIDTH(TILES),
    .INDEX_BITS(8)
  ) u_offer_upper (
    .request      (tile_queued & offer_upper),
    .found        (upper_found),
    .index        (upper_index),
    .found_second (unused_found[1]),
    .index_second (unused_index[1])
  );

  fhr_matcher_first #(
    .WIDTH(TILES),
    .INDEX_BITS(8)
  ) u_offer_lower (
    .request      (tile_queued),
    .found        (lower_found),
    .index        (lower_index),
    .found_second (unused_found[2]),
    .index_second (unused_index[2])
  );

  always_comb begin
    pick_key = '0;
    pick_present = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (pick_select[tile]) begin
        pick_key = pick_key | tile_key[tile];
        pick_present = pick_present | tile_present[tile];
      end
    end
    pick_expired = |(pick_select & tile_expired);
  end

  // The picked tile leaves the queued state at the end of the next cycle, so no pick is made
  // while one is held.
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_index <= '0;
      offer_group <= '0;
      q_valid <= 1'b0;
      q_tile <= '0;
    end else begin
      if (offer_load) begin
        q_valid <= pick_valid;
        q_tile.tile <= pick_index;
        q_tile.tag <= {pick_expired, pick_key};
        q_tile.present <= pick_present;
      end else if (q_ready) begin
        q_valid <= 1'b0;
      end
      if (!pick_valid) begin
        pick_valid <= upper_found || lower_found;
        pick_index <= upper_found ? upper_index : lower_index;
        if (upper_found || lower_found) begin
          offer_group <= upper_found ? upper_index[7:4] : lower_index[7:4];
        end
      end else if (offer_load) begin
        pick_valid <= 1'b0;
      end
    end
  end

  // hold the keys of drained tiles until their free

  logic [DRAIN_SLOTS-1:0]                    drain_used;
  logic [DRAIN_SLOTS-1:0][7:0]               drain_tile;
  logic [DRAIN_SLOTS-1:0][KEY_BITS-1:0]      drain_key;
  logic [DRAIN_SLOTS-1:0]                    drain_take;
  logic [L1_PORTS-1:0][DRAIN_SLOTS-1:0]      drain_match;
  logic [L1_PORTS-1:0]                       release_valid;
  logic [L1_PORTS-1:0][7:0]                  release_tile;
  logic [L1_PORTS-1:0][KEY_BITS-1:0]         release_key;
  logic [L1_PORTS-1:0]                       freed_valid;
  logic [L1_PORTS-1:0][7:0]                  freed_tile;
  logic [L1_PORTS-1:0][KEY_BITS-1:0]         freed_key;
  logic [L1_PORTS-1:0][TILES-1:0]            freed_select;

  // store a taken tile's key in the first unused slot
  always_comb begin
    drain_take = '0;
    for (int slot = DRAIN_SLOTS - 1; slot >= 0; slot--) begin
      if (!drain_used[slot]) begin
        drain_take = '0;
        drain_take[slot] = q_valid && q_ready;
      end
    end
    drain_free_count = '0;
    for (int slot = 0; slot < DRAIN_SLOTS; slot++) begin
      drain_free_count = drain_free_count + 4'(!drain_used[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= '0;
    end else begin
      release_valid <= free_valid;
    end
    release_tile <= free_tile;
  end

  // find the key of every freed tile
  always_comb begin
    for (int port = 0; port < L1_PORTS; port++) begin
      release_key[port] = '0;
      for (int slot = 0; slot < DRAIN_SLOTS; slot++) begin
        drain_match[port][slot] = release_valid[port] && drain_used[slot]
                                && drain_tile[slot] == release_tile[port];
        if (drain_match[port][slot]) begin
          release_key[port] = release_key[port] | drain_key[slot];
        end
      end
      release_ok[port] = |drain_match[port];
    end
  end

  // the tile becomes free as its key enters the freed list
  always_ff @(posedge clk) begin
    if (rst) begin
      freed_valid <= '0;
    end else begin
      freed_valid <= release_ok;
    end
    freed_tile <= release_tile;
    freed_key <= release_key;
  end

  always_comb begin
    for (int port = 0; port < L1_PORTS; port++) begin
      freed_select[port] = tile_select(freed_valid[port], freed_tile[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_used <= '0;
    end else begin
      drain_used <= (drain_used | drain_take) & ~drain_match[0] & ~drain_match[1];
    end
    for (int slot = 0; slot < DRAIN_SLOTS; slot++) begin
      if (drain_take[slot]) begin
        drain_tile[slot] <= q_tile.tile;
        drain_key[slot] <= q_tile.tag[KEY_BITS-1:0];
      end
    end
  end

  fhr_matcher_freed #(
    .ENTRIES(32),
    .KEY_BITS(KEY_BITS),
    .PORTS(L1_PORTS)
  ) u_freed (
    .clk        (clk),
    .rst        (rst),
    .strobe          (strobe),
    .age_limit       (age_limit),
    .insert          (freed_valid),
    .insert_key      (freed_key),
    .lookup_key      (s1.key),
    .hit             (freed_hit)
  );

  // tile table

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    fhr_tile_entry #(
      .KEY_BITS(KEY_BITS)
    ) u_entry (
      .clk          (clk),
      .rst          (rst),
      .claim        (claim_select[tile]),
      .allocate     (claim_select[tile] && s4.allocate),
      .complete     (claim_select[tile] && complete),
      .claim_slots  (s4.keep),
      .claim_key    (s4.key),
      .cancel       (cancel_select[tile]),
      .cancel_slots (c1.slots),
      .add_words    (add_select[tile]),
      .claim_words  (s6_words),
      .remove_words (remove_select[tile]),
      .cancel_words (c4_words),
      .ack_count    (ack_count[tile]),
      .strobe         (strobe),
      .age_limit      (age_limit),
      .to_queued    (queue_select[tile]),
      .to_offered   (pick_valid && pick_select[tile]),
      .to_draining  (offer_select[tile] && q_ready),
      .to_free      (freed_select[0][tile] || freed_select[1][tile]),
      .is_free      (tile_free[tile]),
      .is_open      (tile_open[tile]),
      .is_closing   (tile_closing[tile]),
      .is_queued    (tile_queued[tile]),
      .idle         (tile_idle[tile]),
      .key          (tile_key[tile]),
      .present      (tile_present[tile]),
      .expired      (tile_expired[tile])
    );
  end

  // count accepted sections

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_uplane_section <= 1'b0;
    end else begin
      ev_uplane_section <= |(fresh & hdr_valid);
    end
  end

endmodule
