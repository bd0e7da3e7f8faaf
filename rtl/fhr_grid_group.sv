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

  // Each half of the column has its own grant, word select and port register, because
  // one port register loading macros on both sides of the band leaves wires too long for
  // the cycle. The half grants differ, which also keeps synthesis from merging the copies.
  typedef struct packed {
    logic [127:0] data;
    logic [7:0]   row;
    logic         macro;
  } half_port_t;

  localparam int SLICES = 4;
  localparam int SLICE_BITS = 128 / SLICES;

  logic [1:0][SLICES-1:0][LANES-1:0] half_grant;
  logic [1:0]                        half_load;
  logic [1:0]                        half_valid;
  logic [1:0]                        half_clock;
  half_port_t [1:0]                  half_selected;
  half_port_t [1:0]                  port;

  // Split the grant by the half of the granted macro. Each 32-bit slice of the word has
  // its own copy of the grant, because one copy fanned out to the whole port register
  // took most of the cycle in buffers.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        if (rst) begin
          half_grant[0][s][l] <= 1'b0;
          half_grant[1][s][l] <= 1'b0;
        end else begin
          half_grant[0][s][l] <= pick[l] && !lane_word[l].addr.macro[1];
          half_grant[1][s][l] <= pick[l] && lane_word[l].addr.macro[1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= '0;
    end else begin
      half_valid <= half_load;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_load[h] = half_grant[h][0] != '0;

    // select the granted word for this half, the address with the first slice
    always_comb begin
      half_selected[h] = '0;
      for (int l = 0; l < LANES; l++) begin
        for (int s = 0; s < SLICES; s++) begin
          half_selected[h].data[SLICE_BITS*s +: SLICE_BITS] =
            half_selected[h].data[SLICE_BITS*s +: SLICE_BITS]
            | (lane_word[l].data[SLICE_BITS*s +: SLICE_BITS] & {SLICE_BITS{half_grant[h][s][l]}});
        end
        half_selected[h].row = half_selected[h].row
                               | (lane_word[l].addr.row & {8{half_grant[h][0][l]}});
        half_selected[h].macro = half_selected[h].macro
                                 | (lane_word[l].addr.macro[0] && half_grant[h][0][l]);
      end
    end

    fhr_clock_gate u_port_gate (
      .clk        (clk),
      .enable     (half_load[h]),
      .test_enable(1'b0),
      .gclk       (half_clock[h])
    );

    // The port register is held inverted, because the library's flops have an
    // inverted output only and the macro then needs no inverter.
    half_port_t port_n;

    always_ff @(posedge half_clock[h]) begin
      port_n <= ~half_selected[h];
    end

    assign port[h] = ~port_n;
  end

  // hold the granted tile for the acknowledge
  logic [7:0] selected_tile;
  logic [7:0] tile_n;

  always_comb begin
    selected_tile = '0;
    for (int l = 0; l < LANES; l++) begin
      selected_tile = selected_tile | (lane_word[l].tile & {8{grant[l]}});
    end
  end

  always_ff @(posedge clk) begin
    tile_n <= ~selected_tile;
  end

  assign write_tile = ~tile_n;
  assign write_macro = {half_valid[1], half_valid[1] ? port[1].macro : port[0].macro};

  // share each macro port, write first
  logic [3:0]        macro_write;
  logic [3:0]        macro_read;
  logic [3:0][127:0] macro_data;

  for (genvar m = 0; m < GROUP_MACROS; m++) begin : g_macro
    localparam int HALF = m / 2;

    assign macro_write[m] = half_valid[HALF] && port[HALF].macro == 1'(m % 2);
    assign macro_read[m] = read_enable && read_macro == 2'(m);

    fhr_sram_256x128 u_sram (
      .clk    (clk),
      .enable (macro_write[m] || macro_read[m]),
      .write  (macro_write[m]),
      .addr   (macro_write[m] ? port[HALF].row : read_row),
      .wdata  (port[HALF].data),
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

  // Each half has its own read register beside its macros, because one register reading
  // both sides of the band left the macro output with too long a wire. Both load at every
  // read of the group and the half not read loads zero, so the word needs no select.
  logic              read_clock;
  logic [1:0][127:0] half_read;

  fhr_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(1'b0),
    .gclk       (read_clock)
  );

  for (genvar h = 0; h < 2; h++) begin : g_read
    always_ff @(posedge read_clock) begin
      half_read[h] <= ({128{read_select[2*h]}} & macro_data[2*h])
                    | ({128{read_select[2*h+1]}} & macro_data[2*h+1]);
    end
  end

  assign read_data = half_read[0] | half_read[1];

endmodule
