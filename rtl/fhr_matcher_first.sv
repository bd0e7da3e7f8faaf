// Lowest set bit finder

module fhr_matcher_first #(
  parameter int WIDTH = 192,
  parameter int GROUP_BITS = 4,
  parameter int INDEX_BITS = 8
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int GROUP = 1 << GROUP_BITS;
  localparam int GROUPS = WIDTH / GROUP;
  localparam int UPPER_BITS = INDEX_BITS - GROUP_BITS;

  logic [GROUPS-1:0]     group_any;
  logic [GROUPS-1:0]     group_first;
  logic [UPPER_BITS-1:0] group_index;
  logic [GROUP-1:0]      members;
  logic [GROUP_BITS-1:0] member_index;

  // lowest group with a request
  always_comb begin
    logic seen;
    seen = 1'b0;
    group_index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |request[group*GROUP +: GROUP];
      group_first[group] = group_any[group] && !seen;
      seen = seen | group_any[group];
      if (group_first[group]) begin
        group_index = group_index | UPPER_BITS'(group);
      end
    end
    found = seen;
  end

  // lowest request within that group
  always_comb begin
    logic seen;
    members = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_first[group]) begin
        members = members | request[group*GROUP +: GROUP];
      end
    end
    seen = 1'b0;
    member_index = '0;
    for (int member = 0; member < GROUP; member++) begin
      if (members[member] && !seen) begin
        member_index = member_index | GROUP_BITS'(member);
      end
      seen = seen | members[member];
    end
  end

  assign index = {group_index, member_index};

endmodule
