// Matcher unit testbench

module tb_matcher;
  import fhr_pkg::*;

  // clock and reset
  logic clk = 1'b0;
  logic rst;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // matcher ports
  logic [5:0]               tile_age;
  logic                     sym_strobe;
  logic [LINKS-1:0]         hdr_valid;
  match_req_t               hdr [LINKS];
  logic [LINKS-1:0]         hdr_accept;
  logic [LINKS-1:0]         link_kill;
  logic                     lk_valid;
  sect_key_t                lk_key;
  logic                     lk_hit;
  logic                     lk_mismatch;
  logic                     cmd_valid;
  logic [1:0]               cmd_link;
  block_cmd_t               cmd;
  logic [LINKS-1:0]         cmd_pop;
  logic                     cancel_valid;
  cancel_t                  cancel;
  logic [GROUPS-1:0]        ack_valid;
  logic [GROUPS-1:0][7:0]   ack_tile;
  logic                     q_valid;
  drain_tile_t              q_tile;
  logic                     q_ready;
  logic [L1_PORTS-1:0]      free_valid;
  logic [L1_PORTS-1:0][7:0] free_tile;
  logic                     ev_unknown_section;
  logic                     ev_comp_mismatch;
  logic                     ev_uplane_section;
  logic [4:0]               ev_duplicate_prb;
  logic [4:0]               ev_late_prb;
  logic [4:0]               ev_tile_overflow;
  logic                     ev_tile_complete;
  logic                     ev_tile_expired;
  logic [7:0]               tiles_in_use;

  fhr_matcher u_matcher (
    .clk                (clk),
    .rst                (rst),
    .tile_age           (tile_age),
    .sym_strobe         (sym_strobe),
    .hdr_valid          (hdr_valid),
    .hdr                (hdr),
    .hdr_accept         (hdr_accept),
    .link_kill          (link_kill),
    .lk_valid           (lk_valid),
    .lk_key             (lk_key),
    .lk_hit             (lk_hit),
    .lk_mismatch        (lk_mismatch),
    .cmd_valid          (cmd_valid),
    .cmd_link           (cmd_link),
    .cmd                (cmd),
    .cmd_pop            (cmd_pop),
    .cancel_valid       (cancel_valid),
    .cancel             (cancel),
    .ack_valid          (ack_valid),
    .ack_tile           (ack_tile),
    .q_valid            (q_valid),
    .q_tile             (q_tile),
    .q_ready            (q_ready),
    .free_valid         (free_valid),
    .free_tile          (free_tile),
    .ev_unknown_section (ev_unknown_section),
    .ev_comp_mismatch   (ev_comp_mismatch),
    .ev_uplane_section  (ev_uplane_section),
    .ev_duplicate_prb   (ev_duplicate_prb),
    .ev_late_prb        (ev_late_prb),
    .ev_tile_overflow   (ev_tile_overflow),
    .ev_tile_complete   (ev_tile_complete),
    .ev_tile_expired    (ev_tile_expired),
    .tiles_in_use       (tiles_in_use)
  );

  // records kept by the models
  typedef struct {
    int         at;
    int         link;
    match_req_t request;
  } offer_t;

  typedef struct {
    int          at;
    int          link;
    int          tile;
    logic [15:0] keep;
  } command_t;

  typedef struct {
    int          at;
    int          tile;
    logic [19:0] tag;
    logic [15:0] present;
  } take_t;

  typedef struct {
    int due;
    int tile;
    int slot;
  } word_t;

  typedef struct {
    int due;
    int tile;
  } free_t;

  offer_t      offers[$];
  match_req_t  staged[LINKS][$];
  int          offered_at[LINKS];
  int          accepts[LINKS][$];
  command_t    commands[$];
  take_t       takes[$];
  word_t       words[$];
  free_t       frees[$];
  int          pops[LINKS][$];
  int          strobes[$];
  int          kills[$];
  int          kill_links[$];
  cancel_t     cancels[$];
  int          outstanding[TILES];
  logic [15:0] claimed[TILES];
  command_t    live[LINKS][$];
  int          cancel_writes[$];
  logic [TILES-1:0] open_before;
  int          reopens;
  int          offers_seen;
  int          counted_at[$];
  int          expired_at[$];
  logic        held_valid;
  drain_tile_t held_tile;

  // settings of the models
  int ack_delay;
  int pop_delay;
  int free_delay;
  bit ack_hold;
  bit drain_enable;
  bit pop_hold[LINKS];
  int pop_jitter;
  int cut_percent;
  int needed_carrier;

  // event totals
  int sections;
  int unknown;
  int mismatches;
  int duplicates;
  int lates;
  int overflows;
  int completes;
  int expiries;

  // check bookkeeping
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("  FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // queues inside the matcher never overflow
  always @(posedge clk) begin
    if (!rst) begin
      if (int'(u_matcher.cancel_count) > 4) begin
        errors++;
        $display("  FAIL cycle %0d: cancel queue overflow", cycle);
      end
      for (int link = 0; link < 4; link++) begin
        if (int'(u_matcher.command_count[link]) > 4) begin
          errors++;
          $display("  FAIL cycle %0d: command list overflow on link %0d", cycle, link);
        end
      end
    end
  end

  // Stand-in section table, which knows no section ID with bit 11 set, and holds udCompHdr
  // 0x91 for section IDs with bit 10 set, 0x01 for the others. A mismatch is reported a
  // cycle after the miss.
  logic lookup_stage2;
  logic lookup_stage3;
  logic mismatch_stage2;
  logic mismatch_stage3;
  logic comp_same;

  assign comp_same = lk_key.width == (lk_key.section_id[10] ? 4'd9 : 4'd0);

  always @(posedge clk) begin
    lookup_stage2 <= lk_valid && !lk_key.section_id[11] && comp_same;
    lookup_stage3 <= lookup_stage2;
    mismatch_stage2 <= lk_valid && !lk_key.section_id[11] && !comp_same;
    mismatch_stage3 <= mismatch_stage2;
    lk_mismatch <= mismatch_stage3;
  end

  assign lk_hit = lookup_stage3;

  // monitors, sampled at the edge that ends a cycle
  always @(posedge clk) begin
    if (!rst) begin
      for (int link = 0; link < LINKS; link++) begin
        if (hdr_accept[link]) begin
          if (!hdr_valid[link] || staged[link].size() == 0) begin
            check(0, $sformatf("link %0d accepted with no header offered", link));
          end else begin
            void'(staged[link].pop_front());
            accepts[link].push_back(cycle);
          end
        end
      end

      if (cmd_valid) begin
        command_t entry;
        entry.at = cycle;
        entry.link = int'(cmd_link);
        entry.tile = int'(cmd.tile);
        entry.keep = cmd.keep;
        commands.push_back(entry);
        live[cmd_link].push_back(entry);
        pops[cmd_link].push_back(cycle + pop_delay + $urandom_range(pop_jitter));
        // A claim decided in the cycle of an expiry lands in the closed tile.
        if (cmd.keep != '0 && !u_matcher.s4.allocate) begin
          check(u_matcher.tile_open[cmd.tile]
                || (open_before[cmd.tile] && u_matcher.tile_closing[cmd.tile]
                    && u_matcher.tile_expired[cmd.tile]),
                $sformatf("claim %h on tile %0d, which is not open", cmd.keep, cmd.tile));
        end
        check(pops[cmd_link].size() <= 4, $sformatf("link %0d holds more than 4 commands", cmd_link));
        check((claimed[cmd.tile] & cmd.keep) == '0,
              $sformatf("tile %0d slots %h claimed twice", cmd.tile, cmd.keep));
        claimed[cmd.tile] = claimed[cmd.tile] | cmd.keep;
        for (int slot = 0; slot < 16; slot++) begin
          if (cmd.keep[slot]) begin
            outstanding[cmd.tile] += 3;
            for (int word = 0; word < 3; word++) begin
              words.push_back('{cycle + ack_delay, int'(cmd.tile), slot});
            end
          end
        end
      end

      if (held_valid && !(q_valid && q_tile == held_tile)) begin
        errors++;
        $display("  FAIL cycle %0d: offered tile changed before the drain took it", cycle);
      end
      held_valid = q_valid && !q_ready;
      held_tile = q_tile;

      if (q_valid) begin
        offers_seen++;
        check(outstanding[q_tile.tile] == 0,
              $sformatf("tile %0d offered with %0d words in flight", q_tile.tile,
                        outstanding[q_tile.tile]));
        check(q_tile.present == claimed[q_tile.tile],
              $sformatf("tile %0d offered with slots %h, claimed %h", q_tile.tile,
                        q_tile.present, claimed[q_tile.tile]));
        if (needed_carrier != 0 && !q_tile.tag[19]) begin
          check(&(q_tile.present | ~needed_slots(int'(q_tile.tag[4:0]), needed_carrier)),
                $sformatf("tile %0d leaves complete with slots %h", q_tile.tile, q_tile.present));
        end
        if (q_ready) begin
          takes.push_back('{cycle, int'(q_tile.tile), q_tile.tag, q_tile.present});
          frees.push_back('{cycle + free_delay, int'(q_tile.tile)});
        end
      end

      // count cancels that write a tile closed complete
      if (u_matcher.s4_write && !u_matcher.s4_valid) begin
        cancel_writes.push_back(cycle);
        if (u_matcher.tile_closing[u_matcher.s4.tile]
            && !u_matcher.tile_expired[u_matcher.s4.tile]) begin
          reopens++;
        end
      end
      open_before = u_matcher.tile_open;

      sections += int'(ev_uplane_section);
      unknown += int'(ev_unknown_section);
      mismatches += int'(ev_comp_mismatch);
      duplicates += int'(ev_duplicate_prb);
      lates += int'(ev_late_prb);
      overflows += int'(ev_tile_overflow);
      completes += int'(ev_tile_complete);
      expiries += int'(ev_tile_expired);
      if (ev_tile_complete) begin
        counted_at.push_back(cycle);
      end
      if (ev_tile_expired) begin
        expired_at.push_back(cycle);
      end
    end
  end

  // drivers, half a cycle after the edge
  always @(posedge clk) begin
    int count;
    #0.5;

    // headers
    for (int index = 0; index < offers.size(); index++) begin
      if (offers[index].at <= cycle) begin
        staged[offers[index].link].push_back(offers[index].request);
        offers.delete(index);
        index--;
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      hdr_valid[link] = !rst && staged[link].size() != 0;
      if (staged[link].size() != 0) begin
        hdr[link] = staged[link][0];
      end
    end

    // symbol strobe and kills
    sym_strobe = 1'b0;
    foreach (strobes[index]) begin
      if (strobes[index] == cycle) begin
        sym_strobe = 1'b1;
      end
    end
    link_kill = '0;
    foreach (kills[index]) begin
      if (kills[index] == cycle) begin
        link_kill[kill_links[index]] = 1'b1;
      end
    end

    // Retire commands. A cut command cancels its claims from a slot on, in the cycle of its
    // pop and one cancel a cycle, as the dispatcher does.
    for (int link = 0; link < LINKS; link++) begin
      cmd_pop[link] = 1'b0;
      if (!pop_hold[link] && pops[link].size() != 0 && pops[link][0] <= cycle) begin
        command_t    head;
        logic [15:0] rest;
        bit          cut;
        cut = 1'b0;
        if (live[link].size() != 0) begin
          head = live[link][0];
          cut = head.keep != '0 && $urandom_range(99) < cut_percent;
        end
        if (!cut || cancels.size() == 0) begin
          cmd_pop[link] = 1'b1;
          void'(pops[link].pop_front());
          if (live[link].size() != 0) begin
            void'(live[link].pop_front());
          end
          if (cut) begin
            rest = head.keep & (16'hffff << $urandom_range(15));
            head.keep = (rest != '0) ? rest : head.keep;
            cancel_command(head);
          end
        end
      end
    end

    // cancels, one a cycle
    cancel_valid = 1'b0;
    if (cancels.size() != 0) begin
      cancel_valid = 1'b1;
      cancel = cancels.pop_front();
    end

    // write acks, up to one per group
    ack_valid = '0;
    count = 0;
    for (int index = 0; index < words.size() && count < GROUPS; index++) begin
      if (!ack_hold && words[index].due <= cycle) begin
        ack_valid[count] = 1'b1;
        ack_tile[count] = 8'(words[index].tile);
        outstanding[words[index].tile]--;
        words.delete(index);
        index--;
        count++;
      end
    end

    // drain
    q_ready = drain_enable;
    free_valid = '0;
    count = 0;
    for (int index = 0; index < frees.size() && count < L1_PORTS; index++) begin
      if (frees[index].due <= cycle) begin
        free_valid[count] = 1'b1;
        free_tile[count] = 8'(frees[index].tile);
        claimed[frees[index].tile] = '0;
        frees.delete(index);
        index--;
        count++;
      end
    end
  end

  task automatic next_cycle(input int count = 1);
    repeat (count) @(posedge clk);
    #0.2;
  endtask

  task automatic reset_all();
    rst = 1'b1;
    offers.delete();
    words.delete();
    frees.delete();
    commands.delete();
    takes.delete();
    strobes.delete();
    kills.delete();
    kill_links.delete();
    cancels.delete();
    for (int link = 0; link < LINKS; link++) begin
      staged[link].delete();
      accepts[link].delete();
      pops[link].delete();
      live[link].delete();
      pop_hold[link] = 1'b0;
    end
    cancel_writes.delete();
    reopens = 0;
    pop_jitter = 0;
    cut_percent = 0;
    needed_carrier = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      outstanding[tile] = 0;
      claimed[tile] = '0;
    end
    ack_delay = 8;
    pop_delay = 2;
    free_delay = 6;
    ack_hold = 1'b0;
    drain_enable = 1'b1;
    tile_age = 6'd14;
    sections = 0;
    unknown = 0;
    mismatches = 0;
    duplicates = 0;
    lates = 0;
    overflows = 0;
    completes = 0;
    expiries = 0;
    offers_seen = 0;
    counted_at.delete();
    expired_at.delete();
    held_valid = 1'b0;
    next_cycle(4);
    rst = 1'b0;
    next_cycle(2);
  endtask

  function automatic match_req_t section(input int eaxc, input int slot_tag, input int symbol,
                                         input int section_id, input int start, input int count,
                                         input int carrier = 273, input int width = 0);
    section.eaxc = 6'(eaxc);
    section.slot_tag = 4'(slot_tag);
    section.symbol = 4'(symbol);
    section.section_id = 12'(section_id);
    section.start_prb = 10'(start);
    section.num_prb = 8'(count);
    section.carrier_prbs = 9'(carrier);
    section.width = 4'(width);
  endfunction

  task automatic offer_at(input int at, input int link, input match_req_t request);
    offers.push_back('{at, link, request});
  endtask

  task automatic kill_at(input int at, input int link);
    kills.push_back(at);
    kill_links.push_back(link);
  endtask

  // slots below the carrier's last PRB
  function automatic logic [15:0] needed_slots(input int block, input int carrier);
    for (int slot = 0; slot < 16; slot++) begin
      needed_slots[slot] = 16 * block + slot < carrier;
    end
  endfunction

  function automatic logic [19:0] tag_of(input bit expired, input int slot_tag, input int eaxc,
                                         input int symbol, input int block);
    return {expired, 4'(slot_tag), 6'(eaxc), 4'(symbol), 5'(block)};
  endfunction

  // commands of one link in order
  function automatic int link_commands(input int link, output command_t found[$]);
    found.delete();
    foreach (commands[index]) begin
      if (commands[index].link == link) begin
        found.push_back(commands[index]);
      end
    end
    return found.size();
  endfunction

  // Expiry, settling and queueing each wait for a visit of the matcher's tile scanner, so a
  // tile can stay three rounds of it with nothing to see at the ports.
  localparam int QUIET = 3 * TILES + 16;

  task automatic wait_idle(input int limit = 4000);
    int quiet;
    quiet = 0;
    for (int step = 0; step < limit && quiet < QUIET; step++) begin
      next_cycle();
      if (offers.size() == 0 && words.size() == 0 && frees.size() == 0 && !cmd_valid
          && !q_valid && staged[0].size() == 0 && staged[1].size() == 0
          && staged[2].size() == 0 && staged[3].size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // cancel every claimed slot of a command whose acks are held back
  task automatic cancel_command(input command_t entry);
    for (int index = 0; index < words.size(); index++) begin
      if (words[index].tile == entry.tile && entry.keep[words[index].slot]) begin
        outstanding[entry.tile]--;
        words.delete(index);
        index--;
      end
    end
    claimed[entry.tile] = claimed[entry.tile] & ~entry.keep;
    cancels.push_back('{8'(entry.tile), entry.keep});
  endtask

  task automatic test_single_tile();
    command_t found[$];
    int base;
    $display("test: one tile, allocation to free");
    reset_all();
    base = cycle + 1;
    offer_at(base, 0, section(1, 3, 2, 5, 0, 16));
    wait_idle();
    check(accepts[0].size() == 1 && accepts[0][0] == base + 1, "header accepted the cycle after the offer");
    check(commands.size() == 1, "one block command");
    if (commands.size() == 1 && accepts[0].size() == 1) begin
      $display("  header accepted in cycle %0d, block command in cycle %0d (accept + %0d)",
               accepts[0][0], commands[0].at, commands[0].at - accepts[0][0]);
      check(commands[0].at == accepts[0][0] + 4, "block command in cycle 4");
      check(commands[0].keep == 16'hffff, "all 16 slots kept");
    end
    check(takes.size() == 1, "tile queued and taken once");
    if (takes.size() == 1) begin
      check(takes[0].tag == tag_of(0, 3, 1, 2, 0), $sformatf("tag %h", takes[0].tag));
      check(takes[0].present == 16'hffff, "tile full");
    end
    check(sections == 1 && completes == 1 && expiries == 0, "section and completion counted");
    check(tiles_in_use == 0, "tile freed");

    $display("test: one section over three blocks, tiles completed by two more sections");
    reset_all();
    base = cycle + 1;
    offer_at(base, 1, section(2, 0, 0, 6, 8, 30, 40));
    wait_idle();
    check(link_commands(1, found) == 3, "three block commands");
    if (found.size() == 3) begin
      check(found[1].at == found[0].at + 1 && found[2].at == found[0].at + 2,
            "block commands in consecutive cycles");
      check(found[0].keep == 16'hff00 && found[1].keep == 16'hffff && found[2].keep == 16'h003f,
            "slots per block");
      check(found[0].tile != found[1].tile && found[1].tile != found[2].tile
            && found[0].tile != found[2].tile, "one tile per block");
    end
    check(takes.size() == 1 && completes == 1, "middle block complete");
    check(tiles_in_use == 2, "two tiles open");
    offer_at(cycle + 1, 2, section(2, 0, 0, 7, 0, 8, 40));
    offer_at(cycle + 1, 3, section(2, 0, 0, 8, 38, 2, 40));
    wait_idle();
    check(commands.size() == 5, "two more block commands");
    if (commands.size() == 5 && found.size() == 3) begin
      check(commands[3].tile == found[0].tile && commands[3].keep == 16'h00ff, "first block filled");
      check(commands[4].tile == found[2].tile && commands[4].keep == 16'h00c0,
            "last block filled up to the carrier");
    end
    check(completes == 3 && takes.size() == 3 && tiles_in_use == 0, "all three tiles complete");
  endtask

  // two or three headers of one new tile, accepted a few cycles apart
  task automatic test_shared_new_tile();
    int base;
    int spacings[] = '{0, 1, 2, 3, 4, 6};
    $display("test: headers of one new tile accepted close together share the tile");
    foreach (spacings[index]) begin
      int spacing;
      spacing = spacings[index];
      reset_all();
      base = cycle + 2;
      offer_at(base, 0, section(9, 1, 5, 1, 64, 8));
      offer_at(base + spacing, 1, section(9, 1, 5, 2, 72, 8));
      wait_idle();
      check(accepts[0].size() == 1 && accepts[1].size() == 1, "both accepted");
      if (accepts[0].size() == 1 && accepts[1].size() == 1) begin
        check(accepts[1][0] - accepts[0][0] == (spacing == 0 ? 1 : spacing),
              $sformatf("accepts %0d cycles apart", accepts[1][0] - accepts[0][0]));
      end
      check(commands.size() == 2, "two commands");
      if (commands.size() == 2) begin
        check(commands[0].tile == commands[1].tile,
              $sformatf("spacing %0d: one tile (%0d, %0d)", spacing, commands[0].tile,
                        commands[1].tile));
        check(commands[0].keep == 16'h00ff && commands[1].keep == 16'hff00, "slots kept");
      end
      check(takes.size() == 1 && completes == 1, "one complete tile");
      if (takes.size() == 1) begin
        check(takes[0].present == 16'hffff, "tile full");
      end
      check(duplicates == 0 && lates == 0 && overflows == 0, "nothing dropped");
    end

    $display("test: three headers of one new tile in consecutive cycles");
    reset_all();
    base = cycle + 2;
    offer_at(base, 0, section(3, 2, 7, 1, 16, 5));
    offer_at(base, 1, section(3, 2, 7, 2, 21, 5));
    offer_at(base, 2, section(3, 2, 7, 3, 26, 6));
    wait_idle();
    check(commands.size() == 3, "three commands");
    if (commands.size() == 3) begin
      check(commands[1].at == commands[0].at + 1 && commands[2].at == commands[0].at + 2,
            "back to back");
      check(commands[0].tile == commands[1].tile && commands[1].tile == commands[2].tile, "one tile");
    end
    check(takes.size() == 1 && completes == 1, "one complete tile");
    if (takes.size() == 1) begin
      check(takes[0].present == 16'hffff, "tile full");
    end

    $display("test: a multi-block section and another link's header meet on one new tile");
    reset_all();
    base = cycle + 2;
    offer_at(base, 0, section(4, 0, 3, 1, 0, 40));
    offer_at(base, 1, section(4, 0, 3, 2, 40, 8));
    wait_idle();
    check(commands.size() == 4, "four commands");
    if (commands.size() == 4) begin
      check(commands[1].link == 1 && commands[3].link == 0, "a new header goes first");
      check(commands[1].tile == commands[3].tile, "block 2 shares one tile");
      check(commands[3].keep == 16'h00ff && commands[1].keep == 16'hff00, "block 2 slots");
    end
    check(takes.size() == 3 && completes == 3, "three complete tiles");
  endtask

  // a hit found in cycle 1 on a tile that closes before cycle 3 is late
  task automatic test_close_after_hit();
    int base;
    int tile;
    int spacings[] = '{0, 1, 2, 4};
    $display("test: hit on a tile that expires while the request is in flight");
    for (int offset = -3; offset <= 4; offset++) begin
      bit expect_late;
      reset_all();
      tile_age = 6'd1;
      offer_at(cycle + 1, 0, section(4, 1, 1, 1, 48, 4));
      wait_idle();
      tile = commands.size() == 1 ? commands[0].tile : 0;
      // The scanner expires the tile at its first visit after the strobe, and the tile is
      // closed three cycles after that visit. Strobe just after a visit, so that the next one
      // comes a whole round later.
      while (int'(u_matcher.scan_index) != (tile + 1) % TILES) begin
        next_cycle();
      end
      strobes.push_back(cycle + 1);
      base = cycle + TILES - 1 - offset - 1;
      offer_at(base, 1, section(4, 1, 1, 2, 52, 4));
      wait_idle();
      expect_late = (offset + 3) <= 3;
      check(accepts[1].size() == 1 && accepts[1][0] == base + 1, "second header accepted on time");
      check(commands.size() == 2, "two commands");
      if (commands.size() == 2) begin
        check(commands[1].tile == commands[0].tile, "same tile");
        check(commands[1].keep == (expect_late ? 16'h0000 : 16'h00f0),
              $sformatf("visit at accept %0d, tile closes in cycle %0d: keep %h", offset,
                        offset + 3, commands[1].keep));
      end
      check(lates == (expect_late ? 4 : 0), $sformatf("late count %0d", lates));
      check(takes.size() == 1 && expiries == 1, "tile expired once");
      if (takes.size() == 1) begin
        check(takes[0].tag[19] == 1'b1, "tag marks expiry");
        check(takes[0].present == (expect_late ? 16'h000f : 16'h00ff), "slots of the expired tile");
      end
    end

    $display("test: hit on a tile that completes while the request is in flight");
    foreach (spacings[index]) begin
      int spacing;
      spacing = spacings[index];
      reset_all();
      offer_at(cycle + 1, 0, section(5, 2, 9, 1, 80, 8));
      wait_idle();
      base = cycle + 3;
      offer_at(base, 1, section(5, 2, 9, 2, 88, 8));
      offer_at(base + spacing, 2, section(5, 2, 9, 3, 92, 2));
      wait_idle();
      check(commands.size() == 3, "three commands");
      if (commands.size() == 3) begin
        check(commands[1].keep == 16'hff00 && commands[1].tile == commands[0].tile, "tile completed");
        check(commands[2].keep == 16'h0000, $sformatf("spacing %0d: PRBs of the closed tile dropped",
                                                      spacing));
      end
      check(lates == 2 && duplicates == 0, $sformatf("late %0d duplicate %0d", lates, duplicates));
      check(takes.size() == 1 && completes == 1 && expiries == 0, "one complete tile");
    end
  endtask

  // A tile completed under a smaller carrier takes no more PRBs from a request that reads it
  // two or more cycles later, whether the tile was new or open before.
  task automatic test_complete_before_read();
    int spacings[] = '{2, 3, 4, 6};
    $display("test: tile completed under a smaller carrier two or more cycles ahead");
    for (int existing = 0; existing < 2; existing++) begin
      foreach (spacings[index]) begin
        int spacing;
        int base;
        int first;
        spacing = spacings[index];
        reset_all();
        first = 0;
        if (existing != 0) begin
          offer_at(cycle + 1, 2, section(15, 1, 2, 3, 32, 4, 40));
          wait_idle();
          first = 1;
        end
        base = cycle + 2;
        offer_at(base, 0, section(15, 1, 2, 1, existing != 0 ? 36 : 32, existing != 0 ? 4 : 8, 40));
        offer_at(base + spacing, 1, section(15, 1, 2, 2, 40, 4, 48));
        wait_idle();
        check(commands.size() == first + 2, "one command per section");
        if (commands.size() == first + 2) begin
          check(commands[first + 1].at - commands[first].at == spacing,
                $sformatf("commands %0d cycles apart", commands[first + 1].at - commands[first].at));
          check(commands[first].keep == (existing != 0 ? 16'h00f0 : 16'h00ff), "tile completed");
          check(commands[first + 1].keep == 16'h0000,
                $sformatf("%s tile, spacing %0d: keep %h after the completion",
                          existing != 0 ? "open" : "new", spacing, commands[first + 1].keep));
        end
        check(lates == 4 && duplicates == 0, $sformatf("late %0d duplicate %0d", lates, duplicates));
        check(takes.size() == 1 && completes == 1, "one complete tile");
        if (takes.size() == 1) begin
          check(takes[0].present == 16'h00ff, "slots of the completed tile");
        end
      end
    end
  endtask

  task automatic test_duplicate();
    int spacings[] = '{0, 2, 6};
    $display("test: duplicate PRBs");
    foreach (spacings[index]) begin
      int spacing;
      int base;
      spacing = spacings[index];
      reset_all();
      base = cycle + 2;
      offer_at(base, 0, section(6, 0, 4, 1, 112, 4));
      offer_at(base + spacing, 1, section(6, 0, 4, 2, 114, 4));
      wait_idle();
      check(commands.size() == 2, "two commands");
      if (commands.size() == 2) begin
        check(commands[0].keep == 16'h000f && commands[1].keep == 16'h0030
              && commands[0].tile == commands[1].tile,
              $sformatf("spacing %0d: keep %h then %h", spacing, commands[0].keep, commands[1].keep));
      end
      check(duplicates == 2 && lates == 0, $sformatf("duplicates %0d", duplicates));
      check(tiles_in_use == 1, "tile still open");
    end
  endtask

  task automatic test_expiry_in_flight();
    int held;
    $display("test: expiry with PRBs not yet dispatched");
    reset_all();
    tile_age = 6'd2;
    ack_hold = 1'b1;
    pop_hold[0] = 1'b1;
    offer_at(cycle + 1, 0, section(7, 3, 6, 1, 0, 4));
    next_cycle(12);
    strobes.push_back(cycle + 1);
    strobes.push_back(cycle + 6);
    next_cycle(60);
    held = words.size();
    check(held == 12, $sformatf("%0d words held", held));
    check(offers_seen == 0 && takes.size() == 0 && expiries == 0, "tile waits for its writes");

    // two more sweeps of the scanner, each visiting the closed tile with its command held
    next_cycle(2 * TILES);
    if (commands.size() == 1) begin
      check(u_matcher.tile_closing[commands[0].tile],
            "expired tile stays closing while its command is held");
    end
    check(offers_seen == 0 && expiries == 0, "no count while the command is held");
    ack_hold = 1'b0;
    pop_hold[0] = 1'b0;
    wait_idle();
    check(takes.size() == 1 && expiries == 1 && completes == 0, "tile queued expired");
    if (takes.size() == 1) begin
      check(takes[0].tag == tag_of(1, 3, 7, 6, 0), $sformatf("tag %h", takes[0].tag));
      check(takes[0].present == 16'h000f, "written slots present");
    end
    check(tiles_in_use == 0, "tile freed");
  endtask

  task automatic test_late_after_free();
    $display("test: late PRBs after free and while queued");
    reset_all();
    tile_age = 6'd3;
    offer_at(cycle + 1, 0, section(7, 0, 1, 1, 0, 16));
    wait_idle();
    check(takes.size() == 1 && tiles_in_use == 0, "tile left");
    offer_at(cycle + 1, 1, section(7, 0, 1, 2, 5, 1));
    wait_idle();
    check(commands.size() == 2 && commands[1].keep == '0 && lates == 1, "late just after the free");
    strobes.push_back(cycle + 1);
    next_cycle(4);
    offer_at(cycle + 1, 2, section(7, 0, 1, 2, 5, 1));
    wait_idle();
    check(commands.size() == 3 && commands[2].keep == '0 && lates == 2, "late one strobe later");
    strobes.push_back(cycle + 1);
    strobes.push_back(cycle + 3);
    next_cycle(6);
    offer_at(cycle + 1, 3, section(7, 0, 1, 2, 5, 1));
    wait_idle();
    check(commands.size() == 4 && commands[3].keep == 16'h0020 && lates == 2,
          "new tile once the key is forgotten");
    check(tiles_in_use == 1, "one tile open");

    reset_all();
    drain_enable = 1'b0;
    offer_at(cycle + 1, 0, section(8, 0, 2, 1, 0, 16));
    next_cycle(2 * TILES + 40);
    check(q_valid && tiles_in_use == 1, "complete tile waits for the drain");
    offer_at(cycle + 1, 1, section(8, 0, 2, 2, 3, 1));
    next_cycle(20);
    check(commands.size() == 2 && commands[1].keep == '0 && lates == 1, "late while queued");
    drain_enable = 1'b1;
    wait_idle();
    check(takes.size() == 1 && tiles_in_use == 0, "tile left");
  endtask

  task automatic test_overflow();
    logic [TILES-1:0] used;
    int first_tile;
    $display("test: tile overflow with 192 tiles in use");
    reset_all();
    tile_age = 6'd55;
    for (int index = 0; index < TILES; index++) begin
      offer_at(cycle + 1, index % LINKS, section(index % 64, 0, index / 64, 1, 0, 1));
    end
    wait_idle(8000);
    used = '0;
    foreach (commands[index]) begin
      used[commands[index].tile] = 1'b1;
    end
    check(commands.size() == TILES && used == '1, "every tile allocated once");
    check(tiles_in_use == 8'(TILES), $sformatf("tiles in use %0d", tiles_in_use));
    first_tile = commands[0].tile;
    offer_at(cycle + 1, 0, section(0, 0, 3, 1, 0, 3));
    offer_at(cycle + 1, 1, section(0, 0, 0, 1, 1, 1));
    wait_idle();
    check(commands.size() == TILES + 2, "two more commands");
    if (commands.size() == TILES + 2) begin
      check(commands[TILES].keep == '0, "no tile for a new key");
      check(commands[TILES + 1].keep == 16'h0002 && commands[TILES + 1].tile == first_tile,
            "hit on a tile in use still taken");
    end
    check(overflows == 3, $sformatf("overflow count %0d", overflows));
    tile_age = 6'd1;
    strobes.push_back(cycle + 2);
    wait_idle(8000);
    check(expiries == TILES && takes.size() == TILES && tiles_in_use == 0, "all tiles expired and left");
    offer_at(cycle + 1, 2, section(0, 0, 3, 1, 0, 3));
    wait_idle();
    check(commands.size() == TILES + 3 && commands[TILES + 2].keep == 16'h0007,
          "allocation after the overflow");
  endtask

  task automatic test_kill_and_cancel();
    command_t found[$];
    int accepted;
    $display("test: link kill during a section");
    reset_all();
    ack_hold = 1'b1;
    pop_hold[2] = 1'b1;
    offer_at(cycle + 1, 2, section(10, 0, 0, 1, 0, 96));
    next_cycle(3);
    accepted = accepts[2].size() == 1 ? accepts[2][0] : 0;
    check(accepts[2].size() == 1, "section accepted");
    kill_at(accepted + 5, 2);
    next_cycle(20);
    check(link_commands(2, found) == 2, $sformatf("%0d commands before the kill", found.size()));
    if (found.size() == 2) begin
      check(found[0].at == accepted + 4 && found[1].at == accepted + 5,
            "commands up to the kill cycle only");
      cancel_command(found[0]);
      cancel_command(found[1]);
    end
    next_cycle(4);
    pop_hold[2] = 1'b0;
    ack_hold = 1'b0;
    next_cycle(10);

    pop_hold[2] = 1'b1;
    offer_at(cycle + 1, 2, section(11, 0, 0, 1, 0, 80));
    next_cycle(30);
    check(link_commands(2, found) == 6, "four credits back after the kill");
    pop_hold[2] = 1'b0;
    wait_idle();
    check(link_commands(2, found) == 7, "last block after the credits return");

    $display("test: link kill in the accept cycle");
    pop_hold[3] = 1'b1;
    offer_at(cycle + 1, 3, section(12, 0, 0, 1, 0, 16));
    kill_at(cycle + 2, 3);
    next_cycle(20);
    check(accepts[3].size() == 1 && link_commands(3, found) == 0, "killed header gives no command");
    offer_at(cycle + 1, 3, section(12, 0, 0, 1, 0, 64));
    next_cycle(20);
    check(link_commands(3, found) == 4, "credits kept");
    pop_hold[3] = 1'b0;

    tile_age = 6'd1;
    strobes.push_back(cycle + 1);
    wait_idle();
    foreach (takes[index]) begin
      if (takes[index].tag[14:9] == 6'd10 && takes[index].tag[4:0] < 5'd2) begin
        check(takes[index].present == '0, "cancelled slots removed");
      end
    end
    check(tiles_in_use == 0, "every tile left");

    $display("test: cancel of claimed PRBs");
    reset_all();
    ack_hold = 1'b1;
    offer_at(cycle + 1, 0, section(13, 0, 0, 1, 0, 8));
    next_cycle(12);
    check(commands.size() == 1 && commands[0].keep == 16'h00ff, "claimed");
    if (commands.size() == 1) begin
      command_t part;
      part = commands[0];
      part.keep = 16'h00f0;
      cancel_command(part);
    end
    next_cycle(4);
    ack_hold = 1'b0;
    offer_at(cycle + 1, 1, section(13, 0, 0, 2, 5, 1));
    wait_idle();
    check(commands.size() == 2 && commands[1].keep == 16'h0020 && duplicates == 0,
          "cancelled slot taken again");
    tile_age = 6'd1;
    strobes.push_back(cycle + 1);
    wait_idle();
    check(takes.size() == 1, "tile left");
    if (takes.size() == 1) begin
      check(takes[0].present == 16'h002f, "slots after the cancel");
    end
  endtask

  task automatic test_unknown_section();
    $display("test: section that matches no C-plane section");
    reset_all();
    offer_at(cycle + 1, 0, section(14, 0, 0, 12'h805, 0, 20));
    offer_at(cycle + 1, 1, section(14, 0, 0, 12'h005, 20, 4));
    wait_idle();
    check(commands.size() == 3, "three commands");
    if (commands.size() == 3) begin
      check(commands[0].keep == '0 && commands[2].keep == '0 && commands[1].keep == 16'h00f0,
            "unknown section keeps nothing");
    end
    check(unknown == 1 && sections == 2 && lates == 0 && overflows == 0, "counted once");
    check(tiles_in_use == 1, "one tile for the known section");
  endtask

  // A block of an unknown section neither allocates, writes nor counts drops, also for the
  // requests right behind it that share its tile key.
  task automatic test_unknown_ahead();
    int spacings[] = '{1, 2, 3};
    $display("test: known sections right behind an unknown section of the same tile");
    foreach (spacings[index]) begin
      int spacing;
      int base;
      spacing = spacings[index];
      reset_all();
      base = cycle + 2;
      offer_at(base, 0, section(16, 0, 1, 12'h801, 32, 8));
      offer_at(base + spacing, 1, section(16, 0, 1, 2, 36, 4));
      wait_idle();
      check(commands.size() == 2, "two commands");
      if (commands.size() == 2) begin
        check(commands[1].at - commands[0].at == spacing, "commands at the spacing");
        check(commands[0].keep == '0 && commands[1].keep == 16'h00f0,
              $sformatf("new tile, spacing %0d: keep %h then %h", spacing, commands[0].keep,
                        commands[1].keep));
      end
      check(unknown == 1 && duplicates == 0 && lates == 0 && overflows == 0, "counted once");
      check(tiles_in_use == 1, $sformatf("tiles in use %0d", tiles_in_use));

      reset_all();
      offer_at(cycle + 1, 2, section(17, 0, 1, 3, 32, 4));
      wait_idle();
      base = cycle + 2;
      offer_at(base, 0, section(17, 0, 1, 12'h802, 32, 8));
      offer_at(base + spacing, 1, section(17, 0, 1, 4, 36, 4));
      wait_idle();
      check(commands.size() == 3, "three commands");
      if (commands.size() == 3) begin
        check(commands[1].keep == '0 && commands[2].keep == 16'h00f0
              && commands[2].tile == commands[0].tile,
              $sformatf("open tile, spacing %0d: keep %h then %h", spacing, commands[1].keep,
                        commands[2].keep));
      end
      check(unknown == 1 && duplicates == 0 && lates == 0, "nothing dropped");
      check(tiles_in_use == 1, $sformatf("tiles in use %0d", tiles_in_use));
    end
  endtask

  // A section whose entry holds another udCompHdr keeps nothing and counts as a mismatch, not
  // as unknown, also with a section of its tile right behind it.
  task automatic test_comp_mismatch();
    int spacings[] = '{1, 2, 3};
    $display("test: section with another compression header than its C-plane section");
    reset_all();
    offer_at(cycle + 1, 0, section(14, 0, 0, 12'h405, 0, 20, 273, 6));
    offer_at(cycle + 1, 1, section(14, 0, 0, 12'h406, 20, 4, 273, 9));
    offer_at(cycle + 1, 2, section(14, 0, 0, 12'h007, 24, 4, 273, 9));
    wait_idle();
    check(commands.size() == 4, "four commands");
    foreach (commands[i]) begin
      check(commands[i].keep == ((commands[i].link == 1) ? 16'h00f0 : 16'h0000),
            $sformatf("link %0d keeps %h", commands[i].link, commands[i].keep));
    end
    check(mismatches == 2 && unknown == 0 && sections == 3 && lates == 0 && overflows == 0
          && duplicates == 0, $sformatf("mismatches %0d, unknown %0d", mismatches, unknown));
    check(tiles_in_use == 1, "one tile for the matched section");

    foreach (spacings[index]) begin
      int base;
      reset_all();
      base = cycle + 2;
      offer_at(base, 0, section(16, 0, 1, 12'h401, 32, 8, 273, 16));
      offer_at(base + spacings[index], 1, section(16, 0, 1, 12'h402, 36, 4, 273, 9));
      wait_idle();
      check(commands.size() == 2, "two commands");
      if (commands.size() == 2) begin
        check(commands[0].keep == '0 && commands[1].keep == 16'h00f0,
              $sformatf("spacing %0d: keep %h then %h", spacings[index], commands[0].keep, commands[1].keep));
      end
      check(mismatches == 1 && unknown == 0 && duplicates == 0 && lates == 0, "counted once as a mismatch");
      check(tiles_in_use == 1, $sformatf("tiles in use %0d", tiles_in_use));
    end
  endtask

  // Queueing and its count must not wait for the drain, which here takes nothing.
  localparam int QUEUE_BOUND = 600;
  localparam int EXPIRY_BOUND = 200;

  task automatic test_queue_without_drain();
    int closes[$];
    int strobe_at;
    int worst;
    $display("test: tiles queued and counted while the drain takes none");
    reset_all();
    drain_enable = 1'b0;
    tile_age = 6'd1;
    for (int index = 0; index < 6; index++) begin
      offer_at(cycle + 1, index % LINKS, section(20 + index, 2, 4, 1, 0, 16));
    end
    for (int index = 0; index < 3; index++) begin
      offer_at(cycle + 1, index % LINKS, section(30 + index, 2, 4, 1, 16 * index, 5));
    end
    next_cycle(40);
    check(commands.size() == 9, "nine commands");
    foreach (commands[index]) begin
      if (commands[index].keep == 16'hffff) begin
        closes.push_back(commands[index].at);
      end
    end
    check(closes.size() == 6, "six tiles complete at their claim");

    // expire the partial tiles
    strobe_at = cycle + 1;
    strobes.push_back(strobe_at);
    while (cycle < strobe_at + EXPIRY_BOUND + QUEUE_BOUND) begin
      next_cycle();
    end
    check(completes == 6 && expiries == 3, $sformatf("counted %0d complete and %0d expired",
                                                     completes, expiries));
    check(takes.size() == 0 && q_valid, "one tile offered, none taken");
    check(tiles_in_use == 9, "every tile still in use");

    // each count within the bound of its close, earliest close first
    closes.sort();
    counted_at.sort();
    worst = 0;
    foreach (counted_at[index]) begin
      if (index < closes.size()) begin
        worst = (counted_at[index] - closes[index] > worst) ? counted_at[index] - closes[index] : worst;
      end
    end
    $display("  complete tiles counted at most %0d cycles after they closed", worst);
    check(counted_at.size() == 6 && worst <= QUEUE_BOUND, "complete tiles counted within the bound");
    foreach (expired_at[index]) begin
      check(expired_at[index] - strobe_at <= EXPIRY_BOUND + QUEUE_BOUND,
            $sformatf("expired tile counted %0d cycles after the strobe", expired_at[index] - strobe_at));
    end

    // release the drain
    drain_enable = 1'b1;
    wait_idle();
    check(takes.size() == 9 && tiles_in_use == 0, "every tile taken and freed");
    check(completes == 6 && expiries == 3, "nothing counted twice");
  endtask

  // Pop a held command and cancel some of its claims in the same cycle, as the dispatcher
  // does when a frame ends inside the command.
  task automatic cut_at(input command_t entry, input logic [15:0] slots);
    command_t part;
    part = entry;
    part.keep = slots;
    cancel_command(part);
    pop_hold[entry.link] = 1'b0;
  endtask

  // A tile closes complete at its claims. A cut that cancels some of them must open it
  // again, so that it takes the missing PRBs and leaves whole.
  task automatic test_cancel_reopen();
    command_t found[$];
    int tile;
    $display("test: frame cut short in a tile that closed complete at its claims");
    reset_all();
    tile_age = 6'd2;
    needed_carrier = 273;
    ack_hold = 1'b1;
    pop_hold[0] = 1'b1;
    offer_at(cycle + 1, 0, section(12, 0, 0, 1, 0, 16));
    next_cycle(40);
    check(commands.size() == 1 && commands[0].keep == 16'hffff, "all 16 PRBs claimed");
    if (commands.size() == 1) begin
      check(u_matcher.tile_closing[commands[0].tile], "tile closed at its claims");
      cut_at(commands[0], 16'hfc00);
    end
    next_cycle();
    ack_hold = 1'b0;
    next_cycle(1500);
    check(takes.size() == 0 && completes == 0 && tiles_in_use == 1,
          $sformatf("tile stays open with ten PRBs (%0d taken)", takes.size()));
    offer_at(cycle + 1, 0, section(12, 0, 0, 1, 10, 6));
    wait_idle();
    check(commands.size() == 2 && commands[1].keep == 16'hfc00,
          "the second frame's six PRBs are taken");
    check(lates == 0 && duplicates == 0, $sformatf("late %0d duplicate %0d", lates, duplicates));
    check(takes.size() == 1 && completes == 1 && expiries == 0, "tile leaves complete once");
    if (takes.size() == 1) begin
      check(takes[0].tag == tag_of(0, 0, 12, 0, 0) && takes[0].present == 16'hffff,
            $sformatf("tag %h slots %h", takes[0].tag, takes[0].present));
    end
    check(tiles_in_use == 0, "tile freed");

    $display("test: cut at each cycle around the scanner's visit of the closed tile");
    for (int offset = -8; offset <= 8; offset++) begin
      reset_all();
      needed_carrier = 273;
      ack_hold = 1'b1;
      pop_hold[0] = 1'b1;
      offer_at(cycle + 1, 0, section(12, 0, 0, 1, 0, 16));
      next_cycle(40);
      if (commands.size() != 1) begin
        check(0, "one command");
        continue;
      end
      tile = commands[0].tile;
      while (int'(u_matcher.scan_index) != (tile + TILES + offset) % TILES) begin
        next_cycle();
      end
      cut_at(commands[0], 16'hfc00);
      next_cycle();
      ack_hold = 1'b0;
      next_cycle(3 * TILES);
      check(takes.size() == 0 && tiles_in_use == 1,
            $sformatf("visit %0d cycles before the cut: tile stays open", offset));
      offer_at(cycle + 1, 1, section(12, 0, 0, 1, 10, 6));
      wait_idle();
      check(lates == 0 && takes.size() == 1 && completes == 1,
            $sformatf("visit %0d cycles before the cut: late %0d, %0d complete", offset, lates,
                      completes));
      if (takes.size() == 1) begin
        check(takes[0].present == 16'hffff, "tile whole");
      end
    end
  endtask

  // A reopened tile whose age has passed expires at the scanner's next visit.
  task automatic test_reopen_after_age();
    int cut_cycle;
    $display("test: cut in a closed complete tile after its age has passed");
    reset_all();
    tile_age = 6'd2;
    needed_carrier = 273;
    ack_hold = 1'b1;
    pop_hold[0] = 1'b1;
    offer_at(cycle + 1, 0, section(12, 0, 0, 1, 0, 16));
    next_cycle(40);
    strobes.push_back(cycle + 1);
    strobes.push_back(cycle + 3);
    next_cycle(10);
    cut_cycle = cycle;
    if (commands.size() == 1) begin
      cut_at(commands[0], 16'hfc00);
    end
    next_cycle();
    ack_hold = 1'b0;
    wait_idle();
    check(takes.size() == 1 && expiries == 1 && completes == 0, "reopened tile expires");
    if (takes.size() == 1) begin
      check(takes[0].tag == tag_of(1, 0, 12, 0, 0) && takes[0].present == 16'h03ff,
            $sformatf("tag %h slots %h", takes[0].tag, takes[0].present));
    end
    if (expired_at.size() == 1) begin
      $display("  expired tile counted %0d cycles after the cut", expired_at[0] - cut_cycle);
      check(expired_at[0] - cut_cycle <= EXPIRY_BOUND + QUEUE_BOUND, "counted within the bound");
    end
    offer_at(cycle + 1, 0, section(12, 0, 0, 1, 10, 6));
    wait_idle();
    check(commands.size() == 2 && commands[1].keep == '0 && lates == 6,
          "PRBs after the expiry are late");
  endtask

  // A claim that completes a tile and a cancel of an earlier claim on it, a few cycles apart
  // in either order. The tile must wait for the cancelled PRBs.
  task automatic test_cancel_near_claim();
    command_t held[$];
    int base;
    $display("test: cancel and a completing claim on one tile close together");
    for (int delay = -2; delay <= 8; delay++) begin
      reset_all();
      needed_carrier = 273;
      ack_hold = 1'b1;
      pop_hold[0] = 1'b1;
      offer_at(cycle + 1, 0, section(13, 1, 2, 1, 0, 10));
      next_cycle(40);
      base = cycle + 4;
      offer_at(base, 1, section(13, 1, 2, 2, 10, 6));
      while (cycle < base + delay) begin
        next_cycle();
      end
      if (link_commands(0, held) != 1) begin
        check(0, "one held command");
        continue;
      end
      cut_at(held[0], 16'h03e0);
      next_cycle();
      ack_hold = 1'b0;
      next_cycle(3 * TILES);
      check(takes.size() == 0 && tiles_in_use == 1,
            $sformatf("cut %0d cycles after the offer: tile stays open", delay));
      offer_at(cycle + 1, 2, section(13, 1, 2, 3, 5, 5));
      wait_idle();
      check(lates == 0 && duplicates == 0 && takes.size() == 1 && completes == 1,
            $sformatf("cut %0d cycles after the offer: late %0d duplicate %0d, %0d complete",
                      delay, lates, duplicates, completes));
      if (takes.size() == 1) begin
        check(takes[0].present == 16'hffff, "tile whole");
      end
    end

    // A second cancel, of a tile that stays open, puts a cycle between the first and the claim.
    $display("test: claims right behind a cancel that reopens their tile");
    for (int trial = 0; trial < 20; trial++) begin
      command_t second[$];
      command_t other[$];
      int delay;
      int written;
      delay = trial % 10 - 3;
      reset_all();
      needed_carrier = 273;
      ack_hold = 1'b1;
      pop_hold[0] = 1'b1;
      pop_hold[3] = 1'b1;
      offer_at(cycle + 1, 0, section(14, 0, 3, 1, 16, 16));
      if (trial >= 10) begin
        offer_at(cycle + 1, 3, section(15, 0, 3, 1, 0, 4));
      end
      next_cycle(40);
      base = cycle + 4;
      offer_at(base, 1, section(14, 0, 3, 2, 8, 16));
      while (cycle < base + delay) begin
        next_cycle();
      end
      if (link_commands(0, held) != 1) begin
        check(0, "one held command");
        continue;
      end
      cut_at(held[0], 16'hfff0);
      next_cycle();
      if (link_commands(3, other) == 1) begin
        cut_at(other[0], 16'h000f);
      end
      ack_hold = 1'b0;
      next_cycle(40);
      if (link_commands(1, second) != 2 || cancel_writes.size() == 0) begin
        check(0, "two commands and a cancel");
        continue;
      end
      written = cancel_writes[0];
      $display("  cut %0d cycles after the offer, %0d cancels: claim %0d cycles after the write",
               delay, cancel_writes.size(), second[1].at - written);
      if (second[1].at > written) begin
        check(second[1].keep == 16'h00f0 && duplicates == 4 && lates == 0,
              $sformatf("claim behind the cancel: keep %h late %0d duplicate %0d",
                        second[1].keep, lates, duplicates));
      end else begin
        check(second[1].keep == 16'h0000 && lates == 8,
              $sformatf("claim ahead of the cancel: keep %h late %0d", second[1].keep, lates));
      end
      next_cycle(3 * TILES);
      check(takes.size() == 0, "both tiles open");
      offer_at(cycle + 1, 2, section(14, 0, 3, 3, 0, 32));
      wait_idle();
      check(takes.size() == 2 && completes == 2 && expiries == 0, "both tiles complete");
      foreach (takes[index]) begin
        check(takes[index].present == 16'hffff, $sformatf("slots %h", takes[index].present));
      end
    end
  endtask

  // Random traffic on few keys, with cut commands and expiries. Every claim must land in an
  // open tile and every tile that leaves complete must be whole.
  task automatic test_random_cuts(input int seed);
    int start;
    int count;
    int at;
    int strobe_at;
    process::self().srandom(seed);
    reset_all();
    tile_age = 6'($urandom_range(1, 2));
    needed_carrier = 40;
    cut_percent = 30;
    pop_jitter = 60;
    at = cycle + 2;
    for (int index = 0; index < 600; index++) begin
      start = $urandom_range(0, 39);
      count = $urandom_range(1, 40 - start);
      at += $urandom_range(0, 12);
      offer_at(at, $urandom_range(0, LINKS - 1),
               section($urandom_range(0, 1), 0, $urandom_range(0, 1), $urandom_range(1, 3),
                       start, count, 40));
    end
    for (strobe_at = cycle + 300; strobe_at < at; strobe_at += $urandom_range(300, 900)) begin
      strobes.push_back(strobe_at);
    end
    wait_idle(at - cycle + 4000);
    cut_percent = 0;
    strobes.push_back(cycle + 1);
    strobes.push_back(cycle + 3);
    strobes.push_back(cycle + 5);
    wait_idle();
    $display("  seed %0d: %0d tiles left, %0d complete, %0d expired, %0d cancels, %0d reopened",
             seed, takes.size(), completes, expiries, cancel_writes.size(), reopens);
    check(tiles_in_use == 0 && takes.size() == completes + expiries, "every tile left once");
  endtask

  initial begin
    rst = 1'b1;
    hdr_valid = '0;
    link_kill = '0;
    sym_strobe = 1'b0;
    cmd_pop = '0;
    cancel_valid = 1'b0;
    cancel = '0;
    ack_valid = '0;
    ack_tile = '0;
    q_ready = 1'b0;
    free_valid = '0;
    free_tile = '0;
    tile_age = 6'd14;
    for (int link = 0; link < LINKS; link++) begin
      hdr[link] = '0;
    end

    test_single_tile();
    test_shared_new_tile();
    test_close_after_hit();
    test_complete_before_read();
    test_duplicate();
    test_expiry_in_flight();
    test_late_after_free();
    test_overflow();
    test_kill_and_cancel();
    test_unknown_section();
    test_unknown_ahead();
    test_comp_mismatch();
    test_queue_without_drain();
    test_cancel_reopen();
    test_reopen_after_age();
    test_cancel_near_claim();
    $display("test: random traffic with cut commands");
    for (int seed = 1; seed <= 8; seed++) begin
      test_random_cuts(seed);
    end

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "matcher unit test failed");
    end
    $finish;
  end

  // time limit
  initial begin
    #2000000;
    $fatal(1, "time limit reached");
  end

endmodule
