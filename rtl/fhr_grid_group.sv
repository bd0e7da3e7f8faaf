// Grid write group

module fhr_grid_group
  import fhr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [LANES-1:0] request,
  input  grid_wr_t         lane_word [LANES],
  input  logic [1:0]       lane_macro [LANES],
  output logic [LANES-1:0] pick,
  output logic             next_valid,
  output logic [1:0]       next_macro,
  output logic             write_valid,
  output logic [1:0]       write_macro,
  output logic [7:0]       write_tile,
  input  logic             read_enable,
  input  logic [1:0]       read_macro,
  input  logic [7:0]       read_row,
  output logic [127:0]     read_data
);

  logic [LANES-1:0] grant;
  grid_wr_t         selected;
  logic [127:0]     write_data;
  logic [7:0]       write_row;

  // grant one lane, registered
  fhr_grid_arbiter #(
    .LANES(LANES)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (request),
    .pick    (pick),
    .grant   (grant)
  );

  // select the granted word
  always_comb begin
    selected = '0;
    for (int l = 0; l < LANES; l++) begin
      selected = selected | (lane_word[l] & {$bits(grid_wr_t){grant[l]}});
    end
  end

  // Macro that the port register writes next cycle. A granted lane still holds its
  // word, so its macro bits registered a cycle ago keep the lane wires off this path.
  always_comb begin
    next_macro = '0;
    for (int l = 0; l < LANES; l++) begin
      next_macro = next_macro | (lane_macro[l] & {2{grant[l]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= request != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= grant != '0;
    end
  end

  // The port register is held inverted, because the library's flops have an
  // inverted output only and the macro then needs no inverter.
  grid_wr_t port_n;

  always_ff @(posedge clk) begin
    port_n <= ~selected;
  end

  assign write_data = ~port_n.data;
  assign write_macro = ~port_n.addr.macro;
  assign write_row = ~port_n.addr.row;
  assign write_tile = ~port_n.tile;

  // share each macro port, write first
  logic [3:0]        macro_write;
  logic [3:0]        macro_read;
  logic [3:0][127:0] macro_data;

  for (genvar m = 0; m < GROUP_MACROS; m++) begin : g_macro
    assign macro_write[m] = write_valid && write_macro == 2'(m);
    assign macro_read[m] = read_enable && read_macro == 2'(m);

    fhr_sram_256x128 u_sram (
      .clk    (clk),
      .enable (macro_write[m] || macro_read[m]),
      .write  (macro_write[m]),
      .addr   (macro_write[m] ? write_row : read_row),
      .wdata  (write_data),
      .rdata  (macro_data[m])
    );
  end

  // register read data beside the macros
  logic       read_pending;
  logic [3:0] read_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_select <= macro_read;
  end

  // load the read register behind a clock gate
  logic read_clock;

  fhr_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(1'b0),
    .gclk       (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= ({128{read_select[0]}} & macro_data[0])
               | ({128{read_select[1]}} & macro_data[1])
               | ({128{read_select[2]}} & macro_data[2])
               | ({128{read_select[3]}} & macro_data[3]);
  end

endmodule
