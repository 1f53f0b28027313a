// Frame lock against synthetic line records of two copies
`timescale 1ns / 1ps

module tb_frame_lock;
  localparam int H_TOTAL   = 1344;
  localparam int H_ACTIVE  = 1024;
  localparam int V_TOTAL   = 806;
  localparam int V_ACTIVE  = 768;
  localparam int SEL_DELAY = 4;
  localparam int WINDOW    = 32;
  localparam int LATENCY   = 6 * H_TOTAL;
  localparam int TOLERANCE = WINDOW / 2;
  localparam longint FRAME = longint'(H_TOTAL) * V_TOTAL;

  localparam logic [1:0] ACQUIRE = 2'd0, SLEW = 2'd1, LOCKED = 2'd2, HOLDOVER = 2'd3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #7.692 clk = ~clk;

  logic        ph_valid = 1'b0, ph_copy = 1'b0;
  logic [9:0]  ph_line = '0;
  logic [15:0] ph_frame = '0;
  logic [1:0]  admitted = '0;
  logic        admit_event = 1'b0;
  logic        tm_prep, tm_de, tm_hs, tm_vs;
  logic [9:0]  tm_prep_line;
  logic [15:0] tm_prep_frame, tm_frame;
  logic [10:0] tm_line;
  logic [11:0] tm_pixel;
  logic [1:0]  lock_state;
  logic        video_ok;
  logic signed [15:0] st_phase_err, st_lag_b;
  logic        lag_sample_valid;
  logic signed [15:0] lag_sample;
  logic        ev_valid;
  logic [3:0]  ev_type;
  logic [9:0]  ev_aux;
  logic [31:0] ev_payload;

  frame_lock #(.SEL_DELAY(SEL_DELAY)) dut (
    .clk, .rst,
    .cfg_h_active(11'(H_ACTIVE)), .cfg_v_active(11'(V_ACTIVE)),
    .cfg_h_total(12'(H_TOTAL)), .cfg_v_total(12'(V_TOTAL)),
    .cfg_lock_window(8'(WINDOW)),
    .ph_valid, .ph_copy, .ph_line, .ph_frame, .admitted, .admit_event,
    .tm_prep, .tm_prep_line, .tm_prep_frame, .tm_de, .tm_hs, .tm_vs,
    .tm_frame, .tm_line, .tm_pixel, .lock_state, .video_ok, .st_phase_err, .st_lag_b,
    .lag_sample_valid, .lag_sample, .ev_valid, .ev_type, .ev_aux, .ev_payload, .ev_ready(1'b1)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(bit ok, string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // source: line n of the video ends on copy c at t0 + n * period + skew[c]

  longint cycle = 0;
  real    period = H_TOTAL;
  real    t0 = 0.0;
  real    skew[2] = '{0.0, 0.0};
  longint next_line[2] = '{0, 0};
  int     frame_offset[2] = '{0, 0};
  longint lost_from[2] = '{-1, -1};
  longint lost_to[2] = '{-1, -1};
  int     queue_copy[$];
  longint queue_line[$];
  longint last_record_line = -1;

  // rate drift: from line drift_from on, each line is shorter than the one before by
  // drift_per_line ppm of the period, and from line turn_from on by turn_per_line more
  real    drift_per_line = 0.0;
  longint drift_from = 0;
  real    turn_per_line = 0.0;
  longint turn_from = 0;

  // both copies moved by step_by clocks from line step_from on
  longint step_from = -1;
  real    step_by = 0.0;

  function automatic real line_end_time(int c, longint n);
    real m = real'(n - drift_from);
    real k = real'(n - turn_from);
    real t = t0 + real'(n) * period + skew[c];
    if (n > drift_from) t -= period * drift_per_line * 1.0e-6 * m * (m - 1.0) / 2.0;
    if (n > turn_from) t -= period * turn_per_line * 1.0e-6 * k * (k - 1.0) / 2.0;
    if (step_from >= 0 && n >= step_from) t += step_by;
    return t;
  endfunction

  // edge at which the record of line n would be sampled
  function automatic longint arrival(int c, longint n);
    real t = line_end_time(c, n);
    longint k = longint'(t);
    if (real'(k) < t) k++;
    return k + 1;
  endfunction

  // Off unless a case sets them: each record held to the next edge of its copy's link clock
  // (period in pixel clocks), one line's record moved by a number of clocks, and from line
  // sparse_from on only the first sparse_lines lines of every frame.
  real    link_period[2] = '{0.0, 0.0};
  longint moved_line[2] = '{-1, -1};
  int     moved_by[2] = '{0, 0};
  longint sparse_from = -1;
  int     sparse_lines = 0;

  function automatic real record_time(int c, longint n);
    real t = line_end_time(c, n);
    // The link clock's edges count from t0, so a case sees the same phase wherever it runs.
    if (link_period[c] > 0.0) t = t0 + $ceil((t - t0) / link_period[c]) * link_period[c];
    if (n == moved_line[c]) t += real'(moved_by[c]);
    return t;
  endfunction

  // display position now, in lines
  function automatic real display_lines();
    return real'(tm_frame) * V_TOTAL + real'(tm_line) + real'(tm_pixel) / H_TOTAL;
  endfunction

  // admit copy c with lag (pixel clocks) behind the earliest admitted copy
  task automatic admit(int c, real lag);
    longint n;
    real due, target;
    int s, f;
    n = longint'((real'(cycle) - t0 - skew[c]) / period) + 1;
    while (n > 0 && line_end_time(c, n - 1) > real'(cycle)) n--;
    while (line_end_time(c, n) <= real'(cycle)) n++;
    while (n % V_TOTAL >= V_ACTIVE) n++;
    next_line[c] = n;
    // frame whose line is due nearest to arrival + 6 lines - lag
    due    = (line_end_time(c, n) - real'(cycle) + LATENCY - lag) / H_TOTAL;
    target = display_lines() + due;
    s = int'(n / V_TOTAL);
    f = int'($floor((target - real'(n % V_TOTAL)) / V_TOTAL + 0.5));
    frame_offset[c] = f - s;
    @(negedge clk);
    admitted[c] = 1'b1;
    admit_event = 1'b1;
    @(negedge clk);
    admit_event = 1'b0;
  endtask

  task automatic drop(int c);
    @(negedge clk);
    admitted[c] = 1'b0;
  endtask

  // records of admitted copies, one per clock, unless the test drives them itself
  bit manual = 0;

  always @(negedge clk) begin
    if (manual) begin
      queue_copy.delete();
      queue_line.delete();
    end else begin
      for (int c = 0; c < 2; c++)
        if (admitted[c])
          while (record_time(c, next_line[c]) <= real'(cycle)) begin
            automatic longint n = next_line[c];
            if (n % V_TOTAL < V_ACTIVE && !(n >= lost_from[c] && n <= lost_to[c])
                && !(sparse_from >= 0 && n >= sparse_from && n % V_TOTAL >= sparse_lines)) begin
              queue_copy.push_back(c);
              queue_line.push_back(n);
            end
            next_line[c]++;
          end
      ph_valid = 1'b0;
      if (queue_copy.size() > 0) begin
        automatic int c = queue_copy.pop_front();
        automatic longint n = queue_line.pop_front();
        ph_valid = 1'b1;
        ph_copy  = c[0];
        ph_line  = 10'(n % V_TOTAL);
        ph_frame = 16'(n / V_TOTAL + frame_offset[c]);
        last_record_line = n;
      end
    end
  end

  task automatic inject(int c, int f, int l);
    @(negedge clk);
    ph_valid = 1'b1;
    ph_copy  = c[0];
    ph_frame = 16'(f);
    ph_line  = 10'(l);
    @(negedge clk);
    ph_valid = 1'b0;
  endtask

  // per-line lag samples
  int  lag_count = 0;
  int  lag_min = 0, lag_max = 0;
  int  lag_last = 0;
  longint lag_cycle = 0;

  always @(posedge clk)
    if (!rst && lag_sample_valid) begin
      lag_cycle = cycle;
      lag_last = int'(lag_sample);
      if (lag_count == 0 || lag_last < lag_min) lag_min = lag_last;
      if (lag_count == 0 || lag_last > lag_max) lag_max = lag_last;
      lag_count++;
    end

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // monitor: latency error, phase movement and frame length at each line start

  int     reference = 0;              // copy the latency is measured against
  int     anchor = 0;                 // copy whose timing never moves, for phase movement
  real    error_now = 0.0;
  real    error_max = 0.0;            // largest |latency error| since the last clear
  bit     track_error = 0;
  bit     spread_on = 0;                // latency range over the lines shown while LOCKED
  real    spread_min, spread_max;
  bit     outside_on = 0;             // lines shown while LOCKED beyond the tolerance
  int     outside_count = 0;
  real    outside_worst = 0.0;
  real    anchor_phase = 0.0;
  real    anchor_phase_last = 0.0;
  real    movement_max = 0.0;
  bit     movement_valid = 0;
  longint frame_start = 0;
  longint frame_length = 0;
  longint frame_length_last = 0;
  int     frames_seen = 0;
  logic   de_last = 1'b0;
  int     state_changes = 0;
  int     event_mismatch = 0;
  bit     event_due = 0;
  logic [1:0] state_last = ACQUIRE;

  always @(negedge clk) begin
    if (!rst && tm_de && !de_last) begin
      automatic longint n_ref = longint'(int'(tm_frame) - frame_offset[reference]) * V_TOTAL + tm_line;
      error_now = real'(cycle + SEL_DELAY) - real'(arrival(reference, n_ref) + LATENCY);
      if (track_error && (error_now > error_max || -error_now > error_max))
        error_max = error_now < 0 ? -error_now : error_now;
      if (spread_on && lock_state == LOCKED) begin
        if (error_now < spread_min) spread_min = error_now;
        if (error_now > spread_max) spread_max = error_now;
      end
      if (outside_on && lock_state == LOCKED && (error_now > TOLERANCE || -error_now > TOLERANCE)) begin
        outside_count++;
        if (error_now > outside_worst || -error_now > outside_worst)
          outside_worst = error_now < 0 ? -error_now : error_now;
      end
      if (tm_line == 0) begin
        automatic longint n_anchor = longint'(int'(tm_frame) - frame_offset[anchor]) * V_TOTAL;
        anchor_phase = real'(cycle) - line_end_time(anchor, n_anchor);
        if (movement_valid) begin
          automatic real move = anchor_phase - anchor_phase_last;
          if (move < 0) move = -move;
          if (move > movement_max) movement_max = move;
        end
        anchor_phase_last = anchor_phase;
        movement_valid = 1;
        frame_length_last = frame_length;
        frame_length = cycle - frame_start;
        frame_start = cycle;
        frames_seen++;
      end
    end
    de_last = tm_de;
    // the record follows the state a clock later
    if (event_due && !(ev_valid && ev_type == 4'd8 && ev_aux[1:0] == lock_state)) event_mismatch++;
    event_due = 0;
    if (!rst && lock_state != state_last) begin
      state_changes++;
      event_due = 1;
    end
    state_last = lock_state;
  end

  // panel view: the first DE run after VS rises is line 0, and every DE run is a whole line
  // unless a restart cut it
  int   panel_line = -1;
  int   de_width = 0;
  bit   cut = 0;
  bit   vs_rose = 0;
  int   numbering_errors = 0;
  int   width_errors = 0;
  logic vs_last = 1'b0, de_seen = 1'b0;

  always @(posedge clk)
    if (dut.restart && tm_de) cut = 1;

  always @(negedge clk) begin
    if (rst) begin
      panel_line = -1;
      de_width = 0;
      vs_rose = 0;
    end else begin
      if (tm_vs && !vs_last) vs_rose = 1;
      if (tm_de && !de_seen) begin
        if (vs_rose) panel_line = 0;
        else if (panel_line >= 0) panel_line++;
        vs_rose = 0;
        if (panel_line >= 0 && panel_line != int'(tm_line)) begin
          numbering_errors++;
          if (numbering_errors <= 3)
            $display("panel line %0d shows line %0d of frame %0d at cycle %0d", panel_line, tm_line, tm_frame, cycle);
        end
      end
      if (tm_de) begin
        de_width++;
      end else if (de_seen) begin
        if (de_width > H_ACTIVE || (de_width < H_ACTIVE && !cut)) begin
          width_errors++;
          if (width_errors <= 3) $display("DE run of %0d clocks at cycle %0d", de_width, cycle);
        end
        de_width = 0;
        cut = 0;
      end
    end
    vs_last = tm_vs;
    de_seen = tm_de;
  end

  // every rise of DE while a case records them, with video_ok and the latency error against
  // the reference copy
  typedef struct { longint at; bit ok; int line; real error; } rise_t;
  rise_t  rises[$];
  bit     rises_on = 0;
  real    rise_error = 0.0;
  longint rise_last_at = 0, rise_last_line = 0;
  logic   rise_de_last = 1'b0;

  always @(negedge clk) begin
    if (!rst && tm_de && !rise_de_last) begin
      automatic longint n = longint'(int'(tm_frame) - frame_offset[reference]) * V_TOTAL + tm_line;
      rise_error = real'(cycle + SEL_DELAY) - real'(arrival(reference, n) + LATENCY);
      rise_last_at = cycle;
      rise_last_line = longint'(tm_frame) * V_TOTAL + tm_line;
      if (rises_on) rises.push_back('{cycle, video_ok, int'(tm_line), rise_error});
    end
    rise_de_last = tm_de;
  end

  // line starts: slew steps, seen as lines of another length, and the rate that HOLDOVER would
  // hold against the source, in pixel clocks per frame
  int     line_was = -1;
  longint line_began = 0;
  longint step_clocks[$];
  longint stepped = 0;
  bit     rate_on = 0;
  real    rate_errors[$];

  always @(negedge clk) begin
    if (rst) begin
      line_was = -1;
    end else if (int'(tm_line) != line_was) begin
      if (line_was >= 0) begin
        automatic int increment = ((int'(tm_line) - line_was) % V_TOTAL + V_TOTAL) % V_TOTAL;
        automatic longint change = cycle - line_began - longint'(increment) * H_TOTAL;
        if (change > 2 || change < -2) begin
          step_clocks.push_back(cycle);
          stepped += change;
        end
      end
      line_was = int'(tm_line);
      line_began = cycle;
      if (rate_on && lock_state == LOCKED)
        rate_errors.push_back(V_TOTAL * (H_TOTAL - real'($signed(dut.hold_estimate)) / 16777216.0 - period));
    end
  end

  task automatic spread_start();
    spread_min = 1.0e9;
    spread_max = -1.0e9;
    spread_on = 1;
  endtask

  task automatic wait_frames(int frames);
    int target = frames_seen + frames;
    while (frames_seen < target) @(negedge clk);
  endtask

  // waits up to max_frames for a state, returns the frames it took or -1
  task automatic wait_state(logic [1:0] wanted, int max_frames, output int took);
    int start = frames_seen;
    took = -1;
    while (frames_seen - start <= max_frames) begin
      if (lock_state == wanted) begin
        took = frames_seen - start;
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic reset_all(real ppm);
    rst = 1'b1;
    admitted = '0;
    queue_copy.delete();
    queue_line.delete();
    period = H_TOTAL / (1.0 + ppm * 1.0e-6);
    t0 = real'(cycle) + 200000.0;
    skew = '{0.0, 0.0};
    drift_per_line = 0.0;
    turn_per_line = 0.0;
    step_from = -1;
    step_by = 0.0;
    lost_from = '{-1, -1};
    lost_to = '{-1, -1};
    movement_valid = 0;
    movement_max = 0.0;
    track_error = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    wait_frames(2);
  endtask

  task automatic outside_start();
    outside_count = 0;
    outside_worst = 0.0;
    outside_on = 1;
  endtask

  // waits for the end of the next source line with this number on copy c
  task automatic wait_source_line(int c, int line);
    longint n = longint'((real'(cycle) - t0 - skew[c]) / period);
    n = n - n % V_TOTAL + line;
    while (line_end_time(c, n) <= real'(cycle)) n += V_TOTAL;
    while (line_end_time(c, n) > real'(cycle)) @(negedge clk);
  endtask

  // reset, admit the earlier copy, and the other one with its lag 300 clocks into the slew, then
  // wait for LOCKED; the source drifts by drift ppm per ms from the reset on
  task automatic lock_pair(real ppm, real drift, string what, int early, real skew_a, real skew_b, real lag);
    int took;
    reset_all(ppm);
    reference = early;
    anchor = early;
    drift_from = longint'((real'(cycle) - t0) / period);
    drift_per_line = drift * H_TOTAL / 65.0e3;
    skew = '{skew_a, skew_b};
    admit(early, 0.0);
    wait_state(SLEW, 2, took);
    repeat (300) @(negedge clk);
    admit(1 - early, lag);
    wait_state(LOCKED, 6, took);
    check(took >= 0, $sformatf("%s: LOCKED (took %0d frames)", what, took));
  endtask

  // A first, B later by later
  task automatic lock_a_then_b(real ppm, real drift, string what, real later = 2.0 * H_TOTAL);
    lock_pair(ppm, drift, what, 0, 0.0, later, later);
  endtask

  // after a handover to B with no lag: SLEW at B's first sample, then LOCKED on B
  task automatic handover_checks(string what, longint mark, int count_before);
    int took;
    while (lock_state == LOCKED && cycle - mark <= 3 * H_TOTAL) @(negedge clk);
    check(lock_state == SLEW && cycle - mark <= 2 * H_TOTAL,
          $sformatf("%s: SLEW %0d clocks after the first record of B (limit %0d), state %0d",
                    what, cycle - mark, 2 * H_TOTAL, lock_state));
    $display("%s: state %0d %0d clocks after the first record of B", what, lock_state, cycle - mark);
    while (lock_state == LOCKED && cycle - mark <= 32 * H_TOTAL) @(negedge clk);
    wait_state(LOCKED, 8, took);
    check(took >= 0, $sformatf("%s: LOCKED on B again (took %0d frames)", what, took));
    check_latency(1, TOLERANCE, $sformatf("%s: relocked on B", what));
    outside_on = 0;
    check(outside_count <= 1,
          $sformatf("%s: %0d lines shown while LOCKED beyond %0d clocks against B, worst %0.1f",
                    what, outside_count, TOLERANCE, outside_worst));
    $display("%s: %0d lines shown while LOCKED beyond tolerance, worst %0.1f clocks",
             what, outside_count, outside_worst);
    check(lag_count == count_before, $sformatf("%s: no lag measured (%0d samples)", what, lag_count - count_before));
  endtask

  // reset, admit A alone and wait for LOCKED
  task automatic lock_on_a(real ppm, int frames, string what, output int took);
    reset_all(ppm);
    reference = 0;
    anchor = 0;
    admit(0, 0.0);
    wait_state(LOCKED, frames, took);
    check(took >= 0, $sformatf("%s (took %0d frames)", what, took));
  endtask

  // held frames against V_TOTAL lines of the source line period at the end of the last
  // line that arrived, skipping the frame in which HOLDOVER began
  task automatic check_holdover(int frames, string what);
    int entered;
    real source;
    wait_state(HOLDOVER, 1, entered);
    check(entered >= 0, $sformatf("%s: HOLDOVER when both copies go", what));
    source = V_TOTAL * (line_end_time(0, last_record_line) - line_end_time(0, last_record_line - 1));
    $display("%s: last line %0d, source frame then %0.1f clocks", what, last_record_line, source);
    wait_frames(1);
    for (int frame = 0; frame < frames; frame++) begin
      wait_frames(1);
      check(lock_state == HOLDOVER && real'(frame_length) - source <= 2.0 && source - real'(frame_length) <= 2.0,
            $sformatf("%s: held frame %0d lasts %0d clocks against %0.1f", what, frame, frame_length, source));
      $display("%s: held frame %0d lasts %0d clocks, source frame %0.1f", what, frame, frame_length, source);
    end
  endtask

  // locked latency check over a number of frames
  task automatic check_latency(int frames, real limit, string what);
    error_max = 0.0;
    track_error = 1;
    wait_frames(frames);
    track_error = 0;
    check(lock_state == LOCKED && error_max <= limit,
          $sformatf("%s: state %0d, latency error up to %0.1f clocks (limit %0.1f)",
                    what, lock_state, error_max, limit));
    $display("%s: latency error up to %0.1f pixel clocks", what, error_max);
  endtask

  // reset and lock on copy c alone
  task automatic lock_alone(int c, real ppm, int frames, string what, output int took);
    reset_all(ppm);
    reference = c;
    anchor = c;
    admit(c, 0.0);
    wait_state(LOCKED, frames, took);
    check(took >= 0, $sformatf("%s (took %0d frames)", what, took));
  endtask

  function automatic bit rise_between(longint first, longint last);
    foreach (rises[k])
      if (rises[k].at >= first && rises[k].at <= last) return 1;
    return 0;
  endfunction

  // lines let through as video from clock first on, against the tolerance after the reference
  task automatic judge_rises(longint first, string what);
    int  shown = 0, far = 0;
    real worst = 0.0;
    foreach (rises[k])
      if (rises[k].at >= first && rises[k].ok) begin
        automatic real size = rises[k].error < 0 ? -rises[k].error : rises[k].error;
        shown++;
        if (size > TOLERANCE) far++;
        if (size > worst) worst = size;
      end
    check(far == 0, $sformatf("%s: %0d of %0d lines shown as video beyond %0d clocks of 6 T after the earlier copy, worst %0.1f",
                              what, far, shown, TOLERANCE, worst));
    $display("%s: %0d lines shown as video, %0d beyond tolerance, worst %0.1f clocks", what, shown, far, worst);
  endtask

  function automatic string copy_name(int c);
    return c == 0 ? "A" : "B";
  endfunction

  // A copy returns 4 T before the reference while LOCKED. The record of the first line on both
  // copies is moved on the reference copy, so that its lag falls late clocks before the rise
  // of DE of a line still at the old phase.
  task automatic old_phase_move(int old, int late);
    int     took, count_before;
    longint lag_clock, mark, target;
    int     fresh = 1 - old;
    string  what = $sformatf("old phase, %s back 4 T early, DE %0d clocks after the first lag", copy_name(fresh), late);
    lock_alone(old, 0.0, 5, $sformatf("%s: locked on %s", what, copy_name(old)), took);
    wait_frames(1);
    skew[fresh] = -4.0 * H_TOTAL;
    wait_source_line(fresh, 100);
    count_before = lag_count;
    rises.delete();
    rises_on = 1;
    admit(fresh, 0.0);
    // display line due when the first line on both copies reaches the reference copy
    moved_line[old] = next_line[fresh];
    target = moved_line[old] - LATENCY / H_TOTAL + longint'(frame_offset[old]) * V_TOTAL;
    moved_by[old] = int'(rise_last_at + (target - rise_last_line) * H_TOTAL - late - arrival(old, moved_line[old]));
    reference = fresh;
    mark = cycle;
    while (lag_count == count_before && cycle - mark < 8 * H_TOTAL) @(negedge clk);
    lag_clock = lag_cycle;
    repeat (4) @(negedge clk);
    check(lag_count > count_before && rise_between(lag_clock + late, lag_clock + late),
          $sformatf("%s: first lag in clock %0d, record of %s moved by %0d, DE rises then", what, lag_clock,
                    copy_name(old), moved_by[old]));
    wait_state(SLEW, 1, took);
    wait_state(LOCKED, 8, took);
    check(took >= 0, $sformatf("%s: LOCKED on %s (took %0d frames)", what, copy_name(fresh), took));
    wait_frames(2);
    rises_on = 0;
    moved_line[old] = -1;
    judge_rises(lag_clock, what);
  endtask

  // The reference drops after a copy 4 T earlier was admitted and before any line came on both.
  // The drop comes 20 clocks before the second record of the new copy, so that a rise of DE at
  // the old phase falls before its first sample has left the detector.
  task automatic old_phase_handover(int old);
    int     took, count_before;
    longint due, drop_clock, record_clock;
    int     fresh = 1 - old;
    string  what = $sformatf("old phase, %s dropped after %s came 4 T early", copy_name(old), copy_name(fresh));
    lock_alone(old, 0.0, 5, $sformatf("%s: locked on %s", what, copy_name(old)), took);
    wait_frames(1);
    skew[fresh] = -4.0 * H_TOTAL;
    wait_source_line(fresh, 100);
    count_before = lag_count;
    rises.delete();
    rises_on = 1;
    admit(fresh, 0.0);
    due = next_line[fresh] + 1;
    while (real'(cycle) < record_time(fresh, due) - 20.0) @(negedge clk);
    admitted[old] = 1'b0;
    drop_clock = cycle;
    reference = fresh;
    do @(posedge clk); while (!(ph_valid && ph_copy == fresh[0]));
    record_clock = cycle;
    repeat (20) @(negedge clk);
    check(lag_count == count_before && rise_between(drop_clock, record_clock + 16),
          $sformatf("%s: drop in clock %0d, record of %s in %0d, %0d lags, DE rises between", what, drop_clock,
                    copy_name(fresh), record_clock, lag_count - count_before));
    wait_state(LOCKED, 8, took);
    check(took >= 0, $sformatf("%s: LOCKED on %s (took %0d frames)", what, copy_name(fresh), took));
    wait_frames(2);
    rises_on = 0;
    judge_rises(drop_clock, what);
  endtask

  // Both sources move their line timing by step clocks from the third line of the vertical
  // blanking on. A step beyond the far limit must end LOCKED before the first moved line is due
  // at either phase, and a smaller one is trimmed over in LOCKED. B runs 1.5 lines after A here,
  // because with B two whole lines later its records come a clock after those of A and find the
  // phase detector busy, so B would give no phase samples.
  task automatic reference_step(int step);
    int     took, changes;
    longint start, first_moved, due;
    bit     leaves = step > WINDOW / 2 - 4 || step < -(WINDOW / 2 - 4);
    string  what = $sformatf("both copies moved by %0d clocks in LOCKED", step);
    lock_a_then_b(0.0, 0.0, $sformatf("%s: locked", what), 1.5 * H_TOTAL);
    wait_frames(1);
    wait_source_line(0, V_ACTIVE + 1);
    start = cycle;
    step_from = longint'((real'(cycle) - t0 - skew[0]) / period);
    while (line_end_time(0, step_from) <= real'(cycle)) step_from++;
    first_moved = step_from - step_from % V_TOTAL + V_TOTAL;
    step_by = real'(step);
    due = arrival(0, first_moved) + LATENCY - SEL_DELAY - (step > 0 ? step : 0);
    changes = state_changes;
    rises.delete();
    rises_on = 1;
    while (lock_state == LOCKED && cycle < due + 2 * H_TOTAL) @(negedge clk);
    if (leaves) begin
      check(lock_state == SLEW && cycle < due,
            $sformatf("%s: SLEW %0d clocks before the first moved line is due (state %0d)", what, due - cycle,
                      lock_state));
      $display("%s: state %0d %0d clocks before the first moved line is due", what, lock_state, due - cycle);
      wait_state(LOCKED, 6, took);
      check(took >= 0, $sformatf("%s: LOCKED again (took %0d frames)", what, took));
    end else begin
      wait_frames(1);
      check(lock_state == LOCKED && state_changes == changes,
            $sformatf("%s: LOCKED kept (%0d state changes)", what, state_changes - changes));
    end
    wait_frames(2);
    rises_on = 0;
    judge_rises(start, what);
  endtask

  // One record of copy c comes late clocks late in LOCKED, as the ADVB profile allows within the
  // line period, with B 1.5 lines after A as above unless b_skew says otherwise. The display must
  // stay LOCKED and show every line, and the line rate must not take the sample, which at 40
  // clocks or more would move it by over 0.4 clock per line. With dropped set, B leaves two frames
  // before and the samples come from A alone, with B's lag when B was the earlier copy.
  task automatic late_record(int c, int late, real b_skew = 1.5 * H_TOTAL, bit dropped = 0);
    int     changes, refused = 0;
    longint line, last, start;
    real    rate_now, rate_worst = 0.0;
    int     early = b_skew < 0.0 ? 1 : 0;
    string  what = $sformatf("record of %s %0d clocks late in LOCKED", copy_name(c), late);
    if (b_skew == 0.0)     what = {what, ", copies together"};
    else if (b_skew < 0.0) what = {what, $sformatf(", B %0.2f T ahead of A", -b_skew / H_TOTAL)};
    else if (b_skew != 1.5 * H_TOTAL) what = {what, $sformatf(", B %0.2f T after A", b_skew / H_TOTAL)};
    if (dropped) what = {what, ", B dropped"};
    lock_pair(0.0, 0.0, $sformatf("%s: locked", what), early, 0.0, b_skew, b_skew < 0.0 ? -b_skew : b_skew);
    wait_frames(1);
    if (dropped) begin
      drop(1);
      wait_frames(2);
    end
    wait_source_line(c, 200);
    line = longint'((real'(cycle) - t0 - skew[c]) / period) + 10;
    moved_line[c] = line;
    moved_by[c] = late;
    changes = state_changes;
    start = cycle;
    rises.delete();
    rises_on = 1;
    last = longint'(record_time(c, line)) + 40 * H_TOTAL;
    while (cycle < last) begin
      rate_now = real'($signed(dut.rate)) / 65536.0;
      if (rate_now > rate_worst || -rate_now > rate_worst) rate_worst = rate_now < 0 ? -rate_now : rate_now;
      @(negedge clk);
    end
    rises_on = 0;
    moved_line[c] = -1;
    foreach (rises[k]) if (!rises[k].ok) refused++;
    check(refused == 0, $sformatf("%s: %0d of %0d lines refused", what, refused, rises.size()));
    judge_rises(start, what);
    check(lock_state == LOCKED && state_changes == changes && rate_worst <= 0.25,
          $sformatf("%s: state %0d, %0d state changes, line rate up to %0.3f clocks per line (limit 0.25)", what,
                    lock_state, state_changes - changes, rate_worst));
    $display("%s: %0d state changes, line rate up to %0.3f clocks per line, filtered error %0d", what,
             state_changes - changes, rate_worst, st_phase_err);
  endtask

  // The later copy alone moves its line timing by move clocks in its vertical blanking and keeps
  // it, and stays the later copy. Until its lag is learnt again its samples lie off by up to the
  // move, beyond the far limit from 13 clocks on. The display must stay LOCKED and show every
  // line at 6 T after the earlier copy meanwhile. With lost set, the earlier copy loses its record
  // of that line in the first moved frame, so that two far samples of the later copy follow one
  // near sample of the reference.
  task automatic later_copy_move(int late, real lag, int move, real ppm, int lost = -1);
    int     changes, refused = 0;
    longint start;
    real    want;
    string  what = $sformatf("%s %0.0f clocks later moves by %0d at %0.0f ppm", copy_name(late), lag, move, ppm);
    if (lost >= 0) what = $sformatf("%s, line %0d of %s lost", what, lost, copy_name(1 - late));
    lock_pair(ppm, 0.0, what, 1 - late, late == 0 ? lag : 0.0, late == 1 ? lag : 0.0, lag);
    wait_frames(1);

    wait_source_line(late, V_ACTIVE + 1);
    if (lost >= 0) begin
      lost_from[1 - late] = (longint'((real'(cycle) - t0 - skew[late]) / period) / V_TOTAL + 1) * V_TOTAL + lost;
      lost_to[1 - late]   = lost_from[1 - late];
    end
    skew[late] += real'(move);
    start = cycle;
    changes = state_changes;
    rises.delete();
    rises_on = 1;
    wait_frames(2);
    rises_on = 0;

    foreach (rises[k]) if (!rises[k].ok) refused++;
    check(lock_state == LOCKED && state_changes == changes && refused == 0,
          $sformatf("%s: state %0d, %0d state changes, %0d of %0d lines refused", what, lock_state,
                    state_changes - changes, refused, rises.size()));
    judge_rises(start, what);
    lost_from[1 - late] = -1;
    lost_to[1 - late]   = -1;
    want = late == 1 ? lag + real'(move) : -(lag + real'(move));
    check(real'(st_lag_b) - want <= 2.0 && want - real'(st_lag_b) <= 2.0,
          $sformatf("%s: lag of B learnt again, %0d (want %0.0f)", what, st_lag_b, want));
    $display("%s: %0d state changes, %0d lines refused, lag of B %0d, filtered error %0d", what,
             state_changes - changes, refused, st_lag_b, st_phase_err);
  endtask

  // Both sources move their line timing later by step clocks from the vertical blanking on, so
  // far that the record of line 0 comes less than a line period before line 0 is due at the old
  // phase. That record is the first far sample, and line 0 and every line after it must show
  // the fail pattern until LOCKED again. With dropped set, B leaves two frames before the move
  // and the display keeps A's lag behind B on A alone, so the latency is still taken against B.
  // With lose_next set, A's record of line 1 of the first moved frame is lost as well, so the
  // second far sample comes a line later.
  task automatic late_phase_step(real b_skew, bit dropped, real step, real ppm, bit lose_next = 0);
    int     took, limit;
    longint start, first_moved, left;
    bit     line0_seen = 0, line0_ok = 0;
    longint line0_at = 0;
    int     early = b_skew < 0.0 ? 1 : 0;
    string  side = b_skew < 0.0 ? $sformatf("%0.0f clocks ahead of A", -b_skew) : $sformatf("%0.0f clocks after A", b_skew);
    string  what = $sformatf("both sources %0.2f T later in LOCKED at %0.0f ppm, B %s", step / H_TOTAL, ppm, side);
    if (dropped) what = {what, " and dropped"};
    if (lose_next) what = {what, ", line 1 of A lost"};
    lock_pair(ppm, 0.0, what, early, 0.0, b_skew, b_skew < 0.0 ? -b_skew : b_skew);
    wait_frames(1);
    if (dropped) begin
      drop(1);
      wait_frames(2);
    end

    wait_source_line(0, V_ACTIVE + 1);
    start = cycle;
    step_from = longint'((real'(cycle) - t0 - skew[0]) / period);
    while (line_end_time(0, step_from) <= real'(cycle)) step_from++;
    first_moved = step_from - step_from % V_TOTAL + V_TOTAL;
    step_by = step;
    if (lose_next) begin
      lost_from[0] = first_moved + 1;
      lost_to[0]   = first_moved + 1;
    end
    rises.delete();
    rises_on = 1;
    while (lock_state == LOCKED && cycle - start < 2 * FRAME) @(negedge clk);
    left = cycle;
    limit = 3 + (int'(step) + H_TOTAL - 129) / (H_TOTAL - 128);
    wait_state(LOCKED, limit, took);
    rises_on = 0;
    lost_from[0] = -1;
    lost_to[0]   = -1;

    foreach (rises[k])
      if (!line0_seen && rises[k].line == 0) begin
        line0_seen = 1;
        line0_ok = rises[k].ok;
        line0_at = rises[k].at;
      end
    check(line0_seen && !line0_ok,
          $sformatf("%s: line 0 of the first moved frame seen %0d, video_ok %0d at its DE rise, LOCKED left %0d clocks from it",
                    what, line0_seen, line0_ok, left - line0_at));
    $display("%s: first moved record at %0d, line 0 rises at %0d with video_ok %0d, LOCKED left at %0d",
             what, arrival(0, first_moved), line0_at, line0_ok, left);
    check(took >= 0, $sformatf("%s: LOCKED again within %0d frames (took %0d)", what, limit, took));
    judge_rises(start, what);
    if (took >= 0 && !dropped) check_latency(1, TOLERANCE, $sformatf("%s: relocked", what));
    else $display("%s: latency error %0.1f against B when LOCKED again", what, error_now);
  endtask

  // Drives line records on both copies, B later by the next gap of the list for each line, and
  // reads st_lag_b after the first line and over the lines from judged_from on.
  task automatic lag_run(int gaps[$], int judged_from, output int first, output int low, output int high);
    low = 32767;
    high = -32768;
    foreach (gaps[n]) begin
      inject(0, 5, n);
      repeat (gaps[n] - 2) @(negedge clk);
      inject(1, 5, n);
      repeat (4) @(negedge clk);
      if (n == 0) first = int'(st_lag_b);
      if (n >= judged_from && int'(st_lag_b) < low) low = int'(st_lag_b);
      if (n >= judged_from && int'(st_lag_b) > high) high = int'(st_lag_b);
    end
  endtask

  // Lock on A with B two lines later and compare, at every line start in LOCKED from the first
  // line of LOCKED on, the rate that HOLDOVER would hold with the source. With loss_line zero or
  // more both copies go at that line start instead and the held frames are measured.
  task automatic held_rate(real ppm, bit link, real link_a, real link_b, int loss_line, output int worst_line);
    string what;
    int    changes;
    real   worst, sizes[$];
    if (!link)                            what = $sformatf("held rate at %0.1f ppm, no link clock", ppm);
    else if (link_a == 0.0 && link_b == 0.0) what = $sformatf("held rate at %0.1f ppm, 106.25 MHz link clocks", ppm);
    else what = $sformatf("held rate at %0.1f ppm, link clocks %0.0f and %0.0f ppm", ppm, link_a, link_b);
    link_period[0] = link ? 65.0 / 106.25 / (1.0 + link_a * 1.0e-6) : 0.0;
    link_period[1] = link ? 65.0 / 106.25 / (1.0 + link_b * 1.0e-6) : 0.0;
    lock_a_then_b(ppm, 0.0, what);
    wait_frames(1);
    changes = state_changes;
    rate_errors.delete();
    rate_on = 1;
    if (loss_line >= 0) begin
      while (rate_errors.size() <= loss_line && lock_state == LOCKED) @(negedge clk);
      rate_on = 0;
      admitted = '0;
      $display("%s: both copies lost %0d lines into the measurement, held rate then %0.2f clocks per frame",
               what, loss_line, rate_errors[loss_line]);
      check_holdover(3, $sformatf("%s, loss at line %0d", what, loss_line));
    end else begin
      wait_frames(12);
      rate_on = 0;
      worst = 0.0;
      worst_line = 0;
      foreach (rate_errors[k]) begin
        automatic real size = rate_errors[k] < 0 ? -rate_errors[k] : rate_errors[k];
        sizes.push_back(size);
        if (size > worst) begin
          worst = size;
          worst_line = k;
        end
      end
      sizes.sort();
      check(state_changes == changes && rate_errors.size() >= 12 * V_TOTAL - 2 && worst <= 2.0,
            $sformatf("%s: %0d state changes, %0d lines, held rate off by up to %0.2f clocks per frame (limit 2)",
                      what, state_changes - changes, rate_errors.size(), worst));
      $display("%s: worst %0.2f at line %0d, 95th percentile %0.2f clocks per frame over %0d lines", what, worst,
               worst_line, sizes.size() > 0 ? sizes[sizes.size() * 95 / 100] : 0.0, sizes.size());
    end
    link_period = '{0.0, 0.0};
  endtask

  // At 300 ppm, B returns 4 T before A while LOCKED, and both copies go a number of lines into
  // the slew that follows, or just after its last step when lines is negative. Every held frame
  // is judged against the last frame locked on A.
  task automatic slew_loss(int lines);
    int     took;
    longint locked, mark, stepped_before;
    int     steps_before;
    string  what = lines >= 0 ? $sformatf("loss %0d lines into a 4 T slew at 300 ppm", lines)
                              : "loss just after the last step of a 4 T slew at 300 ppm";
    lock_on_a(300.0, 6, $sformatf("%s: locked on A", what), took);
    wait_frames(2);
    locked = frame_length;
    skew[1] = -4.0 * H_TOTAL;
    admit(1, 0.0);
    reference = 1;
    wait_state(SLEW, 1, took);
    mark = cycle;
    steps_before = step_clocks.size();
    stepped_before = stepped;
    if (lines >= 0) repeat (lines * H_TOTAL) @(negedge clk);
    else while (stepped - stepped_before > -(4 * H_TOTAL - 8) && cycle - mark < 8 * FRAME) @(negedge clk);
    check(took >= 0 && lock_state == SLEW && (lines >= 0 || stepped - stepped_before <= -(4 * H_TOTAL - 8)),
          $sformatf("%s: state %0d at the loss, %0d steps of %0d clocks in all", what, lock_state,
                    step_clocks.size() - steps_before, stepped - stepped_before));
    $display("%s: loss %0d lines into the slew after %0d steps of %0d clocks in all", what,
             (cycle - mark) / H_TOTAL, step_clocks.size() - steps_before, stepped - stepped_before);
    admitted = '0;
    wait_state(HOLDOVER, 1, took);
    check(took >= 0, $sformatf("%s: HOLDOVER", what));
    wait_frames(1);
    for (int frame = 0; frame < 3; frame++) begin
      wait_frames(1);
      check(lock_state == HOLDOVER && frame_length - locked <= 2 && locked - frame_length <= 2,
            $sformatf("%s: held frame %0d lasts %0d clocks against %0d locked", what, frame, frame_length, locked));
      $display("%s: held frame %0d lasts %0d clocks, locked frame %0d, source frame %0.1f", what, frame,
               frame_length, locked, V_TOTAL * period);
    end
  endtask

  // After HOLDOVER both copies come back, moved later by a few clocks, with only the first
  // quarter of the active lines of every frame. The display must lock within frames_allowed and
  // stay settled. The drift of the panel's phase across each gap is set against the phase error
  // at the end of the sampled run before it and at its start, both taken against the latency
  // of the last locked frame before the loss.
  task automatic sparse_return(real ppm, real moved, int frames_allowed);
    int    took, worst_filtered, last_frame, gaps, pairs;
    bit    left, have_before, have_last;
    real   locked_error, phase_before, phase_after, last_after;
    real   end_product, end_square, start_product, start_square;
    longint gap_start;
    string what = $sformatf("sparse frames at %0.0f ppm, back %0.0f clocks later", ppm, moved);
    string drifts = "";
    lock_a_then_b(ppm, 0.0, what);
    rises.delete();
    rises_on = 1;
    wait_frames(1);
    locked_error = 0.0;
    foreach (rises[k]) locked_error += rises[k].error / rises.size();
    admitted = '0;
    wait_state(HOLDOVER, 1, took);
    check(took >= 0, $sformatf("%s: HOLDOVER", what));
    wait_frames(1);
    skew[0] += moved;
    skew[1] += moved;
    sparse_from = 0;
    sparse_lines = V_ACTIVE / 4;
    rises.delete();
    step_clocks.delete();
    admit(0, 0.0);
    repeat (300) @(negedge clk);
    admit(1, 2.0 * H_TOTAL);
    wait_state(LOCKED, frames_allowed, took);
    check(took >= 0, $sformatf("%s: LOCKED within %0d frames of the return (took %0d)", what, frames_allowed, took));

    // three more frames, LOCKED and settled throughout
    worst_filtered = 0;
    left = 0;
    last_frame = frames_seen + 3;
    while (frames_seen < last_frame) begin
      automatic int size = st_phase_err < 0 ? -int'(st_phase_err) : int'(st_phase_err);
      if (lock_state != LOCKED) left = 1;
      if (size > worst_filtered) worst_filtered = size;
      @(negedge clk);
    end
    rises_on = 0;
    sparse_from = -1;
    check(!left && worst_filtered <= 4,
          $sformatf("%s: LOCKED %s for three more frames, filtered error up to %0d (limit 4)", what,
                    left ? "not held" : "held", worst_filtered));

    // Each gap runs from the first line shown after the last sample to line 0 of the next frame.
    // Gaps with a slew step in them, or with an error beyond the loop's gate, are left out.
    end_product = 0.0;
    end_square = 0.0;
    start_product = 0.0;
    start_square = 0.0;
    gaps = 0;
    pairs = 0;
    have_before = 0;
    have_last = 0;
    foreach (rises[k]) begin
      if (rises[k].line == sparse_lines - LATENCY / H_TOTAL) begin
        phase_before = rises[k].error - locked_error;
        gap_start = rises[k].at;
        have_before = 1;
      end else if (rises[k].line == 0 && have_before) begin
        automatic bit step = 0;
        foreach (step_clocks[j]) if (step_clocks[j] > gap_start && step_clocks[j] <= rises[k].at) step = 1;
        phase_after = rises[k].error - locked_error;
        have_before = 0;
        if (step || phase_before > 64.0 || phase_before < -64.0 || phase_after > 64.0 || phase_after < -64.0) begin
          have_last = 0;
        end else begin
          end_product += (phase_after - phase_before) * phase_before;
          end_square += phase_before * phase_before;
          gaps++;
          if (have_last) begin
            start_product += (phase_after - phase_before) * last_after;
            start_square += last_after * last_after;
            pairs++;
          end
          last_after = phase_after;
          have_last = 1;
          drifts = $sformatf("%s %0.1f>%0.1f", drifts, phase_before, phase_after);
        end
      end
    end
    $display("%s: LOCKED %0d frames after the return, filtered error up to %0d in the next three frames", what,
             took, worst_filtered);
    $display("%s: phase error at the end of the sampled run and after the gap, %0d gaps:%s", what, gaps, drifts);
    if (end_square > 0.0)
      $display("%s: drift across a gap %0.2f times the error at the end of the run before it (%0d gaps)", what,
               end_product / end_square, gaps);
    else
      $display("%s: no error at the end of any sampled run (%0d gaps)", what, gaps);
    $display("%s: drift across a gap %0.2f times the error at the start of the run before it (%0d gaps)", what,
             start_square > 0.0 ? start_product / start_square : 0.0, pairs);
  endtask

  // ---------------------------------------------------------------------------

  int took;
  longint locked_length;
  longint mark;
  int     count_before, changes_before;
  int     restart_frame, restart_line;
  int     error_peak[3];
  int     frames_to_lock[2];

  typedef struct { int first; int skew; int delay; } late_case_t;
  late_case_t late_cases [6] = '{
    '{0, 0, 300},                   // in step
    '{0, -1, 300},                  // B one clock earlier, so the reference moves by a clock
    '{0, 4 * H_TOTAL, 4745},        // B four lines later
    '{0, -2 * H_TOTAL, 4745},       // B two lines earlier
    '{0, -4 * H_TOTAL, 200000},     // B four lines earlier, admitted late in the frame
    '{1, -3 * H_TOTAL, 4745}        // B first, A three lines earlier
  };

  int move_cases [2] = '{30, 12};

  // The fifth case leaves B 2 T - 8 clocks after A, so the records of A two lines on come while
  // the phase detector still works on the sample of B. In the last three, A loses its record that
  // comes between the records of lines 1 and 2 of B.
  typedef struct { int late; real lag; int move; real ppm; int lost; } later_move_case_t;
  later_move_case_t later_move_cases [8] = '{
    '{1, 1.5 * H_TOTAL, 30, 0.0, -1},
    '{1, 2.5 * H_TOTAL, -45, 90.0, -1},
    '{0, 0.5 * H_TOTAL, 50, -100.0, -1},
    '{0, 2.75 * H_TOTAL, -20, 0.0, -1},
    '{1, 2.0 * H_TOTAL + 22.0, -30, 50.0, -1},
    '{1, 0.5 * H_TOTAL, 40, 0.0, 2},
    '{1, 1.35 * H_TOTAL, -50, 60.0, 3},
    '{1, 2.65 * H_TOTAL, 30, -60.0, 4}
  };

  // In the fourth case the samples come from A 4 T after B, and a move of just under a line
  // leaves line 0 due about ten clocks after the record of line 1, before its far sample can end
  // LOCKED. The fifth loses the record of A after the first moved one.
  typedef struct { real b_skew; bit dropped; real step; real ppm; bit lose_next; } late_step_case_t;
  late_step_case_t late_step_cases [5] = '{
    '{40.0, 0, 5.1 * H_TOTAL, 0.0, 0},
    '{-60.0, 0, 5.18 * H_TOTAL, -80.0, 0},
    '{-3.02 * H_TOTAL, 1, 2.1 * H_TOTAL, 50.0, 0},
    '{-4.0 * H_TOTAL, 1, 1330.0, 0.0, 0},
    '{-3.5 * H_TOTAL, 1, 0.87 * H_TOTAL, 0.0, 1}
  };

  int step_cases [3] = '{40, -26, 8};

  typedef struct { real ppm; real drift; } holdover_case_t;
  holdover_case_t holdover_cases [2] = '{
    '{-300.0, 0.0},
    '{250.0, 1.0}
  };

  typedef struct { real ppm; int earlier; int line; int lines; } small_move_case_t;
  small_move_case_t small_move_cases [4] = '{
    '{0.0, 8, 740, 50},
    '{0.0, 8, 740, 150},
    '{-300.0, 4, 740, 50},
    '{0.0, 8, 100, 50}               // loss with the step still due
  };

  int nominal_losses [2] = '{3500, 3900};
  int bias_cases [2] = '{16, 12};
  longint a_last;
  int     first_lag;

  typedef struct { int first; int gap; int expected; } gap_case_t;
  gap_case_t gap_cases [6] = '{
    '{0, 1000, 1000},
    '{1, 1000, -1000},
    '{0, 40000, 32767},
    '{1, 32768, -32768},
    '{1, 60000, -32768},
    '{0, 140000, 0}
  };

  localparam int LAG_CENTRE = 2 * H_TOTAL;
  int lag_swings [3] = '{1, 2, 3};

  typedef struct { real ppm; bit link; real link_a; real link_b; } rate_case_t;
  rate_case_t rate_cases [7] = '{
    '{0.3, 0, 0.0, 0.0},
    '{0.1, 0, 0.0, 0.0},
    '{0.6, 0, 0.0, 0.0},
    '{1.0, 0, 0.0, 0.0},
    '{3.0, 0, 0.0, 0.0},
    '{0.3, 1, 0.0, 0.0},
    '{0.3, 1, 60.0, -40.0}
  };
  int rate_worst [7];

  // lines into the slew, or just after its last step
  int slew_losses [6] = '{20, 100, 400, V_TOTAL, 2 * V_TOTAL, -1};

  // The bench runs in two halves of about 5 s of simulated time, which run.sh starts side by
  // side with +part=1 and +part=2. Without the argument both run in turn.
  int part = 0;

  task automatic first_half();
    // matched rates: acquire, second copy, errors on the earlier copy, drop and return
    reset_all(0.0);
    check(lock_state == ACQUIRE, "ACQUIRE after reset");
    admit(0, 0.0);
    wait_state(LOCKED, 5, took);
    check(took >= 0, $sformatf("lock from ACQUIRE within 5 frames (took %0d)", took));
    $display("matched rates: LOCKED %0d frames after admission", took);
    check_latency(2, 8.0, "A only");

    skew[1] = 1.5 * H_TOTAL;
    admit(1, 1.5 * H_TOTAL);
    wait_frames(1);
    check(st_lag_b > 16'sd2008 && st_lag_b < 16'sd2024, $sformatf("lag of B learnt (%0d)", st_lag_b));
    lag_count = 0;
    check_latency(1, 8.0, "A and B");
    check(lag_count >= V_ACTIVE - 1 && lag_count <= V_ACTIVE && lag_min >= 2015 && lag_max <= 2017,
          $sformatf("one lag sample per line, %0d samples from %0d to %0d", lag_count, lag_min, lag_max));

    lost_from[0] = (next_line[0] / V_TOTAL + 1) * V_TOTAL + 100;
    lost_to[0]   = lost_from[0] + 199;
    check_latency(2, 8.0, "CRC errors on 200 lines of the earlier copy");
    check(state_changes == 2, $sformatf("no state change through the errors (%0d changes)", state_changes));

    drop(0);
    check_latency(2, 8.0, "A dropped, phase kept on B");
    admit(0, 0.0);
    check_latency(2, 8.0, "A back with the same skew");
    check(state_changes == 2, "no state change for a return with the same skew");

    // A returns 2.4 lines earlier: slew to the new reference
    drop(0);
    wait_frames(1);
    skew[0] = -2.4 * H_TOTAL;
    anchor = 1;
    movement_valid = 0;
    movement_max = 0.0;
    admit(0, 0.0);
    reference = 0;
    wait_state(SLEW, 1, took);
    check(took >= 0, "re-reference to the earlier copy enters SLEW");
    wait_state(LOCKED, 8, took);
    check(took >= 0, $sformatf("LOCKED again after the re-reference (took %0d frames)", took));
    $display("re-reference by 2.4 lines: LOCKED after %0d frames, phase moved up to %0.0f clocks per frame",
             took, movement_max);
    check(movement_max <= H_TOTAL, $sformatf("phase movement per frame %0.0f <= %0d", movement_max, H_TOTAL));
    check_latency(2, 8.0, "after the re-reference");
    check(event_mismatch == 0, "an event for every state change");

    // drift, holdover from LOCKED, return from holdover
    for (int sign = 1; sign >= -1; sign -= 2) begin
      automatic real ppm = 350.0 * sign;
      lock_on_a(ppm, 6, $sformatf("lock at %0.0f ppm within 6 frames", ppm), took);
      wait_frames(2);
      check_latency(3, 16.0, $sformatf("%0.0f ppm", ppm));
      locked_length = frame_length;
      $display("%0.0f ppm: locked frame length %0d (nominal %0d)", ppm, locked_length, FRAME);

      drop(0);
      wait_state(HOLDOVER, 1, took);
      check(took >= 0, "HOLDOVER when the last copy goes");
      wait_frames(1);
      for (int k = 0; k < 3; k++) begin
        wait_frames(1);
        check(frame_length - locked_length <= 2 && locked_length - frame_length <= 2,
              $sformatf("holdover frame length %0d against locked %0d", frame_length, locked_length));
      end
      movement_valid = 0;
      movement_max = 0.0;
      admit(0, 0.0);
      wait_state(LOCKED, 6, took);
      check(took >= 0, $sformatf("LOCKED again after holdover (took %0d)", took));
      check(movement_max <= H_TOTAL, $sformatf("phase movement after holdover %0.0f", movement_max));
      check_latency(2, 16.0, "after holdover");
    end

    // holdover from SLEW: links lost while slewing keep the frame length
    reset_all(350.0);
    reference = 0;
    anchor = 0;
    admit(0, 0.0);
    wait_state(LOCKED, 6, took);
    wait_frames(2);
    locked_length = frame_length;
    drop(0);
    wait_frames(1);
    skew[0] = 3.0 * H_TOTAL;
    admit(0, 0.0);
    wait_state(SLEW, 2, took);
    check(took >= 0, "slewing after a changed skew");
    wait_frames(1);
    drop(0);
    wait_state(HOLDOVER, 1, took);
    check(took >= 0, "HOLDOVER entered from SLEW");
    wait_frames(1);
    for (int k = 0; k < 2; k++) begin
      wait_frames(1);
      check(frame_length - locked_length <= 2 && locked_length - frame_length <= 2,
            $sformatf("holdover from SLEW: frame length %0d against locked %0d", frame_length, locked_length));
    end

    // power-up with B first, then A four lines earlier
    reset_all(0.0);
    skew = '{0.0, 4.0 * H_TOTAL};
    anchor = 1;
    reference = 1;
    admit(1, 0.0);
    wait_state(LOCKED, 5, took);
    check(took >= 0, "locked on B alone");
    wait_frames(1);
    movement_valid = 0;
    movement_max = 0.0;
    spread_start();
    admit(0, 0.0);
    wait_state(SLEW, 1, took);
    spread_on = 0;
    check(took >= 0, "A admitted last moves the reference");
    check(spread_max - spread_min <= 1.0,
          $sformatf("phase held while LOCKED after A came: latency %0.1f to %0.1f", spread_min, spread_max));
    reference = 0;
    wait_state(LOCKED, 8, took);
    check(took >= 0, $sformatf("LOCKED on A after the power-up order B, A (took %0d frames)", took));
    check(movement_max <= H_TOTAL, $sformatf("phase movement per frame %0.0f <= %0d", movement_max, H_TOTAL));
    spread_start();
    check_latency(2, 8.0, "4-line skew, A admitted last");
    spread_on = 0;
    check(spread_max - spread_min <= 2.0,
          $sformatf("no settling after LOCKED: latency %0.1f to %0.1f", spread_min, spread_max));

    // second copy admitted while the first slews, skew in pixel clocks
    foreach (late_cases[k]) begin
      automatic int first = late_cases[k].first;
      automatic int later_by = late_cases[k].skew;
      automatic int limit;
      reset_all(0.0);
      skew = '{0.0, 0.0};
      skew[1 - first] = real'(later_by);
      reference = later_by < 0 ? 1 - first : first;
      anchor = reference;
      admit(first, 0.0);
      wait_state(SLEW, 2, took);
      repeat (late_cases[k].delay) @(negedge clk);
      admit(1 - first, later_by > 0 ? real'(later_by) : 0.0);
      // a frame of slew per H_TOTAL - 128 clocks to move, after the two frames of lock
      limit = 3 + (later_by < 0 ? (-later_by + H_TOTAL - 129) / (H_TOTAL - 128) : 0);
      wait_state(LOCKED, limit, took);
      check(took >= 0, $sformatf("copy %0d admitted %0d clocks into SLEW, %0d clocks later: LOCKED within %0d frames (took %0d)",
                                 1 - first, late_cases[k].delay, later_by, limit, took));
      if (took >= 0) check_latency(1, 8.0, $sformatf("second copy in SLEW, %0d clocks later", later_by));
    end

    // lag samples: exact within 16 bits, saturated beyond, none from an entry two wraps old
    reset_all(0.0);
    manual = 1;
    @(negedge clk);
    admitted = 2'b11;
    foreach (gap_cases[k]) begin
      automatic int first = gap_cases[k].first;
      automatic int count = lag_count;
      inject(first, 5, k);
      repeat (gap_cases[k].gap - 2) @(negedge clk);
      inject(1 - first, 5, k);
      repeat (2) @(negedge clk);
      if (gap_cases[k].expected == 0)
        check(lag_count == count, $sformatf("no lag sample after %0d clocks", gap_cases[k].gap));
      else
        check(lag_count == count + 1 && lag_last == gap_cases[k].expected,
              $sformatf("lag sample after %0d clocks, copy %0d first: %0d (want %0d)",
                        gap_cases[k].gap, first, lag_count == count ? 0 : lag_last, gap_cases[k].expected));
    end
    admitted = 2'b00;
    manual = 0;

    // reference handover with no lag measured: B back 4 T early in the vertical blanking,
    // A lost two lines later before any line arrived on both
    lock_on_a(0.0, 5, "handover: locked on A alone", took);
    wait_frames(1);
    skew[1] = -4.0 * H_TOTAL;
    count_before = lag_count;
    wait_source_line(0, 795);
    admit(1, 0.0);
    wait_source_line(0, 797);
    drop(0);
    reference = 1;
    outside_start();
    do @(posedge clk); while (!(ph_valid && ph_copy));
    mark = cycle;
    handover_checks("handover", mark, count_before);

    // reference moved inside the window: B back 30, then 12 clocks before A
    foreach (move_cases[k]) begin
      automatic int earlier = move_cases[k];
      lock_on_a(0.0, 5, $sformatf("B %0d clocks earlier: locked on A", earlier), took);
      wait_frames(1);
      skew[1] = -real'(earlier);
      count_before = lag_count;
      changes_before = state_changes;
      admit(1, 0.0);
      reference = 1;
      if (earlier > TOLERANCE) begin
        mark = cycle;
        while (lag_count == count_before && cycle - mark < 50 * H_TOTAL) @(negedge clk);
        check(lag_count > count_before, $sformatf("B %0d clocks earlier: lag measured", earlier));
        outside_start();
        while (lock_state == LOCKED && cycle - lag_cycle <= H_TOTAL) @(negedge clk);
        check(lock_state != LOCKED && cycle - lag_cycle <= 4,
              $sformatf("B %0d clocks earlier: LOCKED left %0d clocks after the first lag (limit 4)",
                        earlier, cycle - lag_cycle));
        $display("B %0d clocks earlier: first lag %0d, state %0d after %0d clocks",
                 earlier, lag_last, lock_state, cycle - lag_cycle);
        wait_state(LOCKED, 4, took);
        check(took >= 0, $sformatf("B %0d clocks earlier: LOCKED again (took %0d frames)", earlier, took));
        check_latency(1, TOLERANCE, $sformatf("B %0d clocks earlier: relocked", earlier));
      end else begin
        outside_start();
        spread_start();
        wait_frames(2);
        spread_on = 0;
        check(state_changes == changes_before && lock_state == LOCKED,
              $sformatf("B %0d clocks earlier: LOCKED kept (%0d state changes)", earlier,
                        state_changes - changes_before));
        $display("B %0d clocks earlier: latency against B %0.1f to %0.1f", earlier, spread_min, spread_max);
      end
      outside_on = 0;
      check(outside_count == 0,
            $sformatf("B %0d clocks earlier: %0d lines shown while LOCKED beyond %0d clocks against B, worst %0.1f",
                      earlier, outside_count, TOLERANCE, outside_worst));
    end

    // the later copy alone moves in LOCKED
    foreach (later_move_cases[k])
      later_copy_move(later_move_cases[k].late, later_move_cases[k].lag, later_move_cases[k].move,
                      later_move_cases[k].ppm, later_move_cases[k].lost);

    // one late record of A alone, about 4 T after the timing of B or with the copies together
    late_record(0, 1000, -3.98 * H_TOTAL, 1);
    late_record(0, 1300, -3.98 * H_TOTAL, 1);
    late_record(0, 1000, 0.0, 1);
    late_record(0, 1300, 0.0, 1);

    // one clock left to slew at +350 ppm, B admitted just after the restart on A
    foreach (frames_to_lock[k]) begin
      automatic int later_by = k == 0 ? -1 : 1;
      reset_all(350.0);
      reference = later_by < 0 ? 1 : 0;
      anchor = 0;
      skew[1] = real'(later_by);
      wait_source_line(0, 10);
      admit(0, 0.0);
      wait_state(SLEW, 2, took);
      check(took >= 0, $sformatf("B %0d clock later at 350 ppm: restart on A", later_by));
      restart_frame = frames_seen;
      repeat (300) @(negedge clk);
      restart_line = tm_line;
      admit(1, later_by > 0 ? real'(later_by) : 0.0);
      // peaks in the frame the restart cuts, the first whole frame and the frames after it
      error_peak = '{0, 0, 0};
      while (lock_state != LOCKED && frames_seen - restart_frame <= 8) begin
        automatic int error = st_phase_err < 0 ? -int'(st_phase_err) : int'(st_phase_err);
        automatic int frame = frames_seen - restart_frame > 2 ? 2 : frames_seen - restart_frame;
        if (error > error_peak[frame]) error_peak[frame] = error;
        @(negedge clk);
      end
      frames_to_lock[k] = lock_state == LOCKED ? frames_seen - restart_frame : -1;
      check(frames_to_lock[k] >= 0 && error_peak[1] <= 8 && error_peak[2] <= 8,
            $sformatf("B %0d clock later at 350 ppm: LOCKED %0d frames after the restart, filtered error in whole frames up to %0d (limit 8)",
                      later_by, frames_to_lock[k], error_peak[1] > error_peak[2] ? error_peak[1] : error_peak[2]));
      $display("B %0d clock later at 350 ppm: restart to line %0d, LOCKED %0d frames later at line %0d, filtered error up to %0d, %0d and %0d",
               later_by, restart_line, frames_to_lock[k], tm_line, error_peak[0], error_peak[1], error_peak[2]);
    end
    check(frames_to_lock[0] == frames_to_lock[1],
          $sformatf("one clock to slew: LOCKED after %0d frames with B earlier, %0d with B later",
                    frames_to_lock[0], frames_to_lock[1]));

    // holdover length: steady source, then a source drifting by 1 ppm per ms
    foreach (holdover_cases[k]) begin
      automatic real ppm = holdover_cases[k].ppm;
      automatic real drift = holdover_cases[k].drift;
      automatic string what = $sformatf("holdover at %0.0f ppm, drift %0.0f ppm/ms", ppm, drift);
      lock_a_then_b(ppm, drift, what);
      wait_frames(2);
      check(lock_state == LOCKED, $sformatf("%s: two frames locked before the loss", what));
      drop(0);
      drop(1);
      check_holdover(3, what);
    end

    // holdover from a source at exactly the nominal line period, whose records all fall at one
    // phase of the pixel clock, with the loss 3,500 and 3,900 lines after LOCKED. A detector that
    // saw the panel's phase only in whole clocks let the integrator hunt between two steps from
    // about 3,400 lines on, and held frames up to 5 clocks off.
    foreach (nominal_losses[k]) begin
      automatic string what = $sformatf("holdover at the nominal rate, loss %0d lines after LOCKED",
                                        nominal_losses[k]);
      lock_a_then_b(0.0, 0.0, what);
      // the monitor counts the change into LOCKED at the same edge
      @(negedge clk);
      changes_before = state_changes;
      repeat (nominal_losses[k] * H_TOTAL - 1) @(negedge clk);
      check(lock_state == LOCKED && state_changes == changes_before,
            $sformatf("%s: LOCKED throughout (%0d state changes)", what, state_changes - changes_before));
      @(negedge clk);
      admitted = '0;
      check_holdover(2, what);
    end

    // holdover just after a small move of the reference. B admitted at source line 740 has
    // its move stepped out in the first blanking line before the loss, and at line 100 not.
    foreach (small_move_cases[k]) begin
      automatic real ppm = small_move_cases[k].ppm;
      automatic int earlier = small_move_cases[k].earlier;
      automatic int lines = small_move_cases[k].lines;
      automatic string what = $sformatf("B %0d clocks earlier at %0.0f ppm from line %0d, loss %0d lines later",
                                        earlier, ppm, small_move_cases[k].line, lines);
      lock_on_a(ppm, 6, $sformatf("%s: locked on A", what), took);
      wait_frames(1);
      skew[1] = -real'(earlier);
      wait_source_line(0, small_move_cases[k].line);
      changes_before = state_changes;
      admit(1, 0.0);
      reference = 1;
      repeat (lines * H_TOTAL - 2) @(negedge clk);
      check(state_changes == changes_before && lock_state == LOCKED,
            $sformatf("%s: LOCKED kept up to the loss (%0d state changes)", what, state_changes - changes_before));
      $display("%s: filtered error %0d at the loss", what, st_phase_err);
      @(negedge clk);
      admitted = '0;
      check_holdover(2, what);
    end

    // holdover after the drift reverses, which the held line length must follow rather than
    // keep the drift learnt before the first loss
    reset_all(0.0);
    reference = 0;
    anchor = 0;
    drift_from = longint'((real'(cycle) - t0) / period);
    drift_per_line = H_TOTAL / 65.0e3;
    admit(0, 0.0);
    wait_state(LOCKED, 6, took);
    check(took >= 0, $sformatf("drift reversal: locked at +1 ppm/ms (took %0d frames)", took));
    drop(0);
    wait_state(HOLDOVER, 1, took);
    check(took >= 0, "drift reversal: HOLDOVER on the first loss");
    turn_from = last_record_line;
    while (line_end_time(0, turn_from) <= real'(cycle)) turn_from++;
    turn_per_line = -2.0 * drift_per_line;
    $display("drift reversal: source at %0.1f ppm when the drift turns at line %0d",
             1.0e6 * (H_TOTAL / (line_end_time(0, turn_from + 1) - line_end_time(0, turn_from)) - 1.0), turn_from);
    wait_frames(2);
    admit(0, 0.0);
    wait_state(LOCKED, 6, took);
    check(took >= 0, $sformatf("drift reversal: locked again at -1 ppm/ms (took %0d frames)", took));
    repeat (20 * H_TOTAL) @(negedge clk);
    check(lock_state == LOCKED, "drift reversal: LOCKED 20 lines on");
    $display("drift reversal: LOCKED again %0d frames after the return, source at %0.1f ppm at the loss", took,
             1.0e6 * (H_TOTAL / (line_end_time(0, last_record_line) - line_end_time(0, last_record_line - 1)) - 1.0));
    drop(0);
    check_holdover(2, "drift reversal");

    // reference handover judged on the first sample captured from B. B is 4 T - 5 clocks
    // earlier, and CRC errors on line 0 of A and lines 1 to 3 of B leave no line on both, so
    // the lag of B stays unmeasured. A goes one clock after its line 1, and the record of line 5
    // on B comes while the detector still holds the last sample of A.
    lock_on_a(0.0, 5, "busy handover: locked on A alone", took);
    wait_frames(1);
    skew[1] = -real'(4 * H_TOTAL - 5);
    wait_source_line(0, 790);
    lost_from[0] = (last_record_line / V_TOTAL + 1) * V_TOTAL;
    lost_to[0]   = lost_from[0];
    lost_from[1] = lost_from[0] + 1;
    lost_to[1]   = lost_from[0] + 3;
    count_before = lag_count;
    admit(1, 0.0);
    do @(posedge clk); while (!(ph_valid && !ph_copy && ph_line == 10'd1));
    a_last = cycle;
    drop(0);
    reference = 1;
    outside_start();
    do @(posedge clk); while (!(ph_valid && ph_copy));
    mark = cycle;
    $display("busy handover: last record of A at %0d, record of B line %0d %0d clocks later",
             a_last, ph_line, mark - a_last);
    check(mark - a_last <= 14, $sformatf("busy handover: B %0d clocks after the last record of A (limit 14)",
                                         mark - a_last));
    handover_checks("busy handover", mark, count_before);

    // move limit at -300 ppm, where the detector bias adds to the move
    foreach (bias_cases[k]) begin
      automatic int earlier = bias_cases[k];
      automatic string what = $sformatf("B %0d clocks earlier at -300 ppm", earlier);
      lock_on_a(-300.0, 6, $sformatf("%s: locked on A", what), took);
      wait_frames(1);
      spread_start();
      wait_frames(1);
      spread_on = 0;
      $display("%s: latency against A %0.1f to %0.1f before B", what, spread_min, spread_max);
      skew[1] = -real'(earlier);
      count_before = lag_count;
      admit(1, 0.0);
      reference = 1;
      mark = cycle;
      while (lag_count == count_before && cycle - mark < 50 * H_TOTAL) @(negedge clk);
      check(lag_count > count_before, $sformatf("%s: lag measured", what));
      first_lag = lag_last;
      changes_before = state_changes;
      outside_start();
      spread_start();
      wait_frames(3);
      spread_on = 0;
      outside_on = 0;
      check(lock_state == LOCKED && outside_count == 0,
            $sformatf("%s: state %0d, %0d lines shown while LOCKED beyond %0d clocks against B, worst %0.1f",
                      what, lock_state, outside_count, TOLERANCE, outside_worst));
      $display("%s: first lag %0d, %0d state changes, latency against B while LOCKED %0.1f to %0.1f, %0d lines beyond tolerance",
               what, first_lag, state_changes - changes_before, spread_min, spread_max, outside_count);
    end

    check(numbering_errors == 0, $sformatf("panel line numbers follow VS (%0d errors)", numbering_errors));
    check(width_errors == 0, $sformatf("every DE run a whole line unless cut by a restart (%0d errors)", width_errors));

    // lines at the old phase after a move of the reference, each copy as the new one
    for (int old = 0; old < 2; old++) begin
      old_phase_move(old, 0);
      old_phase_move(old, 1);
      old_phase_handover(old);
    end

    // lag filter on measurements that alternate around one value
    reset_all(0.0);
    manual = 1;
    foreach (lag_swings[k]) begin
      automatic int swing = lag_swings[k];
      automatic int low, high, first;
      automatic int gaps[$];
      admitted = 2'b00;
      repeat (4) @(negedge clk);
      admitted = 2'b11;
      @(negedge clk);
      // the first measurement is 3 clocks off, so the lines before the last 64 let the filter settle
      for (int n = 0; n < 480; n++) gaps.push_back(LAG_CENTRE + (n % 2 == 1 ? swing : -swing));
      lag_run(gaps, 416, first, low, high);
      check(low == LAG_CENTRE && high == LAG_CENTRE,
            $sformatf("lag filter, B later by %0d and %0d in turn: st_lag_b %0d to %0d over the last 64 lines (want %0d)",
                      LAG_CENTRE - swing, LAG_CENTRE + swing, low, high, LAG_CENTRE));
      $display("lag filter, measurements %0d and %0d in turn: st_lag_b settles at %0d to %0d", LAG_CENTRE - swing,
               LAG_CENTRE + swing, low, high);
    end
    admitted = 2'b00;
    manual = 0;
  endtask

  task automatic second_half();
    // held rate near the nominal rate, then a loss where the first case was worst
    foreach (rate_cases[k])
      held_rate(rate_cases[k].ppm, rate_cases[k].link, rate_cases[k].link_a, rate_cases[k].link_b, -1, rate_worst[k]);
    held_rate(rate_cases[0].ppm, 0, 0.0, 0.0, rate_worst[0], took);

    // a loss in the first line of LOCKED, where the 1.0 and 3.0 ppm cases are worst
    held_rate(1.0, 0, 0.0, 0.0, 0, took);
    held_rate(3.0, 0, 0.0, 0.0, 0, took);

    // holdover from SLEW with steps left
    foreach (slew_losses[k]) slew_loss(slew_losses[k]);

    // sparse frames after HOLDOVER. The bound is one partly sampled frame of the return, one at
    // the gain of SLEW, five at that of LOCKED to settle and one to pass the settling test.
    sparse_return(0.0, 3.0, 8);
    sparse_return(250.0, 3.0, 8);

    // reference swap in one clock: B, its lag never measured, admitted in the clock in which A
    // leaves, 100 lines into the slew after the restart on A or a frame after LOCKED
    begin
      automatic real swap_ppm [6]   = '{0.0, 0.0, 3.0, -3.0, 0.0, -3.0};
      automatic int  swap_lines [6] = '{2, 4, 2, 4, 2, 4};
      for (int k = 0; k < 6; k++) begin
        automatic bit     in_locked = k >= 4;
        automatic int     earlier = swap_lines[k] * H_TOTAL;
        // a frame of slew per H_TOTAL - 128 clocks to move, after the two frames of lock
        automatic int     limit = 3 + (earlier + H_TOTAL - 129) / (H_TOTAL - 128);
        automatic string  what = $sformatf("swap in %s at %0.0f ppm, B %0d T earlier", in_locked ? "LOCKED" : "SLEW",
                                           swap_ppm[k], swap_lines[k]);
        automatic longint swap_clock = 0, stepped_before;
        automatic logic [1:0] admitted_then = '0, admitted_before = '0, state_then = '0;
        automatic logic   video_then = 1'b1;
        if (in_locked) begin
          lock_on_a(swap_ppm[k], 6, $sformatf("%s: locked on A", what), took);
          wait_frames(1);
        end else begin
          reset_all(swap_ppm[k]);
          reference = 0;
          anchor = 0;
          admit(0, 0.0);
          wait_state(SLEW, 2, took);
          check(took >= 0, $sformatf("%s: restart on A", what));
          repeat (100 * H_TOTAL) @(negedge clk);
        end
        skew[1] = -real'(earlier);
        stepped_before = stepped;
        rises.delete();
        rises_on = 1;
        fork
          admit(1, 0.0);
          begin
            @(negedge clk);
            admitted[0] = 1'b0;
            swap_clock = cycle;
            #1;
            admitted_then = admitted;
            admitted_before = dut.admitted_q;
            state_then = lock_state;
            video_then = video_ok;
          end
        join
        reference = 1;
        outside_start();
        check(admitted_before == 2'b01 && admitted_then == 2'b10 && state_then == (in_locked ? LOCKED : SLEW)
              && (!in_locked || !video_then && lock_state == SLEW),
              $sformatf("%s: admitted %b to %b in clock %0d, state %0d, video_ok %0d then, state %0d a clock later",
                        what, admitted_before, admitted_then, swap_clock, state_then, video_then, lock_state));
        wait_state(LOCKED, limit, took);
        check(took >= 0, $sformatf("%s: LOCKED on B within %0d frames (took %0d)", what, limit, took));
        $display("%s: LOCKED %0d frames after the swap, steps of %0d clocks in all, filtered error %0d, latency error %0.1f",
                 what, took, stepped - stepped_before, st_phase_err, error_now);
        if (took >= 0) check_latency(2, TOLERANCE, $sformatf("%s: relocked on B", what));
        rises_on = 0;
        outside_on = 0;
        judge_rises(swap_clock, what);
        check(outside_count == 0, $sformatf("%s: %0d lines shown while LOCKED beyond %0d clocks against B, worst %0.1f",
                                            what, outside_count, TOLERANCE, outside_worst));
      end
    end

    // both sources moved in LOCKED, also so late that line 0 is due less than a line after its
    // record, and one late record on either copy
    foreach (step_cases[k]) reference_step(step_cases[k]);
    foreach (late_step_cases[k])
      late_phase_step(late_step_cases[k].b_skew, late_step_cases[k].dropped, late_step_cases[k].step,
                      late_step_cases[k].ppm, late_step_cases[k].lose_next);
    late_record(1, 300);
    late_record(0, 300);
    late_record(1, 40);
    late_record(1, 1000);
    late_record(0, 1000);
    late_record(0, 1300);

    // lag filter after a first lag one clock above the rest
    reset_all(0.0);
    manual = 1;
    begin
      automatic int low, high, first;
      automatic int gaps[$];
      admitted = 2'b11;
      @(negedge clk);
      for (int n = 0; n < 256; n++) gaps.push_back(n == 0 ? LAG_CENTRE + 1 : LAG_CENTRE);
      lag_run(gaps, 192, first, low, high);
      check(first == LAG_CENTRE + 1 && low == LAG_CENTRE && high == LAG_CENTRE,
            $sformatf("lag filter, first lag %0d, then %0d: st_lag_b %0d after the first, %0d to %0d over the last 64 of 256 lines (want %0d)",
                      LAG_CENTRE + 1, LAG_CENTRE, first, low, high, LAG_CENTRE));
      $display("lag filter, first lag %0d, then %0d: st_lag_b %0d after the first, settles at %0d to %0d",
               LAG_CENTRE + 1, LAG_CENTRE, first, low, high);
    end
    admitted = 2'b00;
    manual = 0;

    // Products in the clock before a line end. After the restart on A we move A earlier, in the
    // vertical blanking, by a line plus the clocks that put the product of every later sample one
    // clock before a line end. The error then lies beyond the gate and the integrator holds, so
    // only the proportional part can trim the phase back, by a clock on every sampled line, and
    // we ask for half of that over a frame.
    begin
      automatic longint product_at;
      automatic int     distance, distance_after, moved;
      automatic real    error_start, error_end;
      reset_all(0.0);
      reference = 0;
      anchor = 0;
      wait_source_line(0, 100);
      admit(0, 0.0);
      wait_state(SLEW, 2, took);
      wait_source_line(0, V_ACTIVE - 8);
      while (!dut.product_valid) @(negedge clk);
      product_at = cycle;
      while (!dut.line_end) @(negedge clk);
      distance = int'(cycle - product_at);
      moved = H_TOTAL + ((1 - distance) % H_TOTAL + H_TOTAL) % H_TOTAL;
      wait_source_line(0, V_ACTIVE + 10);
      skew[0] = -real'(moved);
      do @(posedge clk); while (!ph_valid);
      while (!dut.product_valid) @(negedge clk);
      product_at = cycle;
      while (!dut.line_end) @(negedge clk);
      distance_after = int'(cycle - product_at);
      repeat (20 * H_TOTAL) @(negedge clk);
      error_start = error_now;
      wait_frames(1);
      error_end = error_now;
      check(lock_state == SLEW && distance_after == 1 && error_start - error_end >= V_ACTIVE / 2,
            $sformatf("product before the line end: A moved %0d clocks earlier, product %0d clock before a line end, state %0d, latency error %0.1f to %0.1f in a frame (want a fall of %0d or more)",
                      moved, distance_after, lock_state, error_start, error_end, V_ACTIVE / 2));
      $display("product before the line end: A moved %0d clocks earlier, product %0d clocks before a line end before the move and %0d after, latency error %0.1f to %0.1f, filtered error %0d",
               moved, distance, distance_after, error_start, error_end, st_phase_err);
    end
  endtask

  // The line end is taken a clock ahead of its definition, from how the pixel count runs.
  int line_end_mismatches = 0;
  always @(posedge clk)
    if (!rst && dut.line_end != (dut.stall == 13'd0 && dut.pixel >= dut.pixel_last)) line_end_mismatches++;

  initial begin
    void'($value$plusargs("part=%d", part));
    if (part != 2) first_half();
    if (part != 1) second_half();
    check(line_end_mismatches == 0,
          $sformatf("line end against stall == 0 and pixel >= pixel_last in every clock: %0d mismatches",
                    line_end_mismatches));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10000ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
