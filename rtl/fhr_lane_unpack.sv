// Word job unpack

module fhr_lane_unpack (
  input  logic [127:0]       data,
  input  logic [3:0]         width,
  output logic [7:0][15:0]   field
);

  logic [4:0]  bits;
  logic [15:0] mask;

  // decode width 0 as 16 bits
  assign bits = (width == 4'd0) ? 5'd16 : {1'b0, width};
  assign mask = ~(16'hffff >> bits);

  // left-align value n of the packed stream
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      field[n] = '0;
      for (int w = 6; w <= 16; w++) begin
        if (bits == 5'(w)) begin
          field[n] = field[n] | data[127 - n * w -: 16];
        end
      end
      field[n] = field[n] & mask;
    end
  end

endmodule
