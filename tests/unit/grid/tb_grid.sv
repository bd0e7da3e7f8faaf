// Grid testbench

`timescale 1ps/1ps

module tb_grid;
  import fhr_pkg::*;

  localparam int LANES = 12;

  logic                       clk = 1'b0;
  logic                       rst = 1'b1;
  logic [LANES-1:0]           job_valid = '0;
  lane_job_t                  job [LANES];
  logic [LANES-1:0]           job_ready;
  logic [LANES-1:0]           wr_valid;
  grid_wr_t                   wr [LANES];
  logic [LANES-1:0]           wr_grant;
  logic [GROUPS-1:0]          ack_valid;
  logic [GROUPS-1:0][7:0]     ack_tile;
  logic [L1_PORTS-1:0]        rd_valid = '0;
  grid_addr_t                 rd_addr [L1_PORTS];
  logic [L1_PORTS-1:0]        rd_grant;
  logic [L1_PORTS-1:0]        rd_data_valid;
  logic [L1_PORTS-1:0][127:0] rd_data;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fhr_lane u_lane (
      .clk       (clk),
      .rst       (rst),
      .job_valid (job_valid[l]),
      .job       (job[l]),
      .job_ready (job_ready[l]),
      .wr_valid  (wr_valid[l]),
      .wr        (wr[l]),
      .wr_grant  (wr_grant[l])
    );
  end

  fhr_grid #(
    .LANES(LANES)
  ) dut (
    .clk           (clk),
    .rst           (rst),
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

  always #370 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  // grid word of a tile, slot and word
  function automatic grid_addr_t address_of(int grid_word);
    grid_addr_t a;
    a.group = 4'(grid_word % 9);
    a.macro = 2'((grid_word / 9) % 4);
    a.row = 8'(grid_word / 36);
    return a;
  endfunction

  function automatic int word_of(grid_addr_t a);
    return 36 * int'(a.row) + 9 * int'(a.macro) + int'(a.group);
  endfunction

  // W = 16 and exponent 0 make the grid word a reordering of the job data
  function automatic logic [127:0] word_from(logic [127:0] data);
    logic [127:0] w;
    for (int r = 0; r < 4; r++) begin
      w[32 * r +: 16] = data[127 - 32 * r -: 16];
      w[32 * r + 16 +: 16] = data[111 - 32 * r -: 16];
    end
    return w;
  endfunction

  // reference grid
  logic [127:0] grid_model [9216];
  bit           grid_written [9216];
  int           writes_done = 0;
  int           acks [256];
  int           jobs_sent [256];

  grid_wr_t pending_write [$];

  // read scoreboard per port
  logic [127:0] read_expect [L1_PORTS][$];
  bit           read_known [L1_PORTS][$];
  int           read_timing [L1_PORTS][$];
  int           reads_done = 0;
  int           refused_write = 0;
  int           refused_port = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      // apply writes that land on this edge
      while (pending_write.size() > 0) begin
        grid_wr_t w;
        w = pending_write.pop_front();
        grid_model[word_of(w.addr)] = w.data;
        grid_written[word_of(w.addr)] = 1'b1;
        writes_done++;
      end
      // a read granted now reads the macro at the next edge, after these writes
      for (int p = 0; p < L1_PORTS; p++) begin
        if (rd_valid[p] && rd_grant[p]) begin
          read_expect[p].push_back(grid_model[word_of(rd_addr[p])]);
          read_known[p].push_back(grid_written[word_of(rd_addr[p])]);
          read_timing[p].push_back(cycle + 3);
        end
        if (rd_valid[p] && !rd_grant[p]) begin
          if (dut.write_hit[p]) begin
            refused_write++;
          end else if (p == 1 && rd_valid[0] && rd_addr[0].group == rd_addr[1].group) begin
            refused_port++;
          end else begin
            $display("FAIL port %0d refused without a conflict in cycle %0d", p, cycle);
            errors++;
          end
        end
        if (rd_data_valid[p]) begin
          if (read_expect[p].size() == 0 || read_timing[p][0] != cycle) begin
            $display("FAIL port %0d data in cycle %0d not 3 cycles after a grant", p, cycle);
            errors++;
          end else begin
            if (read_known[p][0] && rd_data[p] !== read_expect[p][0]) begin
              $display("FAIL port %0d read %h, expected %h", p, rd_data[p], read_expect[p][0]);
              errors++;
            end
            void'(read_expect[p].pop_front());
            void'(read_known[p].pop_front());
            void'(read_timing[p].pop_front());
            reads_done++;
          end
        end
      end

      // writes land on the edge after the one that sees the grant
      for (int l = 0; l < LANES; l++) begin
        if (wr_grant[l]) begin
          if (!wr_valid[l]) begin
            $display("FAIL grant to idle lane %0d", l);
            errors++;
          end
          pending_write.push_back(wr[l]);
        end
      end
      // a read and a write on one macro in one cycle
      for (int g = 0; g < GROUPS; g++) begin
        if (dut.read_enable[g] && dut.write_valid[g] && dut.read_macro[g] == dut.write_macro[g]) begin
          $display("FAIL macro %0d.%0d read and written in one cycle", g, dut.read_macro[g]);
          errors++;
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (ack_valid[g]) begin
          acks[ack_tile[g]]++;
        end
      end
    end
  end

  // Time from job to macro write. The matcher queues a tile a full 192-cycle sweep after its
  // last PRB is issued, so every issued PRB must be written well within that.
  localparam int WRITE_BOUND = 192;
  localparam int HELD = 4;

  // Job times are kept in a ring per lane. Verilator 5.046 applies a queue method on an
  // element of an array of queues whose length is not a power of two to one shared copy.
  int job_cycle [LANES][HELD];
  int jobs_in [LANES];
  int jobs_out [LANES];
  int worst_write = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < LANES; l++) begin
        if (job_valid[l] && job_ready[l]) begin
          if (jobs_in[l] - jobs_out[l] == HELD) begin
            $display("FAIL lane %0d holds more than %0d jobs", l, HELD);
            errors++;
          end
          job_cycle[l][jobs_in[l] % HELD] = cycle;
          jobs_in[l]++;
        end
        if (wr_grant[l] && jobs_in[l] != jobs_out[l]) begin
          int taken;
          taken = cycle + 1 - job_cycle[l][jobs_out[l] % HELD];
          jobs_out[l]++;
          if (taken > worst_write) begin
            worst_write = taken;
          end
          if (taken > WRITE_BOUND) begin
            $display("FAIL lane %0d: job written %0d cycles after it was taken", l, taken);
            errors++;
          end
        end else if (wr_grant[l]) begin
          $display("FAIL lane %0d granted without a job", l);
          errors++;
        end
      end
    end
  end

  // job drivers
  int  job_chance = 0;
  bit  one_group = 1'b0;
  bit  latency_phase = 1'b0;
  int  tile_span = 4;
  int  read_chance = 0;

  logic [LANES-1:0] job_taken = '0;

  always @(posedge clk) begin
    job_taken <= job_valid & job_ready;
    if (!rst) begin
      for (int l = 0; l < LANES; l++) begin
        if (job_valid[l] && job_ready[l]) begin
          jobs_sent[job[l].tile]++;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (!rst && !latency_phase) begin
      for (int l = 0; l < LANES; l++) begin
        if ((!job_valid[l] || job_taken[l]) && int'($urandom_range(99)) < job_chance) begin
          job_valid[l] <= 1'b1;
          job[l].exponent <= 4'd0;
          job[l].width <= 4'd0;
          job[l].data <= {$urandom, $urandom, $urandom, $urandom};
          job[l].tile <= 8'($urandom_range(tile_span - 1));
          job[l].slot <= one_group ? 4'(3 * $urandom_range(5)) : 4'($urandom_range(15));
          job[l].word <= one_group ? 2'd0 : 2'($urandom_range(2));
        end else if (job_taken[l]) begin
          job_valid[l] <= 1'b0;
        end
      end
    end
  end

  // read drivers, hold each request until granted
  logic [L1_PORTS-1:0] rd_grant_seen = '0;

  always @(negedge clk) begin
    if (!rst) begin
      for (int p = 0; p < L1_PORTS; p++) begin
        if (!rd_valid[p] || rd_grant_seen[p]) begin
          rd_valid[p] <= int'($urandom_range(99)) < read_chance;
          rd_addr[p] <= address_of(48 * int'($urandom_range(tile_span - 1))
                                   + int'($urandom_range(47)));
        end
      end
    end
  end

  always @(posedge clk) begin
    rd_grant_seen <= rd_valid & rd_grant;
  end

  // latency of one PRB on three idle lanes
  task automatic latency_test();
    logic [127:0] data [3];
    logic [127:0] prior [3];
    int           edges;

    for (int k = 0; k < 3; k++) begin
      data[k] = {$urandom, $urandom, $urandom, $urandom};
    end
    @(negedge clk);
    for (int k = 0; k < 3; k++) begin
      job_valid[k] = 1'b1;
      job[k] = '0;
      job[k].data = data[k];
      job[k].tile = 8'd0;
      job[k].slot = 4'd0;
      job[k].word = 2'(k);
    end
    // the jobs are sampled at the edge ending cycle 4
    @(posedge clk);
    @(negedge clk);
    job_valid = '0;
    prior[0] = dut.g_group[0].u_group.g_macro[0].u_sram.u_macro.mem[0];
    prior[1] = dut.g_group[1].u_group.g_macro[0].u_sram.u_macro.mem[0];
    prior[2] = dut.g_group[2].u_group.g_macro[0].u_sram.u_macro.mem[0];
    edges = 0;
    while (edges < 10) begin
      @(posedge clk);
      #1;
      edges++;
      if (dut.g_group[0].u_group.g_macro[0].u_sram.u_macro.mem[0] === word_from(data[0])
          && dut.g_group[1].u_group.g_macro[0].u_sram.u_macro.mem[0] === word_from(data[1])
          && dut.g_group[2].u_group.g_macro[0].u_sram.u_macro.mem[0] === word_from(data[2])) begin
        break;
      end
    end
    // edge 7 after the sampling edge ends cycle 11
    $display("  three words written on the edge ending cycle %0d", 4 + edges);
    if (edges != 7) begin
      $display("FAIL macro write not on the edge ending cycle 11");
      errors++;
    end
    if (prior[0] === word_from(data[0])) begin
      $display("FAIL test word already present");
      errors++;
    end
  endtask

  task automatic settle();
    job_chance = 0;
    read_chance = 0;
    repeat (40 + 4 * LANES) @(posedge clk);
  endtask

  initial begin
    for (int l = 0; l < LANES; l++) begin
      job[l] = '0;
    end
    for (int p = 0; p < L1_PORTS; p++) begin
      rd_addr[p] = '0;
    end
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    $display("latency of one PRB");
    latency_phase = 1'b1;
    latency_test();
    latency_phase = 1'b0;
    settle();

    $display("write 12000 random words over 192 tiles");
    tile_span = 192;
    job_chance = 100;
    while (writes_done < 12000) begin
      @(posedge clk);
    end
    settle();

    $display("reads alone, both ports");
    read_chance = 100;
    repeat (3000) @(posedge clk);
    settle();
    $display("  %0d reads, %0d refused for port 0", reads_done, refused_port);

    $display("reads against writes on 4 tiles");
    tile_span = 4;
    job_chance = 100;
    read_chance = 80;
    repeat (20000) @(posedge clk);
    settle();
    $display("  %0d writes, %0d reads, %0d refused for a write, %0d for port 0",
             writes_done, reads_done, refused_write, refused_port);
    if (refused_write < 100 || refused_port < 100) begin
      $display("FAIL too few conflicts exercised");
      errors++;
    end

    $display("every lane on one group");
    tile_span = 1;
    one_group = 1'b1;
    job_chance = 100;
    read_chance = 0;
    repeat (5000) @(posedge clk);
    one_group = 1'b0;
    settle();
    $display("  longest time from job to write: %0d cycles, bound %0d", worst_write, WRITE_BOUND);
    if (worst_write < 2 * LANES) begin
      $display("FAIL contention too light to test the bound");
      errors++;
    end

    // every job gives one write and one ack
    for (int t = 0; t < 256; t++) begin
      if (acks[t] != jobs_sent[t]) begin
        $display("FAIL tile %0d: %0d jobs, %0d acks", t, jobs_sent[t], acks[t]);
        errors++;
      end
    end
    if (read_expect[0].size() != 0 || read_expect[1].size() != 0) begin
      $display("FAIL reads without data");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS grid");
    end else begin
      $display("FAIL grid, %0d errors", errors);
    end
    $finish;
  end

endmodule
