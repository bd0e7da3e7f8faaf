// Recently freed tile keys

module fhr_matcher_freed #(
  parameter int ENTRIES = 32,
  parameter int KEY_BITS = 19,
  parameter int PORTS = 2
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           strobe,
  input  logic [5:0]                     age_limit,
  input  logic [PORTS-1:0]               insert,
  input  logic [PORTS-1:0][KEY_BITS-1:0] insert_key,
  input  logic [KEY_BITS-1:0]            lookup_key,
  output logic                           hit
);

  logic [ENTRIES-1:0]               valid;
  logic [ENTRIES-1:0][5:0]          age;
  logic [ENTRIES-1:0][KEY_BITS-1:0] key;
  logic [ENTRIES-1:0]               head;
  logic [ENTRIES-1:0]               head_next;
  logic [PORTS-1:0][ENTRIES-1:0]    write;

  // write positions, a one-hot pointer to the oldest entry
  always_comb begin
    logic [ENTRIES-1:0] position;
    position = head;
    write = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (insert[port]) begin
        write[port] = position;
        position = {position[ENTRIES-2:0], position[ENTRIES-1]};
      end
    end
    head_next = position;
  end

  // valid bits, head and ageing
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      head <= ENTRIES'(1);
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (strobe && valid[entry] && age[entry] >= age_limit) begin
          valid[entry] <= 1'b0;
        end
        for (int port = 0; port < PORTS; port++) begin
          if (write[port][entry]) begin
            valid[entry] <= 1'b1;
          end
        end
      end
      head <= head_next;
    end
  end

  // keys and ages
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (strobe && valid[entry]) begin
        age[entry] <= age[entry] + 1'b1;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (write[port][entry]) begin
          age[entry] <= '0;
          key[entry] <= insert_key[port];
        end
      end
    end
  end

  // compare every entry
  always_comb begin
    hit = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      hit = hit | (valid[entry] && key[entry] == lookup_key);
    end
  end

endmodule
