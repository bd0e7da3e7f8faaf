// Link frame header parser

module fhr_ingress_frame
  import fhr_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_core,
  input  logic          run,

  // link beats
  input  logic [63:0]   rx_tdata,
  input  logic [7:0]    rx_tkeep,
  input  logic          rx_tlast,
  input  logic          rx_tvalid,
  output logic          rx_tready,

  // section walker state
  input  logic          walk_busy,
  input  logic          walk_pending,
  input  logic          ring_room,

  // frame verdict, one per frame
  output logic          frame_start,
  output logic          frame_drop,
  output logic          frame_cplane,
  output logic          frame_offset6,

  // header fields, held while the walker is busy
  output logic [15:0]   eaxc_id,
  output logic [3:0]    slot_tag,
  output logic [3:0]    symbol,
  output logic [7:0]    section_count,
  output logic [7:0]    comp_hdr,

  // section words toward the ring
  output logic          word_write,
  output logic          word_last,
  output logic [3:0]    word_count
);

  function automatic logic [7:0] byte_of(input logic [63:0] word, input int index);
    return word[8*index +: 8];
  endfunction

  // frame position
  logic [2:0] index;
  logic       in_frame;
  logic       skip;
  logic       discard;
  logic       accept;
  logic       take;
  logic [3:0] keep_count;

  always_comb begin
    keep_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (rx_tkeep[i]) begin
        keep_count = 4'(i + 1);
      end
    end
  end

  // header flags and fields
  logic       vlan;
  logic       ether_ok;
  logic       msg_seen;
  logic       ecpri_ok;
  logic       msg_user;
  logic       msg_control;
  logic       symbol_ok;
  logic       type_ok;

  // the same, with this beat's bytes applied
  logic       vlan_now;
  logic       ether_ok_now;
  logic       msg_seen_now;
  logic       ecpri_ok_now;
  logic       msg_user_now;
  logic       msg_control_now;
  logic       symbol_ok_now;
  logic       type_ok_now;
  logic [15:0] eaxc_now;
  logic [3:0]  slot_tag_now;
  logic [3:0]  symbol_now;
  logic [7:0]  count_now;
  logic [7:0]  comp_now;

  always_comb begin
    vlan_now = vlan;
    ether_ok_now = ether_ok;
    msg_seen_now = msg_seen;
    ecpri_ok_now = ecpri_ok;
    msg_user_now = msg_user;
    msg_control_now = msg_control;
    symbol_ok_now = symbol_ok;
    type_ok_now = type_ok;
    eaxc_now = eaxc_id;
    slot_tag_now = slot_tag;
    symbol_now = symbol;
    count_now = section_count;
    comp_now = comp_hdr;
    case (index)
      3'd0: begin
        ether_ok_now = 1'b0;
        msg_seen_now = 1'b0;
      end
      3'd1: begin
        vlan_now = (keep_count >= 4'd6) && (byte_of(rx_tdata, 4) == 8'h81)
                   && (byte_of(rx_tdata, 5) == 8'h00);
        if (!vlan_now) begin
          ether_ok_now = (keep_count >= 4'd6) && (byte_of(rx_tdata, 4) == 8'hAE)
                         && (byte_of(rx_tdata, 5) == 8'hFE);
          msg_seen_now = (keep_count == 4'd8);
          ecpri_ok_now = (rx_tdata[55:52] == 4'd1) && !rx_tdata[48];
          msg_user_now = (byte_of(rx_tdata, 7) == 8'h00);
          msg_control_now = (byte_of(rx_tdata, 7) == 8'h02);
        end
      end
      3'd2: begin
        if (vlan) begin
          ether_ok_now = (keep_count >= 4'd2) && (byte_of(rx_tdata, 0) == 8'hAE)
                         && (byte_of(rx_tdata, 1) == 8'hFE);
          msg_seen_now = (keep_count >= 4'd4);
          ecpri_ok_now = (rx_tdata[23:20] == 4'd1) && !rx_tdata[16];
          msg_user_now = (byte_of(rx_tdata, 3) == 8'h00);
          msg_control_now = (byte_of(rx_tdata, 3) == 8'h02);
          eaxc_now = {byte_of(rx_tdata, 6), byte_of(rx_tdata, 7)};
        end else begin
          eaxc_now = {byte_of(rx_tdata, 2), byte_of(rx_tdata, 3)};
        end
      end
      3'd3: begin
        if (vlan) begin
          slot_tag_now = {rx_tdata[37:36], rx_tdata[47:46]};
          symbol_now = rx_tdata[43:40];
          symbol_ok_now = (rx_tdata[45:40] <= 6'd13);
          count_now = byte_of(rx_tdata, 6);
          type_ok_now = (byte_of(rx_tdata, 7) == 8'h01);
        end else begin
          slot_tag_now = {rx_tdata[5:4], rx_tdata[15:14]};
          symbol_now = rx_tdata[11:8];
          symbol_ok_now = (rx_tdata[13:8] <= 6'd13);
          count_now = byte_of(rx_tdata, 2);
          type_ok_now = (byte_of(rx_tdata, 3) == 8'h01);
          comp_now = byte_of(rx_tdata, 4);
        end
      end
      3'd4: begin
        if (vlan) begin
          comp_now = byte_of(rx_tdata, 0);
        end
      end
      default: begin
      end
    endcase
  end

  // Sections start at byte 26 (U-plane) or 30 (C-plane), plus 4 with a tag,
  // so at byte 2 or 6 of beat 3, or of beat 4 for a tagged C-plane frame.
  logic [2:0] start_index;
  logic       offset6;
  logic       at_start;
  logic       short_end;
  logic       common_ok;
  logic       uplane_ok;
  logic       cplane_ok;
  logic       verdict_drop;
  logic       verdict_cplane;

  assign offset6 = (msg_user_now == vlan_now);
  assign start_index = (!msg_user_now && vlan_now) ? 3'd4 : 3'd3;
  assign at_start = (index == start_index);
  assign short_end = rx_tlast && ((index < start_index)
                     || (at_start && (keep_count < (offset6 ? 4'd6 : 4'd2))));

  assign common_ok = ether_ok_now && msg_seen_now && ecpri_ok_now && !short_end && symbol_ok_now;

  assign uplane_ok = common_ok && msg_user_now;
  assign cplane_ok = common_ok && msg_control_now && type_ok_now;
  assign verdict_drop = !(uplane_ok || cplane_ok);
  assign verdict_cplane = cplane_ok || !(ether_ok_now && msg_seen_now && msg_user_now);

  // Header beats from beat 2 on overwrite the fields that the walker reads,
  // so they wait until it has finished the previous frame.
  // The waits take the section start from the registered flags, not from this
  // beat, to keep the link inputs off rx_tready. The flags are final from beat 3
  // on, and before that both starts give the same waits.
  logic [2:0] ready_start;
  logic       header_wait;
  logic       word_wait;

  assign ready_start = (!msg_user && vlan) ? 3'd4 : 3'd3;
  assign header_wait = walk_busy && (index >= 3'd2) && (index <= ready_start);
  assign word_wait = (index >= ready_start) && !discard && !ring_room;
  assign rx_tready = run && (skip || !(walk_pending || header_wait || word_wait));
  assign accept = rx_tvalid && rx_tready;
  assign take = accept && !skip;

  // Skip the rest of a frame cut by a link or core reset. Only both resets
  // together, as at power-up, forget the frame in flight, because in_frame
  // has no known value before them.
  logic in_frame_next;

  assign in_frame_next = accept ? !rx_tlast : in_frame;

  always_ff @(posedge clk) begin
    if (rst && rst_core) begin
      in_frame <= 1'b0;
      skip <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      if (rst || !run) begin
        if (in_frame_next) begin
          skip <= 1'b1;
        end
      end else if (accept && rx_tlast) begin
        skip <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      index <= '0;
      discard <= 1'b0;
    end else if (take) begin
      if (rx_tlast) begin
        index <= '0;
        discard <= 1'b0;
      end else begin
        if (index != 3'd5) begin
          index <= index + 1'b1;
        end
        if (at_start && verdict_drop) begin
          discard <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vlan <= 1'b0;
      ether_ok <= 1'b0;
      msg_seen <= 1'b0;
      ecpri_ok <= 1'b0;
      msg_user <= 1'b0;
      msg_control <= 1'b0;
      symbol_ok <= 1'b0;
      type_ok <= 1'b0;
    end else if (take) begin
      vlan <= vlan_now;
      ether_ok <= ether_ok_now;
      msg_seen <= msg_seen_now;
      ecpri_ok <= ecpri_ok_now;
      msg_user <= msg_user_now;
      msg_control <= msg_control_now;
      symbol_ok <= symbol_ok_now;
      type_ok <= type_ok_now;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      eaxc_id <= eaxc_now;
      slot_tag <= slot_tag_now;
      symbol <= symbol_now;
      section_count <= count_now;
      comp_hdr <= comp_now;
    end
  end

  // verdict and section words
  assign frame_start = take && !discard && (at_start || short_end);
  assign frame_drop = verdict_drop;
  assign frame_cplane = verdict_cplane;
  assign frame_offset6 = offset6;
  assign word_write = take && !discard && ((index > start_index) || (at_start && !verdict_drop));
  assign word_last = rx_tlast;
  assign word_count = keep_count;

endmodule
