// Configuration registers and counters

module fhr_cfg
  import fhr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk_cfg,
  input  logic        rst_cfg,
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic [11:0] awaddr,
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [11:0] araddr,
  input  logic        arvalid,
  output logic        arready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready,
  output cfg_t        cfg,
  input  logic        ev_cplane_section,
  input  logic        ev_section_overflow,
  input  logic        ev_cplane_unknown_eaxc,
  input  logic        ev_cplane_malformed,
  input  logic [2:0]  ev_uplane_unknown_eaxc,
  input  logic [2:0]  ev_uplane_malformed,
  input  logic        ev_prb_written,
  input  logic        ev_unknown_section,
  input  logic        ev_uplane_section,
  input  logic [4:0]  ev_duplicate_prb,
  input  logic [4:0]  ev_late_prb,
  input  logic [4:0]  ev_tile_overflow,
  input  logic        ev_tile_complete,
  input  logic        ev_tile_expired,
  input  logic [7:0]  tiles_in_use
);

  localparam logic [31:0] VERSION = 32'h4648_0100;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // register kinds
  typedef enum logic [3:0] {
    REG_NONE,
    REG_VERSION,
    REG_LANES,
    REG_TILE_AGE,
    REG_SECTION_SLOTS,
    REG_CARRIER,
    REG_EAXC,
    REG_COUNTER,
    REG_STATUS
  } reg_kind_t;

  function automatic reg_kind_t decode(input logic [11:0] addr);
    if (addr[1:0] != 2'b00) begin
      return REG_NONE;
    end
    if (addr[11:8] == 4'h1) begin
      return REG_EAXC;
    end
    if (addr[11:6] == 6'b0010_00 && addr[5:2] < 4'd12) begin
      return REG_COUNTER;
    end
    case (addr)
      12'h000: return REG_VERSION;
      12'h004: return REG_LANES;
      12'h010: return REG_TILE_AGE;
      12'h014: return REG_SECTION_SLOTS;
      12'h020,
      12'h024,
      12'h028,
      12'h02C: return REG_CARRIER;
      12'h300: return REG_STATUS;
      default: return REG_NONE;
    endcase
  endfunction

  function automatic logic writable(input reg_kind_t kind);
    return (kind == REG_TILE_AGE) || (kind == REG_SECTION_SLOTS) || (kind == REG_CARRIER) || (kind == REG_EAXC);
  endfunction

  // core-domain counters
  logic [11:0][31:0] count;
  logic [7:0]        status;

  fhr_cfg_counters u_counters (
    .clk                    (clk_core),
    .rst                    (rst_core),
    .ev_cplane_section      (ev_cplane_section),
    .ev_section_overflow    (ev_section_overflow),
    .ev_cplane_unknown_eaxc (ev_cplane_unknown_eaxc),
    .ev_cplane_malformed    (ev_cplane_malformed),
    .ev_uplane_unknown_eaxc (ev_uplane_unknown_eaxc),
    .ev_uplane_malformed    (ev_uplane_malformed),
    .ev_prb_written         (ev_prb_written),
    .ev_unknown_section     (ev_unknown_section),
    .ev_uplane_section      (ev_uplane_section),
    .ev_duplicate_prb       (ev_duplicate_prb),
    .ev_late_prb            (ev_late_prb),
    .ev_tile_overflow       (ev_tile_overflow),
    .ev_tile_complete       (ev_tile_complete),
    .ev_tile_expired        (ev_tile_expired),
    .tiles_in_use           (tiles_in_use),
    .count                  (count),
    .status                 (status)
  );

  // write channel, address and data in either order
  logic        aw_held;
  logic [11:0] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        commit;
  reg_kind_t   write_kind;
  logic        write_ok;
  logic [31:0] write_mask;

  assign awready = !rst_cfg && !aw_held && !bvalid;
  assign wready = !rst_cfg && !w_held && !bvalid;
  assign commit = aw_held && w_held && !bvalid;
  assign write_kind = decode(aw_addr);
  assign write_ok = writable(write_kind);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_mask[8*lane +: 8] = {8{w_strb[lane]}};
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid <= 1'b0;
      bresp <= OKAY;
    end else begin
      if (awvalid && awready) begin
        aw_held <= 1'b1;
      end
      if (wvalid && wready) begin
        w_held <= 1'b1;
      end
      if (commit) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        bvalid <= 1'b1;
        bresp <= write_ok ? OKAY : SLVERR;
      end else if (bvalid && bready) begin
        bvalid <= 1'b0;
      end
    end
    if (awvalid && awready) begin
      aw_addr <= awaddr;
    end
    if (wvalid && wready) begin
      w_data <= wdata;
      w_strb <= wstrb;
    end
  end

  // writable registers, bits merged by strobe
  logic [31:0] write_old;
  logic [31:0] write_new;

  always_comb begin
    case (write_kind)
      REG_TILE_AGE: write_old = {26'd0, cfg.tile_age};
      REG_SECTION_SLOTS: write_old = {30'd0, cfg.section_slots};
      REG_CARRIER: write_old = {23'd0, cfg.carrier_prbs[aw_addr[3:2]]};
      REG_EAXC: write_old = {cfg.eaxc_valid[aw_addr[7:2]], 5'd0, cfg.eaxc_carrier[aw_addr[7:2]], 8'd0, cfg.eaxc_id[aw_addr[7:2]]};
      default: write_old = '0;
    endcase
    write_new = (write_old & ~write_mask) | (w_data & write_mask);
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cfg.tile_age <= 6'd14;
      cfg.section_slots <= 2'd2;
      for (int c = 0; c < CARRIERS; c++) begin
        cfg.carrier_prbs[c] <= 9'd273;
      end
      cfg.eaxc_valid <= '0;
      cfg.eaxc_carrier <= '0;
      cfg.eaxc_id <= '0;
    end else if (commit) begin
      case (write_kind)
        REG_TILE_AGE: begin
          cfg.tile_age <= write_new[5:0];
        end
        REG_SECTION_SLOTS: begin
          cfg.section_slots <= write_new[1:0];
        end
        REG_CARRIER: begin
          cfg.carrier_prbs[aw_addr[3:2]] <= write_new[8:0];
        end
        REG_EAXC: begin
          cfg.eaxc_valid[aw_addr[7:2]] <= write_new[31];
          cfg.eaxc_carrier[aw_addr[7:2]] <= write_new[25:24];
          cfg.eaxc_id[aw_addr[7:2]] <= write_new[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // read channel, address registered before the value
  logic        read_pending;
  logic [11:0] ar_addr;
  reg_kind_t   read_kind;
  logic [31:0] read_value;

  assign arready = !rst_cfg && !read_pending && !rvalid;
  assign read_kind = decode(ar_addr);

  // The counters and STATUS are clk_core registers sampled on clk_cfg. The clocks are
  // related, so this is a timed path of one core period and needs no synchronizer.
  always_comb begin
    case (read_kind)
      REG_VERSION: read_value = VERSION;
      REG_LANES: read_value = {28'd0, 4'(LANES)};
      REG_TILE_AGE: read_value = {26'd0, cfg.tile_age};
      REG_SECTION_SLOTS: read_value = {30'd0, cfg.section_slots};
      REG_CARRIER: read_value = {23'd0, cfg.carrier_prbs[ar_addr[3:2]]};
      REG_EAXC: read_value = {cfg.eaxc_valid[ar_addr[7:2]], 5'd0, cfg.eaxc_carrier[ar_addr[7:2]], 8'd0, cfg.eaxc_id[ar_addr[7:2]]};
      REG_COUNTER: read_value = count[ar_addr[5:2]];
      REG_STATUS: read_value = {24'd0, status};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      read_pending <= 1'b0;
      rvalid <= 1'b0;
      rresp <= OKAY;
      rdata <= '0;
    end else begin
      if (arvalid && arready) begin
        read_pending <= 1'b1;
      end else if (read_pending) begin
        read_pending <= 1'b0;
        rvalid <= 1'b1;
        rdata <= read_value;
        rresp <= (read_kind == REG_NONE) ? SLVERR : OKAY;
      end else if (rvalid && rready) begin
        rvalid <= 1'b0;
      end
    end
    if (arvalid && arready) begin
      ar_addr <= araddr;
    end
  end

endmodule
