// Mantissa scale and saturate

module fhr_lane_scale (
  input  logic [15:0] value,
  input  logic [4:0]  shift,
  output logic [15:0] result
);

  logic [40:0] extended;
  logic [40:0] shifted;
  logic        sign;
  logic [14:0] differs;
  logic [14:0] reach;
  logic        overflow;

  // The mantissa arrives left-aligned in 16 bits with its low bits cleared, so a left
  // shift by width + exponent - 6 places the value with ten fraction bits below bit 10.
  assign sign = value[15];
  assign extended = {{25{sign}}, value};
  assign shifted = extended << shift;

  // Overflow is found from the input, beside the shifter: a left move by shift - 10
  // fits only if that many bits below the sign equal the sign.
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      differs[i] = value[14 - i] ^ sign;
      reach[i] = shift >= 5'(11 + i);
    end
  end

  assign overflow = (differs & reach) != '0;
  assign result = overflow ? {sign, {15{~sign}}} : shifted[25:10];

endmodule
