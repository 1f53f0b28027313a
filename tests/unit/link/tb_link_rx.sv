// link_capture and fc_deframer together, driven by an 8b/10b line model
`timescale 1ns / 1ps

module tb_link_rx;

  import link_model_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [19:0] rx_word = '0;
  logic        los = 1'b0;
  logic        cdr_lock = 1'b1;

  always #5 clk = !clk;

  // Units under test
  logic        dec_valid, word_sync;
  logic [15:0] dec_data;
  logic [1:0]  dec_k, dec_err;
  logic        ev_sync_lost, ev_sync_gained, ev_code_err;

  link_capture capture (
    .clk, .rst, .rx_word, .los, .cdr_lock,
    .dec_valid, .dec_data, .dec_k, .dec_err, .word_sync,
    .ev_sync_lost, .ev_sync_gained, .ev_code_err
  );

  logic        hdr_valid, hdr_sof_i, pay_valid, frm_end, frm_good, frm_eof_t, cont_valid;
  logic        ev_crc_err, ev_frame, ev_foreign, ev_seq_gap;
  logic [15:0] hdr_seq_cnt, pay_data;
  logic [31:0] hdr_param, cont_count;
  logic [11:0] frm_pay_words;
  logic [7:0]  foreign_reasons;

  // Profile geometry and header values after reset, addresses unchecked
  localparam logic [10:0] H_ACTIVE = 11'd1024;
  localparam logic [10:0] V_ACTIVE = 11'd768;
  localparam logic [31:0] VIDEO_BYTES = 3 * 1024 * 768;

  fc_deframer deframer (
    .clk, .rst, .dec_valid, .dec_data, .dec_k, .dec_err, .word_sync,
    .cfg_h_active (H_ACTIVE), .cfg_v_active (V_ACTIVE), .cfg_hdr_expect (18'h06144),
    .cfg_hdr_d_id (24'h0), .cfg_hdr_s_id (24'h0),
    .hdr_valid, .hdr_sof_i, .hdr_seq_cnt, .hdr_param,
    .pay_valid, .pay_data,
    .frm_end, .frm_good, .frm_eof_t, .frm_pay_words,
    .cont_valid, .cont_count, .ev_crc_err, .ev_frame,
    .ev_foreign, .foreign_reasons, .ev_seq_gap
  );

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endfunction

  // 8b/10b encoder
  logic line_rd = 1'b0;

  // Returns the symbol with 'a' in bit 0 and moves the running disparity.
  function automatic logic [9:0] encode(input logic [7:0] value, input bit control);
    logic [10:0] coded = encode_symbol(value, control, line_rd);
    line_rd = coded[10];
    return coded[9:0];
  endfunction

  // Line bit stream
  bit line_bits[$];
  longint bits_sent = 0;
  longint bits_queued = 0;

  function automatic void push_symbol(input logic [9:0] symbol);
    for (int i = 0; i < 10; i++) line_bits.push_back(symbol[i]);
    bits_queued += 10;
  endfunction

  function automatic void send_char(input logic [7:0] value, input bit control = 0);
    push_symbol(encode(value, control));
  endfunction

  // D0.0 from the wrong disparity column. It is neutral, so the line disparity stays put and
  // only this one symbol is in error.
  function automatic void send_disparity_error();
    push_symbol(line_rd ? 10'b0010111001 : 10'b1101000110);
  endfunction

  // abcdei = 111100 never appears in the code, fghj = 0100 keeps the symbol neutral.
  function automatic void send_code_violation();
    push_symbol(10'b0010001111);
  endfunction

  int eof_95_used = 0;
  int eof_b5_used = 0;

  function automatic void send_idle();
    send_char(8'hBC, 1); send_char(8'h95); send_char(8'hB5); send_char(8'hB5);
  endfunction

  function automatic void send_idles(input int count);
    for (int i = 0; i < count; i++) send_idle();
  endfunction

  // An idle set with its second character made invalid
  function automatic void send_bad_set(input bit disparity);
    send_char(8'hBC, 1);
    if (disparity) send_disparity_error(); else send_code_violation();
    send_char(8'hB5); send_char(8'hB5);
  endfunction

  // Word driver
  // Idle sets are added whenever the line runs dry, so the link never stops.
  int slip_request = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    logic [19:0] word;
    cycle++;
    while (line_bits.size() < 80 + slip_request) send_idle();
    for (int i = 0; i < slip_request; i++) void'(line_bits.pop_front());
    bits_sent += slip_request;
    slip_request = 0;
    for (int i = 0; i < 20; i++) word[i] = line_bits.pop_front();
    bits_sent += 20;
    rx_word <= word;
    word_mark();
  end

  // Start of the next tracked SOF, for the latency check
  longint mark_bit = -1;
  longint mark_cycle = -1;

  function automatic void word_mark();
    if (mark_bit >= 0 && mark_bit < bits_sent && mark_cycle < 0)
      mark_cycle = cycle;
  endfunction

  // CRC-32 of the frame bytes, one bit at a time
  logic [7:0] bytes[$];

  function automatic logic [31:0] crc32(input int length);
    logic [31:0] crc = '1;
    for (int n = 0; n < length; n++) crc = crc32_byte(crc, bytes[n]);
    return ~crc;
  endfunction

  // Expected frames
  typedef enum int { CORRUPT_NONE, CORRUPT_PAYLOAD, CORRUPT_CRC, CORRUPT_HEADER, CORRUPT_CODE } corrupt_t;

  bit          exp_good[$];
  bit          exp_checked[$];
  bit          exp_sof_i[$];
  bit          exp_eof_t[$];
  logic [15:0] exp_seq[$];
  logic [31:0] exp_param[$];
  int          exp_words[$];
  bit          exp_cont[$];
  logic [31:0] exp_cont_count[$];
  logic [15:0] exp_payload[$];

  // Builds a frame, queues it on the line and records what the deframer must report.
  function automatic void send_frame(input bit sof_i, input logic [15:0] seq, input logic [31:0] param,
                                     input int payload_bytes, input bit eof_t,
                                     input corrupt_t corrupt = CORRUPT_NONE,
                                     input logic [31:0] first_word = 32'h0,
                                     input bit use_first_word = 0,
                                     input bit track = 0);
    logic [31:0] crc;
    int position;
    bit good = corrupt == CORRUPT_NONE;

    bytes.delete();
    for (int i = 0; i < 24; i++) bytes.push_back(8'($urandom));
    // Fields the deframer checks: R_CTL, CS_CTL, TYPE, F_CTL [23:20], SEQ_ID and DF_CTL
    bytes[0] = 8'h44;  bytes[4] = 8'h00;  bytes[8] = 8'h61;
    bytes[9] = (bytes[9] & 8'h0F) | 8'h30;  bytes[12] = 8'h00;  bytes[13] = 8'h00;
    bytes[14] = seq[15:8];   bytes[15] = seq[7:0];
    bytes[20] = param[31:24]; bytes[21] = param[23:16]; bytes[22] = param[15:8]; bytes[23] = param[7:0];
    for (int i = 0; i < payload_bytes; i++) bytes.push_back(8'($urandom));
    if (sof_i && payload_bytes == 88) begin
      bytes[84] = VIDEO_BYTES[31:24]; bytes[85] = VIDEO_BYTES[23:16];
      bytes[86] = VIDEO_BYTES[15:8];  bytes[87] = VIDEO_BYTES[7:0];
    end
    if (use_first_word) begin
      bytes[24] = first_word[31:24]; bytes[25] = first_word[23:16];
      bytes[26] = first_word[15:8];  bytes[27] = first_word[7:0];
    end
    position = -1;
    case (corrupt)
      CORRUPT_PAYLOAD: position = 24 + $urandom_range(payload_bytes - 1);
      CORRUPT_CRC:     position = 24 + payload_bytes + $urandom_range(3);
      CORRUPT_HEADER:  position = 14;
      CORRUPT_CODE:    position = 24 + $urandom_range(payload_bytes - 1);
      default: ;
    endcase

    // The bad symbol decodes as 0x00, so the byte it replaces must differ for the CRC to fail.
    if (corrupt == CORRUPT_CODE) bytes[position] = 8'h5A;
    crc = crc32(bytes.size());
    for (int i = 0; i < 4; i++) bytes.push_back(crc[8*i +: 8]);
    if (corrupt != CORRUPT_NONE && corrupt != CORRUPT_CODE)
      bytes[position] ^= 8'h10;

    exp_good.push_back(good);
    exp_checked.push_back(corrupt != CORRUPT_CODE && corrupt != CORRUPT_HEADER);
    exp_sof_i.push_back(sof_i);
    exp_eof_t.push_back(eof_t);
    exp_seq.push_back(seq);
    exp_param.push_back(param);
    exp_words.push_back(payload_bytes / 2);
    exp_cont.push_back(good && sof_i);
    exp_cont_count.push_back({bytes[24], bytes[25], bytes[26], bytes[27]});
    if (corrupt != CORRUPT_CODE && corrupt != CORRUPT_HEADER)
      for (int i = 0; i < payload_bytes; i += 2)
        exp_payload.push_back({bytes[24 + i + 1], bytes[24 + i]});

    if (track) mark_bit = bits_queued;
    send_char(8'hBC, 1); send_char(8'hB5);
    send_char(sof_i ? 8'h56 : 8'h36); send_char(sof_i ? 8'h56 : 8'h36);
    for (int i = 0; i < bytes.size(); i++) begin
      if (i == position && corrupt == CORRUPT_CODE) send_disparity_error();
      else send_char(bytes[i]);
    end
    send_char(8'hBC, 1);
    if (line_rd) begin send_char(8'hB5); eof_b5_used++; end
    else         begin send_char(8'h95); eof_95_used++; end
    send_char(eof_t ? 8'h75 : 8'hD5); send_char(eof_t ? 8'h75 : 8'hD5);
  endfunction

  // Frame that the deframer must abort: only its end is checked.
  function automatic void expect_abort();
    exp_good.push_back(0);
    exp_checked.push_back(0);
    exp_sof_i.push_back(0);
    exp_eof_t.push_back(0);
    exp_seq.push_back('0);
    exp_param.push_back('0);
    exp_words.push_back(0);
    exp_cont.push_back(0);
    exp_cont_count.push_back('0);
  endfunction

  // SOF, header and some payload with no end
  function automatic void send_open_frame(input int data_bytes);
    send_char(8'hBC, 1); send_char(8'hB5); send_char(8'h36); send_char(8'h36);
    for (int i = 0; i < data_bytes; i++) send_char(8'($urandom));
  endfunction

  // Monitor
  int sync_lost = 0, sync_gained = 0, code_errors = 0, crc_errors = 0, frames = 0;
  int frames_good = 0;
  logic [15:0] frame_payload[$];
  bit          header_seen = 0;
  longint      first_set_cycle = -1;
  longint      header_word_cycle = -1, eof_word_cycle = -1;
  int          data_words_seen = 0;
  logic [15:0] previous_dec = '0;
  bit          watch_set = 0;
  longint      hdr_latency = -1, end_latency = -1;
  logic [15:0] expected_word;
  int          mismatches;

  bit unknown_seen = 0;

  always @(negedge clk) begin
    if (!rst) begin
      // A reduction XOR is unknown when any bit is, and works the same on every simulator.
      if (!unknown_seen && (^{dec_valid, word_sync, ev_sync_lost, ev_sync_gained,
                              ev_code_err, hdr_valid, pay_valid, frm_end, frm_good, frm_eof_t,
                              cont_valid, ev_crc_err, ev_frame}) === 1'bx) begin
        unknown_seen = 1;
        check(0, "unknown control output after reset");
      end
      sync_lost   += int'(ev_sync_lost);
      sync_gained += int'(ev_sync_gained);
      code_errors += int'(ev_code_err);
      crc_errors  += int'(ev_crc_err);
      frames      += int'(ev_frame);

      // Decoder-side timing marks for the tracked frame
      if (dec_valid && mark_cycle >= 0 && first_set_cycle < 0 && dec_k == 2'b01 && dec_data == 16'hB5BC)
        watch_set = 1;
      else if (watch_set && dec_valid) begin
        watch_set = 0;
        if (dec_data == 16'h5656 || dec_data == 16'h3636) begin
          first_set_cycle = cycle - 1;
          data_words_seen = 0;
        end
      end else if (first_set_cycle >= 0 && header_word_cycle < 0 && dec_valid) begin
        data_words_seen++;
        if (data_words_seen == 12) header_word_cycle = cycle;
      end
      if (first_set_cycle >= 0 && eof_word_cycle < 0 && dec_valid && dec_k == 2'b00 &&
          (dec_data == 16'hD5D5 || dec_data == 16'h7575) && previous_dec[7:0] == 8'hBC)
        eof_word_cycle = cycle;
      if (dec_valid) previous_dec = dec_data;
      if (hdr_valid && header_word_cycle >= 0 && hdr_latency < 0)
        hdr_latency = cycle - header_word_cycle;
      if (frm_end && eof_word_cycle >= 0 && end_latency < 0)
        end_latency = cycle - eof_word_cycle;

      if (hdr_valid) begin
        header_seen = 1;
        if (exp_good.size() > 0 && exp_checked[0]) begin
          check(hdr_sof_i == exp_sof_i[0], "header SOF type");
          check(hdr_seq_cnt == exp_seq[0], $sformatf("SEQ_CNT %h, expected %h", hdr_seq_cnt, exp_seq[0]));
          check(hdr_param == exp_param[0], $sformatf("Parameter %h, expected %h", hdr_param, exp_param[0]));
        end
      end

      if (pay_valid) frame_payload.push_back(pay_data);

      if (frm_end) begin
        if (exp_good.size() == 0) begin
          check(0, "frame end with no frame expected");
        end else begin
          check(frm_good == exp_good[0],
                $sformatf("frame good %b, expected %b", frm_good, exp_good[0]));
          if (exp_checked[0]) begin
            // A container header is passed on only with the frame end of a good frame.
            if (exp_sof_i[0])
              check(header_seen == exp_cont[0], $sformatf("container header passed on %b", header_seen));
            else
              check(header_seen, "no header before frame end");
            check(frm_eof_t == exp_eof_t[0], "EOF type");
            check(frm_pay_words == 12'(exp_words[0]),
                  $sformatf("payload words %0d, expected %0d", frm_pay_words, exp_words[0]));
            check(frame_payload.size() == exp_words[0],
                  $sformatf("payload cycles %0d, expected %0d", frame_payload.size(), exp_words[0]));
            mismatches = 0;
            foreach (frame_payload[i]) begin
              expected_word = exp_payload.pop_front();
              if (frame_payload[i] != expected_word) begin
                if (mismatches == 0)
                  $display("payload word %0d is %h, expected %h", i, frame_payload[i], expected_word);
                mismatches++;
              end
            end
            check(mismatches == 0, $sformatf("%0d payload words differ", mismatches));
          end
          check(cont_valid == exp_cont[0], $sformatf("container valid %b", cont_valid));
          if (cont_valid && exp_cont[0])
            check(cont_count == exp_cont_count[0],
                  $sformatf("container count %h, expected %h", cont_count, exp_cont_count[0]));
          if (frm_good) frames_good++;
          void'(exp_good.pop_front());      void'(exp_checked.pop_front());
          void'(exp_sof_i.pop_front());     void'(exp_eof_t.pop_front());
          void'(exp_seq.pop_front());       void'(exp_param.pop_front());
          void'(exp_words.pop_front());     void'(exp_cont.pop_front());
          void'(exp_cont_count.pop_front());
        end
        frame_payload.delete();
        header_seen = 0;
      end else if (cont_valid) begin
        check(0, "container valid without frame end");
      end
    end else begin
      frame_payload.delete();
      header_seen = 0;
    end
  end

  // Steps
  task automatic run_out(input int extra = 40);
    while (line_bits.size() > 80) @(posedge clk);
    repeat (extra) @(posedge clk);
  endtask

  task automatic expect_counts(input string what, input int lost, input int gained, input int code);
    check(sync_lost == lost, $sformatf("%s: %0d sync losses, expected %0d", what, sync_lost, lost));
    check(sync_gained == gained, $sformatf("%s: %0d sync gains, expected %0d", what, sync_gained, gained));
    if (code >= 0)
      check(code_errors == code, $sformatf("%s: %0d code errors, expected %0d", what, code_errors, code));
  endtask

  task automatic send_line_frames(input logic [31:0] count, input int lines, input int payload_bytes,
                                  input bit last_ends_container);
    for (int line = 0; line < lines; line++)
      for (int half = 0; half < 2; half++) begin
        send_frame(0, 16'(1 + 2 * line + half), count, payload_bytes,
                   last_ends_container && line == lines - 1 && half == 1);
        send_idles(3);
      end
  endtask

  int lost_before, gained_before, code_before;

  function automatic void clear_marks();
    mark_bit = -1;
    mark_cycle = -1;
    first_set_cycle = -1;
    header_word_cycle = -1;
    eof_word_cycle = -1;
    data_words_seen = 0;
    watch_set = 0;
    hdr_latency = -1;
    end_latency = -1;
  endfunction

  initial begin
    int amount;

    // Reference CRC of the test string
    for (int i = 0; i < 9; i++) bytes.push_back(8'h31 + 8'(i));
    check(crc32(9) == 32'hCBF43926, "CRC model check value");

    // Start off the word boundary
    for (int i = 0; i < 7; i++) line_bits.push_back(1'b1);
    bits_queued += 7;
    send_idles(4);
    repeat (2) @(posedge clk);
    rst = 1'b0;

    // Acquisition from idles
    run_out(80);
    check(word_sync, "sync acquired from idles");
    expect_counts("acquisition", 0, 1, 0);

    // Container header frame, then lines, with fixed latency marks on the first frame
    send_frame(1, 16'h0000, 32'h0, 88, 0, CORRUPT_NONE, 32'hA5C3_0102, 1, 1);
    send_idles(6);
    send_line_frames(32'hA5C3_0102, 3, 96, 1);
    run_out();
    check(exp_good.size() == 0, "all container frames ended");
    check(frames_good == 7, $sformatf("%0d good frames, expected 7", frames_good));
    check(first_set_cycle - mark_cycle == 9,
          $sformatf("capture latency %0d cycles, expected 9", first_set_cycle - mark_cycle));
    // A container header is passed on with its frame end, 48 words after word 11.
    check(hdr_latency == 51, $sformatf("container header latency %0d cycles, expected 51", hdr_latency));
    check(end_latency == 3, $sformatf("frame end latency %0d cycles, expected 3", end_latency));

    // XGA sized line frame, with the latency marks
    clear_marks();
    send_frame(0, 16'h0001, 32'hA5C3_0103, 1536, 0, CORRUPT_NONE, 32'h0, 0, 1);
    send_idles(6);
    run_out();
    check(exp_good.size() == 0, "XGA frame ended");
    check(first_set_cycle - mark_cycle == 9,
          $sformatf("line frame capture latency %0d cycles, expected 9", first_set_cycle - mark_cycle));
    check(hdr_latency == 2, $sformatf("line frame header latency %0d cycles, expected 2", hdr_latency));
    check(end_latency == 3, $sformatf("line frame end latency %0d cycles, expected 3", end_latency));

    // Bad CRC in payload, CRC bytes and header
    code_before = code_errors;
    send_frame(0, 16'h0003, 32'h1, 64, 0, CORRUPT_PAYLOAD); send_idles(6);
    send_frame(0, 16'h0004, 32'h1, 64, 0, CORRUPT_CRC);     send_idles(6);
    send_frame(0, 16'h0005, 32'h1, 64, 0, CORRUPT_HEADER);  send_idles(6);
    send_frame(1, 16'h0000, 32'h1, 88, 0, CORRUPT_PAYLOAD); send_idles(6);
    send_frame(0, 16'h0006, 32'h1, 64, 1);                  send_idles(6);
    run_out();
    check(exp_good.size() == 0, "CRC frames ended");
    check(crc_errors == 4, $sformatf("%0d CRC errors, expected 4", crc_errors));
    check(code_errors == code_before, "no code errors on CRC frames");
    check(word_sync, "sync kept through CRC errors");

    // Disparity error inside a frame
    send_frame(0, 16'h0007, 32'h2, 64, 0, CORRUPT_CODE); send_idles(6);
    send_frame(0, 16'h0008, 32'h2, 64, 0);              send_idles(6);
    run_out();
    check(exp_good.size() == 0, "code error frames ended");
    check(code_errors == code_before + 1, $sformatf("%0d code errors, expected %0d", code_errors, code_before + 1));
    check(crc_errors == 5, "code error frame fails its CRC too");

    // Three invalid words are tolerated, the counter drains after 16 good words each
    lost_before = sync_lost; gained_before = sync_gained; code_before = code_errors;
    for (int i = 0; i < 3; i++) send_bad_set(0);
    send_idles(30);
    for (int i = 0; i < 3; i++) send_bad_set(1);
    send_idles(30);
    for (int i = 0; i < 10; i++) begin send_bad_set(i % 2); send_idles(8); end
    run_out();
    expect_counts("tolerated errors", lost_before, gained_before, code_before + 16);
    check(word_sync, "sync kept through spaced errors");

    // A fourth invalid word loses sync; errors 15 good words apart never drain
    for (int i = 0; i < 4; i++) send_bad_set(0);
    send_idles(20);
    run_out();
    expect_counts("four code violations", lost_before + 1, gained_before + 1, code_before + 20);
    for (int i = 0; i < 4; i++) begin send_bad_set(1); send_idles(7); end
    send_idles(20);
    run_out();
    expect_counts("errors 15 words apart", lost_before + 2, gained_before + 2, code_before + 24);
    send_frame(0, 16'h0009, 32'h3, 32, 0); send_idles(6);
    run_out();
    check(exp_good.size() == 0 && word_sync, "frame after reacquisition");

    // Sync loss in mid-frame aborts the frame
    lost_before = sync_lost; gained_before = sync_gained;
    send_open_frame(60);
    for (int i = 0; i < 4; i++) begin send_disparity_error(); send_char(8'h00); send_char(8'h00); send_char(8'h00); end
    expect_abort();
    send_idles(20);
    send_frame(0, 16'h000A, 32'h3, 32, 0); send_idles(6);
    run_out();
    check(exp_good.size() == 0, "frame aborted by sync loss");
    expect_counts("sync loss in frame", lost_before + 1, gained_before + 1, -1);

    // Bit slips, one bit at a time through every offset, then larger steps
    for (int step = 0; step < 23; step++) begin
      amount = step < 20 ? 1 : (step == 20 ? 10 : (step == 21 ? 7 : 19));
      lost_before = sync_lost; gained_before = sync_gained;
      slip_request = amount;
      @(posedge clk);
      send_idles(16);
      send_frame(0, 16'(100 + step), 32'h4, 40, 0); send_idles(6);
      run_out();
      check(exp_good.size() == 0, $sformatf("frame after a %0d bit slip", amount));
      expect_counts($sformatf("slip of %0d bits", amount), lost_before + 1, gained_before + 1, -1);
    end
    check(eof_95_used > 0 && eof_b5_used > 0, "both EOF forms sent");

    // Loss of signal and loss of CDR lock
    lost_before = sync_lost; gained_before = sync_gained;
    los = 1'b1;
    repeat (5) @(posedge clk);
    check(!word_sync, "sync dropped on LOS");
    repeat (20) @(posedge clk);
    check(!word_sync, "no sync while LOS is high");
    los = 1'b0;
    send_idles(8);
    run_out();
    expect_counts("LOS", lost_before + 1, gained_before + 1, -1);

    // Idle sets keep arriving at the same boundary through LOS, and an invalid word follows
    // the fall by three to five words. Sets received during LOS must not count towards sync,
    // so that word falls before sync and is no code error in sync.
    lost_before = sync_lost; gained_before = sync_gained; code_before = code_errors;
    los = 1'b1;
    repeat (40) @(posedge clk);
    los = 1'b0;
    send_bad_set(0);
    send_idles(20);
    run_out();
    expect_counts("invalid word just after LOS", lost_before + 1, gained_before + 1, code_before);
    send_bad_set(0);
    send_idles(8);
    run_out();
    expect_counts("invalid word after reacquisition", lost_before + 1, gained_before + 1, code_before + 1);
    send_open_frame(40);
    run_out(0);
    cdr_lock = 1'b0;
    expect_abort();
    repeat (10) @(posedge clk);
    cdr_lock = 1'b1;
    send_idles(8);
    send_frame(0, 16'h000B, 32'h5, 32, 0); send_idles(6);
    run_out();
    check(exp_good.size() == 0, "frame aborted by CDR lock loss");
    expect_counts("CDR lock", lost_before + 2, gained_before + 2, -1);

    // SOF inside an open frame, and a frame ended by idles
    send_open_frame(50);
    expect_abort();
    send_frame(0, 16'h000C, 32'h6, 48, 0); send_idles(6);
    send_open_frame(50);
    expect_abort();
    send_idles(6);
    send_frame(1, 16'h0000, 32'h7, 88, 0, CORRUPT_NONE, 32'h0000_0007, 1); send_idles(6);
    run_out();
    check(exp_good.size() == 0, "aborted frames ended");
    check(word_sync, "sync kept through aborted frames");
    check(frames == frames_good + crc_errors + 4, $sformatf("frame events %0d", frames));

    // Reset in mid-frame: the open frame is dropped without an end, the next one is good
    lost_before = sync_lost; gained_before = sync_gained;
    send_open_frame(400);
    repeat (100) @(posedge clk);
    rst = 1'b1;
    repeat (2) @(posedge clk);
    rst = 1'b0;
    send_idles(10);
    send_frame(0, 16'h000D, 32'h8, 48, 0); send_idles(6);
    run_out();
    check(exp_good.size() == 0, "frame after a reset");
    expect_counts("reset in mid-frame", lost_before, gained_before + 1, -1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
