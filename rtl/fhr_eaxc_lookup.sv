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

  logic [EAXC_ENTRIES-1:0] match;
  logic                    match_any;
  logic [5:0]              match_index;

  // compare every entry
  always_comb begin
    for (int i = 0; i < EAXC_ENTRIES; i++) begin
      match[i] = map_valid[i] && (map_id[i] == eaxc_id);
    end
  end

  // lowest matching entry wins
  always_comb begin
    match_any = 1'b0;
    match_index = '0;
    for (int i = EAXC_ENTRIES - 1; i >= 0; i--) begin
      if (match[i]) begin
        match_any = 1'b1;
        match_index = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    hit <= match_any;
    index <= match_index;
    carrier <= map_carrier[match_index];
  end

endmodule
