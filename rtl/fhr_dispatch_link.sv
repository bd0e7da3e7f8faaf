// Dispatcher link control

module fhr_dispatch_link
  import fhr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         link_run,

  // shared eAxC lookup
  output logic         lookup_request,
  input  logic         lookup_grant,
  input  logic         lookup_hit,
  input  logic [5:0]   lookup_index,
  input  logic [8:0]   lookup_carrier_prbs,
  input  logic         lookup_range_bad,

  // U-plane FIFO
  input  logic         up_valid,
  input  uplane_word_t up_word,
  output logic         up_ready,

  // matcher
  output logic         hdr_valid,
  output match_req_t   hdr,
  input  logic         hdr_accept,
  output logic         link_kill,
  input  logic         cmd_valid,
  input  block_cmd_t   cmd,
  output logic         cmd_pop,

  // staged PRB toward the lanes
  output logic         candidate,
  output logic         due,
  output logic         has_command,
  output logic         issue_request,
  input  logic         issue_grant,
  output logic [3:0]   exponent,
  output logic [3:0]   width,
  output logic [127:0] word0,
  output logic [127:0] word1,
  output logic [127:0] word2,
  output logic [7:0]   tile,
  output logic [3:0]   slot,

  // cancels
  output logic         cancel_request,
  output cancel_t      cancel_data,
  input  logic         cancel_grant,

  // events
  output logic         ev_unknown_eaxc,
  output logic         ev_malformed
);

  typedef enum logic [1:0] {
    STATE_RUN    = 2'd0,
    STATE_KILL   = 2'd1,
    STATE_CANCEL = 2'd2
  } state_t;

  // The next header is taken and looked up while the section ahead of it still
  // issues its last PRB, and the gearbox runs straight on into its payload.
  typedef enum logic [2:0] {
    FRONT_IDLE   = 3'd0,
    FRONT_WAIT   = 3'd1,
    FRONT_ENCODE = 3'd2,
    FRONT_LOOKUP = 3'd3,
    FRONT_OFFER  = 3'd4,
    FRONT_SKIP   = 3'd5
  } front_t;

  state_t      state;
  front_t      front;
  uplane_hdr_t header_in;
  logic        head_data;
  logic        head_drop;
  logic        head_header;

  assign header_in = uplane_hdr_t'(up_word.data);
  assign head_data = up_valid && (up_word.kind == U_DATA);
  assign head_drop = up_valid && (up_word.kind == U_DROP);
  assign head_header = up_valid && (up_word.kind == U_HEADER);

  // issuing section and the header ahead of it
  logic [7:0] prbs_left;
  logic [3:0] prb_slot;
  logic [3:0] issue_width;
  logic       staged;
  logic       running;
  logic       data_done;
  logic       front_looking;
  logic       front_busy;
  logic       front_accepted;
  logic       front_loaded;
  logic       take_ready;
  logic       header_take;

  assign running = (state == STATE_RUN) && (prbs_left != 8'd0);
  assign data_done = (prbs_left == 8'd0) || ((prbs_left == 8'd1) && staged);
  assign front_looking = (front == FRONT_WAIT) || (front == FRONT_ENCODE) || (front == FRONT_LOOKUP);
  assign front_busy = front_looking || (front == FRONT_OFFER);
  assign take_ready = (state == STATE_RUN) && (front == FRONT_IDLE) && data_done && head_header;
  assign lookup_request = take_ready;
  assign header_take = take_ready && lookup_grant;

  // section registers, offered to the matcher as they stand
  // The library's flops have an inverted output only, so wide registers hold
  // their values inverted, and each hold is written as a mask. A bit then maps
  // to one gate in front of its flop, and its output needs no inverter.
  match_req_t  section_n;
  match_req_t  section_load;
  match_req_t  section_value;

  always_comb begin
    section_value.eaxc = lookup_index;
    section_value.slot_tag = header_in.slot_tag;
    section_value.symbol = header_in.symbol;
    section_value.section_id = header_in.section_id;
    section_value.start_prb = header_in.start_prb;
    section_value.num_prb = header_in.num_prb;
    section_value.carrier_prbs = lookup_carrier_prbs;
    section_value.width = header_in.width;
    section_load = {$bits(match_req_t){header_take}};
    section_load.eaxc = {6{front == FRONT_LOOKUP}};
    section_load.carrier_prbs = {9{front == FRONT_LOOKUP}};
  end

  always_ff @(posedge clk) begin
    section_n <= (section_n & ~section_load) | (~section_value & section_load);
  end

  assign hdr = ~section_n;

  // gearbox
  logic       gear_flush;
  logic       gear_pop;
  logic       staged_now;
  logic       starved;
  logic       consume;
  logic [1:0] wait_cycles;

  // The gearbox runs on from one section into the next, and rests only
  // while the link holds no section.
  assign gear_flush = (state != STATE_RUN) || (prbs_left == 8'd0);

  fhr_dispatch_gearbox u_gearbox (
    .clk          (clk),
    .rst          (rst),
    .flush        (gear_flush),
    .width        (issue_width),
    .stage_enable (prbs_left != 8'd0),
    .head_valid   (running && head_data),
    .head_data    (up_word.data),
    .head_bytes   (up_word.bytes),
    .pop          (gear_pop),
    .staged       (staged),
    .staged_now   (staged_now),
    .starved      (starved),
    .exponent     (exponent),
    .word0        (word0),
    .word1        (word1),
    .word2        (word2),
    .release_prb  (consume)
  );

  // command FIFO: head register and a ring of three behind it, bypassed while empty
  block_cmd_t ring_n [3];
  logic [1:0] ring_head;
  logic [1:0] ring_write;
  logic [2:0] command_count;
  block_cmd_t head;
  block_cmd_t head_n;
  block_cmd_t head_next;
  logic       head_load;
  logic       command_present;
  block_cmd_t command;
  logic       keep;
  logic       ready_prb;
  logic       retire;
  logic       done;
  logic       pop;
  logic       cancel_pop;
  logic       issue_accepted;

  assign command_present = (command_count != 3'd0) || cmd_valid;
  assign command = (command_count != 3'd0) ? head : cmd;

  // Select the keep bit of both sources before the FIFO state, which then
  // drives one multiplexer on the issue path instead of all 16 bits.
  logic head_keep;
  logic bypass_keep;

  assign head_keep = head.keep[prb_slot];
  assign bypass_keep = cmd.keep[prb_slot];
  assign keep = (command_count != 3'd0) ? head_keep : bypass_keep;
  // An older section on the issue side was accepted before the front took its header.
  assign issue_accepted = !(front_busy && front_loaded) || front_accepted;
  assign ready_prb = running && link_run && issue_accepted && staged && command_present;
  assign issue_request = ready_prb && keep;
  assign consume = issue_grant || (ready_prb && !keep);
  assign retire = consume && ((prb_slot == 4'd15) || (prbs_left == 8'd1));
  assign done = consume && (prbs_left == 8'd1);
  assign pop = retire || cancel_pop;

  assign width = issue_width;
  assign tile = command.tile;
  assign slot = prb_slot;
  assign has_command = (command_count != 3'd0);

  // Every arriving command is written to the ring, also one that goes to the
  // head, so that the write enable stays off the late retire path. Such a copy
  // lies outside the live part of the ring.
  always_comb begin
    case (3'({1'b0, ring_head}) + command_count)
      3'd0, 3'd3, 3'd6: ring_write = 2'd2;
      3'd1, 3'd4: ring_write = 2'd0;
      default: ring_write = 2'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      ring_n[i] <= (ring_n[i] & ~{24{cmd_valid && ring_write == 2'(i)}})
                   | (~cmd & {24{cmd_valid && ring_write == 2'(i)}});
    end
  end

  assign head_load = (command_count == 3'd0) || pop;
  assign head_next = (command_count >= 3'd2) ? ~ring_n[ring_head] : cmd;

  always_ff @(posedge clk) begin
    head_n <= (head_n & ~{24{head_load}}) | (~head_next & {24{head_load}});
  end

  assign head = ~head_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_head <= '0;
      command_count <= '0;
    end else begin
      if (pop && command_count >= 3'd2) begin
        ring_head <= (ring_head == 2'd2) ? 2'd0 : ring_head + 2'd1;
      end
      command_count <= command_count + 3'(cmd_valid) - 3'(pop);
    end
  end

  // cut detection
  // A cut of a section still in its lookup waits for the lookup, so that the
  // section counts its lookup events as it would have without the overlap.
  logic cut;

  assign cut = running && starved && up_valid && !head_data && !(front_loaded && front_looking);

  // cancels of claimed PRBs never written
  logic        cancel_first;
  logic [15:0] cancel_slots;

  assign cancel_slots = head.keep & (cancel_first ? (16'hFFFF << prb_slot) : 16'hFFFF);
  assign cancel_request = (state == STATE_CANCEL) && (command_count != 3'd0) && (cancel_slots != 16'd0);
  assign cancel_data.tile = head.tile;
  assign cancel_data.slots = cancel_slots;
  assign cancel_pop = (state == STATE_CANCEL) && (command_count != 3'd0)
                      && ((cancel_slots == 16'd0) || cancel_grant);

  // header offer and load
  // A header is offered only once its first PRB is staged, so that a section
  // cut before a whole PRB never reaches the matcher.
  logic load;
  logic accept_now;
  logic skip;
  logic lost;
  logic claimed;

  assign hdr_valid = (front == FRONT_OFFER) && !front_accepted && link_run && front_loaded && staged;
  assign accept_now = hdr_valid && hdr_accept;
  assign load = front_busy && !front_loaded && ((prbs_left == 8'd0) || done);
  assign skip = (front == FRONT_LOOKUP) && (!lookup_hit || lookup_range_bad);
  assign lost = !link_run || cut;
  assign claimed = (running && issue_accepted) || (front_busy && (front_accepted || accept_now));

  // FIFO head
  always_comb begin
    up_ready = 1'b0;
    if (state == STATE_RUN) begin
      if (front == FRONT_SKIP) begin
        up_ready = head_data;
      end else if (!data_done) begin
        up_ready = gear_pop || (cut && head_drop);
      end else if (front == FRONT_IDLE) begin
        up_ready = !head_header || lookup_grant;
      end
    end
  end

  assign ev_malformed = ((state == STATE_RUN) && (front == FRONT_IDLE) && data_done && head_drop)
                        || (cut && head_drop)
                        || ((front == FRONT_LOOKUP) && lookup_hit && lookup_range_bad && link_run);
  assign ev_unknown_eaxc = (front == FRONT_LOOKUP) && !lookup_hit && link_run;
  assign link_kill = (state == STATE_KILL);
  assign candidate = running && link_run && issue_accepted && staged;
  assign due = (wait_cycles == 2'd3);

  // count cycles from the accept; the first command is due in cycle 4
  always_ff @(posedge clk) begin
    if (rst || state != STATE_RUN) begin
      wait_cycles <= '0;
    end else if (accept_now) begin
      wait_cycles <= 2'd1;
    end else if (wait_cycles != 2'd0) begin
      wait_cycles <= wait_cycles + 2'd1;
    end
  end

  // section state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_RUN;
      front <= FRONT_IDLE;
      front_accepted <= 1'b0;
      front_loaded <= 1'b0;
      prbs_left <= '0;
      prb_slot <= '0;
      issue_width <= '0;
      cancel_first <= 1'b0;
      cmd_pop <= 1'b0;
    end else begin
      cmd_pop <= retire || cancel_pop;
      if (accept_now) begin
        front_accepted <= 1'b1;
      end
      if (consume) begin
        prbs_left <= prbs_left - 1'b1;
        prb_slot <= prb_slot + 1'b1;
      end
      if (load) begin
        prbs_left <= hdr.num_prb;
        prb_slot <= hdr.start_prb[3:0];
        issue_width <= hdr.width;
        front_loaded <= 1'b1;
      end
      if (cancel_pop) begin
        cancel_first <= 1'b0;
      end
      case (state)
        STATE_RUN: begin
          if (lost) begin
            front <= FRONT_IDLE;
            prbs_left <= '0;
            if (claimed) begin
              state <= STATE_KILL;
            end
          end else begin
            case (front)
              FRONT_IDLE: begin
                if (header_take) begin
                  front <= FRONT_WAIT;
                  front_accepted <= 1'b0;
                  front_loaded <= 1'b0;
                end
              end
              FRONT_WAIT: begin
                front <= FRONT_ENCODE;
              end
              FRONT_ENCODE: begin
                front <= FRONT_LOOKUP;
              end
              FRONT_LOOKUP: begin
                if (skip) begin
                  front <= FRONT_SKIP;
                  if (front_loaded || load) begin
                    prbs_left <= '0;
                  end
                end else begin
                  front <= FRONT_OFFER;
                end
              end
              FRONT_OFFER: begin
                if ((front_accepted || accept_now) && (front_loaded || load)) begin
                  front <= FRONT_IDLE;
                end
              end
              default: begin
                if (up_valid && !head_data) begin
                  front <= FRONT_IDLE;
                end
              end
            endcase
          end
        end
        STATE_KILL: begin
          state <= STATE_CANCEL;
          cancel_first <= 1'b1;
        end
        default: begin
          if (command_count == 3'd0 || (command_count == 3'd1 && cancel_pop)) begin
            state <= STATE_RUN;
          end
        end
      endcase
    end
  end

endmodule
