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
  output logic        query_request,
  output query_key_t  query_key,
  input  logic        answer_valid,
  input  logic        answer_tag,
  input  logic        answer_found,
  input  logic [14:0] answer_beam,
  input  logic [7:0]  answer_comp,
  input  logic        ev_cplane_section,
  input  logic        ev_section_overflow,
  input  logic        ev_cplane_unknown_eaxc,
  input  logic        ev_cplane_malformed,
  input  logic [2:0]  ev_uplane_unknown_eaxc,
  input  logic [2:0]  ev_uplane_malformed,
  input  logic        ev_prb_written,
  input  logic        ev_unknown_section,
  input  logic        ev_comp_mismatch,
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
    REG_QUERY,
    REG_RESULT,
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
    if (addr[11:6] == 6'b0010_00 && addr[5:2] < 4'd13) begin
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
      12'h030: return REG_QUERY;
      12'h034: return REG_RESULT;
      12'h300: return REG_STATUS;
      default: return REG_NONE;
    endcase
  endfunction

  function automatic logic writable(input reg_kind_t kind);
    return (kind == REG_TILE_AGE) || (kind == REG_SECTION_SLOTS) || (kind == REG_CARRIER) || (kind == REG_EAXC)
        || (kind == REG_QUERY);
  endfunction

  // core-domain counters
  logic [12:0][31:0] count;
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
    .ev_comp_mismatch       (ev_comp_mismatch),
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
  logic        aw_take;
  logic        w_take;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  assign commit = aw_held && w_held && !bvalid;
  assign write_kind = decode(aw_addr);
  assign write_ok = writable(write_kind);
  assign aw_take = awvalid && awready;
  assign w_take = wvalid && wready;

  always_comb begin
    aw_held_next = (aw_held || aw_take) && !commit;
    w_held_next = (w_held || w_take) && !commit;
    bvalid_next = commit || (bvalid && !bready);
  end

  // The readies come from registers, with only the top's reset gate after them, because the
  // port leaves little of the cycle after its outside delay.
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bresp <= OKAY;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      bvalid <= bvalid_next;
      awready <= !aw_held_next && !bvalid_next;
      wready <= !w_held_next && !bvalid_next;
      if (commit) begin
        bresp <= write_ok ? OKAY : SLVERR;
      end
    end
    if (aw_take) begin
      aw_addr <= awaddr;
    end
    if (w_take) begin
      w_data <= wdata;
      w_strb <= wstrb;
    end
  end

  // register loads per byte lane
  logic                         load_tile_age;
  logic                         load_section_slots;
  logic [CARRIERS-1:0][1:0]     load_carrier;
  logic [EAXC_ENTRIES-1:0][3:0] load_eaxc;
  logic [2:0]                   load_query;
  logic                         query_write;
  logic [31:0]                  eaxc_value;
  logic [8:0]                   carrier_value;
  logic [21:0]                  query_value;

  // Reset loads the reset values through the same enables as a write, so that every
  // register bit needs one multiplexer only.
  assign eaxc_value = rst_cfg ? 32'd0 : w_data;
  assign carrier_value = rst_cfg ? 9'd273 : w_data[8:0];
  assign query_value = rst_cfg ? 22'd0 : w_data[21:0];
  assign query_write = commit && write_kind == REG_QUERY;

  always_comb begin
    load_tile_age = rst_cfg || (commit && write_kind == REG_TILE_AGE && w_strb[0]);
    load_section_slots = rst_cfg || (commit && write_kind == REG_SECTION_SLOTS && w_strb[0]);
    for (int c = 0; c < CARRIERS; c++) begin
      for (int lane = 0; lane < 2; lane++) begin
        load_carrier[c][lane] = rst_cfg
            || (commit && write_kind == REG_CARRIER && aw_addr[3:2] == 2'(c) && w_strb[lane]);
      end
    end
    for (int i = 0; i < EAXC_ENTRIES; i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        load_eaxc[i][lane] = rst_cfg
            || (commit && write_kind == REG_EAXC && aw_addr[7:2] == 6'(i) && w_strb[lane]);
      end
    end
    for (int lane = 0; lane < 3; lane++) begin
      load_query[lane] = rst_cfg || (query_write && w_strb[lane]);
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (load_tile_age) begin
      cfg.tile_age <= rst_cfg ? 6'd14 : w_data[5:0];
    end
    if (load_section_slots) begin
      cfg.section_slots <= rst_cfg ? 2'd2 : w_data[1:0];
    end
    for (int c = 0; c < CARRIERS; c++) begin
      if (load_carrier[c][0]) begin
        cfg.carrier_prbs[c][7:0] <= carrier_value[7:0];
      end
      if (load_carrier[c][1]) begin
        cfg.carrier_prbs[c][8] <= carrier_value[8];
      end
    end
    for (int i = 0; i < EAXC_ENTRIES; i++) begin
      if (load_eaxc[i][0]) begin
        cfg.eaxc_id[i][7:0] <= eaxc_value[7:0];
      end
      if (load_eaxc[i][1]) begin
        cfg.eaxc_id[i][15:8] <= eaxc_value[15:8];
      end
      if (load_eaxc[i][3]) begin
        cfg.eaxc_carrier[i] <= eaxc_value[25:24];
        cfg.eaxc_valid[i] <= eaxc_value[31];
      end
    end
    if (load_query[0]) begin
      query_key[7:0] <= query_value[7:0];
    end
    if (load_query[1]) begin
      query_key[15:8] <= query_value[15:8];
    end
    if (load_query[2]) begin
      query_key[21:16] <= query_value[21:16];
    end
  end

  // Each write of SECTION_QUERY flips the request. The section table answers from core
  // registers, tagged with the request that it served, so the answer of an older request
  // never shows as done. The answer is not used until the first write after rst_cfg.
  logic query_armed;
  logic query_done;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      query_request <= 1'b0;
      query_armed <= 1'b0;
    end else if (query_write) begin
      query_request <= !query_request;
      query_armed <= 1'b1;
    end
  end

  assign query_done = query_armed && answer_valid && (answer_tag == query_request);

  // read channel, address registered before the value
  logic        read_pending;
  logic [11:0] ar_addr;
  reg_kind_t   read_kind;
  logic [31:0] read_value;
  logic        ar_take;
  logic        read_pending_next;
  logic        rvalid_next;

  assign read_kind = decode(ar_addr);
  assign ar_take = arvalid && arready;

  always_comb begin
    read_pending_next = ar_take;
    rvalid_next = read_pending || (rvalid && !rready);
  end

  // The counters, STATUS and the query answer are clk_core registers sampled on clk_cfg.
  // The clocks are related, so this is a timed path of one core period and needs no
  // synchronizer.
  always_comb begin
    case (read_kind)
      REG_VERSION: read_value = VERSION;
      REG_LANES: read_value = {28'd0, 4'(LANES)};
      REG_TILE_AGE: read_value = {26'd0, cfg.tile_age};
      REG_SECTION_SLOTS: read_value = {30'd0, cfg.section_slots};
      REG_CARRIER: read_value = {23'd0, cfg.carrier_prbs[ar_addr[3:2]]};
      REG_QUERY: read_value = {10'd0, query_key};
      REG_RESULT: read_value = query_done ? {1'b1, answer_found, 7'd0, answer_beam, answer_comp} : 32'd0;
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
      arready <= 1'b0;
      rresp <= OKAY;
    end else begin
      read_pending <= read_pending_next;
      rvalid <= rvalid_next;
      arready <= !read_pending_next && !rvalid_next;
      if (read_pending) begin
        rresp <= (read_kind == REG_NONE) ? SLVERR : OKAY;
      end
    end
    if (read_pending) begin
      rdata <= read_value;
    end
    if (ar_take) begin
      ar_addr <= araddr;
    end
  end

endmodule
