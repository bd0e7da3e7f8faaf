// Forced power-up state of the bench

module fhr_tb_powerup (
  input logic [1:0] request
);

  logic [1:0] held = 2'b00;

  // announce the module to the bench
  initial begin
    fhr_tb.powerup_bound = 1'b1;
  end

  // hold the divider's synchronizer and the asked response register at 1 until the request drops
  always begin
    wait (request != 2'b00);
    held = request;
    force fhr_tb.dut.u_clocks.u_divider_sync.stage = '1;
    if (held[1]) begin
      force fhr_tb.dut.u_cfg.bvalid = 1'b1;
    end else begin
      force fhr_tb.dut.u_cfg.rvalid = 1'b1;
    end

    wait (request == 2'b00);
    release fhr_tb.dut.u_clocks.u_divider_sync.stage;
    if (held[1]) begin
      release fhr_tb.dut.u_cfg.bvalid;
    end else begin
      release fhr_tb.dut.u_cfg.rvalid;
    end
    held = 2'b00;
  end

endmodule

bind fhr_tb fhr_tb_powerup u_powerup (.request(powerup_force));
