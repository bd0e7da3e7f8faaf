// PRB dispatcher

module fhr_dispatch
  import fhr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  cfg_t                 cfg,
  input  logic                 link_run,

  // U-plane FIFOs
  input  logic [LINKS-1:0]     up_valid,
  input  uplane_word_t         up_word [LINKS],
  output logic [LINKS-1:0]     up_ready,

  // matcher
  output logic [LINKS-1:0]     hdr_valid,
  output match_req_t           hdr [LINKS],
  input  logic [LINKS-1:0]     hdr_accept,
  output logic [LINKS-1:0]     link_kill,
  input  logic                 cmd_valid,
  input  logic [1:0]           cmd_link,
  input  block_cmd_t           cmd,
  output logic [LINKS-1:0]     cmd_pop,
  output logic                 cancel_valid,
  output cancel_t              cancel,

  // lanes
  output logic [LANES-1:0]     job_valid,
  output lane_job_t            job [LANES],
  input  logic [LANES-1:0]     job_ready,

  // events
  output logic [2:0]           ev_unknown_eaxc,
  output logic [2:0]           ev_malformed,
  output logic                 ev_prb_written
);

  // links
  logic [LINKS-1:0]         candidate;
  logic [LINKS-1:0]         due;
  logic [LINKS-1:0]         has_command;
  logic [LINKS-1:0]         request;
  logic [LINKS-1:0]         grant;
  logic [LINKS-1:0][3:0]    exponent;
  logic [LINKS-1:0][3:0]    width;
  logic [LINKS-1:0][127:0]  word0;
  logic [LINKS-1:0][127:0]  word1;
  logic [LINKS-1:0][127:0]  word2;
  logic [LINKS-1:0][7:0]    tile;
  logic [LINKS-1:0][3:0]    slot;
  logic [LINKS-1:0]         cancel_request;
  cancel_t                  cancel_data [LINKS];
  logic [LINKS-1:0]         cancel_grant;
  logic [LINKS-1:0]         unknown;
  logic [LINKS-1:0]         malformed;

  // shared eAxC lookup, granted to one waiting link a cycle in rotation
  // A granted link takes its header in that cycle, waits two cycles while the
  // ID is compared and the match encoded, and reads the registered result in
  // the cycle after.
  logic [LINKS-1:0] lookup_request;
  logic [LINKS-1:0] lookup_grant;
  logic [LINKS-1:0] lookup_upper;
  logic [1:0]       lookup_next;
  logic [1:0]       grant_link;
  logic [1:0]       wait_link;
  logic [1:0]       lookup_link;
  uplane_hdr_t      lookup_header;
  logic [15:0]      lookup_id;
  logic             lookup_hit;
  logic [5:0]       lookup_index;
  logic [1:0]       lookup_carrier;
  logic [8:0]       lookup_carrier_prbs;
  logic [10:0]      lookup_end;
  logic             lookup_empty;
  logic             lookup_range_bad;

  // pick the first waiting link from the rotating start
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      lookup_upper[link] = lookup_request[link] && (2'(link) >= lookup_next);
    end
    lookup_grant = (lookup_upper != '0) ? (lookup_upper & (~lookup_upper + 1'b1))
                                        : (lookup_request & (~lookup_request + 1'b1));
    grant_link = '0;
    lookup_header = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (lookup_grant[link]) begin
        grant_link |= 2'(link);
        lookup_header |= uplane_hdr_t'(up_word[link].data);
      end
    end
  end

  // follow the granted link to the encode cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_next <= '0;
    end else if (lookup_request != '0) begin
      lookup_next <= grant_link + 2'd1;
    end
    wait_link <= grant_link;
    lookup_link <= wait_link;
  end

  // compare in the cycle after the grant
  always_ff @(posedge clk) begin
    lookup_id <= lookup_header.eaxc_id;
  end

  fhr_eaxc_lookup u_lookup (
    .clk         (clk),
    .map_valid   (cfg.eaxc_valid),
    .map_carrier (cfg.eaxc_carrier),
    .map_id      (cfg.eaxc_id),
    .eaxc_id     (lookup_id),
    .hit         (lookup_hit),
    .index       (lookup_index),
    .carrier     (lookup_carrier)
  );

  // section range against the carrier, from the link in the encode cycle
  always_ff @(posedge clk) begin
    lookup_end <= {1'b0, hdr[lookup_link].start_prb} + {3'b000, hdr[lookup_link].num_prb};
    lookup_empty <= (hdr[lookup_link].num_prb == 8'd0);
  end

  assign lookup_carrier_prbs = cfg.carrier_prbs[lookup_carrier];
  assign lookup_range_bad = lookup_empty || (lookup_end > {2'b00, lookup_carrier_prbs});

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    fhr_dispatch_link u_link (
      .clk             (clk),
      .rst             (rst),
      .link_run        (link_run),
      .lookup_request  (lookup_request[link]),
      .lookup_grant    (lookup_grant[link]),
      .lookup_hit      (lookup_hit),
      .lookup_index    (lookup_index),
      .lookup_carrier_prbs (lookup_carrier_prbs),
      .lookup_range_bad (lookup_range_bad),
      .up_valid        (up_valid[link]),
      .up_word         (up_word[link]),
      .up_ready        (up_ready[link]),
      .hdr_valid       (hdr_valid[link]),
      .hdr             (hdr[link]),
      .hdr_accept      (hdr_accept[link]),
      .link_kill       (link_kill[link]),
      .cmd_valid       (cmd_valid && (cmd_link == 2'(link))),
      .cmd             (cmd),
      .cmd_pop         (cmd_pop[link]),
      .candidate       (candidate[link]),
      .due             (due[link]),
      .has_command     (has_command[link]),
      .issue_request   (request[link]),
      .issue_grant     (grant[link]),
      .exponent        (exponent[link]),
      .width           (width[link]),
      .word0           (word0[link]),
      .word1           (word1[link]),
      .word2           (word2[link]),
      .tile            (tile[link]),
      .slot            (slot[link]),
      .cancel_request  (cancel_request[link]),
      .cancel_data     (cancel_data[link]),
      .cancel_grant    (cancel_grant[link]),
      .ev_unknown_eaxc (unknown[link]),
      .ev_malformed    (malformed[link])
    );
  end

  // lanes for the three words
  // Any three ready lanes take a PRB, searched from a start lane that moves on by three
  // with every issue. A fixed order would refill the same lanes each time they free up
  // together, and lanes beyond a multiple of three would never be used.
  // A lane slot is taken only by a job, so the next cycle's picks are made now
  // for both outcomes of this cycle's issue. Only the check that the picked
  // lanes are still ready sees job_ready late.
  localparam int INDEX_BITS = $clog2(LANES);

  logic [LANES-1:0]      lane_pick;
  logic [LANES-1:0][2:0] lane_select;
  logic [INDEX_BITS-1:0] lane_start;
  logic [INDEX_BITS-1:0] start_next;
  logic [INDEX_BITS-1:0] start_after;
  logic                  lanes_free;
  logic                  lanes_ready;
  logic [LANES-1:0]      pick_idle;
  logic [LANES-1:0][2:0] select_idle;
  logic                  free_idle;
  logic [LANES-1:0]      pick_taken;
  logic [LANES-1:0][2:0] select_taken;
  logic                  free_taken;
  logic                  issue;

  // add two counts held as {>= 3, >= 2, >= 1}
  function automatic logic [2:0] add_count(input logic [2:0] first, input logic [2:0] second);
    return {first[2] | second[2] | (first[1] & second[0]) | (first[0] & second[1]),
            first[1] | second[1] | (first[0] & second[0]),
            first[0] | second[0]};
  endfunction

  // first three ready lanes at or above start, then below it, with word k to the k-th
  function automatic logic choose(input logic [LANES-1:0] ready, input logic [INDEX_BITS-1:0] start,
                                  output logic [LANES-1:0] pick, output logic [LANES-1:0][2:0] select);
    logic [LANES-1:0]   upper;
    logic [2*LANES-1:0] order;
    logic [2:0]         scan [2*LANES];
    logic [2:0]         count;
    for (int i = 0; i < LANES; i++) begin
      upper[i] = (INDEX_BITS'(i) >= start);
    end
    order = {ready & ~upper, ready & upper};

    // running count of ready lanes in search order
    for (int n = 0; n < 2 * LANES; n++) begin
      scan[n] = {2'b00, order[n]};
    end
    for (int distance = 1; distance < 2 * LANES; distance *= 2) begin
      for (int n = 2 * LANES - 1; n >= distance; n--) begin
        scan[n] = add_count(scan[n - distance], scan[n]);
      end
    end

    // lanes before the count reaches three
    pick = '0;
    select = '0;
    for (int n = 0; n < 2 * LANES; n++) begin
      count = (n == 0) ? 3'b000 : scan[n - 1];
      if (order[n] && !count[2]) begin
        pick[n % LANES] = 1'b1;
        select[n % LANES] = {count[1], count[0] & !count[1], !count[0]};
      end
    end
    return scan[2 * LANES - 1][2];
  endfunction

  assign start_after = (start_next >= INDEX_BITS'(LANES - 3)) ? start_next - INDEX_BITS'(LANES - 3)
                                                              : start_next + INDEX_BITS'(3);

  always_comb begin
    free_idle = choose(job_ready, lane_start, pick_idle, select_idle);
    free_taken = choose(job_ready & ~lane_pick, start_next, pick_taken, select_taken);
    lanes_ready = ((job_ready | ~lane_pick) == '1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_pick <= '0;
      lane_select <= '0;
      lane_start <= '0;
      start_next <= INDEX_BITS'(3);
      lanes_free <= 1'b0;
    end else if (issue) begin
      lane_pick <= pick_taken;
      lane_select <= select_taken;
      lane_start <= start_next;
      start_next <= start_after;
      lanes_free <= free_taken;
    end else begin
      lane_pick <= pick_idle;
      lane_select <= select_idle;
      lanes_free <= free_idle;
    end
  end

  // Pick the link that may issue in the next cycle, so that the job data is
  // selected from a register and only the command's keep bit arrives late.
  // A link whose first command is due goes first, then links holding a command.
  logic [LINKS-1:0] owner;
  logic [1:0]       priority_link;
  logic [LINKS-1:0] pool;
  logic [LINKS-1:0] upper;
  logic [LINKS-1:0] next_owner;
  logic [1:0]       issue_link;

  always_comb begin
    logic [LINKS-1:0] ready;
    logic [LINKS-1:0] other;
    ready = candidate & has_command;
    other = ready & ~owner;
    if ((due & candidate) != '0) begin
      pool = due & candidate;
    end else if (other != '0) begin
      pool = other;
    end else if (ready != '0) begin
      pool = ready;
    end else begin
      pool = candidate;
    end
    for (int link = 0; link < LINKS; link++) begin
      upper[link] = pool[link] && (2'(link) >= priority_link);
    end
    next_owner = (upper != '0) ? (upper & (~upper + 1'b1)) : (pool & (~pool + 1'b1));
  end

  assign grant = (owner & request) & {LINKS{lanes_free && lanes_ready}};
  assign issue = (grant != '0);

  always_comb begin
    issue_link = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (owner[link]) begin
        issue_link = 2'(link);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !link_run) begin
      owner <= '0;
      priority_link <= '0;
    end else begin
      owner <= next_owner;
      if (issue) begin
        priority_link <= issue_link + 2'd1;
      end
    end
  end

  // tile of the owner, which can come from a command that arrives in this cycle
  logic [7:0] issue_tile;

  always_comb begin
    issue_tile = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (owner[link]) begin
        issue_tile |= tile[link];
      end
    end
  end

  // Register the staged PRB of the next owner, so that the lanes unpack it
  // straight from flops. A link is picked only while its PRB is staged, and a
  // staged PRB holds its words, exponent and slot until the cycle after its release.
  logic [2:0][127:0] next_words;
  logic [2:0][127:0] issue_words;
  logic [3:0]        next_exponent;
  logic [3:0]        next_width;
  logic [3:0]        next_slot;
  logic [3:0]        issue_exponent;
  logic [3:0]        issue_width;
  logic [3:0]        issue_slot;

  always_comb begin
    next_words = '0;
    next_exponent = '0;
    next_width = '0;
    next_slot = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (next_owner[link]) begin
        next_words[0] |= word0[link];
        next_words[1] |= word1[link];
        next_words[2] |= word2[link];
        next_exponent |= exponent[link];
        next_width |= width[link];
        next_slot |= slot[link];
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_words <= next_words;
    issue_exponent <= next_exponent;
    issue_width <= next_width;
    issue_slot <= next_slot;
  end

  // word jobs
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      job_valid[i] = issue && lane_pick[i];
      job[i].exponent = issue_exponent;
      job[i].width = issue_width;
      job[i].data = ({128{lane_select[i][0]}} & issue_words[0])
                  | ({128{lane_select[i][1]}} & issue_words[1])
                  | ({128{lane_select[i][2]}} & issue_words[2]);
      job[i].tile = issue_tile;
      job[i].slot = issue_slot;
      job[i].word = {lane_select[i][2], lane_select[i][1]};
    end
  end

  // cancels, lowest link first
  always_comb begin
    cancel_grant = '0;
    for (int link = LINKS - 1; link >= 0; link--) begin
      if (cancel_request[link]) begin
        cancel_grant = '0;
        cancel_grant[link] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cancel_valid <= 1'b0;
    end else begin
      cancel_valid <= (cancel_request != '0);
    end
  end

  // held inverted, as in the links
  cancel_t cancel_n;
  cancel_t cancel_next;

  always_comb begin
    cancel_next = '0;
    for (int link = 0; link < LINKS; link++) begin
      cancel_next |= cancel_grant[link] ? cancel_data[link] : '0;
    end
  end

  always_ff @(posedge clk) begin
    cancel_n <= (cancel_n & ~{24{cancel_grant != '0}}) | (~cancel_next & {24{cancel_grant != '0}});
  end

  assign cancel = ~cancel_n;

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_unknown_eaxc <= '0;
      ev_malformed <= '0;
      ev_prb_written <= 1'b0;
    end else begin
      ev_unknown_eaxc <= 3'($countones(unknown));
      ev_malformed <= 3'($countones(malformed));
      ev_prb_written <= issue;
    end
  end

endmodule
