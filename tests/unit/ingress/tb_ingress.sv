// Link ingress testbench

`timescale 1ps / 1ps

module tb_ingress;
  import fhr_pkg::*;

  localparam int MAC_HALF = 1280;
  localparam int CORE_HALF = 370;

  logic clk_mac = 1'b0;
  logic clk_core = 1'b0;
  logic rst_mac = 1'b1;
  logic rst_core = 1'b1;
  logic run_mac = 1'b0;
  logic clear_mac = 1'b0;
  logic run_core = 1'b0;
  logic clear_core = 1'b0;

  logic [63:0]   rx_tdata = '0;
  logic [7:0]    rx_tkeep = '0;
  logic          rx_tlast = 1'b0;
  logic          rx_tvalid = 1'b0;
  logic          rx_tready;
  logic          cplane_valid;
  cplane_entry_t cplane_entry;
  logic          cplane_ready;
  logic          uplane_valid;
  uplane_word_t  uplane_word;
  logic          uplane_ready;

  always #MAC_HALF clk_mac = !clk_mac;
  always #CORE_HALF clk_core = !clk_core;

  fhr_ingress dut (
    .clk_mac      (clk_mac),
    .rst_mac      (rst_mac),
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .x_run_mac    (run_mac),
    .x_clear_mac  (clear_mac),
    .x_run_core   (run_core),
    .x_clear_core (clear_core),
    .rx_tdata     (rx_tdata),
    .rx_tkeep     (rx_tkeep),
    .rx_tlast     (rx_tlast),
    .rx_tvalid    (rx_tvalid),
    .rx_tready    (rx_tready),
    .cplane_valid (cplane_valid),
    .cplane_entry (cplane_entry),
    .cplane_ready (cplane_ready),
    .uplane_valid (uplane_valid),
    .uplane_word  (uplane_word),
    .uplane_ready (uplane_ready)
  );

  // expected entries
  typedef byte unsigned frame_t[$];

  cplane_entry_t expect_c[$];
  uplane_word_t  expect_u[$];
  int errors = 0;
  int c_seen = 0;
  int u_seen = 0;
  int stalls = 0;
  int count_stalls = 0;
  int ready_percent = 100;

  // reference parser
  function automatic int field(frame_t f, int index);
    return (index < f.size()) ? int'(f[index]) : 0;
  endfunction

  function automatic void model(frame_t f);
    int length = f.size();
    int v;
    bit vlan;
    bit ether_ok;
    bit msg_seen;
    bit common_ok;
    bit symbol_ok;
    int msg;
    int start;
    logic [15:0] eaxc;
    logic [3:0] slot_tag;
    logic [3:0] symbol;
    cplane_entry_t centry;
    uplane_word_t uword;
    uplane_hdr_t header;

    vlan = (length >= 14) && f[12] == 8'h81 && f[13] == 8'h00;
    v = vlan ? 4 : 0;
    ether_ok = (length >= 14 + v) && f[12+v] == 8'hAE && f[13+v] == 8'hFE;
    msg_seen = (length >= 16 + v);
    msg = field(f, 15 + v);
    eaxc = {8'(field(f, 18 + v)), 8'(field(f, 19 + v))};
    slot_tag = {2'(field(f, 24 + v) >> 4), 2'(field(f, 25 + v) >> 6)};
    symbol = 4'(field(f, 25 + v));
    symbol_ok = (field(f, 25 + v) & 8'h3F) <= 13;
    start = (msg_seen && msg == 0) ? 26 + v : 30 + v;
    common_ok = ether_ok && msg_seen && length >= start && (field(f, 14 + v) >> 4) == 1
                && (field(f, 14 + v) & 1) == 0;

    if (ether_ok && msg_seen && msg == 0) begin
      int position;
      uword = '0;
      uword.kind = U_DROP;
      if (!(common_ok && symbol_ok)) begin
        expect_u.push_back(uword);
        return;
      end
      position = start;
      while (position < length) begin
        int number;
        int width;
        int mantissa;
        int payload;
        int have;
        if (length - position < 6) begin
          uword.kind = U_DROP;
          expect_u.push_back(uword);
          return;
        end
        number = f[position+3];
        width = f[position+4] >> 4;
        mantissa = (width == 0) ? 16 : width;
        if ((f[position+1] & 8) != 0 || number == 0 || (width != 0 && width < 6)
            || (f[position+4] & 15) != 1) begin
          uword.kind = U_DROP;
          expect_u.push_back(uword);
          return;
        end
        header = '0;
        header.eaxc_id = eaxc;
        header.slot_tag = slot_tag;
        header.symbol = symbol;
        header.section_id = {f[position], 4'(f[position+1] >> 4)};
        header.start_prb = {2'(f[position+1]), f[position+2]};
        header.num_prb = 8'(number);
        header.width = 4'(width);
        uword.kind = U_HEADER;
        uword.bytes = 0;
        uword.data = header;
        expect_u.push_back(uword);
        position += 6;
        payload = number * (3 * mantissa + 1);
        have = (length - position < payload) ? length - position : payload;
        for (int offset = 0; offset < have; offset += 8) begin
          int chunk = (have - offset < 8) ? have - offset : 8;
          uword.kind = U_DATA;
          uword.bytes = 3'(chunk - 1);
          uword.data = '0;
          for (int k = 0; k < chunk; k++) begin
            uword.data[8*k +: 8] = f[position+offset+k];
          end
          expect_u.push_back(uword);
        end
        if (have < payload) begin
          uword.kind = U_DROP;
          expect_u.push_back(uword);
          return;
        end
        position += payload;
      end
      return;
    end

    centry = '0;
    centry.drop = 1'b1;
    if (!(ether_ok && msg_seen && msg == 2 && common_ok && symbol_ok && field(f, 27 + v) == 1)) begin
      expect_c.push_back(centry);
      return;
    end
    for (int k = 0; k < field(f, 26 + v); k++) begin
      int position = start + 8 * k;
      if (position + 8 > length || (f[position+1] & 8) != 0 || (f[position+6] & 8'h80) != 0) begin
        centry = '0;
        centry.drop = 1'b1;
        expect_c.push_back(centry);
        return;
      end
      centry = '0;
      centry.rec.eaxc_id = eaxc;
      centry.rec.section_id = {f[position], 4'(f[position+1] >> 4)};
      centry.rec.slot_tag = slot_tag;
      centry.rec.start_symbol = symbol;
      centry.rec.num_symbol = 4'(f[position+5]);
      centry.rec.start_prb = {2'(f[position+1]), f[position+2]};
      centry.rec.num_prb = f[position+3];
      centry.rec.beam_id = {7'(f[position+6]), f[position+7]};
      centry.rec.comp_hdr = 8'(field(f, 28 + v));
      expect_c.push_back(centry);
    end
  endfunction

  // frame builders
  typedef struct {
    int section_id;
    int rb;
    int start_prb;
    int num_prb;
    int width;
    int method;
  } usection_t;

  function automatic void put_ethernet(ref frame_t f, input bit vlan, input logic [15:0] ether);
    f = {};
    for (int i = 0; i < 12; i++) f.push_back(8'($urandom));
    if (vlan) begin
      f.push_back(8'h81);
      f.push_back(8'h00);
      f.push_back(8'($urandom));
      f.push_back(8'($urandom));
    end
    f.push_back(ether[15:8]);
    f.push_back(ether[7:0]);
  endfunction

  function automatic void put_ecpri(ref frame_t f, input int revision, input int cbit,
                                    input int msg, input logic [15:0] eaxc);
    f.push_back(8'((revision << 4) | cbit));
    f.push_back(8'(msg));
    f.push_back(8'($urandom));
    f.push_back(8'($urandom));
    f.push_back(eaxc[15:8]);
    f.push_back(eaxc[7:0]);
    f.push_back(8'($urandom));
    f.push_back(8'($urandom));
  endfunction

  function automatic void put_timing(ref frame_t f, input int subframe, input int slot, input int symbol);
    f.push_back(8'((subframe << 4) | (slot >> 2)));
    f.push_back(8'(((slot & 3) << 6) | symbol));
  endfunction

  function automatic frame_t uplane_frame(bit vlan, logic [15:0] eaxc, int symbol, usection_t sections[$]);
    frame_t f;
    put_ethernet(f, vlan, 16'hAEFE);
    put_ecpri(f, 1, 0, 0, eaxc);
    f.push_back(8'h10);
    f.push_back(8'($urandom));
    put_timing(f, $urandom_range(0, 9), $urandom_range(0, 63), symbol);
    foreach (sections[i]) begin
      int mantissa = (sections[i].width == 0) ? 16 : sections[i].width;
      f.push_back(8'(sections[i].section_id >> 4));
      f.push_back(8'(((sections[i].section_id & 15) << 4) | (sections[i].rb << 3)
                     | ($urandom_range(0, 1) << 2) | (sections[i].start_prb >> 8)));
      f.push_back(8'(sections[i].start_prb));
      f.push_back(8'(sections[i].num_prb));
      f.push_back(8'((sections[i].width << 4) | sections[i].method));
      f.push_back(8'($urandom));
      for (int b = 0; b < sections[i].num_prb * (3 * mantissa + 1); b++) begin
        f.push_back(8'($urandom));
      end
    end
    return f;
  endfunction

  function automatic usection_t good_section(int width, int num_prb);
    usection_t s;
    s.section_id = $urandom_range(0, 4095);
    s.rb = 0;
    s.start_prb = $urandom_range(0, 1023);
    s.num_prb = num_prb;
    s.width = width & 15;
    s.method = 1;
    return s;
  endfunction

  function automatic frame_t cplane_frame(bit vlan, logic [15:0] eaxc, int count, int listed,
                                          int section_type, int bad_rb, int bad_ef);
    frame_t f;
    put_ethernet(f, vlan, 16'hAEFE);
    put_ecpri(f, 1, 0, 2, eaxc);
    f.push_back(8'h90);
    f.push_back(8'($urandom));
    put_timing(f, $urandom_range(0, 9), $urandom_range(0, 63), $urandom_range(0, 13));
    f.push_back(8'(listed));
    f.push_back(8'(section_type));
    f.push_back(8'($urandom));
    f.push_back(8'h00);
    for (int k = 0; k < count; k++) begin
      f.push_back(8'($urandom));
      f.push_back(8'(($urandom & 8'hF7) | ((k == bad_rb) ? 8'h08 : 8'h00)));
      f.push_back(8'($urandom));
      f.push_back(8'($urandom));
      f.push_back(8'($urandom));
      f.push_back(8'($urandom));
      f.push_back(8'(($urandom & 8'h7F) | ((k == bad_ef) ? 8'h80 : 8'h00)));
      f.push_back(8'($urandom));
    end
    return f;
  endfunction

  // link driver
  task automatic send(frame_t f, int gap);
    int beats = (f.size() + 7) / 8;
    logic ready_seen;
    for (int b = 0; b < beats; b++) begin
      rx_tvalid <= 1'b1;
      rx_tlast <= (b == beats - 1);
      for (int k = 0; k < 8; k++) begin
        int index = 8 * b + k;
        rx_tdata[8*k +: 8] <= (index < f.size()) ? f[index] : 8'($urandom);
        rx_tkeep[k] <= (index < f.size());
      end
      do begin
        @(posedge clk_mac);
        ready_seen = rx_tready;
        #1;
        if (count_stalls != 0 && !ready_seen) begin
          stalls++;
        end
      end while (!ready_seen);
      if (b == 0) begin
        model(f);
      end
    end
    rx_tvalid <= 1'b0;
    repeat (gap) @(posedge clk_mac);
    #1;
  endtask

  // core-side checkers
  // draw the core ready once a clock, as a register drives it
  always @(posedge clk_core) begin
    cplane_ready <= ($urandom_range(0, 99) < ready_percent);
    uplane_ready <= ($urandom_range(0, 99) < ready_percent);
  end

  always @(posedge clk_core) begin
    cplane_entry_t want_c;
    uplane_word_t want;
    logic [63:0] mask;
    if (cplane_valid && cplane_ready) begin
      c_seen++;
      if (expect_c.size() == 0) begin
        $display("ERROR: unexpected C-plane entry %h", cplane_entry);
        errors++;
      end else begin
        want_c = expect_c.pop_front();
        if (want_c !== cplane_entry) begin
          $display("ERROR: C-plane entry %h, expected %h", cplane_entry, want_c);
          errors++;
        end
      end
    end
    if (uplane_valid && uplane_ready) begin
      u_seen++;
      if (expect_u.size() == 0) begin
        $display("ERROR: unexpected U-plane word kind %0d", uplane_word.kind);
        errors++;
      end else begin
        want = expect_u.pop_front();
        mask = '1;
        if (want.kind == U_DATA) begin
          mask = (want.bytes == 3'd7) ? '1 : ((64'd1 << (8 * (int'(want.bytes) + 1))) - 1);
        end
        if (want.kind != uplane_word.kind
            || (want.kind != U_DROP && (want.data & mask) !== (uplane_word.data & mask))
            || (want.kind == U_DATA && want.bytes != uplane_word.bytes)) begin
          $display("ERROR: U-plane word %0d/%0d/%h, expected %0d/%0d/%h", uplane_word.kind,
                   uplane_word.bytes, uplane_word.data, want.kind, want.bytes, want.data);
          errors++;
        end
      end
    end
  end

  task automatic drain(string name);
    int wait_cycles = 0;
    while ((expect_c.size() != 0 || expect_u.size() != 0) && wait_cycles < 4000) begin
      @(posedge clk_core);
      wait_cycles++;
    end
    repeat (200) @(posedge clk_core);
    if (expect_c.size() != 0 || expect_u.size() != 0) begin
      $display("ERROR: %s left %0d C-plane and %0d U-plane entries unseen", name,
               expect_c.size(), expect_u.size());
      errors++;
      expect_c = {};
      expect_u = {};
    end
    @(posedge clk_mac);
    #1;
    $display("%s: done, %0d C-plane and %0d U-plane entries checked, %0d errors", name,
             c_seen, u_seen, errors);
  endtask

  // crossing reset in the order the clock unit guarantees
  task automatic crossing_reset();
    @(posedge clk_mac);
    run_mac <= 1'b0;
    @(posedge clk_core);
    run_core <= 1'b0;
    repeat (3) @(posedge clk_mac);
    expect_c = {};
    expect_u = {};
    clear_mac <= 1'b1;
    @(posedge clk_core);
    clear_core <= 1'b1;
    repeat (3) @(posedge clk_mac);
    clear_mac <= 1'b0;
    @(posedge clk_core);
    clear_core <= 1'b0;
    repeat (3) @(posedge clk_mac);
    run_core <= 1'b1;
    @(posedge clk_mac);
    run_mac <= 1'b1;
    @(posedge clk_mac);
    #1;
  endtask

  function automatic frame_t random_frame(bit allow_bad);
    frame_t f;
    usection_t sections[$];
    bit vlan = $urandom_range(0, 1);
    int kind = allow_bad ? $urandom_range(0, 19) : $urandom_range(0, 3);
    int widths[11] = '{6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 0};
    case (kind)
      0, 1, 2: begin
        int count = $urandom_range(1, 4);
        for (int i = 0; i < count; i++) begin
          sections.push_back(good_section(widths[$urandom_range(0, 10)], $urandom_range(1, 12)));
        end
        f = uplane_frame(vlan, 16'($urandom), $urandom_range(0, 13), sections);
      end
      3: begin
        int count = $urandom_range(0, 6);
        f = cplane_frame(vlan, 16'($urandom), count, count, 1, -1, -1);
      end
      4: begin
        sections.push_back(good_section(widths[$urandom_range(0, 10)], $urandom_range(1, 6)));
        sections.push_back(good_section(widths[$urandom_range(0, 10)], $urandom_range(1, 6)));
        case ($urandom_range(0, 3))
          0: sections[1].rb = 1;
          1: sections[1].num_prb = 0;
          2: sections[1].width = $urandom_range(1, 5);
          default: sections[1].method = $urandom_range(2, 15);
        endcase
        f = uplane_frame(vlan, 16'($urandom), $urandom_range(0, 13), sections);
      end
      5: begin
        sections.push_back(good_section(widths[$urandom_range(0, 10)], $urandom_range(1, 6)));
        sections.push_back(good_section(widths[$urandom_range(0, 10)], $urandom_range(1, 6)));
        f = uplane_frame(vlan, 16'($urandom), $urandom_range(0, 13), sections);
        f = f[0 : $urandom_range(0, f.size() - 1)];
      end
      6: begin
        int count = $urandom_range(1, 6);
        f = cplane_frame(vlan, 16'($urandom), count, count, 1, -1, -1);
        f = f[0 : $urandom_range(0, f.size() - 1)];
      end
      7: begin
        int count = $urandom_range(1, 6);
        f = cplane_frame(vlan, 16'($urandom), count, count, 1, $urandom_range(0, count - 1),
                         $urandom_range(0, 1) ? $urandom_range(0, count - 1) : -1);
      end
      8: begin
        int count = $urandom_range(1, 6);
        f = cplane_frame(vlan, 16'($urandom), count, $urandom_range(0, count + 2),
                         $urandom_range(0, 3) == 0 ? 3 : 1, -1, -1);
      end
      9: begin
        sections.push_back(good_section(widths[$urandom_range(0, 10)], $urandom_range(1, 6)));
        f = uplane_frame(vlan, 16'($urandom), $urandom_range(0, 15), sections);
        case ($urandom_range(0, 4))
          0: f[12 + (vlan ? 4 : 0)] = 8'h88;
          1: f[14 + (vlan ? 4 : 0)] = 8'h20;
          2: f[14 + (vlan ? 4 : 0)] = 8'h11;
          3: f[15 + (vlan ? 4 : 0)] = 8'(5);
          default: begin
          end
        endcase
      end
      default: begin
        sections.push_back(good_section(widths[$urandom_range(0, 10)], $urandom_range(1, 8)));
        f = uplane_frame(vlan, 16'($urandom), $urandom_range(0, 13), sections);
      end
    endcase
    return f;
  endfunction

  initial begin
    frame_t f;
    usection_t sections[$];
    int frames;

    // resets and crossing start
    repeat (4) @(posedge clk_mac);
    rst_mac <= 1'b0;
    rst_core <= 1'b0;
    repeat (2) @(posedge clk_mac);
    run_core <= 1'b1;
    run_mac <= 1'b1;
    repeat (2) @(posedge clk_mac);
    #1;

    // directed U-plane frames
    $display("directed: U-plane at W=6, 9 and 16, with and without VLAN");
    sections = {good_section(9, 3)};
    send(uplane_frame(1'b0, 16'h1234, 3, sections), 3);
    sections = {good_section(6, 4), good_section(9, 2), good_section(0, 3)};
    send(uplane_frame(1'b1, 16'hBEEF, 13, sections), 3);
    sections = {good_section(16, 1), good_section(6, 1)};
    send(uplane_frame(1'b0, 16'h0001, 0, sections), 3);
    sections = {};
    send(uplane_frame(1'b1, 16'h0002, 5, sections), 3);
    drain("directed U-plane");

    // directed C-plane frames
    $display("directed: C-plane with several sections");
    send(cplane_frame(1'b0, 16'h4321, 3, 3, 1, -1, -1), 3);
    send(cplane_frame(1'b1, 16'h8765, 5, 5, 1, -1, -1), 3);
    send(cplane_frame(1'b0, 16'h0F0F, 4, 2, 1, -1, -1), 3);
    send(cplane_frame(1'b1, 16'h0F0F, 0, 0, 1, -1, -1), 3);
    drain("directed C-plane");

    // directed malformed frames
    $display("directed: malformed frames");
    sections = {good_section(9, 2)};
    f = uplane_frame(1'b0, 16'h1111, 2, sections);
    f[12] = 8'h08;
    send(f, 3);
    f = uplane_frame(1'b1, 16'h1111, 2, sections);
    f[18] = 8'h20;
    send(f, 3);
    f = uplane_frame(1'b0, 16'h1111, 14, sections);
    send(f, 3);
    sections = {good_section(9, 2), good_section(6, 2)};
    sections[1].rb = 1;
    send(uplane_frame(1'b0, 16'h2222, 1, sections), 3);
    sections = {good_section(16, 2), good_section(6, 2)};
    sections[1].num_prb = 0;
    send(uplane_frame(1'b1, 16'h2222, 1, sections), 3);
    sections = {good_section(4, 2)};
    send(uplane_frame(1'b0, 16'h2222, 1, sections), 3);
    sections = {good_section(9, 3)};
    f = uplane_frame(1'b0, 16'h3333, 4, sections);
    send(f[0:f.size()-20], 3);
    send(f[0:28], 3);
    send(f[0:9], 3);
    send(f[0:0], 3);
    f = cplane_frame(1'b0, 16'h4444, 3, 3, 1, -1, -1);
    send(f[0:f.size()-3], 3);
    send(cplane_frame(1'b1, 16'h4444, 3, 3, 1, 1, -1), 3);
    send(cplane_frame(1'b0, 16'h4444, 3, 3, 1, -1, 2), 3);
    send(cplane_frame(1'b0, 16'h4444, 3, 3, 2, -1, -1), 3);
    send(cplane_frame(1'b0, 16'h4444, 3, 4, 1, -1, -1), 3);
    drain("directed malformed");

    // random frames with gaps and core back-pressure
    $display("random: 400 frames, random gaps, 60%% core ready");
    ready_percent = 60;
    for (int i = 0; i < 400; i++) begin
      send(random_frame(1'b1), $urandom_range(0, 5));
    end
    drain("random");
    ready_percent = 100;

    // line rate
    $display("line rate: one or two sections of 16 to 24 PRBs at W=6..16, 3 idle cycles");
    count_stalls = 1;
    frames = 0;
    for (int w = 6; w <= 16; w++) begin
      for (int repeat_count = 0; repeat_count < 6; repeat_count++) begin
        sections = {good_section(w, $urandom_range(16, 24))};
        if (repeat_count % 2 == 1) begin
          sections.push_back(good_section($urandom_range(6, 16), $urandom_range(16, 24)));
        end
        send(uplane_frame(repeat_count % 3 == 0, 16'($urandom), $urandom_range(0, 13), sections), 3);
        frames++;
        if (repeat_count == 2) begin
          send(cplane_frame(1'b1, 16'($urandom), 4, 4, 1, -1, -1), 3);
          frames++;
        end
      end
    end
    count_stalls = 0;
    drain("line rate");
    $display("FIGURE rx_stall_cycles %0d over %0d frames", stalls, frames);
    if (stalls != 0) begin
      $display("ERROR: link stalled at line rate");
      errors++;
    end

    // line rate with short sections
    $display("line rate: W=6, sections of 1 to 16 PRBs in frames of about 1,400 bytes");
    count_stalls = 1;
    stalls = 0;
    frames = 0;
    for (int size = 1; size <= 16; size++) begin
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
        sections = {};
        for (int k = 0; k < 1374 / (6 + 19 * size); k++) begin
          sections.push_back(good_section(6, size));
        end
        send(uplane_frame(repeat_count == 1, 16'($urandom), $urandom_range(0, 13), sections), 3);
        frames++;
      end
    end
    count_stalls = 0;
    drain("short sections");
    $display("FIGURE rx_stall_cycles_short %0d over %0d frames", stalls, frames);
    if (stalls != 0) begin
      $display("ERROR: link stalled at line rate with short sections");
      errors++;
    end

    // line rate with long sections in jumbo frames
    $display("line rate: W=6, sections of 64 to 255 PRBs in frames of about 9,000 bytes");
    count_stalls = 1;
    stalls = 0;
    frames = 0;
    for (int repeat_count = 0; repeat_count < 16; repeat_count++) begin
      int bytes;
      int size;
      bytes = 26;
      sections = {};
      forever begin
        size = $urandom_range(64, 255);
        if (bytes + 6 + 19 * size > 9000) begin
          break;
        end
        sections.push_back(good_section(6, size));
        bytes += 6 + 19 * size;
      end
      send(uplane_frame(repeat_count % 4 == 1, 16'($urandom), $urandom_range(0, 13), sections), 3);
      frames++;
    end
    count_stalls = 0;
    drain("long sections");
    $display("FIGURE rx_stall_cycles_long %0d over %0d frames", stalls, frames);
    if (stalls != 0) begin
      $display("ERROR: link stalled at line rate with long sections");
      errors++;
    end

    // crossing reset in mid-frame
    $display("crossing reset: run falls in mid-frame");
    sections = {good_section(12, 20)};
    fork
      send(uplane_frame(1'b0, 16'h5555, 6, sections), 3);
      begin
        repeat (30) @(posedge clk_mac);
        crossing_reset();
      end
    join
    sections = {good_section(7, 5), good_section(15, 3)};
    send(uplane_frame(1'b1, 16'h6666, 7, sections), 3);
    send(cplane_frame(1'b0, 16'h7777, 2, 2, 1, -1, -1), 3);
    drain("crossing reset");

    // crossing reset with both U-plane FIFOs in use
    $display("crossing reset: run falls among short sections, 50%% core ready");
    ready_percent = 50;
    for (int cut = 20; cut < 26; cut++) begin
      sections = {};
      for (int k = 0; k < 12; k++) begin
        sections.push_back(good_section(6, $urandom_range(1, 2)));
      end
      fork
        send(uplane_frame(1'b0, 16'h5A5A, 6, sections), 3);
        begin
          repeat (cut) @(posedge clk_mac);
          crossing_reset();
        end
      join
      sections = {good_section(6, 1), good_section(6, 2), good_section(6, 1)};
      send(uplane_frame(cut % 2 == 1, 16'hA5A5, 7, sections), 3);
    end
    drain("crossing reset among short sections");
    ready_percent = 100;

    // crossing reset between frames, then a transfer in the first cycle
    sections = {good_section(8, 2)};
    send(uplane_frame(1'b0, 16'h8888, 1, sections), 0);
    crossing_reset();
    send(uplane_frame(1'b0, 16'h9999, 2, sections), 0);
    drain("reset between frames");

    if (errors == 0) begin
      $display("PASS tb_ingress");
    end else begin
      $display("FAIL tb_ingress: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_ingress: time-out");
    $finish;
  end

endmodule
