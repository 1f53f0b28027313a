// Unit testbench of the register domain, driven through the SPI pins
`timescale 1ns / 1ps

module tb_regs;

  localparam time SPI_HALF = 100;    // 5 MHz spi_sck
  localparam time REG_T    = 20;
  localparam int  STATUS_W = 229;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // clocks
  logic       reg_clk = 1'b0;
  logic [7:0] link_clk = '0;
  logic [7:0] link_clk_on = '0;
  logic       pix_clk_l = 1'b0, pix_clk_r = 1'b0;
  logic [3:0] pix_clk;

  always #10 reg_clk = ~reg_clk;
  always #7.692 pix_clk_l = ~pix_clk_l;
  always #7.701 pix_clk_r = ~pix_clk_r;
  assign pix_clk = {pix_clk_r, pix_clk_r, pix_clk_l, pix_clk_l};

  genvar gk;
  generate
    for (gk = 0; gk < 8; gk++) begin : g_link_clk
      always #(4.706 + 0.001 * gk) if (link_clk_on[gk]) link_clk[gk] = ~link_clk[gk];
    end
  endgenerate

  // resets
  logic       reg_rst = 1'b1;
  logic [3:0] side_rst = 4'hF;
  logic [3:0] display_rst;
  logic [7:0] link_rst;

  // DUT
  logic           spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic           spi_miso, host_irq;
  logic [3:0]     panel_en;
  logic [10:0]    cfg_h_active, cfg_v_active;
  logic [11:0]    cfg_h_total, cfg_v_total;
  logic [7:0]     cfg_lock_window, cfg_link_enable;
  logic [3:0]     cfg_admit_frames, cfg_jeida, display_rst_request;
  logic [3:0]     fp_we;
  logic [39:0]    fp_addr;
  logic [95:0]    fp_wdata;
  logic [7:0]     clk_stopped = '0, clk_running_clean = '0;
  logic [7:0]     link_rst_request, link_drain_request;
  logic [7:0]     link_drained = '0;
  logic [7:0]     stats_snap_req;
  logic [7:0]     stats_snap_done = '0;
  logic [1279:0]  stats_snap_data = '0;
  logic [7:0]     stats_word_sync = '0;
  logic [7:0]     skew_snap_done = '0;
  logic [391:0]   skew_snap_data = '0;
  logic [7:0]     link_ev_sync_lost = '0, link_ev_sync_gained = '0;
  logic [7:0]     link_ev_foreign = '0;
  logic [63:0]    link_foreign_reasons = '0;
  logic [143:0]   cfg_hdr_expect;
  logic [191:0]   cfg_hdr_d_id, cfg_hdr_s_id;
  logic [3:0]     disp_status_valid;
  logic [915:0]   disp_status_data;
  logic [3:0]     disp_event_valid, disp_event_ready, disp_event_taken;
  logic [183:0]   disp_event_data;
  logic           pll_lock = 1'b1;

  reg_domain u_dut (
    .reg_clk             (reg_clk),
    .reg_rst             (reg_rst),
    .image_rst           (reg_rst),
    .pll_lock            (pll_lock),
    .spi_sck             (spi_sck),
    .spi_cs_n            (spi_cs_n),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso),
    .host_irq            (host_irq),
    .panel_en            (panel_en),
    .cfg_h_active        (cfg_h_active),
    .cfg_v_active        (cfg_v_active),
    .cfg_h_total         (cfg_h_total),
    .cfg_v_total         (cfg_v_total),
    .cfg_lock_window     (cfg_lock_window),
    .cfg_admit_frames    (cfg_admit_frames),
    .cfg_link_enable     (cfg_link_enable),
    .cfg_jeida           (cfg_jeida),
    .display_rst_request (display_rst_request),
    .cfg_hdr_expect      (cfg_hdr_expect),
    .cfg_hdr_d_id        (cfg_hdr_d_id),
    .cfg_hdr_s_id        (cfg_hdr_s_id),
    .fp_we               (fp_we),
    .fp_addr             (fp_addr),
    .fp_wdata            (fp_wdata),
    .clk_stopped         (clk_stopped),
    .clk_running_clean   (clk_running_clean),
    .link_rst_request    (link_rst_request),
    .link_drain_request  (link_drain_request),
    .link_drained        (link_drained),
    .stats_snap_req      (stats_snap_req),
    .stats_snap_done     (stats_snap_done),
    .stats_snap_data     (stats_snap_data),
    .stats_word_sync     (stats_word_sync),
    .skew_snap_done      (skew_snap_done),
    .skew_snap_data      (skew_snap_data),
    .link_clk            (link_clk),
    .link_rst            (link_rst),
    .link_ev_sync_lost   (link_ev_sync_lost),
    .link_ev_sync_gained (link_ev_sync_gained),
    .link_ev_foreign     (link_ev_foreign),
    .link_foreign_reasons(link_foreign_reasons),
    .pix_clk             (pix_clk),
    .display_rst         (display_rst),
    .disp_status_valid   (disp_status_valid),
    .disp_status_data    (disp_status_data),
    .disp_event_valid    (disp_event_valid),
    .disp_event_data     (disp_event_data),
    .disp_event_ready    (disp_event_ready),
    .disp_event_taken    (disp_event_taken)
  );

  // link side models
  int         drain_delay [8];
  logic [7:0] drain_never = '0;
  int         drain_timer [8];
  int         snap_timer [8];
  int         snap_generation [8];

  generate
    for (gk = 0; gk < 8; gk++) begin : g_link_model
      reset_sync u_rst (.clk(link_clk[gk]), .arst_in(link_rst_request[gk]), .rst_out(link_rst[gk]));
    end
  endgenerate

  initial for (int k = 0; k < 8; k++) begin
    drain_delay[k]     = 40;
    drain_timer[k]     = 0;
    snap_timer[k]      = 0;
    snap_generation[k] = 0;
  end

  // skew part of a snapshot, answered with empty figures
  int skew_timer [8];

  initial for (int k = 0; k < 8; k++) skew_timer[k] = 0;

  always @(posedge reg_clk) begin
    skew_snap_done <= '0;
    for (int k = 0; k < 8; k++)
      if (stats_snap_req[k]) skew_timer[k] <= 20;
      else if (skew_timer[k] > 0) begin
        skew_timer[k] <= skew_timer[k] - 1;
        if (skew_timer[k] == 1) begin
          skew_snap_data[49*k +: 49] <= {1'b1, 48'h0};
          skew_snap_done[k]          <= 1'b1;
        end
      end
  end

  // selector drain and link_stats snapshot
  always @(posedge reg_clk) begin
    stats_snap_done <= '0;
    for (int k = 0; k < 8; k++) begin
      if (!link_drain_request[k]) begin
        link_drained[k] <= 1'b0;
        drain_timer[k]  <= 0;
      end else if (!drain_never[k]) begin
        drain_timer[k] <= drain_timer[k] + 1;
        if (drain_timer[k] == drain_delay[k]) link_drained[k] <= 1'b1;
      end

      if (stats_snap_req[k]) snap_timer[k] <= 30;
      else if (snap_timer[k] > 0) begin
        snap_timer[k] <= snap_timer[k] - 1;
        if (snap_timer[k] == 1) begin
          snap_generation[k] <= snap_generation[k] + 1;
          for (int i = 0; i < 8; i++)
            stats_snap_data[160*k + 16*i +: 16] <= {4'(k), 8'(snap_generation[k] + 1), 4'(i)};
          stats_snap_done[k] <= 1'b1;
        end
      end
    end
  end

  // display models
  logic [1:0]  lock_state [4];
  logic [15:0] phase_err [4];
  logic [15:0] lag_b [4];
  logic [1:0]  admitted [4];
  int          shown_a_pulses [4];
  int          shown_b_pulses [4];
  int          failed_pulses [4];
  int          switch_pulses [4];
  int          torn_pulses [4];
  int          event_pushes [4];
  logic [31:0] event_base [4];
  logic [3:0]  event_type [4];

  initial for (int d = 0; d < 4; d++) begin
    lock_state[d]     = 2'd0;
    phase_err[d]      = '0;
    lag_b[d]          = '0;
    admitted[d]       = '0;
    shown_a_pulses[d] = 0;
    shown_b_pulses[d] = 0;
    failed_pulses[d]  = 0;
    switch_pulses[d]  = 0;
    torn_pulses[d]    = 0;
    event_pushes[d]   = 0;
    event_base[d]     = '0;
    event_type[d]     = 4'd9;
  end

  // display events after a register-domain reset: the payload of the first
  // event each display sent from the second pixel clock after the reset, how
  // many it sent, and the log writes of its records
  time reset_end_time = 0;
  int  first_after [4];
  int  sent_after [4];
  int  logged_after [4];
  int  expected_payload [4];
  int  log_errors [4];

  initial for (int d = 0; d < 4; d++) begin
    first_after[d]      = -1;
    sent_after[d]       = 0;
    logged_after[d]     = 0;
    expected_payload[d] = -1;
    log_errors[d]       = 0;
  end

  genvar gd;
  generate
    for (gd = 0; gd < 4; gd++) begin : g_display
      logic [1:0]  st_line_shown;
      logic        st_line_failed, st_switch, st_torn;
      logic        sel_ev_valid, sel_ev_ready;
      logic [31:0] sel_ev_payload;
      logic        lock_ev_ready;

      reset_sync u_rst (.clk(pix_clk[gd]), .arst_in(side_rst[gd] | display_rst_request[gd]),
                        .rst_out(display_rst[gd]));

      always @(posedge pix_clk[gd]) begin
        st_line_shown  <= '0;
        st_line_failed <= 1'b0;
        st_switch      <= 1'b0;
        st_torn        <= 1'b0;
        if (shown_a_pulses[gd] > 0) begin st_line_shown[0] <= 1'b1; shown_a_pulses[gd] <= shown_a_pulses[gd] - 1; end
        if (shown_b_pulses[gd] > 0) begin st_line_shown[1] <= 1'b1; shown_b_pulses[gd] <= shown_b_pulses[gd] - 1; end
        if (failed_pulses[gd] > 0)  begin st_line_failed <= 1'b1;   failed_pulses[gd]  <= failed_pulses[gd] - 1;  end
        if (switch_pulses[gd] > 0)  begin st_switch <= 1'b1;        switch_pulses[gd]  <= switch_pulses[gd] - 1;  end
        if (torn_pulses[gd] > 0)    begin st_torn <= 1'b1;          torn_pulses[gd]    <= torn_pulses[gd] - 1;    end
      end

      // selector events, one after another as the port accepts them
      initial sel_ev_valid = 1'b0;
      always @(posedge pix_clk[gd]) begin
        if (sel_ev_valid && sel_ev_ready) begin
          sel_ev_valid       <= 1'b0;
          event_pushes[gd]   <= event_pushes[gd] - 1;
          event_base[gd]     <= event_base[gd] + 1;
        end else if (!sel_ev_valid && event_pushes[gd] > 0 && !display_rst[gd]) begin
          sel_ev_valid   <= 1'b1;
          sel_ev_payload <= event_base[gd];
        end
      end

      // An event sent in the first pixel clock after the reset meets the
      // synchronizer of the reset and may be dropped.
      int edges_after = 0;

      always @(posedge pix_clk[gd])
        if (reset_end_time == 0 || $time <= reset_end_time) begin
          edges_after <= 0;
        end else begin
          edges_after <= edges_after + 1;
          if (sel_ev_valid && sel_ev_ready && edges_after >= 1) begin
            if (first_after[gd] < 0) first_after[gd] <= int'(sel_ev_payload);
            sent_after[gd] <= sent_after[gd] + 1;
          end
        end

      display_status_tx u_status_tx (
        .clk             (pix_clk[gd]),
        .rst             (display_rst[gd]),
        .lock_state      (lock_state[gd]),
        .st_phase_err    (phase_err[gd]),
        .st_lag_b        (lag_b[gd]),
        .lock_ev_valid   (1'b0),
        .lock_ev_type    (4'd8),
        .lock_ev_aux     (10'd0),
        .lock_ev_payload (32'd0),
        .lock_ev_ready   (lock_ev_ready),
        .admitted        (admitted[gd]),
        .st_line_shown   (st_line_shown),
        .st_line_failed  (st_line_failed),
        .st_switch       (st_switch),
        .st_torn         (st_torn),
        .sel_ev_valid    (sel_ev_valid),
        .sel_ev_type     (event_type[gd]),
        .sel_ev_aux      (10'(gd + 1)),
        .sel_ev_payload  (sel_ev_payload),
        .sel_ev_ready    (sel_ev_ready),
        .status_valid    (disp_status_valid[gd]),
        .status_data     (disp_status_data[STATUS_W*gd +: STATUS_W]),
        .event_valid     (disp_event_valid[gd]),
        .event_data      (disp_event_data[46*gd +: 46]),
        .event_ready     (disp_event_ready[gd]),
        .event_taken     (disp_event_taken[gd])
      );
    end
  endgenerate

  function automatic int events_left();
    return event_pushes[0] + event_pushes[1] + event_pushes[2] + event_pushes[3];
  endfunction

  // monitors
  // Each record a display writes into the log after a register-domain reset
  // must be the next event it sent after the reset.
  always @(posedge reg_clk)
    if (reset_end_time > 0 && $time > reset_end_time && u_dut.u_event_log.write && u_dut.u_event_log.granted >= 8) begin
      int d, payload;
      d       = int'(u_dut.u_event_log.granted) - 8;
      payload = int'(u_dut.u_event_log.record[31:0]);
      if (expected_payload[d] < 0) expected_payload[d] = first_after[d];
      if (payload != expected_payload[d] || first_after[d] < 0) begin
        if (log_errors[d] == 0)
          $display("display %0d logged event %0h after the reset, expected %0h", d, payload, expected_payload[d]);
        log_errors[d]++;
      end
      expected_payload[d] = payload + 1;
      logged_after[d]++;
    end

  // display 1 around its own reset: the time each event was sent, indexed by
  // its payload's low byte, and the payloads that display 1 wrote into the log
  time sent_at [256];
  int  logged_payloads [$];
  bit  watch_display = 1'b0;

  always @(posedge pix_clk[1])
    if (watch_display && g_display[1].sel_ev_valid && g_display[1].sel_ev_ready)
      sent_at[g_display[1].sel_ev_payload[7:0]] = $time;

  always @(posedge reg_clk)
    if (watch_display && u_dut.u_event_log.write && u_dut.u_event_log.granted == 9)
      logged_payloads.push_back(int'(u_dut.u_event_log.record[31:0]));

  int miso_in_reset = 0;
  always @(posedge reg_clk)
    if (reg_rst && spi_miso) miso_in_reset++;

  logic [3:0] fp_seen_we [64];
  logic [9:0] fp_seen_addr [64];
  logic [23:0] fp_seen_data [64];
  int fp_writes = 0;
  always @(posedge reg_clk)
    if (fp_we != '0 && fp_writes < 64) begin
      fp_seen_we[fp_writes]   <= fp_we;
      fp_seen_addr[fp_writes] <= fp_addr[9:0];
      fp_seen_data[fp_writes] <= fp_wdata[23:0];
      fp_writes               <= fp_writes + 1;
    end

  // Every status fetch of a link or display block is compared with the busy
  // flag of that block in the same cycle.
  int   busy_mismatch = 0;
  int   fetches_first_cycle = 0;
  logic [7:0] link_busy_last = '1;
  logic [3:0] display_busy_last = '1;
  logic fetch_block = 1'b0;
  logic fetch_busy = 1'b0;

  always @(posedge reg_clk) begin
    link_busy_last    <= u_dut.link_busy;
    display_busy_last <= u_dut.u_reg_bank.display_busy;
    fetch_block       <= 1'b0;
    if (u_dut.bus_read && u_dut.bus_addr[14:7] == 8'h02) begin
      fetch_block <= 1'b1;
      fetch_busy  <= u_dut.link_busy[u_dut.bus_addr[6:4]];
      if (link_busy_last[u_dut.bus_addr[6:4]] && !u_dut.link_busy[u_dut.bus_addr[6:4]])
        fetches_first_cycle++;
    end
    if (u_dut.bus_read && u_dut.bus_addr[14:6] == 9'h008) begin
      fetch_block <= 1'b1;
      fetch_busy  <= u_dut.u_reg_bank.display_busy[u_dut.bus_addr[5:4]];
      if (display_busy_last[u_dut.bus_addr[5:4]] && !u_dut.u_reg_bank.display_busy[u_dut.bus_addr[5:4]])
        fetches_first_cycle++;
    end
    if (fetch_block && (u_dut.bus_rbusy != fetch_busy || (u_dut.bus_rbusy && u_dut.bus_rdata != 0)))
      busy_mismatch++;
  end

  // SPI host
  `include "spi_host.svh"

  task automatic expect_read(input logic [14:0] addr, input logic [31:0] value, input string what);
    logic [31:0] got;
    read_word(addr, got);
    check(spi_status == 8'hA5 && got == value,
          $sformatf("%s: read %04h gave status %02h data %08h, expected %08h", what, addr, spi_status, got, value));
  endtask

  task automatic reg_cycles(input int n);
    repeat (n) @(posedge reg_clk);
  endtask

  task automatic reset_register_domain(input int cycles);
    reg_rst = 1'b1;
    reg_cycles(cycles);
    @(posedge reg_clk);
    #1 reg_rst = 1'b0;
  endtask

  // event log in isolation, for same-cycle arrivals
  logic         unit_rst = 1'b1;
  logic [7:0]   unit_lost = '0, unit_gained = '0, unit_on = '0, unit_off = '0;
  logic [23:0]  unit_cause = '0;
  logic [3:0]   unit_valid = '0;
  logic [183:0] unit_data = '0;
  logic [3:0]   unit_taken;
  logic         unit_pop = 1'b0;
  logic [71:0]  unit_head;
  logic         unit_head_valid, unit_lost_flag;
  logic [9:0]   unit_count;
  logic [31:0]  unit_overflow;

  event_log u_log_unit (
    .clk           (reg_clk),
    .rst           (unit_rst),
    .sync_lost     (unit_lost),
    .sync_gained   (unit_gained),
    .reset_on      (unit_on),
    .reset_off     (unit_off),
    .reset_cause   (unit_cause),
    .foreign       (8'h0),
    .foreign_reasons (64'h0),
    .display_valid (unit_valid),
    .display_data  (unit_data),
    .display_taken (unit_taken),
    .pop           (unit_pop),
    .head          (unit_head),
    .head_valid    (unit_head_valid),
    .count         (unit_count),
    .overflow      (unit_overflow),
    .lost          (unit_lost_flag)
  );

  // Drive the unit log for one cycle, inputs changing just after a clock edge.
  task automatic unit_step();
    @(posedge reg_clk);
    #1;
    unit_lost   = '0;
    unit_gained = '0;
    unit_on     = '0;
    unit_off    = '0;
    unit_valid  = '0;
    unit_pop    = 1'b0;
  endtask

  task automatic unit_pop_record(output logic [71:0] rec, output logic ok);
    while (!unit_head_valid) unit_step();
    rec      = unit_head;
    ok       = 1'b1;
    unit_pop = 1'b1;
    unit_step();
  endtask

  // record fields
  function automatic logic [3:0] rec_source(input logic [71:0] r); return r[49:46]; endfunction
  function automatic logic [3:0] rec_type(input logic [71:0] r);   return r[45:42]; endfunction

  task automatic pop_record(output logic [71:0] rec, output logic valid, output logic [7:0] status);
    spi_transfer(1'b1, 15'h001A, 3);
    rec    = {spi_in[2][7:0], spi_in[1], spi_in[0]};
    valid  = spi_in[2][31];
    status = spi_status;
  endtask

  // tests
  logic [31:0] value;
  logic [71:0] rec;
  logic        rec_valid;
  logic [7:0]  status;
  int          peek_delay;
  time         frame_start;

  initial begin
    // power-up: pixel sides leave reset, links wait for a clean clock
    reg_cycles(5);
    #1 reg_rst = 1'b0;
    reg_cycles(10);
    side_rst = '0;
    reg_cycles(20);

    // T1 identity and reset values
    $display("%0t T1", $time);
    expect_read(15'h0000, 32'h5641_3831, "ID");
    expect_read(15'h0001, 32'h0001_0007, "VERSION");
    spi_transfer(1'b1, 15'h0008, 7);
    check(spi_status == 8'hA5 && spi_in[0] == 1024 && spi_in[1] == 1344 && spi_in[2] == 768
          && spi_in[3] == 806 && spi_in[4] == 32 && spi_in[5] == 2 && spi_in[6] == 0,
          "geometry reset values");
    expect_read(15'h0004, 32'h0000_00FF, "LINK_ENABLE reset value");
    check(link_rst_request == 8'hFF && link_drain_request == 8'hFF, "links held in reset until their clock runs");
    spi_transfer(1'b1, 15'h0100, 1);
    check(spi_status == 8'h3C && spi_in[0] == 0, "link block busy during its power-up reset");

    // T2 links released by a clean clock, without drain
    $display("%0t T2", $time);
    clk_running_clean = 8'hFF;
    reg_cycles(30);
    check(link_rst_request == 8'h00 && link_drain_request == 8'h00, "links released after clock runs");
    expect_read(15'h0018, 32'd8, "eight release records");
    for (int k = 0; k < 8; k++) begin
      pop_record(rec, rec_valid, status);
      check(rec_valid && rec_source(rec) == 4'(k) && rec_type(rec) == 4'd5,
            $sformatf("release record %0d: source %0d type %0d", k, rec_source(rec), rec_type(rec)));
    end
    pop_record(rec, rec_valid, status);
    check(!rec_valid && rec == '0 && status == 8'hA5, $sformatf("pop of an empty log %h %b %h", rec, rec_valid, status));

    // T3 configuration write and read back
    $display("%0t T3", $time);
    for (int i = 0; i < 7; i++) spi_out[i] = 32'(100 + i);
    spi_out[6] = 32'h0000_00A5;
    spi_transfer(1'b0, 15'h0008, 7);
    check(spi_status == 8'hA5, "config burst status");
    check(cfg_h_active == 100 && cfg_h_total == 101 && cfg_v_active == 102 && cfg_v_total == 103
          && cfg_lock_window == 104 && cfg_admit_frames == 4'(105) && panel_en == 4'h5 && cfg_jeida == 4'hA,
          "config outputs after burst write");
    spi_transfer(1'b1, 15'h0008, 7);
    check(spi_in[0] == 100 && spi_in[1] == 101 && spi_in[2] == 102 && spi_in[3] == 103
          && spi_in[4] == 104 && spi_in[5] == 9 && spi_in[6] == 32'hA5,
          $sformatf("config burst read back %h %h %h %h %h %h %h", spi_in[0], spi_in[1], spi_in[2],
                    spi_in[3], spi_in[4], spi_in[5], spi_in[6]));
    write_word(15'h0008, 32'hFFFF_FFFF);
    expect_read(15'h0008, 32'h0000_07FF, "H_ACTIVE keeps 11 bits");
    write_word(15'h0004, 32'h0000_005A);
    check(cfg_link_enable == 8'h5A, "LINK_ENABLE output");
    expect_read(15'h0004, 32'h0000_005A, "LINK_ENABLE read back");

    // T4 frame cut inside the second word
    $display("%0t T4", $time);
    spi_out[0] = 32'd7;
    spi_out[1] = 32'd9;
    spi_transfer(1'b0, 15'h000C, 2, 24 + 32 + 20);
    expect_read(15'h000C, 32'd7, "complete word of a cut frame written");
    expect_read(15'h000D, 32'd9, "incomplete word of a cut frame dropped");

    // T5 fail pattern burst
    $display("%0t T5", $time);
    for (int i = 0; i < 4; i++) spi_out[i] = 32'hAB00_0000 | 32'(i * 3 + 1);
    spi_transfer(1'b0, 15'h1000 + 15'h0800 + 15'd5, 4);
    reg_cycles(4);
    check(fp_writes == 4, $sformatf("fail pattern writes %0d", fp_writes));
    for (int i = 0; i < 4; i++)
      check(fp_seen_we[i] == 4'b0100 && fp_seen_addr[i] == 10'(5 + i) && fp_seen_data[i] == 24'(i * 3 + 1),
            $sformatf("fail pattern write %0d", i));

    // T6 display status
    $display("%0t T6", $time);
    lock_state[1]     = 2'd2;
    admitted[1]       = 2'b11;
    phase_err[1]      = -16'sd5;
    lag_b[1]          = 16'd100;
    shown_a_pulses[1] = 10;
    shown_b_pulses[1] = 7;
    failed_pulses[1]  = 3;
    switch_pulses[1]  = 2;
    torn_pulses[1]    = 1;
    reg_cycles(100);
    spi_transfer(1'b1, 15'h0210, 9);
    check(spi_status == 8'hA5, "display block ready");
    check(spi_in[0] == 32'h1A && spi_in[1] == 32'hFFFF_FFFB && spi_in[2] == 100
          && spi_in[3] == 10 && spi_in[4] == 7 && spi_in[5] == 3 && spi_in[6] == 2
          && spi_in[7] == 1 && spi_in[8] == 0,
          $sformatf("display 1 block %h %h %h %h %h %h %h %h %h", spi_in[0], spi_in[1], spi_in[2],
                    spi_in[3], spi_in[4], spi_in[5], spi_in[6], spi_in[7], spi_in[8]));
    expect_read(15'h0113, 32'hFFFF_FF9C, "SKEW of link 1 (copy A)");
    expect_read(15'h0153, 32'd100, "SKEW of link 5 (copy B)");
    read_word(15'h0005, value);
    check(value[7:0] == 8'h22 && value[23:16] == 8'hFF && value[24], $sformatf("STATUS %08h", value));

    // lock lost raises its interrupt
    write_word(15'h0011, 32'h4);
    lock_state[1] = 2'd1;
    reg_cycles(100);
    check(host_irq, "host_irq on lock lost");
    expect_read(15'h0010, 32'h4, "IRQ_STATUS lock lost");
    expect_read(15'h0218, 32'd1, "SLEWS counted");
    write_word(15'h0010, 32'h4);
    reg_cycles(3);
    check(!host_irq, "IRQ cleared by write one");
    write_word(15'h0011, 32'h0);

    // T7 link snapshot
    $display("%0t T7", $time);
    spi_transfer(1'b1, 15'h0164, 4);
    check(spi_in[0] == 0 && spi_in[3] == 0, "no snapshot before the command");
    write_word(15'h0161, 32'h1);
    spi_transfer(1'b1, 15'h0164, 4);
    check(spi_status == 8'hA5 && spi_in[0] == {16'h6011, 16'h6010} && spi_in[3] == {16'h6017, 16'h6016},
          $sformatf("link 6 counters %08h %08h", spi_in[0], spi_in[3]));
    expect_read(15'h0161, 32'h0, "snapshot no longer pending");

    // T8 link reset by register, block busy while the link is in reset
    $display("%0t T8", $time);
    write_word(15'h0002, 32'h08);
    reg_cycles(100);
    check(link_rst_request == 8'h08, "LINK_RESET bit asserts the link reset after drain");
    spi_transfer(1'b1, 15'h0130, 2);
    check(spi_status == 8'h3C && spi_in[0] == 0 && spi_in[1] == 0, "link block in reset answers 3C");
    write_word(15'h0131, 32'h1);
    check(stats_snap_req == 0 && snap_timer[3] == 0, "write to a link block in reset dropped");
    expect_read(15'h0006, 32'h0000_0008, "RESET_STATUS");
    write_word(15'h0002, 32'h00);
    reg_cycles(10);
    check(link_rst_request == 8'h00, "link released after LINK_RESET cleared");
    spi_transfer(1'b1, 15'h0130, 3);
    check(spi_status == 8'hA5 && spi_in[2] == 32'h0000_0001, $sformatf("link 3 RESETS %08h", spi_in[2]));
    pop_record(rec, rec_valid, status);
    check(rec_valid && rec_source(rec) == 3 && rec_type(rec) == 4 && rec[31:0] == 32'b010,
          $sformatf("reset record of link 3 type %0d payload %0h", rec_type(rec), rec[31:0]));
    pop_record(rec, rec_valid, status);
    check(rec_valid && rec_source(rec) == 3 && rec_type(rec) == 5, "release record of link 3");

    // T9 stopped clock, drain never reported, reset after the time-out
    $display("%0t T9", $time);
    drain_never[4] = 1'b1;
    clk_stopped[4] = 1'b1;
    clk_running_clean[4] = 1'b0;
    reg_cycles(50);
    check(link_drain_request[4] && !link_rst_request[4], "link 4 draining");
    reg_cycles(100_000 - 60);
    check(!link_rst_request[4], "link 4 not yet reset before the time-out");
    reg_cycles(20);
    check(link_rst_request[4], "link 4 reset after the drain time-out");
    clk_stopped[4] = 1'b0;
    reg_cycles(20);
    check(link_rst_request[4], "link 4 held until its clock runs cleanly");
    clk_running_clean[4] = 1'b1;
    drain_never[4] = 1'b0;
    reg_cycles(20);
    check(!link_rst_request[4], "link 4 released");
    spi_transfer(1'b1, 15'h0142, 1);
    check(spi_in[0] == 32'h0001_0001, $sformatf("link 4 RESETS %08h", spi_in[0]));
    pop_record(rec, rec_valid, status);
    check(rec_valid && rec_source(rec) == 4 && rec_type(rec) == 4 && rec[31:0] == 32'b101,
          $sformatf("time-out reset record payload %0h", rec[31:0]));
    pop_record(rec, rec_valid, status);
    check(rec_valid && rec_source(rec) == 4 && rec_type(rec) == 5, "release record of link 4");

    // T10 sync records from the link domain
    $display("%0t T10", $time);
    link_clk_on[0] = 1'b1;
    reg_cycles(10);
    @(posedge link_clk[0]) link_ev_sync_lost[0] <= 1'b1;
    @(posedge link_clk[0]) link_ev_sync_lost[0] <= 1'b0;
    repeat (20) @(posedge link_clk[0]);
    link_ev_sync_gained[0] <= 1'b1;
    @(posedge link_clk[0]) link_ev_sync_gained[0] <= 1'b0;
    reg_cycles(20);
    pop_record(rec, rec_valid, status);
    check(rec_valid && rec_source(rec) == 0 && rec_type(rec) == 0, "sync lost record");
    pop_record(rec, rec_valid, status);
    check(rec_valid && rec_source(rec) == 0 && rec_type(rec) == 1, "sync acquired record");
    link_clk_on[0] = 1'b0;

    // T11 access in the first cycle after a link reset ends
    $display("%0t T11", $time);
    // Frames start on a reg_clk edge, so the status fetch comes a fixed number
    // of cycles after the frame starts. Measure that once, then release the
    // reset at every offset around the fetch.
    @(posedge reg_clk);
    #1 frame_start = $time;
    fork
      spi_transfer(1'b1, 15'h0120, 1);
      begin
        do @(posedge reg_clk); while (!u_dut.bus_read);
        peek_delay = int'(($time - frame_start + 1) / REG_T);
      end
    join
    for (int offset = -8; offset <= 4; offset++) begin
      clk_stopped[2] = 1'b1;
      clk_running_clean[2] = 1'b0;
      reg_cycles(80);
      clk_stopped[2] = 1'b0;
      check(link_rst_request[2], "link 2 in reset before the sweep frame");
      @(posedge reg_clk);
      #1;
      fork
        spi_transfer(1'b1, 15'h0120, 1);
        begin
          reg_cycles(peek_delay + offset);
          #1 clk_running_clean[2] = 1'b1;
        end
      join
      if (spi_status == 8'hA5)
        check(spi_in[0][1:0] == 2'b10, $sformatf("link 2 STATUS %08h after release", spi_in[0]));
      else
        check(spi_status == 8'h3C && spi_in[0] == 0, $sformatf("link 2 busy answer %02h %08h", spi_status, spi_in[0]));
    end
    check(busy_mismatch == 0, "busy flag and status agree");
    check(fetches_first_cycle >= 1, $sformatf("fetches in the first ready cycle: %0d", fetches_first_cycle));
    for (int i = 0; i < 40 && u_dut.u_event_log.count != 0; i++) pop_record(rec, rec_valid, status);
    check(u_dut.u_event_log.count == 0, "log emptied after the sweep");

    // T12 access in the first cycle after a display reset ends
    $display("%0t T12", $time);
    fetches_first_cycle = 0;
    for (int step = 0; step < 40; step++) begin
      side_rst[3] = 1'b1;
      reg_cycles(20);
      @(posedge reg_clk);
      #1;
      fork
        spi_transfer(1'b1, 15'h0230, 1);
        begin
          #((peek_delay - 14) * 20 + step * 7);
          side_rst[3] = 1'b0;
        end
      join
      check((spi_status == 8'hA5 && spi_in[0] == 0) || (spi_status == 8'h3C && spi_in[0] == 0),
            $sformatf("display 3 answer %02h %08h", spi_status, spi_in[0]));
    end
    check(fetches_first_cycle >= 1, $sformatf("display fetches in the first ready cycle: %0d", fetches_first_cycle));

    // DISPLAY_RESET holds a display block busy
    write_word(15'h0003, 32'h2);
    spi_transfer(1'b1, 15'h0210, 1);
    check(spi_status == 8'h3C && spi_in[0] == 0, "display 1 block busy under DISPLAY_RESET");
    write_word(15'h0003, 32'h0);
    reg_cycles(40);
    spi_transfer(1'b1, 15'h0213, 1);
    check(spi_status == 8'hA5 && spi_in[0] == 0, "display 1 counters cleared by its reset");

    // T13 register-domain reset during a transfer
    $display("%0t T13", $time);
    write_word(15'h000C, 32'd77);
    fork
      spi_transfer(1'b1, 15'h0008, 4);
      begin
        #(SPI_HALF * 2 * (24 + 40));
        reg_rst = 1'b1;
        reg_cycles(8);
        @(posedge reg_clk);
        #1 reg_rst = 1'b0;
      end
    join
    check(miso_in_reset == 0, "MISO low during the reset");
    check(spi_in[0] == 1024 || spi_in[0] == 32'h7FF, "word before the reset delivered");
    check(spi_in[2] == 0 && spi_in[3] == 0, "nothing delivered after the reset");
    expect_read(15'h000C, 32'd32, "LOCK_WINDOW back to its reset value");
    expect_read(15'h0000, 32'h5641_3831, "ID after a reset in mid-frame");

    // T14 frames starting around the end of the register-domain reset
    $display("%0t T14", $time);
    for (int offset = -2; offset <= 6; offset++) begin
      reg_rst = 1'b1;
      reg_cycles(4);
      @(posedge reg_clk);
      fork
        #(3 * REG_T + 1) reg_rst = 1'b0;
        begin
          #((3 + offset) * 20 + 5);
          spi_transfer(1'b1, 15'h0000, 1);
        end
      join
      $display("frame %0d cycles after the reset: status %02h", offset, spi_status);
      // spi_cs_n must be seen high at the first edge after the reset ends
      if (offset >= 1)
        check(spi_status == 8'hA5 && spi_in[0] == 32'h5641_3831,
              $sformatf("frame %0d cycles after reset: %02h %08h", offset, spi_status, spi_in[0]));
      else
        check(spi_status == 8'h00 && spi_in[0] == 0,
              $sformatf("frame %0d cycles after reset ignored: %02h %08h", offset, spi_status, spi_in[0]));
    end
    check(miso_in_reset == 0, "MISO low during every reset");
    reg_cycles(40);
    for (int i = 0; i < 40 && u_dut.u_event_log.count != 0; i++) pop_record(rec, rec_valid, status);
    check(u_dut.u_event_log.count == 0, "log emptied before the fill");

    // T15 fill the log past overflow, then pop everything
    $display("%0t T15", $time);
    write_word(15'h0011, 32'h3);
    event_pushes[0] = 520;
    event_base[0]   = 32'h1000;
    wait (event_pushes[0] == 0);
    reg_cycles(50);
    expect_read(15'h0018, 32'd512, "log full");
    expect_read(15'h0019, 32'd8, "EVLOG_OVERFLOW counts the lost records");
    expect_read(15'h0010, 32'h3, "IRQ_STATUS not empty and overflow");
    check(host_irq, "host_irq on a full log");
    begin
      int          order_errors;
      logic [21:0] last_time;
      order_errors = 0;
      last_time    = '0;
      for (int i = 0; i < 512; i++) begin
        pop_record(rec, rec_valid, status);
        if (!(rec_valid && rec_source(rec) == 8 && rec_type(rec) == 9 && rec[41:32] == 1
              && rec[31:0] == 32'h1000 + 32'(i) && rec[71:50] >= last_time))
          order_errors++;
        last_time = rec[71:50];
      end
      check(order_errors == 0, $sformatf("512 records popped in order, %0d errors", order_errors));
    end
    expect_read(15'h0018, 32'd0, "log empty after popping");
    write_word(15'h0010, 32'h2);
    expect_read(15'h0010, 32'h0, "overflow interrupt cleared");
    write_word(15'h0011, 32'h0);

    // T16 a frame cut inside the POP word leaves the record in the log
    $display("%0t T16", $time);
    event_pushes[2] = 1;
    event_base[2]   = 32'h55;
    reg_cycles(60);
    spi_transfer(1'b1, 15'h001A, 1, 24 + 20);
    expect_read(15'h0018, 32'd1, "record kept after a cut POP");
    pop_record(rec, rec_valid, status);
    check(rec_valid && rec_source(rec) == 10 && rec[31:0] == 32'h55, "record popped after the cut");

    // T17 same-cycle arrivals in the log, round-robin from port 0
    $display("%0t T17", $time);
    unit_step();
    unit_rst = 1'b0;
    unit_step();
    unit_lost  = 8'b0010_0100;
    unit_on    = 8'b1000_0000;
    unit_cause = 24'(3'b011) << 21;
    unit_valid = 4'b1010;
    unit_data[46*1 +: 46] = {4'd9, 10'd1, 32'hD1};
    unit_data[46*3 +: 46] = {4'd9, 10'd3, 32'hD3};
    unit_step();
    begin
      logic [3:0] expected [5];
      logic ok;
      expected = '{4'd2, 4'd5, 4'd7, 4'd9, 4'd11};
      for (int i = 0; i < 5; i++) begin
        unit_pop_record(rec, ok);
        check(rec_source(rec) == expected[i], $sformatf("same-cycle record %0d from source %0d", i, rec_source(rec)));
      end
      check(unit_count == 0, "unit log empty");

      // the pointer moves past the last grant
      unit_gained = 8'b0001_0000;
      unit_step();
      unit_step();
      unit_pop_record(rec, ok);
      unit_lost   = 8'b0010_1010;
      unit_valid  = 4'b0100;
      unit_data[46*2 +: 46] = {4'd10, 10'd0, 32'h0};
      unit_step();
      expected = '{4'd5, 4'd10, 4'd1, 4'd3, 4'd0};
      for (int i = 0; i < 4; i++) begin
        unit_pop_record(rec, ok);
        check(rec_source(rec) == expected[i], $sformatf("round-robin record %0d from source %0d", i, rec_source(rec)));
      end

      // one link, three kinds in one cycle: reset record first, then sync lost
      unit_on     = 8'b0000_0001;
      unit_lost   = 8'b0000_0001;
      unit_gained = 8'b0000_0001;
      unit_cause  = 24'b001;
      unit_step();
      unit_pop_record(rec, ok);
      check(rec_type(rec) == 4 && rec[2:0] == 3'b001, "reset record first");
      unit_pop_record(rec, ok);
      check(rec_type(rec) == 0, "sync lost before sync acquired in one cycle");
      unit_pop_record(rec, ok);
      check(rec_type(rec) == 1, "then sync acquired");

      // arrival order of sync records is kept while the port waits
      unit_valid  = 4'b1111;
      unit_on     = 8'b0000_0110;
      unit_step();
      unit_gained = 8'b0000_0001;
      unit_step();
      unit_lost   = 8'b0000_0001;
      unit_step();
      while (unit_count < 8) unit_step();
      for (int i = 0; i < 6; i++) unit_pop_record(rec, ok);
      unit_pop_record(rec, ok);
      check(rec_source(rec) == 0 && rec_type(rec) == 1, $sformatf("earlier sync acquired first (%0d)", rec_type(rec)));
      unit_pop_record(rec, ok);
      check(rec_source(rec) == 0 && rec_type(rec) == 0, "later sync lost second");
    end

    // T18 pop and write in one cycle
    $display("%0t T18", $time);
    begin
      logic ok;
      logic [8:0] write_before, read_before;
      for (int i = 0; i < 5; i++) begin
        unit_valid = 4'b0001;
        unit_data[45:0] = {4'd9, 10'd0, 32'(i)};
        unit_step();
      end
      unit_step();
      check(unit_count == 5, "five records");
      write_before = u_log_unit.write_ptr;
      read_before  = u_log_unit.read_ptr;
      unit_valid = 4'b0001;
      unit_step();
      unit_pop = 1'b1;
      unit_step();
      check(unit_count == 5 && u_log_unit.write_ptr == write_before + 9'd1 && u_log_unit.read_ptr == read_before + 9'd1,
            $sformatf("pop and write in one cycle keep the count (%0d)", unit_count));

      // fill to 512, then write and pop together: the arrival is lost
      while (unit_count < 512) begin
        unit_valid = 4'b0001;
        unit_step();
        unit_step();
        unit_step();
      end
      check(unit_overflow == 0, "no loss while filling");
      unit_valid = 4'b0001;
      unit_step();
      unit_step();
      unit_valid = 4'b0001;
      unit_step();
      unit_pop = 1'b1;
      unit_step();
      repeat (4) unit_step();
      check(unit_count == 511 && unit_overflow == 2,
            $sformatf("full log with pop and write: count %0d overflow %0d", unit_count, unit_overflow));
      unit_pop_record(rec, ok);
      check(rec[31:0] == 32'd2, $sformatf("head after the pops holds record 2 (%0d)", rec[31:0]));
    end

    // T19 register-domain reset alone while every display sends events.
    // The four displays send one event after another, so with two of them on
    // each pixel clock their events meet in the log and wait there for a
    // clock or more. The reset starts 0 to 597 ns after the stream, in steps
    // of 3 ns, which covers at least two events of each display, and ends on
    // the second or the thirtieth register clock after it starts. The
    // displays offer their next events in the first pixel clock after the
    // reset. Every display must send all its events within 20 us of the
    // reset, and the records in the log after the reset must be exactly the
    // events sent from the second pixel clock after it ended, in order.
    $display("%0t T19", $time);
    for (int length = 2; length <= 30; length += 28)
      for (int start = 0; start < 200; start++) begin
        string what;
        bit    stuck;
        what = $sformatf("register reset %0d ns into the event stream, %0d clocks long", 3 * start, length);
        reg_cycles(5);
        for (int d = 0; d < 4; d++) begin
          event_pushes[d] = 16;
          event_base[d]   = 32'h100 * d + 32'h1000;
        end
        #(3 * start);
        reg_rst = 1'b1;
        for (int d = 0; d < 4; d++) begin
          first_after[d]      = -1;
          sent_after[d]       = 0;
          logged_after[d]     = 0;
          expected_payload[d] = -1;
          log_errors[d]       = 0;
        end
        repeat (length) @(posedge reg_clk);
        #1 reg_rst = 1'b0;
        reset_end_time = $time;
        for (int i = 0; i < 1000 && events_left() > 0; i++) @(posedge reg_clk);
        reg_cycles(60);
        stuck = 1'b0;
        for (int d = 0; d < 4; d++) begin
          check(event_pushes[d] == 0,
                $sformatf("%s: display %0d still holds %0d of 16 events 20 us after the reset", what, d, event_pushes[d]));
          check(log_errors[d] == 0 && logged_after[d] == sent_after[d],
                $sformatf("%s: display %0d sent %0d events after the reset from %0h, %0d logged, %0d out of order",
                          what, d, sent_after[d], first_after[d], logged_after[d], log_errors[d]));
          stuck |= event_pushes[d] != 0;
        end
        reset_end_time = 0;

        // a display that stopped restarts only with its own reset
        if (stuck) begin
          side_rst = 4'hF;
          reg_cycles(10);
          side_rst = '0;
          for (int i = 0; i < 1000 && events_left() > 0; i++) @(posedge reg_clk);
        end
      end

    // T20 display reset through DISPLAY_RESET while the display sends events.
    // Display 1 sends 200 events, one after another, and the other displays
    // send 80 each, so that display 1's records meet theirs in the log until
    // after its reset starts. The reset starts 0 to 177 ns into the stream in
    // steps of 3 ns, which covers the phases of one event. Every record that display 1 writes into the log
    // must be an event it sent, written once and in the order sent. Every
    // event sent more than 1 us before the reset starts, or more than 1 us
    // after it ends, must be logged, and the display must send all its events.
    $display("%0t T20", $time);
    for (int step = 0; step < 60; step++) begin
      string what;
      time   reset_start, reset_end;
      int    last, unlogged, strays;
      what = $sformatf("DISPLAY_RESET %0d ns into the event stream", 3 * step);

      // empty the log, one record per clock
      for (int i = 0; i < 600 && u_dut.u_event_log.count != 0; i++) begin
        @(negedge reg_clk);
        force u_dut.log_pop = 1'b1;
        @(negedge reg_clk);
        release u_dut.log_pop;
      end
      check(u_dut.u_event_log.count == 0, $sformatf("%s: log emptied, %0d records left", what, u_dut.u_event_log.count));
      for (int i = 0; i < 256; i++) sent_at[i] = 0;
      logged_payloads.delete();
      watch_display = 1'b1;

      for (int d = 0; d < 4; d++) begin
        event_base[d]   = 32'h2000 + 32'h1000 * (d == 1 ? 0 : d + 1);
        event_pushes[d] = d == 1 ? 200 : 80;
      end
      #(3 * step);
      write_word(15'h0003, 32'h2);
      reset_start = $time;
      write_word(15'h0003, 32'h0);
      reset_end = $time;
      for (int i = 0; i < 3000 && events_left() > 0; i++) @(posedge reg_clk);
      reg_cycles(60);
      watch_display = 1'b0;
      check(events_left() == 0, $sformatf("%s: the displays still hold %0d, %0d, %0d and %0d events", what,
                                          event_pushes[0], event_pushes[1], event_pushes[2], event_pushes[3]));

      last   = -1;
      strays = 0;
      foreach (logged_payloads[i]) begin
        int payload;
        payload = logged_payloads[i];
        if (payload < 32'h2000 || payload >= 32'h2000 + 200 || sent_at[payload & 255] == 0 || payload <= last) begin
          if (strays == 0)
            $display("%s: record %0d holds %0h after %0h", what, i, payload, last);
          strays++;
        end
        last = payload;
      end
      check(strays == 0, $sformatf("%s: %0d of %0d records not sent, repeated or out of order", what,
                                   strays, logged_payloads.size()));

      unlogged = 0;
      for (int n = 0; n < 200; n++)
        if (sent_at[n] != 0 && (sent_at[n] < reset_start - 1000 || sent_at[n] > reset_end + 1000)) begin
          bit found;
          found = 1'b0;
          foreach (logged_payloads[i]) found |= logged_payloads[i] == 32'h2000 + n;
          unlogged += !found;
        end
      check(unlogged == 0, $sformatf("%s: %0d events sent away from the reset not logged", what, unlogged));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  // watchdog
  initial begin
    #40ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
