// Lowest set bit finder

module fhr_matcher_first #(
  parameter int WIDTH = 192,
  parameter int GROUP_BITS = 4,
  parameter int INDEX_BITS = 8,
  parameter bit REGISTERED = 1'b0
) (
  input  logic                  clk,
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int GROUP = 1 << GROUP_BITS;
  localparam int GROUPS = WIDTH / GROUP;
  localparam int UPPER_BITS = INDEX_BITS - GROUP_BITS;

  logic [GROUPS-1:0]                 group_any;
  logic [GROUPS-1:0][GROUP_BITS-1:0] group_member;
  logic [GROUPS-1:0]                 group_any_used;
  logic [GROUPS-1:0][GROUP_BITS-1:0] group_member_used;

  function automatic logic [GROUP_BITS-1:0] lowest(input logic [GROUP-1:0] members);
    lowest = '0;
    for (int member = GROUP - 1; member >= 0; member--) begin
      if (members[member]) begin
        lowest = GROUP_BITS'(member);
      end
    end
  endfunction

  // lowest request within every group
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |request[group*GROUP +: GROUP];
      group_member[group] = lowest(request[group*GROUP +: GROUP]);
    end
  end

  // optionally register the groups' results
  if (REGISTERED) begin : g_registered
    always_ff @(posedge clk) begin
      group_any_used <= group_any;
      group_member_used <= group_member;
    end
  end else begin : g_direct
    assign group_any_used = group_any;
    assign group_member_used = group_member;
  end

  // lowest group with a request
  always_comb begin
    logic                  seen;
    logic [UPPER_BITS-1:0] group_index;
    logic [GROUP_BITS-1:0] member_index;
    seen = 1'b0;
    group_index = '0;
    member_index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_any_used[group] && !seen) begin
        group_index = group_index | UPPER_BITS'(group);
        member_index = member_index | group_member_used[group];
      end
      seen = seen | group_any_used[group];
    end
    found = seen;
    index = {group_index, member_index};
  end

endmodule
