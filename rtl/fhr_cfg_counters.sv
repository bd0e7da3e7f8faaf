// Event counters

module fhr_cfg_counters (
  input  logic              clk,
  input  logic              rst,
  input  logic              ev_cplane_section,
  input  logic              ev_section_overflow,
  input  logic              ev_cplane_unknown_eaxc,
  input  logic              ev_cplane_malformed,
  input  logic [2:0]        ev_uplane_unknown_eaxc,
  input  logic [2:0]        ev_uplane_malformed,
  input  logic              ev_prb_written,
  input  logic              ev_unknown_section,
  input  logic              ev_comp_mismatch,
  input  logic              ev_uplane_section,
  input  logic [4:0]        ev_duplicate_prb,
  input  logic [4:0]        ev_late_prb,
  input  logic [4:0]        ev_tile_overflow,
  input  logic              ev_tile_complete,
  input  logic              ev_tile_expired,
  input  logic [7:0]        tiles_in_use,
  output logic [12:0][31:0] count,
  output logic [7:0]        status
);

  localparam int COUNTERS = 13;

  logic [COUNTERS-1:0][4:0] increment;
  logic [COUNTERS-1:0][4:0] increment_q;

  // increments in register order
  always_comb begin
    increment[0] = 5'(ev_cplane_section);
    increment[1] = 5'(ev_section_overflow);
    increment[2] = 5'(ev_cplane_unknown_eaxc) + 5'(ev_uplane_unknown_eaxc);
    increment[3] = 5'(ev_cplane_malformed) + 5'(ev_uplane_malformed);
    increment[4] = 5'(ev_unknown_section);
    increment[5] = ev_duplicate_prb;
    increment[6] = ev_late_prb;
    increment[7] = ev_tile_overflow;
    increment[8] = 5'(ev_tile_complete);
    increment[9] = 5'(ev_tile_expired);
    increment[10] = 5'(ev_prb_written);
    increment[11] = 5'(ev_uplane_section);
    increment[12] = 5'(ev_comp_mismatch);
  end

  // register the events, then count
  always_ff @(posedge clk) begin
    increment_q <= increment;
    if (rst) begin
      count <= '0;
      status <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] <= count[i] + 32'(increment_q[i]);
      end
      status <= tiles_in_use;
    end
  end

endmodule
