// One ARINC 818 source and deserializer as seen at the link pins
`timescale 1ps / 1ps
module tb_link_source #(
  parameter int K = 0
) (
  output logic        clk,
  output logic [19:0] data,
  output logic        los,
  output logic        lock
);
  import tb_pkg::*;

  localparam int DISPLAY = K % 4;
  localparam int COPY = K / 4;
  localparam int FOREIGN_HEADER_SEQ_ID = 10;

  // recovered clock
  // A short pause (clock_pause) holds the clock low in place of a number of
  // its rising edges and then lets it run on in phase.
  real edge_time;
  int  quiet_edges = 0;

  initial begin
    real ppm;
    clk = 0;
    edge_time = 3000.0 + K * 1171.0;
    forever begin
      ppm = link_ppm[K] + link_drift[K] * edge_time / 1.0e9;
      edge_time += 0.5 * LINK_PERIOD / (1.0 + ppm * 1.0e-6);
      #(longint'(edge_time) - $time);
      if (!clk && quiet_edges == 0 && clock_pause_due[K] > 0.0 && clock_pause_start[K] < 0.0 &&
          edge_time > clock_pause_due[K] - 0.25 * LINK_PERIOD) begin
        clock_pause_start[K] = $realtime;
        quiet_edges = 2 * clock_pause_clocks[K];
      end
      if (quiet_edges > 0) quiet_edges--;
      else if (link_clock_off[K]) clk = 0;
      else clk = ~clk;
      if (clk && clock_pause_start[K] >= 0.0 && clock_pause_end[K] < 0.0) clock_pause_end[K] = $realtime;
    end
  end

  // transmit queue of link words; a tag marks the last word of a line
  logic [19:0] word_queue[$];
  int          tag_queue[$];
  bit          disparity = 0;
  logic [9:0]  pending_symbol;
  bit          pending = 0;
  int          offset;
  logic [19:0] previous_word = '0;
  int          next_line = 0;
  bit          busy_queue[$];
  bit          framing = 0;
  real         last_edge = -1.0;

  initial begin
    data = '0;
    los = 1;
    lock = 0;
    #1;
    offset = bit_offset[K] >= 0 ? bit_offset[K] % 20 : (seed * 7 + K * 13 + 3) % 20;
  end

  function automatic void put(logic [7:0] value, bit is_k, int tag);
    logic [9:0] symbol = encode_8b10b(value, is_k, disparity);
    if (!pending) begin
      pending_symbol = symbol;
      pending = 1;
    end else begin
      word_queue.push_back({symbol, pending_symbol});
      tag_queue.push_back(tag);
      busy_queue.push_back(framing);
      pending = 0;
    end
  endfunction

  function automatic void put_idle(int tag);
    put(8'hBC, 1, -1);
    put(8'h95, 0, -1);
    put(8'hB5, 0, -1);
    put(8'hB5, 0, tag);
  endfunction

  function automatic void put_frame(bit sof_i, int seq_cnt, int parameter_value, logic [7:0] payload[],
                                    bit eof_t, int tag, bit crc_error, int sent_seq_cnt);
    logic [7:0] header[24];
    logic [31:0] crc = 32'hFFFFFFFF;
    logic [7:0] value;
    logic [7:0] eof_byte;

    header = '{8'h44, 8'h00, 8'h10, 8'(K), 8'h00, 8'h00, 8'h20, 8'(DISPLAY), 8'h61, 8'h30, 8'h00, 8'h00,
               8'h01, 8'h00, 8'(seq_cnt >> 8), 8'(seq_cnt), 8'hFF, 8'hFF, 8'hFF, 8'hFF,
               8'(parameter_value >> 24), 8'(parameter_value >> 16), 8'(parameter_value >> 8),
               8'(parameter_value)};
    header[12] = sequence_id(parameter_value);
    apply_foreign(header);
    begin
      int mark = log_frame(sof_i, sent_seq_cnt, parameter_value, crc_error || sent_seq_cnt != seq_cnt);
      if (tag < 0) tag = -2 - mark;
      else line_frame[K][tag] = mark + 1;
    end

    // SOF
    framing = 1;
    put(8'hBC, 1, -1);
    put(8'hB5, 0, -1);
    put(sof_i ? 8'h56 : 8'h36, 0, -1);
    put(sof_i ? 8'h56 : 8'h36, 0, -1);

    // header and payload; the CRC always covers what the source meant to send
    for (int i = 0; i < 24; i++) begin
      crc = crc32_update(crc, header[i]);
      value = header[i];
      if (i == 14) value = 8'(sent_seq_cnt >> 8);
      if (i == 15) value = 8'(sent_seq_cnt);
      put(value, 0, -1);
    end
    foreach (payload[i]) begin
      crc = crc32_update(crc, payload[i]);
      value = payload[i];
      if (crc_error && i == 10) value = value ^ 8'h01;
      put(value, 0, -1);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) put(crc[8 * i +: 8], 0, -1);

    // EOF by running disparity
    eof_byte = eof_t ? 8'h75 : 8'hD5;
    put(8'hBC, 1, -1);
    put(disparity ? 8'hB5 : 8'h95, 0, -1);
    put(eof_byte, 0, -1);
    put(eof_byte, 0, tag);

    for (int i = 0; i < 6; i++) put_idle(-1);
    framing = 0;
  endfunction

  // A dropped frame keeps its place on the link as idles
  function automatic void put_gap(int bytes, int tag);
    for (int i = 0; i < bytes / 4 - 1; i++) put_idle(-1);
    put_idle(tag);
    for (int i = 0; i < 6; i++) put_idle(-1);
  endfunction

  function automatic void put_container_header(int frame);
    logic [7:0] payload[] = new[88];
    int count = container_count(K, frame);
    for (int i = 0; i < 88; i++) payload[i] = 8'(i * 11 + DISPLAY);
    payload[0] = 8'(count >> 24);
    payload[1] = 8'(count >> 16);
    payload[2] = 8'(count >> 8);
    payload[3] = 8'(count);
    {payload[60], payload[61], payload[62], payload[63]} = 32'(3 * h_active * v_active);
    put_frame(1, 0, count, payload, 0, -1, 0, 0);
  endfunction

  function automatic void put_line(int i);
    int frame = i / v_total;
    int line = i % v_total;
    int count = container_count(K, frame);
    int half_pixels = h_active / 2;
    bit faulted = 0;
    bit seq_id_header = 0;
    int split_header = -1;

    frame_line = i;
    line_scheduled[K][i] = 1;
    line_end[K][i] = 0.0;
    for (int half = 0; half < 2; half++) begin
      logic [7:0] payload[] = new[3 * half_pixels];
      int seq_cnt = 1 + 2 * line + half;
      int sent_seq_cnt = seq_cnt;
      int tag = half == 1 ? i : -1;
      bit crc_error = frame_fault("crc", K, frame, line, half) >= 0 || pattern_crc(K, frame, line, half);
      int seq_fault = frame_fault("seq", K, frame, line, half);
      bit dropped = frame_fault("drop", K, frame, line, half) >= 0;
      int foreign = foreign_kind(K, frame, line, half);
      bit last = half == 1 && line == v_active - 1;

      if (seq_fault >= 0) sent_seq_cnt = 1 + 2 * actions[seq_fault].arg[4] + half;
      if (foreign == FOREIGN_HEADER_SEQ_ID) begin
        seq_id_header = 1;
        foreign = -1;
      end
      if (foreign == FOREIGN_SPLIT_SEQ_ID || foreign == FOREIGN_SPLIT_GEOMETRY) begin
        if (half == 1)
          error($sformatf("link %0d frame %0d line %0d: foreign kind %0d goes between the halves, so it takes half 0",
                          K, frame, line, foreign));
        else split_header = foreign;
        foreign = -1;
      end
      faulted = faulted | crc_error | dropped | (seq_fault >= 0);
      if (foreign >= 0 && !(break_mode != "" && scenario_break == "foreign")) faulted = 1;
      for (int p = 0; p < half_pixels; p++) begin
        logic [23:0] pixel = pixel_value(DISPLAY, frame, line, half * half_pixels + p);
        payload[3 * p] = pixel[23:16];
        payload[3 * p + 1] = pixel[15:8];
        payload[3 * p + 2] = pixel[7:0];
      end
      if (dropped) put_gap(36 + 3 * half_pixels, tag);
      else if (foreign >= 0) put_foreign_half(payload, seq_cnt, count, last, tag, foreign);
      else put_frame(0, seq_cnt, count, payload, last, tag, crc_error, sent_seq_cnt);
      if (half == 0 && split_header >= 0) put_split_header(frame, split_header);
    end
    if (foreign_header_after(K, frame, line)) put_foreign_header(frame);
    if (seq_id_header) put_seq_id_header(frame);
    line_faulted[K][i] = faulted;
    if (split_header >= 0 && word_queue.size() > line_period() / LINK_PERIOD)
      error($sformatf("link %0d frame %0d line %0d: the line and the header between its halves overrun the line slot",
                      K, frame, line));
  endfunction

  // The head of the queue leaves at this edge, so the last word of line i,
  // n places further on, reaches the link n + 1 clocks from now.
  function automatic void plan_pause(real now, int i);
    real ppm = link_ppm[K] + link_drift[K] * now / 1.0e9;
    real period = LINK_PERIOD / (1.0 + ppm * 1.0e-6);
    foreach (tag_queue[j])
      if (tag_queue[j] == i) clock_pause_due[K] = now + (j + 1 + clock_pause_after[K]) * period;
  endfunction

  // Words still queued when the link goes dark never arrive
  function automatic void flush();
    foreach (tag_queue[j])
      if (tag_queue[j] >= 0) begin
        line_intact[K][tag_queue[j]] = 0;
        line_end[K][tag_queue[j]] = 0.0;
      end
    word_queue.delete();
    tag_queue.delete();
    busy_queue.delete();
    pending = 0;
  endfunction

  function automatic void fill(real now);
    while (video_enabled && next_line < MAX_LINES && slot_time(K, next_line) <= now) begin
      int i = next_line;
      int line = i % v_total;
      next_line++;
      if (now - slot_time(K, i) > line_period() / 4) begin
        if (line < v_active) begin
          line_scheduled[K][i] = 1;
          line_intact[K][i] = 0;
          line_end[K][i] = 0.0;
        end
        continue;
      end
      if (line == v_total - 1) put_container_header(i / v_total + 1);
      if (line < v_active) begin
        for (int n = 0; n < delay_idles(K, i); n++) put_idle(-1);
        put_line(i);
        if (i == clock_pause_index(K)) plan_pause(now, i);
      end
      if (word_queue.size() > 0) break;
    end
    if (word_queue.size() == 0) put_idle(-1);
  endfunction

  always @(posedge clk) begin
    automatic real now = $realtime;
    logic [19:0] word;
    int tag;

    if (last_edge >= 0.0 && now - last_edge > 3.0 * LINK_PERIOD) flush();
    last_edge = now;

    if (link_signal_off[K]) begin
      flush();
      los <= 1;
      lock <= 0;
      data <= 20'($urandom);
    end else begin
      bit idle_start;
      lock <= 1;
      idle_start = word_queue.size() == 0;
      if (word_queue.size() == 0) fill(now);
      idle_start = idle_start && word_queue.size() == 2 && !busy_queue[0];
      word = word_queue.pop_front();
      tag = tag_queue.pop_front();
      los <= code_los_step(now, idle_start, word);
      if (video_enabled && now >= slot_time(K, 0)) begin
        link_words[K]++;
        if (busy_queue.size() > 0 && busy_queue[0]) link_busy_words[K]++;
      end
      if (busy_queue.size() > 0) void'(busy_queue.pop_front());
      if (tag >= 0) begin
        line_end[K][tag] = now + LINK_PERIOD;
        line_intact[K][tag] = !line_faulted[K][tag];
        lines_sent[K]++;
        frame_sent(K, line_frame[K][tag] - 1, now + LINK_PERIOD);
      end else if (tag <= -2) begin
        frame_sent(K, -2 - tag, now + LINK_PERIOD);
      end
      data <= 20'({word, previous_word} >> offset);
      previous_word = word;
    end
  end

  // ---------------------------------------------------------------------
  // foreign frames and the record of sent frames

  int foreign_now = -1;
  int frame_line = -1;

  // A foreign header keeps a good CRC, because the CRC is taken over it
  function automatic void apply_foreign(ref logic [7:0] header[24]);
    case (foreign_now)
      0: header[0] = 8'h04;
      1: header[3] = header[3] ^ 8'h40;
      2: header[7] = header[7] ^ 8'h40;
      3: header[8] = 8'h08;
      4: header[13] = 8'h20;
      5: header[9] = 8'h20;
      6, FOREIGN_HEADER_GEOMETRY: header[12] = header[12] ^ 8'h5A;
      default: ;
    endcase
  endfunction

  function automatic int log_frame(bit sof_i, int seq_cnt, int count, bit crc_bad);
    sent_frame_t item;
    item.t_end = 0.0;
    item.line = sof_i ? -1 : frame_line;
    item.seq_cnt = seq_cnt;
    item.count = count;
    item.crc_bad = crc_bad;
    item.reasons = foreign_now >= 0 ? foreign_reasons(foreign_now) : 0;
    item.claims = !sof_i && seq_cnt % 2 == 1 && (foreign_now < 0 || foreign_now == FOREIGN_WIDTH);
    sent_frames[K].push_back(item);
    return sent_frames[K].size() - 1;
  endfunction

  // A line frame that fails one header check. The payload still holds the
  // line's own pixels, so a frame let through would show as valid video.
  function automatic void put_foreign_half(logic [7:0] payload[], int seq_cnt, int count, bit last, int tag,
                                           int kind);
    logic [7:0] sent[] = payload;
    int sent_seq_cnt = seq_cnt;

    // half 0 eight pixels wider, half 1 eight pixels narrower
    if (kind == FOREIGN_WIDTH)
      sent = new[seq_cnt % 2 == 1 ? payload.size() + 24 : payload.size() - 24](payload);

    // line number 256 higher, with the same low eight bits
    if (kind == FOREIGN_LINE) sent_seq_cnt = seq_cnt + 512;

    foreign_now = kind;
    put_frame(0, sent_seq_cnt, count, sent, last, tag, 0, sent_seq_cnt);
    foreign_now = -1;
  endfunction

  // A container header of the XGA geometry, with the container's own count
  // and another SEQ_ID, sent between two lines
  function automatic void put_foreign_header(int frame);
    logic [7:0] payload[] = new[88];
    int count = container_count(K, frame);
    for (int i = 0; i < 88; i++) payload[i] = 8'(i * 11 + DISPLAY);
    {payload[0], payload[1], payload[2], payload[3]} = 32'(count);
    {payload[60], payload[61], payload[62], payload[63]} = 32'(3 * 1024 * 768);
    foreign_now = FOREIGN_HEADER_GEOMETRY;
    put_frame(1, 0, count, payload, 0, -1, 0, 0);
    foreign_now = -1;
  endfunction

  // A container header of the scenario's own geometry, with the container's own
  // count and another SEQ_ID, sent between two lines. It fails the SEQ_ID check
  // alone, so it goes out and is logged as kind 6.
  function automatic void put_seq_id_header(int frame);
    foreign_now = 6;
    put_container_header(frame);
    foreign_now = -1;
  endfunction

  // A container header of the container's own count between the halves of a
  // line: kind 11 with another SEQ_ID, kind 12 with its own SEQ_ID and word 15
  // of the XGA geometry
  function automatic void put_split_header(int frame, int kind);
    logic [7:0] payload[] = new[88];
    int count = container_count(K, frame);
    for (int i = 0; i < 88; i++) payload[i] = 8'(i * 11 + DISPLAY);
    {payload[0], payload[1], payload[2], payload[3]} = 32'(count);
    if (kind == FOREIGN_SPLIT_SEQ_ID) begin
      {payload[60], payload[61], payload[62], payload[63]} = 32'(3 * h_active * v_active);
      foreign_now = 6;
    end else begin
      {payload[60], payload[61], payload[62], payload[63]} = 32'(3 * 1024 * 768);
      foreign_now = FOREIGN_SPLIT_GEOMETRY;
    end
    put_frame(1, 0, count, payload, 0, -1, 0, 0);
    foreign_now = -1;
  endfunction

  // ---------------------------------------------------------------------
  // loss of signal with the idles running on (los_code)

  // link_los rises with the first word of an idle in a quiet time after the
  // line, while the words run on at the same boundary and link_lock stays
  // high. It falls `clocks` link clocks later, and the n-th word from the fall
  // carries a code violation in its second symbol. Word 1 is the first one
  // sampled with link_los low.
  int code_action = -1;
  int code_count = 0;
  bit code_high = 0;
  bit code_done[int];

  // Next frame the queue will take, or a time far away
  function automatic real next_frame_due();
    for (int n = next_line; n < MAX_LINES; n++)
      if (n % v_total < v_active || n % v_total == v_total - 1) return slot_time(K, n);
    return 1.0e30;
  endfunction

  function automatic int code_action_due(real now);
    foreach (actions[j])
      if (actions[j].kind == "los_code" && actions[j].arg[0] == K && !code_done.exists(j)) begin
        int i = actions[j].arg[1] * v_total + actions[j].arg[2];
        if (i < MAX_LINES && line_end[K][i] > 0.0 && now > line_end[K][i] + 16.0 * LINK_PERIOD) return j;
      end
    return -1;
  endfunction

  // An invalid symbol of the same weight as the idle character it replaces,
  // so that the running disparity after it is unchanged, and with no comma
  // anywhere in the stream it makes
  function automatic logic [19:0] code_violation(logic [19:0] word);
    int weight = ones(word[19:10]);
    if (weight == 5) return {10'h08F, word[9:0]};
    if (weight == 4) return {10'h0F0, word[9:0]};
    if (weight == 6) return {10'h30F, word[9:0]};
    error($sformatf("link %0d: no code violation for the symbol 0x%03h", K, word[19:10]));
    return word;
  endfunction

  function automatic bit code_los_step(real now, bit idle_start, ref logic [19:0] word);
    if (code_action < 0 && idle_start && video_enabled) begin
      int j = code_action_due(now);
      if (j >= 0) begin
        real needed = (actions[j].arg[3] + actions[j].arg[4] + 16) * LINK_PERIOD * 1.001;
        code_done[j] = 1;
        if (next_frame_due() < now + needed)
          error($sformatf("link %0d: no quiet time for 'los_code' after line %0d of frame %0d, scenario line %0d", K,
                          actions[j].arg[2], actions[j].arg[1], actions[j].line_number));
        else begin
          code_action = j;
          code_count = 0;
          code_high = 1;
          los_code_rise[j] = now + LINK_PERIOD;
        end
      end
    end else if (code_action >= 0 && code_high) begin
      code_count++;
      if (code_count == actions[code_action].arg[3]) begin
        code_high = 0;
        code_count = 0;
        los_code_fall[code_action] = now + LINK_PERIOD;
        add_disturbance(K, los_code_rise[code_action], los_code_fall[code_action], "loss of signal");
      end
    end
    if (code_action >= 0 && !code_high) begin
      code_count++;
      if (code_count == actions[code_action].arg[4]) begin
        word = code_violation(word);
        code_action = -1;
      end
    end
    return code_high;
  endfunction

endmodule
