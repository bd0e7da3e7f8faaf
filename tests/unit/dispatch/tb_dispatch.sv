// Dispatcher testbench

`timescale 1ps / 1ps

module tb_dispatch;
  import fhr_pkg::*;

  localparam int LANES = 8;
  localparam int HALF = 500;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic link_run = 1'b1;
  cfg_t cfg;

  logic [LINKS-1:0] up_valid;
  uplane_word_t     up_word [LINKS];
  logic [LINKS-1:0] up_ready;
  logic [LINKS-1:0] hdr_valid;
  match_req_t       hdr [LINKS];
  logic [LINKS-1:0] hdr_accept;
  logic [LINKS-1:0] accept_next = '0;
  logic [LINKS-1:0] link_kill;
  logic             cmd_valid;
  logic [1:0]       cmd_link;
  block_cmd_t       cmd;
  logic [LINKS-1:0] cmd_pop;
  logic             cancel_valid;
  cancel_t          cancel;
  logic [LANES-1:0] job_valid;
  lane_job_t        job [LANES];
  logic [LANES-1:0] job_ready;
  logic [2:0]       ev_unknown_eaxc;
  logic [2:0]       ev_malformed;
  logic             ev_prb_written;

  always #HALF clk = !clk;

  fhr_dispatch #(
    .LANES(LANES)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .cfg             (cfg),
    .link_run        (link_run),
    .up_valid        (up_valid),
    .up_word         (up_word),
    .up_ready        (up_ready),
    .hdr_valid       (hdr_valid),
    .hdr             (hdr),
    .hdr_accept      (hdr_accept),
    .link_kill       (link_kill),
    .cmd_valid       (cmd_valid),
    .cmd_link        (cmd_link),
    .cmd             (cmd),
    .cmd_pop         (cmd_pop),
    .cancel_valid    (cancel_valid),
    .cancel          (cancel),
    .job_valid       (job_valid),
    .job             (job),
    .job_ready       (job_ready),
    .ev_unknown_eaxc (ev_unknown_eaxc),
    .ev_malformed    (ev_malformed),
    .ev_prb_written  (ev_prb_written)
  );

  // sections as sent
  typedef struct {
    int link;
    logic [15:0] eaxc_id;
    int index;
    int carrier;
    int slot_tag;
    int symbol;
    int section_id;
    int start_prb;
    int num_prb;
    int width;
    int mantissa;
    int whole;
    bit offered;
    byte unsigned payload[$];
  } section_t;

  section_t sections[$];
  int link_sections[LINKS][$];
  int offer_next[LINKS];

  // claims by tile and slot
  typedef struct {
    int section;
    int prb;
    int state;
  } claim_t;

  claim_t claims[int];
  int tile_owner[256];

  uplane_word_t queue[LINKS][$];
  int arrival[LINKS][$];
  int next_arrival[LINKS];
  bit rate_mode = 1'b0;
  bit lane_model = 1'b0;
  int lane_jobs[LANES];
  int lane_timer[LANES];
  int backlog_max = 0;
  int cycle = 0;
  int errors = 0;
  int ready_percent = 100;
  int valid_percent = 100;
  int keep_percent = 100;
  int want_unknown = 0;
  int want_malformed = 0;
  int seen_unknown = 0;
  int seen_malformed = 0;
  int seen_written = 0;
  int issued = 0;
  int cancelled = 0;
  int kills = 0;
  bit run_fell = 1'b0;
  int last_issue_cycle = 0;
  int accept_cycle[$];
  int first_issue_cycle[$];

  // matcher model
  typedef struct {
    int link;
    int section;
    int block;
    int visible;
    block_cmd_t command;
  } pending_t;

  pending_t pending[$];
  int credits[LINKS];
  int iterator_section[LINKS];
  int iterator_block[LINKS];
  int iterator_last[LINKS];
  int busy_until = 0;
  int accept_link = 0;
  int next_tile = 0;

  function automatic int first_block(int s);
    return sections[s].start_prb / 16;
  endfunction

  function automatic int last_block(int s);
    return (sections[s].start_prb + sections[s].num_prb - 1) / 16;
  endfunction

  function automatic int allocate_tile();
    for (int tries = 0; tries < 256; tries++) begin
      int t = (next_tile + tries) % 256;
      if (tile_owner[t] < 0) begin
        next_tile = (t + 1) % 256;
        return t;
      end
    end
    $display("ERROR: testbench ran out of tiles");
    $finish;
    return 0;
  endfunction

  function automatic void release_tiles();
    for (int t = 0; t < 256; t++) begin
      if (tile_owner[t] >= 0) begin
        bit open = 1'b0;
        for (int s = 0; s < 16; s++) begin
          if (claims.exists(t * 16 + s) && claims[t * 16 + s].state == 0) open = 1'b1;
        end
        foreach (pending[i]) begin
          if (pending[i].command.tile == 8'(t)) open = 1'b1;
        end
        if (!open) tile_owner[t] = -1;
      end
    end
  endfunction

  // build U-plane entries of a section
  function automatic void queue_word(int link, uplane_word_t word);
    queue[link].push_back(word);
    if (rate_mode) begin
      arrival[link].push_back(next_arrival[link] / 1000);
      next_arrival[link] += 3456;
    end else begin
      arrival[link].push_back(0);
    end
  endfunction

  function automatic void queue_section(int s, bit cut, int cut_bytes);
    uplane_word_t word;
    uplane_hdr_t header;
    int link = sections[s].link;
    int length;
    header = '0;
    header.eaxc_id = sections[s].eaxc_id;
    header.slot_tag = 4'(sections[s].slot_tag);
    header.symbol = 4'(sections[s].symbol);
    header.section_id = 12'(sections[s].section_id);
    header.start_prb = 10'(sections[s].start_prb);
    header.num_prb = 8'(sections[s].num_prb);
    header.width = 4'(sections[s].width);
    word.kind = U_HEADER;
    word.bytes = 3'd0;
    word.data = header;
    queue_word(link, word);
    length = cut ? cut_bytes : sections[s].payload.size();
    for (int offset = 0; offset < length; offset += 8) begin
      int chunk = (length - offset < 8) ? length - offset : 8;
      word.kind = U_DATA;
      word.bytes = 3'(chunk - 1);
      word.data = 64'({$urandom, $urandom});
      for (int k = 0; k < chunk; k++) begin
        word.data[8*k +: 8] = sections[s].payload[offset + k];
      end
      queue_word(link, word);
    end
    if (cut) begin
      word.kind = U_DROP;
      queue_word(link, word);
      want_malformed++;
    end
  endfunction

  function automatic int add_section(int link, int index, int width, int start_prb, int num_prb,
                                     bit cut, int cut_bytes);
    section_t section;
    int s;
    section.link = link;
    section.index = index;
    section.eaxc_id = (index >= 0) ? cfg.eaxc_id[index] : 16'hDEAD;
    section.carrier = (index >= 0) ? int'(cfg.eaxc_carrier[index]) : 0;
    section.slot_tag = $urandom_range(0, 15);
    section.symbol = $urandom_range(0, 13);
    section.section_id = $urandom_range(0, 4095);
    section.start_prb = start_prb;
    section.num_prb = num_prb;
    section.width = width & 15;
    section.mantissa = (width & 15) == 0 ? 16 : width;
    section.offered = 1'b0;
    section.payload = {};
    for (int b = 0; b < num_prb * (3 * section.mantissa + 1); b++) begin
      section.payload.push_back(8'($urandom));
    end
    section.whole = cut ? cut_bytes / (3 * section.mantissa + 1) : num_prb;
    sections.push_back(section);
    s = sections.size() - 1;
    if (index < 0) begin
      want_unknown++;
    end else if (num_prb == 0 || start_prb + num_prb > int'(cfg.carrier_prbs[section.carrier])) begin
      want_malformed++;
    end else if (section.whole > 0) begin
      link_sections[link].push_back(s);
    end
    queue_section(s, cut, cut_bytes);
    return s;
  endfunction

  // per-cycle model: drive inputs on the falling edge, sample after they settle
  always @(negedge clk) begin
    cmd_valid = 1'b0;
    cmd_link = 2'd0;
    cmd = '0;
    hdr_accept = '0;
    for (int l = 0; l < LINKS; l++) begin
      up_valid[l] = !rst && (queue[l].size() != 0) && (arrival[l][0] <= cycle)
                    && ($urandom_range(0, 99) < valid_percent);
      up_word[l] = (queue[l].size() != 0) ? queue[l][0] : '0;
    end
    for (int i = 0; i < LANES; i++) begin
      if (lane_model) begin
        job_ready[i] = !rst && (lane_jobs[i] < 2);
      end else begin
        job_ready[i] = !rst && ($urandom_range(0, 99) < ready_percent);
      end
    end

    // block command visible this cycle
    if (pending.size() != 0 && pending[0].visible == cycle) begin
      cmd_valid = 1'b1;
      cmd_link = 2'(pending[0].link);
      cmd = pending[0].command;
    end

    // Grant one offered header, only with a credit, its link's walk done and stage 0 free. The
    // accept follows in the next cycle, as the matcher registers it.
    hdr_accept = accept_next;
    accept_next = '0;
    if (!rst) begin
      int free_at;
      free_at = busy_until;
      for (int l = 0; l < LINKS; l++) begin
        if (hdr_accept[l] && hdr_valid[l]) begin
          free_at = cycle + (int'(hdr[l].start_prb) + int'(hdr[l].num_prb) - 1) / 16 - int'(hdr[l].start_prb) / 16 + 1;
        end
      end
      if (cycle + 1 >= free_at) begin
        for (int step = 0; step < LINKS; step++) begin
          int l;
          l = (accept_link + step) % LINKS;
          if (hdr_valid[l] && !hdr_accept[l] && credits[l] > 0 && iterator_section[l] < 0 && accept_next == '0) begin
            accept_next[l] = 1'b1;
            accept_link = (l + 1) % LINKS;
          end
        end
      end
    end

    #1;
    if (!rst) begin
      model_cycle();
    end
  end

  task automatic model_cycle();
    // accepted header
    for (int l = 0; l < LINKS; l++) begin
      if (hdr_accept[l] && hdr_valid[l]) begin
        int s;
        if (offer_next[l] >= link_sections[l].size()) begin
          $display("ERROR: link %0d offered a header with no section left", l);
          errors++;
        end else begin
          s = link_sections[l][offer_next[l]];
          offer_next[l]++;
          sections[s].offered = 1'b1;
          if (hdr[l].eaxc != 6'(sections[s].index) || hdr[l].start_prb != 10'(sections[s].start_prb)
              || hdr[l].num_prb != 8'(sections[s].num_prb) || hdr[l].section_id != 12'(sections[s].section_id)
              || hdr[l].slot_tag != 4'(sections[s].slot_tag) || hdr[l].symbol != 4'(sections[s].symbol)
              || hdr[l].carrier_prbs != cfg.carrier_prbs[sections[s].carrier]) begin
            $display("ERROR: link %0d header fields differ from section %0d", l, s);
            errors++;
          end
          iterator_section[l] = s;
          iterator_block[l] = first_block(s);
          iterator_last[l] = last_block(s);
          busy_until = cycle + last_block(s) - first_block(s) + 1;
          accept_cycle.push_back(cycle);
        end
      end
    end

    // stage 0 block requests, one a cycle, each needs a credit
    for (int l = 0; l < LINKS; l++) begin
      if (iterator_section[l] >= 0 && credits[l] > 0) begin
        pending_t request;
        int s = iterator_section[l];
        int b = iterator_block[l];
        request.link = l;
        request.section = s;
        request.block = b;
        request.visible = cycle + 4;
        if (pending.size() != 0 && pending[$].visible >= request.visible) begin
          request.visible = pending[$].visible + 1;
        end
        request.command.tile = 8'(allocate_tile());
        request.command.keep = '0;
        tile_owner[request.command.tile] = s;
        for (int slot = 0; slot < 16; slot++) begin
          int prb = b * 16 + slot;
          if (prb >= sections[s].start_prb && prb < sections[s].start_prb + sections[s].num_prb
              && $urandom_range(0, 99) < keep_percent) begin
            request.command.keep[slot] = 1'b1;
          end
        end
        pending.push_back(request);
        credits[l]--;
        if (b == iterator_last[l]) begin
          iterator_section[l] = -1;
        end else begin
          iterator_block[l]++;
        end
      end
    end

    // command delivered: claims become real
    if (cmd_valid) begin
      pending_t delivered = pending.pop_front();
      for (int slot = 0; slot < 16; slot++) begin
        if (delivered.command.keep[slot]) begin
          claim_t claim;
          claim.section = delivered.section;
          claim.prb = delivered.block * 16 + slot - sections[delivered.section].start_prb;
          claim.state = 0;
          claims[int'(delivered.command.tile) * 16 + slot] = claim;
        end
      end
    end

    // kill drops the link's requests in stages 0 to 3
    for (int l = 0; l < LINKS; l++) begin
      if (link_kill[l]) begin
        kills++;
        iterator_section[l] = -1;
        for (int i = pending.size() - 1; i >= 0; i--) begin
          if (pending[i].link == l && pending[i].visible > cycle) begin
            tile_owner[pending[i].command.tile] = -1;
            credits[l]++;
            pending.delete(i);
          end
        end
      end
    end

    // credits return
    for (int l = 0; l < LINKS; l++) begin
      if (cmd_pop[l]) begin
        credits[l]++;
        if (credits[l] > 4) begin
          $display("ERROR: link %0d returned more credits than it had", l);
          errors++;
        end
      end
    end

    // cancels
    if (cancel_valid) begin
      for (int slot = 0; slot < 16; slot++) begin
        if (cancel.slots[slot]) begin
          int key = int'(cancel.tile) * 16 + slot;
          if (!claims.exists(key) || claims[key].state != 0) begin
            $display("ERROR: cancel of tile %0d slot %0d that is not claimed", cancel.tile, slot);
            errors++;
          end else begin
            claims[key].state = 2;
            cancelled++;
          end
        end
      end
    end

    // word jobs
    check_jobs();

    // FIFO pops and the backlog a link FIFO would hold
    for (int l = 0; l < LINKS; l++) begin
      int backlog = 0;
      if (up_valid[l] && up_ready[l]) begin
        void'(queue[l].pop_front());
        void'(arrival[l].pop_front());
      end
      while (backlog < arrival[l].size() && arrival[l][backlog] <= cycle) backlog++;
      if (rate_mode && backlog > backlog_max) backlog_max = backlog;
    end

    // lanes: two job slots, four cycles a job
    for (int i = 0; i < LANES; i++) begin
      if (lane_jobs[i] != 0) begin
        lane_timer[i]--;
        if (lane_timer[i] == 0) begin
          lane_jobs[i]--;
          lane_timer[i] = 4;
        end
      end
      if (job_valid[i] && job_ready[i]) begin
        if (lane_jobs[i] == 0) lane_timer[i] = 4;
        lane_jobs[i]++;
      end
    end

    // events
    seen_unknown += int'(ev_unknown_eaxc);
    seen_malformed += int'(ev_malformed);
    seen_written += int'(ev_prb_written);
  endtask

  task automatic check_jobs();
    int count = 0;
    int lane_of[3] = '{-1, -1, -1};
    for (int i = 0; i < LANES; i++) begin
      if (job_valid[i]) begin
        if (!job_ready[i]) begin
          $display("ERROR: job to lane %0d that is not ready", i);
          errors++;
        end
        count++;
        if (job[i].word > 2 || lane_of[job[i].word] >= 0) begin
          $display("ERROR: word numbers of one PRB are not 0, 1 and 2");
          errors++;
        end else begin
          lane_of[job[i].word] = i;
        end
      end
    end
    if (count == 0) return;
    if (count != 3 || lane_of[0] < 0 || lane_of[1] < 0 || lane_of[2] < 0) begin
      $display("ERROR: %0d word jobs in one cycle", count);
      errors++;
      return;
    end
    begin
      int key = int'(job[lane_of[0]].tile) * 16 + int'(job[lane_of[0]].slot);
      claim_t claim;
      int s;
      int base;
      int mantissa;
      if (!claims.exists(key) || claims[key].state != 0) begin
        $display("ERROR: job for tile %0d slot %0d that is not claimed", job[lane_of[0]].tile,
                 job[lane_of[0]].slot);
        errors++;
        return;
      end
      claim = claims[key];
      claims[key].state = 1;
      issued++;
      last_issue_cycle = cycle;
      s = claim.section;
      mantissa = sections[s].mantissa;
      base = claim.prb * (3 * mantissa + 1);
      if (first_issue_cycle.size() < accept_cycle.size() && claim.prb == 0) begin
        first_issue_cycle.push_back(cycle);
      end
      if (claim.prb >= sections[s].whole) begin
        $display("ERROR: section %0d PRB %0d issued but it never arrived whole", s, claim.prb);
        errors++;
      end
      for (int k = 0; k < 3; k++) begin
        lane_job_t j = job[lane_of[k]];
        if (j.tile != job[lane_of[0]].tile || j.slot != job[lane_of[0]].slot
            || j.exponent != 4'(sections[s].payload[base]) || j.width != 4'(sections[s].width)) begin
          $display("ERROR: section %0d PRB %0d word %0d header fields", s, claim.prb, k);
          errors++;
        end
        for (int b = 0; b < mantissa; b++) begin
          if (j.data[127 - 8 * b -: 8] != sections[s].payload[base + 1 + k * mantissa + b]) begin
            $display("ERROR: section %0d PRB %0d word %0d byte %0d is %h, expected %h", s, claim.prb,
                     k, b, j.data[127 - 8 * b -: 8], sections[s].payload[base + 1 + k * mantissa + b]);
            errors++;
            break;
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // wait until every queue and claim has settled, then check the books
  task automatic settle(string name);
    int wait_cycles = 0;
    bit busy = 1'b1;
    while (busy && wait_cycles < 20000) begin
      @(posedge clk);
      wait_cycles++;
      busy = (pending.size() != 0);
      for (int l = 0; l < LINKS; l++) begin
        if (queue[l].size() != 0 || credits[l] != 4 || iterator_section[l] >= 0) busy = 1'b1;
      end
      foreach (claims[key]) begin
        if (claims[key].state == 0) busy = 1'b1;
      end
    end
    repeat (20) @(posedge clk);
    if (busy) begin
      $display("ERROR: %s did not settle", name);
      errors++;
    end
    foreach (claims[key]) begin
      int s = claims[key].section;
      int prb = claims[key].prb;
      if (claims[key].state == 2 && prb < sections[s].whole && !run_fell) begin
        $display("ERROR: section %0d PRB %0d arrived whole but was cancelled", s, prb);
        errors++;
      end
    end
    for (int l = 0; l < LINKS; l++) begin
      if (offer_next[l] != link_sections[l].size()) begin
        $display("ERROR: %s link %0d offered %0d of %0d sections", name, l, offer_next[l],
                 link_sections[l].size());
        errors++;
        offer_next[l] = link_sections[l].size();
      end
    end
    if (seen_unknown != want_unknown || seen_malformed != want_malformed || seen_written != issued) begin
      $display("ERROR: %s events unknown %0d/%0d malformed %0d/%0d written %0d/%0d", name,
               seen_unknown, want_unknown, seen_malformed, want_malformed, seen_written, issued);
      errors++;
    end
    $display("%s: done, %0d PRBs issued, %0d cancelled, %0d kills, %0d errors", name, issued,
             cancelled, kills, errors);
    claims.delete();
    for (int t = 0; t < 256; t++) tile_owner[t] = -1;
  endtask

  // core cycles per section at line rate: frames of about 1,420 bytes with a VLAN tag (26 bytes of
  // headers), sections of 6 header bytes and 19 bytes a PRB, 8 bytes a beat, 3 idle beats a frame
  function automatic real line_rate_section(int size);
    int sections;
    int beats;
    sections = (1420 - 26) / (6 + 19 * size);
    beats = (26 + sections * (6 + 19 * size) + 7) / 8 + 3;
    return real'(beats) * 3.456 / sections;
  endfunction

  function automatic int widths(int i);
    int list[11] = '{6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16};
    return list[i % 11];
  endfunction

  initial begin
    // configuration
    cfg = '0;
    for (int i = 0; i < 16; i++) begin
      cfg.eaxc_valid[i * 3] = 1'b1;
      cfg.eaxc_id[i * 3] = 16'h1000 + 16'(i * 77);
      cfg.eaxc_carrier[i * 3] = 2'(i % 4);
    end
    cfg.carrier_prbs[0] = 9'd273;
    cfg.carrier_prbs[1] = 9'd106;
    cfg.carrier_prbs[2] = 9'd51;
    cfg.carrier_prbs[3] = 9'd273;
    cfg.tile_age = 6'd14;
    cfg.section_slots = 2'd2;
    for (int l = 0; l < LINKS; l++) begin
      credits[l] = 4;
      iterator_section[l] = -1;
      offer_next[l] = 0;
    end
    for (int t = 0; t < 256; t++) tile_owner[t] = -1;

    repeat (5) @(posedge clk);
    #100;
    rst = 1'b0;
    repeat (3) @(posedge clk);

    // first PRB latency on an idle dispatcher
    $display("latency: one section at W=16, command in cycle 4");
    void'(add_section(2, 9, 16, 40, 20, 1'b0, 0));
    settle("latency");
    if (accept_cycle.size() != 1 || first_issue_cycle.size() != 1) begin
      $display("ERROR: latency section not accepted and issued");
      errors++;
    end else begin
      $display("FIGURE first_jobs_cycle %0d", first_issue_cycle[0] - accept_cycle[0]);
      if (first_issue_cycle[0] - accept_cycle[0] != 4) begin
        $display("ERROR: first jobs not issued in cycle 4");
        errors++;
      end
    end

    // every width on every link
    $display("widths: W=6..16 on four links, all PRBs kept");
    for (int i = 0; i < 22; i++) begin
      int start;
      start = $urandom_range(0, 200);
      void'(add_section(i % 4, 0, widths(i), start, $urandom_range(1, (273 - start > 255) ? 255 : 273 - start),
                        1'b0, 0));
    end
    settle("widths");

    // keep=0 PRBs are skipped
    $display("keep: half of the PRBs not kept, slow lanes and gaps in the FIFOs");
    keep_percent = 50;
    ready_percent = 60;
    valid_percent = 70;
    for (int i = 0; i < 24; i++) begin
      int start;
      start = $urandom_range(0, 250);
      void'(add_section(i % 4, 3 * $urandom_range(0, 15), widths($urandom), start,
                        $urandom_range(1, 40), 1'b0, 0));
    end
    settle("keep");

    // unknown eAxC and sections out of the carrier
    $display("skips: unknown eAxC, PRBs beyond the carrier, numPrbu 0");
    keep_percent = 100;
    void'(add_section(0, -1, 9, 0, 12, 1'b0, 0));
    void'(add_section(0, 0, 9, 0, 12, 1'b0, 0));
    void'(add_section(1, 3, 6, 100, 7, 1'b0, 0));
    void'(add_section(1, 6, 6, 45, 7, 1'b0, 0));
    void'(add_section(1, 6, 6, 40, 11, 1'b0, 0));
    void'(add_section(2, 9, 12, 0, 0, 1'b0, 0));
    void'(add_section(2, 9, 12, 0, 5, 1'b0, 0));
    void'(add_section(3, -1, 16, 3, 30, 1'b0, 0));
    void'(add_section(3, 12, 16, 3, 30, 1'b0, 0));
    settle("skips");

    // U_DROP cuts
    $display("cuts: sections cut by U_DROP, with cancels");
    ready_percent = 70;
    for (int i = 0; i < 24; i++) begin
      int w;
      int number;
      int bytes;
      w = widths($urandom);
      number = $urandom_range(2, 40);
      bytes = (3 * w + 1) * number;
      void'(add_section(i % 4, 3 * $urandom_range(0, 15), w, $urandom_range(0, 50), number, 1'b1,
                        $urandom_range(0, bytes - 1)));
      if (i % 3 == 0) begin
        void'(add_section(i % 4, 0, widths(i), $urandom_range(0, 100), $urandom_range(1, 20), 1'b0, 0));
      end
    end
    settle("cuts");

    // link_run falls in mid-traffic
    $display("link run: crossing leaves run under traffic");
    for (int i = 0; i < 8; i++) begin
      void'(add_section(i % 4, 0, widths(i), $urandom_range(0, 100), $urandom_range(30, 60), 1'b0, 0));
    end
    repeat (150) @(posedge clk);
    #100;
    link_run = 1'b0;
    run_fell = 1'b1;
    repeat (3) @(posedge clk);
    for (int l = 0; l < LINKS; l++) begin
      queue[l] = {};
      arrival[l] = {};
      link_sections[l] = {};
      offer_next[l] = 0;
    end
    repeat (30) @(posedge clk);
    #100;
    link_run = 1'b1;
    for (int i = 0; i < 8; i++) begin
      void'(add_section(i % 4, 0, widths(i), $urandom_range(0, 100), $urandom_range(1, 20), 1'b0, 0));
    end
    settle("link run");

    // four links at line rate, W=6, lanes at four cycles a job
    $display("rate: four links at line rate, W=6, 8 lanes of four cycles a job");
    ready_percent = 100;
    valid_percent = 100;
    keep_percent = 100;
    lane_model = 1'b1;
    rate_mode = 1'b1;
    for (int l = 0; l < LINKS; l++) begin
      next_arrival[l] = (cycle + 10) * 1000 + l * 800;
    end
    for (int i = 0; i < 32; i++) begin
      void'(add_section(i % 4, 0, 6, $urandom_range(0, 40), $urandom_range(16, 24), 1'b0, 0));
    end
    settle("rate");
    rate_mode = 1'b0;
    lane_model = 1'b0;
    $display("FIGURE dispatch_backlog_max %0d words", backlog_max);
    if (backlog_max > 8) begin
      $display("ERROR: link FIFO backlog reached %0d words at line rate", backlog_max);
      errors++;
    end

    // sections back to back at W=6, against the time that line rate leaves a section
    $display("sections: W=6 sections of 1, 2, 4 and 8 PRBs back to back, one link and then four");
    lane_model = 1'b1;
    for (int links = 1; links <= LINKS; links += LINKS - 1) begin
      for (int size = 1; size <= 8; size *= 2) begin
        int count;
        int start;
        real taken;
        real limit;
        count = 48 / size + 8;
        start = cycle;
        for (int i = 0; i < count; i++) begin
          for (int l = 0; l < links; l++) begin
            void'(add_section(l, 0, 6, (i * size) % 256, size, 1'b0, 0));
          end
        end
        settle($sformatf("sections of %0d", size));
        taken = real'(last_issue_cycle - start) / count;
        limit = line_rate_section(size);
        $display("FIGURE dispatch_cycles_per_section_%0dprb_%0dlinks %0.1f, line rate %0.1f", size, links, taken,
                 limit);
        if (taken > limit) begin
          $display("ERROR: %0d-PRB sections on %0d links take %0.1f cycles each, more than the %0.1f of line rate",
                   size, links, taken, limit);
          errors++;
        end
      end
    end
    lane_model = 1'b0;

    if (errors == 0) begin
      $display("PASS tb_dispatch");
    end else begin
      $display("FAIL tb_dispatch: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL tb_dispatch: time-out");
    $finish;
  end

endmodule
