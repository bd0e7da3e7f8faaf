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
  logic          u_push;
  uplane_word_t  u_word;
  logic [4:0]    u_free;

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
    .u_free        (u_free),
    .u_push        (u_push),
    .u_word        (u_word)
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

  fhr_async_fifo #(
    .WIDTH ($bits(uplane_word_t)),
    .DEPTH (16)
  ) u_uplane_fifo (
    .wclk    (clk_mac),
    .wrst    (rst_mac),
    .w_run   (x_run_mac),
    .w_clear (x_clear_mac),
    .w_push  (u_push),
    .w_data  (u_word),
    .w_free  (u_free),
    .rclk    (clk_core),
    .rrst    (rst_core),
    .r_run   (x_run_core),
    .r_clear (x_clear_core),
    .r_valid (uplane_valid),
    .r_data  (uplane_word),
    .r_ready (uplane_ready)
  );

endmodule
