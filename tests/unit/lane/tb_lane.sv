// Lane testbench

`timescale 1ps/1ps

module tb_lane;
  import fhr_pkg::*;

  logic      clk = 1'b0;
  logic      rst = 1'b1;
  logic      job_valid = 1'b0;
  lane_job_t job = '0;
  logic      job_ready;
  logic      wr_valid;
  grid_wr_t  wr;
  logic      wr_grant = 1'b0;

  fhr_lane dut (
    .clk       (clk),
    .rst       (rst),
    .job_valid (job_valid),
    .job       (job),
    .job_ready (job_ready),
    .wr_valid  (wr_valid),
    .wr        (wr),
    .wr_grant  (wr_grant)
  );

  always #370 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int grant_chance = 100;
  int job_chance = 100;
  lane_job_t jobs[$];
  grid_wr_t  expected[$];
  int        issue_cycle[$];
  int        last_latency = -1;

  // reference value: sign-extend, scale, clamp
  function automatic logic [15:0] model_value(int bits, int exponent, int raw);
    longint value;
    value = raw;
    if (raw >= (1 << (bits - 1))) begin
      value = raw - (1 << bits);
    end
    value = value * (longint'(1) << exponent);
    if (value > 32767) begin
      value = 32767;
    end
    if (value < -32768) begin
      value = -32768;
    end
    return 16'(value);
  endfunction

  // build a job from eight raw values and compute its word and address
  function automatic void make_job(int bits, int exponent, int raw[8], int tile, int slot, int word);
    lane_job_t j;
    grid_wr_t  e;
    logic [127:0] packed_values;
    int        grid_word;
    j = '0;
    j.exponent = 4'(exponent);
    j.width = 4'(bits == 16 ? 0 : bits);
    j.tile = 8'(tile);
    j.slot = 4'(slot);
    j.word = 2'(word);
    // random filler below the packed values
    j.data = {$urandom, $urandom, $urandom, $urandom};
    // pack I0, Q0 .. Q3 from bit 127 down
    packed_values = '0;
    for (int n = 0; n < 8; n++) begin
      packed_values = (packed_values << bits) | 128'(raw[n]);
    end
    packed_values = packed_values << (128 - 8 * bits);
    j.data = (j.data & ~(~128'd0 << (128 - 8 * bits))) | packed_values;
    for (int r = 0; r < 4; r++) begin
      e.data[32 * r +: 16] = model_value(bits, exponent, raw[2 * r]);
      e.data[32 * r + 16 +: 16] = model_value(bits, exponent, raw[2 * r + 1]);
    end
    grid_word = 48 * tile + 3 * slot + word;
    e.addr.group = 4'(grid_word % 9);
    e.addr.macro = 2'((grid_word / 9) % 4);
    e.addr.row = 8'(grid_word / 36);
    e.tile = 8'(tile);
    jobs.push_back(j);
    expected.push_back(e);
  endfunction

  function automatic void random_job(int bits, int exponent, int kind);
    int raw[8];
    for (int n = 0; n < 8; n++) begin
      case (kind)
        0: raw[n] = int'($urandom_range((1 << bits) - 1));
        1: raw[n] = (1 << (bits - 1)) - 1;
        2: raw[n] = 1 << (bits - 1);
        3: raw[n] = (1 << bits) - 1;
        4: raw[n] = 1;
        default: raw[n] = (n % 2 == 0) ? (1 << (bits - 1)) - 1 : 1 << (bits - 1);
      endcase
    end
    make_job(bits, exponent, raw, int'($urandom_range(191)), int'($urandom_range(15)),
             int'($urandom_range(2)));
  endfunction

  // drive jobs and grants between edges
  always @(negedge clk) begin
    if (!rst) begin
      if (job_valid && job_ready_seen) begin
        job_valid <= 1'b0;
      end
    end
  end

  logic job_ready_seen = 1'b0;
  logic granted_last = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    job_ready_seen <= 1'b0;
    if (!rst && job_valid && job_ready) begin
      issue_cycle.push_back(cycle);
      void'(jobs.pop_front());
    end
    if (!rst && wr_valid && wr_grant) begin
      grid_wr_t e;
      e = expected.pop_front();
      checked <= checked + 1;
      if (wr.data !== e.data || wr.addr !== e.addr || wr.tile !== e.tile) begin
        errors <= errors + 1;
        if (errors < 10) begin
          $display("FAIL word %0d: got %h addr %p tile %0d, expected %h addr %p tile %0d",
                   checked, wr.data, wr.addr, wr.tile, e.data, e.addr, e.tile);
        end
      end
    end
    granted_last <= wr_grant;
  end

  // first cycle of each new word relative to its job
  logic wr_valid_last = 1'b0;
  int   words_seen = 0;
  always @(posedge clk) begin
    wr_valid_last <= wr_valid && !(wr_grant);
    if (!rst && wr_valid && !wr_valid_last) begin
      last_latency <= cycle - issue_cycle[words_seen];
      words_seen <= words_seen + 1;
    end
  end

  always @(negedge clk) begin
    if (!rst) begin
      job_valid <= jobs.size() > 0 && int'($urandom_range(99)) < job_chance;
      job <= jobs.size() > 0 ? jobs[0] : '0;
      wr_grant <= wr_valid && !wr_grant && int'($urandom_range(99)) < grant_chance;
    end
  end

  task automatic run_until_empty(int limit);
    int start;
    start = cycle;
    while ((jobs.size() > 0 || expected.size() > 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (jobs.size() > 0 || expected.size() > 0) begin
      $display("FAIL time-out with %0d jobs and %0d words left", jobs.size(), expected.size());
      errors++;
    end
  endtask

  // test phases: latency, every width and exponent, throughput, random stalls
  function automatic void job_for(int phase, int k, output int bits, output int exponent,
                                  output int kind);
    case (phase)
      0: begin
        bits = 9;
        exponent = 3;
        kind = 0;
      end
      1: begin
        bits = 6 + k / (16 * 12);
        exponent = (k / 12) % 16;
        kind = (k % 12 < 6) ? k % 12 : 0;
      end
      2: begin
        bits = 6 + k % 11;
        exponent = k % 16;
        kind = 0;
      end
      default: begin
        bits = 6 + int'($urandom_range(10));
        exponent = int'($urandom_range(15));
        kind = int'($urandom_range(5));
      end
    endcase
  endfunction

  int phase_jobs[4] = '{1, 11 * 16 * 12, 200, 1000};
  string phase_name[4] = '{"latency of one job", "arithmetic for W = 6..16, exponent 0..15",
                           "throughput with prompt grants", "random stalls"};

  initial begin
    int start;
    int words;
    int bits;
    int exponent;
    int kind;

    repeat (4) @(posedge clk);
    rst = 1'b0;
    @(posedge clk);

    for (int phase = 0; phase < 4; phase++) begin
      $display("%s", phase_name[phase]);
      if (phase == 3) begin
        grant_chance = 30;
        job_chance = 60;
      end
      for (int k = 0; k < phase_jobs[phase]; k++) begin
        job_for(phase, k, bits, exponent, kind);
        random_job(bits, exponent, kind);
      end
      start = cycle;
      words = checked;
      run_until_empty(50000);
      $display("  %0d words in %0d cycles, %0d errors", checked - words, cycle - start, errors);

      // the job sampled in cycle c gives wr_valid in cycle c + 5
      if (phase == 0 && last_latency != 5) begin
        $display("FAIL wr_valid %0d cycles after the job, expected 5", last_latency);
        errors++;
      end
      if (phase == 2 && cycle - start > 4 * phase_jobs[2] + 12) begin
        $display("FAIL lane slower than one word per four cycles");
        errors++;
      end
    end

    $display("%0d words checked", checked);
    if (errors == 0) begin
      $display("PASS lane");
    end else begin
      $display("FAIL lane, %0d errors", errors);
    end
    $finish;
  end

endmodule
