// Link ingress

module fhr_ingress
  import fhr_pkg::*;
(
  input  logic          clk_mac,
  input  logic          rst_mac,
  input  logic          rst_core_mac,
  input  logic          clk_core,
  input  logic          rst_core,
  input  logic          x_run_mac,
  input  logic          x_clear_mac,
  input  logic          x_run_core,
  input  logic          x_clear_core,

  // link
  input  logic [63:0]   rx_tdata,
  input  logic [7:0]    rx_tkeep,
  input  logic          rx_tlast,
  input  logic          rx_tvalid,
  output logic          rx_tready,

  // core side
  output logic          cplane_valid,
  output cplane_entry_t cplane_entry,
  input  logic          cplane_ready,
  output logic          uplane_valid,
  output uplane_word_t  uplane_word,
  input  logic          uplane_ready
);

  // frame headers
  logic          frame_start;
  logic          frame_drop;
  logic          frame_cplane;
  logic          frame_offset6;
  logic [15:0]   eaxc_id;
  logic [3:0]    slot_tag;
  logic [3:0]    symbol;
  logic [7:0]    section_count;
  logic [7:0]    comp_hdr;
  logic          word_write;
  logic          word_last;
  logic [3:0]    word_count;
  logic          walk_busy;
  logic          walk_pending;
  logic          ring_room;

  fhr_ingress_frame u_frame (
    .clk           (clk_mac),
    .rst           (rst_mac),
    .rst_core      (rst_core_mac),
    .run           (x_run_mac),
    .rx_tdata      (rx_tdata),
    .rx_tkeep      (rx_tkeep),
    .rx_tlast      (rx_tlast),
    .rx_tvalid     (rx_tvalid),
    .rx_tready     (rx_tready),
    .walk_busy     (walk_busy),
    .walk_pending  (walk_pending),
    .ring_room     (ring_room),
    .frame_start   (frame_start),
    .frame_drop    (frame_drop),
    .frame_cplane  (frame_cplane),
    .frame_offset6 (frame_offset6),
    .eaxc_id       (eaxc_id),
    .slot_tag      (slot_tag),
    .symbol        (symbol),
    .section_count (section_count),
    .comp_hdr      (comp_hdr),
    .word_write    (word_write),
    .word_last     (word_last),
    .word_count    (word_count)
  );

  // sections
  logic          c_push;
  cplane_entry_t c_entry;
  logic [3:0]    c_free;
  logic          u_room;
  logic          u_room_second;
  logic          u_push;
  uplane_word_t  u_word;
  logic          u_push_second;
  uplane_word_t  u_word_second;

  fhr_ingress_align u_align (
    .clk           (clk_mac),
    .rst           (rst_mac),
    .run           (x_run_mac),
    .frame_start   (frame_start),
    .frame_drop    (frame_drop),
    .frame_cplane  (frame_cplane),
    .frame_offset6 (frame_offset6),
    .eaxc_id       (eaxc_id),
    .slot_tag      (slot_tag),
    .symbol        (symbol),
    .section_count (section_count),
    .comp_hdr      (comp_hdr),
    .word_write    (word_write),
    .word_last     (word_last),
    .word_count    (word_count),
    .word_data     (rx_tdata),
    .walk_busy     (walk_busy),
    .walk_pending  (walk_pending),
    .ring_room     (ring_room),
    .c_free        (c_free),
    .c_push        (c_push),
    .c_entry       (c_entry),
    .u_room        (u_room),
    .u_room_second (u_room_second),
    .u_push        (u_push),
    .u_word        (u_word),
    .u_push_second (u_push_second),
    .u_word_second (u_word_second)
  );

  // crossings
  fhr_async_fifo #(
    .WIDTH ($bits(cplane_entry_t)),
    .DEPTH (8)
  ) u_cplane_fifo (
    .wclk    (clk_mac),
    .wrst    (rst_mac),
    .w_run   (x_run_mac),
    .w_clear (x_clear_mac),
    .w_push  (c_push),
    .w_data  (c_entry),
    .w_free  (c_free),
    .rclk    (clk_core),
    .rrst    (rst_core),
    .r_run   (x_run_core),
    .r_clear (x_clear_core),
    .r_valid (cplane_valid),
    .r_data  (cplane_entry),
    .r_ready (cplane_ready)
  );

  // The U-plane entries alternate between two FIFOs, so that the walker can
  // write two in one cycle and the core reads them back in order. A pair is
  // written only on the even turn, which keeps the even FIFO's data off a
  // multiplexer. Each turn bit clears with the pointers on its own side.
  logic         write_turn;
  logic         read_turn;
  logic [3:0]   even_free;
  logic [3:0]   odd_free;
  logic         even_valid;
  logic         odd_valid;
  uplane_word_t even_word;
  uplane_word_t odd_word;

  assign u_room = (write_turn ? odd_free : even_free) != 4'd0;
  assign u_room_second = !write_turn && (odd_free != 4'd0);

  always_ff @(posedge clk_mac) begin
    if (rst_mac || x_clear_mac) begin
      write_turn <= 1'b0;
    end else if (u_push && !u_push_second) begin
      write_turn <= !write_turn;
    end
  end

  fhr_async_fifo #(
    .WIDTH ($bits(uplane_word_t)),
    .DEPTH (8)
  ) u_uplane_fifo_even (
    .wclk    (clk_mac),
    .wrst    (rst_mac),
    .w_run   (x_run_mac),
    .w_clear (x_clear_mac),
    .w_push  (u_push && !write_turn),
    .w_data  (u_word),
    .w_free  (even_free),
    .rclk    (clk_core),
    .rrst    (rst_core),
    .r_run   (x_run_core),
    .r_clear (x_clear_core),
    .r_valid (even_valid),
    .r_data  (even_word),
    .r_ready (uplane_ready && !read_turn)
  );

  fhr_async_fifo #(
    .WIDTH ($bits(uplane_word_t)),
    .DEPTH (8)
  ) u_uplane_fifo_odd (
    .wclk    (clk_mac),
    .wrst    (rst_mac),
    .w_run   (x_run_mac),
    .w_clear (x_clear_mac),
    .w_push  (write_turn ? u_push : u_push_second),
    .w_data  (write_turn ? u_word : u_word_second),
    .w_free  (odd_free),
    .rclk    (clk_core),
    .rrst    (rst_core),
    .r_run   (x_run_core),
    .r_clear (x_clear_core),
    .r_valid (odd_valid),
    .r_data  (odd_word),
    .r_ready (uplane_ready && read_turn)
  );

  assign uplane_valid = read_turn ? odd_valid : even_valid;
  assign uplane_word = read_turn ? odd_word : even_word;

  always_ff @(posedge clk_core) begin
    if (rst_core || x_clear_core) begin
      read_turn <= 1'b0;
    end else if (uplane_valid && uplane_ready) begin
      read_turn <= !read_turn;
    end
  end

endmodule
