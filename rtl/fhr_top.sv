// Lyndenor-FHR top level

module fhr_top
  import fhr_pkg::*;
#(
  parameter int LANES = 7
) (
  // west: links and core clock
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_mac,
  input  logic         rst_mac_n,
  input  logic [63:0]  rx0_tdata,
  input  logic [7:0]   rx0_tkeep,
  input  logic         rx0_tlast,
  input  logic         rx0_tvalid,
  output logic         rx0_tready,
  input  logic [63:0]  rx1_tdata,
  input  logic [7:0]   rx1_tkeep,
  input  logic         rx1_tlast,
  input  logic         rx1_tvalid,
  output logic         rx1_tready,
  input  logic [63:0]  rx2_tdata,
  input  logic [7:0]   rx2_tkeep,
  input  logic         rx2_tlast,
  input  logic         rx2_tvalid,
  output logic         rx2_tready,
  input  logic [63:0]  rx3_tdata,
  input  logic [7:0]   rx3_tkeep,
  input  logic         rx3_tlast,
  input  logic         rx3_tvalid,
  output logic         rx3_tready,

  // east: L1 ports
  input  logic         clk_l1,
  input  logic         rst_l1_n,
  output logic [127:0] l1_0_tdata,
  output logic [19:0]  l1_0_tuser,
  output logic         l1_0_tlast,
  output logic         l1_0_tvalid,
  input  logic         l1_0_tready,
  output logic [127:0] l1_1_tdata,
  output logic [19:0]  l1_1_tuser,
  output logic         l1_1_tlast,
  output logic         l1_1_tvalid,
  input  logic         l1_1_tready,

  // north: configuration and symbol timing
  output logic         clk_cfg_out,
  input  logic         rst_cfg_n,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [11:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  input  logic         sym_strobe,
  input  logic [7:0]   sym_slot,

  // south: test
  input  logic         clk_scan,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         occ_trigger
);

  // clocks and resets
  logic gclk_core;
  logic gclk_l1;
  logic gclk_mac;
  logic gclk_cfg;
  logic rst_core;
  logic rst_l1;
  logic rst_mac;
  logic rst_core_mac;
  logic rst_cfg;
  logic rst_cfg_port;
  logic mac_run_mac;
  logic mac_clear_mac;
  logic mac_run_core;
  logic mac_clear_core;
  logic l1_run_core;
  logic l1_clear_core;
  logic l1_run_l1;
  logic l1_clear_l1;

  fhr_clocks u_clocks (
    .clk_core       (clk_core),
    .clk_l1         (clk_l1),
    .clk_mac        (clk_mac),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .occ_trigger    (occ_trigger),
    .rst_core_n     (rst_core_n),
    .rst_l1_n       (rst_l1_n),
    .rst_mac_n      (rst_mac_n),
    .rst_cfg_n      (rst_cfg_n),
    .gclk_core      (gclk_core),
    .gclk_l1        (gclk_l1),
    .gclk_mac       (gclk_mac),
    .gclk_cfg       (gclk_cfg),
    .clk_cfg_out    (clk_cfg_out),
    .rst_core       (rst_core),
    .rst_l1         (rst_l1),
    .rst_mac        (rst_mac),
    .rst_core_mac   (rst_core_mac),
    .rst_cfg        (rst_cfg),
    .rst_cfg_port   (rst_cfg_port),
    .mac_run_mac    (mac_run_mac),
    .mac_clear_mac  (mac_clear_mac),
    .mac_run_core   (mac_run_core),
    .mac_clear_core (mac_clear_core),
    .l1_run_core    (l1_run_core),
    .l1_clear_core  (l1_clear_core),
    .l1_run_l1      (l1_run_l1),
    .l1_clear_l1    (l1_clear_l1)
  );

  // configuration and counters
  cfg_t        cfg;
  logic        ev_cplane_section;
  logic        ev_section_overflow;
  logic        ev_cplane_unknown_eaxc;
  logic        ev_cplane_malformed;
  logic [2:0]  ev_uplane_unknown_eaxc;
  logic [2:0]  ev_uplane_malformed;
  logic        ev_prb_written;
  logic        ev_unknown_section;
  logic        ev_comp_mismatch;
  logic        ev_uplane_section;
  logic [4:0]  ev_duplicate_prb;
  logic [4:0]  ev_late_prb;
  logic [4:0]  ev_tile_overflow;
  logic        ev_tile_complete;
  logic        ev_tile_expired;
  logic [7:0]  tiles_in_use;
  logic        query_request;
  query_key_t  query_key;
  logic        answer_valid;
  logic        answer_tag;
  logic        answer_found;
  logic [14:0] answer_beam;
  logic [7:0]  answer_comp;

  logic slave_awready;
  logic slave_wready;
  logic slave_bvalid;
  logic slave_arready;
  logic slave_rvalid;

  fhr_cfg #(
    .LANES(LANES)
  ) u_cfg (
    .clk_cfg                (gclk_cfg),
    .rst_cfg                (rst_cfg),
    .clk_core               (gclk_core),
    .rst_core               (rst_core),
    .awaddr                 (cfg_awaddr),
    .awvalid                (cfg_awvalid),
    .awready                (slave_awready),
    .wdata                  (cfg_wdata),
    .wstrb                  (cfg_wstrb),
    .wvalid                 (cfg_wvalid),
    .wready                 (slave_wready),
    .bresp                  (cfg_bresp),
    .bvalid                 (slave_bvalid),
    .bready                 (cfg_bready),
    .araddr                 (cfg_araddr),
    .arvalid                (cfg_arvalid),
    .arready                (slave_arready),
    .rdata                  (cfg_rdata),
    .rresp                  (cfg_rresp),
    .rvalid                 (slave_rvalid),
    .rready                 (cfg_rready),
    .cfg                    (cfg),
    .query_request          (query_request),
    .query_key              (query_key),
    .answer_valid           (answer_valid),
    .answer_tag             (answer_tag),
    .answer_found           (answer_found),
    .answer_beam            (answer_beam),
    .answer_comp            (answer_comp),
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
    .tiles_in_use           (tiles_in_use)
  );

  // Hold the port's handshakes low through the configuration reset. The slave's registers clear
  // only on a clk_cfg edge, and the divider can stop clk_cfg from power-up before any edge has
  // seen rst_cfg.
  assign cfg_awready = slave_awready && !rst_cfg_port;
  assign cfg_wready  = slave_wready && !rst_cfg_port;
  assign cfg_bvalid  = slave_bvalid && !rst_cfg_port;
  assign cfg_arready = slave_arready && !rst_cfg_port;
  assign cfg_rvalid  = slave_rvalid && !rst_cfg_port;

  // link ingress
  logic [LINKS-1:0][63:0]  rx_tdata;
  logic [LINKS-1:0][7:0]   rx_tkeep;
  logic [LINKS-1:0]        rx_tlast;
  logic [LINKS-1:0]        rx_tvalid;
  logic [LINKS-1:0]        rx_tready;
  logic [LINKS-1:0]        cp_valid;
  cplane_entry_t           cp_entry [LINKS];
  logic [LINKS-1:0]        cp_ready;
  logic [LINKS-1:0]        up_valid;
  uplane_word_t            up_word [LINKS];
  logic [LINKS-1:0]        up_ready;

  assign rx_tdata  = {rx3_tdata, rx2_tdata, rx1_tdata, rx0_tdata};
  assign rx_tkeep  = {rx3_tkeep, rx2_tkeep, rx1_tkeep, rx0_tkeep};
  assign rx_tlast  = {rx3_tlast, rx2_tlast, rx1_tlast, rx0_tlast};
  assign rx_tvalid = {rx3_tvalid, rx2_tvalid, rx1_tvalid, rx0_tvalid};
  assign rx0_tready = rx_tready[0];
  assign rx1_tready = rx_tready[1];
  assign rx2_tready = rx_tready[2];
  assign rx3_tready = rx_tready[3];

  for (genvar link = 0; link < LINKS; link++) begin : g_ingress
    fhr_ingress u_ingress (
      .clk_mac       (gclk_mac),
      .rst_mac       (rst_mac),
      .rst_core_mac  (rst_core_mac),
      .clk_core      (gclk_core),
      .rst_core      (rst_core),
      .x_run_mac     (mac_run_mac),
      .x_clear_mac   (mac_clear_mac),
      .x_run_core    (mac_run_core),
      .x_clear_core  (mac_clear_core),
      .rx_tdata      (rx_tdata[link]),
      .rx_tkeep      (rx_tkeep[link]),
      .rx_tlast      (rx_tlast[link]),
      .rx_tvalid     (rx_tvalid[link]),
      .rx_tready     (rx_tready[link]),
      .cplane_valid  (cp_valid[link]),
      .cplane_entry  (cp_entry[link]),
      .cplane_ready  (cp_ready[link]),
      .uplane_valid  (up_valid[link]),
      .uplane_word   (up_word[link]),
      .uplane_ready  (up_ready[link])
    );
  end

  // section table
  logic      lk_valid;
  sect_key_t lk_key;
  logic      lk_hit;
  logic      lk_mismatch;

  fhr_sectab u_sectab (
    .clk                 (gclk_core),
    .rst                 (rst_core),
    .cfg                 (cfg),
    .sym_strobe          (sym_strobe),
    .sym_slot            (sym_slot),
    .cp_valid            (cp_valid),
    .cp_entry            (cp_entry),
    .cp_ready            (cp_ready),
    .lk_valid            (lk_valid),
    .lk_key              (lk_key),
    .lk_hit              (lk_hit),
    .lk_mismatch         (lk_mismatch),
    .query_request       (query_request),
    .query_key           (query_key),
    .answer_valid        (answer_valid),
    .answer_tag          (answer_tag),
    .answer_found        (answer_found),
    .answer_beam         (answer_beam),
    .answer_comp         (answer_comp),
    .ev_cplane_section   (ev_cplane_section),
    .ev_section_overflow (ev_section_overflow),
    .ev_unknown_eaxc     (ev_cplane_unknown_eaxc),
    .ev_malformed        (ev_cplane_malformed)
  );

  // matcher and tile allocator
  logic [LINKS-1:0]          hdr_valid;
  match_req_t                hdr [LINKS];
  logic [LINKS-1:0]          hdr_accept;
  logic [LINKS-1:0]          link_kill;
  logic                      cmd_valid;
  logic [1:0]                cmd_link;
  block_cmd_t                cmd;
  logic [LINKS-1:0]          cmd_pop;
  logic                      cancel_valid;
  cancel_t                   cancel;
  logic [GROUPS-1:0]         ack_valid;
  logic [GROUPS-1:0][7:0]    ack_tile;
  logic                      q_valid;
  drain_tile_t               q_tile;
  logic                      q_ready;
  logic [L1_PORTS-1:0]       free_valid;
  logic [L1_PORTS-1:0][7:0]  free_tile;

  fhr_matcher u_matcher (
    .clk                (gclk_core),
    .rst                (rst_core),
    .tile_age           (cfg.tile_age),
    .sym_strobe         (sym_strobe),
    .hdr_valid          (hdr_valid),
    .hdr                (hdr),
    .hdr_accept         (hdr_accept),
    .link_kill          (link_kill),
    .lk_valid           (lk_valid),
    .lk_key             (lk_key),
    .lk_hit             (lk_hit),
    .lk_mismatch        (lk_mismatch),
    .cmd_valid          (cmd_valid),
    .cmd_link           (cmd_link),
    .cmd                (cmd),
    .cmd_pop            (cmd_pop),
    .cancel_valid       (cancel_valid),
    .cancel             (cancel),
    .ack_valid          (ack_valid),
    .ack_tile           (ack_tile),
    .q_valid            (q_valid),
    .q_tile             (q_tile),
    .q_ready            (q_ready),
    .free_valid         (free_valid),
    .free_tile          (free_tile),
    .ev_unknown_section (ev_unknown_section),
    .ev_comp_mismatch   (ev_comp_mismatch),
    .ev_uplane_section  (ev_uplane_section),
    .ev_duplicate_prb   (ev_duplicate_prb),
    .ev_late_prb        (ev_late_prb),
    .ev_tile_overflow   (ev_tile_overflow),
    .ev_tile_complete   (ev_tile_complete),
    .ev_tile_expired    (ev_tile_expired),
    .tiles_in_use       (tiles_in_use)
  );

  // dispatcher
  logic [LANES-1:0] job_valid;
  lane_job_t        job [LANES];
  logic [LANES-1:0] job_ready;

  fhr_dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .clk             (gclk_core),
    .rst             (rst_core),
    .cfg             (cfg),
    .link_run        (mac_run_core),
    .up_valid        (up_valid),
    .up_word         (up_word),
    .up_ready        (up_ready),
    .hdr_valid       (hdr_valid),
    .hdr             (hdr),
    .hdr_accept      (hdr_accept),
    .link_kill       (link_kill),
    .cmd_valid       (cmd_valid),
    .cmd_link        (cmd_link),
    .cmd             (cmd),
    .cmd_pop         (cmd_pop),
    .cancel_valid    (cancel_valid),
    .cancel          (cancel),
    .job_valid       (job_valid),
    .job             (job),
    .job_ready       (job_ready),
    .ev_unknown_eaxc (ev_uplane_unknown_eaxc),
    .ev_malformed    (ev_uplane_malformed),
    .ev_prb_written  (ev_prb_written)
  );

  // decompress lanes
  logic [LANES-1:0] wr_valid;
  grid_wr_t         wr [LANES];
  logic [LANES-1:0] wr_grant;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fhr_lane u_lane (
      .clk       (gclk_core),
      .rst       (rst_core),
      .job_valid (job_valid[lane]),
      .job       (job[lane]),
      .job_ready (job_ready[lane]),
      .wr_valid  (wr_valid[lane]),
      .wr        (wr[lane]),
      .wr_grant  (wr_grant[lane])
    );
  end

  // grid
  logic [L1_PORTS-1:0]         rd_valid;
  grid_addr_t                  rd_addr [L1_PORTS];
  logic [L1_PORTS-1:0]         rd_grant;
  logic [L1_PORTS-1:0]         rd_data_valid;
  logic [L1_PORTS-1:0][127:0]  rd_data;

  fhr_grid #(
    .LANES(LANES)
  ) u_grid (
    .clk           (gclk_core),
    .rst           (rst_core),
    .wr_valid      (wr_valid),
    .wr            (wr),
    .wr_grant      (wr_grant),
    .ack_valid     (ack_valid),
    .ack_tile      (ack_tile),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_grant      (rd_grant),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  // drain
  logic [L1_PORTS-1:0]                 out_valid;
  logic [L1_PORTS-1:0][127:0]          out_data;
  logic [L1_PORTS-1:0]                 out_last;
  logic [L1_PORTS-1:0][5:0]            out_free;
  logic [L1_PORTS-1:0]                 tag_valid;
  logic [L1_PORTS-1:0][TAG_BITS-1:0]   tag;
  logic [L1_PORTS-1:0]                 tag_ready;
  logic [L1_PORTS-1:0]                 tile_done;

  fhr_drain u_drain (
    .clk           (gclk_core),
    .rst           (rst_core),
    .l1_run        (l1_run_core),
    .q_valid       (q_valid),
    .q_tile        (q_tile),
    .q_ready       (q_ready),
    .free_valid    (free_valid),
    .free_tile     (free_tile),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_grant      (rd_grant),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_free      (out_free),
    .tag_valid     (tag_valid),
    .tag           (tag),
    .tag_ready     (tag_ready),
    .tile_done     (tile_done)
  );

  // L1 outputs
  logic [L1_PORTS-1:0][127:0]        l1_tdata;
  logic [L1_PORTS-1:0][TAG_BITS-1:0] l1_tuser;
  logic [L1_PORTS-1:0]               l1_tlast;
  logic [L1_PORTS-1:0]               l1_tvalid;
  logic [L1_PORTS-1:0]               l1_tready;

  for (genvar port = 0; port < L1_PORTS; port++) begin : g_l1
    fhr_l1_out u_l1_out (
      .clk_core     (gclk_core),
      .rst_core     (rst_core),
      .clk_l1       (gclk_l1),
      .rst_l1       (rst_l1),
      .x_run_core   (l1_run_core),
      .x_clear_core (l1_clear_core),
      .x_run_l1     (l1_run_l1),
      .x_clear_l1   (l1_clear_l1),
      .wr_valid     (out_valid[port]),
      .wr_data      (out_data[port]),
      .wr_last      (out_last[port]),
      .wr_free      (out_free[port]),
      .tag_valid    (tag_valid[port]),
      .tag          (tag[port]),
      .tag_ready    (tag_ready[port]),
      .tile_done    (tile_done[port]),
      .l1_tdata     (l1_tdata[port]),
      .l1_tuser     (l1_tuser[port]),
      .l1_tlast     (l1_tlast[port]),
      .l1_tvalid    (l1_tvalid[port]),
      .l1_tready    (l1_tready[port])
    );
  end

  assign l1_0_tdata  = l1_tdata[0];
  assign l1_0_tuser  = l1_tuser[0];
  assign l1_0_tlast  = l1_tlast[0];
  assign l1_0_tvalid = l1_tvalid[0];
  assign l1_1_tdata  = l1_tdata[1];
  assign l1_1_tuser  = l1_tuser[1];
  assign l1_1_tlast  = l1_tlast[1];
  assign l1_1_tvalid = l1_tvalid[1];
  assign l1_tready   = {l1_1_tready, l1_0_tready};

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
