// Display timing and frame lock of one display.
//
// We run the panel timing from counters and aim the first pixel of line L at the
// formatter input exactly LATENCY_LINES line periods after line L ended on the
// earlier copy. Every good record gives a phase sample (its arrival minus its
// copy's lag) against the time the display will reach that line, and a PI loop
// turns the samples into a fractional line length that trims each line by at most
// one pixel clock. Large errors are removed in SLEW, and small moves of the reference
// in LOCKED, by lengthening or shortening one blanking line per frame, never by more
// than one line period in total.

module frame_lock #(
  parameter int SEL_DELAY     = 4,
  parameter int RECORD_DELAY  = 0,
  parameter int LATENCY_LINES = 6,
  parameter int H_FRONT       = 24,
  parameter int H_SYNC        = 136,
  parameter int V_FRONT       = 3,
  parameter int V_SYNC        = 6,
  parameter int LOSS_LINES    = 16,
  parameter int LOCK_FRAMES   = 2,
  parameter int LOCK_LINES    = 768,
  parameter int SETTLE        = 2,
  parameter int SETTLE_ERROR  = 4,
  parameter int SLEW_MARGIN   = 128,
  parameter int LOOP_GATE     = 64,    // a power of two
  parameter int FAR_FLOOR     = 8,
  parameter int KP            = 724,
  parameter int KI            = 1000   // a multiple of 8
) (
  input  logic        clk, rst,
  input  logic [10:0] cfg_h_active, cfg_v_active,
  input  logic [11:0] cfg_h_total, cfg_v_total,
  input  logic [7:0]  cfg_lock_window,
  input  logic        ph_valid, ph_copy,
  input  logic [9:0]  ph_line,
  input  logic [15:0] ph_frame,
  input  logic [1:0]  admitted,
  input  logic        admit_event,
  output logic        tm_prep,
  output logic [9:0]  tm_prep_line,
  output logic [15:0] tm_prep_frame,
  output logic        tm_de, tm_hs, tm_vs,
  output logic [15:0] tm_frame,
  output logic [10:0] tm_line,
  output logic [11:0] tm_pixel,
  output logic [1:0]  lock_state,
  output logic        video_ok,
  output logic signed [15:0] st_phase_err,
  output logic signed [15:0] st_lag_b,
  output logic        lag_sample_valid,
  output logic signed [15:0] lag_sample,
  output logic        ev_valid,
  output logic [3:0]  ev_type,
  output logic [9:0]  ev_aux,
  output logic [31:0] ev_payload,
  input  logic        ev_ready
);

  localparam logic [1:0] ACQUIRE  = 2'd0;
  localparam logic [1:0] SLEW     = 2'd1;
  localparam logic [1:0] LOCKED   = 2'd2;
  localparam logic [1:0] HOLDOVER = 2'd3;

  localparam logic [3:0] EV_LOCK_STATE = 4'd8;

  localparam int ONE = 1 << 16;                    // one pixel clock per line, loop units
  localparam logic signed [20:0] E_MAX = 21'sh0FFFFF;

  // admission tracking (the rising edge of admitted names the copy, admit_event adds nothing)
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_admit_event;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_admit_event = admit_event;

  logic [1:0] state;
  logic       ever_locked;
  logic       relearn;              // first lag after an admission, may move the reference

  // geometry
  logic [12:0] h_total, h_active, v_total, v_active;
  assign h_total  = {1'b0, cfg_h_total};
  assign h_active = {2'b0, cfg_h_active};
  assign v_total  = {1'b0, cfg_v_total};
  assign v_active = {2'b0, cfg_v_active};

  // ---------------------------------------------------------------------------
  // timing counters

  logic [12:0] pixel;
  logic [10:0] line;
  logic [15:0] frame;
  logic [12:0] pixel_last;          // h_total - 1 + trim of this line
  logic [12:0] stall;               // clocks still to hold pixel at 0
  logic        skip;                // leave out the line after the adjust line
  logic signed [13:0] pending;      // frame length change not yet seen in the counters

  // The line end is taken a clock ahead, where the next pixel meets pixel_last, because it starts
  // the slew step and the sample gating. Every line starts below pixel_last (at pixel 0, at the
  // restart pixel, or at most at H_ACTIVE after a shortened line end, while the geometry keeps
  // H_ACTIVE well below H_TOTAL - 2) and counts up to it. The testbenches check it against
  // stall == 0 && pixel >= pixel_last in every clock.
  logic line_end, frame_end, adjust_point, adjust_line;
  assign frame_end    = line_end && {2'b0, line} >= v_total - 13'd1;
  assign adjust_point = line_end && {2'b0, line} == v_active - 13'd1;
  assign adjust_line  = {2'b0, line} == v_active;

  // slew step for the coming frame, from the offset still to remove
  logic signed [20:0] offset;
  logic signed [13:0] step;
  logic signed [20:0] step_limit;
  logic               step_enable, reseed;
  assign step_limit = 21'(h_total) - 21'(SLEW_MARGIN);

  // two register stages, so a step is taken only once the offset has held for two clocks
  logic [12:0] shorten, skip_stall;
  logic        shorten_in_place;
  logic [1:0]  offset_moved;

  always_ff @(posedge clk) begin
    if (offset > step_limit)       step <= -14'(step_limit);
    else if (offset < -step_limit) step <= 14'(step_limit);
    else                           step <= -14'(offset);
    shorten          <= 13'(-step);
    shorten_in_place <= step < 0 && 13'(-step) <= h_active;
    skip_stall       <= h_total + 13'(step);
  end

  // A step waits a frame if a new reference arrives in its clock, so the two share one adder.
  logic take_step;
  logic p_beyond;                   // free proportional part beyond the slew limit, see the loop
  assign take_step = adjust_point && step_enable && offset_moved == 2'b00 && !relearn && !p_beyond;

  // restart straight at the right phase, only from ACQUIRE
  logic        restart;
  logic [10:0] restart_line;
  logic [15:0] restart_frame;
  logic        restart_wraps;
  assign restart_wraps = {3'b0, ph_line} < 13'(LATENCY_LINES);
  always_comb begin
    if (!restart_wraps) begin
      restart_line  = 11'({3'b0, ph_line} - 13'(LATENCY_LINES));
      restart_frame = ph_frame;
    end else begin
      restart_line  = 11'({3'b0, ph_line} + v_total - 13'(LATENCY_LINES));
      restart_frame = ph_frame - 16'd1;
    end
  end

  // line rate from the loop
  logic signed [17:0] rate;         // pixel clocks per line, 16 fraction bits
  logic signed [17:0] rate_accum;
  logic signed [18:0] rate_sum;
  assign rate_sum = 19'(rate_accum) + 19'(rate);

  // A restart cuts the frame short. Until the next line 0 we show no active line, and if the
  // jump lands in the last lines of a frame, past or near VS, we hold VS high until then. The
  // panel then counts the lines of the new frame from 0.
  logic resync, vs_owed;

  // Trim of the current line plus the fraction still owed, in eighths of a pixel clock. The
  // counters show only whole clocks, so without this part the detector would see the panel's
  // phase in steps of a clock, and with a source at a whole line period the integrator would
  // hunt between two steps and never hold the rate.
  logic signed [5:0] phase_frac;

  // Reset starts on a blank line of one clock beyond the frame, so that line 0 is a whole line.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      line_end   <= 1'b1;
      pixel      <= '0;
      line       <= '1;
      frame      <= '1;
      pixel_last <= '0;
      stall      <= '0;
      skip       <= 1'b0;
      pending    <= '0;
      rate_accum <= '0;
      phase_frac <= '0;
      resync     <= 1'b0;
      vs_owed    <= 1'b0;
    end else if (restart) begin
      line_end   <= 1'b0;
      pixel      <= 13'(2 + SEL_DELAY + RECORD_DELAY);
      line       <= restart_line;
      frame      <= restart_frame;
      pixel_last <= h_total - 13'd1;
      stall      <= '0;
      skip       <= 1'b0;
      pending    <= '0;
      rate_accum <= '0;
      phase_frac <= '0;
      resync     <= 1'b1;
      vs_owed    <= restart_wraps;
    end else if (stall != 13'd0) begin
      line_end <= 1'b0;
      stall   <= stall - 13'd1;
      pending <= pending - 14'sd1;
    end else if (line_end) begin
      line_end <= 1'b0;

      // trim of the next line
      phase_frac <= 6'(rate_sum >>> 13);
      if (rate_sum >= 19'sd65536) begin
        pixel_last <= h_total;
        rate_accum <= 18'(rate_sum - 19'sd65536);
      end else if (rate_sum <= -19'sd65536) begin
        pixel_last <= h_total - 13'd2;
        rate_accum <= 18'(rate_sum + 19'sd65536);
      end else begin
        pixel_last <= h_total - 13'd1;
        rate_accum <= 18'(rate_sum);
      end

      pixel <= '0;
      if (frame_end) begin
        line    <= '0;
        frame   <= frame + 16'd1;
        resync  <= 1'b0;
        vs_owed <= 1'b0;
      end else if (adjust_line && skip) begin
        line <= line + 11'd2;
      end else begin
        line <= line + 11'd1;
      end

      if (adjust_line) begin
        skip    <= 1'b0;
        pending <= '0;
      end

      // slew step on the first blanking line
      if (take_step) begin
        if (step >= 0) begin
          stall   <= 13'(step);
          pending <= step;
        end else if (shorten_in_place) begin
          pixel   <= shorten;
        end else begin
          stall   <= skip_stall;
          skip    <= 1'b1;
          pending <= step;
        end
      end
    end else begin
      line_end <= pixel + 13'd1 == pixel_last;
      pixel    <= pixel + 13'd1;
    end

  // panel outputs, one clock after the counters
  logic [12:0] line_wide;
  assign line_wide = {2'b0, line};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tm_de         <= 1'b0;
      tm_hs         <= 1'b0;
      tm_vs         <= 1'b0;
      tm_prep       <= 1'b0;
      tm_prep_line  <= '0;
      tm_prep_frame <= '0;
      tm_frame      <= '0;
      tm_line       <= '0;
      tm_pixel      <= '0;
    end else begin
      tm_de   <= line_wide < v_active && pixel < h_active && stall == 13'd0 && !resync;
      tm_hs   <= pixel >= h_active + 13'(H_FRONT) && pixel < h_active + 13'(H_FRONT + H_SYNC);
      tm_vs   <= line_wide >= v_active + 13'(V_FRONT) && line_wide < v_active + 13'(V_FRONT + V_SYNC)
                 || vs_owed;
      tm_prep <= stall == 13'd0 && pixel == h_active
                 && (line_wide + 13'd1 < v_active && !resync || line_wide == v_total - 13'd1);
      if (line_wide == v_total - 13'd1) begin
        tm_prep_line  <= '0;
        tm_prep_frame <= frame + 16'd1;
      end else begin
        tm_prep_line  <= 10'(line + 11'd1);
        tm_prep_frame <= frame;
      end
      tm_frame <= frame;
      tm_line  <= line;
      tm_pixel <= pixel[11:0];
    end

  // ---------------------------------------------------------------------------
  // lag of each copy behind the reference copy

  // Arrival times carry one bit more than a sample, and an entry is dropped at the second wrap of
  // the low 16 bits after it was written. No entry lives 2^17 clocks, so the gap never wraps and
  // a lag beyond the sample range saturates.
  logic [16:0] now;
  logic        sweep;
  always_ff @(posedge clk or posedge rst)
    if (rst) now <= '0;
    else     now <= now + 17'd1;
  assign sweep = now[15:0] == '1;

  // first arrival of each recent line: {copy, frame[3:0], line, time}
  logic [31:0] first_arrival [0:7];
  logic [7:0]  first_valid, first_aged;
  logic [31:0] entry;
  logic [2:0]  slot;
  logic        match;
  assign slot  = ph_line[2:0];
  assign entry = first_arrival[slot];
  assign match = first_valid[slot] && entry[31] != ph_copy
                 && entry[30:27] == ph_frame[3:0] && entry[26:17] == ph_line;

  always_ff @(posedge clk)
    if (ph_valid && !match) first_arrival[slot] <= {ph_copy, ph_frame[3:0], ph_line, now};

  // time since the other copy brought the same line
  logic [16:0] age;
  assign age = now - entry[16:0];

  logic               measured;
  logic signed [15:0] measurement;
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      first_valid      <= '0;
      first_aged       <= '0;
      lag_sample_valid <= 1'b0;
      lag_sample       <= '0;
    end else begin
      lag_sample_valid <= ph_valid && match;
      // arrival on B minus arrival on A
      if (ph_copy) lag_sample <= age > 17'd32767 ? 16'sh7FFF : 16'(age);
      else         lag_sample <= age > 17'd32768 ? 16'sh8000 : -16'(age);

      if (sweep) begin
        first_valid <= first_valid & ~first_aged;
        first_aged  <= first_valid & ~first_aged;
      end
      if (admitted == 2'b00) begin
        first_valid <= '0;
      end else if (ph_valid) begin
        first_valid[slot] <= !match;
        first_aged[slot]  <= 1'b0;
      end
    end

  assign measured    = lag_sample_valid && admitted == 2'b11;
  assign measurement = lag_sample;

  logic [1:0]  admitted_q, joined;
  logic [1:0]  lag_known, lag_known_next;
  logic        reference;           // 0 = A, 1 = B
  logic        reference_first;     // the next usable record names the reference
  logic        lag_fresh;           // lag_diff holds a value learnt since the last admission
  logic signed [15:0] lag_diff;     // B minus A, filtered and rounded
  logic signed [2:0]  lag_frac;     // the filter in eighths less lag_diff
  logic signed [18:0] lag_eighths;  // the filter rounded to eighths, lag_diff * 8 + lag_frac
  logic signed [24:0] lag_fine;     // the filter, 9 fraction bits
  logic signed [24:0] lag_fine_288, lag_fine_32;  // the filter plus 288 and plus 32
  // Adding 32 leaves the low 5 bits of the filter and adding 256 more the low 8, so those
  // bits are taken from the register below rather than kept twice.
  logic signed [24:8] lag_fine_288_high;
  logic signed [24:5] lag_fine_32_high;
  logic signed [24:0] lag_fine_288_sum, lag_fine_32_sum;
  assign lag_fine_32  = {lag_fine_32_high, lag_fine[4:0]};
  assign lag_fine_288 = {lag_fine_288_high, lag_fine_32[7:0]};
  assign joined = admitted & ~admitted_q;

  // Each measurement moves the filter by an eighth of the difference, and the step is rounded
  // half away from zero in units of 1/512 clock, so the filter settles on the mean of its
  // measurements. A whole-clock filter with a shift rounds towards minus infinity and settles
  // near the lowest of them.
  logic signed [25:0] lag_error;
  logic signed [24:0] lag_fine_next;
  logic signed [22:0] lag_step;
  logic signed [18:0] lag_sum;
  logic signed [15:0] lag_input;
  assign lag_error     = (26'(lag_input) <<< 9) - 26'(lag_fine);
  assign lag_step      = 23'((lag_error + (lag_error[25] ? 26'sd3 : 26'sd4)) >>> 3);
  assign lag_fine_next = lag_fine + 25'(lag_step);
  // Eighths rounded, plus half a clock for rounding lag_diff. The two offsets are kept in
  // registers of their own beside the filter, which takes an adder off the filter's clock.
  logic signed [18:0] lag_eighths_next;
  assign lag_fine_288_sum  = lag_fine_288 + 25'(lag_step);
  assign lag_fine_32_sum   = lag_fine_32 + 25'(lag_step);
  assign lag_sum           = 19'(lag_fine_288_sum >>> 6);
  assign lag_eighths_next  = 19'(lag_fine_32_sum >>> 6);
  assign relearn  = measured && !lag_fresh && joined == 2'b00;

  // In LOCKED the filter takes a measurement more than 32 clocks from it as 32 clocks from it,
  // a clock after the measurement. One late record would otherwise shift the next samples of
  // the later copy by an eighth of its lateness, beyond the far limit for a record of about 100
  // clocks or more. SLEW takes every measurement in full, because after a late first lag the
  // bound would feed the loop a ramp of 4 clocks per line for tens of lines, which the
  // integrator takes for a rate. The bound has its own clock because the filter's has no room.
  logic signed [11:0] lag_gap;      // measurement less lag_diff, in units of 32 clocks
  logic               lag_update;
  assign lag_gap = 12'((17'(measurement) - 17'(lag_diff)) >>> 5);

  always_ff @(posedge clk)
    if (state != LOCKED || lag_gap == '0 || lag_gap == '1) lag_input <= measurement;
    else if (!lag_gap[11])                                  lag_input <= {lag_diff[15:5] + 11'd1, lag_diff[4:0]};
    else                                                    lag_input <= {lag_diff[15:5] - 11'd1, lag_diff[4:0]};

  // The first lag after an admission can move the reference, which shifts every later phase
  // sample by the new lag of the copy that set the phase so far. We move the offset and the
  // filter by that amount in the same clock rather than wait for a sample.
  // Taken as B minus A, the new lag of that copy is the measurement if it names it the later
  // one and zero otherwise, and its old lag is zero if it was the reference and lag_diff if not.
  // One subtractor takes new minus old for copy B and old minus new for copy A, which keeps
  // this path short, because the shift still passes the filter and the lock decision.
  // The offset moves by the shift in whole clocks and the filter by the shift in eighths, since
  // the samples of the later copy carried its lag in eighths.
  logic               known_copy, known_later;
  logic signed [16:0] new_lag, old_lag, shift_to, shift_from, relearn_shift;
  logic signed [19:0] old_lag_fine, shift_fine;
  assign known_copy   = lag_known == 2'b10;
  assign known_later  = known_copy ? !measurement[15] : measurement[15];
  assign new_lag      = known_later ? 17'(measurement) : '0;
  assign old_lag      = reference_first || known_copy == reference ? '0 : 17'(lag_diff);
  assign old_lag_fine = reference_first || known_copy == reference ? '0 : 20'(lag_eighths);
  always_comb
    if ((lag_known & admitted) == 2'b00) begin
      shift_to   = '0;
      shift_from = '0;
      shift_fine = '0;
    end else if (known_copy) begin
      shift_to   = new_lag;
      shift_from = old_lag;
      shift_fine = (20'(new_lag) <<< 3) - old_lag_fine;
    end else begin
      shift_to   = old_lag;
      shift_from = new_lag;
      shift_fine = old_lag_fine - (20'(new_lag) <<< 3);
    end
  assign relearn_shift = shift_to - shift_from;

  logic usable;
  assign usable = ph_valid && admitted[ph_copy] && (lag_known[ph_copy] || reference_first);

  // copies with a measured lag; the move judgement reads the next value too
  always_comb begin
    lag_known_next = lag_known & admitted;
    if (admitted == 2'b00) begin
      lag_known_next = '0;
    end else if (joined != 2'b00) begin
      if (joined == 2'b11)                                lag_known_next = '0;
      else if ((lag_known & admitted & ~joined) != 2'b00) lag_known_next = lag_known & admitted & ~joined;
      else if (admitted_q != 2'b00)                       lag_known_next = '0;
      else                                                lag_known_next = joined;
    end else begin
      if (usable && reference_first) lag_known_next[ph_copy] = 1'b1;
      if (relearn)                   lag_known_next = 2'b11;
    end
  end

  // the reference has left and no admitted copy has a measured lag, see the lock states
  logic orphaned, orphan_start;
  assign orphaned     = admitted != 2'b00 && (lag_known & admitted & ~joined) == 2'b00;
  assign orphan_start = orphaned && !reference_first && (state == SLEW || state == LOCKED);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      admitted_q      <= '0;
      lag_known       <= '0;
      reference       <= 1'b0;
      reference_first <= 1'b0;
      lag_fresh       <= 1'b0;
      lag_update      <= 1'b0;
      lag_diff        <= '0;
      lag_frac        <= '0;
      lag_eighths     <= '0;
      lag_fine        <= '0;
      lag_fine_288_high <= 17'sd1;
      lag_fine_32_high  <= 20'sd1;
    end else begin
      admitted_q <= admitted;
      lag_known  <= lag_known_next;
      lag_update <= measured && lag_fresh && joined == 2'b00;
      if (admitted == 2'b00) begin
        reference_first <= 1'b0;
        lag_fresh       <= 1'b0;
      end else if (joined != 2'b00) begin
        lag_fresh <= 1'b0;
        if (joined == 2'b11) begin
          reference_first <= 1'b1;
        end else if ((lag_known & admitted & ~joined) == 2'b00) begin
          // with a copy admitted before, the known copies left as this one came, as for a
          // reference that leaves
          if (admitted_q == 2'b00) reference <= joined[1];
          reference_first <= admitted_q != 2'b00;
        end
      end else begin
        // the reference left before the other copy's lag was learnt
        if ((lag_known & admitted) == 2'b00) reference_first <= 1'b1;
        if (usable && reference_first) begin
          reference          <= ph_copy;
          reference_first    <= 1'b0;
        end
        // the earliest admitted copy becomes the reference
        if (relearn) begin
          lag_diff        <= measurement;
          lag_frac        <= '0;
          lag_eighths     <= 19'(measurement) <<< 3;
          lag_fine        <= 25'(measurement) <<< 9;
          lag_fine_288_high <= {measurement, 1'b1};
          lag_fine_32_high  <= {measurement, 4'b0001};
          lag_fresh       <= 1'b1;
          reference       <= measurement < 0;
          reference_first <= 1'b0;
        end else if (lag_update) begin
          lag_fine <= lag_fine_next;
          lag_fine_288_high <= lag_fine_288_sum[24:8];
          lag_fine_32_high  <= lag_fine_32_sum[24:5];
          lag_diff <= 16'(lag_sum >>> 3);
          lag_frac <= 3'(lag_sum[2:0] - 3'd4);
          lag_eighths <= lag_eighths_next;
        end
      end
    end

  logic signed [15:0] lag_of_copy;
  logic signed [3:0]  lag_frac_of_copy;
  always_comb
    if (reference_first || ph_copy == reference) begin
      lag_of_copy      = '0;
      lag_frac_of_copy = '0;
    end else if (ph_copy) begin
      lag_of_copy      = lag_diff;
      lag_frac_of_copy = 4'(lag_frac);
    end else begin
      lag_of_copy      = -lag_diff;
      lag_frac_of_copy = -4'(lag_frac);
    end

  // ---------------------------------------------------------------------------
  // phase detector: error = when the display will show the line minus when it should

  logic        busy, discard;
  logic [3:0]  bit_count;
  logic signed [27:0] product, multiplicand;
  logic        multiplier_bit;                  // the bit of H_TOTAL that this step adds
  logic signed [19:0] constant_part;
  logic        saturate, saturate_low;
  logic        error_valid;
  logic signed [20:0] error;
  logic signed [5:0]  frac_captured;               // phase_frac at the capture, eighths
  logic               copy_captured;
  logic signed [3:0]  lag_frac_captured;           // the lag's fraction at the capture
  logic signed [24:0] constant_fine, error_fine;    // in eighths, with the owed part

  // The frame term joins in the last adder, because the frame distance comes off a subtractor
  // and two compares in the same clock.
  logic [15:0] frame_distance;
  logic signed [14:0] line_distance, line_base;
  logic signed [14:0] frame_lines;
  assign frame_distance = ph_frame - frame;
  assign line_base      = 15'({3'b0, ph_line}) - 15'({2'b0, line}) - 15'(LATENCY_LINES);
  always_comb begin
    if (frame_distance == 16'd1)           frame_lines = 15'(v_total);
    else if (frame_distance == 16'hFFFF)   frame_lines = -15'(v_total);
    else                                   frame_lines = '0;
    line_distance = line_base + frame_lines;
  end

  logic signed [27:0] total;

  // The step at bit_count n adds the multiplicand for bit 12 - n of H_TOTAL, read from the
  // configuration, which holds still while the display runs. A host write of H_TOTAL during the
  // twelve steps of a sample changes only that sample, as it changes the geometry anyway.
  always_comb begin
    multiplier_bit = 1'b0;
    for (int b = 0; b < 12; b++) if (bit_count == 4'(12 - b)) multiplier_bit = cfg_h_total[b];
  end
  assign total = product + 28'(constant_part);

  // Display lines until the sampled line is due, in four bits, taken from the line distance
  // in the first clock of the multiplication. The counts move down a clock after the counters
  // move on by one line, or by two at a skipped line, which keeps them off the line end. A
  // count reaches zero in the clock in which its line's DE rises.
  logic [1:0] line_step, step_q;
  logic [3:0] due_captured;
  logic       due_near;             // the line distance lies within -8 to 7
  assign line_step = restart || !line_end ? 2'd0
                     : adjust_line && skip && !frame_end ? 2'd2 : 2'd1;

  // In LOCKED a record of the reference takes the detector from a sample of the other copy, so
  // that copies a whole number of lines apart less a few clocks still give reference samples,
  // which the far samples of the other copy are judged against.
  logic capture, preempt;
  assign preempt = busy && state == LOCKED && !reference_first && ph_copy == reference
                   && copy_captured != reference;
  assign capture = usable && (!busy || preempt) && (state == SLEW || state == LOCKED);

  // marks the first capture from a reference taken over without a lag, see the lock states
  logic unmeasured, judge;
  always_ff @(posedge clk or posedge rst)
    if (rst)          judge <= 1'b0;
    else if (capture) judge <= unmeasured || reference_first;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy          <= 1'b0;
      discard       <= 1'b0;
      bit_count     <= '0;
      product       <= '0;
      multiplicand  <= '0;
      constant_part <= '0;
      saturate      <= 1'b0;
      saturate_low  <= 1'b0;
      error_valid   <= 1'b0;
      error         <= '0;
      frac_captured <= '0;
      lag_frac_captured <= '0;
      copy_captured <= 1'b0;
      due_captured  <= '0;
      due_near      <= 1'b0;
      constant_fine <= '0;
      error_fine    <= '0;
    end else begin
      error_valid  <= 1'b0;
      if (busy && bit_count == 4'd12) begin
        due_captured <= multiplicand[3:0] + 4'(LATENCY_LINES) - 4'(step_q);
        due_near     <= multiplicand[14:3] == '0 || multiplicand[14:3] == '1;
      end else
        due_captured <= due_captured - 4'(step_q);
      if (capture) begin
        busy          <= 1'b1;
        discard       <= take_step || relearn || orphan_start;
        bit_count     <= 4'd12;
        product       <= '0;
        multiplicand  <= 28'(line_distance);
        constant_part <= 20'(pending) - 20'({1'b0, pixel}) + 20'(1 + SEL_DELAY + RECORD_DELAY) + 20'(lag_of_copy);
        saturate      <= frame_distance != 16'd0 && frame_distance != 16'd1 && frame_distance != 16'hFFFF;
        saturate_low  <= frame_distance[15];
        frac_captured <= phase_frac;
        lag_frac_captured <= lag_frac_of_copy;
        copy_captured <= ph_copy;
      end else if (busy) begin
        if (take_step || restart || relearn || orphan_start) discard <= 1'b1;
        // the owed part joins the constant while the multiplier runs, so the result needs
        // one adder as before
        constant_fine <= (25'(constant_part) <<< 3) + 25'(frac_captured) + 25'(lag_frac_captured);
        if (bit_count != 4'd0) begin
          if (multiplier_bit) product <= product + multiplicand;
          multiplicand <= multiplicand <<< 1;
          bit_count    <= bit_count - 4'd1;
        end else begin
          busy        <= 1'b0;
          error_valid <= !(discard || take_step || restart || relearn || orphan_start);
          if (saturate) begin
            error      <= saturate_low ? -E_MAX : E_MAX;
            error_fine <= saturate_low ? -(25'(E_MAX) <<< 3) : 25'(E_MAX) <<< 3;
          end else if (total[27:20] != {8{total[27]}}) begin
            error      <= total[27] ? -E_MAX : E_MAX;
            error_fine <= total[27] ? -(25'(E_MAX) <<< 3) : 25'(E_MAX) <<< 3;
          end else begin
            error      <= 21'(total);
            // wraps to the same 25 bits as the whole-clock total does to 21
            error_fine <= 25'(product <<< 3) + constant_fine;
          end
        end
      end
    end

  // ---------------------------------------------------------------------------
  // loop filter
  // The loop and the filter take the error in eighths of a pixel clock, the whole clocks of the
  // detector plus the owed fraction of the panel's phase.

  logic signed [20:0] filtered;     // error seen by the lock decisions
  logic signed [23:0] filtered_fine; // the same in eighths of a pixel clock
  logic signed [24:0] loop_error;
  logic signed [24:0] filter_error;
  logic signed [17:0] loop_in, filter_in;
  logic               gate_ok;
  localparam logic signed [24:0] GATE = 25'(LOOP_GATE * 8);    // loop and filter, in eighths
  localparam int GATE_BIT = $clog2(LOOP_GATE * 8);

  // Beyond the gate, from the bits above it rather than by two compares, because the loop
  // error comes off a subtractor in the same clock. The gate is a power of two.
  function automatic logic [1:0] beyond_gate(logic signed [24:0] value);
    beyond_gate[1] = !value[24] && (|value[23:GATE_BIT + 1] || value[GATE_BIT] && |value[GATE_BIT - 1:0]);
    beyond_gate[0] = value[24] && !(&value[23:GATE_BIT]);
  endfunction

  logic [1:0] loop_beyond, filter_beyond;
  assign loop_beyond   = beyond_gate(loop_error);
  assign filter_beyond = beyond_gate(filter_error);
  assign loop_error   = error_fine - (25'(offset) <<< 3);
  assign filter_error = error_fine - 25'(filtered_fine);
  assign gate_ok      = loop_beyond == 2'b00;

  always_comb begin
    if (loop_beyond[1])      loop_in = 18'(GATE);
    else if (loop_beyond[0]) loop_in = -18'(GATE);
    else                     loop_in = 18'(loop_error);
    if (filter_beyond[1])      filter_in = 18'(GATE);
    else if (filter_beyond[0]) filter_in = -18'(GATE);
    else                       filter_in = 18'(filter_error);
  end

  // one register stage between the detector and the loop
  logic               sample_ready, sample_gate_ok;
  logic signed [17:0] sample_loop_in, sample_filter_in;
  logic               sample_judge, sample_copy, sample_far, sample_too_late;

  always_ff @(posedge clk or posedge rst)
    if (rst) sample_ready <= 1'b0;
    else     sample_ready <= error_valid && !take_step && !restart && !relearn && !orphan_start;

  always_ff @(posedge clk) begin
    sample_loop_in   <= loop_in;
    sample_filter_in <= filter_in;
    sample_gate_ok   <= gate_ok;
    sample_judge     <= judge;
    sample_copy      <= copy_captured;
  end

  // the two multipliers
  logic signed [17:0] mult_in;
  // the gate keeps both products well inside their used bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] p_product, i_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               mult_valid, mult_gate_ok, product_valid, product_gate_ok;
  localparam logic signed [17:0] KP_WORD = 18'(KP);
  // the loop input is in eighths, so KI is taken as KI / 8 and the proportional product
  // shifted by three
  localparam logic signed [17:0] KI_WORD = 18'(KI / 8);

  always_ff @(posedge clk) begin
    mult_in   <= sample_loop_in;
    p_product <= mult_in * KP_WORD;
    i_product <= mult_in * KI_WORD;
  end

  logic signed [20:0] proportional; // applied to the next line only
  logic signed [24:0] integral;     // 24 fraction bits
  logic signed [25:0] integral_sum;
  logic signed [21:0] rate_raw;
  logic signed [20:0] p_limited;

  // SLEW runs at twice the proportional and four times the integral gain, with the same
  // damping, so that the integrator learns a source rate of 300 ppm in about a hundred lines
  // instead of several hundred. LOCKED goes back to the quieter gains with the rate learnt.
  // After a frame in which the loop took no sample on more than half the active lines, SLEW runs
  // at the integral gain of LOCKED for the next frame. The fast integrator, fed by a short run of
  // samples, learns a rate that it then carries across the long run without them, and with a
  // quarter of the lines sampled it overshot by several pixel clocks each frame and never settled.
  logic        sparse;
  logic signed [25:0] i_term;
  logic signed [20:0] p_term;
  assign i_term       = state == SLEW && !sparse ? 26'(i_product) <<< 2 : 26'(i_product);
  assign p_term       = state == SLEW ? 21'(p_product >>> 2) : 21'(p_product >>> 3);
  assign integral_sum = 26'(integral) + i_term;

  // While a slew step remains the proportional part is limited to a sixteenth of a pixel clock
  // per line, which the step margin covers. With nothing left to slew it runs free, or it would
  // hold the error away from zero until the integrator caught up. A step then waits for the next
  // frame if the free part went beyond the limit since the last step point, so that no frame
  // carries both.
  logic p_over;
  assign p_over = proportional[20:12] != {9{proportional[20]}};

  always_comb begin
    if (state == SLEW && offset != 21'sd0 && p_over)
      p_limited = proportional[20] ? -21'sd4096 : 21'sd4095;
    else
      p_limited = proportional;
    case (state)
      SLEW, LOCKED: rate_raw = -(22'(p_limited) + 22'(integral >>> 8));
      HOLDOVER:     rate_raw = -22'(integral >>> 8);
      default:      rate_raw = '0;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)                                     rate <= '0;
    else if (rate_raw[21:16] != {6{rate_raw[21]}}) rate <= rate_raw[21] ? -18'(ONE) : 18'(ONE - 1);
    else                                         rate <= 18'(rate_raw);

  // ---------------------------------------------------------------------------
  // lock states

  logic [4:0]  lines_out;
  logic [1:0]  frames_in;
  logic        frame_good, frame_seen;
  logic        in_window;
  logic [1:0]  next_state;
  logic        sample_used;
  // A new reference may move the phase by at most half the window less the settling bound
  // and stay LOCKED, which keeps the detector's rate bias of a few pixel clocks inside the
  // latency tolerance of half the window.
  logic signed [9:0] window, move_limit, filtered_low;
  assign window        = 10'($signed({1'b0, cfg_lock_window}));
  assign move_limit    = cfg_lock_window[7:1] > 7'(SETTLE_ERROR) ? 10'(cfg_lock_window[7:1]) - 10'(SETTLE_ERROR) : '0;
  assign filtered_low  = filtered[9:0];
  assign in_window     = filtered[20:9] == {12{filtered[20]}}
                         && filtered_low <= window && filtered_low >= -window;
  assign step_enable = (state == SLEW || state == LOCKED) && !reseed && offset != 21'sd0;

  // far samples, and samples later than any record of the profile
  // Both frames of a line end within its line period, and with the six idles between them they
  // take at least 48 + 1.5 H_ACTIVE link clocks, 29.4 + 0.918 H_ACTIVE pixel clocks, so no record
  // comes later than H_TOTAL less that after its place in the line timing. A sample measures a
  // record's lateness with the loop's phase error, about 6 pixel clocks at 300 ppm, and the spread
  // of the record path, -1 to +2, so the bound lies at least 8 beyond that figure: it is H_TOTAL
  // less two table entries, one for H_ACTIVE / 128 and one for the eighths of H_ACTIVE below
  // 128, which together hold H_ACTIVE less its share of the bound. It lies 8.0 to 9.7 pixel
  // clocks beyond the profile's figure at every allowed geometry, 176 at H_ACTIVE 64 and
  // H_TOTAL 256. The limit is that bound negated, always in -4095 to -1, so its sign bit is not
  // kept. The far limit is under 128 and the bound under 4096, so each compare takes the low bits
  // of an error whose upper bits only extend the sign.
  logic [6:0]         far_limit;
  logic [9:0]         late_high;
  logic [6:0]         late_low;
  logic [11:0]        late_limit;
  logic signed [7:0]  error_low;
  logic               error_small, error_negative_mid;
  assign error_low          = error[7:0];
  assign error_small        = error[20:7] == '0 || error[20:7] == '1;
  assign error_negative_mid = error[20:12] == '1;

  // late-bound tables, generated by scripts/late_bound.py: begin
  always_comb
    case (cfg_h_active[10:7])
      4'd0: late_high = 10'd20;
      4'd1: late_high = 10'd137;
      4'd2: late_high = 10'd254;
      4'd3: late_high = 10'd372;
      4'd4: late_high = 10'd489;
      4'd5: late_high = 10'd607;
      4'd6: late_high = 10'd724;
      4'd7: late_high = 10'd842;
      4'd8: late_high = 10'd960;
      4'd9: late_high = 10'd1023;
      4'd10: late_high = 10'd1023;
      4'd11: late_high = 10'd1023;
      4'd12: late_high = 10'd1023;
      4'd13: late_high = 10'd1023;
      4'd14: late_high = 10'd1023;
      4'd15: late_high = 10'd1023;
      default: late_high = '0;
    endcase
  always_comb
    case (cfg_h_active[6:3])
      4'd0: late_low = 7'd1;
      4'd1: late_low = 7'd8;
      4'd2: late_low = 7'd16;
      4'd3: late_low = 7'd23;
      4'd4: late_low = 7'd30;
      4'd5: late_low = 7'd38;
      4'd6: late_low = 7'd45;
      4'd7: late_low = 7'd52;
      4'd8: late_low = 7'd60;
      4'd9: late_low = 7'd67;
      4'd10: late_low = 7'd74;
      4'd11: late_low = 7'd82;
      4'd12: late_low = 7'd89;
      4'd13: late_low = 7'd96;
      4'd14: late_low = 7'd104;
      4'd15: late_low = 7'd111;
      default: late_low = '0;
    endcase
  // late-bound tables, generated by scripts/late_bound.py: end

  always_ff @(posedge clk) begin
    far_limit       <= 7'(move_limit > 10'(FAR_FLOOR) ? move_limit : 10'(FAR_FLOOR));
    late_limit      <= 12'(13'(late_high) + 13'(late_low) - h_total);
    sample_far      <= !error_small || error_low > $signed({1'b0, far_limit})
                       || error_low < -$signed({1'b0, far_limit});
    sample_too_late <= error_negative_mid ? $signed(error[12:0]) < $signed({1'b1, late_limit}) : error[20];
  end

  // A far sample in LOCKED is kept from the loop. The panel follows the reference, so a far
  // sample of the other copy while the reference's last sample was near says only that the
  // other copy moved, and it is kept from the filter as well while the lag follows. Every other
  // far sample counts, and a second one in a row from one copy ends LOCKED. One late record
  // within the line period is allowed by the ADVB profile and must not cost the display its
  // lock, while a moved reference gives far samples on every line.
  //
  // A far sample also holds its own line and the two after it, but not the lines before it,
  // which arrived before any move. A held line is refused once it is due only when the move is
  // confirmed by then, by the sample itself lying beyond the bound or by a far sample of either
  // copy of the same or a later line, and a near sample of the same line or a later one ends the
  // hold. Without anything that tells a move from a late record, the line is shown. A far sample
  // of the other copy whose line lies more than one past the reference's last near line, because
  // records of the reference are missing, holds and confirms but does not count, since the
  // reference's next record still comes before the line is due. The reference's last near line
  // is forgotten three lines after it was due, but only while the display is in its active
  // lines, so the vertical blanking does not make the next frame's samples of the other copy
  // count.
  //
  // Lines are named by counts of display lines until they are due, in four bits, where 13 to 15
  // stand for -3 to -1, and the reference's count stops at -3. A sample whose line distance lies
  // outside -8 to 7 is not counted in lines: it is far or not as before, but names no line, holds
  // nothing, confirms nothing and ends nothing.
  function automatic logic signed [4:0] lines_to(logic [3:0] count);
    lines_to = {count >= 4'd13, count};
  endfunction

  logic [1:0] far_seen;
  logic       far_leave, reference_near, sample_ignored, far_holds, far_counts, far_later;
  logic [3:0] sample_due, reference_due;
  logic       sample_due_near;
  logic       far_pending, far_confirmed, far_refuse, far_cleared;
  logic [3:0] far_due;

  assign sample_ignored = state == LOCKED && sample_far && sample_copy != reference && reference_near
                          && sample_due_near;
  assign far_holds      = sample_far && !(sample_ignored && lines_to(sample_due) <= lines_to(reference_due) + 5'sd1);
  assign far_counts     = sample_far && !sample_ignored;
  assign far_later      = sample_due_near && lines_to(sample_due) >= lines_to(far_due);
  assign far_refuse     = far_pending && far_confirmed && (far_due == 4'd0 || far_due >= 4'd14);
  assign far_cleared    = sample_used && !sample_far && far_later;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step_q          <= '0;
      sample_due      <= '0;
      sample_due_near <= 1'b0;
      reference_due   <= '0;
      far_pending     <= 1'b0;
      far_confirmed   <= 1'b0;
      far_due         <= '0;
    end else begin
      step_q        <= line_step;
      sample_due    <= (error_valid ? due_captured : sample_due) - 4'(step_q);
      if (reference_due == 4'd13 || reference_due == 4'd14 && step_q == 2'd2) reference_due <= 4'd13;
      else                                                                    reference_due <= reference_due - 4'(step_q);
      far_due       <= far_due - 4'(step_q);
      if (error_valid) sample_due_near <= due_near;
      if (sample_used && sample_copy == reference) reference_due <= sample_due - 4'(step_q);

      if (state != LOCKED) begin
        far_pending <= 1'b0;
      end else if (sample_used && far_holds && sample_due_near && (!far_pending || far_due == 4'd13)) begin
        far_pending   <= 1'b1;
        far_confirmed <= sample_too_late;
        far_due       <= sample_due - 4'(step_q);
      end else if (far_due == 4'd13 || far_cleared) begin
        far_pending <= 1'b0;
      end else if (sample_used && far_holds && far_later) begin
        far_confirmed <= 1'b1;
      end
    end

  // A frame counts towards LOCKED only if, at every line end, the filtered error stays within
  // SETTLE of where it started (or of where the last step put it) and within SETTLE_ERROR of
  // zero. Off-nominal sources need the integrator to learn the rate, which takes several hundred
  // lines. Until it has, the clipped proportional part of SLEW holds the error steady away from
  // zero, and entering LOCKED would let the full loop move the panel by that error.
  // A frame of LOCK_LINES or more is long enough on its own, shorter frames need LOCK_FRAMES.
  logic signed [9:0]  settle_start;
  logic signed [10:0] settle_drift;
  logic               settled_now, settled;
  logic [1:0]         frames_needed;
  assign settle_drift  = 11'(filtered_low) - 11'(settle_start);
  assign settled_now   = settle_drift <= 11'(SETTLE) && settle_drift >= -11'(SETTLE)
                         && filtered_low <= 10'(SETTLE_ERROR) && filtered_low >= -10'(SETTLE_ERROR);
  assign frames_needed = v_total >= 13'(LOCK_LINES) ? 2'd0 : 2'(LOCK_FRAMES - 1);

  // An admission that moves the reference beyond the move limit ends LOCKED. The move is
  // judged in the clock of its first lag, from the filter plus the shift, and refuses video at
  // once, so that a line whose DE rises in that clock is not shown at the old phase. The state
  // follows from the registered decision a clock later. Rounding the filter is folded into the
  // compare bounds.
  // The filter moves by the old lag of the known copy, and by eight times the new sample when
  // the sample comes from the known copy. That part is taken off the bounds before the lag
  // register, from the sample's value and the next known copy, so that the lag's clock has one
  // adder and the compares.
  logic signed [24:0] moved_high, moved_low, high_bound, low_bound, move_base;
  logic        [15:0] sample_size, sample_shift;
  logic               move_inside, leave_now, leave_q;

  assign moved_high = (25'(move_limit) <<< 3) + 25'sd3;
  assign moved_low  = -(25'(move_limit) <<< 3) - 25'sd4;

  // whole-clock size of the coming sample, saturated as lag_sample is
  always_comb begin
    if (ph_copy) sample_size = age > 17'd32767 ? 16'h7FFF : 16'(age);
    else         sample_size = age > 17'd32768 ? 16'h8000 : 16'(age);
    sample_shift = ph_copy == (lag_known_next == 2'b10) ? sample_size : '0;
  end

  always_ff @(posedge clk) begin
    high_bound <= moved_high - (25'({1'b0, sample_shift}) <<< 3);
    low_bound  <= moved_low - (25'({1'b0, sample_shift}) <<< 3);
  end

  assign move_base   = known_copy ? 25'(filtered_fine) - 25'(old_lag_fine)
                                  : 25'(filtered_fine) + 25'(old_lag_fine);
  assign move_inside = (lag_known & admitted) == 2'b00 || move_base <= high_bound && move_base >= low_bound;
  assign leave_now   = relearn && !move_inside;

  // A reference that leaves before the lag of the remaining copy was measured ends LOCKED at
  // once. Nothing tells yet how far that copy lies from the old phase, and it can be lines away.
  // Samples formed with the old reference are dropped and the first one from the new copy
  // seeds the slew. In SLEW the new reference is judged by its first captured sample, which
  // seeds the offset and the filter as after a reseed.
  logic judged;
  assign judged = unmeasured && sample_ready && sample_judge;

  always_comb begin
    next_state = state;
    case (state)
      ACQUIRE:
        if (usable && (reference_first || ph_copy == reference)) next_state = SLEW;
      SLEW:
        if (admitted == 2'b00)
          next_state = ever_locked ? HOLDOVER : ACQUIRE;
        else if (frame_end && frame_good && in_window && settled && frame_seen
                 && offset == 21'sd0 && !reseed && frames_in == frames_needed)
          next_state = LOCKED;
      LOCKED:
        if (admitted == 2'b00)
          next_state = HOLDOVER;
        else if (leave_q || far_leave || orphaned
                 || line_end && !in_window && lines_out == 5'(LOSS_LINES - 1))
          next_state = SLEW;
      default:
        if (admitted != 2'b00) next_state = SLEW;
    endcase
  end

  // taken from the ACQUIRE condition directly, which keeps the later exits out of its cone
  assign restart = state == ACQUIRE && usable && (reference_first || ph_copy == reference);

  assign sample_used = sample_ready && (state == SLEW || state == LOCKED);

  // In LOCKED a sample outside the gate, or a filtered error outside the window, moves the
  // loop not at all. Such an error means a new reference, and the panel must stay at the old
  // phase until LOCKED is left and the slew takes over.
  logic locked_hold;
  assign locked_hold = state == LOCKED && (!product_gate_ok || !in_window);

  // a slew step moves the timing, the offset and the filter together, and a new reference
  // moves the offset and the filter
  // The filter keeps three fraction bits and rounds its step, because a whole-clock filter
  // moved by an eighth of the difference cannot follow an error of under 8 pixel clocks and
  // reads zero while the loop still pulls the panel.
  logic signed [20:0] offset_next, move;
  logic signed [23:0] filtered_fine_next;
  logic signed [17:0] filter_sum, filter_step;
  logic               settle_capture;
  assign move        = relearn ? 21'(relearn_shift) : 21'(step);
  assign filter_sum  = sample_filter_in + 18'sd4;
  assign filter_step = filter_sum >>> 3;

  // A remainder of up to SETTLE_ERROR is left to the loop rather than stepped, so that the
  // proportional part is not held at its limit for a frame by a clock or two of slew.
  // The remainder is dropped only without a step, and the step joins in the last mux, so the
  // line end does not pass the offset's adder.
  logic remainder_small, drop_remainder, drop_unless_step;
  assign drop_unless_step = state == SLEW && remainder_small && offset_moved == 2'b00
                            && !relearn && !(sample_used && reseed) && !restart;
  assign drop_remainder   = drop_unless_step && !take_step;

  logic offset_changes;
  assign offset_changes = drop_remainder || sample_used && (reseed || judged) || take_step
                          || relearn && (state == SLEW || state == LOCKED) || restart;

  logic signed [20:0] offset_base, offset_stepped;
  always_comb begin
    offset_base        = offset;
    filtered_fine_next = filtered_fine;
    if (sample_used && (reseed || judged)) begin
      // the detector holds its error for at least twelve clocks after error_valid, so the
      // sample stage reads it there
      offset_base        = error;
      filtered_fine_next = 24'(error) <<< 3;
    end else if (sample_used && !sample_ignored) begin
      filtered_fine_next = filtered_fine + 24'(filter_step);
    end
    offset_stepped = offset_base + move;
    if (take_step || relearn && (state == SLEW || state == LOCKED))
      offset_next = offset_stepped;
    else if (drop_unless_step && !(sample_used && judged))
      offset_next = '0;
    else
      offset_next = offset_base;
    if (take_step || relearn && (state == SLEW || state == LOCKED))
      filtered_fine_next = filtered_fine_next + (relearn ? 24'(shift_fine) : 24'(step) <<< 3);
    if (restart) begin
      offset_next        = '0;
      filtered_fine_next = '0;
    end
  end

  // Running mean of the proportional part, in integrator units, over about 256 lines.
  // HOLDOVER adds it into the integrator, because with a drifting source the loop carries a
  // steady share of the rate in the proportional part.
  logic               p_load, p_fresh, p_loaded, p_settled, fold, slew_entered;
  logic [9:0]         lines_unsampled;
  logic               line_active;
  assign line_active = {2'b0, line} < v_active;
  assign p_load      = product_valid && (state == SLEW || state == LOCKED) && !reseed && !locked_hold;
  assign p_settled = filtered_low <= 10'(SETTLE_ERROR) && filtered_low >= -10'(SETTLE_ERROR)
                     && filtered[20:9] == {12{filtered[20]}};
  logic signed [29:0] p_mean;
  logic signed [30:0] fold_sum;
  logic signed [24:0] fold_value, hold_estimate;
  assign fold_sum   = 31'(integral) + 31'(p_mean);
  assign fold_value = fold_sum[30:24] != {7{fold_sum[30]}} ? (fold_sum[30] ? 25'sh1000000 : 25'sh0FFFFFF)
                                                             : 25'(fold_sum);

  // A loss in SLEW holds the line length of the last exit from LOCKED. The slew's integrator
  // runs at four times KI against a seeded offset, and what it holds before the slew ends is
  // not a locked length.
  logic signed [24:0] locked_rate, held_rate;
  assign hold_estimate = state == SLEW ? locked_rate : fold_value;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] filtered_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  assign filtered_sum = filtered_fine + 24'sd4;
  assign filtered     = filtered_sum[23:3];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= ACQUIRE;
      ever_locked     <= 1'b0;
      offset_moved    <= '0;
      offset          <= '0;
      filtered_fine   <= '0;
      reseed          <= 1'b0;
      lines_out       <= '0;
      frames_in       <= '0;
      settle_start    <= '0;
      settle_capture  <= 1'b0;
      leave_q         <= 1'b0;
      far_seen        <= '0;
      far_leave       <= 1'b0;
      reference_near  <= 1'b0;
      settled         <= 1'b0;
      unmeasured      <= 1'b0;
      remainder_small <= 1'b0;
      p_beyond        <= 1'b0;
      p_fresh         <= 1'b0;
      p_loaded        <= 1'b0;
      sparse          <= 1'b0;
      lines_unsampled <= '0;
      fold            <= 1'b0;
      locked_rate     <= '0;
      held_rate       <= '0;
      p_mean          <= '0;
      slew_entered    <= 1'b0;
      frame_good      <= 1'b0;
      frame_seen      <= 1'b0;
      proportional    <= '0;
      integral        <= '0;
      mult_valid      <= 1'b0;
      mult_gate_ok    <= 1'b0;
      product_valid   <= 1'b0;
      product_gate_ok <= 1'b0;
    end else begin
      state <= next_state;
      if (next_state == LOCKED) ever_locked <= 1'b1;

      offset       <= offset_next;
      filtered_fine <= filtered_fine_next;
      // every cause of a new offset, whether or not the value changes, so no adder feeds this
      offset_moved <= {offset_moved[0], offset_changes};

      // entering a state
      if (restart) reseed <= 1'b0;
      if (next_state == SLEW && (state == LOCKED || state == HOLDOVER)) reseed <= 1'b1;
      if (next_state != state) begin
        lines_out  <= '0;
        frames_in  <= '0;
        frame_good <= 1'b0;
        frame_seen <= 1'b0;
      end

      // samples
      mult_valid    <= 1'b0;
      product_valid <= mult_valid;
      product_gate_ok <= mult_gate_ok;
      if (sample_used) begin
        frame_seen <= 1'b1;
        // A judged sample of a new reference seeds the slew and leaves a reseed pending, so the
        // next sample seeds it again. One late record then cannot send the slew to a wrong phase.
        if (reseed && !judged) reseed <= 1'b0;
        if (!reseed && !judged) begin
          mult_valid   <= 1'b1;
          mult_gate_ok <= sample_gate_ok && !(state == LOCKED && sample_far);
        end
      end
      if (orphan_start) reseed <= 1'b1;

      far_leave <= 1'b0;
      if (state != LOCKED || take_step || relearn || restart || orphan_start) begin
        far_seen       <= '0;
        reference_near <= 1'b0;
      end else if (sample_used) begin
        far_seen[sample_copy] <= far_counts;
        far_leave             <= far_counts && far_seen[sample_copy];
        if (sample_copy == reference) reference_near <= !sample_far && sample_due_near;
      end
      // Samples of a copy that stands in for a reference that has left always count, and the
      // reference's line is forgotten three lines after it was due, in the active lines.
      if (!admitted[reference] || reference_due == 4'd13 && line_active && !(sample_used && sample_copy == reference))
        reference_near <= 1'b0;

      // a reference taken over without a lag, judged by its first sample
      if (usable && reference_first && (state == SLEW || state == LOCKED)) unmeasured <= 1'b1;
      else if (sample_ready && sample_judge || next_state != state)           unmeasured <= 1'b0;

      remainder_small <= offset != 21'sd0 && offset <= 21'(SETTLE_ERROR) && offset >= -21'(SETTLE_ERROR);

      // Loop update, held in ACQUIRE and HOLDOVER. A proportional part loaded in the clock
      // before a line end reaches the rate register only after that line end has taken its
      // trim, so it is kept for the next line rather than cleared unused.
      if (line_end && !p_loaded) begin
        proportional <= '0;
        p_fresh      <= 1'b0;
      end
      p_loaded <= p_load;
      if (p_load) begin
        proportional <= p_term;
        p_fresh      <= 1'b1;
        if (product_gate_ok) begin
          if (integral_sum[25] != integral_sum[24])
            integral <= integral_sum[25] ? 25'sh1000000 : 25'sh0FFFFFF;
          else
            integral <= 25'(integral_sum);
        end
      end

      // Mean proportional part, added into the integrator a clock into HOLDOVER. It starts
      // afresh at each entry to SLEW and leaves out lines beyond the settling bound, where the
      // proportional part pulls the phase rather than carrying the rate. It is cleared a clock
      // into SLEW, which keeps the state decision off the enable of its 30 bits.
      slew_entered <= next_state == SLEW && state != SLEW;
      if (slew_entered)
        p_mean <= '0;
      else if (line_end && p_fresh && !p_loaded && (state == SLEW || state == LOCKED) && p_settled)
        p_mean <= p_mean + 30'(proportional) - (p_mean >>> 8);
      fold      <= (state == SLEW || state == LOCKED) && next_state == HOLDOVER;
      held_rate <= hold_estimate;
      if (fold) integral <= held_rate;
      if (state == LOCKED && next_state != LOCKED) locked_rate <= fold_value;

      // window decisions
      if (line_end) begin
        if (in_window) lines_out <= '0;
        else if (lines_out != 5'd31) lines_out <= lines_out + 5'd1;
        if (!in_window || !settled || reseed) frame_good <= 1'b0;
      end
      if (frame_end && next_state == state) begin
        if (frame_good && in_window && settled && frame_seen && offset == 21'sd0 && !reseed
            && frames_in != 2'd3)
          frames_in <= frames_in + 2'd1;
        else
          frames_in <= '0;
        frame_good <= 1'b1;
        frame_seen <= 1'b0;
      end
      // the start value is taken one clock after the frame end or step, from the rounded filter
      settle_capture <= frame_end || take_step;
      leave_q        <= leave_now;
      // judged a clock late, which keeps two adders out of the state decision
      settled        <= settled_now;
      if (settle_capture) settle_start <= filtered_low;

      // active lines of this frame in which the loop, running, took no sample
      if (frame_end) begin
        sparse          <= lines_unsampled > cfg_v_active[10:1];
        lines_unsampled <= '0;
      end else if (line_end && !p_fresh && line_active && (state == SLEW || state == LOCKED)
                   && lines_unsampled != '1) begin
        lines_unsampled <= lines_unsampled + 10'd1;
      end
      if (adjust_point)                                                  p_beyond <= 1'b0;
      else if (line_end && state == SLEW && offset == 21'sd0 && p_over) p_beyond <= 1'b1;
    end

  assign lock_state = state;
  // a line whose DE rises in this clock may show video
  assign video_ok   = state == LOCKED && !leave_now && !leave_q && !far_leave && !orphaned
                      && !far_refuse;

  // ---------------------------------------------------------------------------
  // status and events

  always_ff @(posedge clk or posedge rst)
    if (rst)                                       st_phase_err <= '0;
    else if (filtered[20:15] != {6{filtered[20]}}) st_phase_err <= filtered[20] ? 16'sh8000 : 16'sh7FFF;
    else                                           st_phase_err <= 16'(filtered);

  assign st_lag_b     = lag_diff;
  assign ev_type      = EV_LOCK_STATE;

  // A newer change replaces one the log has not taken yet. The record follows the state
  // register a clock later, so the state decision does not reach the record registers.
  logic [1:0] state_last;
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state_last <= ACQUIRE;
      ev_valid   <= 1'b0;
      ev_aux     <= '0;
      ev_payload <= '0;
    end else if (state != state_last) begin
      state_last <= state;
      ev_valid   <= 1'b1;
      ev_aux     <= {8'd0, state};
      ev_payload <= {st_phase_err, frame};
    end else if (ev_ready) begin
      ev_valid <= 1'b0;
    end

endmodule
