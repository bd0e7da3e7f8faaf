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

  // job fields other than the values
  typedef struct packed {
    logic [4:0] shift;
    logic [7:0] tile;
    logic [3:0] slot;
    logic [1:0] word;
  } job_info_t;

  logic [7:0][15:0] field;
  logic [127:0]     incoming_values;
  job_info_t        incoming_info;
  logic [127:0]     pending_values;
  job_info_t        pending_info;
  logic             pending_valid;
  logic [127:0]     active_values;
  job_info_t        active_info;
  logic             active_valid;
  logic [1:0]       step;
  logic [2:0][31:0] done_elements;
  logic [15:0]      value_i;
  logic [15:0]      value_q;
  logic             out_free;
  logic             advance;
  logic             finish;
  logic             active_free;
  logic             take_pending;
  logic             take_input;

  // unpack the incoming job, values left-aligned, I0 on top
  fhr_lane_unpack u_unpack (
    .data  (job.data),
    .width (job.width),
    .field (field)
  );

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      incoming_values[127 - 16 * n -: 16] = field[n];
    end
    incoming_info.shift = ((job.width == 4'd0) ? 5'd10 : 5'(job.width) - 5'd6) + 5'(job.exponent);
    incoming_info.tile = job.tile;
    incoming_info.slot = job.slot;
    incoming_info.word = job.word;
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

  // The wide registers hold their data behind clock gates instead of feedback
  // multiplexers. Their enables are made of registers only, because job_valid
  // arrives late in the cycle. An empty slot loads whatever the job port carries,
  // which is harmless while its valid bit is low.

  // The values are stored with alternate elements inverted, so that a shift passes
  // each bit from one flop's inverted output straight into the next flop. The
  // pending values use the opposite pattern for the same reason.
  localparam logic [127:0] FLIP = {{32{1'b1}}, {32{1'b0}}, {32{1'b1}}, {32{1'b0}}};

  logic         pending_clock;
  logic         info_clock;
  logic         values_clock;
  logic         word_clock;
  logic [127:0] pending_stored;
  logic [127:0] active_stored;
  grid_wr_t     word_n;

  // load the pending job while empty
  fhr_clock_gate u_pending_gate (
    .clk        (clk),
    .enable     (!pending_valid),
    .test_enable(1'b0),
    .gclk       (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_stored <= incoming_values ^ ~FLIP;
    pending_info <= incoming_info;
  end

  assign pending_values = pending_stored ^ ~FLIP;

  // load the active job
  fhr_clock_gate u_info_gate (
    .clk        (clk),
    .enable     (active_free),
    .test_enable(1'b0),
    .gclk       (info_clock)
  );

  always_ff @(posedge info_clock) begin
    active_info <= pending_valid ? pending_info : incoming_info;
  end

  // load or shift the active values
  fhr_clock_gate u_values_gate (
    .clk        (clk),
    .enable     (active_free || advance),
    .test_enable(1'b0),
    .gclk       (values_clock)
  );

  always_ff @(posedge values_clock) begin
    if (!active_free) begin
      active_stored <= {active_values[95:0], 32'd0} ^ FLIP;
    end else if (pending_valid) begin
      active_stored <= pending_values ^ FLIP;
    end else begin
      active_stored <= incoming_values ^ FLIP;
    end
  end

  assign active_values = active_stored ^ FLIP;

  // scale one element per cycle
  fhr_lane_scale u_scale_i (
    .value  (active_values[127:112]),
    .shift  (active_info.shift),
    .result (value_i)
  );

  fhr_lane_scale u_scale_q (
    .value  (active_values[111:96]),
    .shift  (active_info.shift),
    .result (value_q)
  );

  // keep elements 0..2 in place
  for (genvar element = 0; element < 3; element++) begin : g_element
    logic        element_clock;
    logic [31:0] element_value;

    fhr_clock_gate u_element_gate (
      .clk        (clk),
      .enable     (active_valid && step == 2'(element)),
      .test_enable(1'b0),
      .gclk       (element_clock)
    );

    always_ff @(posedge element_clock) begin
      element_value <= {value_q, value_i};
    end

    assign done_elements[element] = element_value;
  end

  // The address steps run every cycle. Steps 0..2 of a job take three cycles in a
  // row and the job stays put while its word waits, so the address has settled
  // when the word is loaded.
  logic [5:0] tile_third;
  logic [1:0] tile_rest;
  logic [5:0] prb_word;
  logic [7:0] offset;
  logic [1:0] row_low;
  logic [5:0] row_word;
  grid_addr_t address;

  always_ff @(posedge clk) begin
    tile_third <= 6'(active_info.tile / 8'd3);
    tile_rest <= 2'(active_info.tile % 8'd3);
    prb_word <= 6'(3 * active_info.slot + active_info.word);
  end

  assign offset = 8'(48 * tile_rest) + 8'(prb_word);

  always_ff @(posedge clk) begin
    row_low <= 2'(offset / 8'd36);
    row_word <= 6'(offset % 8'd36);
  end

  always_ff @(posedge clk) begin
    address.group <= 4'(row_word % 6'd9);
    address.macro <= 2'(row_word / 6'd9);
    address.row <= {tile_third, row_low};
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

  fhr_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (finish),
    .test_enable(1'b0),
    .gclk       (word_clock)
  );

  // hold the word inverted for the port
  always_ff @(posedge word_clock) begin
    word_n.data <= ~{value_q, value_i, done_elements};
    word_n.addr <= ~address;
    word_n.tile <= ~active_info.tile;
  end

  assign wr = ~word_n;

endmodule
