// Recently left tile keys

module fhr_matcher_freed #(
  parameter int ENTRIES = 32,
  parameter int KEY_BITS = 19
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [5:0]          symbol,
  input  logic [5:0]          age,
  input  logic                insert,
  input  logic [KEY_BITS-1:0] insert_key,
  input  logic [KEY_BITS-1:0] lookup_key,
  output logic                hit
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]               valid;
  logic [ENTRIES-1:0][5:0]          stamp_inverted;
  logic [ENTRIES-1:0][KEY_BITS-1:0] key_inverted;
  logic [POINTER_BITS-1:0]          head;
  logic [POINTER_BITS-1:0]          tail;
  logic                             full;
  logic [5:0]                       oldest_stamp;
  logic                             retire;

  // Keys enter in order, so only the oldest entry is checked for its age; a full list
  // overwrites the oldest entry instead.
  assign full = valid[head];
  assign oldest_stamp = ~stamp_inverted[tail];
  assign retire = valid[tail] && !(insert && full) && (symbol - oldest_stamp) >= age;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (retire) begin
        valid[tail] <= 1'b0;
      end
      if (insert) begin
        valid[head] <= 1'b1;
        head <= head + 1'b1;
      end
      if (retire || (insert && full)) begin
        tail <= tail + 1'b1;
      end
    end
  end

  // held inverted to suit the flops' inverted output
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                entry_clock;
    logic [KEY_BITS-1:0] entry_key_inverted;
    logic [5:0]          entry_stamp_inverted;

    fhr_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (insert && head == POINTER_BITS'(entry)),
      .test_enable(1'b0),
      .gclk       (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_key_inverted <= ~insert_key;
      entry_stamp_inverted <= ~symbol;
    end

    assign key_inverted[entry] = entry_key_inverted;
    assign stamp_inverted[entry] = entry_stamp_inverted;
  end

  // Each entry is compared in the lookup cycle and the hits are combined in the next, so
  // hit belongs to the key of the cycle before.
  logic [ENTRIES-1:0] match;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] <= valid[entry] && ~key_inverted[entry] == lookup_key;
    end
  end

  assign hit = |match;

endmodule
