// Behavioural stand-in for vashon_top, used to debug the testbench itself.
`timescale 1ps / 1ps
// It decodes the links, keeps the good lines, shows each line six line periods
// after the earlier copy and answers the host. It borrows the frame numbering
// from the reference model, so it proves nothing about the design.
module vashon_top (
  input  logic [159:0] link_data,
  input  logic [7:0]   link_clk,
  input  logic [7:0]   link_los,
  input  logic [7:0]   link_lock,
  output logic [15:0]  lvds_data,
  output logic [3:0]   lvds_clk,
  input  logic         osc_clk,
  input  logic         reset_n,
  input  logic         spi_sck,
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  output logic         spi_miso,
  output logic         host_irq,
  output logic [3:0]   panel_en
);
  import tb_pkg::*;

  // -----------------------------------------------------------------------
  // register domain

  logic        reg_rst = 1;
  logic [7:0]  link_rst_request;
  logic [3:0]  display_rst_request;
  logic [31:0] regs[32];
  logic [23:0] fail_pattern[4][1024];
  int          display_state[4];
  logic [71:0] log_fifo[$];
  logic [71:0] last_popped;
  real         reg_origin = 0.0;

  assign link_rst_request = regs[REG_LINK_RESET][7:0];
  assign display_rst_request = regs[REG_DISPLAY_RESET][3:0];
  assign panel_en = regs[REG_PANEL_CONTROL][3:0];
  assign host_irq = 0;

  always @(posedge osc_clk or negedge reset_n)
    if (!reset_n) reg_rst <= 1;
    else reg_rst <= 0;

  function automatic void reset_registers();
    foreach (regs[i]) regs[i] = 0;
    regs[REG_ID] = ID_VALUE;
    regs[1] = 32'h00010007;
    regs[REG_LINK_ENABLE] = 32'hFF;
    regs[REG_H_ACTIVE] = 1024;
    regs[REG_H_ACTIVE + 1] = 1344;
    regs[REG_H_ACTIVE + 2] = 768;
    regs[REG_H_ACTIVE + 3] = 806;
    regs[REG_H_ACTIVE + 4] = 32;
    regs[REG_H_ACTIVE + 5] = 2;
    log_fifo.delete();
    reg_origin = $realtime;
  endfunction

  function automatic void log_event(int source, int kind, int aux, int payload);
    int stamp = int'(($realtime - reg_origin) / 1.0e6);
    if (reg_rst) return;
    if (log_fifo.size() >= 512) return;
    log_fifo.push_back({22'(stamp), 4'(source), 4'(kind), 10'(aux), 32'(payload)});
  endfunction

  function automatic bit block_in_reset(int address);
    if (address >= 'h100 && address < 'h180) return link_rst_request[(address - 'h100) >> 4];
    if (address >= 'h200 && address < 'h240) return display_rst_request[(address - 'h200) >> 4];
    return 0;
  endfunction

  function automatic logic [31:0] read_register(int address);
    if (address < 32) begin
      if (address == REG_STATUS) return 32'h01000000;
      if (address == REG_EVLOG_COUNT) return 32'(log_fifo.size());
      if (address == REG_EVLOG_POP) begin
        last_popped = 72'h0;
        if (log_fifo.size() > 0) last_popped = log_fifo.pop_front();
        return last_popped[31:0];
      end
      if (address == REG_EVLOG_POP + 1) return last_popped[63:32];
      if (address == REG_EVLOG_POP + 2) return {24'h0, last_popped[71:64]};
      return regs[address];
    end
    if (address >= 'h200 && address < 'h240 && (address & 'hF) == 0)
      return 32'(display_state[(address - 'h200) >> 4]);
    return 0;
  endfunction

  function automatic void write_register(int address, logic [31:0] value);
    if (address == REG_LINK_RESET)
      for (int k = 0; k < 8; k++)
        if (regs[REG_LINK_RESET][k] && !value[k]) log_event(k, EV_RESET_RELEASED, 0, 0);
    if (address < 32 && address != REG_ID && address != REG_STATUS && address < REG_EVLOG_COUNT)
      regs[address] = value;
    if (address >= 'h1000 && address < 'h2000)
      fail_pattern[(address - 'h1000) >> 10][(address - 'h1000) & 'h3FF] = value[23:0];
  endfunction

  // SPI slave, oversampled by the register clock
  logic       sck_last = 0;
  int         bit_count = 0;
  logic [7:0] rx_byte;
  logic [7:0] tx_byte;
  logic [31:0] tx_word;
  logic [31:0] rx_word;
  bit         reading;
  int         address;
  bit         in_reset_block;

  initial reset_registers();

  always @(posedge osc_clk) begin
    if (reg_rst) begin
      spi_miso <= 0;
      bit_count = 0;
      sck_last = spi_sck;
      if (reg_rst) reset_registers();
    end else if (spi_cs_n) begin
      bit_count = 0;
      spi_miso <= 0;
      sck_last = spi_sck;
    end else begin
      if (spi_sck && !sck_last) begin
        rx_byte = {rx_byte[6:0], spi_mosi};
        bit_count++;
        if (bit_count % 8 == 0) begin
          automatic int index = bit_count / 8 - 1;
          if (index == 0) begin
            reading = rx_byte[7];
            address = int'(rx_byte[6:0]) << 8;
          end else if (index == 1) begin
            address = address | rx_byte;
            in_reset_block = block_in_reset(address);
            tx_byte = in_reset_block ? 8'h3C : 8'hA5;
          end else begin
            automatic int position = (index - 3) % 4;
            if (index == 2 || position == 3) begin
              if (index > 2 && !reading && !in_reset_block) write_register(address, {rx_word[23:0], rx_byte});
              if (index > 2) address++;
              if (reading) tx_word = in_reset_block ? 0 : read_register(address);
              tx_byte = tx_word[31:24];
            end else begin
              rx_word = {rx_word[23:0], rx_byte};
              tx_byte = tx_word[8 * (2 - position) +: 8];
            end
          end
        end
      end else if (!spi_sck && sck_last) begin
        spi_miso <= tx_byte[7];
        tx_byte = {tx_byte[6:0], 1'b0};
      end
      sck_last = spi_sck;
    end
  end

  // -----------------------------------------------------------------------
  // link receivers

  logic [8:0] decode_table[1024];   // {k, byte}, 9'h1FF for invalid

  initial begin
    for (int i = 0; i < 1024; i++) decode_table[i] = 9'h1FF;
    for (int rd = 0; rd < 2; rd++)
      for (int v = 0; v < 256; v++) begin
        automatic bit disparity = rd[0];
        decode_table[encode_8b10b(8'(v), 0, disparity)] = {1'b0, 8'(v)};
        disparity = rd[0];
        if (v[4:0] == 28) decode_table[encode_8b10b(8'(v), 1, disparity)] = {1'b1, 8'(v)};
      end
  end

  typedef struct {
    int  count;
    int  line;
    real t_end;
    logic [23:0] pixels[1024];
  } stored_line_t;

  stored_line_t stored[8][8];
  int  store_pointer[8];
  real lag[8];

  function automatic int find_line(int link, int count, int line);
    for (int s = 0; s < 8; s++)
      if (stored[link][s].count == count && stored[link][s].line == line && stored[link][s].t_end > 0.0)
        return s;
    return -1;
  endfunction

  genvar gk;
  generate
    for (gk = 0; gk < 8; gk++) begin : g_rx
      logic [19:0] previous = 0;
      int   offset = -1;
      int   commas = 0;
      logic [7:0] bytes[$];
      bit   in_frame = 0;
      bit   frame_k[$];
      int   half0_count = -1;
      int   half0_line = -1;
      logic [23:0] first_half[512];

      initial for (int s = 0; s < 8; s++) stored[gk][s].t_end = 0.0;

      function automatic void end_frame(real t);
        logic [31:0] crc = 32'hFFFFFFFF;
        int seq, parameter_value, line, half, pixels;
        if (bytes.size() < 28) return;
        foreach (bytes[i]) crc = crc32_update(crc, bytes[i]);
        if (crc != 32'hDEBB20E3) begin
          half0_line = -1;
          return;
        end
        seq = {bytes[14], bytes[15]};
        parameter_value = {bytes[20], bytes[21], bytes[22], bytes[23]};
        if (seq == 0) return;
        line = (seq - 1) >> 1;
        half = (seq - 1) & 1;
        pixels = (bytes.size() - 28) / 3;
        if (half == 0) begin
          for (int p = 0; p < pixels; p++) first_half[p] = {bytes[24 + 3 * p], bytes[25 + 3 * p], bytes[26 + 3 * p]};
          half0_count = parameter_value;
          half0_line = line;
        end else if (half0_line == line && half0_count == parameter_value) begin
          int s = store_pointer[gk];
          store_pointer[gk] = (s + 1) % 8;
          stored[gk][s].count = parameter_value;
          stored[gk][s].line = line;
          stored[gk][s].t_end = t;
          for (int p = 0; p < pixels; p++) begin
            stored[gk][s].pixels[p] = first_half[p];
            stored[gk][s].pixels[pixels + p] = {bytes[24 + 3 * p], bytes[25 + 3 * p], bytes[26 + 3 * p]};
          end
          half0_line = -1;
        end
      endfunction

      always @(posedge link_clk[gk]) begin
        logic [39:0] history;
        logic [19:0] word;
        logic [8:0] low, high;
        history = {link_data[20 * gk +: 20], previous};
        previous = link_data[20 * gk +: 20];
        if (link_rst_request[gk] || link_los[gk] || !link_lock[gk]) begin
          offset = -1;
          in_frame = 0;
          commas = 0;
        end else begin
          if (offset < 0) begin
            for (int s = 0; s < 20; s++)
              if (history[s +: 7] == 7'b1111100 || history[s +: 7] == 7'b0000011) begin
                offset = s;
                break;
              end
          end
          if (offset >= 0) begin
            word = history[offset +: 20];
            low = decode_table[word[9:0]];
            high = decode_table[word[19:10]];
            if (low == 9'h1FF || high == 9'h1FF || high == 9'h1BC) begin
              offset = -1;
              in_frame = 0;
            end else if (low == 9'h1BC) begin
              if (high[7:0] == 8'hB5 || high[7:0] == 8'h95) begin
                if (in_frame) end_frame($realtime);
                in_frame = 0;
              end
            end else if (!in_frame && bytes.size() == 0 && (low[7:0] == 8'h56 || low[7:0] == 8'h36)) begin
              in_frame = 1;
            end else if (in_frame) begin
              bytes.push_back(low[7:0]);
              bytes.push_back(high[7:0]);
            end
            if (low == 9'h1BC) bytes.delete();
          end
        end
      end
    end
  endgenerate

  // -----------------------------------------------------------------------
  // displays

  localparam longint BIT_TIME = 2198;

  genvar gd;
  generate
    for (gd = 0; gd < 4; gd++) begin : g_display
      logic [3:0] lanes;
      logic       clock_lane;
      assign lvds_data[4 * gd +: 4] = lanes;
      assign lvds_clk[gd] = clock_lane;

      function automatic real reference(int frame, int line);
        real best = -1.0;
        real t_a = -1.0, t_b = -1.0;
        int s;
        s = find_line(gd, container_count(gd, frame), line);
        if (s >= 0) t_a = stored[gd][s].t_end;
        s = find_line(gd + 4, container_count(gd + 4, frame), line);
        if (s >= 0) t_b = stored[gd + 4][s].t_end;
        if (t_a > 0.0 && t_b > 0.0) begin
          real earlier = t_a < t_b ? t_a : t_b;
          lag[gd] = t_a - earlier;
          lag[gd + 4] = t_b - earlier;
        end
        if (t_a > 0.0) best = t_a - lag[gd];
        if (t_b > 0.0 && (best < 0.0 || t_b - lag[gd + 4] < best)) best = t_b - lag[gd + 4];
        return best;
      endfunction

      initial begin
        int frame = 1;
        int line = 0;
        real predicted = -1.0;
        int pixel = -1;
        int source_link = -1;
        int source_slot;
        bit vs = 0;
        int vs_pixels = 0;
        bit de;
        logic [23:0] rgb;
        logic [6:0] bits[4];
        real t;

        display_state[gd] = ACQUIRE;
        lanes = 0;
        clock_lane = 0;
        forever begin
          t = $realtime;
          de = 0;
          rgb = 0;
          if (display_rst_request[gd]) begin
            display_state[gd] = ACQUIRE;
            predicted = -1.0;
            pixel = -1;
          end else if (video_enabled) begin
            if (pixel < 0) begin
              automatic real r = reference(frame, line);
              automatic real start = -1.0;
              if (r > 0.0) start = r + LATENCY_LINES * line_period();
              else if (predicted > 0.0 && t >= predicted) start = predicted;
              else if (predicted < 0.0 && t > frame_time(gd, frame, line) + 12.0 * line_period()) begin
                line++;
                if (line == v_active) begin
                  line = 0;
                  frame++;
                end
              end
              if (start > 0.0 && t >= start - 0.5 * PIX_PERIOD) begin
                pixel = 0;
                predicted = start + line_period();
                if (line == v_active - 1) predicted += (v_total - v_active) * line_period();
                source_link = -1;
                if (display_state[gd] == LOCKED)
                  for (int c = 0; c < 2 && source_link < 0; c++) begin
                    source_slot = find_line(gd + 4 * c, container_count(gd + 4 * c, frame), line);
                    if (source_slot >= 0) source_link = gd + 4 * c;
                  end
                if (display_state[gd] == LOCKED && source_link < 0) log_event(8 + gd, EV_FAILED_LINES, line, 1);
              end
            end
            if (pixel >= 0) begin
              de = 1;
              rgb = source_link >= 0 ? stored[source_link][source_slot].pixels[pixel] : fail_pattern[gd][pixel];
              pixel++;
              if (pixel == h_active) begin
                pixel = -1;
                line++;
                if (line == v_active) begin
                  line = 0;
                  frame++;
                  vs_pixels = 100;
                  if (display_state[gd] != LOCKED) begin
                    display_state[gd] = LOCKED;
                    log_event(8 + gd, EV_LOCK_STATE, LOCKED, 0);
                  end
                end
              end
            end
          end
          vs = vs_pixels > 0;
          if (vs_pixels > 0) vs_pixels--;

          bits[0] = {rgb[16], rgb[17], rgb[18], rgb[19], rgb[20], rgb[21], rgb[8]};
          bits[1] = {rgb[9], rgb[10], rgb[11], rgb[12], rgb[13], rgb[0], rgb[1]};
          bits[2] = {rgb[2], rgb[3], rgb[4], rgb[5], 1'b0, vs, de};
          bits[3] = {rgb[22], rgb[23], rgb[14], rgb[15], rgb[6], rgb[7], 1'b0};
          for (int j = 0; j < 7; j++) begin
            for (int l = 0; l < 4; l++) lanes[l] = bits[l][j];
            clock_lane = j < 2 || j > 4;
            #(BIT_TIME);
          end
        end
      end
    end
  endgenerate

endmodule
