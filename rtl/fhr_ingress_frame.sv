// Link frame parser

module fhr_ingress_frame
  import fhr_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          run,

  // link beats
  input  logic [63:0]   rx_tdata,
  input  logic [7:0]    rx_tkeep,
  input  logic          rx_tlast,
  input  logic          rx_tvalid,
  output logic          rx_tready,

  // C-plane FIFO write port
  input  logic [3:0]    c_free,
  output logic          c_push,
  output cplane_entry_t c_entry,

  // U-plane section stream toward the aligner
  output logic          u_valid,
  input  logic          u_ready,
  output logic [63:0]   u_data,
  output logic [3:0]    u_count,
  output logic          u_first,
  output logic          u_last,
  output logic          u_drop,
  output logic [23:0]   u_info
);

  function automatic logic [7:0] byte_of(input logic [63:0] word, input int index);
    return word[8*index +: 8];
  endfunction

  // pipeline control
  logic advance;
  logic flush_block;
  logic accept;
  logic skip;
  logic in_frame;

  // input register
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [3:0]  beat_count;
  logic        beat_last;
  logic [3:0]  keep_count;

  always_comb begin
    keep_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (rx_tkeep[i]) begin
        keep_count = 4'(i + 1);
      end
    end
  end

  assign rx_tready = run && (skip || (advance && !flush_block));
  assign accept = rx_tvalid && rx_tready;

  // skip a frame cut by a crossing reset
  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      skip <= 1'b0;
    end else if (!run) begin
      if (in_frame) begin
        skip <= 1'b1;
      end
    end else if (accept) begin
      in_frame <= !rx_tlast;
      if (rx_tlast) begin
        skip <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      beat_valid <= 1'b0;
    end else if (advance && !flush_block) begin
      beat_valid <= accept && !skip;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && !flush_block && accept) begin
      beat_data <= rx_tdata;
      beat_count <= keep_count;
      beat_last <= rx_tlast;
    end
  end

  // realigner and fixed header fields
  logic [2:0]  index;
  logic [63:0] previous;
  logic        flush_pending;
  logic [3:0]  flush_count;
  logic        started;
  logic        vlan;
  logic        ether_ok;
  logic        msg_seen;
  logic [7:0]  ecpri_first;
  logic [7:0]  msg_type;
  logic [15:0] eaxc_id;
  logic [7:0]  timing_high;
  logic [7:0]  timing_low;
  logic [7:0]  section_count;
  logic [7:0]  section_type;
  logic [7:0]  comp_hdr;

  logic        step;
  logic        flush_step;
  logic        vlan_now;
  logic        plane_u;
  logic        shift6;
  logic [2:0]  start_beat;
  logic [3:0]  shift;
  logic [63:0] low_word;
  logic [63:0] aligned;
  logic        out_valid;
  logic [3:0]  out_count;
  logic        out_last;
  logic        out_short;

  // A frame's tail bytes leave one cycle after its last beat. A one-beat frame
  // right behind it would need the same cycle, so it waits a cycle.
  assign flush_block = flush_pending && beat_valid && beat_last;
  assign step = advance && !flush_block && beat_valid;
  assign flush_step = advance && flush_pending;

  assign vlan_now = (beat_count >= 4'd6) && (byte_of(beat_data, 4) == 8'h81)
                    && (byte_of(beat_data, 5) == 8'h00);

  // Section bytes start at byte 26 (U-plane) or 30 (C-plane), plus 4 with a tag,
  // so the stream is always realigned by 2 or 6 bytes.
  assign plane_u = (msg_type == 8'h00);
  assign shift6 = (plane_u == vlan);
  assign shift = shift6 ? 4'd6 : 4'd2;
  assign start_beat = (!plane_u && vlan) ? 3'd4 : 3'd3;

  assign low_word = (!flush_pending && index == start_beat) ? beat_data : previous;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (shift6) begin
        aligned[8*k +: 8] = (k < 2) ? byte_of(low_word, k + 6) : byte_of(beat_data, k - 2);
      end else begin
        aligned[8*k +: 8] = (k < 6) ? byte_of(low_word, k + 2) : byte_of(beat_data, k - 6);
      end
    end
  end

  // stream beat produced this cycle
  always_comb begin
    out_valid = 1'b0;
    out_count = 4'd0;
    out_last = 1'b0;
    out_short = 1'b0;
    if (flush_pending) begin
      out_valid = advance;
      out_count = flush_count;
      out_last = 1'b1;
    end else if (step) begin
      if (index < start_beat) begin
        out_valid = beat_last;
        out_last = 1'b1;
        out_short = 1'b1;
      end else if (index == start_beat) begin
        out_valid = beat_last;
        out_last = 1'b1;
        out_short = (beat_count < shift);
        out_count = (beat_count > shift) ? beat_count - shift : 4'd0;
      end else begin
        out_valid = 1'b1;
        out_last = beat_last && (beat_count <= shift);
        out_count = 4'd8 - shift + ((beat_count < shift) ? beat_count : shift);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      index <= '0;
      flush_pending <= 1'b0;
      flush_count <= '0;
      started <= 1'b0;
    end else begin
      if (flush_step) begin
        flush_pending <= 1'b0;
        started <= 1'b0;
      end
      if (step) begin
        if (beat_last) begin
          index <= '0;
          started <= (index > start_beat) && (beat_count > shift);
          flush_pending <= (index > start_beat) && (beat_count > shift);
          flush_count <= beat_count - shift;
        end else begin
          if (index != 3'd7) begin
            index <= index + 1'b1;
          end
          if (out_valid && !flush_pending) begin
            started <= 1'b1;
          end
        end
      end
    end
  end

  // capture the fixed fields at their beats
  always_ff @(posedge clk) begin
    if (rst) begin
      vlan <= 1'b0;
      ether_ok <= 1'b0;
      msg_seen <= 1'b0;
    end else if (step) begin
      case (index)
        3'd0: begin
          ether_ok <= 1'b0;
          msg_seen <= 1'b0;
        end
        3'd1: begin
          vlan <= vlan_now;
          if (!vlan_now) begin
            ether_ok <= (beat_count >= 4'd6) && (byte_of(beat_data, 4) == 8'hAE)
                        && (byte_of(beat_data, 5) == 8'hFE);
            msg_seen <= (beat_count == 4'd8);
          end
        end
        3'd2: begin
          if (vlan) begin
            ether_ok <= (beat_count >= 4'd2) && (byte_of(beat_data, 0) == 8'hAE)
                        && (byte_of(beat_data, 1) == 8'hFE);
            msg_seen <= (beat_count >= 4'd4);
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      case (index)
        3'd1: begin
          if (!vlan_now) begin
            ecpri_first <= byte_of(beat_data, 6);
            msg_type <= byte_of(beat_data, 7);
          end
        end
        3'd2: begin
          if (vlan) begin
            ecpri_first <= byte_of(beat_data, 2);
            msg_type <= byte_of(beat_data, 3);
            eaxc_id <= {byte_of(beat_data, 6), byte_of(beat_data, 7)};
          end else begin
            eaxc_id <= {byte_of(beat_data, 2), byte_of(beat_data, 3)};
          end
        end
        3'd3: begin
          if (vlan) begin
            timing_high <= byte_of(beat_data, 4);
            timing_low <= byte_of(beat_data, 5);
            section_count <= byte_of(beat_data, 6);
            section_type <= byte_of(beat_data, 7);
          end else begin
            timing_high <= byte_of(beat_data, 0);
            timing_low <= byte_of(beat_data, 1);
            section_count <= byte_of(beat_data, 2);
            section_type <= byte_of(beat_data, 3);
            comp_hdr <= byte_of(beat_data, 4);
          end
        end
        3'd4: begin
          if (vlan) begin
            comp_hdr <= byte_of(beat_data, 0);
          end
        end
        default: begin
        end
      endcase
      previous <= beat_data;
    end
  end

  // stream beat register
  logic        p_valid;
  logic [63:0] p_data;
  logic [3:0]  p_count;
  logic        p_last;
  logic        p_first;
  logic        p_short;

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      p_valid <= 1'b0;
    end else if (advance) begin
      p_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && out_valid) begin
      p_data <= aligned;
      p_count <= out_count;
      p_last <= out_last;
      p_first <= !started;
      p_short <= out_short;
    end
  end

  // frame verdict on the first stream beat
  typedef enum logic [1:0] {
    MODE_NONE    = 2'd0,
    MODE_CPLANE  = 2'd1,
    MODE_UPLANE  = 2'd2,
    MODE_DROPPED = 2'd3
  } mode_t;

  mode_t       mode;
  logic [7:0]  section;
  logic [7:0]  sections;
  logic [15:0] frame_eaxc;
  logic [3:0]  frame_slot_tag;
  logic [3:0]  frame_symbol;
  logic [7:0]  frame_comp;
  logic        pending_drop;

  logic        common_ok;
  logic        symbol_ok;
  logic        is_uplane;
  logic        uplane_ok;
  logic        cplane_ok;
  mode_t       frame_mode;
  logic [7:0]  sections_now;
  logic        consume_beat;

  assign common_ok = ether_ok && msg_seen && !p_short && (ecpri_first[7:4] == 4'd1)
                     && !ecpri_first[0];
  assign symbol_ok = (timing_low[5:0] <= 6'd13);
  assign is_uplane = ether_ok && msg_seen && (msg_type == 8'h00);
  assign uplane_ok = common_ok && is_uplane && symbol_ok;
  assign cplane_ok = common_ok && (msg_type == 8'h02) && symbol_ok && (section_type == 8'h01);
  assign sections_now = p_first ? section_count : sections;
  assign consume_beat = advance && p_valid;

  always_comb begin
    if (p_first) begin
      if (uplane_ok) begin
        frame_mode = MODE_UPLANE;
      end else if (cplane_ok) begin
        frame_mode = MODE_CPLANE;
      end else begin
        frame_mode = MODE_DROPPED;
      end
    end else begin
      frame_mode = mode;
    end
  end

  // C-plane section checks
  logic [7:0] section_index;
  logic       section_wanted;
  logic       section_good;
  logic       section_bad;
  logic       header_drop;
  logic       cut_drop;

  assign section_index = p_first ? 8'd0 : section;
  assign section_wanted = (frame_mode == MODE_CPLANE) && (section_index < sections_now);
  assign section_good = (p_count == 4'd8) && !p_data[11] && !p_data[55];
  assign section_bad = section_wanted && !section_good;
  assign header_drop = p_first && (frame_mode == MODE_DROPPED) && !is_uplane;
  // A good section on the last beat that leaves sections missing is pushed
  // first, and its drop entry follows in the next cycle.
  assign cut_drop = section_wanted && section_good && p_last
                    && (9'(section_index) + 9'd1 < 9'(sections_now));

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      mode <= MODE_NONE;
      section <= '0;
      pending_drop <= 1'b0;
    end else begin
      if (pending_drop) begin
        pending_drop <= 1'b0;
      end
      if (consume_beat) begin
        if (p_last) begin
          mode <= MODE_NONE;
        end else if (section_bad) begin
          mode <= MODE_DROPPED;
        end else begin
          mode <= frame_mode;
        end
        if (section_index != 8'hFF) begin
          section <= section_index + 8'd1;
        end
        pending_drop <= cut_drop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume_beat && p_first) begin
      sections <= section_count;
      frame_eaxc <= eaxc_id;
      frame_slot_tag <= {timing_high[5:4], timing_low[7:6]};
      frame_symbol <= timing_low[3:0];
      frame_comp <= comp_hdr;
    end
  end

  // C-plane entry
  logic [15:0] entry_eaxc;
  logic [3:0]  entry_slot_tag;
  logic [3:0]  entry_symbol;
  logic [7:0]  entry_comp;

  assign entry_eaxc = p_first ? eaxc_id : frame_eaxc;
  assign entry_slot_tag = p_first ? {timing_high[5:4], timing_low[7:6]} : frame_slot_tag;
  assign entry_symbol = p_first ? timing_low[3:0] : frame_symbol;
  assign entry_comp = p_first ? comp_hdr : frame_comp;

  always_comb begin
    c_entry.drop = pending_drop || section_bad || header_drop;
    c_entry.rec.eaxc_id = entry_eaxc;
    c_entry.rec.section_id = {byte_of(p_data, 0), p_data[15:12]};
    c_entry.rec.slot_tag = entry_slot_tag;
    c_entry.rec.start_symbol = entry_symbol;
    c_entry.rec.num_symbol = p_data[43:40];
    c_entry.rec.start_prb = {p_data[9:8], byte_of(p_data, 2)};
    c_entry.rec.num_prb = byte_of(p_data, 3);
    c_entry.rec.beam_id = {p_data[54:48], byte_of(p_data, 7)};
    c_entry.rec.comp_hdr = entry_comp;
    if (c_entry.drop) begin
      c_entry.rec = '0;
    end
  end

  assign c_push = run && (pending_drop || (consume_beat && (section_wanted || header_drop)));

  // U-plane stream register
  logic uplane_beat;
  logic uplane_drop;

  assign uplane_beat = (frame_mode == MODE_UPLANE);
  assign uplane_drop = p_first && (frame_mode == MODE_DROPPED) && is_uplane;

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      u_valid <= 1'b0;
    end else if (advance) begin
      u_valid <= p_valid && (uplane_beat || uplane_drop);
    end else if (u_ready) begin
      u_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (consume_beat) begin
      u_data <= p_data;
      u_count <= uplane_drop ? 4'd0 : p_count;
      u_first <= p_first;
      u_last <= p_last || uplane_drop;
      u_drop <= uplane_drop;
      u_info <= {eaxc_id, timing_high[5:4], timing_low[7:6], timing_low[3:0]};
    end
  end

  // hold every stage while a write port has no room
  assign advance = run && !(u_valid && !u_ready) && !(p_valid && c_free < 4'd2)
                   && !(pending_drop && p_valid);

endmodule
