// Decompress lane

module fhr_lane
  import fhr_pkg::*;
(
  input  logic      clk,
  input  logic      rst,
  input  logic      job_valid,
  input  lane_job_t job,
  output logic      job_ready,
  output logic      wr_valid,
  output grid_wr_t  wr,
  input  logic      wr_grant
);

  // job as held by the lane, values left-aligned, I0 on top
  typedef struct packed {
    logic [127:0] values;
    logic [4:0]   shift;
    logic [7:0]   tile;
    logic [3:0]   slot;
    logic [1:0]   word;
  } held_job_t;

  logic [7:0][15:0] field;
  held_job_t        incoming;
  held_job_t        pending;
  logic             pending_valid;
  held_job_t        active;
  logic             active_valid;
  logic [1:0]       step;
  logic [95:0]      done_elements;
  logic [15:0]      value_i;
  logic [15:0]      value_q;
  logic             out_free;
  logic             advance;
  logic             finish;
  logic             active_free;
  logic             take_pending;
  logic             take_input;

  // unpack the incoming job
  fhr_lane_unpack u_unpack (
    .data  (job.data),
    .width (job.width),
    .field (field)
  );

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      incoming.values[127 - 16 * n -: 16] = field[n];
    end
    incoming.shift = ((job.width == 4'd0) ? 5'd10 : 5'(job.width) - 5'd6) + 5'(job.exponent);
    incoming.tile = job.tile;
    incoming.slot = job.slot;
    incoming.word = job.word;
  end

  // hold two jobs
  assign job_ready = !pending_valid;
  assign out_free = !wr_valid || wr_grant;
  assign advance = active_valid && (step != 2'd3 || out_free);
  assign finish = advance && step == 2'd3;
  assign active_free = !active_valid || finish;
  assign take_pending = active_free && pending_valid;
  assign take_input = active_free && !pending_valid && job_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (take_pending) begin
      pending_valid <= 1'b0;
    end else if (job_valid && job_ready && !take_input) begin
      pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_ready && !take_input) begin
      pending <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
      step <= 2'd0;
    end else if (active_free) begin
      active_valid <= take_pending || take_input;
      step <= 2'd0;
    end else if (advance) begin
      step <= step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_pending) begin
      active <= pending;
    end else if (take_input) begin
      active <= incoming;
    end else if (advance) begin
      active.values <= {active.values[95:0], 32'd0};
    end
  end

  // scale one element per cycle
  fhr_lane_scale u_scale_i (
    .value  (active.values[127:112]),
    .shift  (active.shift),
    .result (value_i)
  );

  fhr_lane_scale u_scale_q (
    .value  (active.values[111:96]),
    .shift  (active.shift),
    .result (value_q)
  );

  always_ff @(posedge clk) begin
    if (advance && step != 2'd3) begin
      done_elements <= {value_q, value_i, done_elements[95:32]};
    end
  end

  // compute the grid address over spare cycles
  logic [5:0] tile_third;
  logic [1:0] tile_rest;
  logic [5:0] prb_word;
  logic [7:0] offset;
  logic [1:0] row_low;
  logic [5:0] row_word;
  grid_addr_t address;

  always_ff @(posedge clk) begin
    if (advance && step == 2'd0) begin
      tile_third <= 6'(active.tile / 8'd3);
      tile_rest <= 2'(active.tile % 8'd3);
      prb_word <= 6'(3 * active.slot + active.word);
    end
  end

  assign offset = 8'(48 * tile_rest) + 8'(prb_word);

  always_ff @(posedge clk) begin
    if (advance && step == 2'd1) begin
      row_low <= 2'(offset / 8'd36);
      row_word <= 6'(offset % 8'd36);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && step == 2'd2) begin
      address.group <= 4'(row_word % 6'd9);
      address.macro <= 2'(row_word / 6'd9);
      address.row <= {tile_third, row_low};
    end
  end

  // hold the finished word until granted
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else if (finish) begin
      wr_valid <= 1'b1;
    end else if (wr_grant) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      wr.data <= {value_q, value_i, done_elements};
      wr.addr <= address;
      wr.tile <= active.tile;
    end
  end

endmodule
