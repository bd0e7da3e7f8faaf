// PRB gearbox

module fhr_dispatch_gearbox (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic [3:0]   width,
  input  logic         stage_enable,

  // payload word at the FIFO head
  input  logic         head_valid,
  input  logic [63:0]  head_data,
  input  logic [2:0]   head_bytes,
  output logic         pop,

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

  // Bytes go straight from the FIFO head into the PRB, up to the end of the
  // current unit, so the head word stays in the FIFO until its last byte is used.
  logic [2:0]   offset;
  logic [1:0]   unit;
  logic [3:0]   position;
  logic         first;

  logic         active;
  logic [4:0]   mantissa;
  logic [3:0]   head_left;
  logic [3:0]   available;
  logic [4:0]   room;
  logic         fill;
  logic [3:0]   count;
  logic [3:0]   consumed;
  logic         complete;
  logic [2:0]   rotate;
  logic [7:0]   head_byte [8];
  logic [7:0]   rotated [8];
  logic [15:0]  mask;

  assign mantissa = (width == 4'd0) ? 5'd16 : {1'b0, width};
  assign active = stage_enable && !staged && head_valid;
  assign starved = stage_enable && !staged;

  // bytes for the unit, after the exponent byte
  assign head_left = {1'b0, head_bytes} + 4'd1 - {1'b0, offset};
  assign available = head_left - 4'(first);
  assign room = mantissa - {1'b0, position};
  assign fill = ({1'b0, available} >= room);
  assign count = fill ? room[3:0] : available;
  assign consumed = 4'(first) + count;
  assign complete = fill && (unit == 2'd2);
  assign staged_now = active && complete;

  // The head word is used up when it holds no more than the unit takes. The
  // test is made on head_bytes alone to keep the FIFO pop short.
  assign pop = active && ({2'b00, head_bytes} < room + 5'(offset) + 5'(first));

  // Rotate the head word onto the unit bytes. The exponent byte, ahead of the
  // first unit, lands on byte 7.
  assign rotate = offset + 3'(first) - position[2:0];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      head_byte[i] = head_data[8 * i +: 8];
    end
    for (int i = 0; i < 8; i++) begin
      rotated[i] = head_byte[3'(i) + rotate];
    end
  end

  // byte enables within the unit
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      mask[i] = (5'(i) >= {1'b0, position}) && (5'(i) < {1'b0, position} + {1'b0, count});
    end
  end

  // position in the PRB
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      offset <= '0;
      unit <= '0;
      position <= '0;
      first <= 1'b1;
      staged <= 1'b0;
    end else begin
      if (active) begin
        offset <= pop ? 3'd0 : offset + consumed[2:0];
        first <= complete;
        if (complete) begin
          unit <= '0;
          position <= '0;
        end else if (fill) begin
          unit <= unit + 2'd1;
          position <= '0;
        end else begin
          position <= position + count;
        end
      end
      if (staged_now) begin
        staged <= 1'b1;
      end else if (release_prb) begin
        staged <= 1'b0;
      end
    end
  end


  // The library's flops have an inverted output only, so the staged bytes are
  // held inverted, and each hold is written as a mask. A bit then maps to one
  // gate in front of its flop, and its output needs no inverter.
  logic [3:0]        exponent_n;
  logic              exponent_load;
  logic [2:0][127:0] words_n;
  logic [2:0][127:0] write_mask;
  logic [127:0]      write_data;

  assign exponent_load = active && first;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      write_data[127 - 8 * i -: 8] = rotated[i % 8];
      for (int k = 0; k < 3; k++) begin
        write_mask[k][127 - 8 * i -: 8] = {8{active && unit == 2'(k) && mask[i]}};
      end
    end
  end

  // write the staged PRB
  always_ff @(posedge clk) begin
    exponent_n <= (exponent_n & ~{4{exponent_load}}) | (~rotated[7][3:0] & {4{exponent_load}});
    for (int k = 0; k < 3; k++) begin
      words_n[k] <= (words_n[k] & ~write_mask[k]) | (~write_data & write_mask[k]);
    end
  end

  assign exponent = ~exponent_n;
  assign word0 = ~words_n[0];
  assign word1 = ~words_n[1];
  assign word2 = ~words_n[2];

endmodule
