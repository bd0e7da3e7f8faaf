// eAxC ID to index lookup

module fhr_eaxc_lookup
  import fhr_pkg::*;
(
  input  logic                          clk,
  input  logic [EAXC_ENTRIES-1:0]       map_valid,
  input  logic [EAXC_ENTRIES-1:0][1:0]  map_carrier,
  input  logic [EAXC_ENTRIES-1:0][15:0] map_id,
  input  logic [15:0]                   eaxc_id,
  output logic                          hit,
  output logic [5:0]                    index,
  output logic [1:0]                    carrier
);

  localparam int BLOCKS = EAXC_ENTRIES / 8;

  // compare every entry
  logic [EAXC_ENTRIES-1:0] match;

  always_ff @(posedge clk) begin
    for (int i = 0; i < EAXC_ENTRIES; i++) begin
      match[i] <= map_valid[i] && (map_id[i] == eaxc_id);
    end
  end

  // lowest match within each block of eight
  logic [BLOCKS-1:0]      block_any;
  logic [BLOCKS-1:0][2:0] block_index;
  logic [BLOCKS-1:0][1:0] block_carrier;

  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      block_any[b] = 1'b0;
      block_index[b] = '0;
      block_carrier[b] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (match[8 * b + i]) begin
          block_any[b] = 1'b1;
          block_index[b] = 3'(i);
          block_carrier[b] = map_carrier[8 * b + i];
        end
      end
    end
  end

  // lowest block with a match
  logic       match_any;
  logic [5:0] match_index;
  logic [1:0] match_carrier;

  always_comb begin
    match_any = 1'b0;
    match_index = '0;
    match_carrier = '0;
    for (int b = BLOCKS - 1; b >= 0; b--) begin
      if (block_any[b]) begin
        match_any = 1'b1;
        match_index = {3'(b), block_index[b]};
        match_carrier = block_carrier[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    hit <= match_any;
    index <= match_index;
    carrier <= match_carrier;
  end

endmodule
