// Section table unit testbench

`timescale 1ns / 1ps

module tb_sectab;
  import fhr_pkg::*;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  cfg_t             cfg;
  logic             sym_strobe = 1'b0;
  logic [7:0]       sym_slot = 8'd0;
  logic [LINKS-1:0] cp_valid = '0;
  cplane_entry_t    cp_entry [LINKS];
  logic [LINKS-1:0] cp_ready;
  logic             lk_valid = 1'b0;
  sect_key_t        lk_key = '0;
  logic             lk_hit;
  logic             lk_mismatch;
  logic             query_request = 1'b0;
  query_key_t       query_key = '0;
  logic             answer_valid;
  logic             answer_tag;
  logic             answer_found;
  logic [14:0]      answer_beam;
  logic [7:0]       answer_comp;
  logic             ev_cplane_section;
  logic             ev_section_overflow;
  logic             ev_unknown_eaxc;
  logic             ev_malformed;

  always #0.5 clk = !clk;

  fhr_sectab dut (.*);

  // model of the table, keyed by {eAxC index, section ID, slot tag}
  cplane_rec_t   live [int];
  int            live_keys [$];
  int            pending_keys [$];
  cplane_rec_t   pending_recs [$];
  cplane_entry_t link_queue [LINKS][$];

  int written;
  int overflowed;
  int unknown_count;
  int malformed_count;
  int errors;
  int cycle_count;
  int max_wait;
  int wait_cycles [LINKS];
  int moves;
  int chain_count [4];
  int background_percent;
  int lookups_checked;

  int mismatches_checked;

  // lookup pipeline: index 2 is the lookup whose lk_hit is due now, index 3 the one whose
  // lk_mismatch is due
  logic pipe_valid [4];
  logic pipe_expect [4];
  logic pipe_mismatch [4];
  int   pipe_key [4];

  // direct lookup request from the sequence
  logic      direct_valid;
  sect_key_t direct_key;
  logic      direct_expect;
  logic      direct_mismatch;

  function automatic int key_of(logic [5:0] eaxc, logic [11:0] section_id, logic [3:0] slot_tag);
    return int'({eaxc, section_id, slot_tag});
  endfunction

  function automatic logic [15:0] eaxc_id_of(int index);
    return {4'h2, 6'(index), 6'h15};
  endfunction

  function automatic int index_of(logic [15:0] eaxc_id);
    return (eaxc_id[15:12] == 4'h2 && eaxc_id[5:0] == 6'h15) ? int'(eaxc_id[11:6]) : -1;
  endfunction

  // key, symbols and PRBs match; the compression header is checked apart
  function automatic logic model_hit(cplane_rec_t rec, logic [3:0] symbol, logic [9:0] start_prb, logic [7:0] num_prb);
    int symbols;
    symbols = (rec.num_symbol == 0) ? 1 : int'(rec.num_symbol);
    if (symbol < rec.start_symbol) return 1'b0;
    if (int'(symbol) > int'(rec.start_symbol) + symbols - 1) return 1'b0;
    if (start_prb < rec.start_prb) return 1'b0;
    if (rec.num_prb != 0 && int'(start_prb) + int'(num_prb) > int'(rec.start_prb) + int'(rec.num_prb)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic cplane_rec_t random_rec(int index, logic [11:0] section_id, logic [3:0] slot_tag);
    cplane_rec_t rec;
    rec.eaxc_id = eaxc_id_of(index);
    rec.section_id = section_id;
    rec.slot_tag = slot_tag;
    rec.start_symbol = 4'($urandom_range(0, 13));
    rec.num_symbol = 4'($urandom_range(0, 14));
    rec.start_prb = 10'($urandom_range(0, 272));
    rec.num_prb = ($urandom_range(0, 7) == 0) ? 8'd0 : 8'($urandom_range(1, 255));
    rec.beam_id = 15'($urandom);
    rec.comp_hdr = {4'($urandom), 4'd1};
    return rec;
  endfunction

  function automatic sect_key_t key_inside(int key, cplane_rec_t rec);
    sect_key_t lookup;
    int symbols;
    int room;
    int limit;
    symbols = (rec.num_symbol == 0) ? 1 : int'(rec.num_symbol);
    if (int'(rec.start_symbol) + symbols > 16) begin
      symbols = 16 - int'(rec.start_symbol);
    end
    lookup.eaxc = 6'(key >> 16);
    lookup.section_id = 12'(key >> 4);
    lookup.slot_tag = 4'(key);
    lookup.symbol = 4'(int'(rec.start_symbol) + $urandom_range(0, symbols - 1));
    // The dispatcher passes only PRBs below CARRIER_PRBS, at most 511.
    limit = (rec.num_prb == 0) ? 511 : int'(rec.start_prb) + int'(rec.num_prb);
    if (limit > 511) begin
      limit = 511;
    end
    lookup.start_prb = 10'($urandom_range(int'(rec.start_prb), limit - 1));
    room = limit - int'(lookup.start_prb);
    if (room > 255) begin
      room = 255;
    end
    lookup.num_prb = 8'($urandom_range(1, room));
    lookup.width = rec.comp_hdr[7:4];
    return lookup;
  endfunction

  task automatic queue_entry(int link, logic drop, cplane_rec_t rec);
    cplane_entry_t entry;
    entry.drop = drop;
    entry.rec = rec;
    link_queue[link].push_back(entry);
  endtask

  // per-cycle agent: check outputs, drive inputs on the falling edge
  always begin : agent
    int index;
    @(negedge clk);
    cycle_count++;

    // control outputs known once reset has been applied
    if (!rst && $isunknown({cp_ready, lk_hit, lk_mismatch, answer_valid, answer_tag, ev_cplane_section,
                            ev_section_overflow, ev_unknown_eaxc, ev_malformed})) begin
      $display("ERROR: cycle %0d unknown control output", cycle_count);
      errors++;
    end

    // events of the previous cycle
    if (ev_cplane_section) begin
      if (pending_keys.size() == 0) begin
        $display("ERROR: write event with nothing pending");
        errors++;
      end else begin
        if (!live.exists(pending_keys[0])) begin
          live_keys.push_back(pending_keys[0]);
        end
        live[pending_keys[0]] = pending_recs[0];
        void'(pending_keys.pop_front());
        void'(pending_recs.pop_front());
        written++;
      end
    end
    if (ev_section_overflow) begin
      if (pending_keys.size() == 0) begin
        $display("ERROR: overflow event with nothing pending");
        errors++;
      end else begin
        void'(pending_keys.pop_front());
        void'(pending_recs.pop_front());
        overflowed++;
      end
    end
    if (ev_unknown_eaxc) begin
      unknown_count++;
    end
    if (ev_malformed) begin
      malformed_count++;
    end
    if (dut.write_grant && dut.step != 2'd0) begin
      moves++;
    end
    if (dut.plan_moves_load) begin
      chain_count[dut.pick_second ? dut.chain_moves[1] : dut.chain_moves[0]]++;
    end

    // lookup result due in this cycle
    for (int i = 3; i > 0; i--) begin
      pipe_valid[i] = pipe_valid[i-1];
      pipe_expect[i] = pipe_expect[i-1];
      pipe_mismatch[i] = pipe_mismatch[i-1];
      pipe_key[i] = pipe_key[i-1];
    end
    if (pipe_valid[3]) begin
      if (lk_mismatch !== pipe_mismatch[3]) begin
        $display("ERROR: cycle %0d lookup of key %06h gave mismatch %b, expected %b", cycle_count, pipe_key[3],
                 lk_mismatch, pipe_mismatch[3]);
        errors++;
      end
      mismatches_checked += int'(pipe_mismatch[3]);
    end else if (lk_mismatch !== 1'b0) begin
      $display("ERROR: cycle %0d lk_mismatch without lookup", cycle_count);
      errors++;
    end
    if (pipe_valid[2]) begin
      lookups_checked++;
      if (lk_hit !== pipe_expect[2]) begin
        $display("ERROR: cycle %0d lookup of key %06h gave %b, expected %b", cycle_count, pipe_key[2], lk_hit, pipe_expect[2]);
        errors++;
      end
    end else if (lk_hit !== 1'b0) begin
      $display("ERROR: cycle %0d lk_hit without lookup", cycle_count);
      errors++;
    end

    // drive the next lookup
    pipe_valid[0] = 1'b0;
    pipe_mismatch[0] = 1'b0;
    lk_valid = 1'b0;
    lk_key = sect_key_t'($urandom);
    if (direct_valid) begin
      lk_valid = 1'b1;
      lk_key = direct_key;
      pipe_valid[0] = 1'b1;
      pipe_expect[0] = direct_expect;
      pipe_mismatch[0] = direct_mismatch;
      pipe_key[0] = key_of(direct_key.eaxc, direct_key.section_id, direct_key.slot_tag);
      direct_valid = 1'b0;
    end else if (background_percent > 0 && live_keys.size() > 0 && $urandom_range(1, 100) <= background_percent) begin
      index = live_keys[$urandom_range(0, live_keys.size() - 1)];
      lk_key = key_inside(index, live[index]);
      lk_valid = 1'b1;
      pipe_valid[0] = 1'b1;
      pipe_expect[0] = 1'b1;
      pipe_key[0] = index;
    end

    // drive the C-plane links and record what is taken
    for (int link = 0; link < LINKS; link++) begin
      cp_valid[link] = link_queue[link].size() > 0;
      cp_entry[link] = cp_valid[link] ? link_queue[link][0] : cplane_entry_t'('0);
    end
    #0.1;
    for (int link = 0; link < LINKS; link++) begin
      if (cp_valid[link] && cp_ready[link]) begin
        if (!link_queue[link][0].drop && index_of(link_queue[link][0].rec.eaxc_id) >= 0) begin
          pending_keys.push_back(key_of(6'(index_of(link_queue[link][0].rec.eaxc_id)),
                                        link_queue[link][0].rec.section_id, link_queue[link][0].rec.slot_tag));
          pending_recs.push_back(link_queue[link][0].rec);
        end
        void'(link_queue[link].pop_front());
        wait_cycles[link] = 0;
      end else if (cp_valid[link]) begin
        wait_cycles[link]++;
        if (wait_cycles[link] > max_wait) begin
          max_wait = wait_cycles[link];
        end
      end
    end
  end

  // the sequence acts after the agent in every cycle
  task automatic step_cycle();
    @(negedge clk);
    #0.2;
  endtask

  task automatic run_cycles(int count);
    repeat (count) step_cycle();
  endtask

  // run until every queued entry has been taken and settled
  task automatic drain_inserts();
    int limit;
    limit = 0;
    while ((link_queue[0].size() + link_queue[1].size() + link_queue[2].size() + link_queue[3].size()
            + pending_keys.size()) != 0 || int'(dut.state) != 0 || dut.u_intake.queue_count != 0
            || dut.u_intake.stage_a_valid || dut.u_intake.stage_b_valid) begin
      step_cycle();
      limit++;
      if (limit > 200000) begin
        $display("ERROR: inserts do not finish");
        errors++;
        $finish;
      end
    end
    run_cycles(4);
  endtask

  task automatic lookup(sect_key_t key, logic expect_hit);
    direct_valid = 1'b1;
    direct_key = key;
    direct_expect = expect_hit;
    direct_mismatch = 1'b0;
    step_cycle();
  endtask

  // lookup whose outcome follows the model, compression header included
  task automatic lookup_model(sect_key_t key);
    int index;
    logic matched;
    index = key_of(key.eaxc, key.section_id, key.slot_tag);
    matched = live.exists(index) && model_hit(live[index], key.symbol, key.start_prb, key.num_prb);
    direct_valid = 1'b1;
    direct_key = key;
    direct_expect = matched && (live[index].comp_hdr == {key.width, 4'd1});
    direct_mismatch = matched && (live[index].comp_hdr != {key.width, 4'd1});
    step_cycle();
  endtask

  // look up every live key with a fragment inside its range
  task automatic check_all_live(logic expect_hit);
    foreach (live_keys[i]) begin
      lookup(key_inside(live_keys[i], live[live_keys[i]]), expect_hit);
    end
    run_cycles(3);
  endtask

  task automatic slot_change(logic [7:0] slot);
    sym_strobe = 1'b1;
    sym_slot = slot;
    step_cycle();
    sym_strobe = 1'b0;
    run_cycles(4);
  endtask

  function automatic logic row_live(int way, int row);
    return dut.row_state[way][row] != dut.FREE;
  endfunction

  function automatic int table_count();
    int count;
    count = 0;
    for (int way = 0; way < 2; way++) begin
      for (int row = 0; row < 256; row++) begin
        count += int'(row_live(way, row));
      end
    end
    return count;
  endfunction

  function automatic int stash_count();
    return $countones(dut.stash_valid);
  endfunction

  // where the last query found its key: way 0, way 1, stash or nowhere
  int query_source;
  int query_sources [4];
  int query_wait_max;

  always @(negedge clk) begin
    if (dut.stage3_query) begin
      query_source = dut.way_key[0] ? 0 : dut.way_key[1] ? 1 : (|dut.query_stash_match) ? 2 : 3;
    end
  end

  // ask for one key and wait for the answer
  task automatic query(int index, output logic found, output logic [14:0] beam, output logic [7:0] comp);
    int waited;
    query_key = '{slot_tag: 4'(index), section_id: 12'(index >> 4), eaxc: 6'(index >> 16)};
    query_request = !query_request;
    waited = 0;
    step_cycle();
    while (!(answer_valid && answer_tag == query_request)) begin
      step_cycle();
      waited++;
      if (waited > 100000) begin
        $display("ERROR: query of key %06h never answered", index);
        errors++;
        $finish;
      end
    end
    if (waited > query_wait_max) begin
      query_wait_max = waited;
    end
    found = answer_found;
    beam = answer_beam;
    comp = answer_comp;
  endtask

  // query a key and check the answer against the model
  task automatic query_model(int index);
    logic        found;
    logic [14:0] beam;
    logic [7:0]  comp;
    query(index, found, beam, comp);
    query_sources[query_source]++;
    if (found !== live.exists(index)) begin
      $display("ERROR: query of key %06h found %b, expected %b", index, found, live.exists(index));
      errors++;
    end else if (found && (beam !== live[index].beam_id || comp !== live[index].comp_hdr)) begin
      $display("ERROR: query of key %06h gave beam %04h comp %02h, expected %04h %02h", index, beam, comp,
               live[index].beam_id, live[index].comp_hdr);
      errors++;
    end else if (!found && (beam !== '0 || comp !== '0)) begin
      $display("ERROR: query of key %06h found nothing but gave fields %04h %02h", index, beam, comp);
      errors++;
    end
  endtask

  // every live key's row or stash entry holds the fields of its section
  task automatic check_fields();
    foreach (live_keys[i]) begin
      int          index;
      cplane_rec_t expect_rec;
      logic [5:0]  eaxc;
      logic [11:0] section_id;
      logic [3:0]  tag;
      logic [6:0]  common;
      logic [63:0] data;
      logic [8:0]  first_prb;
      logic [8:0]  prb_end;
      logic [3:0]  last_symbol;
      int          places;
      index = live_keys[i];
      expect_rec = live[index];
      eaxc = 6'(index >> 16);
      section_id = 12'(index >> 4);
      tag = 4'(index);
      common = {eaxc[3:0], section_id[2:0] ^ {tag[0], 2'b00}};
      first_prb = (expect_rec.start_prb > 10'd511) ? 9'd511 : expect_rec.start_prb[8:0];
      if (expect_rec.num_prb == 0 || int'(expect_rec.start_prb) + int'(expect_rec.num_prb) > 511) begin
        prb_end = 9'd511;
      end else begin
        prb_end = 9'(int'(expect_rec.start_prb) + int'(expect_rec.num_prb));
      end
      last_symbol = 4'(int'(expect_rec.start_symbol) + ((expect_rec.num_symbol == 0) ? 0 : int'(expect_rec.num_symbol) - 1));
      if (int'(expect_rec.start_symbol) + ((expect_rec.num_symbol == 0) ? 0 : int'(expect_rec.num_symbol) - 1) > 15) begin
        last_symbol = 4'd15;
      end
      places = 0;
      for (int way = 0; way < 2; way++) begin
        logic [7:0] row;
        row = {(way == 0) ? eaxc[4] : eaxc[4] ^ eaxc[5], common};
        data = (way == 0) ? dut.g_way[0].u_sram.u_macro.mem[row] : dut.g_way[1].u_sram.u_macro.mem[row];
        if (row_live(way, row) && data[39] == eaxc[5] && data[38:30] == section_id[11:3] && data[29:26] == tag) begin
          places++;
          if (data[63] !== 1'b0 || data[62:48] !== expect_rec.beam_id || data[47:40] !== expect_rec.comp_hdr
              || data[25:22] !== expect_rec.start_symbol || data[21:18] !== last_symbol
              || data[17:9] !== first_prb || data[8:0] !== prb_end) begin
            $display("ERROR: row %0d of way %0d for key %06h holds %016h", row, way, index, data);
            errors++;
          end
        end
      end
      for (int entry = 0; entry < 8; entry++) begin
        if (dut.stash_valid[entry] && dut.stash[entry].eaxc == eaxc && dut.stash[entry].section_id == section_id
            && dut.stash[entry].slot_tag == tag) begin
          places++;
          if (dut.stash[entry].beam_id !== expect_rec.beam_id || dut.stash[entry].comp_hdr !== expect_rec.comp_hdr
              || dut.stash[entry].range.first_symbol !== expect_rec.start_symbol
              || dut.stash[entry].range.last_symbol !== last_symbol
              || dut.stash[entry].range.first_prb !== first_prb || dut.stash[entry].range.prb_end !== prb_end) begin
            $display("ERROR: stash entry %0d for key %06h holds other fields", entry, index);
            errors++;
          end
        end
      end
      if (places != 1) begin
        $display("ERROR: key %06h is held in %0d places", index, places);
        errors++;
      end
    end
  endtask

  // slot change every third cycle with a lookup in every cycle
  task automatic rapid_changes(int changes, int index, cplane_rec_t expect_rec, logic expect_hit);
    for (int i = 0; i < 3 * changes; i++) begin
      sym_strobe = (i % 3 == 0);
      if (i % 3 == 0) begin
        sym_slot = sym_slot + 8'd1;
      end
      lookup(key_inside(index, expect_rec), expect_hit);
    end
    sym_strobe = 1'b0;
    run_cycles(4);
  endtask

  int          order [512];
  int          keys [512];
  cplane_rec_t recs [512];
  int          checked_errors;
  int          base_written;
  int          base_overflowed;
  int          key;
  cplane_rec_t rec;
  cplane_rec_t old_rec;
  sect_key_t   probe;
  int          stash_keys [$];

  initial begin
    // configuration: 64 mapped eAxC IDs
    cfg = '0;
    for (int i = 0; i < EAXC_ENTRIES; i++) begin
      cfg.eaxc_valid[i] = 1'b1;
      cfg.eaxc_id[i] = eaxc_id_of(i);
      cfg.eaxc_carrier[i] = 2'(i);
    end
    for (int c = 0; c < CARRIERS; c++) begin
      cfg.carrier_prbs[c] = 9'd273;
    end
    cfg.tile_age = 6'd14;
    cfg.section_slots = 2'd2;
    for (int i = 0; i < 4; i++) begin
      pipe_valid[i] = 1'b0;
      pipe_mismatch[i] = 1'b0;
    end
    direct_valid = 1'b0;
    background_percent = 0;

    $display("reset");
    rst = 1'b1;
    run_cycles(6);
    rst = 1'b0;
    run_cycles(2);
    if (cp_ready !== 4'b0000 || lk_hit !== 1'b0) begin
      $display("ERROR: outputs not idle after reset");
      errors++;
    end

    // 64 eAxC indices x 8 sections with distinct section_id[2:0] ^ {slot_tag[0], 2'b00}
    $display("load 512 sections in random order, with lookups in half the cycles");
    for (int eaxc = 0; eaxc < 64; eaxc++) begin
      int values [8];
      logic [3:0] tag;
      for (int v = 0; v < 8; v++) begin
        values[v] = v;
      end
      values.shuffle();
      for (int v = 0; v < 8; v++) begin
        logic [11:0] section_id;
        tag = 4'($urandom);
        section_id = {9'($urandom), 3'(values[v]) ^ {tag[0], 2'b00}};
        keys[eaxc * 8 + v] = key_of(6'(eaxc), section_id, tag);
        recs[eaxc * 8 + v] = random_rec(eaxc, section_id, tag);
      end
    end
    for (int i = 0; i < 512; i++) begin
      order[i] = i;
    end
    order.shuffle();
    for (int i = 0; i < 512; i++) begin
      queue_entry(i % LINKS, 1'b0, recs[order[i]]);
    end
    background_percent = 50;
    drain_inserts();
    background_percent = 0;
    $display("  written %0d, overflow %0d, moves %0d, in ways %0d, in stash %0d, lookups checked %0d",
             written, overflowed, moves, table_count(), stash_count(), lookups_checked);
    if (written != 512 || overflowed != 0 || table_count() != 512 || stash_count() != 0) begin
      $display("ERROR: 512 sections did not all fit in the ways");
      errors++;
    end
    checked_errors = errors;
    check_all_live(1'b1);
    if (errors != checked_errors) begin
      $display("ERROR: live sections lost");
    end else begin
      $display("  all 512 sections found");
    end

    // fill the stash, then one more distinct key overflows
    $display("insert beyond capacity");
    base_written = written;
    for (int i = 0; i < 17; i++) begin
      stash_keys.push_back(key_of(6'd5, 12'h800 + 12'(i), 4'h0));
    end
    for (int i = 0; i < 8; i++) begin
      queue_entry(i % LINKS, 1'b0, random_rec(5, 12'h800 + 12'(i), 4'h0));
    end
    queue_entry(1, 1'b0, recs[3]);
    drain_inserts();
    $display("  8 keys beyond the ways and one replacement: written %0d, overflow %0d, stash %0d",
             written - base_written, overflowed, stash_count());
    if (written - base_written != 9 || overflowed != 0 || stash_count() != 8) begin
      $display("ERROR: stash not filled as expected");
      errors++;
    end
    max_wait = 0;
    base_written = written;
    queue_entry(2, 1'b0, random_rec(5, 12'h808, 4'h0));
    drain_inserts();
    $display("  key 521: overflow %0d, cycles cp_ready was low while it waited %0d", overflowed, max_wait);
    if (overflowed != 1 || written != base_written || max_wait != 0) begin
      $display("ERROR: overflow not counted at once");
      errors++;
    end
    max_wait = 0;
    for (int i = 9; i < 17; i++) begin
      queue_entry(3, 1'b0, random_rec(5, 12'h800 + 12'(i), 4'h0));
    end
    queue_entry(3, 1'b1, recs[4]);
    rec = recs[5];
    rec.eaxc_id = 16'hFFFF;
    queue_entry(3, 1'b0, rec);
    drain_inserts();
    $display("  8 more on one link: overflow %0d, unknown %0d, malformed %0d, longest wait for cp_ready %0d cycles",
             overflowed, unknown_count, malformed_count, max_wait);
    if (overflowed != 9 || written != base_written || unknown_count != 1 || malformed_count != 1) begin
      $display("ERROR: overflow, unknown or malformed entries not counted");
      errors++;
    end
    if (max_wait > 12) begin
      $display("ERROR: a link waited %0d cycles", max_wait);
      errors++;
    end
    for (int i = 8; i < 17; i++) begin
      if (live.exists(stash_keys[i])) begin
        $display("ERROR: overflowed key %06h is in the model", stash_keys[i]);
        errors++;
      end
    end
    probe = '{eaxc: 6'd5, section_id: 12'h808, slot_tag: 4'h0, symbol: 4'd0, start_prb: 10'd0, num_prb: 8'd1,
              width: 4'd0};
    lookup(probe, 1'b0);
    checked_errors = errors;
    check_all_live(1'b1);
    if (errors == checked_errors) begin
      $display("  all %0d sections found, overflowed key misses", live_keys.size());
    end

    // replace a key in a way and a key in the stash
    $display("replace existing keys");
    base_written = written;
    base_overflowed = overflowed;
    for (int i = 0; i < 2; i++) begin
      key = (i == 0) ? keys[100] : stash_keys[2];
      old_rec = live[key];
      rec = old_rec;
      rec.start_symbol = 4'd3;
      rec.num_symbol = 4'd4;
      rec.start_prb = 10'd100;
      rec.num_prb = 8'd20;
      queue_entry(0, 1'b0, rec);
      drain_inserts();
      probe = key_inside(key, rec);
      probe.symbol = 4'd3;
      probe.start_prb = 10'd100;
      probe.num_prb = 8'd20;
      lookup(probe, 1'b1);
      probe.symbol = 4'd6;
      probe.start_prb = 10'd119;
      probe.num_prb = 8'd1;
      lookup(probe, 1'b1);
      // symbol range misses
      probe.symbol = 4'd2;
      lookup(probe, 1'b0);
      probe.symbol = 4'd7;
      lookup(probe, 1'b0);
      // PRB range misses
      probe.symbol = 4'd4;
      probe.start_prb = 10'd99;
      probe.num_prb = 8'd2;
      lookup(probe, 1'b0);
      probe.start_prb = 10'd110;
      probe.num_prb = 8'd11;
      lookup(probe, 1'b0);
      probe.start_prb = 10'd120;
      probe.num_prb = 8'd1;
      lookup(probe, 1'b0);
      run_cycles(3);
    end
    if (written - base_written != 2 || overflowed != base_overflowed || table_count() != 512 || stash_count() != 8) begin
      $display("ERROR: replacement changed the table size");
      errors++;
    end
    $display("  replaced 2 keys in place, table %0d + stash %0d", table_count(), stash_count());

    // stored fields of every row and stash entry
    $display("row and stash fields");
    checked_errors = errors;
    check_fields();
    if (errors == checked_errors) begin
      $display("  beam ID, udCompHdr, symbols and PRB bounds of %0d sections as written", live_keys.size());
    end

    // a fragment that matches key, symbol and PRBs but carries another udIqWidth
    $display("compression header mismatch");
    checked_errors = errors;
    base_written = mismatches_checked;
    for (int i = 0; i < 200; i++) begin
      key = (i < 8) ? stash_keys[i] : live_keys[$urandom_range(0, live_keys.size() - 1)];
      probe = key_inside(key, live[key]);
      if (i % 2 == 0) begin
        probe.width = probe.width ^ 4'(1 + $urandom_range(0, 14));
      end
      lookup_model(probe);
    end
    rec = live[stash_keys[0]];
    probe = key_inside(stash_keys[0], rec);
    probe.width = rec.comp_hdr[7:4] ^ 4'h8;
    probe.symbol = (rec.start_symbol == 4'd0) ? 4'd15 : rec.start_symbol - 4'd1;
    lookup_model(probe);
    run_cycles(4);
    if (errors == checked_errors) begin
      $display("  %0d mismatches reported a cycle after a miss, the rest hit", mismatches_checked - base_written);
    end
    if (mismatches_checked - base_written < 90) begin
      $display("ERROR: too few mismatches seen");
      errors++;
    end

    // queries of every live key and of keys never written, with and without lookups
    $display("section queries");
    checked_errors = errors;
    query_wait_max = 0;
    for (int i = 0; i < 4; i++) begin
      query_sources[i] = 0;
    end
    foreach (live_keys[i]) begin
      background_percent = (i % 2 == 0) ? 0 : 90;
      query_model(live_keys[i]);
    end
    for (int i = 0; i < 50; i++) begin
      query_model(key_of(6'($urandom), 12'hF00 + 12'(i), 4'($urandom)));
    end
    background_percent = 0;
    run_cycles(4);
    $display("  found in way 0: %0d, way 1: %0d, stash: %0d, not found: %0d, longest wait %0d cycles",
             query_sources[0], query_sources[1], query_sources[2], query_sources[3], query_wait_max);
    if (query_sources[0] == 0 || query_sources[1] == 0 || query_sources[2] != 8 || query_sources[3] != 50) begin
      $display("ERROR: queries did not reach every place");
      errors++;
    end

    // open-ended ranges: num_symbol 0 is one symbol, num_prb 0 has no upper bound
    $display("range edges");
    key = keys[200];
    rec = live[key];
    rec.start_symbol = 4'd5;
    rec.num_symbol = 4'd0;
    rec.start_prb = 10'd40;
    rec.num_prb = 8'd0;
    queue_entry(2, 1'b0, rec);
    drain_inserts();
    probe = key_inside(key, rec);
    probe.symbol = 4'd5;
    probe.start_prb = 10'd40;
    probe.num_prb = 8'd255;
    lookup(probe, 1'b1);
    probe.start_prb = 10'd256;
    lookup(probe, 1'b1);
    probe.symbol = 4'd6;
    lookup(probe, 1'b0);
    probe.symbol = 4'd4;
    lookup(probe, 1'b0);
    probe.symbol = 4'd5;
    probe.start_prb = 10'd39;
    lookup(probe, 1'b0);
    probe.start_prb = 10'd40;
    probe.slot_tag = probe.slot_tag ^ 4'h4;
    key = key_of(probe.eaxc, probe.section_id, probe.slot_tag);
    lookup(probe, live.exists(key) && model_hit(live[key], probe.symbol, probe.start_prb, probe.num_prb));
    run_cycles(3);

    // random fragments against the model, inside and outside the ranges
    $display("random fragments against the model");
    for (int i = 0; i < 2000; i++) begin
      key = live_keys[$urandom_range(0, live_keys.size() - 1)];
      probe = key_inside(key, live[key]);
      probe.symbol = 4'($urandom_range(0, 13));
      probe.start_prb = 10'($urandom_range(0, 300));
      probe.num_prb = 8'($urandom_range(1, 40));
      lookup(probe, model_hit(live[key], probe.symbol, probe.start_prb, probe.num_prb));
    end
    run_cycles(3);

    // expiry after SECTION_SLOTS changes of sym_slot
    $display("expiry with SECTION_SLOTS = 2");
    slot_change(8'd0);
    check_all_live(1'b1);
    slot_change(8'd1);
    check_all_live(1'b1);
    key = keys[7];
    rec = live[key];
    queue_entry(0, 1'b0, rec);
    drain_inserts();
    slot_change(8'd1);
    slot_change(8'd2);
    if (table_count() != 1 || stash_count() != 0) begin
      $display("ERROR: %0d rows and %0d stash entries left after two slot changes", table_count(), stash_count());
      errors++;
    end
    lookup(key_inside(key, rec), 1'b1);
    foreach (live_keys[i]) begin
      if (live_keys[i] != key) begin
        lookup(key_inside(live_keys[i], live[live_keys[i]]), 1'b0);
      end
    end
    run_cycles(3);
    slot_change(8'd3);
    lookup(key_inside(key, rec), 1'b0);
    run_cycles(3);
    if (table_count() != 0) begin
      $display("ERROR: table not empty after expiry");
      errors++;
    end
    $display("  table empty after expiry");
    live.delete();
    live_keys.delete();

    // reload in another order with lookups in most cycles, SECTION_SLOTS = 1
    $display("reload 512 sections with lookups in 80%% of cycles");
    base_written = written;
    moves = 0;
    order.shuffle();
    for (int i = 0; i < 512; i++) begin
      queue_entry($urandom_range(0, LINKS - 1), 1'b0, recs[order[i]]);
    end
    background_percent = 80;
    drain_inserts();
    background_percent = 0;
    $display("  written %0d, moves %0d, in ways %0d, in stash %0d", written - base_written, moves, table_count(), stash_count());
    if (written - base_written != 512 || table_count() != 512 || stash_count() != 0) begin
      $display("ERROR: reload lost sections");
      errors++;
    end
    cfg.section_slots = 2'd0;
    run_cycles(3);
    slot_change(8'd9);
    if (table_count() != 0) begin
      $display("ERROR: SECTION_SLOTS = 0 did not act as 1");
      errors++;
    end

    // random keys outside the pattern: long chains, stash and overflow under lookups
    $display("load 480 random keys with lookups in half the cycles");
    live.delete();
    live_keys.delete();
    cfg.section_slots = 2'd3;
    base_written = written;
    base_overflowed = overflowed;
    for (int i = 0; i < 4; i++) begin
      chain_count[i] = 0;
    end
    for (int i = 0; i < 480; i++) begin
      logic [5:0]  eaxc;
      logic [11:0] section_id;
      logic [3:0]  tag;
      eaxc = 6'($urandom);
      section_id = 12'($urandom);
      tag = 4'($urandom);
      queue_entry($urandom_range(0, LINKS - 1), 1'b0, random_rec(int'(eaxc), section_id, tag));
    end
    background_percent = 50;
    drain_inserts();
    background_percent = 0;
    $display("  written %0d, overflow %0d, chains of 1, 2, 3 moves: %0d, %0d, %0d, in ways %0d, in stash %0d",
             written - base_written, overflowed - base_overflowed, chain_count[1], chain_count[2], chain_count[3],
             table_count(), stash_count());
    if (table_count() + stash_count() != live_keys.size()) begin
      $display("ERROR: table holds %0d entries, model %0d", table_count() + stash_count(), live_keys.size());
      errors++;
    end
    checked_errors = errors;
    check_all_live(1'b1);
    if (errors == checked_errors) begin
      $display("  all %0d written keys found", live_keys.size());
    end

    // Rows {way, top} of one common index: eAxC 0x03 takes w0t0 or w1t0, 0x13 w0t1 or w1t1,
    // 0x23 w0t0 or w1t1. Filler Z expires first and leaves w0t1 free, so that K needs the
    // chain Y to w0t1, X to w1t1, K to w0t0. X and Y are both looked up between any two
    // writes, because the insert gets only every third cycle.
    $display("two-move chain with the moved keys looked up throughout");
    cfg.section_slots = 2'd2;
    slot_change(8'd20);
    slot_change(8'd21);
    slot_change(8'd22);
    live.delete();
    live_keys.delete();
    if (table_count() + stash_count() != 0) begin
      $display("ERROR: table not empty before the chain test");
      errors++;
    end
    for (int i = 0; i < 4; i++) begin
      chain_count[i] = 0;
    end
    begin
      cplane_rec_t chain_rec [5];
      int          chain_key [5];
      logic [5:0]  chain_eaxc [5];
      logic [11:0] chain_section [5];
      chain_eaxc = '{6'h13, 6'h23, 6'h13, 6'h03, 6'h03};
      chain_section = '{12'h005, 12'h005, 12'h00D, 12'h005, 12'h00D};
      for (int i = 0; i < 5; i++) begin
        chain_rec[i] = random_rec(int'(chain_eaxc[i]), chain_section[i], 4'h0);
        chain_key[i] = key_of(chain_eaxc[i], chain_section[i], 4'h0);
      end
      queue_entry(0, 1'b0, chain_rec[0]);
      drain_inserts();
      slot_change(8'd23);
      for (int i = 1; i < 4; i++) begin
        queue_entry(0, 1'b0, chain_rec[i]);
        drain_inserts();
      end
      slot_change(8'd24);
      if (!row_live(0, {1'b0, 4'h3, 3'd5}) || row_live(0, {1'b1, 4'h3, 3'd5})
          || !row_live(1, {1'b0, 4'h3, 3'd5}) || !row_live(1, {1'b1, 4'h3, 3'd5})) begin
        $display("ERROR: chain set-up not as planned");
        errors++;
      end
      live.delete(chain_key[0]);
      live_keys.delete();
      for (int i = 1; i < 4; i++) begin
        live_keys.push_back(chain_key[i]);
      end
      queue_entry(0, 1'b0, chain_rec[4]);
      for (int i = 0; i < 20; i++) begin
        lookup(key_inside(chain_key[1], chain_rec[1]), 1'b1);
        lookup(key_inside(chain_key[2], chain_rec[2]), 1'b1);
        step_cycle();
      end
      drain_inserts();
      $display("  chains of 1, 2, 3 moves: %0d, %0d, %0d", chain_count[1], chain_count[2], chain_count[3]);
      if (chain_count[2] != 1) begin
        $display("ERROR: the insert did not take the two-move chain");
        errors++;
      end
      for (int i = 1; i < 5; i++) begin
        lookup(key_inside(chain_key[i], chain_rec[i]), 1'b1);
      end
      run_cycles(3);
    end

    // queries while 256 sections are written again with new beam IDs
    $display("section queries during inserts");
    cfg.section_slots = 2'd3;
    slot_change(8'd40);
    slot_change(8'd41);
    slot_change(8'd42);
    slot_change(8'd43);
    live.delete();
    live_keys.delete();
    for (int i = 0; i < 512; i++) begin
      queue_entry(i % LINKS, 1'b0, recs[i]);
    end
    drain_inserts();
    for (int i = 0; i < 256; i++) begin
      rec = recs[i];
      rec.beam_id = ~rec.beam_id;
      recs[i] = rec;
      queue_entry(i % LINKS, 1'b0, rec);
    end
    checked_errors = errors;
    query_wait_max = 0;
    background_percent = 50;
    fork
      drain_inserts();
      begin
        for (int i = 0; i < 60; i++) begin
          query_model(keys[256 + $urandom_range(0, 255)]);
          query_model(key_of(6'($urandom), 12'hE00 + 12'(i), 4'($urandom)));
        end
      end
    join
    background_percent = 0;
    $display("  120 queries answered while inserting, longest wait %0d cycles", query_wait_max);
    for (int i = 0; i < 256; i++) begin
      query_model(keys[i]);
    end
    if (errors == checked_errors) begin
      $display("  new beam IDs of the 256 rewritten sections read back");
    end

    // expiry at every SECTION_SLOTS setting, with slot changes three cycles apart
    $display("exact expiry with slot changes three cycles apart and a lookup in every cycle");
    for (int slots = 1; slots <= 3; slots++) begin
      cfg.section_slots = 2'(slots);
      slot_change(sym_slot + 8'd1);
      slot_change(sym_slot + 8'd1);
      slot_change(sym_slot + 8'd1);
      live.delete();
      live_keys.delete();
      for (int i = 0; i < 64; i++) begin
        queue_entry(i % LINKS, 1'b0, recs[8 * i]);
      end
      drain_inserts();
      // The first two lookups after the strobe have their cycle 1 up to the change, the third
      // comes after it.
      for (int change = 1; change <= slots; change++) begin
        sym_strobe = 1'b1;
        sym_slot = sym_slot + 8'd1;
        lookup(key_inside(keys[0], recs[0]), 1'b1);
        sym_strobe = 1'b0;
        lookup(key_inside(keys[0], recs[0]), 1'b1);
        lookup(key_inside(keys[0], recs[0]), change < slots);
        run_cycles(4);
        if (table_count() != ((change < slots) ? 64 : 0)) begin
          $display("ERROR: SECTION_SLOTS %0d, %0d rows live after %0d changes", slots, table_count(), change);
          errors++;
        end
      end
      rapid_changes(300, keys[0], recs[0], 1'b0);
      if (table_count() != 0) begin
        $display("ERROR: SECTION_SLOTS %0d, rows came back after 300 changes", slots);
        errors++;
      end
    end

    // lowering SECTION_SLOTS applies to entries already written
    cfg.section_slots = 2'd3;
    for (int i = 0; i < 64; i++) begin
      queue_entry(i % LINKS, 1'b0, recs[8 * i]);
    end
    drain_inserts();
    slot_change(sym_slot + 8'd1);
    cfg.section_slots = 2'd1;
    run_cycles(3);
    if (table_count() != 64) begin
      $display("ERROR: rows lost before the lowered limit applied");
      errors++;
    end
    slot_change(sym_slot + 8'd1);
    if (table_count() != 0) begin
      $display("ERROR: lowered SECTION_SLOTS left %0d rows", table_count());
      errors++;
    end
    $display("  each setting expires at its own change, and no row returns");
    live.delete();
    live_keys.delete();

    $display("%0d lookups checked, %0d cycles", lookups_checked, cycle_count);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_sectab: %0d errors", errors);
    end
    $display("PASS tb_sectab");
    $finish;
  end

endmodule
