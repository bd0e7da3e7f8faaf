// PRB gearbox

module fhr_dispatch_gearbox (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic [3:0]   width,
  input  logic         stage_enable,

  // payload words
  output logic         take_ready,
  input  logic         take,
  input  logic [63:0]  take_data,
  input  logic [2:0]   take_bytes,

  // staged PRB
  output logic         staged,
  output logic         staged_now,
  output logic         starved,
  output logic [3:0]   exponent,
  output logic [127:0] word0,
  output logic [127:0] word1,
  output logic [127:0] word2,
  input  logic         release_prb
);

  // byte window of three payload words
  logic [63:0] window [3];
  logic [1:0]  words;
  logic [2:0]  offset;
  logic [4:0]  available;
  logic [1:0]  unit;
  logic [8:0]  start;
  logic [4:0]  need;

  logic [4:0]  mantissa;
  logic        go;
  logic [4:0]  end_offset;
  logic [1:0]  drop;
  logic [7:0]  window_byte [24];
  logic [127:0] unit_data;

  assign mantissa = (width == 4'd0) ? 5'd16 : {1'b0, width};
  assign go = stage_enable && !staged && (available >= need);
  assign starved = stage_enable && !staged && (available < need);
  assign end_offset = {2'b00, offset} + need;
  assign drop = go ? end_offset[4:3] : 2'd0;
  assign take_ready = (words != 2'd3);
  assign staged_now = go && (unit == 2'd2);

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      window_byte[i] = window[i / 8][8 * (i % 8) +: 8];
    end
  end

  // unit bytes, first byte on top, from a one-hot start offset
  always_comb begin
    unit_data = '0;
    for (int k = 0; k < 16; k++) begin
      for (int o = 0; o < 9; o++) begin
        if (start[o]) begin
          unit_data[127 - 8 * k -: 8] |= window_byte[k + o];
        end
      end
    end
  end

  // next unit: the first carries the exponent byte ahead of its word
  logic [2:0] offset_next;
  logic [1:0] unit_next;

  assign offset_next = go ? end_offset[2:0] : offset;
  assign unit_next = !go ? unit : (unit == 2'd2) ? 2'd0 : unit + 2'd1;

  // window shift and refill
  logic [1:0] keep_words;

  assign keep_words = words - drop;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (take && 2'(i) == keep_words) begin
        window[i] <= take_data;
      end else if (32'(i) + 32'(drop) < 3) begin
        window[i] <= window[i + 32'(drop)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      words <= '0;
      offset <= '0;
      available <= '0;
      unit <= '0;
      start <= 9'd2;
      need <= mantissa + 5'd1;
      staged <= 1'b0;
    end else begin
      words <= keep_words + 2'(take);
      available <= available - (go ? need : 5'd0) + (take ? 5'(take_bytes) + 5'd1 : 5'd0);
      offset <= offset_next;
      unit <= unit_next;
      start <= 9'd1 << ((unit_next == 2'd0) ? 4'(offset_next) + 4'd1 : 4'(offset_next));
      need <= (unit_next == 2'd0) ? mantissa + 5'd1 : mantissa;
      if (staged_now) begin
        staged <= 1'b1;
      end else if (release_prb) begin
        staged <= 1'b0;
      end
    end
  end

  // staged words
  always_ff @(posedge clk) begin
    if (go) begin
      case (unit)
        2'd0: begin
          exponent <= window_byte[5'(offset)][3:0];
          word0 <= unit_data;
        end
        2'd1: word1 <= unit_data;
        default: word2 <= unit_data;
      endcase
    end
  end

endmodule
