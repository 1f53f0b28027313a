// 7:1 LVDS receiver of one display, VESA 24-bit mapping
`timescale 1ps / 1ps
module tb_lvds_monitor #(
  parameter int D = 0
) (
  input logic [3:0] lvds_data,
  input logic       lvds_clk
);
  import tb_pkg::*;

  // VESA 24-bit mapping; lane[l][j] is the bit sent in slot j, slot 0 first
  function automatic void unpack(logic [6:0] lane[4], output logic [23:0] rgb, output logic hs,
                                 output logic vs, output logic de);
    logic [7:0] r, g, b;
    r = {lane[3][5], lane[3][6], lane[0][1], lane[0][2], lane[0][3], lane[0][4], lane[0][5], lane[0][6]};
    g = {lane[3][3], lane[3][4], lane[1][2], lane[1][3], lane[1][4], lane[1][5], lane[1][6], lane[0][0]};
    b = {lane[3][1], lane[3][2], lane[2][3], lane[2][4], lane[2][5], lane[2][6], lane[1][0], lane[1][1]};
    de = lane[2][0];
    vs = lane[2][1];
    hs = lane[2][2];
    rgb = {r, g, b};
    if (jeida_mapping()) rgb = jeida_rgb(lane);
  endfunction

  // JEIDA 24-bit mapping, chosen by PANEL_CONTROL bit D + 4
  function automatic bit jeida_mapping();
    return jeida[D] && !(break_mode != "" && scenario_break == "mapping");
  endfunction

  function automatic logic [23:0] jeida_rgb(logic [6:0] lane[4]);
    logic [7:0] r, g, b;
    r = {lane[0][1], lane[0][2], lane[0][3], lane[0][4], lane[0][5], lane[0][6], lane[3][5], lane[3][6]};
    g = {lane[1][2], lane[1][3], lane[1][4], lane[1][5], lane[1][6], lane[0][0], lane[3][3], lane[3][4]};
    b = {lane[2][3], lane[2][4], lane[2][5], lane[2][6], lane[1][0], lane[1][1], lane[3][1], lane[3][2]};
    return {r, g, b};
  endfunction

  localparam real NOMINAL = 1.0e6 / 65.0;

  logic [23:0] pixels[1024];
  int  width = 0;
  bit  in_line = 0;
  real line_start = 0.0;
  bit  vs_changed = 0;
  logic vs_last = 0;
  int  panel_frame = -1;
  int  line_number = 0;
  int  framing_errors = 0;
  int  lines_seen = 0;

  // Full-width DE runs seen with the slots read in the VESA order (0) and in
  // the mirrored order (1), to name a reversed serializer in one message.
  int  full_lines[2] = '{0, 0};
  int  run_length[2] = '{0, 0};
  bit  mirrored = 0;

  initial mirrored = $test$plusargs("lvds_mirror");

  function automatic void count_run(int order, logic de);
    if (de === 1'b1) run_length[order]++;
    else begin
      if (run_length[order] == h_active) full_lines[order]++;
      run_length[order] = 0;
    end
  endfunction

  function automatic int nearest_frame(int line, real t);
    int best = 0;
    real best_distance = 1.0e18;
    real target = t - (LATENCY_LINES + 1) * line_period();
    for (int n = 0; n < MAX_FRAMES; n++) begin
      real distance = line_slot[D][n * v_total + line] - target;
      if (distance < 0) distance = -distance;
      if (distance < best_distance) begin
        best_distance = distance;
        best = n;
      end
    end
    return best;
  endfunction

  function automatic logic [23:0] expected_pixel(int frame, int line, int pixel);
    logic [23:0] value = pixel_value(D, frame, line, pixel);
    if (break_mode != "" && scenario_break == "content" && D == 0 && pixel == 0) value = value ^ 24'h000001;
    return value;
  endfunction

  function automatic void finish_line();
    panel_line_t item;
    int near;
    item.display = D;
    item.line = line_number;
    item.panel_frame = panel_frame;
    item.t_start = line_start;
    item.width = width;
    item.is_fail = width == h_active;
    for (int p = 0; p < width && item.is_fail; p++)
      if (pixels[p] !== fail_value(D, p)) item.is_fail = 0;
    item.video_frame = -1;
    item.first_bad_pixel = -1;
    item.got = 0;
    item.expected = 0;
    if (video_enabled && line_number < v_active && width == h_active) begin
      near = nearest_frame(line_number, line_start);
      for (int n = near - 1; n <= near + 1 && item.video_frame < 0; n++) begin
        bit match = n >= 0;
        for (int p = 0; p < width && match; p++)
          if (pixels[p] !== expected_pixel(n, line_number, p)) match = 0;
        if (match) item.video_frame = n;
      end
      if (item.video_frame < 0)
        for (int p = 0; p < width; p++)
          if (pixels[p] !== expected_pixel(near, line_number, p)) begin
            item.first_bad_pixel = p;
            item.got = pixels[p];
            item.expected = expected_pixel(near, line_number, p);
            break;
          end
    end
    if (panel_frame >= 0) panel_lines.push_back(item);
    lines_seen++;
  endfunction

  // HS and VS rises and DE runs, kept for the geometry check after a release
  logic hs_seen = 0;
  logic vs_seen = 0;
  logic de_seen = 0;
  int   de_run = 0;

  function automatic void take_timing(logic hs, logic vs, logic de, real t);
    if (hs === 1'b1 && hs_seen !== 1'b1) hs_rises[D].push_back(t);
    if (vs === 1'b1 && vs_seen !== 1'b1) vs_rises[D].push_back(t);
    if (de === 1'b1 && de_seen !== 1'b1) begin
      de_rises[D].push_back(t);
      de_run = 0;
    end
    if (de === 1'b1) de_run++;
    else if (de_seen === 1'b1) de_widths[D].push_back(de_run);
    hs_seen = hs;
    vs_seen = vs;
    de_seen = de;
  endfunction

  function automatic void take_pixel(logic [23:0] rgb, logic hs, logic vs, logic de, real t);
    take_timing(hs, vs, de, t);
    if (vs !== vs_last) vs_changed = 1;
    vs_last = vs;
    if (de === 1'b1) begin
      if (!in_line) begin
        in_line = 1;
        width = 0;
        line_start = t;
        if (vs_changed) begin
          panel_frame++;
          line_number = 0;
          vs_changed = 0;
        end else begin
          line_number++;
        end
      end
      if (width < 1024) pixels[width] = rgb;
      width++;
    end else if (in_line) begin
      in_line = 0;
      finish_line();
    end
  endfunction

  // Each rising clock edge starts bit 5 of a pixel: sample its bits 5 and 6,
  // then bits 0 to 4 of the next pixel, in the middle of each bit.
  initial begin
    longint t_rise;
    longint t_prev = 0;
    real bit_time;
    logic [6:0] lane[4];
    logic [6:0] next_lane[4];
    logic [6:0] clock_bits;
    bit have_low = 0;
    logic [23:0] rgb;
    logic hs, vs, de;

    forever begin
      @(posedge lvds_clk);
      t_rise = $time;
      if (t_prev == 0 || real'(t_rise - t_prev) > 1.5 * NOMINAL || real'(t_rise - t_prev) < 0.5 * NOMINAL) begin
        t_prev = t_rise;
        have_low = 0;
        continue;
      end
      bit_time = real'(t_rise - t_prev) / 7.0;
      t_prev = t_rise;
      for (int j = 0; j < 7; j++) begin
        #(longint'(real'(t_rise) + (j + 0.5) * bit_time) - $time);
        clock_bits[j] = lvds_clk;
        for (int l = 0; l < 4; l++)
          if (j < 2) lane[l][5 + j] = lvds_data[l];
          else next_lane[l][j - 2] = lvds_data[l];
      end
      if (clock_bits !== 7'b0001111) begin
        framing_errors++;
        if (fail_loaded_at[D] >= 0.0 && framing_errors <= 5)
          error($sformatf("display %0d: clock lane framing lost at %0t", D, t_rise));
      end
      if (have_low) begin
        logic [6:0] reversed[4];
        logic [23:0] other_rgb;
        logic other_hs, other_vs, other_de;
        for (int l = 0; l < 4; l++)
          for (int j = 0; j < 7; j++) reversed[l][j] = lane[l][6 - j];
        if (mirrored) begin
          unpack(reversed, rgb, hs, vs, de);
          unpack(lane, other_rgb, other_hs, other_vs, other_de);
        end else begin
          unpack(lane, rgb, hs, vs, de);
          unpack(reversed, other_rgb, other_hs, other_vs, other_de);
        end
        count_run(mirrored, de);
        count_run(!mirrored, other_de);
        take_pixel(rgb, hs, vs, de, real'(t_rise) - 5.0 * bit_time);
      end
      for (int l = 0; l < 4; l++) lane[l][4:0] = next_lane[l][4:0];
      have_low = 1;
    end
  end

endmodule
