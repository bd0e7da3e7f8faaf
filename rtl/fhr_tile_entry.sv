// Tile table entry

module fhr_tile_entry #(
  parameter int KEY_BITS = 19
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                claim,
  input  logic                allocate,
  input  logic                complete,
  input  logic [15:0]         claim_slots,
  input  logic [KEY_BITS-1:0] claim_key,
  input  logic                cancel,
  input  logic [15:0]         cancel_slots,
  input  logic                add_words,
  input  logic [5:0]          claim_words,
  input  logic                remove_words,
  input  logic [5:0]          cancel_words,
  input  logic [3:0]          ack_count,
  input  logic                strobe,
  input  logic [5:0]          age_limit,
  input  logic                to_queued,
  input  logic                to_offered,
  input  logic                to_draining,
  input  logic                to_free,
  output logic                is_free,
  output logic                is_open,
  output logic                is_closing,
  output logic                is_queued,
  output logic                idle,
  output logic [KEY_BITS-1:0] key,
  output logic [15:0]         present,
  output logic                expired
);

  typedef enum logic [2:0] {
    FREE     = 3'd0,
    OPEN     = 3'd1,
    CLOSING  = 3'd2,
    QUEUED   = 3'd3,
    OFFERED  = 3'd4,
    DRAINING = 3'd5
  } state_t;

  state_t     state;
  logic [5:0] words;
  logic [5:0] age;
  logic       expire_now;

  assign is_free     = state == FREE;
  assign is_open     = state == OPEN;
  assign is_closing  = state == CLOSING;
  assign is_queued   = state == QUEUED;
  assign idle        = words == '0;
  assign expire_now  = is_open && strobe && age >= age_limit;

  // lifecycle and words in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FREE;
      words <= '0;
    end else begin
      unique case (state)
        FREE:     if (allocate) state <= complete ? CLOSING : OPEN;
        OPEN:     if (complete || expire_now) state <= CLOSING;
        CLOSING:  if (to_queued) state <= QUEUED;
        QUEUED:   if (to_offered) state <= OFFERED;
        OFFERED:  if (to_draining) state <= DRAINING;
        DRAINING: if (to_free) state <= FREE;
        default:  state <= FREE;
      endcase
      words <= words + (add_words ? claim_words : 6'd0) - 6'(ack_count)
             - (remove_words ? cancel_words : 6'd0);
    end
  end

  // key, age and slots
  always_ff @(posedge clk) begin
    if (allocate) begin
      key <= claim_key;
    end

    if (allocate) begin
      age <= '0;
    end else if (is_open && strobe) begin
      age <= age + 1'b1;
    end

    if (allocate) begin
      present <= claim_slots;
    end else if (claim || cancel) begin
      present <= (present & ~(cancel ? cancel_slots : 16'd0)) | (claim ? claim_slots : 16'd0);
    end

    // A claim taken in the cycle of the expiry may complete the tile one cycle later, and then
    // the tile counts as complete.
    if (allocate) begin
      expired <= 1'b0;
    end else if (expire_now && !complete) begin
      expired <= 1'b1;
    end else if (is_closing && complete) begin
      expired <= 1'b0;
    end
  end

endmodule
