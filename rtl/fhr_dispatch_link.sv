// Dispatcher link control

module fhr_dispatch_link
  import fhr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         link_run,

  // shared eAxC lookup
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

  typedef enum logic [2:0] {
    STATE_IDLE   = 3'd0,
    STATE_LOOKUP = 3'd1,
    STATE_SKIP   = 3'd2,
    STATE_ACTIVE = 3'd3,
    STATE_KILL   = 3'd4,
    STATE_CANCEL = 3'd5,
    STATE_WAIT   = 3'd6,
    STATE_ENCODE = 3'd7
  } state_t;

  state_t      state;
  uplane_hdr_t header_in;
  logic        head_data;
  logic        head_drop;
  logic        head_header;

  assign header_in = uplane_hdr_t'(up_word.data);
  assign head_data = up_valid && (up_word.kind == U_DATA);
  assign head_drop = up_valid && (up_word.kind == U_DROP);
  assign head_header = up_valid && (up_word.kind == U_HEADER);

  // section registers, offered to the matcher as they stand
  // The library's flops have an inverted output only, so wide registers hold
  // their values inverted, and each hold is written as a mask. A bit then maps
  // to one gate in front of its flop, and its output needs no inverter.
  match_req_t  section_n;
  match_req_t  section_load;
  match_req_t  section_value;
  logic        header_take;
  logic [3:0]  section_width;

  assign header_take = (state == STATE_IDLE) && head_header && lookup_grant;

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
    section_load.eaxc = {6{state == STATE_LOOKUP}};
    section_load.carrier_prbs = {9{state == STATE_LOOKUP}};
  end

  always_ff @(posedge clk) begin
    section_n <= (section_n & ~section_load) | (~section_value & section_load);
  end

  assign hdr = ~section_n;
  assign section_width = hdr.width;

  // gearbox
  logic       gear_flush;
  logic       gear_pop;
  logic       staged;
  logic       staged_now;
  logic       starved;
  logic       consume;
  logic [7:0] prbs_left;
  logic [3:0] prb_slot;
  logic       accepted;
  logic [1:0] wait_cycles;

  assign gear_flush = (state != STATE_ACTIVE);

  fhr_dispatch_gearbox u_gearbox (
    .clk          (clk),
    .rst          (rst),
    .flush        (gear_flush),
    .width        (section_width),
    .stage_enable (prbs_left != 8'd0),
    .head_valid   ((state == STATE_ACTIVE) && head_data),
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

  assign command_present = (command_count != 3'd0) || cmd_valid;
  assign command = (command_count != 3'd0) ? head : cmd;

  // Select the keep bit of both sources before the FIFO state, which then
  // drives one multiplexer on the issue path instead of all 16 bits.
  logic head_keep;
  logic bypass_keep;

  assign head_keep = head.keep[prb_slot];
  assign bypass_keep = cmd.keep[prb_slot];
  assign keep = (command_count != 3'd0) ? head_keep : bypass_keep;
  assign ready_prb = (state == STATE_ACTIVE) && link_run && accepted && staged && command_present;
  assign issue_request = ready_prb && keep;
  assign consume = issue_grant || (ready_prb && !keep);
  assign retire = consume && ((prb_slot == 4'd15) || (prbs_left == 8'd1));
  assign done = consume && (prbs_left == 8'd1);
  assign pop = retire || cancel_pop;

  assign width = section_width;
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
  logic cut;

  assign cut = (state == STATE_ACTIVE) && starved && up_valid && !head_data;

  // cancels of claimed PRBs never written
  logic        cancel_first;
  logic [15:0] cancel_slots;

  assign cancel_slots = head.keep & (cancel_first ? (16'hFFFF << prb_slot) : 16'hFFFF);
  assign cancel_request = (state == STATE_CANCEL) && (command_count != 3'd0) && (cancel_slots != 16'd0);
  assign cancel_data.tile = head.tile;
  assign cancel_data.slots = cancel_slots;
  assign cancel_pop = (state == STATE_CANCEL) && (command_count != 3'd0)
                      && ((cancel_slots == 16'd0) || cancel_grant);

  // FIFO head
  always_comb begin
    up_ready = 1'b0;
    case (state)
      STATE_IDLE: up_ready = !head_header || lookup_grant;
      STATE_SKIP: up_ready = head_data;
      STATE_ACTIVE: up_ready = gear_pop || (cut && head_drop);
      default: up_ready = 1'b0;
    endcase
  end

  assign ev_malformed = (state == STATE_IDLE && head_drop) || (cut && head_drop)
                        || (state == STATE_LOOKUP && lookup_hit && lookup_range_bad && link_run);
  assign ev_unknown_eaxc = (state == STATE_LOOKUP) && !lookup_hit && link_run;
  assign hdr_valid = (state == STATE_ACTIVE) && staged && !accepted && link_run;
  assign link_kill = (state == STATE_KILL);
  assign candidate = (state == STATE_ACTIVE) && link_run && accepted && staged;
  assign due = (wait_cycles == 2'd3);

  // count cycles from the accept; the first command is due in cycle 4
  always_ff @(posedge clk) begin
    if (rst || state != STATE_ACTIVE) begin
      wait_cycles <= '0;
    end else if (hdr_valid && hdr_accept) begin
      wait_cycles <= 2'd1;
    end else if (wait_cycles != 2'd0) begin
      wait_cycles <= wait_cycles + 2'd1;
    end
  end

  // section state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      accepted <= 1'b0;
      prbs_left <= '0;
      prb_slot <= '0;
      cancel_first <= 1'b0;
      cmd_pop <= 1'b0;
    end else begin
      cmd_pop <= retire || cancel_pop;
      if (hdr_valid && hdr_accept) begin
        accepted <= 1'b1;
      end
      if (consume) begin
        prbs_left <= prbs_left - 1'b1;
        prb_slot <= prb_slot + 1'b1;
      end
      if (cancel_pop) begin
        cancel_first <= 1'b0;
      end
      case (state)
        STATE_IDLE: begin
          if (header_take) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          state <= STATE_ENCODE;
        end
        STATE_ENCODE: begin
          state <= STATE_LOOKUP;
        end
        STATE_LOOKUP: begin
          accepted <= 1'b0;
          prbs_left <= hdr.num_prb;
          prb_slot <= hdr.start_prb[3:0];
          if (!link_run) begin
            state <= STATE_IDLE;
          end else if (!lookup_hit || lookup_range_bad) begin
            state <= STATE_SKIP;
          end else begin
            state <= STATE_ACTIVE;
          end
        end
        STATE_SKIP: begin
          if (!link_run || (up_valid && !head_data)) begin
            state <= STATE_IDLE;
          end
        end
        STATE_ACTIVE: begin
          if (!link_run || cut) begin
            state <= (accepted || (hdr_valid && hdr_accept)) ? STATE_KILL : STATE_IDLE;
          end else if (done) begin
            state <= STATE_IDLE;
          end
        end
        STATE_KILL: begin
          state <= STATE_CANCEL;
          cancel_first <= 1'b1;
        end
        default: begin
          if (command_count == 3'd0 || (command_count == 3'd1 && cancel_pop)) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
