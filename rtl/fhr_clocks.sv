// Clocks and resets

module fhr_clocks (
  input  logic clk_core,
  input  logic clk_l1,
  input  logic clk_mac,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic scan_en,
  input  logic occ_trigger,
  input  logic rst_core_n,
  input  logic rst_l1_n,
  input  logic rst_mac_n,
  input  logic rst_cfg_n,
  output logic gclk_core,
  output logic gclk_l1,
  output logic gclk_mac,
  output logic gclk_cfg,
  output logic clk_cfg_out,
  output logic rst_core,
  output logic rst_l1,
  output logic rst_mac,
  output logic rst_core_mac,
  output logic rst_cfg,
  output logic rst_cfg_port,
  output logic mac_run_mac,
  output logic mac_clear_mac,
  output logic mac_run_core,
  output logic mac_clear_core,
  output logic l1_run_core,
  output logic l1_clear_core,
  output logic l1_run_l1,
  output logic l1_clear_l1
);

  // Cycles of clk_core that rst_cfg stays asserted after its request and the
  // divider hold have gone: 5 edges of the restarted clk_cfg.
  localparam int CFG_STRETCH = 10;

  logic divider_hold;
  logic clk_cfg_div;

  // core and L1 clock controllers
  fhr_occ u_occ_core (
    .clk_fast   (clk_core),
    .clk_scan   (clk_scan),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_trigger(occ_trigger),
    .clk_out    (gclk_core)
  );

  fhr_occ u_occ_l1 (
    .clk_fast   (clk_l1),
    .clk_scan   (clk_scan),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_trigger(occ_trigger),
    .clk_out    (gclk_l1)
  );

  // link clock
  fhr_clock_mux u_mac_mux (
    .clk_func (clk_mac),
    .clk_test (clk_scan),
    .test_mode(test_mode),
    .clk_out  (gclk_mac)
  );

  // The divider stops only while both the core and the configuration resets
  // are asserted, which also gives it a known phase after power-up. It stops
  // six cycles after the configuration reset's own synchronizer has seen the
  // pin, so that rst_cfg meets the AXI4-Lite slave on two or more clk_cfg
  // edges before the clock is held.
  fhr_sync #(
    .WIDTH (1),
    .STAGES(9)
  ) u_divider_sync (
    .clk(clk_core),
    .d  (!rst_core_n && !rst_cfg_n),
    .q  (divider_hold)
  );

  fhr_clock_divider u_cfg_divider (
    .clk    (clk_core),
    .hold   (divider_hold),
    .clk_div(clk_cfg_div)
  );

  fhr_clock_mux u_cfg_mux (
    .clk_func (clk_cfg_div),
    .clk_test (clk_scan),
    .test_mode(test_mode),
    .clk_out  (gclk_cfg)
  );

  assign clk_cfg_out = gclk_cfg;

  // domain resets
  fhr_reset_sync u_core_reset (
    .clk      (gclk_core),
    .rst_n    (rst_core_n),
    .extend   (1'b0),
    .enable   (1'b1),
    .test_mode(test_mode),
    .rst      (rst_core)
  );

  fhr_reset_sync u_l1_reset (
    .clk      (gclk_l1),
    .rst_n    (rst_l1_n),
    .extend   (1'b0),
    .enable   (1'b1),
    .test_mode(test_mode),
    .rst      (rst_l1)
  );

  fhr_reset_sync u_mac_reset (
    .clk      (gclk_mac),
    .rst_n    (rst_mac_n),
    .extend   (1'b0),
    .enable   (1'b1),
    .test_mode(test_mode),
    .rst      (rst_mac)
  );

  // The core reset as the links see it, which tells a power-up from a link
  // reset in mid-frame
  fhr_reset_sync u_mac_core_reset (
    .clk      (gclk_mac),
    .rst_n    (rst_core_n),
    .extend   (1'b0),
    .enable   (1'b1),
    .test_mode(test_mode),
    .rst      (rst_core_mac)
  );

  // The configuration reset runs on clk_core and changes only on the edges
  // where clk_cfg falls or is held. It is then synchronous to clk_cfg, and a
  // zero-delay simulation never sees it change on an edge that the cfg
  // registers sample.
  fhr_reset_sync #(
    .STRETCH(CFG_STRETCH)
  ) u_cfg_reset (
    .clk      (clk_core),
    .rst_n    (rst_cfg_n),
    .extend   (divider_hold),
    .enable   (clk_cfg_div || divider_hold),
    .test_mode(test_mode),
    .rst      (rst_cfg)
  );

  // The AXI4-Lite port's handshakes are held low by a copy of rst_cfg that changes only on the
  // edges where clk_cfg rises or is held, so that it reaches the port like the slave's own
  // registers. It also holds them low while the divider keeps clk_cfg stopped before any clk_cfg
  // edge has cleared the slave, as after power-up. It samples the divider, so it runs on the
  // divider's clock as the configuration reset does.
  logic cfg_port_hold;

  always_ff @(posedge clk_core) begin
    if (!clk_cfg_div) begin
      cfg_port_hold <= rst_cfg;
    end
  end

  fhr_test_mux u_cfg_port_bypass (
    .test_mode (test_mode),
    .functional(cfg_port_hold),
    .test      (!rst_cfg_n),
    .out       (rst_cfg_port)
  );

  // crossing resets
  fhr_xing_reset u_mac_xing (
    .clk_a    (gclk_mac),
    .rst_a_n  (rst_mac_n),
    .clk_b    (gclk_core),
    .rst_b_n  (rst_core_n),
    .test_mode(test_mode),
    .run_a    (mac_run_mac),
    .clear_a  (mac_clear_mac),
    .run_b    (mac_run_core),
    .clear_b  (mac_clear_core)
  );

  fhr_xing_reset u_l1_xing (
    .clk_a    (gclk_core),
    .rst_a_n  (rst_core_n),
    .clk_b    (gclk_l1),
    .rst_b_n  (rst_l1_n),
    .test_mode(test_mode),
    .run_a    (l1_run_core),
    .clear_a  (l1_clear_core),
    .run_b    (l1_run_l1),
    .clear_b  (l1_clear_l1)
  );

endmodule
