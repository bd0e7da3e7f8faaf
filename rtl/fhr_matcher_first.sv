// Lowest set bit finder

module fhr_matcher_first #(
  parameter int WIDTH = 192,
  parameter int INDEX_BITS = 8
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index,
  output logic                  found_second,
  output logic [INDEX_BITS-1:0] index_second
);

  localparam int SPAN = 1 << INDEX_BITS;

  logic [SPAN-1:0]                 any;
  logic [SPAN-1:0]                 two;
  logic [SPAN-1:0][INDEX_BITS-1:0] low;
  logic [SPAN-1:0][INDEX_BITS-1:0] next;

  // binary tree folded in place, the lower half wins at every node
  always_comb begin
    logic [INDEX_BITS-1:0] upper;
    any = SPAN'(request);
    two = '0;
    low = '0;
    next = '0;
    for (int level = 1; level <= INDEX_BITS; level++) begin
      upper = INDEX_BITS'(1) << (level - 1);
      for (int node = 0; node < (SPAN >> level); node++) begin
        if (two[2*node]) begin
          next[node] = next[2*node];
        end else if (any[2*node]) begin
          next[node] = low[2*node+1] | upper;
        end else begin
          next[node] = next[2*node+1] | upper;
        end
        if (any[2*node]) begin
          low[node] = low[2*node];
        end else begin
          low[node] = low[2*node+1] | upper;
        end
        two[node] = two[2*node] | two[2*node+1] | (any[2*node] & any[2*node+1]);
        any[node] = any[2*node] | any[2*node+1];
      end
    end
    found = any[0];
    index = low[0];
    found_second = two[0];
    index_second = next[0];
  end

endmodule
