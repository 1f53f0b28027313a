// SPI host, mode 0 at 5 MHz
`timescale 1ps / 1ps
module tb_spi_host (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);
  import tb_pkg::*;

  localparam longint HALF = 100_000;  // ps

  bit busy = 0;
  int frames_done = 0;

  initial begin
    sck = 0;
    cs_n = 1;
    mosi = 0;
  end

  // Users take the bus in the order they asked for it. Without the tickets a
  // poller that asks again in the clock it releases the bus would starve the
  // others.
  int next_ticket = 0;
  int now_serving = 0;

  task automatic acquire();
    int ticket = next_ticket++;
    while (busy || ticket != now_serving) #(HALF);
    busy = 1;
  endtask

  task automatic release_bus();
    busy = 0;
    now_serving++;
  endtask

  task automatic shift_byte(input logic [7:0] tx, output logic [7:0] rx);
    for (int i = 7; i >= 0; i--) begin
      mosi = tx[i];
      #(HALF);
      sck = 1;
      rx[i] = miso;
      #(HALF);
      sck = 0;
    end
  endtask

  // One frame: command, address, status, then words. The caller holds the bus.
  task automatic transfer(input bit read, input int address, input int count, input logic [31:0] write_data[$],
                          output logic [31:0] read_data[$], output int status,
                          output real t_start, output real t_end);
    logic [7:0] rx;
    logic [31:0] word;
    read_data.delete();
    cs_n = 0;
    t_start = $realtime;
    shift_byte({read, 7'(address >> 8)}, rx);
    shift_byte(8'(address), rx);
    shift_byte(8'h00, rx);
    status = int'(rx);
    for (int w = 0; w < count; w++) begin
      logic [31:0] tx = read ? 32'h0 : write_data[w];
      for (int b = 3; b >= 0; b--) begin
        shift_byte(tx[8 * b +: 8], rx);
        word[8 * b +: 8] = rx;
      end
      read_data.push_back(word);
    end
    #(HALF);
    cs_n = 1;
    t_end = $realtime;
    #(2 * HALF);
    frames_done++;
  endtask

  // Write frame whose last rising SCK edge waits for last_edge_go, so that the
  // word takes effect at a time that is known only late in the frame. The
  // caller holds the bus, and the frame ends without the gap after it.
  bit last_edge_go = 0;

  task automatic write_word_held(input int address, input logic [31:0] value, output int status,
                                 output real t_effect);
    logic [55:0] sent = {1'b0, 7'(address >> 8), 8'(address), 8'h00, value};
    logic [7:0]  rx;
    cs_n = 0;
    for (int i = 55; i >= 0; i--) begin
      mosi = sent[i];
      #(HALF);
      if (i == 0) wait (last_edge_go);
      sck = 1;
      if (i >= 32 && i < 40) rx[i - 32] = miso;
      if (i == 0) t_effect = $realtime;
      #(HALF);
      sck = 0;
    end
    #(HALF);
    cs_n = 1;
    status = int'(rx);
    last_edge_go = 0;
    frames_done++;
  endtask

  // One-word read that the host abandons once frame_cut is set. It ends the
  // bit in progress at once and raises cs_n, and returns the bits it received.
  bit frame_cut = 0;

  task automatic wait_or_cut(longint span);
    for (longint t = 0; t < span && !frame_cut; t += 10_000) #(10_000);
  endtask

  task automatic read_word_cut(input int address, output logic [55:0] received, output int bits,
                               output real t_start);
    logic [55:0] sent = {1'b1, 7'(address >> 8), 8'(address), 8'h00, 32'h0};
    received = '0;
    bits = 0;
    cs_n = 0;
    t_start = $realtime;
    for (int i = 55; i >= 0 && !frame_cut; i--) begin
      mosi = sent[i];
      wait_or_cut(HALF);
      if (frame_cut) break;
      sck = 1;
      received[i] = miso;
      bits++;
      wait_or_cut(HALF);
      sck = 0;
    end
    if (!frame_cut) #(HALF);
    cs_n = 1;
    if (!frame_cut) #(2 * HALF);
    frames_done++;
  endtask

  task automatic read_words(input int address, input int count, output logic [31:0] values[$], output int status);
    logic [31:0] unused[$];
    real t_start, t_end;
    acquire();
    transfer(1, address, count, unused, values, status, t_start, t_end);
    release_bus();
  endtask

  task automatic read_word(input int address, output logic [31:0] value, output int status);
    logic [31:0] values[$];
    read_words(address, 1, values, status);
    value = values[0];
  endtask

  task automatic write_words(input int address, input logic [31:0] values[$], output int status);
    logic [31:0] unused[$];
    real t_start, t_end;
    acquire();
    transfer(0, address, values.size(), values, unused, status, t_start, t_end);
    release_bus();
  endtask

  task automatic write_word(input int address, input logic [31:0] value, output int status);
    logic [31:0] values[$];
    values.push_back(value);
    write_words(address, values, status);
  endtask

  task automatic wait_until(real t);
    if (t > $realtime) #(longint'(t) - $time);
  endtask

  // ---------------------------------------------------------------------
  // expected link headers, loaded while the links are held in reset

  // A refused write is reported with the other checks at the end, so that a
  // run still shows what the rest of the image does.
  string header_load_errors[$];

  task automatic load_header_expectations();
    int status;
    for (int k = 0; k < 8; k++) begin
      logic [31:0] values[$];
      values = '{HDR_EXPECT_VALUE, 32'(link_d_id(k)), 32'(link_s_id(k))};
      write_words(link_block(k) + 8, values, status);
      if (status != STATUS_READY)
        header_load_errors.push_back($sformatf("link %0d: HDR_EXPECT to HDR_S_ID written in reset at %0t, SPI status 0x%02h",
                                               k, $time, status));
    end
  endtask

  // ---------------------------------------------------------------------
  // link snapshots

  typedef struct {
    int  link;
    int  round;
    real t_effect;
    real t_read;
    bit  read_done;
    logic [31:0] value[16];
  } link_snapshot_t;

  link_snapshot_t link_snapshots[$];

  // A write frame has 56 bits, and the word takes effect at the last rising edge
  localparam real WRITE_EFFECT = 111.0 * HALF;

  // Earliest time from t_min at which a snapshot of the link falls between
  // its last line and the next container header, so that no frame or line
  // of the link can end near it
  function automatic real quiet_target(int link, real t_min);
    real T = line_period();
    for (int n = 0; n < MAX_FRAMES - 1; n++) begin
      real w0 = slot_time(link, n * v_total + v_active) + 0.25 * T;
      real w1 = slot_time(link, n * v_total + v_total - 1) - 0.25 * T;
      real t = t_min > w0 ? t_min : w0;
      if (t <= w1) return t;
    end
    return -1.0;
  endfunction

  // The caller holds the bus from before the frame has to start.
  task automatic snapshot_write(int link, int round, real target);
    logic [31:0] values[$];
    logic [31:0] unused[$];
    link_snapshot_t item;
    int status;
    real t_start, t_end;

    wait_until(target - WRITE_EFFECT);
    values.push_back(32'h1);
    transfer(0, link_block(link) + 1, 1, values, unused, status, t_start, t_end);
    if (status != STATUS_READY)
      error($sformatf("link %0d: SNAPSHOT write answered 0x%02h", link, status));
    item.link = link;
    item.round = round;
    item.t_effect = t_start + WRITE_EFFECT;
    item.t_read = 0.0;
    item.read_done = 0;
    link_snapshots.push_back(item);
  endtask

  // Reads offsets 0x1 to 0xF once SNAPSHOT [0] has dropped; the caller holds the bus
  localparam real READ_TIME = (3 + 4 * 15) * 16.0 * HALF + 3.0 * HALF;

  task automatic read_snapshot(int index);
    logic [31:0] values[$];
    logic [31:0] unused[$];
    int link = link_snapshots[index].link;
    int status;
    real t_start, t_end;

    repeat (5) begin
      transfer(1, link_block(link) + 1, 15, unused, values, status, t_start, t_end);
      if (status != STATUS_READY || values[0][0] == 1'b0) break;
    end
    if (status != STATUS_READY) begin
      error($sformatf("link %0d: snapshot read answered 0x%02h", link, status));
      return;
    end
    if (values[0][0] != 1'b0) begin
      error($sformatf("link %0d: SNAPSHOT still pending 0.5 ms after the request", link));
      return;
    end
    link_snapshots[index].t_read = t_start;
    link_snapshots[index].value[0] = 32'h0;
    foreach (values[w]) link_snapshots[index].value[w + 1] = values[w];
    link_snapshots[index].read_done = 1;
  endtask

  bit snapshot_running = 0;

  // One round: each link's snapshot at its next quiet time, with the reads
  // of the links already taken fitted in between. Rounds run one after the
  // other, so no figure is overwritten before it has been read.
  // Link not yet taken in this round whose quiet time comes first
  function automatic int next_link(bit taken[8], real t_min, output real target);
    int link = -1;
    target = 0.0;
    for (int k = 0; k < 8; k++)
      if (!taken[k]) begin
        real t = quiet_target(k, t_min);
        if (t >= 0.0 && (link < 0 || t < target)) begin
          link = k;
          target = t;
        end
      end
    return link;
  endfunction

  localparam real BUS_LEAD = 40.0e6;

  task automatic snapshot_round(int round, real t_from, real t_last);
    bit taken[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    bit holding = 0;
    real t_min;
    real target;
    int link;
    int first;
    int next_read;

    while (snapshot_running) #(10 * HALF);
    snapshot_running = 1;
    t_min = t_from > $realtime ? t_from : $realtime;
    first = link_snapshots.size();
    next_read = first;
    for (int n = 0; n < 8; n++) begin
      link = next_link(taken, t_min, target);
      if (link < 0) begin
        error("no quiet time left for a snapshot");
        if (holding) release_bus();
        snapshot_running = 0;
        return;
      end

      // Reads go in the gaps, and the bus is taken early enough for the write.
      // Writes close together keep the bus, because a poll between them would
      // push the second one out of its quiet time.
      if (!holding) begin
        while (next_read < link_snapshots.size() &&
               $realtime + READ_TIME + BUS_LEAD < target - WRITE_EFFECT - BUS_LEAD) begin
          acquire();
          read_snapshot(next_read);
          release_bus();
          next_read++;
        end
        wait_until(target - WRITE_EFFECT - BUS_LEAD);
        acquire();
        holding = 1;
        if ($realtime > target - WRITE_EFFECT) begin
          link = next_link(taken, $realtime + WRITE_EFFECT + 1000.0, target);
          if (link < 0) begin
            error("no quiet time left for a snapshot");
            release_bus();
            snapshot_running = 0;
            return;
          end
        end
      end
      taken[link] = 1;
      snapshot_write(link, round, target);
      t_min = $realtime + WRITE_EFFECT + 1000.0;
      if (n < 7 && next_link(taken, t_min, target) >= 0 && target - WRITE_EFFECT - $realtime > BUS_LEAD) begin
        release_bus();
        holding = 0;
      end
    end
    if (!holding) acquire();
    while (next_read < link_snapshots.size()) begin
      read_snapshot(next_read);
      next_read++;
    end
    release_bus();
    note($sformatf("snapshot round %0d taken from %0t to %0t and read", round,
                   longint'(link_snapshots[first].t_effect), longint'(link_snapshots[first + 7].t_effect)));
    if ($realtime > t_last)
      error($sformatf("snapshot round %0d ended after the last frame; the scenario needs more frames", round));
    snapshot_running = 0;
  endtask

  // One snapshot of a single link at its first quiet time from t_from, read
  // at once (link_snapshot)
  task automatic link_snapshot(int link, int round, real t_from, real t_last);
    real target;

    while (snapshot_running) #(10 * HALF);
    snapshot_running = 1;
    target = quiet_target(link, t_from > $realtime ? t_from : $realtime);
    if (target >= 0.0) begin
      wait_until(target - WRITE_EFFECT - BUS_LEAD);
      acquire();
      if ($realtime > target - WRITE_EFFECT) target = quiet_target(link, $realtime + WRITE_EFFECT + 1000.0);
    end else begin
      acquire();
    end
    if (target < 0.0) error($sformatf("link %0d: no quiet time left for a snapshot", link));
    else begin
      snapshot_write(link, round, target);
      read_snapshot(link_snapshots.size() - 1);
      note($sformatf("link %0d snapshot %0d taken at %0t and read", link, round,
                     longint'(link_snapshots[link_snapshots.size() - 1].t_effect)));
    end
    release_bus();
    if ($realtime > t_last) error($sformatf("link %0d snapshot %0d ended after the last frame", link, round));
    snapshot_running = 0;
  endtask

  // ---------------------------------------------------------------------
  // expected link figures

  function automatic real action_time(action_t a);
    case (a.kind)
      "link_reset", "clock_stop", "los", "foreign", "late": return slot_time(a.arg[0], a.arg[1] * v_total + a.arg[2]);
      "display_reset": return frame_time(a.arg[0], a.arg[1], a.arg[2]);
      "reg_reset", "image_reset": return frame_time(0, a.arg[0], a.arg[1]);
      "clock_pause", "pause_reset": return clock_pause_start[a.arg[0]];
      default: return -1.0;
    endcase
  endfunction

  // A reset of the link's counters or of the register side between two
  // snapshots, leaving out the resets inside the link's own clock pause when
  // asked
  function automatic bit reset_between(int link, real t0, real t1, bit except_own_pause = 0);
    foreach (actions[j]) begin
      action_t a = actions[j];
      real t = action_time(a);
      if (except_own_pause && a.kind == "pause_reset" && a.arg[0] == link) continue;
      if (t < t0 - 2.0e9 || t > t1) continue;
      if ((a.kind == "link_reset" || a.kind == "clock_stop") && a.arg[0] == link) return 1;
      if (a.kind == "reg_reset" || a.kind == "image_reset" || a.kind == "pause_reset") return 1;
    end
    return 0;
  endfunction

  // The link's clock paused across register-domain resets of its own
  // pause_reset lines between two snapshots, with no other reset
  function automatic bit pause_between(int link, real t0, real t1);
    bit resets = 0;
    real t_pause = clock_pause_start[link];
    if (t_pause < 0.0 || t_pause <= t0 || t_pause > t1) return 0;
    foreach (actions[j])
      if (actions[j].kind == "pause_reset" && actions[j].arg[0] == link) resets = 1;
    return resets && !reset_between(link, t0, t1, 1);
  endfunction

  // While two intervals are tried for one snapshot, its misses are only counted
  bit quiet_judge = 0;
  int quiet_misses = 0;

  function automatic void miss(string message);
    if (quiet_judge) quiet_misses++;
    else error(message);
  endfunction

  function automatic void check_range(string what, int link, int round, int got, int low, int high);
    if (got < low || got > high)
      miss($sformatf("link %0d snapshot %0d: %s is %0d, expected %0d%s", link, round, what, got, low,
                     high != low ? $sformatf(" to %0d", high) : ""));
  endfunction

  localparam real SKEW_TOLERANCE = 3.0;  // pixel clocks
  localparam real EDGE = 2.0e6;          // ps around a snapshot that leaves an event undecided

  // Counts of judge_snapshot, each with a low (sure) and a high (possible) value
  localparam int FRAMES = 0, CRC = 1, FOREIGN = 2, GOOD = 3, BAD = 4, GAPS = 5, LATE = 6;

  function automatic void judge_snapshot(int index, real t0);
    link_snapshot_t s = link_snapshots[index];
    int link = s.link;
    int d = link % 4;
    int other = link < 4 ? link + 4 : link - 4;
    real t1 = s.t_effect;
    real T = line_period();
    bit first = t0 <= 0.0;
    real t_low = t0;
    real t_high = t0;
    int low[7] = '{0, 0, 0, 0, 0, 0, 0};
    int high[7] = '{0, 0, 0, 0, 0, 0, 0};
    int los_starts = 0, los_ends = 0;
    int code_starts = 0, code_ends = 0, code_invalid = 0;
    bit have_count = 0;
    int last_seq = 0;
    int current_count = 0;
    real min_sure = 1.0e9, max_sure = -1.0e9, min_any = 1.0e9, max_any = -1.0e9;
    int sure = 0, any = 0;
    int skew_min = int'(s.value[12]);
    int skew_max = int'(s.value[13]);

    // The first snapshot counts from the end of the link's start-up reset:
    // the host's release, or the end of the clock watchdog's hold after reset_n.
    if (first) begin
      real hold_end = tb_top.reset_release_time + 65536.0 * 20000.0;
      t_low = release_time - EDGE;
      t_high = (hold_end > release_time ? hold_end : release_time) + 10.0 * EDGE;
    end

    // frames of the link
    foreach (sent_frames[link][j]) begin
      sent_frame_t e = sent_frames[link][j];
      bit counted = e.t_end > t_high && e.t_end <= t1;
      bit maybe = e.t_end > t_low && e.t_end <= t1;
      bit good = !e.crc_bad && e.reasons == 0;
      bit gap = 0;
      if (e.t_end <= 0.0) continue;
      if (good && e.line < 0) begin
        have_count = 1;
        current_count = e.count;
        last_seq = 0;
      end else if (good && (!have_count || e.count != current_count)) begin
        have_count = 1;
        current_count = e.count;
        last_seq = e.seq_cnt;
      end else if (good) begin
        gap = e.seq_cnt > last_seq + 1;
        last_seq = e.seq_cnt;
      end
      if (maybe) begin
        high[FRAMES]++;
        high[CRC] += e.crc_bad;
        high[FOREIGN] += !e.crc_bad && e.reasons != 0;
        high[BAD] += e.claims && e.line >= 0 && !line_intact[link][e.line];
        high[GAPS] += gap;
      end
      if (counted) begin
        low[FRAMES]++;
        low[CRC] += e.crc_bad;
        low[FOREIGN] += !e.crc_bad && e.reasons != 0;
        low[BAD] += e.claims && e.line >= 0 && !line_intact[link][e.line];
        low[GAPS] += gap;
      end
    end

    // lines of the link, and the skew of those complete on both copies
    for (int i = 0; i < MAX_LINES; i++) begin
      real own;
      real configured;
      real t_measured;
      bit sure_line;
      if (line_intact[link][i] && line_end[link][i] > t_high && line_end[link][i] <= t1) low[GOOD]++;
      if (line_intact[link][i] && line_end[link][i] > t_low && line_end[link][i] <= t1) high[GOOD]++;
      if (!line_intact[link][i] || !line_intact[other][i]) continue;
      own = (line_end[link][i] - line_end[other][i]) / PIX_PERIOD;
      configured = (skew_at(d, i) * h_total * PIX_PERIOD + delay_time(d + 4, i) - delay_time(d, i) +
                    link_shift(d + 4, i) - link_shift(d, i)) / PIX_PERIOD;
      if (link < 4) configured = -configured;
      t_measured = line_end[link][i] > line_end[other][i] ? line_end[link][i] : line_end[other][i];
      if (t_measured <= t_low - EDGE || t_measured > t1 + EDGE) continue;
      sure_line = t_measured > t_high + EDGE && t_measured <= t1 - EDGE && established(link, i) &&
                  established(other, i);
      any++;
      if (configured < min_any) min_any = configured;
      if (configured > max_any) max_any = configured;
      if (sure_line) begin
        sure++;
        if (configured < min_sure) min_sure = configured;
        if (configured > max_sure) max_sure = configured;
      end
      if (own > 4 * h_total + SKEW_TOLERANCE && sure_line) low[LATE]++;
      if (own > 4 * h_total - SKEW_TOLERANCE) high[LATE]++;
    end

    // loss of signal and the first sync after start-up
    foreach (actions[j])
      if (actions[j].kind == "los" && actions[j].arg[0] == link) begin
        real t = action_time(actions[j]);
        real t_back = t + actions[j].arg[3] * T + 10.0e6;
        if (t > t0 && t <= t1) los_starts++;
        if (t_back > t0 && t_back <= t1) los_ends++;
      end
    if (first) los_ends++;

    // A loss of signal with the idles running on leaves only the code
    // violations placed after sync is back (los_code). The invalid break
    // expects one more for each loss.
    foreach (actions[j])
      if (actions[j].kind == "los_code" && actions[j].arg[0] == link && los_code_fall.exists(j)) begin
        real t_back = los_code_fall[j] + EDGE;
        if (los_code_rise[j] > t0 && los_code_rise[j] <= t1) code_starts++;
        if (t_back > t0 && t_back <= t1) begin
          code_ends++;
          code_invalid += los_code_invalid(j) + (break_mode != "" && scenario_break == "invalid");
        end
      end

    check_range("sync lost", link, s.round, s.value[4] & 'hFFFF, los_starts + code_starts, los_starts + code_starts);
    check_range("sync acquired", link, s.round, s.value[4] >> 16, los_ends + code_ends, los_ends + code_ends);
    check_range("invalid words", link, s.round, s.value[5] & 'hFFFF, code_invalid, code_invalid + 3 * los_starts);
    check_range("CRC errors", link, s.round, s.value[5] >> 16, low[CRC], high[CRC]);
    check_range("frames ended", link, s.round, s.value[6] & 'hFFFF, low[FRAMES], high[FRAMES]);
    check_range("good lines", link, s.round, s.value[6] >> 16, low[GOOD], high[GOOD]);
    check_range("overruns", link, s.round, s.value[7] >> 16, 0, 0);
    check_range("late lines", link, s.round, s.value[14] & 'hFFFF, low[LATE], high[LATE]);
    check_range("foreign frames", link, s.round, s.value[15] & 'hFFFF, low[FOREIGN], high[FOREIGN]);
    check_range("COUNTERS5 [31:16]", link, s.round, s.value[15] >> 16, 0, 0);

    // Whether a foreign frame opens a line or continues the SEQ_CNT order is
    // left open by the specification, so these are judged only without one.
    if (high[FOREIGN] == 0) begin
      check_range("bad lines", link, s.round, s.value[7] & 'hFFFF, low[BAD], high[BAD]);
      check_range("sequence gaps", link, s.round, s.value[14] >> 16, low[GAPS], high[GAPS]);
    end

    // skew extremes against the configured skew
    if (any == 0) begin
      if (skew_min != 32'h7FFFFFFF || skew_max != 32'h80000000)
        miss($sformatf("link %0d snapshot %0d: SKEW_MIN %0d and SKEW_MAX %0d with no line on both copies",
                       link, s.round, skew_min, skew_max));
    end else if (!(sure == 0 && skew_min == 32'h7FFFFFFF && skew_max == 32'h80000000)) begin
      real min_low = min_any - SKEW_TOLERANCE;
      real min_high = (sure > 0 ? min_sure : max_any) + SKEW_TOLERANCE;
      real max_low = (sure > 0 ? max_sure : min_any) - SKEW_TOLERANCE;
      real max_high = max_any + SKEW_TOLERANCE;
      if (skew_min < min_low || skew_min > min_high)
        miss($sformatf("link %0d snapshot %0d: SKEW_MIN %0d, expected %0.1f to %0.1f pixel clocks", link,
                       s.round, skew_min, min_low, min_high));
      if (skew_max < max_low || skew_max > max_high)
        miss($sformatf("link %0d snapshot %0d: SKEW_MAX %0d, expected %0.1f to %0.1f pixel clocks", link,
                       s.round, skew_max, max_low, max_high));
    end
  endfunction

  // Figures read with a snapshot that do not depend on its interval
  function automatic void judge_link_registers(int index);
    link_snapshot_t s = link_snapshots[index];
    int link = s.link;
    int d = link % 4;
    int other = link < 4 ? link + 4 : link - 4;
    int last_reasons = 0;
    bit last_unsure = 0;
    real t_cleared = 0.0;
    bit link_resets = 0;
    bit first = 1;

    // expected headers, reported once per link
    for (int j = 0; j < index; j++) if (link_snapshots[j].link == link) first = 0;
    if (first && (s.value[8] !== HDR_EXPECT_VALUE || s.value[9][23:0] !== link_d_id(link) ||
                  s.value[10][23:0] !== link_s_id(link)))
      error($sformatf("link %0d: HDR_EXPECT, HDR_D_ID, HDR_S_ID read 0x%08h 0x%06h 0x%06h", link, s.value[8],
                      s.value[9][23:0], s.value[10][23:0]));

    foreach (actions[j])
      if ((actions[j].kind == "link_reset" || actions[j].kind == "clock_stop") && actions[j].arg[0] == link ||
          actions[j].kind == "image_reset")
        link_resets = 1;

    // FOREIGN_LAST keeps the reasons of the last foreign frame since the link's
    // reset. A register-domain reset empties it, and a frame that ended before
    // the reset, or within EDGE after it while the link may not yet have seen
    // its end, is not reported after it.
    foreach (tb_top.log_cleared_at[m])
      if (tb_top.log_cleared_at[m] < s.t_read && tb_top.log_cleared_at[m] > t_cleared)
        t_cleared = tb_top.log_cleared_at[m];
    foreach (sent_frames[link][j])
      if (sent_frames[link][j].t_end > t_cleared && sent_frames[link][j].t_end < s.t_read - EDGE &&
          !sent_frames[link][j].crc_bad && sent_frames[link][j].reasons != 0) begin
        last_reasons = sent_frames[link][j].reasons;
        last_unsure = sent_frames[link][j].t_end < t_cleared + EDGE;
      end
    if (!link_resets) begin
      if (!last_unsure)
        check_range("FOREIGN_LAST", link, s.round, s.value[11] & 'hFF, last_reasons, last_reasons);
      check_range("RESETS", link, s.round, s.value[2] & 'hFFFF, 0, 1);
      check_range("forced resets", link, s.round, s.value[2] >> 16, 0, 0);
    end

    // SKEW follows the lag of the copy while both copies are up
    begin
      int i_last = -1;
      bit steady = 1;
      for (int i = 0; i < MAX_LINES; i++)
        if (line_intact[link][i] && line_intact[other][i] && line_end[link][i] < s.t_read &&
            line_end[other][i] < s.t_read)
          i_last = i;
      for (int i = i_last - 32; i <= i_last && steady; i++)
        if (i < 0 || !established(link, i) || !established(other, i) ||
            delay_time(link, i) != delay_time(link, i_last) || delay_time(other, i) != delay_time(other, i_last) ||
            skew_at(d, i) != skew_at(d, i_last) || link_shift(link, i) != link_shift(link, i_last) ||
            link_shift(other, i) != link_shift(other, i_last))
          steady = 0;
      if (steady) begin
        real configured = (skew_at(d, i_last) * h_total * PIX_PERIOD + delay_time(d + 4, i_last) -
                           delay_time(d, i_last) + link_shift(d + 4, i_last) - link_shift(d, i_last)) / PIX_PERIOD;
        int got = int'(s.value[3]);
        if (link < 4) configured = -configured;
        if (got < configured - SKEW_TOLERANCE || got > configured + SKEW_TOLERANCE)
          error($sformatf("link %0d: SKEW reads %0d, configured %0.1f pixel clocks", link, got, configured));
      end
    end
  endfunction

  // Type 7 records: one per link and log window with a foreign frame,
  // naming the reasons of the window's first foreign frame. Each register
  // domain reset starts a log of its own, judged against the frames that
  // ended after that reset. A record lost with a log that a reset emptied is
  // not missed, and a window with a frame that ended within EDGE after the
  // reset is left out, because the link may not have seen the reset end yet.
  function automatic void judge_foreign_records();
    localparam real WINDOW = 32768.0e6;
    for (int e = 0; e <= epoch; e++) begin
      real origin = epoch_origin[e];
      real next = e < epoch ? epoch_origin[e + 1] : 1.0e30;
      if (!epoch_calibrated[e]) continue;
      for (int link = 0; link < 8; link++) begin
        int first_reasons[int];
        int records[int];
        bit unsure[int];
        foreach (sent_frames[link][j]) begin
          sent_frame_t f = sent_frames[link][j];
          int window;
          if (f.t_end <= 0.0 || f.crc_bad || f.reasons == 0 || f.t_end <= origin || f.t_end >= next) continue;
          window = int'((f.t_end - origin) / WINDOW - 0.5);
          if (e > 0 && f.t_end < origin + EDGE) unsure[window] = 1;
          if (!first_reasons.exists(window)) first_reasons[window] = f.reasons;
        end
        foreach (events[m])
          if (events[m].source == link && events[m].kind == 7 && events[m].epoch == e) begin
            int window = events[m].timestamp >> 15;
            if (unsure.exists(window)) continue;
            records[window] = records.exists(window) ? records[window] + 1 : 1;
            if (records[window] > 1)
              error($sformatf("link %0d: %0d foreign-frame records in log window %0d%s", link, records[window], window,
                              e > 0 ? $sformatf(" after register reset %0d", e) : ""));
            else if (!first_reasons.exists(window))
              error($sformatf("link %0d: foreign-frame record in log window %0d%s, which had no foreign frame", link,
                              window, e > 0 ? $sformatf(" after register reset %0d", e) : ""));
            else if (events[m].aux != first_reasons[window] || events[m].payload != 0)
              error($sformatf("link %0d: foreign-frame record with reasons 0x%02h and payload %0d, expected 0x%02h and 0",
                              link, events[m].aux, events[m].payload, first_reasons[window]));
          end
        if (e == epoch)
          foreach (first_reasons[window])
            if (!records.exists(window) && !unsure.exists(window))
              error($sformatf("link %0d: no foreign-frame record in log window %0d%s", link, window,
                              e > 0 ? $sformatf(" after register reset %0d", e) : ""));
      end
    end
  endfunction

  // A request waiting in a paused link when a register-domain reset starts is
  // either not served, so the counts run on from the snapshot before, or
  // served after the pause and dropped with its counts, so they start again at
  // the end of the pause. The snapshot after the pause must match one of the two.
  function automatic void judge_after_pause(int index, real t0);
    int link = link_snapshots[index].link;
    int round = link_snapshots[index].round;
    real t_resume = clock_pause_end[link];
    int misses_before, misses_resume;

    quiet_judge = 1;
    quiet_misses = 0;
    judge_snapshot(index, t0);
    misses_before = quiet_misses;
    quiet_misses = 0;
    if (t_resume > 0.0) judge_snapshot(index, t_resume);
    else quiet_misses = 1;
    misses_resume = quiet_misses;
    quiet_judge = 0;

    if (misses_before == 0)
      note($sformatf("link %0d snapshot %0d after the clock pause counts from the snapshot before it", link, round));
    else if (misses_resume == 0)
      note($sformatf("link %0d snapshot %0d after the clock pause counts from the end of the pause", link, round));
    else begin
      error($sformatf("link %0d snapshot %0d after the clock pause matches neither interval; from %s:", link, round,
                      t0 > 0.0 ? "the snapshot before" : "the start-up"));
      judge_snapshot(index, t0);
      error($sformatf("link %0d snapshot %0d, from the end of the pause at %0t:", link, round, longint'(t_resume)));
      if (t_resume > 0.0) judge_snapshot(index, t_resume);
    end
  endfunction

  function automatic void judge_link_figures();
    foreach (header_load_errors[j]) error(header_load_errors[j]);
    foreach (link_snapshots[j]) begin
      real t0 = 0.0;
      if (!link_snapshots[j].read_done) continue;
      if (!(break_mode != "" && scenario_break == "counters"))
        for (int m = 0; m < j; m++)
          if (link_snapshots[m].link == link_snapshots[j].link && link_snapshots[m].t_effect > t0)
            t0 = link_snapshots[m].t_effect;
      if (pause_between(link_snapshots[j].link, t0, link_snapshots[j].t_effect))
        judge_after_pause(j, t0);
      else if (reset_between(link_snapshots[j].link, t0, link_snapshots[j].t_effect))
        note($sformatf("link %0d snapshot %0d: counts not judged across a reset", link_snapshots[j].link,
                       link_snapshots[j].round));
      else
        judge_snapshot(j, t0);
      judge_link_registers(j);
    end
    judge_foreign_records();
  endfunction

endmodule
