// Link section walker

module fhr_ingress_align
  import fhr_pkg::*;
#(
  parameter int WORDS = 3
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          run,

  // frame verdict and header fields
  input  logic          frame_start,
  input  logic          frame_drop,
  input  logic          frame_cplane,
  input  logic          frame_offset6,
  input  logic [15:0]   eaxc_id,
  input  logic [3:0]    slot_tag,
  input  logic [3:0]    symbol,
  input  logic [7:0]    section_count,
  input  logic [7:0]    comp_hdr,

  // section words of the current frame
  input  logic          word_write,
  input  logic          word_last,
  input  logic [3:0]    word_count,
  input  logic [63:0]   word_data,

  output logic          walk_busy,
  output logic          walk_pending,
  output logic          ring_room,

  // C-plane FIFO write port
  input  logic [3:0]    c_free,
  output logic          c_push,
  output cplane_entry_t c_entry,

  // U-plane FIFO write ports, the second entry behind the first
  input  logic          u_room,
  input  logic          u_room_second,
  output logic          u_push,
  output uplane_word_t  u_word,
  output logic          u_push_second,
  output uplane_word_t  u_word_second
);

  localparam int INDEX = $clog2(WORDS);

  typedef enum logic [2:0] {
    STATE_IDLE   = 3'd0,
    STATE_U_HEAD = 3'd1,
    STATE_U_DATA = 3'd2,
    STATE_U_CUT  = 3'd3,
    STATE_C_SECT = 3'd4,
    STATE_SKIP   = 3'd5,
    STATE_DROP_U = 3'd6,
    STATE_DROP_C = 3'd7
  } state_t;

  state_t           state;
  logic             pending;
  logic             pending_uplane;
  logic [INDEX:0]   held;
  logic [2:0]       offset;
  logic             tail_in;
  logic [3:0]       tail_count;
  logic [13:0]      remaining;
  logic [7:0]       section;

  // Words of one frame only, the oldest in slot 0. A slot loads the link word
  // or the word one or two slots above it, behind a clock gate of its own.
  logic [63:0]      ring [WORDS];
  logic [INDEX:0]   fill;
  logic [1:0]       pops;

  assign fill = held - (INDEX + 1)'(pops);

  for (genvar slot = 0; slot < WORDS; slot++) begin : g_word
    logic        word_clock;
    logic        load_link;
    logic        shift;
    logic [63:0] word;

    assign load_link = word_write && (fill == (INDEX + 1)'(slot));
    assign shift = (pops != 2'd0) && (held > (INDEX + 1)'(slot) + (INDEX + 1)'(pops));

    fhr_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (load_link || shift),
      .test_enable(1'b0),
      .gclk       (word_clock)
    );

    if (slot == WORDS - 1) begin : g_top
      always_ff @(posedge word_clock) begin
        word <= word_data;
      end
    end else if (slot == WORDS - 2) begin : g_middle
      always_ff @(posedge word_clock) begin
        word <= load_link ? word_data : ring[slot+1];
      end
    end else begin : g_lower
      always_ff @(posedge word_clock) begin
        word <= load_link ? word_data : (pops[1] ? ring[slot+2] : ring[slot+1]);
      end
    end

    assign ring[slot] = word;
  end

  // bytes on hand from the read offset
  logic        valid0;
  logic        valid1;
  logic        valid2;
  logic [3:0]  count0;
  logic [3:0]  count1;
  logic [3:0]  count2;
  logic [4:0]  available;
  logic [4:0]  available_wide;
  logic        end_known;
  logic [63:0] window;
  logic [63:0] ahead;
  logic [7:0]  head [8];

  assign valid0 = (held != '0);
  assign valid1 = (held > (INDEX + 1)'(1));
  assign valid2 = (held > (INDEX + 1)'(2));
  assign count0 = (tail_in && held == (INDEX + 1)'(1)) ? tail_count : 4'd8;
  assign count1 = (tail_in && held == (INDEX + 1)'(2)) ? tail_count : 4'd8;
  assign count2 = (tail_in && held == (INDEX + 1)'(3)) ? tail_count : 4'd8;
  assign available = !valid0 ? 5'd0
                     : 5'(count0) - 5'(offset) + (valid1 ? 5'(count1) : 5'd0);
  assign available_wide = available + (valid2 ? 5'(count2) : 5'd0);
  assign end_known = tail_in && (held <= (INDEX + 1)'(2));

  // eight bytes from the read offset, and the eight after them
  always_comb begin
    logic [191:0] triple;
    triple = {ring[2], ring[1], ring[0]};
    {ahead, window} = triple[8 * offset +: 128];
    for (int k = 0; k < 8; k++) begin
      head[k] = window[8*k +: 8];
    end
  end

  // U-plane section header
  logic [3:0]  width;
  logic [4:0]  mantissa;
  logic [13:0] payload_bytes;
  logic        header_bad;

  assign width = head[4][7:4];
  assign mantissa = (width == 4'd0) ? 5'd16 : {1'b0, width};
  assign payload_bytes = 14'(head[3]) * 14'(3 * mantissa + 5'd1);
  assign header_bad = head[1][3] || (head[3] == 8'd0) || (width != 4'd0 && width < 4'd6)
                      || (head[4][3:0] != 4'd1);

  // C-plane section
  logic section_good;

  assign section_good = !head[1][3] && !head[6][7];

  // walk one step
  logic         c_room;
  logic         push_u;
  logic         push_c;
  uplane_kind_t u_kind;
  logic [2:0]   u_bytes;
  logic         c_drop;
  logic [3:0]   take;
  logic [3:0]   consume;
  logic         done;
  state_t       state_next;

  assign c_room = (c_free != 4'd0);
  assign take = (remaining >= 14'd8) ? 4'd8 : remaining[3:0];

  always_comb begin
    push_u = 1'b0;
    push_c = 1'b0;
    u_kind = U_DROP;
    u_bytes = 3'd0;
    c_drop = 1'b0;
    consume = 4'd0;
    done = 1'b0;
    state_next = state;
    case (state)
      STATE_U_HEAD: begin
        if (available >= 5'd6) begin
          push_u = 1'b1;
          if (header_bad) begin
            state_next = STATE_SKIP;
          end else begin
            u_kind = U_HEADER;
            consume = 4'd6;
            state_next = STATE_U_DATA;
          end
        end else if (end_known) begin
          push_u = (available != 5'd0);
          done = 1'b1;
        end
      end
      STATE_U_DATA: begin
        if (available >= 5'(take)) begin
          push_u = 1'b1;
          u_kind = U_DATA;
          u_bytes = 3'(take - 4'd1);
          consume = take;
          if (remaining == 14'(take)) begin
            state_next = STATE_U_HEAD;
            done = end_known && (available == 5'(take));
          end
        end else if (end_known) begin
          push_u = 1'b1;
          if (available != 5'd0) begin
            u_kind = U_DATA;
            u_bytes = 3'(available - 5'd1);
            state_next = STATE_U_CUT;
          end else begin
            done = 1'b1;
          end
        end
      end
      STATE_C_SECT: begin
        if (section == section_count) begin
          state_next = STATE_SKIP;
        end else if (available >= 5'd8) begin
          push_c = 1'b1;
          if (section_good) begin
            consume = 4'd8;
          end else begin
            c_drop = 1'b1;
            state_next = STATE_SKIP;
          end
        end else if (end_known) begin
          push_c = 1'b1;
          c_drop = 1'b1;
          done = 1'b1;
        end
      end
      STATE_SKIP: begin
        done = tail_in;
      end
      STATE_DROP_C: begin
        push_c = 1'b1;
        c_drop = 1'b1;
        done = 1'b1;
      end
      STATE_U_CUT, STATE_DROP_U: begin
        push_u = 1'b1;
        done = 1'b1;
      end
      default: begin
      end
    endcase
    if ((push_u && !u_room) || (push_c && !c_room)) begin
      push_u = 1'b0;
      push_c = 1'b0;
      consume = 4'd0;
      done = 1'b0;
      state_next = state;
    end
    if (done) begin
      state_next = STATE_IDLE;
    end
  end

  // A whole data word that leaves more of its section takes the next one
  // along in the same cycle, when the ring holds its bytes and the FIFO of the
  // second entry has room. The walker then outruns the link, although each
  // section costs a header and a partial word more than its bytes.
  logic       pair;
  logic [3:0] take_second;
  logic [4:0] consume_all;
  state_t     state_walk;

  assign take_second = (remaining >= 14'd16) ? 4'd8 : 4'(remaining - 14'd8);
  assign pair = push_u && u_room_second && (state == STATE_U_DATA) && (consume == 4'd8)
                && (remaining != 14'd8) && (available_wide >= 5'd8 + 5'(take_second));
  assign consume_all = 5'(consume) + (pair ? 5'(take_second) : 5'd0);
  assign state_walk = (pair && (remaining <= 14'd16)) ? STATE_U_HEAD : state_next;

  // frame hand-over
  state_t frame_state;

  always_comb begin
    if (frame_drop) begin
      frame_state = frame_cplane ? STATE_DROP_C : STATE_DROP_U;
    end else begin
      frame_state = frame_cplane ? STATE_C_SECT : STATE_U_HEAD;
    end
  end

  // ring fill
  logic [4:0] offset_sum;

  assign offset_sum = 5'(offset) + consume_all;
  assign pops = offset_sum[4:3];

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      state <= STATE_IDLE;
      pending <= 1'b0;
      held <= '0;
      tail_in <= 1'b0;
    end else begin
      state <= state_walk;
      if (state == STATE_IDLE) begin
        if (pending) begin
          state <= pending_uplane ? STATE_DROP_U : STATE_DROP_C;
          pending <= 1'b0;
        end else if (frame_start) begin
          state <= frame_state;
        end
      end else if (frame_start) begin
        // only a frame that ended before its sections gets here
        pending <= 1'b1;
      end
      if (done || state_walk == STATE_SKIP) begin
        held <= '0;
      end else begin
        held <= fill + (INDEX + 1)'(word_write);
      end
      if (done) begin
        tail_in <= 1'b0;
      end else if (word_write && word_last) begin
        tail_in <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      offset <= frame_offset6 ? 3'd6 : 3'd2;
      section <= '0;
    end else begin
      offset <= offset_sum[2:0];
      if (push_c && !c_drop) begin
        section <= section + 8'd1;
      end
    end
    if (frame_start && state != STATE_IDLE) begin
      pending_uplane <= !frame_cplane;
    end
    if (word_write && word_last) begin
      tail_count <= word_count;
    end
    if (push_u && u_kind == U_HEADER) begin
      remaining <= payload_bytes;
    end else if (push_u && u_kind == U_DATA) begin
      remaining <= remaining - 14'(consume_all);
    end
  end

  assign walk_busy = (state != STATE_IDLE);
  assign walk_pending = pending;
  // A full ring still takes a beat when this cycle's step is sure to free a
  // word, or ends in a skip that drops the beat anyway. The test reads
  // registers only, because rx_tready depends on it.
  assign ring_room = (held != (INDEX + 1)'(WORDS))
                     || ((state == STATE_U_DATA) && u_room
                         && ((remaining[13:3] != '0) || (4'(offset) + {1'b0, remaining[2:0]} >= 4'd8)))
                     || ((state == STATE_U_HEAD) && u_room && (offset >= 3'd2))
                     || ((state == STATE_C_SECT) && c_room);

  // U-plane FIFO entry
  uplane_hdr_t header;

  always_comb begin
    header.spare = '0;
    header.eaxc_id = eaxc_id;
    header.slot_tag = slot_tag;
    header.symbol = symbol;
    header.section_id = {head[0], head[1][7:4]};
    header.start_prb = {head[1][1:0], head[2]};
    header.num_prb = head[3];
    header.width = width;
  end

  assign u_push = push_u && run;
  assign u_word.kind = u_kind;
  assign u_word.bytes = u_bytes;
  assign u_word.data = (u_kind == U_HEADER) ? header : window;

  // second entry
  assign u_push_second = pair && run;
  assign u_word_second.kind = U_DATA;
  assign u_word_second.bytes = 3'(take_second - 4'd1);
  assign u_word_second.data = ahead;

  // C-plane FIFO entry, all zero but the flag when dropped
  always_comb begin
    c_entry = '0;
    c_entry.drop = c_drop;
    if (!c_drop) begin
      c_entry.rec.eaxc_id = eaxc_id;
      c_entry.rec.section_id = {head[0], head[1][7:4]};
      c_entry.rec.slot_tag = slot_tag;
      c_entry.rec.start_symbol = symbol;
      c_entry.rec.num_symbol = head[5][3:0];
      c_entry.rec.start_prb = {head[1][1:0], head[2]};
      c_entry.rec.num_prb = head[3];
      c_entry.rec.beam_id = {head[6][6:0], head[7]};
      c_entry.rec.comp_hdr = comp_hdr;
    end
  end

  assign c_push = push_c && run;

endmodule
