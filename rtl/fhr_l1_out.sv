// L1 output port

module fhr_l1_out
  import fhr_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core,
  input  logic                clk_l1,
  input  logic                rst_l1,
  input  logic                x_run_core,
  input  logic                x_clear_core,
  input  logic                x_run_l1,
  input  logic                x_clear_l1,
  input  logic                wr_valid,
  input  logic [127:0]        wr_data,
  input  logic                wr_last,
  output logic [5:0]          wr_free,
  input  logic                tag_valid,
  input  logic [TAG_BITS-1:0] tag,
  output logic                tag_ready,
  output logic                tile_done,
  output logic [127:0]        l1_tdata,
  output logic [TAG_BITS-1:0] l1_tuser,
  output logic                l1_tlast,
  output logic                l1_tvalid,
  input  logic                l1_tready
);

  function automatic logic [5:0] to_gray6(logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray6(logic [5:0] gray);
    logic [5:0] value;
    value[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic [2:0] to_gray3(logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray3(logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // Pointers and their copies clear only with the crossing. A domain reset comes
  // ahead of the stop on the other side, and a pointer cleared that early would look
  // like a burst of pops or pushes there. The crossing clears on every reset.
  logic core_clear;
  logic l1_clear;
  logic l1_stop;

  assign core_clear = x_clear_core;
  assign l1_clear = x_clear_l1;
  assign l1_stop = rst_l1 || x_clear_l1;

  // Register the word beside the macros, because the drain's register is far from
  // the east edge. A word held here when the crossing stops is dropped, and the drain
  // sends its tile again.
  logic         held_valid;
  logic [127:0] held_data;
  logic         held_last;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= wr_valid && x_run_core;
    end
  end

  always_ff @(posedge clk_core) begin
    if (wr_valid) begin
      held_data <= wr_data;
      held_last <= wr_last;
    end
  end

  // write the data FIFO
  logic       push;
  logic [5:0] write_count;
  logic [5:0] write_gray;
  logic [5:0] read_gray_synced;
  logic [5:0] read_gray_core;
  logic [5:0] read_count_core;
  logic [5:0] used;

  assign push = held_valid && x_run_core;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_count <= write_count + 6'd1;
      write_gray <= to_gray6(write_count + 6'd1);
    end
  end

  fhr_sync #(
    .WIDTH(6)
  ) u_read_sync (
    .clk (clk_core),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      read_gray_core <= '0;
    end else begin
      read_gray_core <= read_gray_synced;
    end
  end

  assign read_count_core = from_gray6(read_gray_core);
  assign used = write_count - read_count_core;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      wr_free <= '0;
    end else begin
      wr_free <= 6'd32 - used;
    end
  end

  // store data and tlast in three macros
  logic [137:0] write_word;
  logic [137:0] read_word;
  logic         read_enable;
  logic [5:0]   read_count;
  logic [5:0]   read_gray;

  assign write_word = {9'd0, held_last, held_data};

  for (genvar m = 0; m < 3; m++) begin : g_macro
    fhr_regfile_32x46 u_regfile (
      .wclk  (clk_core),
      .write (push),
      .waddr (write_count[4:0]),
      .wdata (write_word[46 * m +: 46]),
      .rclk  (clk_l1),
      .read  (read_enable),
      .raddr (read_count[4:0]),
      .rdata (read_word[46 * m +: 46])
    );
  end

  // write the tag FIFO
  logic [3:0][TAG_BITS-1:0] tag_store;
  logic [2:0]               tag_write_count;
  logic [2:0]               tag_write_gray;
  logic [2:0]               tag_read_gray;
  logic [2:0]               tag_read_gray_synced;
  logic [2:0]               tag_read_gray_core;
  logic [2:0]               tag_read_count_core;
  logic [2:0]               tag_done_count;
  logic                     tag_full;

  assign tag_read_count_core = from_gray3(tag_read_gray_core);
  assign tag_full = (tag_write_count ^ tag_read_count_core) == 3'b100;
  assign tag_ready = x_run_core && !tag_full;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      tag_write_count <= '0;
      tag_write_gray <= '0;
    end else if (tag_valid && tag_ready) begin
      tag_write_count <= tag_write_count + 3'd1;
      tag_write_gray <= to_gray3(tag_write_count + 3'd1);
    end
  end

  // write each tag row behind a clock gate of its own
  for (genvar row = 0; row < 4; row++) begin : g_tag
    logic                tag_clock;
    logic [TAG_BITS-1:0] tag_row;

    fhr_clock_gate u_tag_gate (
      .clk        (clk_core),
      .enable     (tag_valid && tag_ready && tag_write_count[1:0] == 2'(row)),
      .test_enable(1'b0),
      .gclk       (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      tag_row <= tag;
    end

    assign tag_store[row] = tag_row;
  end

  fhr_sync #(
    .WIDTH(3)
  ) u_tag_read_sync (
    .clk (clk_core),
    .d   (tag_read_gray),
    .q   (tag_read_gray_synced)
  );

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      tag_read_gray_core <= '0;
    end else begin
      tag_read_gray_core <= tag_read_gray_synced;
    end
  end

  // One pulse per popped tag. Pops seen while the crossing is stopped still count,
  // so that a tile whose last beat left before the stop is not sent twice.
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      tag_done_count <= '0;
      tile_done <= 1'b0;
    end else if (tag_done_count != tag_read_count_core) begin
      tag_done_count <= tag_done_count + 3'd1;
      tile_done <= 1'b1;
    end else begin
      tile_done <= 1'b0;
    end
  end

  // synchronize the core pointers
  logic [5:0] write_gray_synced;
  logic [5:0] write_gray_l1;
  logic [2:0] tag_write_gray_synced;
  logic [2:0] tag_write_gray_l1;

  fhr_sync #(
    .WIDTH(6)
  ) u_write_sync (
    .clk (clk_l1),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  fhr_sync #(
    .WIDTH(3)
  ) u_tag_write_sync (
    .clk (clk_l1),
    .d   (tag_write_gray),
    .q   (tag_write_gray_synced)
  );

  always_ff @(posedge clk_l1) begin
    if (l1_clear) begin
      write_gray_l1 <= '0;
      tag_write_gray_l1 <= '0;
    end else begin
      write_gray_l1 <= write_gray_synced;
      tag_write_gray_l1 <= tag_write_gray_synced;
    end
  end

  // read through the macro register and the port register
  logic         macro_valid;
  logic         port_valid;
  logic         move;
  logic         pop;
  logic         tag_present;
  logic [2:0]   tag_read_count;

  assign tag_present = tag_read_gray != tag_write_gray_l1;
  assign l1_tvalid = port_valid && x_run_l1 && tag_present;
  assign pop = l1_tvalid && l1_tready;
  assign move = macro_valid && (!port_valid || pop);
  assign read_enable = x_run_l1 && read_gray != write_gray_l1 && (!macro_valid || move);

  always_ff @(posedge clk_l1) begin
    if (l1_clear) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_count <= read_count + 6'd1;
      read_gray <= to_gray6(read_count + 6'd1);
    end
  end

  always_ff @(posedge clk_l1) begin
    if (l1_stop) begin
      macro_valid <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      macro_valid <= read_enable || (macro_valid && !move);
      port_valid <= move || (port_valid && !pop);
    end
  end

  always_ff @(posedge clk_l1) begin
    if (move) begin
      l1_tdata <= read_word[127:0];
    end
  end

  always_ff @(posedge clk_l1) begin
    if (l1_stop) begin
      l1_tlast <= 1'b0;
    end else if (move) begin
      l1_tlast <= read_word[128];
    end
  end

  // pop the tag with the last beat
  always_ff @(posedge clk_l1) begin
    if (l1_clear) begin
      tag_read_count <= '0;
      tag_read_gray <= '0;
    end else if (pop && l1_tlast) begin
      tag_read_count <= tag_read_count + 3'd1;
      tag_read_gray <= to_gray3(tag_read_count + 3'd1);
    end
  end

  assign l1_tuser = tag_store[tag_read_count[1:0]];

  // the drain never writes past the free count
  always_ff @(posedge clk_core) begin
    if (!rst_core && !core_clear) begin
      assert (!push || used != 6'd32) else $error("L1 FIFO written while full");
    end
  end

endmodule
