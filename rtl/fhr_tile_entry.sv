// Tile table entry

module fhr_tile_entry #(
  parameter int KEY_BITS = 19
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                reserve,
  input  logic [KEY_BITS-1:0] reserve_key,
  input  logic [5:0]          reserve_stamp,
  input  logic                allocate,
  input  logic                write,
  input  logic [15:0]         write_slots,
  input  logic                complete,
  input  logic                cancel,
  input  logic                expire,
  input  logic                settle,
  input  logic                enqueue,
  input  logic                leave,
  input  logic                release_tile,
  output logic                is_free,
  output logic                is_open,
  output logic                is_closing,
  output logic                is_settling,
  output logic                is_queued,
  output logic [KEY_BITS-1:0] key,
  output logic [5:0]          stamp,
  output logic [15:0]         present,
  output logic                expired
);

  typedef enum logic [2:0] {
    FREE     = 3'd0,
    OPEN     = 3'd1,
    CLOSING  = 3'd2,
    SETTLING = 3'd3,
    QUEUED   = 3'd4,
    LEFT     = 3'd5
  } state_t;

  state_t              state;
  logic [KEY_BITS-1:0] key_inverted;
  logic [5:0]          stamp_inverted;
  logic [15:0]         present_inverted;

  assign is_free     = state == FREE;
  assign is_open     = state == OPEN;
  assign is_closing  = state == CLOSING;
  assign is_settling = state == SETTLING;
  assign is_queued   = state == QUEUED;

  // lifecycle
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FREE;
    end else begin
      unique case (state)
        FREE:     if (allocate) state <= complete ? CLOSING : OPEN;
        OPEN:     if (complete || expire) state <= CLOSING;
        // A cancel takes back a claim, so a tile that closed complete opens again. A tile
        // closed by age stays closed.
        CLOSING:  if (cancel && !expired) state <= OPEN;
                  else if (settle) state <= SETTLING;
        SETTLING: if (enqueue) state <= QUEUED;
        QUEUED:   if (leave) state <= LEFT;
        LEFT:     if (release_tile) state <= FREE;
        default:  state <= FREE;
      endcase
    end
  end

  // The key and stamp follow the matcher's candidate for the next allocation while the tile
  // is free, so the allocation itself only changes the state. Key, stamp and slots are held
  // inverted because the small flops only have an inverted output.
  logic reserve_clock;
  logic write_clock;

  fhr_clock_gate u_reserve_gate (
    .clk        (clk),
    .enable     (reserve),
    .test_enable(1'b0),
    .gclk       (reserve_clock)
  );

  always_ff @(posedge reserve_clock) begin
    key_inverted <= ~reserve_key;
    stamp_inverted <= ~reserve_stamp;
  end

  // load the slots at a claim or cancel
  fhr_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write),
    .test_enable(1'b0),
    .gclk       (write_clock)
  );

  always_ff @(posedge write_clock) begin
    present_inverted <= ~write_slots;
  end

  assign key = ~key_inverted;
  assign stamp = ~stamp_inverted;
  assign present = ~present_inverted;

  always_ff @(posedge clk) begin
    // A claim decided in the cycle of the expiry may complete the tile one cycle later, and
    // then the tile counts as complete.
    if (allocate) begin
      expired <= 1'b0;
    end else if (is_open && expire && !complete) begin
      expired <= 1'b1;
    end else if (is_closing && complete) begin
      expired <= 1'b0;
    end
  end

endmodule
