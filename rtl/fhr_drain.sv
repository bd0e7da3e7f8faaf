// Tile drain

module fhr_drain
  import fhr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               l1_run,
  input  logic                               q_valid,
  input  drain_tile_t                        q_tile,
  output logic                               q_ready,
  output logic [L1_PORTS-1:0]                free_valid,
  output logic [L1_PORTS-1:0][7:0]           free_tile,
  output logic [L1_PORTS-1:0]                rd_valid,
  output grid_addr_t                         rd_addr [L1_PORTS],
  input  logic [L1_PORTS-1:0]                rd_grant,
  input  logic [L1_PORTS-1:0]                rd_data_valid,
  input  logic [L1_PORTS-1:0][127:0]         rd_data,
  output logic [L1_PORTS-1:0]                out_valid,
  output logic [L1_PORTS-1:0][127:0]         out_data,
  output logic [L1_PORTS-1:0]                out_last,
  input  logic [L1_PORTS-1:0][5:0]           out_free,
  output logic [L1_PORTS-1:0]                tag_valid,
  output logic [L1_PORTS-1:0][TAG_BITS-1:0]  tag,
  input  logic [L1_PORTS-1:0]                tag_ready,
  input  logic [L1_PORTS-1:0]                tile_done
);

  logic [L1_PORTS-1:0] can_take;
  logic [L1_PORTS-1:0] take;

  // give the queued tile to an idle port, port 0 first
  assign q_ready = |can_take;
  assign take[0] = q_valid && can_take[0];
  assign take[1] = q_valid && !can_take[0] && can_take[1];

  for (genvar p = 0; p < L1_PORTS; p++) begin : g_port
    fhr_drain_port u_port (
      .clk           (clk),
      .rst           (rst),
      .run           (l1_run),
      .can_take      (can_take[p]),
      .take          (take[p]),
      .q_tile        (q_tile),
      .free_valid    (free_valid[p]),
      .free_tile     (free_tile[p]),
      .rd_valid      (rd_valid[p]),
      .rd_addr       (rd_addr[p]),
      .rd_grant      (rd_grant[p]),
      .rd_data_valid (rd_data_valid[p]),
      .rd_data       (rd_data[p]),
      .out_valid     (out_valid[p]),
      .out_data      (out_data[p]),
      .out_last      (out_last[p]),
      .out_free      (out_free[p]),
      .tag_valid     (tag_valid[p]),
      .tag           (tag[p]),
      .tag_ready     (tag_ready[p]),
      .tile_done     (tile_done[p])
    );
  end

endmodule
