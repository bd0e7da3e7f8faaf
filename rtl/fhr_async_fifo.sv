// Flop-based async FIFO

module fhr_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  // write side
  input  logic                   wclk,
  input  logic                   wrst,
  input  logic                   w_run,
  input  logic                   w_clear,
  input  logic                   w_push,
  input  logic [WIDTH-1:0]       w_data,
  output logic [$clog2(DEPTH):0] w_free,

  // read side, show-ahead
  input  logic                   rclk,
  input  logic                   rrst,
  input  logic                   r_run,
  input  logic                   r_clear,
  output logic                   r_valid,
  output logic [WIDTH-1:0]       r_data,
  input  logic                   r_ready
);

  localparam int ADDR = $clog2(DEPTH);

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR:0] to_binary(input logic [ADDR:0] gray);
    logic [ADDR:0] value;
    value[ADDR] = gray[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [ADDR:0] read_binary;
  logic [ADDR:0] read_gray;

  // write pointer
  logic [ADDR:0] write_binary;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] read_gray_sync;
  logic [ADDR:0] read_seen;
  logic [ADDR:0] write_used;
  logic          write_enable;

  assign write_used = write_binary - read_seen;
  assign w_free = (ADDR + 1)'(DEPTH) - write_used;
  assign write_enable = w_push && w_run && (write_used != (ADDR + 1)'(DEPTH));

  always_ff @(posedge wclk) begin
    if (wrst || w_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary + 1'b1;
      write_gray <= to_gray(write_binary + 1'b1);
    end
  end

  // Each row has a clock gate of its own, so that a row holds its data
  // without a feedback multiplexer on every bit.
  logic [WIDTH-1:0] memory [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_clock;
    logic [WIDTH-1:0] row_data;

    fhr_clock_gate u_row_gate (
      .clk        (wclk),
      .enable     (write_enable && (write_binary[ADDR-1:0] == ADDR'(row))),
      .test_enable(1'b0),
      .gclk       (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_data <= w_data;
    end

    assign memory[row] = row_data;
  end

  fhr_sync #(
    .WIDTH(ADDR + 1)
  ) u_read_sync (
    .clk (wclk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // Hold the copy at zero while stopped, so that a stale synchronizer stage
  // left over from before the clear never reaches the pointer arithmetic.
  always_ff @(posedge wclk) begin
    if (wrst || !w_run) begin
      read_seen <= '0;
    end else begin
      read_seen <= to_binary(read_gray_sync);
    end
  end

  // read pointer
  logic [ADDR:0] write_gray_sync;
  logic [ADDR:0] write_seen;
  logic          out_valid;
  logic          empty;
  logic          load;
  logic          pop;

  fhr_sync #(
    .WIDTH(ADDR + 1)
  ) u_write_sync (
    .clk (rclk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  always_ff @(posedge rclk) begin
    if (rrst || !r_run) begin
      write_seen <= '0;
    end else begin
      write_seen <= to_binary(write_gray_sync);
    end
  end

  assign empty = (read_binary == write_seen);
  assign pop = out_valid && r_run && r_ready;
  assign load = r_run && !empty && (!out_valid || r_ready);
  assign r_valid = out_valid && r_run;

  always_ff @(posedge rclk) begin
    if (rrst || r_clear) begin
      read_binary <= '0;
      read_gray <= '0;
      out_valid <= 1'b0;
    end else begin
      if (load) begin
        read_binary <= read_binary + 1'b1;
        read_gray <= to_gray(read_binary + 1'b1);
      end
      if (load) begin
        out_valid <= 1'b1;
      end else if (pop) begin
        out_valid <= 1'b0;
      end
    end
  end

  // Keep the output register inverted, because the library's flip-flops
  // have only an inverted output and the port then needs no inverter.
  logic             out_clock;
  logic [WIDTH-1:0] out_data_n;

  fhr_clock_gate u_out_gate (
    .clk        (rclk),
    .enable     (load),
    .test_enable(1'b0),
    .gclk       (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data_n <= ~memory[read_binary[ADDR-1:0]];
  end

  assign r_data = ~out_data_n;

endmodule
