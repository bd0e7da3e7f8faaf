// Section-table intake

module fhr_sectab_intake
  import fhr_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  cfg_t               cfg,
  input  logic [LINKS-1:0]   cp_valid,
  input  cplane_entry_t      cp_entry [LINKS],
  output logic [LINKS-1:0]   cp_ready,
  output logic               req_valid,
  output logic [5:0]         req_eaxc,
  output cplane_rec_t        req_rec,
  input  logic               req_pop,
  output logic               ev_unknown_eaxc,
  output logic               ev_malformed
);

  localparam int QUEUE_DEPTH = 3;

  logic [1:0]    pointer;
  logic [1:0]    pick;
  logic          pick_valid;
  logic          fire;
  logic          stage_a_valid;
  cplane_entry_t stage_a_entry;
  logic          stage_encode_valid;
  cplane_entry_t stage_encode_entry;
  logic          stage_b_valid;
  cplane_entry_t stage_entry;
  logic          stage_b_hit;
  logic [5:0]    stage_b_index;
  logic [1:0]    stage_b_carrier;
  logic          stage_b_insert;
  logic [1:0]    queue_count;
  logic [5:0]    queue_eaxc [QUEUE_DEPTH];
  cplane_rec_t   queue_rec [QUEUE_DEPTH];
  logic          queue_pop;
  logic [1:0]    queue_tail;

  // round-robin pick over the links
  always_comb begin
    pick_valid = |cp_valid;
    pick = pointer;
    for (int offset = LINKS - 1; offset >= 0; offset--) begin
      if (cp_valid[2'(pointer + 2'(offset))]) begin
        pick = 2'(pointer + 2'(offset));
      end
    end
  end

  // Pop a link only while the queue has room for every entry that could still reach it.
  // This keeps the eAxC lookup free of stalls, because its stages cannot hold.
  assign fire = pick_valid
                && ((3'(queue_count) + 3'(stage_b_insert) + 3'(stage_encode_valid) + 3'(stage_a_valid))
                    < 3'(QUEUE_DEPTH));

  always_comb begin
    cp_ready = '0;
    cp_ready[pick] = fire;
  end

  // popped entry
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_a_valid <= 1'b0;
      stage_encode_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      pointer <= '0;
    end else begin
      stage_a_valid <= fire;
      stage_encode_valid <= stage_a_valid;
      stage_b_valid <= stage_encode_valid;
      if (fire) begin
        pointer <= pick + 2'd1;
      end
    end
    if (fire) begin
      stage_a_entry <= cp_entry[pick];
    end
    stage_encode_entry <= stage_a_entry;
    stage_entry <= stage_encode_entry;
  end

  // eAxC index lookup, two cycles
  fhr_eaxc_lookup u_lookup (
    .clk         (clk),
    .map_valid   (cfg.eaxc_valid),
    .map_carrier (cfg.eaxc_carrier),
    .map_id      (cfg.eaxc_id),
    .eaxc_id     (stage_a_entry.rec.eaxc_id),
    .hit         (stage_b_hit),
    .index       (stage_b_index),
    .carrier     (stage_b_carrier)
  );

  assign stage_b_insert = stage_b_valid && !stage_entry.drop && stage_b_hit;

  // count dropped entries
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_malformed <= 1'b0;
      ev_unknown_eaxc <= 1'b0;
    end else begin
      ev_malformed <= stage_b_valid && stage_entry.drop;
      ev_unknown_eaxc <= stage_b_valid && !stage_entry.drop && !stage_b_hit;
    end
  end

  // request queue, the head is the request until it is popped
  assign queue_pop = req_pop && (queue_count != 2'd0);
  assign queue_tail = queue_count - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_tail + 2'(stage_b_insert);
    end
    if (queue_pop) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        queue_eaxc[i] <= queue_eaxc[i+1];
        queue_rec[i] <= queue_rec[i+1];
      end
    end
    if (stage_b_insert) begin
      queue_eaxc[queue_tail] <= stage_b_index;
      queue_rec[queue_tail] <= stage_entry.rec;
    end
  end

  assign req_valid = queue_count != 2'd0;
  assign req_eaxc = queue_eaxc[0];
  assign req_rec = queue_rec[0];

endmodule
