// U-plane section aligner

module fhr_ingress_align
  import fhr_pkg::*;
#(
  parameter int WORDS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,

  // section stream from the parser
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic [3:0]   in_count,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_drop,
  input  logic [23:0]  in_info,

  // U-plane FIFO write port
  input  logic [4:0]   u_free,
  output logic         u_push,
  output uplane_word_t u_word
);

  localparam int INDEX = $clog2(WORDS);

  // word ring
  logic [63:0]      ring_data [WORDS];
  logic [3:0]       ring_count [WORDS];
  logic [WORDS-1:0] ring_first;
  logic [WORDS-1:0] ring_last;
  logic [WORDS-1:0] ring_drop;
  logic [23:0]      ring_info [WORDS];
  logic [INDEX-1:0] write_index;
  logic [INDEX-1:0] read_index;
  logic [INDEX:0]   held;

  logic             write;
  logic [1:0]       advance_words;

  assign in_ready = (held != (INDEX + 1)'(WORDS));
  assign write = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (write) begin
      ring_data[write_index] <= in_data;
      ring_count[write_index] <= in_count;
      ring_first[write_index] <= in_first;
      ring_last[write_index] <= in_last;
      ring_drop[write_index] <= in_drop;
      ring_info[write_index] <= in_info;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      write_index <= '0;
      read_index <= '0;
      held <= '0;
    end else begin
      if (write) begin
        write_index <= write_index + 1'b1;
      end
      read_index <= read_index + INDEX'(advance_words);
      held <= held + (INDEX + 1)'(write) - (INDEX + 1)'(advance_words);
    end
  end

  // two head words of the current frame
  logic [INDEX-1:0] next_index;
  logic             valid0;
  logic             valid1;
  logic [63:0]      data0;
  logic [63:0]      data1;
  logic [3:0]       count0;
  logic [3:0]       count1;
  logic             last0;
  logic             last1;
  logic             first0;
  logic             drop0;
  logic [23:0]      info0;

  assign next_index = read_index + 1'b1;
  assign valid0 = (held != '0);
  assign valid1 = (held > (INDEX + 1)'(1));
  assign data0 = ring_data[read_index];
  assign data1 = ring_data[next_index];
  assign count0 = ring_count[read_index];
  assign count1 = ring_count[next_index];
  assign last0 = ring_last[read_index];
  assign last1 = ring_last[next_index];
  assign first0 = ring_first[read_index];
  assign drop0 = ring_drop[read_index];
  assign info0 = ring_info[read_index];

  // bytes on hand from the read offset
  logic [3:0]  offset;
  logic [4:0]  available;
  logic        end_known;
  logic        joined;
  logic [63:0] window;
  logic [7:0]  head [8];

  assign joined = valid0 && !last0 && valid1;
  assign available = valid0 ? (5'(count0) - 5'(offset) + (joined ? 5'(count1) : 5'd0)) : 5'd0;
  assign end_known = valid0 && (last0 || (joined && last1));

  always_comb begin
    logic [127:0] pair;
    logic [3:0]   index;
    pair = {data1, data0};
    for (int k = 0; k < 8; k++) begin
      index = 4'(k) + offset;
      head[k] = pair[8 * index +: 8];
      window[8*k +: 8] = head[k];
    end
  end

  // section header fields
  logic [11:0] section_id;
  logic        rb;
  logic [9:0]  start_prb;
  logic [7:0]  num_prb;
  logic [3:0]  width;
  logic [3:0]  method;
  logic [4:0]  mantissa;
  logic [5:0]  prb_bytes;
  logic [13:0] payload_bytes;
  logic        header_bad;

  assign section_id = {head[0], head[1][7:4]};
  assign rb = head[1][3];
  assign start_prb = {head[1][1:0], head[2]};
  assign num_prb = head[3];
  assign width = head[4][7:4];
  assign method = head[4][3:0];
  assign mantissa = (width == 4'd0) ? 5'd16 : {1'b0, width};
  assign prb_bytes = 6'(3 * mantissa + 1);
  assign payload_bytes = 14'(num_prb) * 14'(prb_bytes);
  assign header_bad = rb || (num_prb == 8'd0) || (width != 4'd0 && width < 4'd6) || (method != 4'd1);

  // frame state
  typedef enum logic [1:0] {
    STATE_HEADER  = 2'd0,
    STATE_PAYLOAD = 2'd1,
    STATE_SKIP    = 2'd2,
    STATE_DROP    = 2'd3
  } state_t;

  state_t      state;
  logic [13:0] remaining;
  logic [23:0] frame_info;
  logic [23:0] info;

  logic        room;
  logic [3:0]  take;
  logic        done;
  logic [3:0]  consume;
  logic        push;
  uplane_kind_t push_kind;
  logic [2:0]  push_bytes;
  state_t      state_next;

  assign room = (u_free != 5'd0);
  assign info = first0 ? info0 : frame_info;
  assign take = (remaining >= 14'd8) ? 4'd8 : remaining[3:0];

  always_comb begin
    done = 1'b0;
    consume = 4'd0;
    push = 1'b0;
    push_kind = U_DROP;
    push_bytes = 3'd0;
    state_next = state;
    case (state)
      STATE_HEADER: begin
        if (valid0 && drop0) begin
          push = 1'b1;
          done = room;
        end else if (available >= 5'd6) begin
          push = 1'b1;
          if (header_bad) begin
            state_next = STATE_SKIP;
          end else begin
            push_kind = U_HEADER;
            consume = 4'd6;
            state_next = STATE_PAYLOAD;
          end
        end else if (end_known) begin
          push = (available != 5'd0);
          done = (available == 5'd0) || room;
        end
      end
      STATE_PAYLOAD: begin
        if (available >= 5'(take)) begin
          push = 1'b1;
          push_kind = U_DATA;
          push_bytes = 3'(take - 4'd1);
          consume = take;
          if (remaining == 14'(take)) begin
            state_next = STATE_HEADER;
            done = end_known && (available == 5'(take)) && room;
          end
        end else if (end_known) begin
          push = 1'b1;
          if (available != 5'd0) begin
            push_kind = U_DATA;
            push_bytes = 3'(available - 5'd1);
            state_next = STATE_DROP;
          end else begin
            done = room;
          end
        end
      end
      STATE_SKIP: begin
        done = valid0 && last0;
      end
      default: begin
        push = 1'b1;
        done = room;
      end
    endcase
    if (push && !room) begin
      consume = 4'd0;
      state_next = state;
    end
    if (done) begin
      state_next = STATE_HEADER;
    end
  end

  // Never step past a frame's last word except when the frame is done,
  // because the next word already belongs to the next frame.
  logic [4:0] offset_sum;

  assign offset_sum = 5'(offset) + 5'(consume);

  always_comb begin
    advance_words = 2'd0;
    if (done) begin
      advance_words = last0 ? 2'd1 : 2'd2;
    end else if (state == STATE_SKIP) begin
      advance_words = (valid0 && !last0) ? 2'd1 : 2'd0;
    end else if (offset_sum >= 5'd8 && !last0) begin
      advance_words = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      state <= STATE_HEADER;
      offset <= '0;
      remaining <= '0;
    end else begin
      state <= state_next;
      if (done || state == STATE_SKIP) begin
        offset <= '0;
      end else if (advance_words != 2'd0) begin
        offset <= 4'(offset_sum - 5'd8);
      end else begin
        offset <= 4'(offset_sum);
      end
      if (push && room) begin
        if (push_kind == U_HEADER) begin
          remaining <= payload_bytes;
        end else if (push_kind == U_DATA) begin
          remaining <= remaining - 14'(consume);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid0) begin
      frame_info <= info;
    end
  end

  // U-plane FIFO entry
  uplane_hdr_t header;

  always_comb begin
    header.spare = '0;
    header.eaxc_id = info[23:8];
    header.slot_tag = info[7:4];
    header.symbol = info[3:0];
    header.section_id = section_id;
    header.start_prb = start_prb;
    header.num_prb = num_prb;
    header.width = width;
  end

  assign u_push = push && room && run;
  assign u_word.kind = push_kind;
  assign u_word.bytes = push_bytes;
  assign u_word.data = (push_kind == U_HEADER) ? header : window;

endmodule
