// Reset sequences of the clock and reset unit

`timescale 1ps/10fs

module tb_xcheck_clocks;

  localparam realtime CORE_HALF = 370.35;
  localparam realtime L1_HALF = 416.65;
  localparam realtime MAC_HALF = 1280.0;
  localparam realtime SCAN_HALF = 5000.0;
  localparam realtime CORE_MIN = 48000.0;
  localparam realtime MAC_MIN = 48000.0;
  localparam realtime L1_MIN = 16000.0;
  localparam realtime CFG_MIN = 32000.0;

  logic clk_core = 1'b0;
  logic clk_l1 = 1'b0;
  logic clk_mac = 1'b0;
  logic clk_scan = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic occ_trigger = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_l1_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic armed = 1'b0;
  int   errors = 0;
  int   samples = 0;
  int   seed = 1;

  logic gclk_core;
  logic gclk_l1;
  logic gclk_mac;
  logic gclk_cfg;
  logic clk_cfg_out;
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

  fhr_clocks dut (.*);

  xing_monitor #(
    .NAME("mac crossing")
  ) u_mac_monitor (
    .clk_a  (gclk_mac),
    .clk_b  (gclk_core),
    .request(!rst_mac_n || !rst_core_n),
    .run_a  (mac_run_mac),
    .clear_a(mac_clear_mac),
    .run_b  (mac_run_core),
    .clear_b(mac_clear_core),
    .armed  (armed)
  );

  xing_monitor #(
    .NAME("l1 crossing")
  ) u_l1_monitor (
    .clk_a  (gclk_core),
    .clk_b  (gclk_l1),
    .request(!rst_core_n || !rst_l1_n),
    .run_a  (l1_run_core),
    .clear_a(l1_clear_core),
    .run_b  (l1_run_l1),
    .clear_b(l1_clear_l1),
    .armed  (armed)
  );

  // free-running clocks, unrelated phases
  always #(CORE_HALF) clk_core = !clk_core;

  initial begin
    #(97.3);
    forever #(L1_HALF) clk_l1 = !clk_l1;
  end

  initial begin
    #(311.0);
    forever #(MAC_HALF) clk_mac = !clk_mac;
  end

  // no unknown clock, reset or crossing control
  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $error("unknown %s at %0.2f ps", name, $realtime);
      end
    end
  endtask

  always begin
    #(50.0);
    if (armed) begin
      samples++;
      check("gclk_core", gclk_core);
      check("gclk_l1", gclk_l1);
      check("gclk_mac", gclk_mac);
      check("gclk_cfg", gclk_cfg);
      check("clk_cfg_out", clk_cfg_out);
      check("rst_core", rst_core);
      check("rst_l1", rst_l1);
      check("rst_mac", rst_mac);
      check("rst_core_mac", rst_core_mac);
      check("rst_cfg", rst_cfg);
      check("rst_cfg_port", rst_cfg_port);
      check("mac_run_mac", mac_run_mac);
      check("mac_clear_mac", mac_clear_mac);
      check("mac_run_core", mac_run_core);
      check("mac_clear_core", mac_clear_core);
      check("l1_run_core", l1_run_core);
      check("l1_clear_core", l1_clear_core);
      check("l1_run_l1", l1_run_l1);
      check("l1_clear_l1", l1_clear_l1);
    end
  end

  // rst_cfg covers at least four clk_cfg edges after the divider restarts
  int      cfg_reset_edges = 0;
  int      cfg_reset_min = 1000;
  bit      cfg_restarted = 1'b0;

  always @(negedge dut.divider_hold) begin
    cfg_restarted = 1'b1;
    cfg_reset_edges = 0;
  end

  always @(posedge gclk_cfg) begin
    if (cfg_restarted && rst_cfg === 1'b1) begin
      cfg_reset_edges++;
    end
  end

  always @(negedge rst_cfg) begin
    if (armed && cfg_restarted) begin
      if (cfg_reset_edges < cfg_reset_min) begin
        cfg_reset_min = cfg_reset_edges;
      end
      if (cfg_reset_edges < 4) begin
        errors++;
        $error("rst_cfg released after %0d clk_cfg edges", cfg_reset_edges);
      end
      cfg_restarted = 1'b0;
    end
  end

  // clk_cfg keeps running through a core or configuration reset alone
  int cfg_edges = 0;

  always @(posedge gclk_cfg) begin
    cfg_edges++;
  end

  // one reset pulse at a random offset
  task automatic pulse(int which, realtime length);
    case (which)
      0: begin rst_mac_n = 1'b0; #(length) rst_mac_n = 1'b1; end
      1: begin rst_core_n = 1'b0; #(length) rst_core_n = 1'b1; end
      2: begin rst_l1_n = 1'b0; #(length) rst_l1_n = 1'b1; end
      default: begin rst_cfg_n = 1'b0; #(length) rst_cfg_n = 1'b1; end
    endcase
  endtask

  function automatic realtime minimum(int which);
    case (which)
      0: return MAC_MIN;
      1: return CORE_MIN;
      2: return L1_MIN;
      default: return CFG_MIN;
    endcase
  endfunction

  task automatic quiet_release();
    u_mac_monitor.set_quiet(1'b1);
    u_l1_monitor.set_quiet(1'b1);
    #(80000.0);
  endtask

  function automatic bit all_running();
    return mac_run_mac && mac_run_core && l1_run_core && l1_run_l1 && !rst_core && !rst_l1 && !rst_mac && !rst_cfg;
  endfunction

  initial begin
    int start_edges;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // power up with every reset at its minimum length
    $display("tb_xcheck_clocks: resets at minimum length from power-up");
    fork
      #(L1_MIN) rst_l1_n = 1'b1;
      #(CFG_MIN) rst_cfg_n = 1'b1;
      #(CORE_MIN) rst_core_n = 1'b1;
      #(MAC_MIN) rst_mac_n = 1'b1;
    join
    armed = 1'b1;
    quiet_release();
    if (!all_running()) begin
      errors++;
      $error("not running after power-up");
    end

    // each reset alone at its minimum length
    for (int round = 0; round < 40; round++) begin
      automatic int which = round % 4;
      #($urandom_range(0, 3000) * 1.0);
      start_edges = cfg_edges;
      pulse(which, minimum(which));
      if (which == 1 || which == 3) begin
        if (cfg_edges - start_edges < 10) begin
          errors++;
          $error("clk_cfg stopped during a single reset");
        end
      end
      quiet_release();
      if (!all_running()) begin
        errors++;
        $error("not running after reset %0d alone", which);
      end
    end
    $display("tb_xcheck_clocks: every reset alone, done");

    // resets together, overlapping and back to back
    for (int round = 0; round < 200; round++) begin
      realtime offset [4];
      realtime length [4];
      bit      used [4];
      for (int which = 0; which < 4; which++) begin
        offset[which] = $urandom_range(0, 60000) * 1.0;
        length[which] = minimum(which) + $urandom_range(0, 20000) * 1.0;
        used[which] = ($urandom_range(0, 2) != 0);
      end
      fork
        if (used[0]) #(offset[0]) pulse(0, length[0]);
        if (used[1]) #(offset[1]) pulse(1, length[1]);
        if (used[2]) #(offset[2]) pulse(2, length[2]);
        if (used[3]) #(offset[3]) pulse(3, length[3]);
      join
      if (round % 4 == 0) begin
        quiet_release();
        if (!all_running()) begin
          errors++;
          $error("not running after round %0d: %b%b%b%b %b%b%b%b", round, mac_run_mac, mac_run_core, l1_run_core, l1_run_l1, rst_core, rst_l1, rst_mac, rst_cfg);
        end
      end else begin
        #($urandom_range(0, 40000) * 1.0);
      end
    end
    quiet_release();
    $display("tb_xcheck_clocks: overlapping resets, done");

    // report
    $display("tb_xcheck_clocks: mac crossing: run low %0.1f ns (mac) / %0.1f ns (core) after the request, both in clear after %0.1f ns, running %0.1f ns (mac) / %0.1f ns (core) after release",
             u_mac_monitor.stop_a_max / 1000.0, u_mac_monitor.stop_b_max / 1000.0, u_mac_monitor.park_max / 1000.0,
             u_mac_monitor.start_a_max / 1000.0, u_mac_monitor.start_b_max / 1000.0);
    $display("tb_xcheck_clocks: l1 crossing: run low %0.1f ns (core) / %0.1f ns (l1) after the request, both in clear after %0.1f ns, running %0.1f ns (core) / %0.1f ns (l1) after release",
             u_l1_monitor.stop_a_max / 1000.0, u_l1_monitor.stop_b_max / 1000.0, u_l1_monitor.park_max / 1000.0,
             u_l1_monitor.start_a_max / 1000.0, u_l1_monitor.start_b_max / 1000.0);
    $display("tb_xcheck_clocks: rst_cfg held for at least %0d clk_cfg edges after a restart", cfg_reset_min);
    errors += u_mac_monitor.errors + u_l1_monitor.errors;
    $display("tb_xcheck_clocks: %0d samples, %0d errors", samples, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
