// Self-checking top-level testbench of vashon_top
`timescale 1ps / 1ps

`ifndef TB_LINK_RST_REQUEST
`define TB_LINK_RST_REQUEST dut.link_rst_request
`endif
`ifndef TB_DISPLAY_RST_REQUEST
`define TB_DISPLAY_RST_REQUEST dut.display_rst_request
`endif
`ifndef TB_REG_RST
`define TB_REG_RST dut.reg_rst
`endif

module tb_top;
  import tb_pkg::*;

  logic [159:0] link_data;
  logic [7:0]   link_clk, link_los, link_lock;
  logic [15:0]  lvds_data;
  logic [3:0]   lvds_clk;
  logic         osc_clk = 0;
  logic         reset_n = 0;
  logic         spi_sck, spi_cs_n, spi_mosi, spi_miso;
  logic         host_irq;
  logic [3:0]   panel_en;

  vashon_top dut (
    .link_data (link_data),
    .link_clk  (link_clk),
    .link_los  (link_los),
    .link_lock (link_lock),
    .lvds_data (lvds_data),
    .lvds_clk  (lvds_clk),
    .osc_clk   (osc_clk),
    .reset_n   (reset_n),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .host_irq  (host_irq),
    .panel_en  (panel_en)
  );

  always #10000 osc_clk = ~osc_clk;

  genvar k, d;
  generate
    for (k = 0; k < 8; k++) begin : g_source
      tb_link_source #(.K(k)) source (
        .clk  (link_clk[k]),
        .data (link_data[20 * k +: 20]),
        .los  (link_los[k]),
        .lock (link_lock[k])
      );
    end
    for (d = 0; d < 4; d++) begin : g_monitor
      tb_lvds_monitor #(.D(d)) monitor (
        .lvds_data (lvds_data[4 * d +: 4]),
        .lvds_clk  (lvds_clk[d])
      );
    end
  endgenerate

  tb_spi_host host (
    .sck  (spi_sck),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  localparam real US = 1.0e6;

  logic [7:0] link_reset_shadow = 8'hFF;
  logic [3:0] display_reset_shadow = 4'h0;
  bit         trace_events = 0;
  bit         trace_reference = 0;
  bit  stop_polling = 0;
  bit  polling_done = 0;
  bit  evlog_done = 0;
  real reset_release_time = 0.0;
  real run_end = 0.0;
  real video_end = 1.0e30;   // a geometry change ends the checks that need video

  function automatic real ps_now();
    return $realtime;
  endfunction

  task automatic wait_until(real t);
    if (t > $realtime) #(longint'(t) - $time);
  endtask

  // -----------------------------------------------------------------------
  // configuration

  task automatic check_status(string what, int status, int expected);
    if (status != expected)
      error($sformatf("%s: SPI status 0x%02h, expected 0x%02h", what, status, expected));
  endtask

  // Geometry, LOCK_WINDOW, ADMIT_FRAMES and PANEL_CONTROL, from REG_H_ACTIVE on
  function automatic void configuration_words(output logic [31:0] values[$]);
    values = '{32'(h_active), 32'(h_total), 32'(v_active), 32'(v_total), 32'(lock_window),
               32'(admit_frames), 32'h0000000F | {24'h0, jeida[3], jeida[2], jeida[1], jeida[0], 4'h0}};
  endfunction

  task automatic write_configuration();
    logic [31:0] values[$];
    logic [31:0] readback[$];
    int status;
    configuration_words(values);
    host.write_words(REG_H_ACTIVE, values, status);
    check_status("geometry write", status, STATUS_READY);
    host.read_words(REG_H_ACTIVE, values.size(), readback, status);
    check_status("geometry read", status, STATUS_READY);
    foreach (values[i])
      if (readback[i] !== values[i])
        error($sformatf("register 0x%03h reads 0x%08h, written 0x%08h", REG_H_ACTIVE + i, readback[i], values[i]));
  endtask

  task automatic load_fail_patterns();
    int status;
    for (int dd = 0; dd < 4; dd++) begin
      logic [31:0] values[$];
      if (default_fail[dd]) begin
        fail_loaded_at[dd] = $realtime;
        continue;
      end
      for (int p = 0; p < h_active; p++) values.push_back({8'h00, fail_value(dd, p)});
      host.write_words(fail_pattern_base(dd), values, status);
      check_status($sformatf("fail pattern %0d write", dd), status, STATUS_READY);
      fail_loaded_at[dd] = $realtime;
    end
  endtask

  task automatic start_up();
    logic [31:0] value;
    int status;
    real deadline;

    #1000000;
    reset_n = 1;
    reset_release_time = $realtime;

    deadline = $realtime + 2.0e9;
    do begin
      #2000000;
      host.read_word(REG_STATUS, value, status);
    end while ((status != STATUS_READY || !value[24]) && $realtime < deadline);
    if (status != STATUS_READY || !value[24]) begin
      error($sformatf("no PLL lock or no ready status by 2 ms (status 0x%02h, STATUS 0x%08h)", status, value));
      return;
    end

    host.read_word(REG_ID, value, status);
    check_status("ID read", status, STATUS_READY);
    if (value !== ID_VALUE) error($sformatf("ID reads 0x%08h", value));

    // Links and displays wait in reset while the host sets them up, so that
    // the displays do not fill the log with fail lines meanwhile.
    host.write_word(REG_LINK_RESET, 32'hFF, status);
    check_status("LINK_RESET write", status, STATUS_READY);
    #10000000;
    displays_held(4'hF);
    host.write_word(REG_DISPLAY_RESET, 32'hF, status);
    check_status("DISPLAY_RESET write", status, STATUS_READY);
    write_configuration();
    host.load_header_expectations();
    if (load_fail_pattern) load_fail_patterns();

    // With no pattern to load, the clock watchdogs may still hold the links
    // after reset_n. The release waits for them, so that it is the moment the
    // timestamps are calibrated against.
    wait_until(reset_release_time + 65536.0 * 20000.0 + 20.0 * US);

    displays_released(4'hF, h_active, h_total, v_active, v_total);
    host.write_word(REG_DISPLAY_RESET, 32'h0, status);
    check_status("DISPLAY_RESET release", status, STATUS_READY);
    link_reset_shadow = 0;
    host.write_word(REG_LINK_RESET, 32'h00, status);
    check_status("LINK_RESET release", status, STATUS_READY);
    release_time = $realtime;
    epoch_origin[0] = reset_release_time;
    epoch_calibrated[0] = 1;
  endtask

  // -----------------------------------------------------------------------
  // host polling

  task automatic pop_events(int limit, int count_epoch);
    logic [31:0] values[$];
    logic [31:0] unused[$];
    int status;
    real t_start, t_end;
    for (int i = 0; i < limit; i++) begin
      logic [71:0] record;
      event_t item;
      host.acquire();
      host.transfer(1, REG_EVLOG_POP, 3, unused, values, status, t_start, t_end);
      host.release_bus();
      if (status != STATUS_READY) break;

      // Every pop follows an EVLOG_COUNT that named its record, so an empty
      // pop (valid bit clear) is counted and judged at the end, unless a reset
      // has cleared the log since the count was read.
      if (!values[2][31]) begin
        if (epoch == count_epoch) empty_pops++;
        continue;
      end
      record = {values[2][7:0], values[1], values[0]};
      item.t_pop = t_end;
      item.timestamp = int'(record[71:50]);
      item.source = int'(record[49:46]);
      item.kind = int'(record[45:42]);
      item.aux = int'(record[41:32]);
      item.payload = int'(record[31:0]);
      item.epoch = epoch;
      events.push_back(item);
      if (trace_events && item.kind inside {0, 2, 3, 8})
        $display("[%0t] event source %0d type %0d aux %0d payload %0d", $time, item.source, item.kind,
                 item.aux, item.payload);
      calibrate(item);
    end
  endtask

  bit calibrated_by_release = 0;

  // The first reset-released record after the start-up release fixes the
  // origin of the microsecond timestamps to about one microsecond.
  function automatic void calibrate(event_t item);
    if (item.epoch == 0 && !calibrated_by_release && item.kind == EV_RESET_RELEASED &&
        item.source < 8 && release_time > 0.0) begin
      epoch_origin[0] = release_time - real'(item.timestamp) * US;
      calibrated_by_release = 1;
    end
  endfunction

  // EVLOG_COUNT is read alone, so that no burst ever runs on into EVLOG_POP
  task automatic read_evlog_count(output int count, output int status, output int count_epoch);
    logic [31:0] value;
    count_epoch = epoch;
    host.read_word(REG_EVLOG_COUNT, value, status);
    count = status == STATUS_READY ? int'(value) : 0;
  endtask

  task automatic poll_once(bit all_events);
    logic [31:0] values[$];
    logic [31:0] unused[$];
    int status;
    int count, count_epoch;
    real t_start, t_end;
    for (int dd = 0; dd < 4; dd++) begin
      poll_t item;
      host.acquire();
      host.transfer(1, display_block(dd), 1, unused, values, status, t_start, t_end);
      host.release_bus();
      item.t_start = t_start;
      item.t_end = t_end;
      item.status = status;
      item.value = int'(values[0]);
      polls[dd].push_back(item);
    end
    if (evlog_period > 0.0 && !all_events) return;
    read_evlog_count(count, status, count_epoch);
    if (count > 0) pop_events(all_events ? count : (count > 12 ? 12 : count), count_epoch);
  endtask

  task automatic poller();
    real next;
    while (!stop_polling) begin
      next = $realtime + poll_period;
      poll_once(0);
      wait_until(next);
    end
    polling_done = 1;
  endtask

  // -----------------------------------------------------------------------
  // scenario actions

  task automatic link_reset_action(int link, real t, real length);
    int status;
    logic [31:0] value;
    real deadline;

    wait_until(t);
    note($sformatf("link %0d reset requested", link));
    add_disturbance(link, t, t + length, "link reset");
    link_reset_shadow[link] = 1;
    host.write_word(REG_LINK_RESET, 32'(link_reset_shadow), status);
    check_status("LINK_RESET set", status, STATUS_READY);

    deadline = $realtime + 20.0 * line_period();
    while (`TB_LINK_RST_REQUEST[link] !== 1'b1 && $realtime < deadline) #(20000);
    if (`TB_LINK_RST_REQUEST[link] !== 1'b1) error($sformatf("link %0d reset never asserted after LINK_RESET", link));
    else begin
      host.read_word(link_block(link), value, status);
      check_status($sformatf("link %0d block read while in reset", link), status, STATUS_IN_RESET);
    end

    wait_until(t + length);
    host.acquire();
    link_reset_shadow[link] = 0;
    begin
      logic [31:0] unused[$];
      logic [31:0] values[$];
      real t_start, t_end;
      values.push_back(32'(link_reset_shadow));
      host.transfer(0, REG_LINK_RESET, 1, values, unused, status, t_start, t_end);
      check_status("LINK_RESET clear", status, STATUS_READY);
      deadline = $realtime + 100.0 * US;
      while (`TB_LINK_RST_REQUEST[link] !== 1'b0 && $realtime < deadline) @(posedge osc_clk);
      @(posedge osc_clk);
      #1000;
      host.transfer(1, link_block(link), 1, unused, values, status, t_start, t_end);
      check_status($sformatf("link %0d block read in the first cycle after reset", link), status,
                   first_answer(STATUS_READY));
    end
    host.release_bus();
  endtask

  task automatic display_reset_action(int display, real t, real length);
    int status;
    logic [31:0] value;
    real deadline;

    wait_until(t);
    note($sformatf("display %0d reset requested", display));
    display_reset_shadow[display] = 1;
    displays_held(4'(1 << display));
    host.write_word(REG_DISPLAY_RESET, 32'(display_reset_shadow), status);
    check_status("DISPLAY_RESET set", status, STATUS_READY);
    host.read_word(display_block(display), value, status);
    check_status($sformatf("display %0d block read while in reset", display), status, STATUS_IN_RESET);

    wait_until(t + length);
    host.acquire();
    display_reset_shadow[display] = 0;
    begin
      logic [31:0] unused[$];
      logic [31:0] values[$];
      real t_start, t_end;
      values.push_back(32'(display_reset_shadow));
      displays_released(4'(1 << display), h_active, h_total, v_active, v_total);
      host.transfer(0, REG_DISPLAY_RESET, 1, values, unused, status, t_start, t_end);
      check_status("DISPLAY_RESET clear", status, STATUS_READY);
      deadline = $realtime + 100.0 * US;
      while (`TB_DISPLAY_RST_REQUEST[display] !== 1'b0 && $realtime < deadline) @(posedge osc_clk);
      @(posedge osc_clk);
      #1000;

      // The block may still answer not-ready until its first status snapshot
      // after the reset, but it must be ready soon after.
      host.transfer(1, display_block(display), 1, unused, values, status, t_start, t_end);
      if (status != STATUS_READY && status != STATUS_IN_RESET)
        error($sformatf("display %0d block read in the first cycle after reset: status 0x%02h", display, status));
      deadline = $realtime + 50.0 * US;
      while (status != STATUS_READY && $realtime < deadline)
        host.transfer(1, display_block(display), 1, unused, values, status, t_start, t_end);
      check_status($sformatf("display %0d block 50 us after reset", display), status, first_answer(STATUS_READY));
    end
    host.release_bus();
  endtask

  task automatic reg_reset_action(real t, real length);
    logic [31:0] unused[$];
    logic [31:0] values[$];
    int status;
    real t_start, t_end;

    wait_until(t);
    host.acquire();
    note("register domain reset asserted");
    force `TB_REG_RST = 1'b1;
    #2000000;
    host.transfer(1, REG_ID, 1, unused, values, status, t_start, t_end);
    check_status("read while the register domain is in reset", status, 0);
    wait_until(t + length);
    release `TB_REG_RST;
    note("register domain reset released");
    open_log_epoch($realtime);
    @(posedge osc_clk);
    #1000;
    host.transfer(1, REG_ID, 1, unused, values, status, t_start, t_end);
    check_status("ID read in the first cycle after the register reset", status, first_answer(STATUS_READY));
    if (status == STATUS_READY && values[0] !== ID_VALUE)
      error($sformatf("ID reads 0x%08h after the register reset", values[0]));
    host.release_bus();

    // registers are back at their reset values; the host sets them again
    write_configuration();
    host.write_word(REG_LINK_RESET, 32'(link_reset_shadow), status);
    host.write_word(REG_DISPLAY_RESET, 32'(display_reset_shadow), status);
  endtask

  task automatic signal_off_action(int link, real t_start, real t_stop, bit stop_clock);
    wait_until(t_start);
    if (stop_clock) link_clock_off[link] = 1;
    else link_signal_off[link] = 1;
    wait_until(t_stop);
    link_clock_off[link] = 0;
    link_signal_off[link] = 0;
  endtask

  // A copy whose LINK_ENABLE bit a write clears is out from the end of the
  // write's frame until a later write sets the bit again.
  task automatic link_enable_action(int value, real t);
    logic [31:0] unused[$];
    logic [31:0] values[$];
    int  status;
    real t_start, t_end;

    wait_until(t);
    host.acquire();
    values.push_back(32'(value));
    host.transfer(0, REG_LINK_ENABLE, 1, values, unused, status, t_start, t_end);
    host.release_bus();
    check_status("LINK_ENABLE write", status, STATUS_READY);
    note($sformatf("LINK_ENABLE 0x%02h written", value));

    for (int k = 0; k < 8; k++) begin
      if (link_enable_shadow[k] && !value[k]) add_disturbance(k, t_end, 1.0e30, "link disabled");
      if (!link_enable_shadow[k] && value[k])
        foreach (disturbances[k][j])
          if (disturbances[k][j].reason == "link disabled" && disturbances[k][j].clear >= 1.0e30)
            disturbances[k][j].clear = t_end;
    end
    link_enable_shadow = 8'(value);
  endtask

  // -----------------------------------------------------------------------
  // register-domain resets inside a short pause of a link clock

  localparam real REG_PERIOD = 20000.0;

  // Pins of the register domain during its reset, checked at every register clock
  function automatic void check_pins_in_reset(int round);
    if (spi_miso !== 1'b0 || host_irq !== 1'b0 || panel_en !== 4'hF)
      error($sformatf("register reset %0d in the clock pause: spi_miso %b, host_irq %b, panel_en 0x%h", round,
                      spi_miso, host_irq, panel_en));
  endfunction

  // A one-word read of ID whose frame may be cut by the next reset. A frame
  // that runs to its end must read the ready status and the ID. The reset
  // abandons a cut frame and holds MISO low, so every bit received must be 0.
  task automatic pause_id_read(int round, bit last);
    logic [55:0] received;
    int  bits;
    real t_start;
    host.read_word_cut(REG_ID, received, bits, t_start);
    if (bits == 56) begin
      check_status($sformatf("ID read in the first cycle after register reset %0d in the clock pause", round),
                   int'(received[39:32]), first_answer(STATUS_READY));
      if (received[39:32] == STATUS_READY && received[31:0] !== ID_VALUE)
        error($sformatf("ID reads 0x%08h after register reset %0d in the clock pause", received[31:0], round));
    end else if (last) begin
      error($sformatf("ID read after the last register reset in the clock pause cut after %0d bits", bits));
    end else begin
      note($sformatf("ID read after register reset %0d cut by the next reset after %0d bits", round, bits));
      if (received != '0)
        error($sformatf("ID read cut by register reset %0d received 0x%014h in its first %0d bits", round + 1,
                        received, bits));
    end
  endtask

  // Resets of the register domain alone inside a pause of link k's clock. The
  // host writes SNAPSHOT of the link so that the word takes effect `lead`
  // register clocks before the first register clock edge of the pause, and
  // each reset starts 1 ns after the given edge of the pause, counted from
  // that first edge as 1. A read of ID starts in the first register clock
  // after every reset, and the host then reads the link block and the
  // configuration.
  task automatic pause_action(int link);
    action_t resets[$];
    int  lead = -1;
    int  i = clock_pause_index(link);
    real t_end_planned = steady_end(link, i, i) + clock_pause_after[link] * LINK_PERIOD;
    real t_effect, t_target, t_pause;
    int  status;
    int  count;
    logic [31:0] unused[$];
    logic [31:0] values[$];
    logic [31:0] expected[$];
    real t_start, t_end;

    foreach (actions[j]) begin
      if (actions[j].kind == "pause_reset" && actions[j].arg[0] == link) resets.push_back(actions[j]);
      if (actions[j].kind == "pause_snapshot" && actions[j].arg[0] == link) lead = actions[j].arg[1];
    end
    resets.sort() with (item.arg[1]);
    foreach (resets[r])
      if (resets[r].arg[1] < 1 || resets[r].arg[2] < 2 ||
          (r > 0 && resets[r].arg[1] <= resets[r - 1].arg[1] + resets[r - 1].arg[2]))
        error($sformatf("scenario line %0d: register resets in a clock pause start at edge 1 or later, last two clocks or more and do not overlap",
                        resets[r].line_number));

    // The write's last bit waits for the pause, so the bus is taken early.
    wait_until(t_end_planned - 60.0 * US);
    host.acquire();
    if ($realtime > t_end_planned - 16.0 * US)
      error($sformatf("link %0d: SPI bus not free in time for the clock pause", link));
    // The write's frame ends after the pause has started, so it runs beside
    // the resets below.
    if (lead >= 0) begin
      wait_until(t_end_planned - 16.0 * US);
      fork
        begin
          real deadline = $realtime + 40.0 * US;
          while (clock_pause_due[link] < 0.0 && $realtime < deadline) #(10000);
          if (clock_pause_due[link] >= 0.0) begin
            wait_until(clock_pause_due[link] - lead * REG_PERIOD);
            @(posedge osc_clk);
            #1000;
            t_target = $realtime;
          end
          host.last_edge_go = 1;
        end
        begin
          int write_status;
          host.write_word_held(link_block(link) + 1, 32'h1, write_status, t_effect);
          check_status($sformatf("link %0d SNAPSHOT write before the clock pause", link), write_status, STATUS_READY);
          if (clock_pause_due[link] < 0.0 || t_effect != t_target)
            error($sformatf("link %0d: SNAPSHOT write before the clock pause took effect at %0t, not %0d register clocks ahead of it",
                            link, longint'(t_effect), lead));
        end
      join_none
    end

    // Register clock edges are counted from the time the source planned for
    // the pause, so that none is missed while waiting for it.
    begin
      real deadline = t_end_planned + 40.0 * US;
      while (clock_pause_due[link] < 0.0 && $realtime < deadline) #(10000);
    end
    if (clock_pause_due[link] < 0.0) begin
      error($sformatf("link %0d: line %0d of frame %0d was never queued, so its clock did not pause", link,
                      clock_pause_line[link], clock_pause_frame[link]));
      host.release_bus();
      return;
    end
    t_pause = clock_pause_due[link];
    if ($realtime > t_pause) error($sformatf("link %0d: clock pause due at %0t, before the host was ready", link,
                                             longint'(t_pause)));
    wait_until(t_pause);

    // resets, counted in register clock edges from the pause
    count = 0;
    foreach (resets[r]) begin
      int round = r + 1;
      while (count < resets[r].arg[1]) begin
        @(posedge osc_clk);
        count++;
      end
      #1000;
      if (clock_pause_start[link] < t_pause - 1000.0 || clock_pause_start[link] > t_pause + 1000.0)
        error($sformatf("link %0d: clock pause started at %0t, planned for %0t", link,
                        longint'(clock_pause_start[link]), longint'(t_pause)));
      host.frame_cut = 1;
      force `TB_REG_RST = 1'b1;
      note($sformatf("register domain reset %0d asserted at register clock edge %0d of the pause of link %0d", round,
                     resets[r].arg[1], link));
      while (count < resets[r].arg[1] + resets[r].arg[2]) begin
        @(posedge osc_clk);
        count++;
        check_pins_in_reset(round);
      end
      #1000;
      release `TB_REG_RST;
      note($sformatf("register domain reset %0d released", round));
      open_log_epoch($realtime);
      if (spi_cs_n !== 1'b1) error($sformatf("host frame still open at the end of register reset %0d", round));
      @(posedge osc_clk);
      count++;
      #1000;
      host.frame_cut = 0;
      if (r < resets.size() - 1)
        fork
          pause_id_read(round, 0);
        join_none
      else
        pause_id_read(round, 1);
    end
    while (clock_pause_end[link] < 0.0) #(10000);
    note($sformatf("link %0d clock paused from %0t to %0t (%0d link clocks), line %0d of frame %0d ended %0d link clocks before it at %0t%s",
                   link, longint'(clock_pause_start[link]), longint'(clock_pause_end[link]), clock_pause_clocks[link],
                   clock_pause_line[link], clock_pause_frame[link], clock_pause_after[link], longint'(line_end[link][i]),
                   lead >= 0 ? $sformatf(", SNAPSHOT took effect at %0t", longint'(t_effect)) : ""));

    // The link block answers, nothing of the snapshot or the foreign frame is
    // left, and the configuration is kept.
    host.transfer(1, link_block(link), 16, unused, values, status, t_start, t_end);
    check_status($sformatf("link %0d block read after the clock pause", link), status, STATUS_READY);
    if (status == STATUS_READY) begin
      expected = '{32'h1B, 32'h0, 32'h0, values[3], 32'h0, 32'h0, 32'h0, 32'h0, HDR_EXPECT_VALUE, 32'(link_d_id(link)),
                   32'(link_s_id(link)), 32'h0, 32'h7FFFFFFF, 32'h80000000, 32'h0, 32'h0};
      foreach (expected[w])
        if (values[w] !== expected[w])
          error($sformatf("link %0d offset 0x%0h reads 0x%08h after the register reset in its clock pause, expected 0x%08h",
                          link, w, values[w], expected[w]));
    end
    configuration_words(expected);
    host.transfer(1, REG_H_ACTIVE, 7, unused, values, status, t_start, t_end);
    check_status("configuration read after the clock pause", status, STATUS_READY);
    for (int w = 0; w < 7; w++)
      if (status == STATUS_READY && values[w] !== expected[w])
        error($sformatf("register 0x%03h reads 0x%08h after the register reset in a clock pause, set to 0x%08h",
                        REG_H_ACTIVE + w, values[w], expected[w]));
    expected = '{32'(link_reset_shadow), 32'(display_reset_shadow), 32'(link_enable_shadow)};
    host.transfer(1, REG_LINK_RESET, 3, unused, values, status, t_start, t_end);
    check_status("reset registers read after the clock pause", status, STATUS_READY);
    for (int w = 0; w < 3; w++)
      if (status == STATUS_READY && values[w] !== expected[w])
        error($sformatf("register 0x%03h reads 0x%08h after the register reset in a clock pause, set to 0x%08h",
                        REG_LINK_RESET + w, values[w], expected[w]));
    host.release_bus();
  endtask

  // -----------------------------------------------------------------------
  // whole image reset through reset_n

  // Under the reset break, the first access after a reset expects the other answer
  function automatic int first_answer(int expected);
    if (break_mode != "" && scenario_break == "reset")
      return expected == STATUS_READY ? STATUS_IN_RESET : STATUS_READY;
    return expected;
  endfunction

  task automatic image_reset_action(real t, real length);
    logic [31:0] unused[$];
    logic [31:0] values[$];
    logic [31:0] defaults[$];
    int status;
    real t_start, t_end, t_rise, t_links, deadline;
    real loaded[4];

    wait_until(t);
    host.acquire();
    note("reset_n asserted");

    // The monitors drop their framing check while the serializers are held.
    foreach (loaded[dd]) begin
      loaded[dd] = fail_loaded_at[dd];
      fail_loaded_at[dd] = -1.0;
    end
    displays_held(4'hF);
    reset_n = 0;
    #2000000;
    host.transfer(1, REG_ID, 1, unused, values, status, t_start, t_end);
    check_status("read while reset_n is low", status, 0);
    if (values[0] !== 32'h0) error($sformatf("read while reset_n is low returns 0x%08h", values[0]));
    if (panel_en !== 4'h0 || host_irq !== 1'b0)
      error($sformatf("panel_en 0x%h and host_irq %b while reset_n is low", panel_en, host_irq));

    wait_until(t + length);
    reset_n = 1;
    t_rise = $realtime;
    note("reset_n released");
    open_log_epoch(t_rise);

    // A frame starting in the first register clock after the reset is ignored.
    deadline = $realtime + 10.0 * US;
    do begin
      @(posedge osc_clk);
      #1000;
    end while (`TB_REG_RST !== 1'b0 && $realtime < deadline);
    if (`TB_REG_RST !== 1'b0) error("register domain still in reset 10 us after reset_n");
    host.transfer(1, REG_ID, 1, unused, values, status, t_start, t_end);
    check_status("ID read in the first register clock after reset_n", status, first_answer(0));
    if (status == 0 && values[0] !== 32'h0)
      error($sformatf("ignored frame after reset_n returns 0x%08h", values[0]));
    host.transfer(1, REG_ID, 1, unused, values, status, t_start, t_end);
    check_status("ID read after reset_n", status, STATUS_READY);
    if (status == STATUS_READY && values[0] !== ID_VALUE)
      error($sformatf("ID reads 0x%08h after reset_n", values[0]));

    // configuration back at its reset values, links held by their clock watchdogs
    defaults = '{32'd1024, 32'd1344, 32'd768, 32'd806, 32'd32, 32'd2, 32'h0};
    host.transfer(1, REG_H_ACTIVE, defaults.size(), unused, values, status, t_start, t_end);
    check_status("geometry read after reset_n", status, STATUS_READY);
    foreach (defaults[i])
      if (values[i] !== defaults[i])
        error($sformatf("register 0x%03h reads 0x%08h after reset_n, reset value 0x%08h", REG_H_ACTIVE + i,
                        values[i], defaults[i]));
    defaults = '{32'h0, 32'h0, 32'hFF};
    host.transfer(1, REG_LINK_RESET, defaults.size(), unused, values, status, t_start, t_end);
    check_status("reset registers read after reset_n", status, STATUS_READY);
    foreach (defaults[i])
      if (values[i] !== defaults[i])
        error($sformatf("register 0x%03h reads 0x%08h after reset_n, reset value 0x%08h", REG_LINK_RESET + i,
                        values[i], defaults[i]));
    host.transfer(1, link_block(0), 1, unused, values, status, t_start, t_end);
    check_status("link 0 block read while its clock watchdog holds it", status, STATUS_IN_RESET);
    if (panel_en !== 4'h0) error($sformatf("panel_en 0x%h after reset_n before PANEL_CONTROL is written", panel_en));
    host.release_bus();

    // set-up again as at power-up, the links and displays held meanwhile
    link_reset_shadow = 8'hFF;
    host.write_word(REG_LINK_RESET, 32'hFF, status);
    check_status("LINK_RESET write after reset_n", status, STATUS_READY);
    display_reset_shadow = 4'hF;
    displays_held(4'hF);
    host.write_word(REG_DISPLAY_RESET, 32'hF, status);
    check_status("DISPLAY_RESET write after reset_n", status, STATUS_READY);
    write_configuration();
    host.load_header_expectations();
    if (load_fail_pattern) load_fail_patterns();
    if (panel_en !== 4'hF) error($sformatf("panel_en 0x%h after PANEL_CONTROL", panel_en));

    // displays, with an access in the first cycle after their reset
    note("image set up again after reset_n");
    host.acquire();
    display_reset_shadow = 4'h0;
    values = '{32'h0};
    displays_released(4'hF, h_active, h_total, v_active, v_total);
    host.transfer(0, REG_DISPLAY_RESET, 1, values, unused, status, t_start, t_end);
    check_status("DISPLAY_RESET clear after reset_n", status, STATUS_READY);
    deadline = $realtime + 100.0 * US;
    while (`TB_DISPLAY_RST_REQUEST[0] !== 1'b0 && $realtime < deadline) @(posedge osc_clk);
    @(posedge osc_clk);
    #1000;
    host.transfer(1, display_block(0), 1, unused, values, status, t_start, t_end);
    if (status != STATUS_READY && status != STATUS_IN_RESET)
      error($sformatf("display 0 block read in the first cycle after reset_n: status 0x%02h", status));
    deadline = $realtime + 50.0 * US;
    while (status != STATUS_READY && $realtime < deadline)
      host.transfer(1, display_block(0), 1, unused, values, status, t_start, t_end);
    check_status("display 0 block 50 us after its release after reset_n", status, first_answer(STATUS_READY));
    host.release_bus();

    // The host keeps the links in reset past their own 1.31 ms hold, so that
    // its release ends their reset.
    wait_until(t_rise + 65536.0 * 20000.0 + 20.0 * US);
    host.acquire();
    link_reset_shadow = 8'h00;
    values = '{32'h0};
    host.transfer(0, REG_LINK_RESET, 1, values, unused, status, t_start, t_end);
    check_status("LINK_RESET clear after reset_n", status, STATUS_READY);
    t_links = $realtime;
    deadline = $realtime + 100.0 * US;
    while (`TB_LINK_RST_REQUEST[0] !== 1'b0 && $realtime < deadline) @(posedge osc_clk);
    @(posedge osc_clk);
    #1000;
    host.transfer(1, link_block(0), 1, unused, values, status, t_start, t_end);
    check_status("link 0 block read in the first cycle after its release after reset_n", status,
                 first_answer(STATUS_READY));
    host.release_bus();

    note("links released after reset_n");
    for (int k = 0; k < 8; k++) add_disturbance(k, t, t_links, "image reset");
    foreach (loaded[dd]) fail_loaded_at[dd] = loaded[dd];
  endtask

  // -----------------------------------------------------------------------
  // geometry change with every link and display held

  // The host holds every link and display, writes the new geometry and lets
  // the displays go a given time after that write. The links stay in reset to
  // the end, so the displays run in ACQUIRE at the new nominal timing. The
  // bus is kept throughout, so that no poll delays the release.
  task automatic geometry_reset_action(action_t a, real t);
    logic [31:0] unused[$];
    logic [31:0] values[$];
    int status;
    real t_start, t_end, t_written;

    wait_until(t);
    host.acquire();
    note($sformatf("links and displays held for the geometry %0d %0d %0d %0d", a.arg[2], a.arg[3], a.arg[4],
                   a.arg[5]));
    for (int k = 0; k < 8; k++) add_disturbance(k, $realtime, 1.0e30, "link reset");
    link_reset_shadow = 8'hFF;
    values = '{32'hFF};
    host.transfer(0, REG_LINK_RESET, 1, values, unused, status, t_start, t_end);
    check_status("LINK_RESET write before the geometry change", status, STATUS_READY);
    display_reset_shadow = 4'hF;
    displays_held(4'hF);
    values = '{32'hF};
    host.transfer(0, REG_DISPLAY_RESET, 1, values, unused, status, t_start, t_end);
    check_status("DISPLAY_RESET write before the geometry change", status, STATUS_READY);
    values = '{32'(a.arg[2]), 32'(a.arg[3]), 32'(a.arg[4]), 32'(a.arg[5])};
    host.transfer(0, REG_H_ACTIVE, values.size(), values, unused, status, t_start, t_end);
    check_status("geometry change", status, STATUS_READY);

    t_written = t_end;
    wait_until(t_written + a.arg[6] * US);
    display_reset_shadow = 4'h0;
    displays_released(4'hF, a.arg[2], a.arg[3], a.arg[4], a.arg[5], 1);
    values = '{32'h0};
    host.transfer(0, REG_DISPLAY_RESET, 1, values, unused, status, t_start, t_end);
    check_status("DISPLAY_RESET release after the geometry change", status, STATUS_READY);
    host.release_bus();
    note($sformatf("displays released %0.1f us after the geometry write", (t_start - t_written) / US));
  endtask

  // Longest time the clock monitor holds a returning link in reset
  localparam real CLOCK_RETURN_HOLD = 65536.0 * 20000.0;

  task automatic start_actions();
    foreach (actions[j]) begin
      action_t a = actions[j];
      real t;
      case (a.kind)
        "clock_stop": begin
          t = slot_time(a.arg[0], a.arg[1] * v_total + a.arg[2]);
          add_disturbance(a.arg[0], t, t + a.arg[3] * line_period() + CLOCK_RETURN_HOLD, "clock stop");
          fork
            signal_off_action(a.arg[0], t, t + a.arg[3] * line_period(), 1);
          join_none
        end
        "los": begin
          t = slot_time(a.arg[0], a.arg[1] * v_total + a.arg[2]);
          add_disturbance(a.arg[0], t, t + a.arg[3] * line_period(), "loss of signal");
          fork
            signal_off_action(a.arg[0], t, t + a.arg[3] * line_period(), 0);
          join_none
        end
        "lose_both": begin
          real t_a = slot_time(a.arg[0], a.arg[1] * v_total + a.arg[2]);
          real t_b = slot_time(a.arg[0] + 4, a.arg[1] * v_total + a.arg[2]);
          real length = a.arg[3] * line_period();
          add_disturbance(a.arg[0], t_a, t_a + length, "both copies lost");
          add_disturbance(a.arg[0] + 4, t_b, t_b + length, "both copies lost");
          fork
            signal_off_action(a.arg[0], t_a, t_a + length, 0);
            signal_off_action(a.arg[0] + 4, t_b, t_b + length, 0);
          join_none
        end
        "link_start": begin
          t = slot_time(a.arg[0], a.arg[1] * v_total) - 3.0 * line_period();
          add_disturbance(a.arg[0], 0.0, t, "late start");
          fork
            signal_off_action(a.arg[0], 0.0, t, 0);
          join_none
        end
        "count_restart": begin
          t = slot_time(a.arg[0], a.arg[1] * v_total) - line_period();
          add_disturbance(a.arg[0], t, t, "count restart");
        end
        "link_reset": begin
          t = slot_time(a.arg[0], a.arg[1] * v_total + a.arg[2]);
          fork
            link_reset_action(a.arg[0], t, a.arg[3] * line_period());
          join_none
        end
        "display_reset": begin
          t = frame_time(a.arg[0], a.arg[1], a.arg[2]);
          fork
            display_reset_action(a.arg[0], t, a.arg[3] * line_period());
          join_none
        end
        "reg_reset": begin
          t = frame_time(0, a.arg[0], a.arg[1]);
          fork
            reg_reset_action(t, a.arg[2] * line_period());
          join_none
        end
        "link_enable": begin
          t = frame_time(0, a.arg[0], a.arg[1]);
          fork
            link_enable_action(a.arg[2], t);
          join_none
        end
        "geometry_reset": begin
          t = frame_time(0, a.arg[0], a.arg[1]);
          video_end = t;
          fork
            geometry_reset_action(a, t);
          join_none
        end
        "image_reset": begin
          t = frame_time(0, a.arg[0], a.arg[1]);
          fork
            image_reset_action(t, a.arg[2] * line_period());
          join_none
        end
        "clock_pause": begin
          fork
            pause_action(a.arg[0]);
          join_none
        end
        "link_snapshot": begin
          t = slot_time(a.arg[0], a.arg[1] * v_total);
          fork
            host.link_snapshot(a.arg[0], a.arg[1], t, frame_time(0, frames, 0));
          join_none
        end
        "snapshot": begin
          t = frame_time(0, a.arg[0], v_active);
          fork
            host.snapshot_round(a.arg[0], t, frame_time(0, frames, 0));
          join_none
        end
        default: ;
      endcase
    end
  endtask

  // -----------------------------------------------------------------------
  // scoreboard

  int matched_panel[4][MAX_LINES];

  function automatic bit lost_on_both(int display, int i);
    bit lost = !line_intact[display][i] && !line_intact[display + 4][i];
    if (scenario_break == "truth" && break_mode != "")
      lost = lost || !line_intact[display][i] || !line_intact[display + 4][i];
    return lost;
  endfunction

  function automatic bit must_show(int display, int i);
    if (scenario_break == "truth" && break_mode != "" && lost_on_both(display, i)) return 0;
    return usable(display, i) || usable(display + 4, i);
  endfunction

  // A register-domain reset or reset_n clears the log, so a record due within
  // the match window before the reset ends may have been lost with it.
  real log_cleared_at[$];

  // The register domain's log starts again at t, after a reset of the
  // register domain alone or of the whole image
  function automatic void open_log_epoch(real t);
    log_cleared_at.push_back(t);
    epoch++;
    epoch_origin[epoch] = t;
    epoch_calibrated[epoch] = 1;
  endfunction

  function automatic bit log_cleared_near(real t);
    foreach (log_cleared_at[j])
      if (t <= log_cleared_at[j] && t >= log_cleared_at[j] - 40.0 * line_period()) return 1;
    return 0;
  endfunction

  function automatic bit logged(int display, int line, real t);
    if (scenario_break == "log" && break_mode != "") return 0;
    if (log_cleared_near(t)) return 1;
    foreach (events[j]) begin
      event_t e = events[j];
      if (e.source == 8 + display && e.kind == EV_FAILED_LINES && line >= e.aux && line < e.aux + 32 &&
          e.payload[line - e.aux]) begin
        real te = event_time(e);
        real distance = te - t;
        if (distance < 0) distance = -distance;
        if (te >= 0.0 && distance <= 40.0 * line_period()) return 1;
      end
    end
    return 0;
  endfunction

  function automatic int lock_state(poll_t p);
    return (p.value >> display_lock_lsb) & 3;
  endfunction

  // Lock state across [t0, t1]: the state that the last poll before and the
  // first poll after both read, when no lock-state record falls between. A
  // busy log spaces the polls out, so a whole LOCKED spell can lie between two
  // SLEW polls.
  function automatic int bracket_state(int display, real t0, real t1);
    int prior = -1;
    int later = -1;
    foreach (polls[display][j]) begin
      if (polls[display][j].t_end <= t0) prior = j;
      if (polls[display][j].t_start >= t1 && later < 0) later = j;
    end
    if (prior < 0 || later < 0) return -1;
    if (polls[display][prior].status != STATUS_READY || polls[display][later].status != STATUS_READY) return -1;
    if (lock_state(polls[display][prior]) != lock_state(polls[display][later])) return -1;
    foreach (events[j])
      if (events[j].source == 8 + display && events[j].kind == EV_LOCK_STATE) begin
        real te = event_time(events[j]);
        if (te >= polls[display][prior].t_start - 2.0 * US && te <= polls[display][later].t_end + 2.0 * US)
          return -1;
      end
    return lock_state(polls[display][prior]);
  endfunction

  function automatic real first_locked(int display);
    foreach (polls[display][j])
      if (polls[display][j].status == STATUS_READY && lock_state(polls[display][j]) == LOCKED &&
          polls[display][j].t_start > fail_loaded_at[display])
        return polls[display][j].t_end;
    return -1.0;
  endfunction

  // A display reset returns the display to its power-up state, so, as after
  // power-up, its panel timing may restart until it is locked again.
  function automatic bit before_relock(int display, real t);
    foreach (actions[m])
      if (actions[m].kind == "display_reset" && actions[m].arg[0] == display || actions[m].kind == "image_reset") begin
        real t_reset = actions[m].kind == "image_reset" ? frame_time(0, actions[m].arg[0], actions[m].arg[1]) :
                       frame_time(display, actions[m].arg[1], actions[m].arg[2]);
        real relock = -1.0;
        bit  left_lock = 0;
        if (t < t_reset) continue;
        // The host's write may wait for the SPI bus, so the reset is taken as
        // seen once a poll no longer reads LOCKED.
        foreach (polls[display][j])
          if (relock < 0.0 && polls[display][j].t_start > t_reset) begin
            if (polls[display][j].status != STATUS_READY || lock_state(polls[display][j]) != LOCKED)
              left_lock = 1;
            else if (left_lock)
              relock = polls[display][j].t_end;
          end
        if (relock < 0.0 || t < relock) return 1;
      end
    return 0;
  endfunction

  // Source steps. Source line i comes after the step of display d when its
  // slot has moved. The move limit is half the lock window less the
  // settling bound of 4 pixel clocks (specification, Frame lock, States).
  // A step within it keeps LOCKED and the loop pulls the panel over, so
  // step_pull gives the step then and 0 for a larger one, which must end
  // LOCKED before any line is shown at the old phase.
  function automatic bit after_step(int display, int i);
    return step_line(display) >= 0 && i >= step_line(display);
  endfunction

  // A move of the later copy alone (link_step) leaves the reference where it
  // was, so every line after it that an admitted copy brought intact must be
  // shown as video, whatever the polls around it read.
  function automatic bit after_link_step(int display, int i);
    for (int c = 0; c < 2; c++)
      if (link_step_line(display + 4 * c) >= 0 && i >= link_step_line(display + 4 * c)) return 1;
    return 0;
  endfunction

  function automatic real step_pull(int display);
    int limit = lock_window / 2 - 4;
    return step_pixels[display] <= limit && step_pixels[display] >= -limit ? real'(step_pixels[display]) : 0.0;
  endfunction

  real   latencies[4][$];
  string latency_where[4][$];
  int    latency_line[4][$];
  int  video_ok[4];
  int  fail_ok[4];
  int  latency_count[4];
  real latency_min[4];
  real latency_max[4];
  real latency_sum[4];
  int  window_lines[4] = '{0, 0, 0, 0};

  function automatic void judge_panel_lines();
    real t_last[4] = '{0.0, 0.0, 0.0, 0.0};
    real locked_at[4];
    real T = line_period();
    real nominal = LATENCY_LINES * T;
    real tolerance = latency_tolerance * PIX_PERIOD;

    if (break_mode != "" && scenario_break == "latency") nominal += 3.0 * tolerance;

    for (int dd = 0; dd < 4; dd++) begin
      locked_at[dd] = first_locked(dd);
      latency_min[dd] = 1.0e9;
      latency_max[dd] = -1.0e9;
      for (int i = 0; i < MAX_LINES; i++) matched_panel[dd][i] = -1;
    end

    foreach (panel_lines[j]) begin
      panel_line_t p = panel_lines[j];
      int dd = p.display;
      int best = -1;
      real best_distance = 1.0e18;
      real reference;
      real delta;
      int state;
      int i;
      int primary, secondary, chosen, window;
      string where;

      if (p.t_start > video_end - T) continue;
      if (p.t_start > t_last[dd]) t_last[dd] = p.t_start;
      if (fail_loaded_at[dd] < 0.0 || p.t_start < fail_loaded_at[dd] + 2.0 * T) continue;

      // The panel keeps running while the log is drained, past the frames the
      // scenario asked for.
      if (run_end > 0.0 && p.t_start > run_end) continue;

      if ((p.line >= v_active || p.width != h_active) &&
          (locked_at[dd] < 0.0 || p.t_start < locked_at[dd] || before_relock(dd, p.t_start))) begin
        warnings++;
        note($sformatf("display %0d: panel line %0d of width %0d at %0t before the first lock",
                       dd, p.line, p.width, longint'(p.t_start)));
        continue;
      end
      if (p.line >= v_active || p.width != h_active) begin
        error($sformatf("display %0d: panel line %0d of width %0d at %0t, outside the %0dx%0d geometry",
                        dd, p.line, p.width, longint'(p.t_start), h_active, v_active));
        continue;
      end

      judge_unlocked_line(p);
      references_at(dd, p.t_start, primary, secondary, window);
      if (primary < 0) continue;
      chosen = primary;
      best = nearest_source_frame(dd, primary, p.line, p.t_start, nominal, best_distance);
      if (window >= 0 && references[dd][window].link != references[dd][primary].link) begin
        window_lines[dd]++;
        if (trace_reference)
          $display("display %0d: panel line %0d at %0t, %s, %0.1f pixel clocks after the first lag, judged against reference %0d, not %0d",
                   dd, p.line, longint'(p.t_start),
                   p.is_fail ? "fail pattern" : (p.video_frame >= 0 ? $sformatf("video of frame %0d", p.video_frame) : "neither"),
                   (p.t_start - references[dd][window].t_from + RECORD_PATH_MIN) / PIX_PERIOD, primary, window);
      end

      // In a change other than a first lag, video goes with the reference
      // that puts its own frame nearest, and any other line with the new one.
      if (secondary >= 0) begin
        real distance;
        int  frame = nearest_source_frame(dd, secondary, p.line, p.t_start, nominal, distance);
        if (p.video_frame < 0 ||
            (frame == p.video_frame && (best != p.video_frame || distance < best_distance))) begin
          chosen = secondary;
          best = frame;
          best_distance = distance;
        end
      end
      if (best < 0) continue;
      i = best * v_total + p.line;
      reference = reference_arrival(references[dd][chosen], i);
      delta = (p.t_start - reference - nominal) / PIX_PERIOD;
      state = bracket_state(dd, p.t_start, p.t_start + h_total * PIX_PERIOD);
      where = $sformatf("display %0d frame %0d line %0d at %0t, reference copy %s", dd, best, p.line,
                        longint'(p.t_start), references[dd][chosen].link < 4 ? "A" : "B");
      if (best_distance < 0.5 * T) matched_panel[dd][i] = j;

      if (p.video_frame >= 0) begin
        if (p.video_frame != best) begin
          if (state == LOCKED)
            error($sformatf("%s: shows line %0d of frame %0d instead", where, p.line, p.video_frame));
          continue;
        end
        if (state == LOCKED) begin
          latency_count[dd]++;
          latency_sum[dd] += delta;
          if (delta < latency_min[dd]) latency_min[dd] = delta;
          if (delta > latency_max[dd]) latency_max[dd] = delta;
          latencies[dd].push_back(delta);
          latency_where[dd].push_back(where);
          latency_line[dd].push_back(i);
          if (delta > latency_tolerance || delta < -latency_tolerance)
            error($sformatf("%s: latency off by %0.1f pixel clocks", where, delta));
          else video_ok[dd]++;
        end else if (state < 0 && (delta > latency_tolerance || delta < -latency_tolerance)) begin
          // Only LOCKED shows video, so a video line is judged even where the
          // polls around it disagree, as when LOCKED ends between two polls.
          error($sformatf("%s: latency off by %0.1f pixel clocks, polls around it not both LOCKED",
                          where, delta));
        end
        if (lost_on_both(dd, i))
          error($sformatf("%s: video shown for a line lost on both copies", where));
        else if (!before_relock(dd, p.t_start) && !admitted_copy_brought(dd, i, p.t_start))
          error($sformatf("%s: video shown, but the line is intact only on a copy not admitted at its start (%s)",
                          where, usable_copies(dd, i, p.t_start)));
        if (state == SLEW)
          error($sformatf("%s: video shown while slewing", where));
      end else if (p.is_fail) begin
        if (state == LOCKED && must_show(dd, i))
          error($sformatf("%s: fail pattern shown for a line intact on %s", where,
                          usable(dd, i) ? (usable(dd + 4, i) ? "both copies" : "copy A") : "copy B"));
        else if (after_link_step(dd, i) && must_show(dd, i) && locked_at[dd] >= 0.0 && p.t_start > locked_at[dd] &&
                 !before_relock(dd, p.t_start))
          error($sformatf("%s: fail pattern shown in state %0d for a line intact on %s after the later copy alone moved",
                          where, state, usable(dd, i) ? (usable(dd + 4, i) ? "both copies" : "copy A") : "copy B"));
        else if ((lost_on_both(dd, i) && locked_at[dd] >= 0.0 && p.t_start > locked_at[dd]) || state == SLEW) begin
          if (!logged(dd, p.line, p.t_start))
            error($sformatf("%s: fail pattern shown but not in the event log", where));
          else fail_ok[dd]++;
        end else if (!must_show(dd, i) && locked_at[dd] >= 0.0 && p.t_start > locked_at[dd] &&
                     p.t_start < run_end - 40.0 * T && !before_relock(dd, p.t_start)) begin
          // A line intact only on a copy not yet admitted is lost to the
          // display as well, so its fail pattern must be logged too.
          if (!logged(dd, p.line, p.t_start))
            error($sformatf("%s: fail pattern shown for a line with no admitted intact copy, but not in the event log",
                            where));
          else fail_ok[dd]++;
        end else if (after_step(dd, i) && p.t_start < run_end - 40.0 * T) begin
          // The polls around a line can straddle the end of LOCKED, so a fail
          // line after a source step is held to the log whatever they read.
          if (!logged(dd, p.line, p.t_start))
            error($sformatf("%s: fail pattern shown after the source step but not in the event log", where));
          else fail_ok[dd]++;
        end
      end else begin
        error($sformatf("%s: neither video nor fail pattern (pixel %0d is 0x%06h, frame %0d has 0x%06h)",
                        where, p.first_bad_pixel, p.got, best, p.expected));
      end
    end

    // The latency of a display must not wander. The mean is taken before a
    // source step where there are lines, because a step within the move
    // limit leaves the panel behind by the step until the loop has pulled it
    // over. Those lines may lie that much further off, on the side of the
    // old phase.
    for (int dd = 0; dd < 4; dd++) begin
      real mean = 0.0;
      int counted = 0;
      int reported = 0;
      if (latencies[dd].size() == 0) continue;
      foreach (latencies[dd][j])
        if (!after_step(dd, latency_line[dd][j])) begin
          mean += latencies[dd][j];
          counted++;
        end
      if (counted == 0)
        foreach (latencies[dd][j]) begin
          mean += latencies[dd][j];
          counted++;
        end
      mean = mean / counted;
      foreach (latencies[dd][j]) begin
        real pulled = after_step(dd, latency_line[dd][j]) ? step_pull(dd) : 0.0;
        real low = mean - LATENCY_SPREAD - (pulled > 0.0 ? pulled : 0.0);
        real high = mean + LATENCY_SPREAD - (pulled < 0.0 ? pulled : 0.0);
        if ((latencies[dd][j] > high || latencies[dd][j] < low) && reported < 5) begin
          error($sformatf("%s: latency %0.1f pixel clocks, %0.1f from the display's mean", latency_where[dd][j],
                          latencies[dd][j], latencies[dd][j] - mean));
          reported++;
        end
      end
    end

    // every failed-line record must name lines that did show the fail pattern
    foreach (events[j]) begin
      event_t e = events[j];
      real te = event_time(e);
      int dd = e.source - 8;
      if (e.kind != EV_FAILED_LINES || dd < 0 || dd > 3 || te < 0.0) continue;
      if (locked_at[dd] < 0.0 || te < locked_at[dd] + 2.0 * v_total * T || te > t_last[dd] - 2.0 * v_total * T) continue;
      for (int b = 0; b < 32; b++) begin
        bit found = 0;
        if (!e.payload[b] || e.aux + b >= v_active) continue;
        foreach (panel_lines[m])
          if (panel_lines[m].display == dd && panel_lines[m].line == e.aux + b && panel_lines[m].is_fail &&
              panel_lines[m].t_start > te - 40.0 * T && panel_lines[m].t_start < te + 40.0 * T)
            found = 1;
        if (!found)
          error($sformatf("display %0d: failed-line record at %0t names line %0d, which showed no fail pattern",
                          dd, longint'(te), e.aux + b));
      end
    end

    // every line lost on both copies while the panel ran must have been shown
    for (int dd = 0; dd < 4; dd++) begin
      if (locked_at[dd] < 0.0) continue;
      for (int i = v_total; i < (frames + 1) * v_total; i++) begin
        real due;
        if (i % v_total >= v_active || !lost_on_both(dd, i) || matched_panel[dd][i] >= 0) continue;
        due = due_time(dd, i, nominal);
        if (due < 0.0 || due < locked_at[dd] || due > t_last[dd] - 2.0 * T) continue;
        if (!judged_unlocked(dd, due))
          error($sformatf("display %0d frame %0d line %0d: lost on both copies, no panel line found for it",
                          dd, i / v_total, i % v_total));
      end
    end
  endfunction

  // The panel frame may differ from its nominal length by the line trim and,
  // while slewing, by at most one line.
  function automatic void judge_frame_steps();
    real T = line_period();
    real limit = T + (v_total + 2) * PIX_PERIOD;
    for (int dd = 0; dd < 4; dd++) begin
      real locked_at = first_locked(dd);
      real previous = -1.0;
      int previous_frame = -1;
      if (locked_at < 0.0) continue;
      foreach (panel_lines[j]) begin
        panel_line_t p = panel_lines[j];
        bit reset_near = 0;
        if (p.display != dd || p.line != 0) continue;
        if (p.t_start > video_end) break;
        foreach (actions[m])
          if (actions[m].kind == "display_reset" && actions[m].arg[0] == dd) begin
            real t_reset = frame_time(dd, actions[m].arg[1], actions[m].arg[2]);
            if (p.t_start > t_reset - 2.0 * v_total * T &&
                p.t_start < t_reset + (actions[m].arg[3] + 3 * v_total) * T)
              reset_near = 1;
          end
        if (before_relock(dd, p.t_start)) reset_near = 1;
        if (previous >= 0.0 && p.panel_frame == previous_frame + 1 && previous > locked_at && !reset_near) begin
          real step = p.t_start - previous - v_total * T;
          if (step > limit || step < -limit)
            error($sformatf("display %0d: panel frame at %0t moved by %0.1f pixel clocks against the nominal frame",
                            dd, longint'(p.t_start), step / PIX_PERIOD));
        end
        previous = p.t_start;
        previous_frame = p.panel_frame;
      end
    end
  endfunction

  // Panel lines with the number of source line i shown within two frames of
  // it, each with its distance from the due time on every reference
  function automatic void trace_expected_line(int display, int i);
    real T = line_period();
    real nominal = LATENCY_LINES * T;
    foreach (panel_lines[j]) begin
      panel_line_t p = panel_lines[j];
      string away = "";
      if (p.display != display || p.line != i % v_total) continue;
      if (p.t_start < frame_time(display, i / v_total - 2, 0) || p.t_start > frame_time(display, i / v_total + 3, 0))
        continue;
      foreach (references[display][m])
        away = {away, $sformatf(" %0.2f", (p.t_start - reference_arrival(references[display][m], i) - nominal) / T)};
      $display("display %0d line %0d: panel frame %0d at %0t, %s, state %0d, lines from the due time on references%s",
               display, p.line, p.panel_frame, longint'(p.t_start),
               p.is_fail ? "fail pattern" : (p.video_frame >= 0 ? $sformatf("video of frame %0d", p.video_frame) : "neither"),
               bracket_state(display, p.t_start, p.t_start + h_total * PIX_PERIOD), away);
    end
  endfunction

  function automatic int last_poll_before(int display, real t);
    int last = -1;
    foreach (polls[display][m])
      if (polls[display][m].t_end < t) last = m;
    return last;
  endfunction

  function automatic void judge_expectations();
    real warm = 0.0;
    for (int dd = 0; dd < 4; dd++) begin
      real t = first_locked(dd);
      if (t < 0.0 || t > frame_time(dd, lock_by, 0))
        error($sformatf("display %0d not LOCKED by frame %0d", dd, lock_by));
      if (t > warm) warm = t;
      if (last_poll_before(dd, video_end) < 0 || lock_state(polls[dd][last_poll_before(dd, video_end)]) != LOCKED)
        error($sformatf("display %0d not LOCKED at the end%s", dd, video_end < 1.0e30 ? " of the video" : ""));
      if (video_ok[dd] < 2 * v_active)
        error($sformatf("display %0d: only %0d lines judged as locked video", dd, video_ok[dd]));
    end

    foreach (actions[j]) begin
      action_t a = actions[j];
      case (a.kind)
        "expect_locked": begin
          real t0 = frame_time(a.arg[0], a.arg[1], 0);
          real t1 = frame_time(a.arg[0], a.arg[2], 0);
          foreach (polls[a.arg[0]][m]) begin
            poll_t p = polls[a.arg[0]][m];
            if (p.t_start >= t0 && p.t_end <= t1 && (p.status != STATUS_READY || lock_state(p) != LOCKED)) begin
              error($sformatf("display %0d left LOCKED (state %0d, status 0x%02h) at %0t, scenario line %0d",
                              a.arg[0], lock_state(p), p.status, longint'(p.t_start), a.line_number));
              break;
            end
          end
        end
        "expect_video", "expect_fail": begin
          int i = a.arg[1] * v_total + a.arg[2];
          int m = matched_panel[a.arg[0]][i];
          if (trace_reference) trace_expected_line(a.arg[0], i);
          if (m < 0)
            error($sformatf("display %0d frame %0d line %0d: not found on the panel, scenario line %0d",
                            a.arg[0], a.arg[1], a.arg[2], a.line_number));
          else if (a.kind == "expect_video" && panel_lines[m].video_frame != a.arg[1])
            error($sformatf("display %0d frame %0d line %0d: expected video, scenario line %0d",
                            a.arg[0], a.arg[1], a.arg[2], a.line_number));
          else if (a.kind == "expect_fail" && (!panel_lines[m].is_fail ||
                   !logged(a.arg[0], a.arg[2], panel_lines[m].t_start)))
            error($sformatf("display %0d frame %0d line %0d: expected the fail pattern and a log record, scenario line %0d",
                            a.arg[0], a.arg[1], a.arg[2], a.line_number));
        end
        "expect_event": begin
          int count = 0;
          foreach (events[m]) begin
            real te = event_time(events[m]);
            if ((a.arg[0] < 0 || events[m].source == a.arg[0]) && events[m].kind == a.arg[1] && te > warm)
              count++;
          end
          if (count < a.arg[2] || count > a.arg[3])
            error($sformatf("%0d records of source %0d type %0d after warm-up, expected %0d to %0d, scenario line %0d",
                            count, a.arg[0], a.arg[1], a.arg[2], a.arg[3], a.line_number));
        end
        "expect_first_lag_window": begin
          if (a.arg[0] < 0 || a.arg[0] > 3)
            error($sformatf("no display %0d, scenario line %0d", a.arg[0], a.line_number));
          else if (window_lines[a.arg[0]] < a.arg[1])
            error($sformatf("display %0d: %0d lines in the record path after a first lag, expected %0d or more, scenario line %0d",
                            a.arg[0], window_lines[a.arg[0]], a.arg[1], a.line_number));
        end
        "expect_state": begin
          bit seen = 0;
          foreach (polls[a.arg[0]][m])
            if (polls[a.arg[0]][m].status == STATUS_READY && lock_state(polls[a.arg[0]][m]) == a.arg[1] &&
                polls[a.arg[0]][m].t_start > first_locked(a.arg[0]))
              seen = 1;
          if (!seen)
            error($sformatf("display %0d never reported state %0d after locking, scenario line %0d",
                            a.arg[0], a.arg[1], a.line_number));
        end
        default: ;
      endcase
    end

    foreach (events[j])
      if (events[j].kind == 12)
        error($sformatf("display %0d dropped %0d event records", events[j].source - 8, events[j].payload & 'hFFFF));
    if (evlog_overflow != 0) error($sformatf("event log overflowed (%0d records lost)", evlog_overflow));
  endfunction

  function automatic void report();
    int kinds[16];
    for (int dd = 0; dd < 4; dd++)
      $display("display %0d: %0d video lines at latency, %0d fail lines logged, latency %0.1f to %0.1f (mean %0.2f) pixel clocks, first LOCKED at %0t",
               dd, video_ok[dd], fail_ok[dd], latency_count[dd] ? latency_min[dd] : 0.0,
               latency_count[dd] ? latency_max[dd] : 0.0,
               latency_count[dd] ? latency_sum[dd] / latency_count[dd] : 0.0, longint'(first_locked(dd)));
    foreach (kinds[t]) kinds[t] = 0;
    foreach (events[j]) kinds[events[j].kind]++;
    $display("event records: %0d (sync lost %0d, sync %0d, admitted %0d, out %0d, clock stop %0d, release %0d, lock %0d, failed lines %0d, copy changes %0d, torn %0d)",
             events.size(), kinds[0], kinds[1], kinds[2], kinds[3], kinds[4], kinds[5], kinds[8], kinds[9],
             kinds[10], kinds[11]);
    for (int link = 0; link < 8; link++) begin
      int intact = 0;
      int scheduled = 0;
      for (int i = 0; i < MAX_LINES; i++) begin
        scheduled += line_scheduled[link][i];
        intact += line_intact[link][i];
      end
      $display("link %0d: %0d lines sent, %0d intact, offset %0d", link, scheduled, intact,
               link < 4 ? 0 : skew_lines[link % 4]);
    end
  endfunction

  // A serializer that sends its slots last to first shows no full-width DE
  // run in the VESA order but plenty in the reversed one.
  function automatic void check_slot_order(int full_lines[2], int display);
    string message;
    if (full_lines[0] >= full_lines[1] / 2) return;
    message = $sformatf("display %0d: %0d full-width lines in the VESA slot order, %0d with the slots reversed",
                        display, full_lines[0], full_lines[1]);
    if (g_monitor[0].monitor.mirrored) note({message, " (accepted under +lvds_mirror)"});
    else error({message, "; the serializer sends slot 6 first"});
  endfunction

  // -----------------------------------------------------------------------
  // reference copy, panel frames, log reads and run figures

  // Reference copy of each display over time. The frame lock takes the earlier
  // copy at the first lag after an admission, and the remaining copy when the
  // reference leaves before that lag. Any other drop of the reference keeps
  // the phase through the lag of the copy that stays, so the reference stays
  // too. A panel line is judged against the reference in force when its DE
  // rises, and against either one while a change is under way.
  typedef struct {
    real t_from;     // DE rises from here on may be judged against this reference
    real t_sure;     // and from here on must be
    int  link;       // reference copy
    int  timed_by;   // copy whose arrivals give the time, the reference unless it left
    int  lag_line;   // line whose skew and delays give the lag between them, -1 for the line itself
    real shift;      // slew steps taken towards a reference that left before the panel reached it
    bit  first_lag;  // set by the first lag after an admission
  } reference_t;

  reference_t references[4][$];

  // The frame lock sees a record and the DE of a line decided in the same
  // clock leaves the pins 16 to 19 pixel clocks after that record ended
  // there (specification, Frame lock, Latency), so a DE rise inside that span
  // after a change may come before or after the image has seen it.
  localparam real RECORD_PATH_MIN = 16.0 * PIX_PERIOD;
  localparam real RECORD_PATH_MAX = 19.0 * PIX_PERIOD;

  // The selector looks the line up at the start of the horizontal blanking
  // before it and scans for 9 clocks, and only the slots of a copy admitted
  // then are eligible. A record reaches that decision 16 to 19 pixel clocks
  // after it ended at the pins, as it reaches the frame lock. Records that
  // arrived before the admission are eligible, and so are those that arrived
  // before the copy was taken out, while they drain.
  localparam real SCAN_SPAN = 12.0 * PIX_PERIOD;

  function automatic bit admitted_at(int link, int i, real t_line_start);
    foreach (service[link][m])
      if (service[link][m].t_admit + RECORD_PATH_MIN <= t_line_start + SCAN_SPAN &&
          line_end[link][i] < service[link][m].t_gone)
        return 1;
    return 0;
  endfunction

  function automatic bit admitted_copy_brought(int display, int i, real t_de);
    real t_line_start = t_de - (h_total - h_active) * PIX_PERIOD;
    for (int c = 0; c < 2; c++)
      if (line_intact[display + 4 * c][i] && admitted_at(display + 4 * c, i, t_line_start)) return 1;
    return 0;
  endfunction

  function automatic string usable_copies(int display, int i, real t_de);
    string text = "";
    for (int c = 0; c < 2; c++) begin
      int link = display + 4 * c;
      if (!line_intact[link][i]) continue;
      text = {text, text == "" ? "" : ", ", c ? "B" : "A", " ended at ", $sformatf("%0t", longint'(line_end[link][i]))};
      foreach (service[link][m])
        if (service[link][m].t_admit > 0.0 && service[link][m].t_admit < t_de + 10.0 * line_period() &&
            service[link][m].t_gone > line_end[link][i])
          text = {text, $sformatf(", admitted at %0t", longint'(service[link][m].t_admit))};
    end
    return text;
  endfunction

  typedef struct {
    real t;
    int  kind;       // 0 taken out, 1 admitted, 2 first lag
    int  copy;
    int  line;
    real t_gone;
  } copy_event_t;

  localparam int COPY_OUT = 0;
  localparam int COPY_IN = 1;
  localparam int COPY_LAG = 2;

  function automatic void add_event(ref copy_event_t queue[$], input copy_event_t item);
    int at = queue.size();
    foreach (queue[j])
      if (queue[j].t > item.t || (queue[j].t == item.t && queue[j].kind > item.kind)) begin
        at = j;
        break;
      end
    queue.insert(at, item);
  endfunction

  function automatic void add_reference(int display, real t_from, real t_sure, int link, int timed_by, int lag_line);
    reference_t item;
    item.t_from = t_from;
    item.t_sure = t_sure;
    item.link = link;
    item.timed_by = timed_by;
    item.lag_line = lag_line;
    item.shift = 0.0;
    item.first_lag = 0;
    references[display].push_back(item);
  endfunction

  // line of a link whose slot holds time t
  function automatic int line_at(int link, real t);
    int line = 0;
    for (int i = 0; i < MAX_LINES && slot_time(link, i) <= t; i++) line = i;
    return line;
  endfunction

  // First line from an admission on that arrives intact on both copies while
  // each is in service. Its later arrival is the frame lock's first lag.
  function automatic int first_lag_line(int display, int copy, int from);
    int link = display + 4 * copy;
    int other = display + 4 * (1 - copy);
    for (int i = from; i < from + 4 * v_total && i < MAX_LINES; i++)
      if (line_intact[link][i] && line_intact[other][i] && in_service(link, line_end[link][i]) &&
          in_service(other, line_end[other][i]))
        return i;
    return -1;
  endfunction

  function automatic void build_reference();
    build_service();
    for (int dd = 0; dd < 4; dd++) begin
      copy_event_t queue[$];
      bit serving[2] = '{0, 0};
      bit known[2] = '{0, 0};
      int reference = -1;
      int held = -1;
      int held_line = 0;
      real taken_at = 0.0;

      references[dd].delete();
      for (int c = 0; c < 2; c++)
        foreach (service[dd + 4 * c][m]) begin
          copy_event_t item;
          item.copy = c;
          item.kind = COPY_IN;
          item.t = service[dd + 4 * c][m].t_admit;
          item.line = service[dd + 4 * c][m].line;
          item.t_gone = item.t;
          add_event(queue, item);
          if (service[dd + 4 * c][m].t_out >= 1.0e30) continue;
          item.kind = COPY_OUT;
          item.t = service[dd + 4 * c][m].t_out;
          item.line = line_at(dd + 4 * c, item.t);
          item.t_gone = service[dd + 4 * c][m].t_gone;
          add_event(queue, item);
        end

      while (queue.size() > 0) begin
        copy_event_t e = queue.pop_front();
        int c = e.copy;
        int link = dd + 4 * c;
        int other = dd + 4 * (1 - c);
        case (e.kind)
          COPY_IN: begin
            serving[c] = 1;
            held = -1;
            if (!serving[1 - c]) begin
              known[c] = 1;
              reference = c;
              add_reference(dd, e.t + RECORD_PATH_MIN, e.t + RECORD_PATH_MAX, link, link, -1);
            end else begin
              int j = first_lag_line(dd, c, e.line);
              if (j >= 0) begin
                copy_event_t lag;
                lag.kind = COPY_LAG;
                lag.copy = c;
                lag.line = j;
                lag.t = line_end[link][j] > line_end[other][j] ? line_end[link][j] : line_end[other][j];
                lag.t_gone = lag.t;
                add_event(queue, lag);
              end
            end
          end
          COPY_LAG: begin
            if (serving[0] && serving[1]) begin
              known = '{1, 1};
              reference = line_end[dd + 4][e.line] < line_end[dd][e.line] ? 1 : 0;
              add_reference(dd, e.t + RECORD_PATH_MIN, e.t + RECORD_PATH_MAX, dd + 4 * reference, dd + 4 * reference,
                            -1);
              references[dd][$].first_lag = 1;
            end
          end
          COPY_OUT: begin
            serving[c] = 0;
            known[c] = 0;
            if (reference == c && serving[1 - c] && !known[1 - c]) begin
              held = references[dd].size() - 1;
              held_line = e.line;
              taken_at = e.t;
              reference = 1 - c;
              known[1 - c] = 1;
              add_reference(dd, e.t, e.t_gone, other, other, -1);
            end else if (reference == c && !serving[1 - c] && held >= 0) begin
              hold_unreached(dd, held, held_line, taken_at, e.t, link);
            end else if (reference == c) begin
              add_reference(dd, e.t, e.t, link, serving[1 - c] ? other : link, e.line);
            end
            if (reference == c && !serving[1 - c]) held = -1;
          end
          default: ;
        endcase
      end
      if (trace_reference)
        foreach (references[dd][m]) begin
          $display("display %0d reference %0d: from %0t, sure %0t, copy %s timed by link %0d, lag line %0d, shift %0.1f",
                   dd, m, longint'(references[dd][m].t_from), longint'(references[dd][m].t_sure),
                   references[dd][m].link < 4 ? "A" : "B", references[dd][m].timed_by, references[dd][m].lag_line,
                   references[dd][m].shift / PIX_PERIOD);
          if (m > 0 && references[dd][m].first_lag && references[dd][m].link != references[dd][m - 1].link)
            trace_rises_near(dd, references[dd][m].t_from - RECORD_PATH_MIN);
        end
    end
  endfunction

  // DE rises on either side of a first lag that moves the reference
  function automatic void trace_rises_near(int display, real t_lag);
    real earlier = -1.0e18;
    real later = 1.0e18;
    foreach (panel_lines[j])
      if (panel_lines[j].display == display) begin
        real away = panel_lines[j].t_start - t_lag;
        if (away < RECORD_PATH_MIN && away > earlier) earlier = away;
        if (away >= RECORD_PATH_MIN && away < later) later = away;
      end
    $display("display %0d: first lag at %0t, DE rises %0.1f and %0.1f pixel clocks after it (window %0.0f to %0.0f)",
             display, longint'(t_lag), earlier / PIX_PERIOD, later / PIX_PERIOD, RECORD_PATH_MIN / PIX_PERIOD,
             RECORD_PATH_MAX / PIX_PERIOD);
  endfunction

  // The reference left before the lag of the copy that stayed was measured,
  // and that copy has now left too. The display went to SLEW at the first
  // drop and moves only by slew steps, in the first blanking line of a panel
  // frame and once the new reference's first record has seeded the step
  // (specification, Frame lock, Slew). HOLDOVER then holds the phase the
  // panel had, which is the old reference plus the steps taken so far.
  function automatic void hold_unreached(int display, int held, int held_line, real taken_at, real t_out, int link);
    reference_t old = references[display][held];
    real nominal = LATENCY_LINES * line_period();
    real limit = (h_total - 128) * PIX_PERIOD;
    real target, shift, t_seed;
    int  first;

    t_seed = -1.0;
    for (int i = line_at(link, taken_at); i < MAX_LINES && line_end[link][i] < t_out; i++)
      if (line_intact[link][i] && line_end[link][i] > taken_at) begin
        t_seed = line_end[link][i] + RECORD_PATH_MAX;
        break;
      end
    target = steady_end(link, held_line, held_line) - steady_end(old.link, held_line, held_line);
    shift = 0.0;
    first = held_line / v_total;
    if (t_seed >= 0.0)
      for (int n = first; n < first + 4 * MAX_FRAMES && (n + 1) * v_total < MAX_LINES; n++) begin
        real t_step = reference_arrival(old, n * v_total + v_active) + nominal + shift;
        real left = target - shift;
        if (t_step >= t_out) break;
        if (t_step < t_seed) continue;
        if (left <= 4.0 * PIX_PERIOD && left >= -4.0 * PIX_PERIOD) break;
        shift += left > limit ? limit : (left < -limit ? -limit : left);
      end
    if (trace_reference)
      $display("display %0d: reference left at %0t before its lag, copy %s left at %0t, %s, %0.1f of %0.1f pixel clocks stepped",
               display, longint'(taken_at), link < 4 ? "A" : "B", longint'(t_out),
               t_seed < 0.0 ? "no step seeded" : $sformatf("step seeded at %0t", longint'(t_seed)),
               shift / PIX_PERIOD, target / PIX_PERIOD);
    if (left_to_step(target, shift)) begin
      add_reference(display, t_out, t_out, old.link, old.link, held_line);
      references[display][$].shift = shift;
    end else begin
      add_reference(display, t_out, t_out, link, link, line_at(link, t_out));
    end
  endfunction

  function automatic bit left_to_step(real target, real shift);
    real left = target - shift;
    return left > 4.0 * PIX_PERIOD || left < -4.0 * PIX_PERIOD;
  endfunction

  // End of line i on the reference copy. After the reference has left, and
  // for a line it did not bring while in service, the time comes from a copy
  // in service, less its lag behind the reference.
  function automatic real reference_arrival(reference_t r, int i);
    int  other = r.timed_by < 4 ? r.timed_by + 4 : r.timed_by - 4;
    int  lag_line = r.lag_line >= 0 ? r.lag_line : i;
    real t = arrival(r.timed_by, i);
    if (t >= 0.0 && in_service(r.timed_by, t))
      return t - steady_end(r.timed_by, lag_line, lag_line) + steady_end(r.link, lag_line, lag_line) + r.shift;
    t = arrival(other, i);
    if (r.lag_line < 0 && t >= 0.0 && in_service(other, t))
      return t - steady_end(other, i, i) + steady_end(r.link, i, i) + r.shift;
    return steady_end(r.link, i, lag_line) + r.shift;
  endfunction

  // References that a DE rise at time t may be judged against: the one in
  // force, and the next one while its change is under way. A first lag moves
  // no timing by itself, because a larger move ends LOCKED and a smaller one
  // waits for the next step point. A DE rise within the record path after it
  // therefore keeps the reference in force at its start, and window returns
  // the reference left out.
  function automatic void references_at(int display, real t, output int primary, output int secondary,
                                        output int window);
    primary = -1;
    secondary = -1;
    window = -1;
    foreach (references[display][m])
      if (references[display][m].t_sure <= t) primary = m;
    if (primary < 0 && references[display].size() > 0 && references[display][0].t_from <= t) primary = 0;
    else if (primary >= 0 && primary + 1 < references[display].size() &&
             references[display][primary + 1].t_from <= t)
      secondary = primary + 1;
    if (secondary >= 0 && references[display][secondary].first_lag) begin
      window = secondary;
      secondary = -1;
    end
  endfunction

  // Frame whose line, timed from reference m, is due nearest to time t
  function automatic int nearest_source_frame(int display, int m, int line, real t, real nominal, output real distance);
    int best = -1;
    distance = 1.0e18;
    for (int n = 0; n < frames + 4; n++) begin
      real away = t - reference_arrival(references[display][m], n * v_total + line) - nominal;
      if (away < 0) away = -away;
      if (away < distance) begin
        distance = away;
        best = n;
      end
    end
    return best;
  endfunction

  // DE rise due for line i, from the reference in force alone at that time,
  // or -1 when there is none
  function automatic real due_time(int display, int i, real nominal);
    foreach (references[display][m]) begin
      int primary, secondary, window;
      real t = reference_arrival(references[display][m], i) + nominal;
      references_at(display, t, primary, secondary, window);
      if (primary == m && secondary < 0) return t;
    end
    return -1.0;
  endfunction

  // In ACQUIRE and HOLDOVER, as in SLEW, a line shows the logged fail pattern
  function automatic void judge_unlocked_line(panel_line_t p);
    int state = bracket_state(p.display, p.t_start, p.t_start + h_total * PIX_PERIOD);
    string name = state == ACQUIRE ? "ACQUIRE" : "HOLDOVER";
    if (state != ACQUIRE && state != HOLDOVER) return;
    if (p.video_frame >= 0)
      error($sformatf("display %0d: panel line %0d at %0t shows video in %s", p.display, p.line,
                      longint'(p.t_start), name));
    else if (p.is_fail && !logged(p.display, p.line, p.t_start))
      error($sformatf("display %0d: panel line %0d at %0t shows the fail pattern in %s but is not in the event log",
                      p.display, p.line, longint'(p.t_start), name));
  endfunction

  // Once a poll around a line reads SLEW or HOLDOVER, the panel may be lines
  // away from the reference, after a source pause or a move of the reference,
  // so a line lost on both copies need not be found at its time. A slew step
  // of 0.65 T was seen with the polls reading LOCKED and then HOLDOVER only.
  function automatic bit judged_unlocked(int display, real t);
    int mask = states_around(display, t, t + line_period());
    return (mask & (1 << SLEW | 1 << HOLDOVER)) != 0;
  endfunction

  // panel frames, from the first active pixel of one line 0 to the next
  typedef struct {
    real t_start;
    real length;   // pixel clocks
    int  states;   // bit s: a poll inside or next to the frame read lock state s; bit 4: not ready
  } panel_frame_t;

  panel_frame_t panel_frames[4][$];
  bit  frames_measured = 0;
  real phase_step_max[4] = '{0.0, 0.0, 0.0, 0.0};
  int  phase_frames[4] = '{0, 0, 0, 0};
  int  slew_frames[4] = '{0, 0, 0, 0};
  int  evlog_reads = 0;
  int  evlog_peak = 0;
  int  empty_pops = 0;

  function automatic int states_around(int display, real t0, real t1);
    int prior = -1;
    int later = -1;
    int mask = 0;
    foreach (polls[display][j]) begin
      if (polls[display][j].t_end <= t0) prior = j;
      if (polls[display][j].t_start >= t1 && later < 0) later = j;
    end
    if (prior < 0 || later < 0) return 0;
    for (int j = prior; j <= later; j++)
      mask |= polls[display][j].status == STATUS_READY ? 1 << lock_state(polls[display][j]) : 16;
    return mask;
  endfunction

  function automatic void measure_panel_frames();
    real previous[4] = '{-1.0, -1.0, -1.0, -1.0};
    int  previous_frame[4] = '{-1, -1, -1, -1};
    if (frames_measured) return;
    frames_measured = 1;
    foreach (panel_lines[j]) begin
      panel_line_t p = panel_lines[j];
      if (p.line != 0) continue;
      if (previous[p.display] >= 0.0 && p.panel_frame == previous_frame[p.display] + 1) begin
        panel_frame_t item;
        item.t_start = previous[p.display];
        item.length = (p.t_start - previous[p.display]) / PIX_PERIOD;
        item.states = states_around(p.display, previous[p.display], p.t_start);
        panel_frames[p.display].push_back(item);
        if ($test$plusargs("frame_trace"))
          $display("display %0d panel frame at %0t: %0.1f pixel clocks, %0.1f against the source, states 0x%0h",
                   p.display, longint'(item.t_start), item.length,
                   item.length - source_frame_length(p.display, item.t_start - LATENCY_LINES * line_period()),
                   item.states);
      end
      previous[p.display] = p.t_start;
      previous_frame[p.display] = p.panel_frame;
    end
  endfunction

  // end of the last line that arrived on either copy of a display before time t
  function automatic real last_arrival(int display, real t);
    real last = -1.0;
    for (int i = 0; i < MAX_LINES; i++)
      for (int c = 0; c < 2; c++) begin
        int link = display + 4 * c;
        if (line_scheduled[link][i] && line_end[link][i] > 0.0 && line_end[link][i] < t && line_end[link][i] > last &&
            in_service(link, line_end[link][i]))
          last = line_end[link][i];
      end
    return last;
  endfunction

  // source frame in pixel clocks at time t
  function automatic real source_frame_length(int display, real t);
    real ppm = source_ppm[display] + source_drift[display] * (t - video_start) / 1.0e9;
    return v_total * h_total / (1.0 + ppm * 1.0e-6);
  endfunction

  function automatic void judge_timeline_expectations();
    real T = line_period();
    real shift = break_mode != "" && scenario_break == "length" ? 3.0 : 0.0;

    // The panel frame is a whole number of pixel clocks, so one line per
    // frame is measured to within one pixel clock against the source frame.
    real phase_limit = break_mode != "" && scenario_break == "phase" ? 8.0 : h_total + 1.0;

    measure_panel_frames();
    if (empty_pops > 0)
      error($sformatf("%0d pops of EVLOG_POP found the log empty after EVLOG_COUNT had named the record", empty_pops));
    foreach (actions[j]) begin
      action_t a = actions[j];
      int dd = a.arg[0] & 3;
      real w0 = frame_time(dd, a.arg[1], 0) + LATENCY_LINES * T;
      real w1 = frame_time(dd, a.arg[2], 0) + LATENCY_LINES * T;
      int judged = 0;
      case (a.kind)
        "expect_held_length": begin
          // A locked display runs at its source's rate, so a held frame must last
          // the source frame at the loss, the end of the last line that arrived on
          // either copy before the frame began. A drifting source is not followed
          // past that point.
          real locked_at = first_locked(dd);
          foreach (panel_frames[dd][m]) begin
            panel_frame_t f = panel_frames[dd][m];
            real loss, source_length;
            if (f.t_start < w0 || f.t_start + f.length * PIX_PERIOD > w1 || f.states != 1 << HOLDOVER) continue;
            judged++;
            loss = last_arrival(dd, f.t_start);
            if (locked_at < 0.0 || locked_at > f.t_start || loss < 0.0) begin
              error($sformatf("display %0d: HOLDOVER frame at %0t with no LOCKED poll or no line before it", dd,
                              longint'(f.t_start)));
              continue;
            end
            source_length = source_frame_length(dd, loss);
            // lengths are whole pixel clocks taken from picosecond times
            if (f.length - source_length - shift > 2.001 || f.length - source_length - shift < -2.001)
              error($sformatf("display %0d: HOLDOVER frame at %0t lasts %0.1f pixel clocks, the source frame at the loss (%0t) %0.2f",
                              dd, longint'(f.t_start), f.length, longint'(loss), source_length));
          end
          if (judged == 0)
            error($sformatf("display %0d: no whole panel frame in HOLDOVER in frames %0d to %0d, scenario line %0d",
                            dd, a.arg[1], a.arg[2], a.line_number));
        end
        "expect_nominal_length": begin
          real nominal = h_total * v_total + shift;
          foreach (panel_frames[dd][m]) begin
            panel_frame_t f = panel_frames[dd][m];
            if (f.t_start < w0 || f.t_start + f.length * PIX_PERIOD > w1 || f.states != 1 << ACQUIRE) continue;
            judged++;
            if (f.length - nominal > 0.5 || f.length - nominal < -0.5)
              error($sformatf("display %0d: ACQUIRE frame at %0t lasts %0.1f pixel clocks, nominal %0d", dd,
                              longint'(f.t_start), f.length, h_total * v_total));
          end
          if (judged == 0)
            error($sformatf("display %0d: no whole panel frame in ACQUIRE in frames %0d to %0d, scenario line %0d",
                            dd, a.arg[1], a.arg[2], a.line_number));
        end
        "expect_phase_rate": begin
          foreach (panel_frames[dd][m]) begin
            panel_frame_t f = panel_frames[dd][m];
            real movement;
            if (f.t_start < w0 || f.t_start + f.length * PIX_PERIOD > w1 || f.states == 0 ||
                (f.states & (1 << ACQUIRE | 16)) != 0)
              continue;
            judged++;
            movement = f.length - source_frame_length(dd, f.t_start - LATENCY_LINES * T);
            if (f.states & 1 << SLEW) slew_frames[dd]++;
            if (movement < 0.0) movement = -movement;
            if (movement > phase_step_max[dd]) phase_step_max[dd] = movement;
            if (movement > phase_limit)
              error($sformatf("display %0d: panel frame at %0t of %0.1f pixel clocks moves the phase by %0.1f against the source frame",
                              dd, longint'(f.t_start), f.length, f.length - source_frame_length(dd, f.t_start - LATENCY_LINES * T)));
          end
          phase_frames[dd] += judged;
          if (judged == 0)
            error($sformatf("display %0d: no panel frame to judge in frames %0d to %0d, scenario line %0d",
                            dd, a.arg[1], a.arg[2], a.line_number));
        end
        "expect_state_in": begin
          real t0 = frame_time(dd, a.arg[1], 0);
          real t1 = frame_time(dd, a.arg[2], 0);
          foreach (polls[dd][m]) begin
            poll_t p = polls[dd][m];
            if (p.t_start < t0 || p.t_end > t1) continue;
            judged++;
            if (p.status != STATUS_READY || lock_state(p) != a.arg[3]) begin
              error($sformatf("display %0d reads state %0d (status 0x%02h) at %0t, expected %0d, scenario line %0d",
                              dd, lock_state(p), p.status, longint'(p.t_start), a.arg[3], a.line_number));
              break;
            end
          end
          if (judged == 0)
            error($sformatf("display %0d: no poll in frames %0d to %0d, scenario line %0d", dd, a.arg[1], a.arg[2],
                            a.line_number));
        end
        "expect_offsets": begin
          bit  admitted[2] = '{0, 0};
          int  offset[2] = '{0, 0};
          int  expected = (count_base[dd] - count_base[dd + 4]) & 'hFFFF;
          foreach (events[m]) begin
            int copy = events[m].aux & 1;
            if (events[m].source != 8 + dd) continue;
            if (events[m].kind == EV_TAKEN_OUT) admitted[copy] = 0;
            if (events[m].kind != EV_ADMITTED) continue;
            admitted[copy] = 1;
            offset[copy] = events[m].payload & 'hFFFF;
            if (!admitted[1 - copy]) continue;
            judged++;
            if (((offset[1] - offset[0]) & 'hFFFF) != expected)
              error($sformatf("display %0d: copy %s admitted at %0t with count offset %0d, copy %s has %0d, scenario line %0d",
                              dd, copy ? "B" : "A", longint'(event_time(events[m])), offset[copy],
                              copy ? "A" : "B", offset[1 - copy], a.line_number));
          end
          if (judged == 0)
            error($sformatf("display %0d: no admission while the other copy was in, scenario line %0d", dd,
                            a.line_number));
        end
        "expect_log_rate": begin
          foreach (events[m]) begin
            real te = event_time(events[m]);
            if (events[m].source == 8 + dd && te >= w0 && te < w1) judged++;
          end
          note($sformatf("display %0d: %0d records in frames %0d to %0d", dd, judged, a.arg[1], a.arg[2]));
          if (judged > a.arg[3] * (a.arg[2] - a.arg[1]))
            error($sformatf("display %0d: %0d records in frames %0d to %0d, more than %0d per frame, scenario line %0d",
                            dd, judged, a.arg[1], a.arg[2], a.arg[3], a.line_number));
        end
        default: ;
      endcase
    end
  endfunction

  // Line 0 of a stepped frame must reach the pins of a link one source frame
  // plus the planned move after line 0 of the frame before it, the move
  // being the display's source_step and the link's own link_step in that
  // frame. Each end lies on a link clock edge, 0.6 pixel clock apart at most.
  function automatic int planned_move(int link, int frame);
    return (step_frame[link % 4] == frame ? step_pixels[link % 4] : 0) +
           (link_step_frame[link] == frame ? link_step_pixels[link] : 0);
  endfunction

  function automatic void judge_line_zero(int link, int frame);
    int  dd = link % 4;
    int  i = frame * v_total;
    real moved;
    if (arrival(link, i) < 0.0 || arrival(link, i - v_total) < 0.0) begin
      error($sformatf("display %0d: line 0 of frame %0d or %0d never reached link %0d, so its step is not seen",
                      dd, frame - 1, frame, link));
      return;
    end
    moved = (arrival(link, i) - arrival(link, i - v_total)) / PIX_PERIOD -
            source_frame_length(dd, arrival(link, i - v_total));
    note($sformatf("display %0d: line 0 of frame %0d moved by %0.1f pixel clocks on link %0d, planned %0d", dd, frame,
                   moved, link, planned_move(link, frame)));
    if (moved - planned_move(link, frame) > 1.5 || moved - planned_move(link, frame) < -1.5)
      error($sformatf("display %0d: line 0 of frame %0d reached link %0d %0.1f pixel clocks off the source frame, not %0d",
                      dd, frame, link, moved, planned_move(link, frame)));
  endfunction

  // Both links of the display are measured at every step, so a link_step
  // must leave the other copy where it was.
  function automatic void judge_source_steps();
    bit judged[int];
    for (int link = 0; link < 8; link++) begin
      int frames_stepped[$];
      if (step_line(link % 4) >= 0) frames_stepped.push_back(step_frame[link % 4]);
      for (int c = 0; c < 2; c++)
        if (link_step_line(link % 4 + 4 * c) >= 0) frames_stepped.push_back(link_step_frame[link % 4 + 4 * c]);
      foreach (frames_stepped[n])
        if (!judged.exists(link * MAX_FRAMES + frames_stepped[n])) begin
          judged[link * MAX_FRAMES + frames_stepped[n]] = 1;
          judge_line_zero(link, frames_stepped[n]);
        end
    end
  endfunction

  // The first count of a log read is the backlog since the read before. The
  // specification bounds it at 236 records after a read period of 15 ms and
  // at 344 after a read up to 15 ms late.
  localparam int  BACKLOG_BOUND = 236;
  localparam int  LATE_BACKLOG_BOUND = 344;
  localparam real READ_PERIOD = 15000.0 * US;
  localparam real READ_LEAD = 20.0 * US;

  int  backlog_worst = -1;
  real backlog_gap = 0.0;
  int  late_backlog = -1;
  real late_gap = 0.0;

  function automatic void judge_backlog(int count, real gap, bit late);
    int bound = late ? LATE_BACKLOG_BOUND : BACKLOG_BOUND;
    if (break_mode != "" && scenario_break == "backlog") bound = bound / 10;
    note($sformatf("event log read: %0d records, %0.1f us after the last read%s", count, gap / US,
                   late ? " (late read)" : ""));
    if (late) begin
      late_backlog = count;
      late_gap = gap;
    end else if (gap <= READ_PERIOD && count > backlog_worst) begin
      backlog_worst = count;
      backlog_gap = gap;
    end
    if (gap <= (late ? 2.0 : 1.0) * READ_PERIOD && count > bound)
      error($sformatf("event log backlog of %0d records %0.1f us after the last read, bound %0d", count, gap / US,
                      bound));
  endfunction

  // The host reads the log empty once every evlog_period, and the read due
  // first at the time of `evlog_late` comes that much later.
  task automatic evlog_reader();
    real late_at = -1.0;
    real late_by = 0.0;
    real next = $realtime + READ_LEAD;
    real previous = -1.0;
    int  previous_epoch = epoch;
    foreach (actions[j])
      if (actions[j].kind == "evlog_late") begin
        late_at = frame_time(0, actions[j].arg[0], actions[j].arg[1]);
        late_by = actions[j].arg[2] * US;
      end
    while (!stop_polling) begin
      logic [31:0] values[$];
      logic [31:0] unused[$];
      int count, status, count_epoch;
      int rounds = 1;
      bit late = 0;
      real t_start, t_end;

      if (late_at >= 0.0 && next >= late_at) begin
        next += late_by;
        late_at = -1.0;
        late = 1;
      end

      // The count frame starts exactly at the read time, so the bus is taken
      // one poll frame earlier and held until then.
      while ($realtime < next - READ_LEAD && !stop_polling) #(64'd1_000_000);
      if (stop_polling) break;
      host.acquire();
      wait_until(next);
      count_epoch = epoch;
      host.transfer(1, REG_EVLOG_COUNT, 1, unused, values, status, t_start, t_end);
      host.release_bus();
      count = status == STATUS_READY ? int'(values[0]) : 0;
      if (count > evlog_peak) evlog_peak = count;
      if (status == STATUS_READY && previous >= 0.0 && count_epoch == previous_epoch)
        judge_backlog(count, t_start - previous, late);

      if (count > 0) pop_events(count, count_epoch);
      while (count > 0 && rounds < 16) begin
        read_evlog_count(count, status, count_epoch);
        if (count > 0) pop_events(count, count_epoch);
        rounds++;
      end
      evlog_reads++;
      previous = t_start;
      previous_epoch = count_epoch;
      next += evlog_period;
    end
    evlog_done = 1;
  endtask

  function automatic void report_figures();
    measure_panel_frames();
    for (int link = 0; link < 8; link++) begin
      int kinds[16];
      foreach (kinds[t]) kinds[t] = 0;
      foreach (events[j])
        if (events[j].source == link) kinds[events[j].kind]++;
      if (link_words[link] > 0)
        $display("link %0d: occupancy %0.1f%% of %0d link words while the video ran", link,
                 100.0 * link_busy_words[link] / link_words[link], link_words[link]);
      $display("link %0d records: sync lost %0d, sync acquired %0d, reset %0d, released %0d", link,
               kinds[EV_SYNC_LOST], kinds[EV_SYNC_ACQUIRED], kinds[EV_CLOCK_STOPPED], kinds[EV_RESET_RELEASED]);
    end
    for (int dd = 0; dd < 4; dd++) begin
      real sum = 0.0;
      real low = 1.0e18;
      real high = -1.0e18;
      int count = 0;
      int kinds[16];
      foreach (panel_frames[dd][m])
        if (panel_frames[dd][m].states == 1 << LOCKED) begin
          real length = panel_frames[dd][m].length;
          sum += length;
          count++;
          if (length < low) low = length;
          if (length > high) high = length;
        end
      if (count > 0)
        $display("display %0d: %0d locked frames of %0.1f to %0.1f pixel clocks, %0.3f Hz (source %0.3f Hz)", dd,
                 count, low, high, 1.0e12 / (sum / count * PIX_PERIOD),
                 1.0e12 / (source_frame_length(dd, run_end) * PIX_PERIOD));
      else
        $display("display %0d: no whole panel frame in LOCKED", dd);
      if (latency_count[dd] > 0)
        $display("display %0d: latency spread %0.1f pixel clocks over %0d locked lines", dd,
                 latency_max[dd] - latency_min[dd], latency_count[dd]);
      if (phase_frames[dd] > 0)
        $display("display %0d: phase moved by at most %0.1f pixel clocks per frame over %0d frames, %0d in SLEW", dd,
                 phase_step_max[dd], phase_frames[dd], slew_frames[dd]);
      $display("display %0d: %0d lines in the record path after a first lag, judged against the reference before it",
               dd, window_lines[dd]);
      foreach (kinds[t]) kinds[t] = 0;
      foreach (events[j])
        if (events[j].source == 8 + dd) kinds[events[j].kind]++;
      $display("display %0d records: admitted %0d, out %0d, lock state %0d, failed lines %0d, copy changes %0d, torn %0d, dropped %0d",
               dd, kinds[EV_ADMITTED], kinds[EV_TAKEN_OUT], kinds[EV_LOCK_STATE], kinds[EV_FAILED_LINES],
               kinds[EV_COPY_CHANGES], kinds[EV_TORN], kinds[12]);
    end
    if (evlog_period > 0.0)
      $display("event log read empty %0d times, every %0.0f us, largest count read %0d", evlog_reads,
               evlog_period / US, evlog_peak);
    if (backlog_worst >= 0)
      $display("event log backlog: at most %0d records at a read %0.0f us after the last (bound %0d)", backlog_worst,
               backlog_gap / US, BACKLOG_BOUND);
    if (late_backlog >= 0)
      $display("event log backlog: %0d records at the late read %0.0f us after the last (bound %0d)", late_backlog,
               late_gap / US, LATE_BACKLOG_BOUND);
  endfunction

  // -----------------------------------------------------------------------
  // geometry after a display release

  // Every release of a display by the host opens a window that ends at the
  // next hold, or where the display could first leave ACQUIRE. Inside it the timing is nominal, so every line must have the
  // geometry in force at the release.
  typedef struct {
    real t_release;
    real t_hold;
    int  geometry[4];   // H_ACTIVE, H_TOTAL, V_ACTIVE, V_TOTAL
    bit  no_video;      // links held to the end, so the display stays in ACQUIRE
  } release_t;

  release_t releases[4][$];

  // Both are called before the host's write, so that no line of the display
  // after the hold and none before the release falls inside a window.
  function automatic void displays_held(logic [3:0] mask);
    for (int dd = 0; dd < 4; dd++)
      if (mask[dd] && releases[dd].size() > 0 && releases[dd][$].t_hold >= 1.0e30)
        releases[dd][$].t_hold = $realtime;
  endfunction

  function automatic void displays_released(logic [3:0] mask, int ha, int ht, int va, int vt, bit no_video = 0);
    for (int dd = 0; dd < 4; dd++)
      if (mask[dd]) begin
        release_t item;
        if (releases[dd].size() > 0 && releases[dd][$].t_hold >= 1.0e30) releases[dd][$].t_hold = $realtime;
        item.t_release = $realtime;
        item.t_hold = 1.0e30;
        item.geometry = '{ha, ht, va, vt};
        item.no_video = no_video;
        releases[dd].push_back(item);
      end
  endfunction

  // A copy is admitted no earlier than with the first record of the container
  // that completes ADMIT_FRAMES clean frames, the first of which starts with a
  // line 0 that the selector sees after the release (specification,
  // Admission), and ACQUIRE ends no earlier than that admission (Frame lock,
  // States). The start of that container's slot bounds it on either copy.
  function automatic real acquire_end(int display, real t_release);
    int  need = admit_frames == 0 ? 1 : admit_frames;
    real bound = 1.0e30;
    for (int c = 0; c < 2; c++) begin
      int link = display + 4 * c;
      for (int n = 0; (n + need + 1) * v_total < MAX_LINES; n++)
        if (slot_time(link, n * v_total) + line_period() > t_release) begin
          real t = slot_time(link, (n + need) * v_total);
          if (t < bound) bound = t;
          break;
        end
    end
    return bound;
  endfunction

  function automatic void judge_release_geometry();
    for (int dd = 0; dd < 4; dd++)
      foreach (releases[dd][r]) begin
        release_t item = releases[dd][r];
        int  geometry[4] = item.geometry;
        real t0 = item.t_release;
        real t1 = item.t_hold;
        real t_last = 0.0;
        real starts[$];
        int  lines = 0, wrong_lines = 0, runs = 0, wrong_runs = 0, frames_judged = 0;
        string where;

        // Under the release break the geometry of the reset values, or of the
        // release before, is expected.
        if (break_mode != "" && scenario_break == "release")
          geometry = r > 0 ? releases[dd][r - 1].geometry : '{1024, 1344, 768, 806};
        if (!item.no_video && acquire_end(dd, t0) < t1) t1 = acquire_end(dd, t0);
        where = $sformatf("display %0d after the release at %0t (%0d %0d %0d %0d)", dd, longint'(t0), geometry[0],
                          geometry[1], geometry[2], geometry[3]);

        // HS rise to HS rise
        for (int j = 0; j + 1 < hs_rises[dd].size(); j++) begin
          real length;
          if (hs_rises[dd][j] <= t0) continue;
          if (hs_rises[dd][j + 1] > t1) break;
          length = (hs_rises[dd][j + 1] - hs_rises[dd][j]) / PIX_PERIOD;
          lines++;
          t_last = hs_rises[dd][j + 1];
          if (length - geometry[1] > 0.5 || length - geometry[1] < -0.5) begin
            if (wrong_lines == 0)
              error($sformatf("%s: line from the HS at %0t lasts %0.1f pixel clocks, H_TOTAL %0d", where,
                              longint'(hs_rises[dd][j]), length, geometry[1]));
            wrong_lines++;
          end
        end

        // DE runs
        foreach (de_rises[dd][j]) begin
          if (de_rises[dd][j] <= t0 || j >= de_widths[dd].size()) continue;
          if (de_rises[dd][j] + geometry[1] * PIX_PERIOD > t1) break;
          runs++;
          if (de_widths[dd][j] != geometry[0]) begin
            if (wrong_runs == 0)
              error($sformatf("%s: DE run at %0t of %0d pixels, H_ACTIVE %0d", where, longint'(de_rises[dd][j]),
                              de_widths[dd][j], geometry[0]));
            wrong_runs++;
          end
        end

        // Frames start with line 0, the first DE run after the release and
        // then the first after each VS rise.
        foreach (de_rises[dd][j])
          if (de_rises[dd][j] > t0) begin
            starts.push_back(de_rises[dd][j]);
            break;
          end
        if (starts.size() > 0)
          foreach (vs_rises[dd][m])
            if (vs_rises[dd][m] > starts[$] && vs_rises[dd][m] < t1)
              foreach (de_rises[dd][j])
                if (de_rises[dd][j] > vs_rises[dd][m]) begin
                  starts.push_back(de_rises[dd][j]);
                  break;
                end
        for (int k = 0; k + 1 < starts.size() && starts[k + 1] <= t1; k++) begin
          real length = (starts[k + 1] - starts[k]) / PIX_PERIOD;
          int  active = 0;
          foreach (de_rises[dd][j])
            if (de_rises[dd][j] >= starts[k] && de_rises[dd][j] < starts[k + 1]) active++;
          frames_judged++;
          if (length - geometry[1] * geometry[3] > 0.5 || length - geometry[1] * geometry[3] < -0.5 ||
              active != geometry[2])
            error($sformatf("%s: frame from %0t lasts %0.1f pixel clocks with %0d active lines, %0d x %0d with %0d",
                            where, longint'(starts[k]), length, active, geometry[3], geometry[1], geometry[2]));
        end

        if (wrong_lines > 1 || wrong_runs > 1)
          error($sformatf("%s: %0d of %0d lines and %0d of %0d DE runs off the geometry", where, wrong_lines, lines,
                          wrong_runs, runs));
        if (lines == 0 && (t1 < $realtime ? t1 : $realtime) - t0 > 3.0 * geometry[1] * PIX_PERIOD)
          error($sformatf("%s: no panel line to judge before %0t", where, longint'(t1)));
        note($sformatf("%s: %0d lines, %0d DE runs and %0d frames judged up to %0t", where, lines, runs,
                       frames_judged, longint'(t_last)));
      end
  endfunction

  // Every loss of signal with the idles running on must have taken place
  function automatic void check_los_code_done();
    foreach (actions[j])
      if (actions[j].kind == "los_code" && !los_code_fall.exists(j))
        error($sformatf("link %0d: 'los_code' after line %0d of frame %0d never took place, scenario line %0d",
                        actions[j].arg[0], actions[j].arg[2], actions[j].arg[1], actions[j].line_number));
      else if (actions[j].kind == "los_code")
        note($sformatf("link %0d: link_los high from %0t to %0t, code violation in word %0d after the fall",
                       actions[j].arg[0], longint'(los_code_rise[j]), longint'(los_code_fall[j]), actions[j].arg[4]));
  endfunction

  // -----------------------------------------------------------------------
  // link port window limit

  // A link port writes at most eight records in a log window of 32,768 us. The
  // first record after a window that held records back is a type 6 record,
  // and its counts make up the events that window did not write.
  localparam int  WINDOW_RECORDS = 8;
  localparam real LOG_WINDOW = 32768.0 * US;
  localparam real EVENT_SPAN = 50.0 * US;

  real log_drained_at = 0.0;

  function automatic int log_window(real t);
    return int'((t - epoch_origin[0]) / LOG_WINDOW - 0.5);
  endfunction

  // An event may reach the log up to EVENT_SPAN after its cause, so one that
  // could fall in either of two windows is not placed.
  function automatic bit place_event(ref int counts[int], input real t);
    int w = log_window(t);
    if (log_window(t + EVENT_SPAN) != w) return 0;
    counts[w] = counts.exists(w) ? counts[w] + 1 : 1;
    return 1;
  endfunction

  // Sync and reset events of a link per window: reset released and sync
  // acquired at the start-up release, and sync lost and acquired at every loss
  // of signal. Returns 0 when the link has other events or one cannot be placed.
  function automatic bit link_events(int link, ref int sync[int], ref int resets[int]);
    real starts[$];
    real ends[$];
    foreach (actions[j]) begin
      action_t a = actions[j];
      if (a.kind == "reg_reset" || a.kind == "image_reset" || a.kind == "geometry_reset") return 0;
      if (a.kind == "los_code" && a.arg[0] == link && los_code_fall.exists(j)) begin
        starts.push_back(los_code_rise[j]);
        ends.push_back(los_code_fall[j]);
      end
      if ((a.kind == "clock_stop" || a.kind == "link_reset" || a.kind == "link_start") && a.arg[0] == link) return 0;
      if ((a.kind == "los" && a.arg[0] == link) || (a.kind == "lose_both" && a.arg[0] == link % 4)) begin
        real t = slot_time(link, a.arg[1] * v_total + a.arg[2]);
        starts.push_back(t);
        ends.push_back(t + a.arg[3] * line_period());
      end
    end
    if (!place_event(resets, release_time) || !place_event(sync, release_time)) return 0;
    foreach (starts[j])
      if (!place_event(sync, starts[j]) || !place_event(sync, ends[j])) return 0;
    return 1;
  endfunction

  function automatic void judge_log_limits();
    int  limit = break_mode != "" && scenario_break == "window" ? WINDOW_RECORDS - 1 : WINDOW_RECORDS;
    bit  late_asked = 0;

    foreach (actions[j])
      if (actions[j].kind == "evlog_late") late_asked = 1;
    if (late_asked && late_backlog < 0) error("the late log read of the scenario never took place");

    if (epoch != 0) begin
      note("link log windows not judged across a register domain reset");
      foreach (actions[j])
        if (actions[j].kind == "expect_window_limit")
          error($sformatf("link %0d: window limit not judged, scenario line %0d", actions[j].arg[0],
                          actions[j].line_number));
      return;
    end

    for (int link = 0; link < 8; link++) begin
      int  records[int];
      int  sync_written[int];
      int  reset_written[int];
      int  foreign_written[int];
      int  held[int];
      int  foreign_sent[int];
      int  sync_due[int];
      int  reset_due[int];
      int  limited = 0;
      bit  modelled;
      string windows = "";

      // records of the link by window, in the order written
      foreach (events[m]) begin
        event_t e = events[m];
        int w = e.timestamp >> 15;
        if (e.source != link || e.epoch != 0) continue;
        if (!records.exists(w)) begin
          records[w] = 0;
          sync_written[w] = 0;
          reset_written[w] = 0;
          foreign_written[w] = 0;
        end
        if (e.kind == 6) begin
          if (records[w] != 0)
            error($sformatf("link %0d: type 6 record in log window %0d after %0d other records of the link", link, w,
                            records[w]));
          held[w] = break_mode != "" && scenario_break == "summary" ? 0 : e.payload;
        end
        records[w]++;
        if (e.kind == EV_SYNC_LOST || e.kind == EV_SYNC_ACQUIRED) sync_written[w]++;
        if (e.kind == EV_CLOCK_STOPPED || e.kind == EV_RESET_RELEASED) reset_written[w]++;
        if (e.kind == 7) foreign_written[w]++;
      end
      foreach (sent_frames[link][j])
        if (sent_frames[link][j].t_end > 0.0 && !sent_frames[link][j].crc_bad && sent_frames[link][j].reasons != 0)
          foreign_sent[log_window(sent_frames[link][j].t_end)] = 1;
      modelled = link_events(link, sync_due, reset_due);

      foreach (held[w])
        if (!records.exists(w - 1) || records[w - 1] != limit)
          error($sformatf("link %0d: type 6 record in log window %0d after a window of %0d records", link, w,
                          records.exists(w - 1) ? records[w - 1] : 0));

      foreach (records[w]) begin
        bit closed = epoch_origin[0] + (w + 1) * LOG_WINDOW < log_drained_at;
        int back = held.exists(w + 1) ? held[w + 1] : 0;
        windows = {windows, $sformatf(" %0d:%0d", w, records[w])};
        if (held.exists(w + 1)) windows = {windows, $sformatf(" (held back 0x%06h)", back)};
        if (records[w] > limit)
          error($sformatf("link %0d: %0d records in log window %0d, limit %0d", link, records[w], w, limit));
        if (records[w] < WINDOW_RECORDS && !held.exists(w + 1)) continue;
        if (records[w] == WINDOW_RECORDS && held.exists(w + 1)) limited++;

        // A full window is judged against the events the scenario made in it.
        if (!closed)
          error($sformatf("link %0d: log window %0d is full and the run ends before the window after it", link, w));
        else if (!modelled)
          error($sformatf("link %0d: log window %0d is full and the link has events the window check cannot place",
                          link, w));
        else begin
          int sync_events = sync_due.exists(w) ? sync_due[w] : 0;
          int reset_events = reset_due.exists(w) ? reset_due[w] : 0;
          int foreign_held = foreign_sent.exists(w) && foreign_written[w] == 0;
          if (sync_written[w] + (back & 'hFF) != sync_events || reset_written[w] + ((back >> 8) & 'hFF) != reset_events ||
              ((back >> 16) & 'hFF) != foreign_held)
            error($sformatf("link %0d log window %0d: %0d sync and %0d reset records written and type 6 counts 0x%06h, for %0d sync and %0d reset events%s",
                            link, w, sync_written[w], reset_written[w], back, sync_events, reset_events,
                            foreign_held ? " and a foreign frame held back" : ""));
        end
      end
      if (windows != "") note($sformatf("link %0d records per log window:%s", link, windows));

      foreach (actions[j])
        if (actions[j].kind == "expect_window_limit" && actions[j].arg[0] == link && limited < actions[j].arg[1])
          error($sformatf("link %0d reached the window limit in %0d log windows, expected %0d or more, scenario line %0d",
                          link, limited, actions[j].arg[1], actions[j].line_number));
    end
  endfunction

  // -----------------------------------------------------------------------
  // main sequence

  initial begin
    string path;
    real t_done;

    if (!$value$plusargs("scenario=%s", path)) begin
      error("no +scenario=<file>");
      $fatal(1, "TB FAIL (no scenario)");
    end
    if ($test$plusargs("break")) break_mode = "on";
    if ($test$plusargs("trace_events")) trace_events = 1;
    if ($test$plusargs("reference_trace")) trace_reference = 1;
    void'($value$plusargs("error_limit=%d", error_limit));
    if ($value$plusargs("latency_tolerance=%d", latency_tolerance))
      note($sformatf("latency tolerance set to %0d pixel clocks", latency_tolerance));
    void'(read_scenario(path));
    scenario_name = path;
    if (errors != 0) $fatal(1, "TB FAIL %s (scenario file)", path);
    if (break_mode != "") note($sformatf("broken expectation: %s", scenario_break));

    foreach (actions[j])
      if (actions[j].kind == "link_start") link_signal_off[actions[j].arg[0]] = 1;

    start_up();
    if (errors != 0) begin
      report();
      $fatal(1, "TB FAIL %s (start-up)", path);
    end

    build_timeline($realtime + 2.0 * line_period());
    video_enabled = 1;
    start_actions();
    fork
      poller();
    join_none
    if (evlog_period > 0.0)
      fork
        evlog_reader();
      join_none

    run_end = 0.0;
    for (int dd = 0; dd < 4; dd++) begin
      automatic real t = frame_time(dd, frames, 0) + (LATENCY_LINES + 6) * line_period();
      if (t > run_end) run_end = t;
    end
    note($sformatf("video from %0t, run ends at %0t", longint'(video_start), longint'(run_end)));
    for (int f = 1; f <= frames; f++) begin
      wait_until(frame_time(0, f, 0));
      if (f % 4 == 0) note($sformatf("frame %0d", f));
    end
    wait_until(run_end);

    stop_polling = 1;
    wait (polling_done);
    if (evlog_period > 0.0) wait (evlog_done);
    begin
      int count, status, count_epoch;
      logic [31:0] value;
      int held;
      held = events.size();
      log_drained_at = $realtime;
      poll_once(1);
      read_evlog_count(count, status, count_epoch);
      if (count != 0) pop_events(count, count_epoch);
      note($sformatf("event log drained, %0d records at the end", events.size() - held));
      host.read_word(REG_EVLOG_OVERFLOW, value, status);
      if (status == STATUS_READY) evlog_overflow = int'(value);
    end
    t_done = $realtime;

    if (g_monitor[0].monitor.mirrored) note("LVDS slots read in mirrored order (+lvds_mirror)");
    check_slot_order(g_monitor[0].monitor.full_lines, 0);
    check_slot_order(g_monitor[1].monitor.full_lines, 1);
    check_slot_order(g_monitor[2].monitor.full_lines, 2);
    check_slot_order(g_monitor[3].monitor.full_lines, 3);
    build_reference();
    judge_panel_lines();
    judge_frame_steps();
    judge_expectations();
    host.judge_link_figures();
    judge_timeline_expectations();
    judge_source_steps();
    judge_log_limits();
    judge_release_geometry();
    judge_line_ends();
    check_los_code_done();
    report();
    report_figures();
    if (!calibrated_by_release) note("no reset-released record; timestamps taken from the reset pin");
    if (errors == 0) begin
      $display("TB PASS %s", path);
      $finish;
    end else begin
      $fatal(1, "TB FAIL %s (%0d errors)", path, errors);
    end
  end

  // Guard against a hung simulation
  initial begin
    #(64'd400_000_000_000);
    while (run_end > 0.0 && $realtime < run_end + 100.0e9) #(64'd10_000_000_000);
    $fatal(1, "TB FAIL simulation time limit");
  end


  // The frame lock takes its line end a clock ahead of stall == 0 && pixel >= pixel_last, from
  // how the pixel count runs. Both must agree in every clock out of reset. The netlist and the
  // behavioural stand-in have no such signals and leave the check out.
`ifndef TB_NO_RTL_PROBES
  int line_end_mismatches [4] = '{0, 0, 0, 0};
`define TB_LINE_END_PROBE(d) \
  always @(posedge dut.g_display[d].u_frame_lock.clk) \
    if (!dut.g_display[d].u_frame_lock.rst && dut.g_display[d].u_frame_lock.line_end != \
        (dut.g_display[d].u_frame_lock.stall == 13'd0 \
         && dut.g_display[d].u_frame_lock.pixel >= dut.g_display[d].u_frame_lock.pixel_last)) \
      line_end_mismatches[d]++;
  `TB_LINE_END_PROBE(0)
  `TB_LINE_END_PROBE(1)
  `TB_LINE_END_PROBE(2)
  `TB_LINE_END_PROBE(3)

  function automatic void judge_line_ends();
    foreach (line_end_mismatches[d])
      if (line_end_mismatches[d] != 0)
        error($sformatf("display %0d: the frame lock's line end differed from stall and pixel in %0d clocks",
                        d, line_end_mismatches[d]));
  endfunction
`else
  function automatic void judge_line_ends();
  endfunction
`endif
endmodule
