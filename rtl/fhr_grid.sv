// Grid and write crossbar

module fhr_grid
  import fhr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [LANES-1:0]            wr_valid,
  input  grid_wr_t                    wr [LANES],
  output logic [LANES-1:0]            wr_grant,
  output logic [GROUPS-1:0]           ack_valid,
  output logic [GROUPS-1:0][7:0]      ack_tile,
  input  logic [L1_PORTS-1:0]         rd_valid,
  input  grid_addr_t                  rd_addr [L1_PORTS],
  output logic [L1_PORTS-1:0]         rd_grant,
  output logic [L1_PORTS-1:0]         rd_data_valid,
  output logic [L1_PORTS-1:0][127:0]  rd_data
);

  logic [GROUPS-1:0][LANES-1:0] request;
  logic [GROUPS-1:0][LANES-1:0] pick;
  logic [GROUPS-1:0]            write_valid;
  logic [GROUPS-1:0][1:0]       write_macro;
  logic [GROUPS-1:0]            read_enable;
  logic [GROUPS-1:0][1:0]       read_macro;
  logic [GROUPS-1:0][7:0]       read_row;
  logic [GROUPS-1:0][127:0]     read_data;

  // A lane keeps wr_valid up in the cycle of its registered grant, so that cycle's
  // request is masked to avoid a second grant of the same word.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < LANES; l++) begin
        request[g][l] = wr_valid[l] && !wr_grant[l] && wr[l].addr.group == 4'(g);
      end
    end
  end

  // register the lane grants
  logic [LANES-1:0] lane_pick;

  always_comb begin
    lane_pick = '0;
    for (int g = 0; g < GROUPS; g++) begin
      lane_pick = lane_pick | pick[g];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_grant <= '0;
    end else begin
      wr_grant <= lane_pick;
    end
  end

  // Read grants. The macro is read in the cycle after the grant from a request
  // register, so a grant is refused when the port register writes that macro then.
  // Port 1 yields a group that port 0 asks for, granted or not, to keep the grant shallow.
  logic [GROUPS-1:0]                    next_valid;
  logic [GROUPS-1:0][1:0]               next_macro;
  logic [GROUPS*GROUP_MACROS-1:0]       busy;
  logic [L1_PORTS-1:0]                  write_hit;
  logic [L1_PORTS-1:0]                  request_valid;
  grid_addr_t                           request_addr [L1_PORTS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int m = 0; m < GROUP_MACROS; m++) begin
        busy[GROUP_MACROS * g + m] = next_valid[g] && next_macro[g] == 2'(m);
      end
    end
    for (int p = 0; p < L1_PORTS; p++) begin
      write_hit[p] = rd_addr[p].group < 4'(GROUPS) && busy[{rd_addr[p].group, rd_addr[p].macro}];
    end
    rd_grant[0] = rd_valid[0] && !write_hit[0];
    rd_grant[1] = rd_valid[1] && !write_hit[1]
                  && !(rd_valid[0] && rd_addr[0].group == rd_addr[1].group);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
    end else begin
      request_valid <= rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < L1_PORTS; p++) begin
      request_addr[p] <= rd_addr[p];
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      read_enable[g] = 1'b0;
      read_macro[g] = request_addr[0].macro;
      read_row[g] = request_addr[0].row;
      if (request_valid[1] && request_addr[1].group == 4'(g)) begin
        read_enable[g] = 1'b1;
        read_macro[g] = request_addr[1].macro;
        read_row[g] = request_addr[1].row;
      end
      if (request_valid[0] && request_addr[0].group == 4'(g)) begin
        read_enable[g] = 1'b1;
      end
    end
  end

  // register the lane macros
  logic [1:0] lane_macro [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_macro[l] <= wr[l].addr.macro;
    end
  end

  // build the write groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    fhr_grid_group #(
      .LANES(LANES)
    ) u_group (
      .clk         (clk),
      .rst         (rst),
      .request     (request[g]),
      .lane_word   (wr),
      .lane_macro  (lane_macro),
      .pick        (pick[g]),
      .next_valid  (next_valid[g]),
      .next_macro  (next_macro[g]),
      .write_valid (write_valid[g]),
      .write_macro (write_macro[g]),
      .write_tile  (ack_tile[g]),
      .read_enable (read_enable[g]),
      .read_macro  (read_macro[g]),
      .read_row    (read_row[g]),
      .read_data   (read_data[g])
    );
  end

  // acknowledge in the cycle of the macro write
  assign ack_valid = write_valid;

  // return read data three cycles after the grant
  logic [L1_PORTS-1:0]      read_held;
  logic [L1_PORTS-1:0][3:0] read_group_held;
  logic [L1_PORTS-1:0][3:0] read_group_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_held <= '0;
      rd_data_valid <= '0;
    end else begin
      read_held <= request_valid;
      rd_data_valid <= read_held;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < L1_PORTS; p++) begin
      read_group_held[p] <= request_addr[p].group;
      read_group_out[p] <= read_group_held[p];
    end
  end

  always_comb begin
    for (int p = 0; p < L1_PORTS; p++) begin
      rd_data[p] = read_data[read_group_out[p]];
    end
  end

endmodule
