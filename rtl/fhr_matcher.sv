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
  input  logic                      lk_mismatch,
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
  output logic                      ev_comp_mismatch,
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
  localparam int CANCEL_DEPTH = 4;
  localparam int COMMANDS = 4;
  localparam int QUEUE_DEPTH = 4;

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
    logic [3:0]  width;
    logic        first;
  } walk_t;

  // Cancels, queueing and offers to the drain borrow a pipeline slot to use its read and
  // write ports.
  typedef enum logic [1:0] {
    OP_BLOCK  = 2'd0,
    OP_CANCEL = 2'd1,
    OP_QUEUE  = 2'd2,
    OP_OFFER  = 2'd3
  } op_t;

  // request in stages 1 to 3
  typedef struct packed {
    op_t         op;
    logic [7:0]  tile;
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

  // block outcome and slot write in stage 4
  typedef struct packed {
    logic [1:0]  link;
    logic        first;
    logic        found;
    logic [7:0]  tile;
    logic        allocate;
    logic        reopen;
    logic [15:0] keep;
    logic [15:0] present;
    logic [3:0]  last_slot;
    logic [15:0] dropped;
    drop_t       reason;
  } outcome_t;

  // decode the group and the member apart, so that each index bit drives a few gates
  function automatic logic [TILES-1:0] tile_select(input logic enable, input logic [7:0] index);
    logic [TILES/16-1:0] group_line;
    logic [15:0]         member_line;
    for (int group = 0; group < TILES / 16; group++) begin
      group_line[group] = enable && index[7:4] == 4'(group);
    end
    for (int member = 0; member < 16; member++) begin
      member_line[member] = index[3:0] == 4'(member);
    end
    for (int tile = 0; tile < TILES; tile++) begin
      tile_select[tile] = group_line[tile / 16] && member_line[tile % 16];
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
  logic [TILES-1:0]               tile_settling;
  logic [TILES-1:0]               tile_queued;
  logic [TILES-1:0]               tile_expired;
  logic [TILES-1:0][KEY_BITS-1:0] tile_key;
  logic [TILES-1:0][5:0]          tile_stamp;
  logic [TILES-1:0][15:0]         tile_present;
  logic [TILES-1:0]               write_select;
  logic [TILES-1:0]               allocate_select;
  logic [TILES-1:0]               scan_acting;
  logic                           scan_expire;

  // symbol count and tile age
  logic       strobe;
  logic [5:0] symbol_count;
  logic [5:0] age;

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe <= 1'b0;
      symbol_count <= '0;
      age <= 6'd1;
    end else begin
      strobe <= sym_strobe;
      symbol_count <= symbol_count + 6'(strobe);
      age <= (tile_age == '0) ? 6'd1 : tile_age;
    end
  end

  // hold cancels until they get a pipeline slot

  cancel_t [CANCEL_DEPTH-1:0]    cancel_queue;
  logic [2:0]                    cancel_count;
  cancel_t                       cancel_head;
  logic                          cancel_take;

  assign cancel_head = cancel_queue[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      cancel_count <= '0;
    end else begin
      cancel_count <= cancel_count + 3'(cancel_valid) - 3'(cancel_take);
    end
  end

  // The first empty entry is loaded whether or not a cancel arrives, so that the gates
  // depend on registers only.
  for (genvar entry = 0; entry < CANCEL_DEPTH; entry++) begin : g_cancel
    logic    entry_clock;
    cancel_t entry_cancel;
    cancel_t entry_stored;

    fhr_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (cancel_take || 3'(entry) == cancel_count),
      .test_enable(1'b0),
      .gclk       (entry_clock)
    );

    if (entry < CANCEL_DEPTH - 1) begin : g_shift
      assign entry_cancel = (cancel_take && !(cancel_valid && 3'(entry) == cancel_count - 3'd1))
                          ? cancel_queue[entry+1] : cancel;
    end else begin : g_last
      assign entry_cancel = cancel;
    end

    always_ff @(posedge entry_clock) begin
      entry_stored <= entry_cancel;
    end

    assign cancel_queue[entry] = entry_stored;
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
  logic                      op_issue;
  logic                      queue_take;
  logic [QUEUE_DEPTH-1:0][7:0] queue_list;
  logic [2:0]                  queue_count;
  logic                      offer_want;
  logic                      offer_take;
  logic                      offer_valid;
  logic [7:0]                offer_index;
  walk_t                     issue_walk;
  request_t                  walk_request [LINKS];
  request_t                  issue_request;
  request_t                  op_request;
  logic [LINKS-1:0][1:0]     killed;

  // stage registers
  logic                      s1_valid;
  request_t                  s1;
  logic                      s2_valid;
  request_t                  s2;
  logic                      s3_valid;
  request_t                  s3;
  logic                      s4_valid;
  logic                      s4_write;
  outcome_t                  s4;
  logic                      s4_written;
  logic                      s4_cancel;
  logic                      s4_allocated;
  logic [15:0]               s4_keep;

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
      walk_load[link].width = hdr[link].width;
      walk_load[link].first = 1'b1;
    end
  end

  // Accept is registered, so the header sampled at the edge stays offered in the accept cycle;
  // a header withdrawn in that cycle is dropped. No header is accepted while cancels wait, so
  // that they find free slots.
  assign withdrawn = fresh & ~hdr_valid;
  assign accept_ready = hdr_valid & ~fresh & ~walk_valid & credit_ok
                      & {LINKS{cancel_count == '0}};
  assign accept_grant = round_robin(accept_ready, accept_upper) & ~link_kill;

  // One request a cycle: a newly accepted header first, then a cancel, a tile to queue or an
  // offer to the drain, then the other walks. Kills and withdrawals stay out of this arbiter
  // for timing, so a request issued in such a cycle is dropped from stage 1 next.
  assign op_issue = !(|fresh) && (cancel_count != '0 || queue_count != '0 || offer_want);
  assign cancel_take = op_issue && cancel_count != '0;
  assign queue_take = op_issue && cancel_count == '0 && queue_count != '0;
  assign offer_take = op_issue && cancel_count == '0 && queue_count == '0;
  assign issue_ready = walk_valid & credit_ok;
  assign issue_other = round_robin(issue_ready, issue_upper);
  assign issue_grant = (|fresh) ? fresh : (op_issue ? '0 : issue_other);
  assign issue = |issue_grant;

  // key, slots and needed slots of every link's next block, ahead of the grant
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      walk_request[link].op = OP_BLOCK;
      walk_request[link].tile = '0;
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

  always_comb begin
    op_request = '0;
    if (cancel_count != '0) begin
      op_request.op = OP_CANCEL;
      op_request.tile = cancel_head.tile;
      op_request.slots = cancel_head.slots;
    end else if (queue_count != '0) begin
      op_request.op = OP_QUEUE;
      op_request.tile = queue_list[0];
    end else begin
      op_request.op = OP_OFFER;
      op_request.tile = offer_index;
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
    issue_request = (|fresh) ? fresh_request : (op_issue ? op_request : other_request);
  end

  // Compare every link's next key with the requests in stages 1 and 2 ahead of the grant,
  // so that stage 1 gets the result from a register instead of comparing after the wide
  // fanout of its own key.
  logic [1:0][LINKS-1:0] link_same;
  logic [1:0]            issue_same;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      link_same[0][link] = s1.op == OP_BLOCK && walk_request[link].key == s1.key;
      link_same[1][link] = s2.op == OP_BLOCK && walk_request[link].key == s2.key;
    end
    for (int ahead = 0; ahead < 2; ahead++) begin
      if (|fresh) begin
        issue_same[ahead] = |(fresh & link_same[ahead]);
      end else begin
        issue_same[ahead] = !op_issue && |(issue_other & link_same[ahead]);
      end
    end
  end

  // requests dropped by a kill give their credit back
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      killed[link] = 2'(s1_valid && s1.op == OP_BLOCK && s1.link == 2'(link)
                        && (link_kill[link] || dropped_issue[link]))
                   + 2'(s2_valid && s2.op == OP_BLOCK && s2.link == 2'(link) && link_kill[link])
                   + 2'(s3_valid && s3.op == OP_BLOCK && s3.link == 2'(link) && link_kill[link]);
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

  for (genvar link = 0; link < LINKS; link++) begin : g_walk
    logic       header_clock;
    walk_t      header;
    logic [4:0] block;
    logic       first;

    // An idle link loads every offered header, so that the accept needs no enable here.
    fhr_clock_gate u_header_gate (
      .clk        (clk),
      .enable     (!walk_valid[link]),
      .test_enable(1'b0),
      .gclk       (header_clock)
    );

    always_ff @(posedge header_clock) begin
      header <= walk_load[link];
    end

    // step through the blocks
    always_ff @(posedge clk) begin
      if (accept_grant[link]) begin
        block <= walk_load[link].block;
        first <= 1'b1;
      end else if (issue_grant[link]) begin
        block <= block + 5'd1;
        first <= 1'b0;
      end
    end

    always_comb begin
      walk[link] = header;
      walk[link].block = block;
      walk[link].first = first;
    end
  end

  // look up the section, compare tile and left keys

  logic             freed_hit;
  logic [TILES-1:0] compare_hit;
  logic [1:0]       s1_same;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1 <= '0;
      s1_same <= '0;
      lk_valid <= 1'b0;
      lk_key <= '0;
    end else begin
      s1_valid <= issue || op_issue;
      s1 <= issue_request;
      s1_same <= issue_same;
      lk_valid <= issue && issue_walk.first;
      lk_key.eaxc <= issue_walk.eaxc;
      lk_key.section_id <= issue_walk.section_id;
      lk_key.slot_tag <= issue_walk.slot_tag;
      lk_key.symbol <= issue_walk.symbol;
      lk_key.start_prb <= issue_walk.start_prb;
      lk_key.num_prb <= issue_walk.num_prb;
      lk_key.width <= issue_walk.width;
    end
  end

  // A tile allocated in stage 4 is still free in the table but must be found.
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      compare_hit[tile] = (!tile_free[tile] || allocate_select[tile]) && tile_key[tile] == s1.key;
    end
  end

  // register the hits as the tile to read

  logic [TILES-1:0]    s2_read;
  logic [TILES-1:0]    s2_operation;
  logic                s2_any;
  logic [7:0]          s2_index;
  logic [1:0]          s2_same;
  logic                same_ahead;
  logic                forward_s4;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid
               && (s1.op != OP_BLOCK || !(link_kill[s1.link] || dropped_issue[s1.link]));
    end
    s2 <= s1;
    s2_read <= (s1.op == OP_BLOCK) ? compare_hit : tile_select(1'b1, s1.tile);
    s2_same <= s1_same;
  end

  // The key and the expired flag are read for cancels, queueing and offers only, from a
  // select of their own that keeps these loads off the slot read.
  always_ff @(posedge clk) begin
    s2_operation <= tile_select(s1.op != OP_BLOCK, s1.tile);
  end

  // find the index, forward the allocation of the request two ahead
  assign s2_any = |s2_read;
  assign s2_index = tile_index(s2_read);
  assign same_ahead = s2_same[0] && s3_valid;
  assign forward_s4 = s2_same[1] && s4_valid && s4_allocated;

  // read the tile
  logic [TILES-1:0]    open_after;
  logic [15:0]         read_present;
  logic                read_open;
  logic [KEY_BITS-1:0] read_key;
  logic                read_expired;
  logic                read_closed;
  logic                write_ahead;
  logic                complete;

  // The scanner closes a tile by age at the end of this cycle, which stage 3 must see.
  assign open_after = tile_open & ~(scan_acting & {TILES{scan_expire}});

  always_comb begin
    read_present = '0;
    read_key = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (s2_read[tile]) begin
        read_present = read_present | tile_present[tile];
      end
      if (s2_operation[tile]) begin
        read_key = read_key | tile_key[tile];
      end
    end
    read_open = |(s2_read & open_after);
    read_expired = |(s2_operation & tile_expired);
    read_closed = |(s2_operation & tile_closing & ~tile_expired);
    write_ahead = |(s2_read & write_select);
  end

  // Stage 4 writes the slots at the end of this cycle, and with a forwarded allocation it
  // writes the tile that this request takes. A cancel there reopens a tile that closed
  // complete, and no tile stays closed complete after a cancel.
  logic [15:0]         s3_present;
  logic                s3_open;
  logic                s3_closed;
  logic [KEY_BITS-1:0] s3_key;
  logic                s3_expired;
  logic [7:0]          index_next;
  logic                reopen;
  logic                reopen_next;

  always_comb begin
    if (s2.op != OP_BLOCK) begin
      index_next = s2.tile;
    end else if (forward_s4) begin
      index_next = s4.tile;
    end else begin
      index_next = s2_index;
    end
  end

  // A cancel in stage 3 reopens this request's tile at the end of the next cycle. It is
  // taken into the open state here, which keeps it off the classification in stage 3.
  assign reopen_next = reopen && index_next == s3.tile;

  always_ff @(posedge clk) begin
    s3_present <= (forward_s4 || write_ahead) ? s4.present : read_present;
    if (forward_s4) begin
      s3_open <= !complete;
    end else begin
      s3_open <= ((read_open || (write_ahead && (s4.allocate || s4.reopen)))
                  && !(write_ahead && complete)) || reopen_next;
    end
    s3_closed <= (read_closed && !(write_ahead && s4_cancel)) || (write_ahead && complete);
    s3_key <= read_key;
    s3_expired <= read_expired;
  end

  // take the hit or allocate, claim the slots

  logic [7:0]       s3_index;
  logic             s3_hit;
  logic             s3_freed;
  logic             s3_same;
  logic             s3_block;
  logic             s3_cancel;
  logic             s3_queue;
  logic             s3_offer;
  logic [LINKS-1:0] lookup_found;
  logic [7:0]       read_index;
  logic [TILES-1:0] offer_select;
  logic             pending_new;
  logic             s3_cancel_ahead;
  logic             hit;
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
  logic             claim_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && (s2.op != OP_BLOCK || !link_kill[s2.link]);
    end
    s3 <= s2;
    s3_same <= same_ahead;
    s3_freed <= freed_hit;
    s3_hit <= forward_s4 || s2_any;
    s3_index <= index_next;
    s3_cancel_ahead <= s2.op == OP_CANCEL && s3_cancel && s2.tile == s3.tile;
  end

  assign s3_block = s3_valid && s3.op == OP_BLOCK;
  assign s3_cancel = s3_valid && s3.op == OP_CANCEL;
  assign s3_queue = s3_valid && s3.op == OP_QUEUE;
  assign s3_offer = s3_valid && s3.op == OP_OFFER;

  // The request just ahead may have allocated the tile for this key, which the compare did
  // not see and the table does not show yet. The slots then come from stage 4.
  assign pending_new = s3_same && s4_valid && s4_allocated;
  assign read_index = s3_index;
  assign offer_select = tile_select(s3_offer, read_index);

  // take the slot write of the request just ahead
  assign hit_present = (pending_new || (s4_written && s4.tile == read_index)) ? s4.present
                                                                              : s3_present;
  assign hit = pending_new || s3_hit;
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
    claim_tile = pending_new ? s4.tile : read_index;
    if (hit) begin
      if (!(pending_new || s3_open) || covered) begin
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

  // The section lookup answers late in the cycle from across the core, so the block is
  // classified as if its section were found and stage 4 applies the answer. A free tile
  // taken by a block of an unknown section is not allocated and stays free.
  assign consume_free = s3_block && !kill && allocating;
  assign claim_write = s3_block && !kill && keep != '0;

  // A cancel that finds its tile closed complete reopens it, unless a cancel just ahead does.
  // A tile that the claim just ahead completes is reopened too but not flagged, to keep the
  // stage 4 compare off this path, so requests right behind the cancel count as late.
  assign reopen = s3_cancel && s3_closed && !s3_cancel_ahead;

  // slot write and allocation of the request in stage 4
  assign s4_written = s4_write && s4.found;
  assign s4_cancel = s4_write && !s4_valid;
  assign s4_allocated = s4.allocate && s4.found;
  assign s4_keep = s4.keep & {16{s4.found}};
  assign write_select = tile_select(s4_written, s4.tile);
  assign allocate_select = s4.allocate ? write_select : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s4_write <= 1'b0;
      s4 <= '0;
      lookup_found <= '0;
    end else begin
      s4_valid <= s3_block && !kill;
      s4_write <= claim_write || s3_cancel;
      s4.link <= s3.link;
      s4.first <= s3.first;
      s4.found <= found || !s3_block;
      s4.tile <= s3_block ? claim_tile : s3.tile;
      s4.allocate <= consume_free;
      s4.reopen <= reopen;
      s4.keep <= keep;
      if (s3_cancel) begin
        s4.present <= hit_present & ~s3.slots;
      end else if (allocating) begin
        s4.present <= keep;
      end else begin
        s4.present <= hit_present | keep;
      end
      s4.last_slot <= s3.last_slot;
      s4.dropped <= dropped;
      s4.reason <= late ? DROP_LATE : (overflow ? DROP_OVERFLOW : DROP_DUPLICATE);
      if (s3_block && s3.first) begin
        lookup_found[s3.link] <= lk_hit;
      end
    end
  end

  // keep a free tile ready; its key and stamp are written ahead

  logic [TILES-1:0] reserve_select;
  logic             next_found;
  logic [7:0]       next_index;

  assign reserve_select = tile_select(free_found, free_index);

  fhr_matcher_first #(
    .WIDTH(TILES),
    .GROUP_BITS(4),
    .INDEX_BITS(8)
  ) u_free_first (
    .clk     (clk),
    .request (tile_free & ~reserve_select & ~allocate_select),
    .found   (next_found),
    .index   (next_index)
  );

  // The search result is registered every cycle and the choice between it and the tile
  // kept from the cycle before is made after the registers, so the late consume only
  // drives a one-bit register instead of the end of the search.
  logic       free_take;
  logic       searched_found;
  logic [7:0] searched_index;
  logic       kept_found;
  logic [7:0] kept_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_take <= 1'b1;
      searched_found <= 1'b0;
      kept_found <= 1'b0;
    end else begin
      free_take <= !free_found || consume_free;
      searched_found <= next_found;
      kept_found <= free_found;
    end
    searched_index <= next_index;
    kept_index <= free_index;
  end

  assign free_found = free_take ? searched_found : kept_found;
  assign free_index = free_take ? searched_index : kept_index;

  // issue the command, write the slots, count drops

  logic [4:0]       drop_count;

  assign cmd_valid = s4_valid;
  assign cmd_link = s4.link;
  assign cmd.tile = s4.tile;
  assign cmd.keep = s4_keep;

  assign complete = s4_valid && s4_keep != '0 && &(s4.present | ~slot_range(4'd0, s4.last_slot));
  assign drop_count = slot_count(s4.dropped);

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_unknown_section <= 1'b0;
      ev_comp_mismatch <= 1'b0;
      ev_duplicate_prb <= '0;
      ev_late_prb <= '0;
      ev_tile_overflow <= '0;
    end else begin
      ev_unknown_section <= s4_valid && s4.first && !s4.found && !lk_mismatch;
      ev_comp_mismatch <= s4_valid && s4.first && lk_mismatch;
      ev_duplicate_prb <= (s4_valid && s4.found && s4.reason == DROP_DUPLICATE) ? drop_count : 5'd0;
      ev_late_prb <= (s4_valid && s4.found && s4.reason == DROP_LATE) ? drop_count : 5'd0;
      ev_tile_overflow <= (s4_valid && s4.found && s4.reason == DROP_OVERFLOW) ? drop_count : 5'd0;
    end
  end

  // commands with claims that the dispatcher has not retired

  logic [LINKS-1:0][COMMANDS-1:0][7:0] command_tile;
  logic [LINKS-1:0][COMMANDS-1:0]      command_live;
  logic [LINKS-1:0][1:0]               command_head;
  logic [LINKS-1:0][2:0]               command_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_live <= '0;
      command_head <= '0;
      command_count <= '0;
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        if (cmd_pop[link]) begin
          command_live[link][command_head[link]] <= 1'b0;
          command_head[link] <= command_head[link] + 2'd1;
        end
        if (s4_valid && s4.link == 2'(link)) begin
          command_live[link][command_head[link] + command_count[link][1:0]] <= s4_keep != '0;
        end
        command_count[link] <= command_count[link] + 3'(s4_valid && s4.link == 2'(link))
                             - 3'(cmd_pop[link]);
      end
    end
  end


  for (genvar link = 0; link < LINKS; link++) begin : g_command
    for (genvar entry = 0; entry < COMMANDS; entry++) begin : g_entry
      logic       entry_clock;
      logic [7:0] entry_tile;

      fhr_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (s4_valid && s4.link == 2'(link)
                     && command_head[link] + command_count[link][1:0] == 2'(entry)),
        .test_enable(1'b0),
        .gclk       (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_tile <= s4.tile;
      end

      assign command_tile[link][entry] = entry_tile;
    end
  end

  // visit one tile a cycle: read it, decide in the next cycle, act in the one after

  logic [TILES-1:0] scan_select;
  logic [7:0]       scan_index;
  logic             scan_open;
  logic             scan_closing;
  logic             scan_settling;
  logic [5:0]       scan_stamp;
  logic             scan_open_read;
  logic             scan_closing_read;
  logic             scan_settling_read;
  logic [5:0]       scan_stamp_read;
  logic [7:0]       scan_index_read;
  logic             scan_cancel;
  logic             scan_cancel_read;
  logic             scan_claimed;
  logic             scan_settle;
  logic             scan_queue;
  logic             queue_push;
  logic             queue_room;

  always_comb begin
    scan_stamp = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (scan_select[tile]) begin
        scan_stamp = scan_stamp | tile_stamp[tile];
      end
      scan_acting[tile] = scan_select[(tile + 2) % TILES];
    end
    scan_open = |(scan_select & tile_open);
    scan_closing = |(scan_select & tile_closing);
    scan_settling = |(scan_select & tile_settling);
  end

  // The dispatcher's cancel reaches the queue in the cycle after its command leaves the list.
  // A cancel arriving, waiting or in stage 1 at the read is held until the decision in the
  // next cycle, where it keeps the tile closing so that the cancel can still reopen it. A
  // cancel in stage 3 then writes with the settle and takes precedence.
  always_comb begin
    scan_cancel = cancel_valid && cancel.tile == scan_index;
    for (int entry = 0; entry < CANCEL_DEPTH; entry++) begin
      scan_cancel = scan_cancel
                  || (3'(entry) < cancel_count && cancel_queue[entry].tile == scan_index);
    end
    scan_cancel = scan_cancel || (s1_valid && s1.op == OP_CANCEL && s1.tile == scan_index);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_open_read <= 1'b0;
      scan_closing_read <= 1'b0;
      scan_settling_read <= 1'b0;
    end else begin
      scan_open_read <= scan_open;
      scan_closing_read <= scan_closing;
      scan_settling_read <= scan_settling;
    end
    scan_cancel_read <= scan_cancel;
    scan_stamp_read <= scan_stamp;
    scan_index_read <= scan_index;
  end

  // A claim in stage 4 reaches the command list at the end of the cycle. A tile read as
  // closing takes claims again only after a cancel has reopened it, and an open tile ignores
  // the settle, so checking them a cycle after the read is enough.
  always_comb begin
    scan_claimed = scan_cancel_read || (s4_valid && s4_keep != '0 && s4.tile == scan_index_read);
    for (int link = 0; link < LINKS; link++) begin
      for (int entry = 0; entry < COMMANDS; entry++) begin
        scan_claimed = scan_claimed
                     || (command_live[link][entry] && command_tile[link][entry] == scan_index_read);
      end
    end
  end

  // A closing tile settles once no command holds claims on it, and it is queued at the next
  // visit, a whole round later. That round bounds the time from the last retirement to the
  // last write of the tile. A settled tile met with the count list full waits a round more.
  assign queue_push = scan_settling_read && queue_room;
  assign queue_room = queue_count != 3'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_select <= TILES'(1);
      scan_index <= '0;
      scan_expire <= 1'b0;
      scan_settle <= 1'b0;
      scan_queue <= 1'b0;
    end else begin
      scan_select <= {scan_select[TILES-2:0], scan_select[TILES-1]};
      scan_index <= (scan_index == 8'(TILES - 1)) ? 8'd0 : scan_index + 8'd1;
      scan_expire <= scan_open_read && (symbol_count - scan_stamp_read) >= age;
      scan_settle <= scan_closing_read && !scan_claimed;
      scan_queue <= queue_push;
    end
  end

  // hold queued tiles until counted

  // Counts go ahead of offers in the pipeline, so a tile is counted and its key enters the
  // recently queued list before the drain can take it, and the key read is never stale.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_take);
    end
  end

  // load the first empty entry at every visit, as for the cancels
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic       entry_clock;
    logic [7:0] entry_tile;
    logic [7:0] entry_stored;

    fhr_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (queue_take || 3'(entry) == queue_count),
      .test_enable(1'b0),
      .gclk       (entry_clock)
    );

    if (entry < QUEUE_DEPTH - 1) begin : g_shift
      assign entry_tile = (queue_take && !(queue_push && 3'(entry) == queue_count - 3'd1))
                        ? queue_list[entry+1] : scan_index_read;
    end else begin : g_last
      assign entry_tile = scan_index_read;
    end

    always_ff @(posedge entry_clock) begin
      entry_stored <= entry_tile;
    end

    assign queue_list[entry] = entry_stored;
  end

  // count the tile and keep its key
  logic                queue_done;
  logic [KEY_BITS-1:0] queue_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_done <= 1'b0;
      ev_tile_complete <= 1'b0;
      ev_tile_expired <= 1'b0;
    end else begin
      queue_done <= s3_queue;
      ev_tile_complete <= s3_queue && !s3_expired;
      ev_tile_expired <= s3_queue && s3_expired;
    end
    queue_key <= s3_key;
  end

  // pick the next tile to offer

  logic [TILES-1:0]         rotate_mask;
  logic [TILES/16-1:0]      group_after;
  logic [TILES/16-1:0]      group_same;
  logic [15:0]              member_after;
  logic                     rotate_valid;
  logic [7:0]               rotate_index;
  logic                     offer_found;
  logic [7:0]               offer_next;
  logic                     offer_busy;
  logic                     offer_left;

  always_comb begin
    for (int group = 0; group < TILES / 16; group++) begin
      group_after[group] = 4'(group) > rotate_index[7:4];
      group_same[group] = 4'(group) == rotate_index[7:4];
    end
    for (int member = 0; member < 16; member++) begin
      member_after[member] = 4'(member) > rotate_index[3:0];
    end
    for (int tile = 0; tile < TILES; tile++) begin
      rotate_mask[tile] = !rotate_valid || group_after[tile / 16]
                        || (group_same[tile / 16] && member_after[tile % 16]);
    end
  end

  fhr_matcher_first #(
    .WIDTH(TILES),
    .GROUP_BITS(4),
    .INDEX_BITS(8),
    .REGISTERED(1'b1)
  ) u_offer_first (
    .clk     (clk),
    .request (tile_queued & rotate_mask),
    .found   (offer_found),
    .index   (offer_next)
  );

  // One offer is in flight at a time. The search runs over two cycles, so the pick is made
  // again only a cycle after its tile has left the queued state. A search past the last
  // tile that finds nothing starts again from tile 0. An offer starts only once the drain
  // has taken the last one, which keeps q_ready, a long wire from the drain, out of the
  // request arbiter.
  assign offer_want = offer_valid && !q_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
      offer_index <= '0;
      offer_busy <= 1'b0;
      offer_left <= 1'b0;
      rotate_valid <= 1'b0;
      rotate_index <= '0;
    end else begin
      offer_valid <= offer_found && !offer_busy && !offer_take;
      offer_index <= offer_next;
      offer_left <= s3_offer;
      if (offer_take) begin
        offer_busy <= 1'b1;
      end else if (offer_left) begin
        offer_busy <= 1'b0;
      end
      if (offer_take) begin
        rotate_valid <= 1'b1;
        rotate_index <= offer_index;
      end else if (!offer_found) begin
        rotate_valid <= 1'b0;
      end
    end
  end

  // offer the tile to the drain

  logic q_tile_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      q_valid <= 1'b0;
    end else if (s3_offer) begin
      q_valid <= 1'b1;
    end else if (q_ready) begin
      q_valid <= 1'b0;
    end
  end

  fhr_clock_gate u_q_tile_gate (
    .clk        (clk),
    .enable     (s3_offer || rst),
    .test_enable(1'b0),
    .gclk       (q_tile_clock)
  );

  always_ff @(posedge q_tile_clock) begin
    if (rst) begin
      q_tile <= '0;
    end else begin
      q_tile.tile <= s3.tile;
      q_tile.tag <= {s3_expired, s3_key};
      q_tile.present <= hit_present;
    end
  end

  // free tiles that the drain has sent

  logic [L1_PORTS-1:0]            release_valid;
  logic [L1_PORTS-1:0][7:0]       release_tile;
  logic [L1_PORTS-1:0][TILES-1:0] release_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= '0;
      tiles_in_use <= '0;
    end else begin
      release_valid <= free_valid;
      tiles_in_use <= tiles_in_use + 8'(s4_valid && s4_allocated)
                    - 8'(release_valid[0]) - 8'(release_valid[1]);
    end
    release_tile <= free_tile;
  end

  always_comb begin
    for (int port = 0; port < L1_PORTS; port++) begin
      release_select[port] = tile_select(release_valid[port], release_tile[port]);
    end
  end

  fhr_matcher_freed #(
    .ENTRIES(32),
    .KEY_BITS(KEY_BITS)
  ) u_freed (
    .clk        (clk),
    .rst        (rst),
    .symbol     (symbol_count),
    .age        (age),
    .insert     (queue_done),
    .insert_key (queue_key),
    .lookup_key (s1.key),
    .hit        (freed_hit)
  );

  // tile table

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    fhr_tile_entry #(
      .KEY_BITS(KEY_BITS)
    ) u_entry (
      .clk           (clk),
      .rst           (rst),
      .reserve       (reserve_select[tile]),
      .reserve_key   (s3.key),
      .reserve_stamp (symbol_count),
      .allocate      (allocate_select[tile]),
      .write         (write_select[tile]),
      .write_slots   (s4.present),
      .complete      (write_select[tile] && complete),
      .cancel        (write_select[tile] && s4_cancel),
      .expire        (scan_acting[tile] && scan_expire),
      .settle        (scan_acting[tile] && scan_settle),
      .enqueue       (scan_acting[tile] && scan_queue),
      .leave         (offer_select[tile]),
      .release_tile  (release_select[0][tile] || release_select[1][tile]),
      .is_free       (tile_free[tile]),
      .is_open       (tile_open[tile]),
      .is_closing    (tile_closing[tile]),
      .is_settling   (tile_settling[tile]),
      .is_queued     (tile_queued[tile]),
      .key           (tile_key[tile]),
      .stamp         (tile_stamp[tile]),
      .present       (tile_present[tile]),
      .expired       (tile_expired[tile])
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
