// Shared state of the top-level testbench: scenario, reference model and records
`timescale 1ps / 1ps
package tb_pkg;

  // display and link figures
  localparam real PIX_PERIOD = 1.0e6 / 65.0;     // ps
  localparam real LINK_PERIOD = 1.0e6 / 106.25;  // ps
  localparam int  LATENCY_LINES = 6;
  localparam int  MAX_LINES = 32768;
  localparam int  MAX_FRAMES = 140;

  // Allowed distance of the first active pixel from its nominal time, in
  // pixel clocks: half the lock window.
  localparam int  LATENCY_TOLERANCE = 16;

  // Allowed spread of the latency of one display around its own mean
  localparam int  LATENCY_SPREAD = 6;

  int latency_tolerance = LATENCY_TOLERANCE;

  // short-frame geometry
  int h_active = 256;
  int h_total = 336;
  int v_active = 24;
  int v_total = 28;
  int admit_frames = 2;
  int lock_window = 32;

  function automatic real line_period();
    return h_total * PIX_PERIOD;
  endfunction

  // register map
  localparam int REG_ID = 'h0000;
  localparam int REG_LINK_RESET = 'h0002;
  localparam int REG_DISPLAY_RESET = 'h0003;
  localparam int REG_LINK_ENABLE = 'h0004;
  localparam int REG_STATUS = 'h0005;
  localparam int REG_H_ACTIVE = 'h0008;
  localparam int REG_PANEL_CONTROL = 'h000E;
  localparam int REG_EVLOG_COUNT = 'h0018;
  localparam int REG_EVLOG_OVERFLOW = 'h0019;
  localparam int REG_EVLOG_POP = 'h001A;
  localparam int ID_VALUE = 'h56413831;
  localparam int STATUS_READY = 'hA5;
  localparam int STATUS_IN_RESET = 'h3C;

  function automatic int link_block(int k);
    return 'h0100 + 'h10 * k;
  endfunction

  function automatic int display_block(int d);
    return 'h0200 + 'h10 * d;
  endfunction

  function automatic int fail_pattern_base(int d);
    return 'h1000 + 'h400 * d;
  endfunction

  // Lock state field of the display STATUS register
  int display_lock_lsb = 0;

  localparam int ACQUIRE = 0;
  localparam int SLEW = 1;
  localparam int LOCKED = 2;
  localparam int HOLDOVER = 3;

  // event types
  localparam int EV_SYNC_LOST = 0;
  localparam int EV_SYNC_ACQUIRED = 1;
  localparam int EV_ADMITTED = 2;
  localparam int EV_TAKEN_OUT = 3;
  localparam int EV_CLOCK_STOPPED = 4;
  localparam int EV_RESET_RELEASED = 5;
  localparam int EV_LOCK_STATE = 8;
  localparam int EV_FAILED_LINES = 9;
  localparam int EV_COPY_CHANGES = 10;
  localparam int EV_TORN = 11;

  // ---------------------------------------------------------------------
  // scenario

  typedef struct {
    string kind;
    int    arg[8];
    int    line_number;
  } action_t;

  string  scenario_name = "";
  action_t actions[$];
  int     errors = 0;
  int     error_limit = 40;
  int     warnings = 0;
  int     frames = 20;
  int     lock_by = 10;
  int     seed = 1;
  string  break_mode = "";
  string  scenario_break = "content";
  bit     load_fail_pattern = 1;

  // panel options of the host (JEIDA mapping, built-in fail pattern)
  bit     jeida[4] = '{0, 0, 0, 0};
  bit     default_fail[4] = '{0, 0, 0, 0};

  int     skew_lines[4] = '{0, 0, 0, 0};
  real    source_ppm[4] = '{0.0, 0.0, 0.0, 0.0};
  real    source_drift[4] = '{0.0, 0.0, 0.0, 0.0};   // ppm per ms
  real    link_ppm[8] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
  real    link_drift[8] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
  int     count_base[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int     bit_offset[8] = '{-1, -1, -1, -1, -1, -1, -1, -1};

  function automatic void error(string message);
    errors++;
    if (errors <= error_limit) $display("[%0t] ERROR %s", $time, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  function automatic int parse_args(string text, ref int values[8]);
    int count = 0;
    int position = 0;
    int sign;
    int value;
    bit digits;
    while (position < text.len() && count < 8) begin
      while (position < text.len() && (text[position] == " " || text[position] == "\t"))
        position++;
      if (position >= text.len()) break;
      sign = 1;
      value = 0;
      digits = 0;
      if (text[position] == "-") begin
        sign = -1;
        position++;
      end
      if (position + 1 < text.len() && text[position] == "0" &&
          (text[position + 1] == "x" || text[position + 1] == "X")) begin
        position += 2;
        while (position < text.len() && text[position] != " " && text[position] != "\t") begin
          byte c = text[position];
          if (c >= "0" && c <= "9") value = value * 16 + (c - "0");
          else if (c >= "a" && c <= "f") value = value * 16 + (c - "a" + 10);
          else if (c >= "A" && c <= "F") value = value * 16 + (c - "A" + 10);
          else return -1;
          digits = 1;
          position++;
        end
      end else begin
        while (position < text.len() && text[position] != " " && text[position] != "\t") begin
          byte c = text[position];
          if (c < "0" || c > "9") return -1;
          value = value * 10 + (c - "0");
          digits = 1;
          position++;
        end
      end
      if (!digits) return -1;
      values[count] = sign * value;
      count++;
    end
    if (position < text.len()) begin
      while (position < text.len() && (text[position] == " " || text[position] == "\t"))
        position++;
      if (position < text.len()) return -1;
    end
    return count;
  endfunction

  function automatic int expected_args(string kind);
    case (kind)
      "frames", "lock_by", "seed": return 1;
      "skew", "source_ppm", "source_drift", "link_ppm", "link_drift", "count_base",
      "bit_offset": return 2;
      "crc", "drop", "geometry": return 4;
      "seq": return 5;
      "clock_stop", "los", "link_reset", "display_reset": return 4;
      "clock_pause": return 5;
      "pause_reset": return 3;
      "pause_snapshot", "link_snapshot": return 2;
      "count_restart": return 3;
      "link_start": return 2;
      "reg_reset": return 3;
      "expect_locked", "expect_video", "expect_fail": return 3;
      "expect_event": return 4;
      "expect_state": return 2;
      "poll_period", "evlog_period": return 1;
      "evlog_late": return 3;
      "expect_window_limit": return 2;
      "expect_first_lag_window": return 2;
      "skew_change", "source_pause": return 3;
      "source_step", "link_step": return 3;
      "link_enable": return 3;
      "lose_both": return 4;
      "crc_lines": return 5;
      "expect_held_length", "expect_nominal_length", "expect_phase_rate": return 3;
      "expect_state_in", "expect_log_rate": return 4;
      "expect_offsets": return 1;
      "jeida", "default_pattern": return 1;
      "foreign": return 5;
      "snapshot": return 1;
      "image_reset": return 3;
      "line_delay": return 2;
      "late": return 4;
      "los_code": return 5;
      "geometry_reset": return 7;
      default: return -1;
    endcase
  endfunction

  // Reads a scenario file. Every malformed line is an error, so that a typo
  // never turns into a scenario that silently checks less.
  function automatic bit read_scenario(string path);
    int file;
    string text;
    string kind;
    string rest;
    int line_number = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      error($sformatf("cannot open scenario file %s", path));
      return 0;
    end
    while (!$feof(file)) begin
      int count;
      int values[8];
      int split;
      action_t action;
      text = "";
      if ($fgets(text, file) == 0) break;
      line_number++;
      for (int i = 0; i < text.len(); i++)
        if (text[i] == "#" || text[i] == "\n" || text[i] == "\r") begin
          text = text.substr(0, i - 1);
          break;
        end
      while (text.len() > 0 && (text[0] == " " || text[0] == "\t")) text = text.substr(1, text.len() - 1);
      while (text.len() > 0 && (text[text.len() - 1] == " " || text[text.len() - 1] == "\t"))
        text = text.substr(0, text.len() - 2);
      if (text.len() == 0) continue;
      split = text.len();
      for (int i = 0; i < text.len(); i++)
        if (text[i] == " " || text[i] == "\t") begin
          split = i;
          break;
        end
      kind = text.substr(0, split - 1);
      rest = (split < text.len()) ? text.substr(split, text.len() - 1) : "";
      if (kind == "break") begin
        while (rest.len() > 0 && (rest[0] == " " || rest[0] == "\t")) rest = rest.substr(1, rest.len() - 1);
        scenario_break = rest;
        continue;
      end
      if (kind == "fail_pattern") begin
        while (rest.len() > 0 && (rest[0] == " " || rest[0] == "\t")) rest = rest.substr(1, rest.len() - 1);
        if (rest == "load") load_fail_pattern = 1;
        else error($sformatf("%s:%0d: unknown fail_pattern mode '%s'", path, line_number, rest));
        continue;
      end
      for (int i = 0; i < 8; i++) values[i] = 0;
      count = parse_args(rest, values);
      if (expected_args(kind) < 0) begin
        error($sformatf("%s:%0d: unknown keyword '%s'", path, line_number, kind));
        continue;
      end
      if (count != expected_args(kind)) begin
        error($sformatf("%s:%0d: '%s' takes %0d numbers", path, line_number, kind, expected_args(kind)));
        continue;
      end
      action.kind = kind;
      action.arg = values;
      action.line_number = line_number;
      case (kind)
        "frames": frames = values[0];
        "lock_by": lock_by = values[0];
        "seed": seed = values[0];
        "skew": skew_lines[values[0]] = values[1];
        "source_ppm": source_ppm[values[0]] = values[1];
        "source_drift": source_drift[values[0]] = values[1];
        "link_ppm": link_ppm[values[0]] = values[1];
        "link_drift": link_drift[values[0]] = values[1];
        "count_base": count_base[values[0]] = values[1];
        "bit_offset": bit_offset[values[0]] = values[1];
        "poll_period": poll_period = values[0] * 1.0e6;
        "evlog_period": evlog_period = values[0] * 1.0e6;
        "clock_pause": begin
          if (!take_clock_pause(values)) error($sformatf("%s:%0d: second 'clock_pause' of link %0d", path,
                                                         line_number, values[0]));
          actions.push_back(action);
        end
        "skew_change", "source_pause": begin
          if (!take_timeline_change(kind, values)) error($sformatf("%s:%0d: second '%s' of display %0d", path,
                                                                   line_number, kind, values[0]));
          actions.push_back(action);
        end
        "source_step": begin
          if (!take_source_step(values)) error($sformatf("%s:%0d: second 'source_step' of display %0d", path,
                                                         line_number, values[0]));
          actions.push_back(action);
        end
        "link_step": begin
          if (!take_link_step(values)) error($sformatf("%s:%0d: 'link_step' of link %0d, which has one already or is no link",
                                                       path, line_number, values[0]));
          actions.push_back(action);
        end
        "jeida": jeida[values[0] & 3] = 1;
        "default_pattern": default_fail[values[0] & 3] = 1;
        "geometry": begin
          h_active = values[0];
          h_total  = values[1];
          v_active = values[2];
          v_total  = values[3];
        end
        default: actions.push_back(action);
      endcase
    end
    $fclose(file);
    if (frames + 8 > MAX_FRAMES) error("too many frames for the reference model");
    foreach (actions[j])
      if ((actions[j].kind == "pause_reset" || actions[j].kind == "pause_snapshot") &&
          clock_pause_frame[actions[j].arg[0] & 7] < 0)
        error($sformatf("%s:%0d: '%s' of link %0d, which has no 'clock_pause'", path, actions[j].line_number,
                        actions[j].kind, actions[j].arg[0]));
    foreach (step_frame[d])
      if (step_frame[d] >= 0 && !step_fits(d))
        error($sformatf("source_step of display %0d: frame %0d is not inside the run, or %0d pixel clocks do not fit in the vertical blanking",
                        d, step_frame[d], step_pixels[d]));
    foreach (link_step_frame[k])
      if (link_step_frame[k] >= 0 && !link_step_fits(k))
        error($sformatf("link_step of link %0d: frame %0d is not inside the run, %0d pixel clocks do not fit in the vertical blanking, or the copy is not the later one before and after the move",
                        k, link_step_frame[k], link_step_pixels[k]));
    check_link_enable(path);
    foreach (skew_lines[d])
      if (skew_lines[d] > 4 || skew_lines[d] < -4 || skew_changed[d] > 4 || skew_changed[d] < -4)
        error("skew beyond four line periods");
    check_los_code(path);
    check_geometry_reset(path);
    return errors == 0;
  endfunction

  // ---------------------------------------------------------------------
  // 8b/10b encoder, tables written as abcdei and fghj with a in the MSB

  localparam logic [5:0] CODE_5B6B [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};

  localparam logic [3:0] CODE_3B4B [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};

  localparam logic [3:0] CODE_K28_4B [8] = '{
    4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};

  function automatic int ones(logic [9:0] value);
    int count = 0;
    for (int i = 0; i < 10; i++) count += value[i];
    return count;
  endfunction

  // Encodes one character and returns it with bit a in bit 0.
  // disparity: 0 = negative, 1 = positive; updated in place.
  function automatic logic [9:0] encode_8b10b(logic [7:0] value, bit is_k, ref bit disparity);
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] msb_first;
    logic [9:0] symbol;
    int x = value[4:0];
    int y = value[7:5];
    bit alternate;

    if (is_k) begin
      six = 6'b001111;
      if (disparity) six = ~six;
    end else begin
      six = CODE_5B6B[x];
      if (disparity && (ones({4'b0, six}) != 3 || x == 7)) six = ~six;
    end
    if (ones({4'b0, six}) != 3) disparity = ones({4'b0, six}) > 3;

    if (is_k) begin
      four = CODE_K28_4B[y];
      if (disparity) four = ~four;
    end else begin
      alternate = y == 7 && ((!disparity && (x == 17 || x == 18 || x == 20)) ||
                             (disparity && (x == 11 || x == 13 || x == 14)));
      four = alternate ? 4'b0111 : CODE_3B4B[y];
      if (disparity && (ones({6'b0, four}) != 2 || y == 3 || y == 7)) four = ~four;
    end
    if (ones({6'b0, four}) != 2) disparity = ones({6'b0, four}) > 2;

    msb_first = {six, four};
    for (int i = 0; i < 10; i++) symbol[i] = msb_first[9 - i];
    return symbol;
  endfunction

  // ---------------------------------------------------------------------
  // CRC-32 of the FC frame, reflected, bytes in link order

  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [7:0] value);
    crc = crc ^ {24'b0, value};
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  // ---------------------------------------------------------------------
  // video content and fail pattern

  function automatic logic [23:0] pixel_value(int display, int frame, int line, int pixel);
    logic [31:0] x;
    x = 32'(display) * 32'h9E3779B1 ^ 32'(frame) * 32'h85EBCA6B ^
        32'(line) * 32'hC2B2AE35 ^ 32'(pixel) * 32'h27D4EB2F;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x[23:0];
  endfunction

  function automatic logic [23:0] fail_value(int display, int pixel);
    logic [7:0] p = 8'(pixel);
    if (default_fail[display] && !(break_mode != "" && scenario_break == "pattern"))
      return (pixel / 32) % 2 == 0 ? 24'hFF0000 : 24'h000000;
    return {p ^ 8'hC3, 8'(display * 40 + 17), ~p} ^ 24'h3C0F00;
  endfunction

  // ---------------------------------------------------------------------
  // source timeline: line i = frame * v_total + line of display d

  real line_slot[4][MAX_LINES];   // copy A start of line slot, ps
  real video_start = 0.0;
  bit  video_enabled = 0;

  // link controls set by the scenario
  bit  link_clock_off[8];
  bit  link_signal_off[8];

  function automatic void build_timeline(real start);
    real period;
    real t;
    real ppm;
    video_start = start;
    for (int d = 0; d < 4; d++) begin
      t = start + 5.0 * line_period();
      for (int i = 0; i < MAX_LINES; i++) begin
        if (i == pause_frame[d] * v_total) t += pause_lines[d] * line_period();
        if (i == step_line(d)) t += step_pixels[d] * PIX_PERIOD;
        line_slot[d][i] = t;
        ppm = source_ppm[d] + source_drift[d] * (t - start) / 1.0e9;
        period = line_period() / (1.0 + ppm * 1.0e-6);
        t += period;
      end
    end
  endfunction

  function automatic real slot_time(int link, int i);
    int d = link % 4;
    real t = line_slot[d][i];
    if (link >= 4) t += skew_at(d, i) * line_period();
    return t + link_shift(link, i);
  endfunction

  function automatic real frame_time(int d, int frame, int line);
    return line_slot[d][frame * v_total + line];
  endfunction

  // container count carried by a link for a video frame
  function automatic int container_count(int link, int frame);
    int count = count_base[link] + frame;
    int restart_frame = -1;
    foreach (actions[j])
      if (actions[j].kind == "count_restart" && actions[j].arg[0] == link &&
          frame >= actions[j].arg[1] && actions[j].arg[1] > restart_frame) begin
        restart_frame = actions[j].arg[1];
        count = actions[j].arg[2] + (frame - restart_frame);
      end
    return count;
  endfunction

  // Fault of one FC frame: returns the action index or -1
  function automatic int frame_fault(string kind, int link, int frame, int line, int half);
    foreach (actions[j])
      if (actions[j].kind == kind && actions[j].arg[0] == link && actions[j].arg[1] == frame &&
          actions[j].arg[2] == line && actions[j].arg[3] == half)
        return j;
    return -1;
  endfunction

  // ---------------------------------------------------------------------
  // ground truth per link and line

  bit  line_scheduled[8][MAX_LINES];
  bit  line_intact[8][MAX_LINES];
  bit  line_faulted[8][MAX_LINES];
  real line_end[8][MAX_LINES];
  int  lines_sent[8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  // Disturbances of a link: from start to clear the link carries nothing
  // usable, and it must then deliver clean containers before it counts again.
  typedef struct {
    real start;
    real clear;
    string reason;
  } disturbance_t;

  disturbance_t disturbances[8][$];

  function automatic void add_disturbance(int link, real start, real clear, string reason);
    disturbance_t item;
    item.start = start;
    item.clear = clear;
    item.reason = reason;
    disturbances[link].push_back(item);
  endfunction

  // End of line i at the pins, without the extra idles of a `late` line, or
  // -1 when nothing of it arrived
  function automatic real arrival(int link, int i);
    if (i < 0 || i >= MAX_LINES || !line_scheduled[link][i] || line_end[link][i] <= 0.0) return -1.0;
    return line_end[link][i] - ((delay_idles(link, i) - delay_idles(link, -1)) * 2.0 + split_words(link, i)) *
           LINK_PERIOD;
  endfunction

  // Planned end of line i on a link with its own line delay, copy B placed by
  // the skew at skew_line
  function automatic real steady_end(int link, int i, int skew_line);
    int  d = link % 4;
    real period = LINK_PERIOD / (1.0 + link_ppm[link] * 1.0e-6);
    real t = line_slot[d][i] + (link >= 4 ? skew_at(d, skew_line) * line_period() : 0.0) + link_shift(link, skew_line);
    return t + (2.0 * delay_idles(link, -1) + 50.0 + 1.5 * h_active) * period;
  endfunction

  // A link in service: admitted at the arrival of its admission record and
  // taken out when its next disturbance starts
  typedef struct {
    real t_admit;
    int  line;      // line index of the admission record, 0 from the start-up
    real t_out;
    real t_gone;    // latest time by which the image has taken the copy out
  } service_t;

  service_t service[8][$];
  bit       service_built = 0;

  // A frame is clean when every active line of it arrived intact
  function automatic bit clean_frame(int link, int frame);
    if ((frame + 1) * v_total > MAX_LINES) return 0;
    for (int l = 0; l < v_active; l++)
      if (!line_intact[link][frame * v_total + l]) return 0;
    return 1;
  endfunction

  function automatic bit disturbed_between(int link, real t0, real t1);
    foreach (disturbances[link][j])
      if (disturbances[link][j].start < t1 && disturbances[link][j].clear > t0) return 1;
    return 0;
  endfunction

  // The image notices a disturbance within a few microseconds, except a host
  // reset, whose SPI write may wait for the bus, and a count restart, which
  // takes two records of the new count.
  function automatic real out_delay(string reason);
    if (reason == "link reset") return 100.0e6;
    if (reason == "count restart") return 3.0 * line_period();
    return 5.0e6;
  endfunction

  // Admission after a disturbance that cleared at time clear: the first good
  // record of the frame that completes admit_frames clean frames in a row,
  // counted from the first container sent after the clear
  function automatic bit find_admission(int link, real clear, output real t_admit, output int line);
    int need = admit_frames == 0 ? 1 : admit_frames;
    int first_frame = -1;
    for (int n = 0; n < MAX_FRAMES - 1; n++)
      if (slot_time(link, n * v_total) - line_period() >= clear) begin
        first_frame = n;
        break;
      end
    if (first_frame < 0) return 0;
    for (int n = first_frame; (n + need + 1) * v_total <= MAX_LINES; n++) begin
      bit clean = 1;
      int j0 = -1;
      for (int m = n; m < n + need && clean; m++) clean = clean_frame(link, m);
      if (!clean) continue;
      for (int l = 0; l < v_active && j0 < 0; l++)
        if (line_intact[link][(n + need) * v_total + l]) j0 = (n + need) * v_total + l;
      if (j0 < 0) continue;
      if (disturbed_between(link, slot_time(link, n * v_total) - line_period(), line_end[link][j0])) continue;
      t_admit = line_end[link][j0];
      line = j0;
      return 1;
    end
    return 0;
  endfunction

  function automatic void build_service();
    disturbance_t sorted[$];
    if (service_built) return;
    service_built = 1;
    for (int link = 0; link < 8; link++) begin
      bit from_start = 1;
      service[link].delete();
      sorted = disturbances[link];
      sorted.sort() with (item.start);
      foreach (sorted[j])
        if (sorted[j].start < slot_time(link, 0) + line_period()) from_start = 0;
      if (from_start) begin
        service_t item;
        item.t_admit = 0.0;
        item.line = 0;
        item.t_out = 1.0e30;
        item.t_gone = 1.0e30;
        service[link].push_back(item);
      end
      foreach (sorted[j]) begin
        service_t item;
        if (!find_admission(link, sorted[j].clear, item.t_admit, item.line)) continue;
        if (service[link].size() > 0 && service[link][$].t_admit == item.t_admit) continue;
        item.t_out = 1.0e30;
        item.t_gone = 1.0e30;
        service[link].push_back(item);
      end

      // each service ends at the first disturbance after its admission
      foreach (service[link][m])
        foreach (sorted[j])
          if (sorted[j].start >= service[link][m].t_admit && sorted[j].start < service[link][m].t_out) begin
            service[link][m].t_out = sorted[j].start;
            service[link][m].t_gone = sorted[j].start + out_delay(sorted[j].reason);
          end
    end
  endfunction

  function automatic bit in_service(int link, real t);
    build_service();
    foreach (service[link][m])
      if (t >= service[link][m].t_admit && t < service[link][m].t_out) return 1;
    return 0;
  endfunction

  // A copy counts for delivered lines from the frame after its admission
  // frame, so that a decision a frame late still passes, until the slot of a
  // line ends after the next disturbance has started.
  function automatic bit established(int link, int i);
    real t_line = slot_time(link, i);
    build_service();
    foreach (service[link][m]) begin
      int first = service[link][m].t_admit == 0.0 ? 0 : (service[link][m].line / v_total + 1) * v_total;
      if (i >= first && t_line + line_period() <= service[link][m].t_out) return 1;
    end
    return 0;
  endfunction

  function automatic bit usable(int link, int i);
    return line_intact[link][i] && established(link, i);
  endfunction

  // ---------------------------------------------------------------------
  // host records

  typedef struct {
    real t_start;
    real t_end;
    int  status;
    int  value;
  } poll_t;

  poll_t polls[4][$];

  typedef struct {
    real t_pop;
    int  timestamp;
    int  source;
    int  kind;
    int  aux;
    int  payload;
    int  epoch;
  } event_t;

  event_t events[$];
  int  evlog_overflow = 0;

  // Timestamp calibration per epoch (a register-domain reset starts a new one)
  int  epoch = 0;
  real epoch_origin[8];
  bit  epoch_calibrated[8];
  real release_time = 0.0;

  function automatic real event_time(event_t item);
    if (!epoch_calibrated[item.epoch]) return -1.0;
    return epoch_origin[item.epoch] + real'(item.timestamp) * 1.0e6;
  endfunction

  // ---------------------------------------------------------------------
  // panel records from the LVDS monitors

  typedef struct {
    int  display;
    int  line;            // line number within the panel frame
    int  panel_frame;
    real t_start;         // first active pixel at the pins
    int  width;
    bit  is_fail;
    int  video_frame;     // frame whose content matched, -1 if none
    int  first_bad_pixel; // against the nearest frame's content
    logic [23:0] got;
    logic [23:0] expected;
  } panel_line_t;

  panel_line_t panel_lines[$];
  real fail_loaded_at[4] = '{-1.0, -1.0, -1.0, -1.0};

  // ---------------------------------------------------------------------
  // host checks: link headers, foreign frames and link statistics

  // header values of link k's stream
  function automatic logic [23:0] link_d_id(int link);
    return {8'h00, 8'h10, 8'(link)};
  endfunction

  function automatic logic [23:0] link_s_id(int link);
    return {8'h00, 8'h20, 8'(link % 4)};
  endfunction

  // SEQ_ID changes from container to container and stays within one
  function automatic logic [7:0] sequence_id(int count);
    return 8'(count * 37 + 5);
  endfunction

  localparam logic [31:0] HDR_EXPECT_VALUE = 32'h00036144;

  // Foreign frame kinds of the `foreign` keyword; kinds 0 to 6 fail the
  // header check of the same bit, 7 to 9 the geometry check (bit 7), and
  // kind 7 also the SEQ_ID check (bit 6).
  localparam int FOREIGN_HEADER_GEOMETRY = 7;
  localparam int FOREIGN_WIDTH = 8;
  localparam int FOREIGN_LINE = 9;

  function automatic int foreign_reasons(int kind);
    return kind < 7 ? 1 << kind : kind == FOREIGN_HEADER_GEOMETRY ? 'hC0 : 'h80;
  endfunction

  // Foreign kind of one line frame, or -1; kind 7 is a container header
  // sent after the line and never replaces a line frame.
  function automatic int foreign_kind(int link, int frame, int line, int half);
    foreach (actions[j])
      if (actions[j].kind == "foreign" && actions[j].arg[0] == link && actions[j].arg[1] == frame &&
          actions[j].arg[2] == line && actions[j].arg[3] == half && actions[j].arg[4] != FOREIGN_HEADER_GEOMETRY)
        return actions[j].arg[4];
    return -1;
  endfunction

  function automatic bit foreign_header_after(int link, int frame, int line);
    foreach (actions[j])
      if (actions[j].kind == "foreign" && actions[j].arg[0] == link && actions[j].arg[1] == frame &&
          actions[j].arg[2] == line && actions[j].arg[4] == FOREIGN_HEADER_GEOMETRY)
        return 1;
    return 0;
  endfunction

  // Kinds 11 and 12 are container headers sent between the two halves of a
  // line, after half 0. Half 1 and the line's record come a header frame
  // (124 bytes and six idles) later, as for a `late` line.
  localparam int FOREIGN_SPLIT_SEQ_ID = 11;
  localparam int FOREIGN_SPLIT_GEOMETRY = 12;
  localparam int HEADER_FRAME_WORDS = 74;

  function automatic int split_words(int link, int i);
    foreach (actions[j])
      if (actions[j].kind == "foreign" && actions[j].arg[0] == link &&
          actions[j].arg[1] * v_total + actions[j].arg[2] == i &&
          (actions[j].arg[4] == FOREIGN_SPLIT_SEQ_ID || actions[j].arg[4] == FOREIGN_SPLIT_GEOMETRY))
        return HEADER_FRAME_WORDS;
    return 0;
  endfunction

  // Idles sent ahead of a line: `line_delay` for every line of a link and
  // `late` for one line, in pairs of link words
  function automatic int delay_idles(int link, int i);
    real pixels = 0.0;
    foreach (actions[j]) begin
      if (actions[j].kind == "line_delay" && actions[j].arg[0] == link) pixels += actions[j].arg[1];
      if (actions[j].kind == "late" && actions[j].arg[0] == link && actions[j].arg[1] * v_total + actions[j].arg[2] == i)
        pixels += actions[j].arg[3];
    end
    return int'(pixels * PIX_PERIOD / (2.0 * LINK_PERIOD));
  endfunction

  function automatic real delay_time(int link, int i);
    return (delay_idles(link, i) * 2.0 + split_words(link, i)) * LINK_PERIOD;
  endfunction

  // Every FC frame a source queued, with the time its last EOF word left
  typedef struct {
    real t_end;
    int  line;      // line index, -1 for a container header
    int  seq_cnt;   // as sent
    int  count;
    bit  crc_bad;
    int  reasons;   // header checks it fails
    bit  claims;    // half-0 frame whose header fields pass, so it opens a line
  } sent_frame_t;

  sent_frame_t sent_frames[8][$];
  int line_frame[8][MAX_LINES];

  function automatic void frame_sent(int link, int index, real t);
    if (index >= 0 && index < sent_frames[link].size()) sent_frames[link][index].t_end = t;
  endfunction

  // ---------------------------------------------------------------------
  // timeline changes, host periods and link occupancy

  real poll_period = 64.0e6;   // ps between display status polls
  real evlog_period = 0.0;     // ps between log reads, 0 to read at every poll

  // one skew change and one source pause per display
  int  skew_change_frame[4] = '{-1, -1, -1, -1};
  int  skew_changed[4] = '{0, 0, 0, 0};
  int  pause_frame[4] = '{-1, -1, -1, -1};
  int  pause_lines[4] = '{0, 0, 0, 0};

  function automatic bit take_timeline_change(string kind, int values[8]);
    int d = values[0] & 3;
    if (kind == "skew_change") begin
      if (skew_change_frame[d] >= 0) return 0;
      skew_change_frame[d] = values[1];
      skew_changed[d] = values[2];
    end else begin
      if (pause_frame[d] >= 0) return 0;
      pause_frame[d] = values[1];
      pause_lines[d] = values[2];
    end
    return 1;
  endfunction

  // One step of the line timing of both sources per display (source_step). It
  // moves every line from two lines after the last active line of the frame
  // before step_frame, so the container header and line 0 of step_frame come
  // step_pixels pixel clocks late (negative: early) on both copies.
  int  step_frame[4] = '{-1, -1, -1, -1};
  int  step_pixels[4] = '{0, 0, 0, 0};

  function automatic bit take_source_step(int values[8]);
    int d = values[0] & 3;
    if (step_frame[d] >= 0) return 0;
    step_frame[d] = values[1];
    step_pixels[d] = values[2];
    return 1;
  endfunction

  // first moved line of a step in frame f, or -1 without one
  function automatic int first_moved_line(int f);
    return f < 1 ? -1 : (f - 1) * v_total + v_active + 1;
  endfunction

  function automatic int step_line(int d);
    return first_moved_line(step_frame[d]);
  endfunction

  // The moved header slot must stay a line clear of the last active line
  function automatic bit move_fits(int f, int pixels);
    int room = (v_total - v_active - 2) * h_total;
    return f >= 1 && f < frames && pixels <= room && pixels >= -room;
  endfunction

  function automatic bit step_fits(int d);
    return move_fits(step_frame[d], step_pixels[d]);
  endfunction

  // One short pause of a link clock per link (clock_pause). Its first missing
  // rising edge is due a number of link clocks after a line has ended at the
  // pins, and the source sets clock_pause_due once that line is queued.
  int  clock_pause_frame[8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int  clock_pause_line[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int  clock_pause_after[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int  clock_pause_clocks[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  real clock_pause_due[8] = '{-1.0, -1.0, -1.0, -1.0, -1.0, -1.0, -1.0, -1.0};
  real clock_pause_start[8] = '{-1.0, -1.0, -1.0, -1.0, -1.0, -1.0, -1.0, -1.0};
  real clock_pause_end[8] = '{-1.0, -1.0, -1.0, -1.0, -1.0, -1.0, -1.0, -1.0};

  function automatic bit take_clock_pause(int values[8]);
    int k = values[0] & 7;
    if (clock_pause_frame[k] >= 0) return 0;
    clock_pause_frame[k] = values[1];
    clock_pause_line[k] = values[2];
    clock_pause_after[k] = values[3];
    clock_pause_clocks[k] = values[4];
    return 1;
  endfunction

  function automatic int clock_pause_index(int link);
    return clock_pause_frame[link] < 0 ? -1 : clock_pause_frame[link] * v_total + clock_pause_line[link];
  endfunction

  function automatic int skew_at(int d, int i);
    return skew_change_frame[d] >= 0 && i >= skew_change_frame[d] * v_total ? skew_changed[d] : skew_lines[d];
  endfunction

  // One step of the line timing of one link alone (link_step), from the same
  // line as a source_step. The moved copy must be the later copy of its
  // display before and after the step, so the earlier copy stays the
  // reference and the display must stay LOCKED through it.
  int  link_step_frame[8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int  link_step_pixels[8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  function automatic bit take_link_step(int values[8]);
    int k = values[0];
    if (k < 0 || k > 7 || link_step_frame[k] >= 0) return 0;
    link_step_frame[k] = values[1];
    link_step_pixels[k] = values[2];
    return 1;
  endfunction

  function automatic int link_step_line(int link);
    return first_moved_line(link_step_frame[link]);
  endfunction

  function automatic real link_shift(int link, int i);
    return link_step_line(link) >= 0 && i >= link_step_line(link) ? link_step_pixels[link] * PIX_PERIOD : 0.0;
  endfunction

  // Lag of copy B behind copy A planned for line i, without the extra idles
  // of a `late` line or a split line
  function automatic real planned_skew(int d, int i);
    return skew_at(d, i) * line_period() + 2.0 * (delay_idles(d + 4, -1) - delay_idles(d, -1)) * LINK_PERIOD +
           link_shift(d + 4, i) - link_shift(d, i);
  endfunction

  function automatic bit link_step_fits(int link);
    int  i = link_step_line(link);
    real sign = link >= 4 ? 1.0 : -1.0;
    return move_fits(link_step_frame[link], link_step_pixels[link]) && sign * planned_skew(link % 4, i - 1) > 0.0 &&
           sign * planned_skew(link % 4, i) > 0.0;
  endfunction

  // Host writes of LINK_ENABLE (link_enable), at a line of display 0. A copy
  // whose bit is clear is taken out and counts as disturbed until its bit is
  // set again.
  bit [7:0] link_enable_shadow = 8'hFF;

  function automatic void check_link_enable(string path);
    foreach (actions[j])
      if (actions[j].kind == "link_enable") begin
        if (actions[j].arg[2] < 0 || actions[j].arg[2] > 'hFF || actions[j].arg[0] < 0 || actions[j].arg[0] >= frames ||
            actions[j].arg[1] < 0 || actions[j].arg[1] >= v_total)
          error($sformatf("%s:%0d: 'link_enable' takes a frame, a line of it and a value of 0 to 0xFF", path,
                          actions[j].line_number));
        foreach (actions[m])
          if (actions[m].kind == "reg_reset" || actions[m].kind == "image_reset" ||
              actions[m].kind == "geometry_reset")
            error($sformatf("%s:%0d: 'link_enable' with '%s', after which the host sets LINK_ENABLE to its reset value",
                            path, actions[j].line_number, actions[m].kind));
      end
  endfunction

  // CRC errors in half 0 of every step-th line from first, frames f1 to f2
  function automatic bit pattern_crc(int link, int frame, int line, int half);
    if (half != 0) return 0;
    foreach (actions[j])
      if (actions[j].kind == "crc_lines" && actions[j].arg[0] == link && frame >= actions[j].arg[1] &&
          frame <= actions[j].arg[2] && line >= actions[j].arg[3] && actions[j].arg[4] > 0 &&
          (line - actions[j].arg[3]) % actions[j].arg[4] == 0)
        return 1;
    return 0;
  endfunction

  // Link words sent while the video ran, and those inside an FC frame or its
  // six trailing idles
  longint link_words[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  longint link_busy_words[8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  // ---------------------------------------------------------------------
  // loss of signal with the idles running on (los_code)

  // The word sync rule alone decides these positions of a code violation
  // after link_los falls. Up to word 5 fewer than three ordered sets have
  // arrived since the fall, and by word 32 sync is back for certain.
  localparam int LOS_CODE_EARLY = 5;
  localparam int LOS_CODE_LATE = 32;
  localparam int LOS_CODE_LAST = 200;

  // link_los rise and fall at the pins, by action index
  real los_code_rise[int];
  real los_code_fall[int];

  function automatic void check_los_code(string path);
    foreach (actions[j])
      if (actions[j].kind == "los_code") begin
        int word = actions[j].arg[4];
        if (actions[j].arg[0] < 0 || actions[j].arg[0] > 7 || actions[j].arg[2] < 0 || actions[j].arg[2] >= v_active)
          error($sformatf("%s:%0d: 'los_code' needs a link and an active line", path, actions[j].line_number));
        if (actions[j].arg[3] < 2 || actions[j].arg[3] % 2 != 0)
          error($sformatf("%s:%0d: 'los_code' holds link_los for an even number of link clocks, so that it falls at the start of an idle",
                          path, actions[j].line_number));
        if (word < 1 || (word > LOS_CODE_EARLY && word < LOS_CODE_LATE) || word > LOS_CODE_LAST)
          error($sformatf("%s:%0d: a code violation in word %0d after the fall is not decided by the sync rule (1 to %0d or %0d to %0d)",
                          path, actions[j].line_number, word, LOS_CODE_EARLY, LOS_CODE_LATE, LOS_CODE_LAST));
      end
  endfunction

  // Invalid words that a los_code leaves in the counters: one for a violation
  // from LOS_CODE_LATE on, none for an earlier one
  function automatic int los_code_invalid(int j);
    return actions[j].arg[4] >= LOS_CODE_LATE;
  endfunction

  // ---------------------------------------------------------------------
  // geometry change with every link and display held (geometry_reset)

  function automatic void check_geometry_reset(string path);
    int count = 0;
    foreach (actions[j])
      if (actions[j].kind == "geometry_reset") begin
        int ha = actions[j].arg[2], ht = actions[j].arg[3], va = actions[j].arg[4], vt = actions[j].arg[5];
        count++;
        if (count > 1) error($sformatf("%s:%0d: second 'geometry_reset'", path, actions[j].line_number));
        if (ha % 8 != 0 || ha < 8 || ha > 1024 || ht > 4095 || ht - ha < 160 || va < 9 || vt > 2047 || vt - va < 3)
          error($sformatf("%s:%0d: geometry %0d %0d %0d %0d outside the limits of the specification", path,
                          actions[j].line_number, ha, ht, va, vt));
        if (actions[j].arg[6] < 2 || actions[j].arg[6] > 20)
          error($sformatf("%s:%0d: 'geometry_reset' releases the displays 2 to 20 us after the geometry write", path,
                          actions[j].line_number));
      end
  endfunction

  // ---------------------------------------------------------------------
  // panel timing at the pins, for the geometry check after a release

  real hs_rises[4][$];
  real vs_rises[4][$];
  real de_rises[4][$];
  int  de_widths[4][$];

endpackage
