// Header checks, sequence gaps and counter snapshots of one link path
`timescale 1ns / 1ps

module tb_linkcheck;

  import link_model_pkg::*;

  localparam int H = 16;
  localparam int V = 12;
  localparam logic [23:0] OUR_D_ID = 24'h0A1B2C;
  localparam logic [23:0] OUR_S_ID = 24'h3D4E5F;

  // Results
  int passed = 0;
  int failed = 0;
  bit wrong_expectation = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endfunction

  // Clocks and resets
  logic link_clk = 1'b0, pix_clk = 1'b0, reg_clk = 1'b0;
  logic link_rst = 1'b1, pix_rst = 1'b1, reg_rst = 1'b1;

  always #4.706 link_clk = !link_clk;
  always #7.692 pix_clk = !pix_clk;
  always #10 reg_clk = !reg_clk;

  // Unit under test
  logic [19:0]  rx_word = '0;
  logic         los = 1'b0, cdr_lock = 1'b1;
  logic [10:0]  cfg_h_active = 11'(H), cfg_v_active = 11'(V);
  logic [17:0]  cfg_hdr_expect = 18'h06144;
  logic [23:0]  cfg_hdr_d_id = '0, cfg_hdr_s_id = '0;
  logic         word_sync, ev_sync_lost, ev_sync_gained;
  logic         ev_foreign;
  logic [7:0]   foreign_reasons;
  logic         rec_flush = 1'b0;
  logic [7:0]   slot_busy = '0;
  logic         rec_valid, rec_complete;
  logic [2:0]   rec_slot;
  logic [15:0]  rec_count;
  logic [9:0]   rec_line;
  logic [12:0]  rd_addr = '0;
  logic [35:0]  rd_data;
  logic         snap_req = 1'b0, snap_done, st_word_sync;
  logic [159:0] snap_data;

  link_path dut (
    .link_clk        (link_clk),
    .link_rst        (link_rst),
    .rx_word         (rx_word),
    .los             (los),
    .cdr_lock        (cdr_lock),
    .cfg_h_active    (cfg_h_active),
    .cfg_v_active    (cfg_v_active),
    .cfg_hdr_expect  (cfg_hdr_expect),
    .cfg_hdr_d_id    (cfg_hdr_d_id),
    .cfg_hdr_s_id    (cfg_hdr_s_id),
    .word_sync       (word_sync),
    .ev_sync_lost    (ev_sync_lost),
    .ev_sync_gained  (ev_sync_gained),
    .ev_foreign      (ev_foreign),
    .foreign_reasons (foreign_reasons),
    .pix_clk         (pix_clk),
    .pix_rst         (pix_rst),
    .rec_flush       (rec_flush),
    .slot_busy       (slot_busy),
    .rec_valid       (rec_valid),
    .rec_complete    (rec_complete),
    .rec_slot        (rec_slot),
    .rec_count       (rec_count),
    .rec_line        (rec_line),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .snap_req        (snap_req),
    .snap_done       (snap_done),
    .snap_data       (snap_data),
    .st_word_sync    (st_word_sync)
  );

  // Registers that the link path forms a clock ahead of their use must equal, in the clock of
  // use, what the same check gives on the live values.
  int header_decisions = 0, header_early_errors = 0;
  int frame_ends = 0, pixels_early_errors = 0;

  always @(posedge link_clk)
    if (!link_rst) begin
      if (dut.u_deframer.data_word && !dut.u_deframer.frame_sof_i
          && dut.u_deframer.word_count == 12'(dut.u_deframer.HEADER_WORDS - 1)) begin
        header_decisions++;
        if (dut.u_deframer.header_clean != (dut.u_deframer.reasons == '0)) header_early_errors++;
      end
      if (dut.u_line_store.frm_end) begin
        frame_ends++;
        if (dut.u_line_store.pixels_done != (dut.u_line_store.frame_pixels == dut.u_line_store.half_pixels
                                              && dut.u_line_store.byte_phase == 2'd0))
          pixels_early_errors++;
      end
    end

  // Test pattern generator
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  // Line symbol stream
  bit         disparity_positive = 0;
  logic [9:0] line_symbols[$];
  longint     bits_queued = 0;
  longint     bits_sent = 0;
  logic [39:0] word_bits = '0;
  int         word_bit_count = 0;

  function automatic void send_char(input logic [7:0] value, input bit control = 0);
    logic [10:0] coded = encode_symbol(value, control, disparity_positive);
    logic [9:0]  symbol = coded[9:0];
    disparity_positive = coded[10];
    line_symbols.push_back(symbol);
    bits_queued += 10;
  endfunction

  function automatic void send_idle();
    send_char(8'hBC, 1); send_char(8'h95); send_char(8'hB5); send_char(8'hB5);
  endfunction

  function automatic void send_idles(input int count);
    for (int i = 0; i < count; i++) send_idle();
  endfunction

  // One invalid word: an idle set moved by one character puts K28.5 into symbol 1.
  // Every symbol stays a valid code, so no other word is disturbed.
  function automatic void send_misplaced_comma();
    send_char(8'hB5);
    send_idle();
    send_char(8'hB5);
  endfunction

  // Busy windows for overruns, in line bit positions
  longint busy_from[$];
  longint busy_until[$];

  // Word driver: idles fill in whenever the stream runs dry.
  always @(posedge link_clk) begin
    logic [19:0] word;
    while (line_symbols.size() < 2) send_idle();
    while (word_bit_count < 20) begin
      word_bits |= 40'(line_symbols.pop_front()) << word_bit_count;
      word_bit_count += 10;
    end
    word = word_bits[19:0];
    word_bits >>= 20;
    word_bit_count -= 20;
    bits_sent += 20;
    rx_word <= word;
    if (busy_from.size() > 0 && bits_sent >= busy_from[0]) begin
      slot_busy <= 8'hFF;
      void'(busy_from.pop_front());
    end
    if (busy_until.size() > 0 && bits_sent >= busy_until[0]) begin
      slot_busy <= 8'h00;
      void'(busy_until.pop_front());
    end
  end

  // CRC-32 of the frame, bit by bit
  logic [7:0] frame_bytes[$];

  function automatic logic [31:0] crc32_of(input int length);
    logic [31:0] crc = '1;
    for (int n = 0; n < length; n++) crc = crc32_byte(crc, frame_bytes[n]);
    return ~crc;
  endfunction

  // Frame faults
  localparam int F_NONE      = 0;
  localparam int F_R_CTL     = 1;
  localparam int F_D_ID      = 2;
  localparam int F_S_ID      = 3;
  localparam int F_TYPE      = 4;
  localparam int F_CS_CTL    = 5;
  localparam int F_DF_CTL    = 6;
  localparam int F_F_CTL_LOW = 7;
  localparam int F_F_CTL_TOP = 8;
  localparam int F_SEQ_ID    = 9;
  localparam int F_LONG      = 10;
  localparam int F_SHORT     = 11;
  localparam int F_WORD15    = 12;
  localparam int F_R_CTL_TYPE = 13;
  localparam int F_F_CTL_B22  = 14;
  localparam int F_F_CTL_B21  = 15;

  // Fields of a well-formed frame, changed per configuration
  logic [7:0] good_r_ctl = 8'h44;
  logic [7:0] good_type  = 8'h61;
  int         geometry_v = V;

  function automatic logic [7:0] pixel_byte(input logic [31:0] count, input int line, input int pixel,
                                            input int colour);
    return 8'(count * 5 + line * 37 + pixel * 3 + colour * 101 + 7);
  endfunction

  int cut_bytes = -1;
  bit cut_sync = 0;

  // Builds and queues one frame. SEQ_CNT 0 makes a container header frame.
  function automatic void send_frame(input logic [15:0] seq_cnt, input logic [31:0] count,
                                     input logic [7:0] seq_id, input int fault, input bit crc_bad,
                                     input bit eof_t);
    logic [31:0] crc;
    logic [23:0] f_ctl;
    int          payload_bytes;
    int          line, half;
    logic [31:0] object_size;
    bit          header_frame = seq_cnt == 0;

    f_ctl = {4'b0011, 20'(next_random())};
    frame_bytes.delete();
    frame_bytes.push_back(fault == F_R_CTL || fault == F_R_CTL_TYPE ? good_r_ctl ^ 8'h01 : good_r_ctl);
    frame_bytes.push_back(fault == F_D_ID ? OUR_D_ID[23:16] ^ 8'h80 : OUR_D_ID[23:16]);
    frame_bytes.push_back(OUR_D_ID[15:8]);
    frame_bytes.push_back(OUR_D_ID[7:0]);
    frame_bytes.push_back(fault == F_CS_CTL ? 8'h01 : 8'h00);
    frame_bytes.push_back(OUR_S_ID[23:16]);
    frame_bytes.push_back(OUR_S_ID[15:8]);
    frame_bytes.push_back(fault == F_S_ID ? OUR_S_ID[7:0] ^ 8'h04 : OUR_S_ID[7:0]);
    frame_bytes.push_back(fault == F_TYPE || fault == F_R_CTL_TYPE ? good_type ^ 8'h03 : good_type);
    if (fault == F_F_CTL_LOW) f_ctl[23:20] = 4'b0010;
    if (fault == F_F_CTL_TOP) f_ctl[23:20] = 4'b1011;
    if (fault == F_F_CTL_B22) f_ctl[23:20] = 4'b0111;
    if (fault == F_F_CTL_B21) f_ctl[23:20] = 4'b0001;
    frame_bytes.push_back(f_ctl[23:16]);
    frame_bytes.push_back(f_ctl[15:8]);
    frame_bytes.push_back(f_ctl[7:0]);
    frame_bytes.push_back(fault == F_SEQ_ID ? seq_id ^ 8'h5A : seq_id);
    frame_bytes.push_back(fault == F_DF_CTL ? 8'h40 : 8'h00);
    frame_bytes.push_back(seq_cnt[15:8]);
    frame_bytes.push_back(seq_cnt[7:0]);
    for (int i = 0; i < 4; i++) frame_bytes.push_back(8'(next_random()));
    // The profile gives no use to a container header's Parameter, so it carries no count.
    for (int i = 0; i < 4; i++) frame_bytes.push_back(header_frame ? 8'h00 : count[24 - 8*i +: 8]);

    if (header_frame) begin
      payload_bytes = fault == F_LONG ? 92 : 88;
      for (int i = 0; i < payload_bytes; i++) frame_bytes.push_back(8'(next_random()));
      frame_bytes[24] = count[31:24]; frame_bytes[25] = count[23:16];
      frame_bytes[26] = count[15:8];  frame_bytes[27] = count[7:0];
      object_size = 32'(3 * H * geometry_v) + (fault == F_WORD15 ? 32'(3 * H) : 32'h0);
      frame_bytes[24 + 60] = object_size[31:24]; frame_bytes[24 + 61] = object_size[23:16];
      frame_bytes[24 + 62] = object_size[15:8];  frame_bytes[24 + 63] = object_size[7:0];
    end else begin
      line = (int'(seq_cnt) - 1) / 2;
      half = (int'(seq_cnt) - 1) % 2;
      payload_bytes = 3 * H / 2 + (fault == F_LONG ? 4 : 0) - (fault == F_SHORT ? 4 : 0);
      for (int i = 0; i < payload_bytes; i++)
        frame_bytes.push_back(pixel_byte(count, line, half * H / 2 + i / 3, i % 3));
    end

    crc = crc32_of(frame_bytes.size());
    if (crc_bad) crc ^= 32'h0000_0100;
    for (int i = 0; i < 4; i++) frame_bytes.push_back(crc[8*i +: 8]);

    send_char(8'hBC, 1); send_char(8'hB5);
    send_char(header_frame ? 8'h56 : 8'h36); send_char(header_frame ? 8'h56 : 8'h36);
    if (cut_bytes >= 0) begin
      for (int i = 0; i < cut_bytes; i++) send_char(frame_bytes[i]);
      if (cut_sync) for (int i = 0; i < 4; i++) send_misplaced_comma();
      return;
    end
    foreach (frame_bytes[i]) send_char(frame_bytes[i]);
    send_char(8'hBC, 1);
    send_char(disparity_positive ? 8'hB5 : 8'h95);
    send_char(eof_t ? 8'h75 : 8'hD5); send_char(eof_t ? 8'h75 : 8'hD5);
  endfunction

  // Expected results
  logic [25:0] expected_complete[$];    // {count[15:0], line}
  logic [7:0]  expected_foreign[$];
  int          expected_delta[10];
  int          frames_queued = 0;
  int          invalidates_expected = 0;

  // Container plan, indexed by SEQ_CNT (0 is the container header frame)
  int          plan_fault[2*V + 2];
  bit          plan_crc_bad[2*V + 2];
  bit          plan_drop[2*V + 2];
  bit          plan_busy[2*V + 2];
  int          plan_lines;
  int          plan_extra_fault;
  bit          plan_extra_crc_bad;
  int          plan_line_seq_id_offset;
  int          plan_header_count_offset;
  int          plan_header_again[2*V + 2];  // fault of a header of the same count after frame i, or -1
  bit          plan_header_again_crc_bad;
  int          plan_idles;
  int          plan_cut_after;
  bit          plan_cut_sync;
  int          plan_abandoned_line;

  task automatic clear_plan();
    for (int i = 0; i < 2*V + 2; i++) begin
      plan_fault[i] = F_NONE;
      plan_crc_bad[i] = 0;
      plan_drop[i] = 0;
      plan_busy[i] = 0;
      plan_header_again[i] = -1;
    end
    plan_header_again_crc_bad = 0;
    plan_abandoned_line = -1;
    plan_idles = 6;
    plan_cut_after = -1;
    plan_cut_sync = 0;
    plan_lines = geometry_v;
    plan_extra_fault = -1;
    plan_extra_crc_bad = 0;
    plan_line_seq_id_offset = 0;
    plan_header_count_offset = 0;
  endtask

  function automatic logic [7:0] fault_reasons(input int fault);
    case (fault)
      F_R_CTL:      return 8'h01;
      F_D_ID:       return 8'h02;
      F_S_ID:       return 8'h04;
      F_TYPE:       return 8'h08;
      F_CS_CTL:     return 8'h10;
      F_DF_CTL:     return 8'h10;
      F_F_CTL_LOW:  return 8'h20;
      F_F_CTL_TOP:  return 8'h20;
      F_F_CTL_B22:  return 8'h20;
      F_F_CTL_B21:  return 8'h20;
      F_SEQ_ID:     return 8'h40;
      F_R_CTL_TYPE: return 8'h09;
      default:      return 8'h80;
    endcase
  endfunction

  // Queues one container by the plan and books what must come out. Faults whose
  // check is switched off by the configuration are passed with foreign_off.
  task automatic send_container(input logic [31:0] count, input logic [7:0] seq_id,
                                input bit foreign_off = 0);
    int  last_seq = 2 * plan_lines;
    bit  half_ok[2];
    int  seq;
    logic [7:0] frame_seq_id;

    for (seq = 0; seq <= last_seq; seq++) begin
      if (plan_drop[seq]) continue;
      if (plan_busy[seq]) begin
        busy_from.push_back(bits_queued);
        busy_until.push_back(bits_queued + 1000);
      end
      frame_seq_id = seq == 0 ? seq_id : seq_id + 8'(plan_line_seq_id_offset);
      send_frame(16'(seq), seq == 0 ? count + 32'(plan_header_count_offset) : count, frame_seq_id,
                 plan_fault[seq], plan_crc_bad[seq], seq == last_seq);
      frames_queued++;
      if (plan_crc_bad[seq]) expected_delta[3]++;
      if (plan_fault[seq] != F_NONE && !plan_crc_bad[seq] && !foreign_off) begin
        expected_foreign.push_back(fault_reasons(plan_fault[seq]) ^
                                   (wrong_expectation && plan_fault[seq] == F_R_CTL ? 8'h80 : 8'h00));
        expected_delta[9]++;
      end
      send_idles(plan_idles);

      // container header cut after word 29
      if (plan_cut_after == seq) begin
        cut_bytes = 60;
        cut_sync = plan_cut_sync;
        send_frame(16'd0, count, seq_id, F_NONE, 0, 0);
        cut_bytes = -1;
        cut_sync = 0;
        frames_queued++;
        send_idles(plan_cut_sync ? 40 : 6);
        if (plan_cut_sync) begin
          expected_delta[0]++;
          expected_delta[1]++;
          expected_delta[2] += 4;
        end
      end

      // container header again, between two lines
      if (plan_header_again[seq] >= 0) begin
        send_frame(16'd0, count, seq_id, plan_header_again[seq], plan_header_again_crc_bad, 0);
        frames_queued++;
        if (plan_header_again_crc_bad) expected_delta[3]++;
        else if (plan_header_again[seq] != F_NONE) begin
          expected_foreign.push_back(fault_reasons(plan_header_again[seq]));
          expected_delta[9]++;
        end
        send_idles(plan_idles);
      end
    end
    if (plan_extra_fault >= 0) begin
      send_frame(16'(last_seq + 1), count, seq_id, plan_extra_fault, plan_extra_crc_bad, 0);
      frames_queued++;
      if (plan_extra_crc_bad) expected_delta[3]++;
      else begin
        expected_foreign.push_back(8'h80);
        expected_delta[9]++;
      end
      send_idles(6);
    end
    send_idles(4);

    // A line completes when both halves arrive clean and its start was not refused.
    for (int line = 0; line < plan_lines; line++) begin
      for (int half = 0; half < 2; half++) begin
        seq = 1 + 2 * line + half;
        half_ok[half] = !plan_drop[seq] && !plan_crc_bad[seq] &&
                        (plan_fault[seq] == F_NONE || (foreign_off && plan_fault[seq] != F_LONG &&
                                                       plan_fault[seq] != F_SHORT));
      end
      if (half_ok[0] && half_ok[1] && !plan_busy[1 + 2 * line] && line != plan_abandoned_line) begin
        expected_complete.push_back({count[15:0], 10'(line)});
        expected_delta[5]++;
      end
      if (plan_busy[1 + 2 * line]) expected_delta[7]++;
    end
  endtask

  task automatic good_container(input logic [31:0] count);
    clear_plan();
    send_container(count, 8'(count * 3 + 1));
  endtask

  // Monitors
  logic [7:0] foreign_seen[$];
  int         foreign_held_errors = 0;
  logic [7:0] reasons_before = '0;
  bit         unknown_seen = 0;

  // A link reset may clear the reasons, so the hold check starts again after it.
  always @(posedge link_clk) begin
    #1;
    if (link_rst) reasons_before = foreign_reasons;
    else begin
      if (!unknown_seen && (^{ev_foreign, foreign_reasons, word_sync}) === 1'bx) begin
        unknown_seen = 1;
        check(0, "unknown link-domain output after reset");
      end
      if (ev_foreign === 1'b1) foreign_seen.push_back(foreign_reasons);
      else if (foreign_reasons !== reasons_before) foreign_held_errors++;
      reasons_before = foreign_reasons;
    end
  end

  logic [25:0] complete_seen[$];
  logic [2:0]  slot_seen[$];
  int          invalidates_seen = 0;
  int          record_errors = 0;
  bit          slot_open[8];

  always @(posedge pix_clk) begin
    #1;
    if (pix_rst) begin
      for (int s = 0; s < 8; s++) slot_open[s] = 0;
    end else if (rec_valid === 1'b1) begin
      if (rec_complete) begin
        if (!slot_open[rec_slot]) record_errors++;
        slot_open[rec_slot] = 0;
        complete_seen.push_back({rec_count, rec_line});
        slot_seen.push_back(rec_slot);
      end else begin
        slot_open[rec_slot] = 1;
        invalidates_seen++;
      end
    end else if (rec_valid !== 1'b0) begin
      record_errors++;
    end
  end

  // Slot contents of every complete record, checked at four pixels
  int content_errors = 0;
  int content_checked = 0;
  int content_next = 0;

  initial begin
    int     pixels[4];
    logic [35:0] expected;
    logic [25:0] tag;
    pixels = '{0, H / 2 - 1, H / 2, H - 1};
    forever begin
      @(posedge pix_clk);
      if (pix_rst) content_next = complete_seen.size();
      else if (content_next < complete_seen.size()) begin
        tag = complete_seen[content_next];
        for (int i = 0; i < 4; i++) begin
          rd_addr <= {slot_seen[content_next], 10'(pixels[i])};
          repeat (4) @(posedge pix_clk);
          expected = {tag[13:10], tag[7:0], pixel_byte(32'(tag[25:10]), int'(tag[9:0]), pixels[i], 0),
                      pixel_byte(32'(tag[25:10]), int'(tag[9:0]), pixels[i], 1),
                      pixel_byte(32'(tag[25:10]), int'(tag[9:0]), pixels[i], 2)};
          if (rd_data !== expected) begin
            if (content_errors < 5)
              $display("slot %0d pixel %0d of count %0d line %0d reads %h, expected %h",
                       slot_seen[content_next], pixels[i], tag[25:10], tag[9:0], rd_data, expected);
            content_errors++;
          end
          content_checked++;
        end
        content_next++;
      end
    end
  end

  // Snapshots
  int   snapshot_sum[10];
  int   snapshots_taken = 0;
  bit   snapshot_storm = 0;
  bit   snapshot_timeout = 0;
  logic [159:0] last_snapshot;

  task automatic take_snapshot(output logic [159:0] value);
    int waited = 0;
    @(posedge reg_clk);
    snap_req <= 1'b1;
    @(posedge reg_clk);
    snap_req <= 1'b0;
    #1;
    while (snap_done !== 1'b1 && waited < 4000) begin
      @(posedge reg_clk);
      #1;
      waited++;
    end
    if (snap_done !== 1'b1) begin
      snapshot_timeout = 1;
      value = '0;
    end else begin
      value = snap_data;
    end
    snapshots_taken++;
    for (int i = 0; i < 10; i++) snapshot_sum[i] += int'(value[16*i +: 16]);
  endtask

  initial begin
    logic [159:0] value;
    forever begin
      @(posedge reg_clk);
      if (snapshot_storm) begin
        take_snapshot(value);
        repeat (snapshots_taken % 5) @(posedge reg_clk);
      end
    end
  end

  // Steps
  task automatic run_out();
    while (line_symbols.size() > 4) @(posedge link_clk);
    repeat (80) @(posedge link_clk);
    repeat (40) @(posedge pix_clk);
  endtask

  string counter_name[10] = '{"sync lost", "sync acquired", "invalid words", "CRC errors", "frames ended",
                              "good lines", "bad lines", "overruns", "sequence gaps", "foreign frames"};

  task automatic start_case();
    logic [159:0] value;
    run_out();
    while (content_next < complete_seen.size()) @(posedge pix_clk);
    take_snapshot(value);
    for (int i = 0; i < 10; i++) expected_delta[i] = 0;
    frames_queued = 0;
    expected_complete.delete();
    expected_foreign.delete();
    complete_seen.delete();
    slot_seen.delete();
    content_next = 0;
    foreign_seen.delete();
    invalidates_seen = 0;
  endtask

  // Compares everything booked since start_case. Claimed lines are the good and the
  // bad ones unless the case gives another count of invalidate records.
  task automatic finish_case(input string name, input int bad_lines, input int gaps,
                             input int invalidates = -1);
    logic [159:0] value;
    logic [25:0]  seen_tag, wanted_tag;
    int           got;
    run_out();
    repeat (60) @(posedge pix_clk);
    take_snapshot(value);
    expected_delta[4] = frames_queued;
    expected_delta[6] = bad_lines;
    expected_delta[8] = gaps;

    check(foreign_seen.size() == expected_foreign.size(),
          $sformatf("%s: %0d foreign pulses, expected %0d", name, foreign_seen.size(), expected_foreign.size()));
    for (int i = 0; i < foreign_seen.size() && i < expected_foreign.size(); i++)
      check(foreign_seen[i] == expected_foreign[i],
            $sformatf("%s: foreign reasons %02h, expected %02h", name, foreign_seen[i], expected_foreign[i]));

    check(complete_seen.size() == expected_complete.size(),
          $sformatf("%s: %0d complete records, expected %0d", name, complete_seen.size(), expected_complete.size()));
    for (int i = 0; i < complete_seen.size() && i < expected_complete.size(); i++)
      if (complete_seen[i] != expected_complete[i]) begin
        seen_tag = complete_seen[i];
        wanted_tag = expected_complete[i];
        check(0, $sformatf("%s: complete record %0d has count %0d line %0d, expected count %0d line %0d",
                           name, i, seen_tag[25:10], seen_tag[9:0], wanted_tag[25:10], wanted_tag[9:0]));
        break;
      end

    if (invalidates < 0) invalidates = expected_delta[5] + bad_lines;
    check(invalidates_seen == invalidates,
          $sformatf("%s: %0d invalidate records, expected %0d", name, invalidates_seen, invalidates));

    for (int i = 0; i < 10; i++) begin
      got = int'(value[16*i +: 16]);
      check(got == expected_delta[i],
            $sformatf("%s: counter %s is %0d, expected %0d", name, counter_name[i], got, expected_delta[i]));
    end
    check(!snapshot_timeout, $sformatf("%s: snapshot answered", name));
    check(record_errors == 0, $sformatf("%s: record order on the pixel side", name));
  endtask

  // Link and pixel side reset, with the configuration loaded during it
  task automatic reset_link();
    run_out();
    @(posedge link_clk);
    link_rst <= 1'b1;
    pix_rst <= 1'b1;
    repeat (8) @(posedge link_clk);
    link_rst <= 1'b0;
    @(posedge pix_clk);
    pix_rst <= 1'b0;
    send_idles(8);
    run_out();
    check(word_sync === 1'b1, "word sync after a link reset");
  endtask

  logic [31:0] count = 32'h0001_0000;
  logic [7:0]  seq_id = 8'h20;

  int fault_list[14] = '{F_R_CTL, F_TYPE, F_CS_CTL, F_DF_CTL, F_F_CTL_LOW, F_F_CTL_TOP, F_F_CTL_B22,
                         F_F_CTL_B21, F_SEQ_ID, F_LONG, F_SHORT, F_R_CTL_TYPE, F_D_ID, F_S_ID};
  string fault_name[14] = '{"R_CTL", "TYPE", "CS_CTL", "DF_CTL", "F_CTL 0010", "F_CTL 1011", "F_CTL 0111",
                            "F_CTL 0001", "SEQ_ID", "long payload", "short payload", "R_CTL and TYPE",
                            "D_ID unchecked", "S_ID unchecked"};

  // Case table. Each case is one container set up by its plan and followed by a good
  // one, so the lines after the frame under test show whether they were disturbed.
  // The frame under test is the last frame of its container unless the case places
  // it elsewhere.
  localparam int CASES = 83;
  localparam int HEADER_CASES = 8;

  int    header_fault [HEADER_CASES] = '{F_R_CTL, F_R_CTL, F_TYPE, F_F_CTL_TOP, F_WORD15, F_WORD15, F_LONG, F_LONG};
  bit    header_crc_bad [HEADER_CASES] = '{0, 1, 0, 0, 0, 1, 0, 1};
  string header_name [HEADER_CASES] = '{"R_CTL", "R_CTL", "TYPE", "F_CTL 1011", "word 15", "word 15",
                                        "92 bytes", "92 bytes"};

  string case_name;
  int    case_bad, case_gaps, case_invalidates, case_setting;
  bit    case_foreign_off, case_second, case_restart;

  // Expected values and geometry per configuration, loaded at a link reset
  task automatic apply_config(input int setting);
    case (setting)
      1: begin cfg_hdr_expect = 18'h16144; cfg_hdr_d_id = OUR_D_ID; cfg_hdr_s_id = '0; end
      2: begin cfg_hdr_expect = 18'h26144; cfg_hdr_d_id = '0; cfg_hdr_s_id = OUR_S_ID; end
      3: begin cfg_hdr_expect = {2'b11, 8'h62, 8'h45}; cfg_hdr_d_id = OUR_D_ID; cfg_hdr_s_id = OUR_S_ID; end
      default: begin cfg_hdr_expect = 18'h06144; cfg_hdr_d_id = '0; cfg_hdr_s_id = '0; end
    endcase
    cfg_v_active = setting == 3 ? 11'd10 : 11'(V);
    geometry_v = setting == 3 ? 10 : V;
    good_r_ctl = setting == 3 ? 8'h45 : 8'h44;
    good_type = setting == 3 ? 8'h62 : 8'h61;
  endtask

  task automatic setup_case(input int id);
    int f;
    clear_plan();
    case_bad = 0;
    case_gaps = 0;
    case_invalidates = -1;
    case_setting = -1;
    case_foreign_off = 0;
    case_second = 0;
    case_restart = 0;
    if (id < 28) begin
      // line-frame checks with the reset configuration, D_ID and S_ID unchecked
      f = id / 2;
      plan_fault[2 * plan_lines] = fault_list[f];
      plan_crc_bad[2 * plan_lines] = id % 2;
      case_foreign_off = fault_list[f] == F_D_ID || fault_list[f] == F_S_ID;
      case_bad = case_foreign_off && id % 2 == 0 ? 0 : 1;
      case_name = {fault_name[f], id % 2 ? ", bad CRC" : ", good CRC"};
    end else if (id >= 30 && id < 30 + HEADER_CASES) begin
      // container header checks: the lines still complete, tagged from their own Parameter
      plan_fault[0] = header_fault[id - 30];
      plan_crc_bad[0] = header_crc_bad[id - 30];
      plan_line_seq_id_offset = 9;
      case_name = {"container header ", header_name[id - 30], header_crc_bad[id - 30] ? ", bad CRC" : ", good CRC"};
    end else begin
      case (id)
        28: begin
          plan_extra_fault = F_NONE;
          case_name = "SEQ_CNT 2V+1, good CRC";
        end
        29: begin
          plan_extra_fault = F_NONE;
          plan_extra_crc_bad = 1;
          case_name = "SEQ_CNT 2V+1, bad CRC";
        end
        38: begin
          plan_crc_bad[0] = 1;
          plan_line_seq_id_offset = 77;
          case_name = "SEQ_ID unchecked without a good container header";
        end
        39: begin
          plan_header_count_offset = 100;
          plan_line_seq_id_offset = 33;
          case_name = "SEQ_ID unchecked after a good header of another count";
        end
        40: begin
          plan_fault[1] = F_TYPE;
          case_gaps = 1;
          case_invalidates = 2 * V - 1;
          case_name = "TYPE on half 0 of line 0, good CRC";
        end
        41: begin case_setting = 1; case_name = "D_ID checked, good D_ID"; end
        42: begin plan_fault[2 * V] = F_D_ID; case_bad = 1; case_name = "D_ID checked, wrong D_ID"; end
        43: begin
          plan_fault[2 * V] = F_D_ID;
          plan_crc_bad[2 * V] = 1;
          case_bad = 1;
          case_name = "D_ID checked, wrong D_ID, bad CRC";
        end
        44: begin
          plan_fault[2 * V] = F_S_ID;
          case_foreign_off = 1;
          case_name = "D_ID checked, wrong S_ID unchecked";
        end
        45: begin case_setting = 2; case_name = "S_ID checked, good S_ID"; end
        46: begin plan_fault[2 * V] = F_S_ID; case_bad = 1; case_name = "S_ID checked, wrong S_ID"; end
        47: begin
          plan_fault[2 * V] = F_D_ID;
          case_foreign_off = 1;
          case_name = "S_ID checked, wrong D_ID unchecked";
        end
        48: begin
          plan_fault[2 * V] = F_S_ID;
          plan_crc_bad[2 * V] = 1;
          case_bad = 1;
          case_name = "S_ID checked, wrong S_ID, bad CRC";
        end
        49: begin case_setting = 3; case_name = "R_CTL 45 TYPE 62 V_ACTIVE 10, good frames"; end
        50: begin plan_fault[2 * plan_lines] = F_R_CTL; case_bad = 1; case_name = "R_CTL 45 TYPE 62, R_CTL 44"; end
        51: begin plan_fault[2 * plan_lines] = F_D_ID; case_bad = 1; case_name = "R_CTL 45 TYPE 62, D_ID"; end
        52: begin plan_fault[2 * plan_lines] = F_S_ID; case_bad = 1; case_name = "R_CTL 45 TYPE 62, S_ID"; end
        53: begin
          plan_fault[0] = F_WORD15;
          plan_line_seq_id_offset = 9;
          case_name = "V_ACTIVE 10, container header word 15";
        end
        54: begin plan_extra_fault = F_NONE; case_name = "V_ACTIVE 10, SEQ_CNT 21"; end
        55: begin
          case_setting = 0;
          plan_drop[8] = 1;
          case_bad = 1;
          case_gaps = 1;
          case_name = "gap: half 1 of line 3 missing";
        end
        56: begin plan_drop[13] = 1; plan_drop[14] = 1; case_gaps = 1; case_name = "gap: line 6 missing"; end
        57: begin plan_drop[17] = 1; case_gaps = 1; case_name = "gap: half 0 of line 8 missing"; end
        58: begin
          for (int seq = 5; seq <= 10; seq++) plan_drop[seq] = 1;
          case_gaps = 1;
          case_name = "gap: lines 2 to 4 missing, one gap";
        end
        59: begin
          plan_drop[5] = 1; plan_drop[6] = 1; plan_drop[21] = 1; plan_drop[22] = 1;
          case_gaps = 2;
          case_name = "gap: lines 2 and 10 missing, two gaps";
        end
        60: begin
          plan_lines = 8;
          case_second = 1;
          case_name = "new container after a short one, and without its header, is no gap";
        end
        // A frame with a CRC error takes no part in the order, so the next good frame
        // is two above the previous good one.
        61: begin
          plan_crc_bad[11] = 1;
          case_bad = 1;
          case_gaps = 1;
          case_name = "gap: CRC error on half 0 of line 5";
        end
        62: begin plan_busy[9] = 1; case_name = "overrun on line 4"; end
        64: begin
          plan_header_again[8] = F_SEQ_ID;
          case_name = "container header of the same count with another SEQ_ID after line 3";
        end
        // A repeated container header takes part in the order with SEQ_CNT 0, so the line
        // after it shows a gap.
        65: begin
          plan_header_again[12] = F_NONE;
          case_gaps = 1;
          case_name = "container header repeated after line 5";
        end
        66: begin
          plan_header_again[0] = F_SEQ_ID;
          case_name = "container header of the same count with another SEQ_ID before line 0";
        end
        67: begin
          plan_header_again[4] = F_SEQ_ID;
          plan_header_again[14] = F_NONE;
          case_gaps = 1;
          case_name = "another SEQ_ID after line 1, the real header again after line 6";
        end
        // A container header that fails only SEQ_ID between the two halves of a line
        // leaves the open line alone, so the line still completes.
        68: begin
          plan_header_again[7] = F_SEQ_ID;
          case_name = "container header of the same count with another SEQ_ID between the halves of line 3";
        end
        69: begin
          plan_header_again[2 * V - 1] = F_SEQ_ID;
          case_name = "container header of the same count with another SEQ_ID between the halves of the last line";
        end
        70: begin
          plan_header_again[11] = F_SEQ_ID;
          plan_header_again_crc_bad = 1;
          case_name = "another SEQ_ID and a bad CRC between the halves of line 5";
        end
        // A container header of the known SEQ_ID still abandons the open line.
        71: begin
          plan_header_again[11] = F_NONE;
          plan_abandoned_line = 5;
          case_bad = 1;
          case_gaps = 1;
          case_name = "container header repeated between the halves of line 5";
        end
        // A source that restarts with the last count and a new SEQ_ID loses that container,
        // and the next count is shown again.
        72: begin
          for (int seq = 0; seq <= 2 * V; seq++) plan_fault[seq] = F_SEQ_ID;
          case_restart = 1;
          case_name = "restart with the last count and a new SEQ_ID";
        end
        // A container header is passed on only at the end of a good frame, so one that
        // fails its geometry or CRC between the halves of a line leaves the line alone.
        73: begin
          plan_header_again[11] = F_WORD15;
          case_name = "container header word 15 between the halves of line 5";
        end
        74: begin
          plan_header_again[11] = F_LONG;
          case_name = "container header of 92 bytes between the halves of line 5";
        end
        75: begin
          plan_header_again[11] = F_NONE;
          plan_header_again_crc_bad = 1;
          case_name = "container header with a bad CRC between the halves of line 5";
        end
        76: begin plan_idles = 0; case_name = "no idles between frames"; end
        77: begin
          plan_idles = 0;
          plan_header_again[11] = F_NONE;
          plan_abandoned_line = 5;
          case_bad = 1;
          case_gaps = 1;
          case_name = "good header between the halves of line 5, no idles";
        end
        78: begin
          plan_idles = 0;
          plan_header_again[0] = F_NONE;
          case_name = "two good headers back to back before line 0, no idles";
        end
        79: begin
          plan_idles = 0;
          plan_header_again[11] = F_WORD15;
          case_name = "header word 15 between the halves of line 5, no idles";
        end
        80: begin
          plan_cut_after = 11;
          case_name = "header cut after word 29 by an idle between the halves of line 5";
        end
        81: begin
          plan_cut_after = 11;
          plan_cut_sync = 1;
          case_name = "header cut after word 29 by a loss of sync between the halves of line 5";
        end
        82: begin
          plan_idles = 0;
          plan_drop[2 * V] = 1;
          case_bad = 1;
          case_name = "last line open when the next header arrives, no idles";
        end
        default: begin
          plan_drop[1] = 1;
          plan_drop[2] = 1;
          case_gaps = 1;
          case_name = "gap: line 0 missing after the container header";
        end
      endcase
    end
  endtask

  task automatic run_case(input int id);
    setup_case(id);
    if (case_setting >= 0) begin
      $display("%0t configuration %0d", $time, case_setting);
      apply_config(case_setting);
      reset_link();
      setup_case(id);
    end
    start_case();
    if (case_restart) begin
      send_container(count - 1, seq_id - 1);
    end else begin
      send_container(count, seq_id, case_foreign_off);
      count++;
      seq_id++;
    end
    if (case_second) begin
      clear_plan();
      plan_drop[0] = 1;
      send_container(count, seq_id);
      count++;
      seq_id++;
    end
    good_container(count);
    count++;
    seq_id++;
    finish_case(case_name, case_bad, case_gaps, case_invalidates);
  endtask

  int storm_containers = 40;

  initial begin
    logic [159:0] value;
    logic [9:0]   probe;
    logic [31:0]  crc;

    if ($test$plusargs("wrong_expectation")) wrong_expectation = 1;
    if ($test$plusargs("short")) storm_containers = 12;

    // Model checks: CRC check value and the good-frame residue, encoder codes
    frame_bytes.delete();
    for (int i = 0; i < 9; i++) frame_bytes.push_back(8'h31 + 8'(i));
    check(crc32_of(9) == 32'hCBF4_3926, "CRC model check value");
    crc = crc32_of(9);
    for (int i = 0; i < 4; i++) frame_bytes.push_back(crc[8*i +: 8]);
    check(crc32_of(13) == 32'h2144_DF1C, $sformatf("CRC residue %08h", crc32_of(13)));
    disparity_positive = 0;
    {disparity_positive, probe} = encode_symbol(8'hBC, 1, disparity_positive);
    check(probe == 10'b0101111100, $sformatf("K28.5 negative %b", probe));
    {disparity_positive, probe} = encode_symbol(8'hBC, 1, disparity_positive);
    check(probe == 10'b1010000011, $sformatf("K28.5 positive %b", probe));
    disparity_positive = 0;
    {disparity_positive, probe} = encode_symbol(8'h00, 0, disparity_positive);
    check(probe == 10'b0010111001 && disparity_positive == 0, $sformatf("D0.0 negative %b", probe));
    disparity_positive = 1;
    {disparity_positive, probe} = encode_symbol(8'h00, 0, disparity_positive);
    check(probe == 10'b1101000110 && disparity_positive == 1, $sformatf("D0.0 positive %b", probe));
    disparity_positive = 0;
    {disparity_positive, probe} = encode_symbol(8'hF1, 0, disparity_positive);
    check(probe == 10'b1110110001, $sformatf("D17.7 negative uses A7 %b", probe));
    disparity_positive = 0;

    // Start off the word boundary
    word_bits = 40'h1FFF;
    word_bit_count = 13;
    bits_queued += 13;
    send_idles(10);
    repeat (4) @(posedge reg_clk);
    reg_rst <= 1'b0;
    repeat (6) @(posedge link_clk);
    link_rst <= 1'b0;
    @(posedge pix_clk);
    pix_rst <= 1'b0;
    run_out();
    check(word_sync === 1'b1, "word sync from idles");

    // Good containers
    $display("%0t good containers", $time);
    start_case();
    for (int i = 0; i < 3; i++) begin
      good_container(count);
      count++;
      seq_id++;
    end
    finish_case("good containers", 0, 0);
    check(content_checked == 4 * 3 * V && content_errors == 0,
          $sformatf("slot contents: %0d checked, %0d wrong", content_checked, content_errors));

    // Header checks, sequence gaps and an overrun
    $display("%0t cases", $time);
    for (int id = 0; id < CASES; id++) run_case(id);

    // Snapshots back to back while every kind of event is in flight
    $display("%0t snapshot storm", $time);
    start_case();
    for (int i = 0; i < 10; i++) snapshot_sum[i] = 0;
    snapshots_taken = 0;
    snapshot_storm = 1;
    for (int c = 0; c < storm_containers; c++) begin
      clear_plan();
      case (pick(8))
        0: plan_crc_bad[2 * V] = 1;
        1: begin plan_drop[9] = 1; plan_drop[10] = 1; expected_delta[8]++; end
        2: begin plan_drop[14] = 1; expected_delta[8]++; expected_delta[6]++; end
        3: begin plan_fault[2 * V] = F_TYPE; expected_delta[6]++; end
        4: plan_fault[0] = F_R_CTL;
        5: plan_busy[7] = 1;
        6: begin plan_crc_bad[2 * V] = 1; plan_fault[2 * V] = F_SEQ_ID; end
        default: ;
      endcase
      if (plan_crc_bad[2 * V]) expected_delta[6]++;
      send_container(count, seq_id);
      count++; seq_id++;
      if (pick(3) == 0) begin
        send_misplaced_comma();
        send_idles(12);
        expected_delta[2]++;
      end
      if (pick(4) == 0) begin
        run_out();
        @(posedge link_clk);
        los <= 1'b1;
        repeat (12) @(posedge link_clk);
        los <= 1'b0;
        send_idles(8);
        expected_delta[0]++;
        expected_delta[1]++;
      end
    end
    // A bad last line is only counted when the next header abandons it.
    good_container(count);
    count++; seq_id++;
    run_out();
    repeat (200) @(posedge reg_clk);
    snapshot_storm = 0;
    repeat (4100) @(posedge reg_clk);
    take_snapshot(value);
    expected_delta[4] = frames_queued;
    if (wrong_expectation) expected_delta[9]++;
    $display("  %0d snapshots during the storm", snapshots_taken);
    check(snapshots_taken > 20 * storm_containers, $sformatf("storm took %0d snapshots", snapshots_taken));
    check(!snapshot_timeout, "every storm snapshot answered");
    for (int i = 0; i < 10; i++)
      check(snapshot_sum[i] == expected_delta[i],
            $sformatf("storm: counter %s sums to %0d over the snapshots, expected %0d",
                      counter_name[i], snapshot_sum[i], expected_delta[i]));
    check(foreign_seen.size() == expected_foreign.size(),
          $sformatf("storm: %0d foreign pulses, expected %0d", foreign_seen.size(), expected_foreign.size()));
    for (int i = 0; i < foreign_seen.size() && i < expected_foreign.size(); i++)
      check(foreign_seen[i] == expected_foreign[i],
            $sformatf("storm: foreign reasons %02h, expected %02h", foreign_seen[i], expected_foreign[i]));
    check(complete_seen.size() == expected_complete.size(),
          $sformatf("storm: %0d complete records, expected %0d", complete_seen.size(), expected_complete.size()));
    check(content_errors == 0, $sformatf("slot contents: %0d checked, %0d wrong", content_checked, content_errors));
    check(foreign_held_errors == 0,
          $sformatf("foreign_reasons changed %0d times without a pulse", foreign_held_errors));
    check(record_errors == 0, "record order on the pixel side");
    check(header_decisions > 0 && header_early_errors == 0,
          $sformatf("header checks summed a clock early: %0d decisions, %0d differ", header_decisions,
                    header_early_errors));
    check(frame_ends > 0 && pixels_early_errors == 0,
          $sformatf("pixel count compared a clock early: %0d frame ends, %0d differ", frame_ends,
                    pixels_early_errors));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end


  initial begin
    #30ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
