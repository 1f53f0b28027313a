// Link registers, snapshots and link-port record limits of the register domain
`timescale 1ns / 1ps

module tb_records;

  localparam time SPI_HALF = 100;
  localparam real WINDOW_US = 32768.0;

  int passed = 0;
  int failed = 0;
  bit wrong_expectation = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endfunction

  // Clocks
  logic       reg_clk = 1'b0;
  logic [7:0] link_clk = '0;
  logic [3:0] pix_clk = '0;
  logic [3:0] pix_clk_on = '1;

  // status snapshots of each display, as the pixel side sends them about every
  // ten register clocks while it runs out of reset
  logic [3:0] status_valid;
  real        link_half_period = 4.706;
  // A paused link clock stops low, so it never makes a short pulse.
  logic [7:0] link_pause = '0;

  always #10 reg_clk = !reg_clk;

  genvar gk;
  generate
    for (gk = 0; gk < 8; gk++) begin : g_link_clock
      always #(link_half_period + 0.003 * gk) if (!link_pause[gk] || link_clk[gk]) link_clk[gk] = !link_clk[gk];
    end
    for (gk = 0; gk < 4; gk++) begin : g_pixel_clock
      always begin
        if (!pix_clk_on[gk]) @(posedge pix_clk_on[gk]);
        #(7.692 + 0.002 * gk) pix_clk[gk] = !pix_clk[gk];
      end
    end
  endgenerate

  // Resets
  logic       reg_rst = 1'b1;
  logic       image_rst = 1'b1;
  logic [3:0] side_rst = '1;
  logic [3:0] display_rst;
  logic [7:0] link_rst;

  // Unit under test
  logic           spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic           spi_miso, host_irq;
  logic [3:0]     panel_en;
  logic [10:0]    cfg_h_active, cfg_v_active;
  logic [11:0]    cfg_h_total, cfg_v_total;
  logic [7:0]     cfg_lock_window, cfg_link_enable;
  logic [3:0]     cfg_admit_frames, cfg_jeida, display_rst_request;
  logic [143:0]   cfg_hdr_expect;
  logic [191:0]   cfg_hdr_d_id, cfg_hdr_s_id;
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
  logic [7:0]     skew_snap_done;
  logic [391:0]   skew_snap_data;
  logic [7:0]     link_ev_sync_lost, link_ev_sync_gained, link_ev_foreign;
  logic [63:0]    link_foreign_reasons;
  logic [3:0]     disp_event_ready, disp_event_taken;

  reg_domain dut (
    .reg_clk              (reg_clk),
    .reg_rst              (reg_rst),
    .image_rst            (image_rst),
    .pll_lock             (1'b1),
    .spi_sck              (spi_sck),
    .spi_cs_n             (spi_cs_n),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso),
    .host_irq             (host_irq),
    .panel_en             (panel_en),
    .cfg_h_active         (cfg_h_active),
    .cfg_v_active         (cfg_v_active),
    .cfg_h_total          (cfg_h_total),
    .cfg_v_total          (cfg_v_total),
    .cfg_lock_window      (cfg_lock_window),
    .cfg_admit_frames     (cfg_admit_frames),
    .cfg_link_enable      (cfg_link_enable),
    .cfg_jeida            (cfg_jeida),
    .display_rst_request  (display_rst_request),
    .cfg_hdr_expect       (cfg_hdr_expect),
    .cfg_hdr_d_id         (cfg_hdr_d_id),
    .cfg_hdr_s_id         (cfg_hdr_s_id),
    .fp_we                (fp_we),
    .fp_addr              (fp_addr),
    .fp_wdata             (fp_wdata),
    .clk_stopped          (clk_stopped),
    .clk_running_clean    (clk_running_clean),
    .link_rst_request     (link_rst_request),
    .link_drain_request   (link_drain_request),
    .link_drained         (link_drained),
    .stats_snap_req       (stats_snap_req),
    .stats_snap_done      (stats_snap_done),
    .stats_snap_data      (stats_snap_data),
    .stats_word_sync      (stats_word_sync),
    .skew_snap_done       (skew_snap_done),
    .skew_snap_data       (skew_snap_data),
    .link_clk             (link_clk),
    .link_rst             (link_rst),
    .link_ev_sync_lost    (link_ev_sync_lost),
    .link_ev_sync_gained  (link_ev_sync_gained),
    .link_ev_foreign      (link_ev_foreign),
    .link_foreign_reasons (link_foreign_reasons),
    .pix_clk              (pix_clk),
    .display_rst          (display_rst),
    .disp_status_valid    (status_valid),
    .disp_status_data     ('0),
    .disp_event_valid     (4'b0000),
    .disp_event_data      ('0),
    .disp_event_ready     (disp_event_ready),
    .disp_event_taken     (disp_event_taken)
  );

  // Skew statistics of each display, fed with lag samples
  logic [3:0]        lag_valid = '0;
  logic signed [15:0] lag_value [4];

  generate
    for (gk = 0; gk < 4; gk++) begin : g_display
      logic [1:0]  done;
      logic [97:0] data;

      reset_sync u_rst (.clk(pix_clk[gk]), .arst_in(side_rst[gk] | display_rst_request[gk]),
                        .rst_out(display_rst[gk]));

      copy_skew_stats u_skew (
        .clk              (pix_clk[gk]),
        .rst              (display_rst[gk]),
        .cfg_h_total      (cfg_h_total),
        .lag_sample_valid (lag_valid[gk]),
        .lag_sample       (lag_value[gk]),
        .reg_clk          (reg_clk),
        .reg_rst          (reg_rst),
        .image_rst        (image_rst),
        .snap_req         ({stats_snap_req[gk + 4], stats_snap_req[gk]}),
        .snap_done        (done),
        .snap_data        (data)
      );

      logic [3:0] status_count = '0;

      always_ff @(posedge reg_clk) begin
        status_count <= status_count == 4'd9 ? 4'd0 : status_count + 4'd1;
        status_valid[gk] <= status_count == 4'd9 && pix_clk_on[gk] && !display_rst[gk];
      end

      assign skew_snap_done[gk]              = done[0];
      assign skew_snap_done[gk + 4]          = done[1];
      assign skew_snap_data[49*gk +: 49]     = data[48:0];
      assign skew_snap_data[49*(gk+4) +: 49] = data[97:49];
    end
  endgenerate

  task automatic send_lag(input int display, input int value);
    @(posedge pix_clk[display]);
    lag_valid[display] <= 1'b1;
    lag_value[display] <= 16'(value);
    @(posedge pix_clk[display]);
    lag_valid[display] <= 1'b0;
    repeat (20) @(posedge pix_clk[display]);
  endtask

  // Link side: reset synchronizers, drain acknowledge, counter snapshots
  int snap_delay [8];
  int snap_requests [8];
  int snap_generation [8];
  int snap_timer [8];
  int drain_timer [8];

  generate
    for (gk = 0; gk < 8; gk++) begin : g_link_reset
      reset_sync u_rst (.clk(link_clk[gk]), .arst_in(link_rst_request[gk]), .rst_out(link_rst[gk]));
    end
  endgenerate

  function automatic logic [15:0] counter_value(input int link, input int generation, input int index);
    return 16'(link * 4096 + (generation % 16) * 256 + index * 16 + 3);
  endfunction

  initial for (int k = 0; k < 8; k++) begin
    snap_delay[k] = 20;
    snap_requests[k] = 0;
    snap_generation[k] = 0;
    snap_timer[k] = 0;
    drain_timer[k] = 0;
  end

  always @(posedge reg_clk) begin
    stats_snap_done <= '0;
    for (int k = 0; k < 8; k++) begin
      if (!link_drain_request[k]) begin
        link_drained[k] <= 1'b0;
        drain_timer[k] <= 0;
      end else begin
        drain_timer[k] <= drain_timer[k] + 1;
        if (drain_timer[k] == 40) link_drained[k] <= 1'b1;
      end

      if (stats_snap_req[k]) snap_requests[k] <= snap_requests[k] + 1;

      // A link in reset never answers.
      if (link_rst_request[k]) snap_timer[k] <= 0;
      else if (stats_snap_req[k]) snap_timer[k] <= snap_delay[k];
      else if (snap_timer[k] > 0) begin
        snap_timer[k] <= snap_timer[k] - 1;
        if (snap_timer[k] == 1) begin
          for (int i = 0; i < 10; i++)
            stats_snap_data[160*k + 16*i +: 16] <= counter_value(k, snap_generation[k] + 1, i);
          snap_generation[k] <= snap_generation[k] + 1;
          stats_snap_done[k] <= 1'b1;
        end
      end
    end
  end

  // Link-domain events. The scheduler books requests and each link clock turns them
  // into pulses, at least eight link clocks apart.
  int         lost_requests [8];
  int         gained_requests [8];
  int         foreign_requests [8];
  logic [7:0] foreign_request_reasons [8];

  initial for (int k = 0; k < 8; k++) begin
    lost_requests[k] = 0;
    gained_requests[k] = 0;
    foreign_requests[k] = 0;
    foreign_request_reasons[k] = '0;
  end

  generate
    for (gk = 0; gk < 8; gk++) begin : g_link_events
      logic       lost_pulse = 1'b0, gained_pulse = 1'b0, foreign_pulse = 1'b0;
      logic [7:0] reasons = '0;
      int         lost_done = 0, gained_done = 0, foreign_done = 0;
      int         quiet = 0;

      always @(posedge link_clk[gk]) begin
        lost_pulse    <= 1'b0;
        gained_pulse  <= 1'b0;
        foreign_pulse <= 1'b0;
        if (quiet > 0) quiet <= quiet - 1;
        else if (lost_done < lost_requests[gk]) begin
          lost_pulse <= 1'b1;
          lost_done  <= lost_done + 1;
          quiet      <= 8;
        end else if (gained_done < gained_requests[gk]) begin
          gained_pulse <= 1'b1;
          gained_done  <= gained_done + 1;
          quiet        <= 8;
        end else if (foreign_done < foreign_requests[gk]) begin
          foreign_pulse <= 1'b1;
          reasons       <= foreign_request_reasons[gk];
          foreign_done  <= foreign_done + 1;
          quiet         <= 8;
        end
      end

      assign link_ev_sync_lost[gk]          = lost_pulse;
      assign link_ev_sync_gained[gk]        = gained_pulse;
      assign link_ev_foreign[gk]            = foreign_pulse;
      assign link_foreign_reasons[8*gk +: 8] = reasons;
    end
  endgenerate

  // foreign frames of link 4: time of the last one sent, and the reports
  // reaching the register domain, with the reasons of the last one
  time        foreign_sent_at = 0;
  int         foreign_arrivals = 0;
  logic [7:0] foreign_arrived_reasons = '0;

  always @(posedge g_link_events[4].foreign_pulse) foreign_sent_at = $time;

  always @(posedge reg_clk)
    if (dut.link_foreign[4] === 1'b1) begin
      foreign_arrivals        <= foreign_arrivals + 1;
      foreign_arrived_reasons <= dut.foreign_last[32 +: 8];
    end

  // Toggle storm: every link toggles its sync every few microseconds, with a foreign
  // frame now and then.
  bit storm_on = 0;

  generate
    for (gk = 0; gk < 8; gk++) begin : g_storm
      int n = 0;
      always begin
        #(3000.0 + 370.0 * gk);
        if (storm_on) begin
          if (n % 2 == 0) lost_requests[gk] = lost_requests[gk] + 1;
          else gained_requests[gk] = gained_requests[gk] + 1;
          if (n % 150 == 75) begin
            foreign_request_reasons[gk] = 8'(n);
            foreign_requests[gk] = foreign_requests[gk] + 1;
          end
          n = n + 1;
        end
      end
    end
  endgenerate

  function automatic void sync_lost(input int link);
    lost_requests[link]++;
  endfunction

  function automatic void sync_gained(input int link);
    gained_requests[link]++;
  endfunction

  function automatic void foreign(input int link, input logic [7:0] reasons);
    foreign_request_reasons[link] = reasons;
    foreign_requests[link]++;
  endfunction

  // SPI host
  `include "spi_host.svh"

  task automatic expect_word(input logic [14:0] address, input logic [31:0] value, input string what);
    logic [31:0] got;
    read_word(address, got);
    check(spi_status == 8'hA5 && got == value,
          $sformatf("%s: %04h reads %08h with status %02h, expected %08h", what, address, got, spi_status, value));
  endtask

  function automatic logic [14:0] link_register(input int link, input int offset);
    return 15'(16'h0100 + 16 * link + offset);
  endfunction

  // Event records: those popped since the last check, and every record popped
  logic [71:0] records [$];
  logic [71:0] history [$];

  task automatic pop_record(output logic [71:0] record, output bit valid);
    spi_transfer(1, 15'h001A, 3);
    record = {spi_in[2][7:0], spi_in[1], spi_in[0]};
    valid  = spi_in[2][31];
  endtask

  // Pops until the log is empty and keeps every record.
  task automatic drain_log();
    logic [71:0] record;
    bit          valid;
    int          guard = 0;
    forever begin
      pop_record(record, valid);
      if (!valid || guard > 600) break;
      records.push_back(record);
      history.push_back(record);
      guard++;
    end
  endtask

  function automatic int rec_time(input logic [71:0] r);   return int'(r[71:50]); endfunction
  function automatic int rec_source(input logic [71:0] r); return int'(r[49:46]); endfunction
  function automatic int rec_type(input logic [71:0] r);   return int'(r[45:42]); endfunction
  function automatic int rec_aux(input logic [71:0] r);    return int'(r[41:32]); endfunction
  function automatic int rec_window(input logic [71:0] r); return int'(r[71:65]); endfunction
  function automatic logic [31:0] rec_payload(input logic [71:0] r); return r[31:0]; endfunction

  function automatic string show(input logic [71:0] r);
    return $sformatf("[t %0d us source %0d type %0d aux %03h payload %08h]", rec_time(r), rec_source(r),
                     rec_type(r), rec_aux(r), r[31:0]);
  endfunction

  // Timeline of the log windows
  realtime time_zero;

  task automatic wait_until(input int window, input real microseconds);
    realtime target = time_zero + (window * WINDOW_US + microseconds) * 1000.0;
    if ($realtime < target) #(target - $realtime);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic set_link_part_delay(input int link, input int cycles);
    snap_delay[link] = cycles;
  endtask

  // Writes SNAPSHOT, then checks [0] and LINK_STATUS [6] while pending and after.
  task automatic snapshot(input int link, input bit expect_pending, input string what);
    logic [31:0] value;
    write_word(link_register(link, 1), 32'h1);
    check(spi_status == 8'hA5, $sformatf("%s: SNAPSHOT write status %02h", what, spi_status));
    if (expect_pending) begin
      read_word(link_register(link, 1), value);
      check(value == 32'h1, $sformatf("%s: SNAPSHOT reads %08h while a part is missing", what, value));
      read_word(link_register(link, 0), value);
      check(value[6], $sformatf("%s: LINK_STATUS %08h without snapshot pending", what, value));
    end
  endtask

  task automatic expect_snapshot(input int link, input int generation, input logic [31:0] skew_min,
                                 input logic [31:0] skew_max, input int late, input string what);
    logic [31:0] value;
    int          waited = 0;
    do begin
      read_word(link_register(link, 1), value);
      waited++;
    end while (value[0] && waited < 40);
    check(value == 32'h0, $sformatf("%s: SNAPSHOT still %08h", what, value));
    read_word(link_register(link, 0), value);
    check(!value[6], $sformatf("%s: LINK_STATUS %08h still shows a snapshot pending", what, value));
    spi_transfer(1, link_register(link, 4), 4);
    for (int i = 0; i < 4; i++)
      check(spi_in[i] == {counter_value(link, generation, 2*i + 1), counter_value(link, generation, 2*i)},
            $sformatf("%s: COUNTERS%0d reads %08h, expected %08h", what, i, spi_in[i],
                      {counter_value(link, generation, 2*i + 1), counter_value(link, generation, 2*i)}));
    spi_transfer(1, link_register(link, 12), 4);
    check(spi_in[0] == skew_min, $sformatf("%s: SKEW_MIN reads %08h, expected %08h", what, spi_in[0], skew_min));
    check(spi_in[1] == skew_max, $sformatf("%s: SKEW_MAX reads %08h, expected %08h", what, spi_in[1], skew_max));
    check(spi_in[2] == {counter_value(link, generation, 8), 16'(late)},
          $sformatf("%s: COUNTERS4 reads %08h, expected %08h", what, spi_in[2],
                    {counter_value(link, generation, 8), 16'(late)}));
    check(spi_in[3] == {16'h0, counter_value(link, generation, 9)},
          $sformatf("%s: COUNTERS5 reads %08h, expected %08h", what, spi_in[3],
                    {16'h0, counter_value(link, generation, 9)}));
  endtask

  // Checks the records of one source in one window against a list of types, one hex
  // digit each, the first record in the leading digit.
  logic [71:0] in_window [$];

  function automatic void expect_types(input int source, input int window, input int count,
                                       input logic [63:0] types, input string what);
    string       seen = "";
    int          wanted;
    in_window.delete();
    foreach (history[i])
      if (rec_source(history[i]) == source && rec_window(history[i]) == window) begin
        in_window.push_back(history[i]);
        seen = {seen, $sformatf(" %0d", rec_type(history[i]))};
      end
    check(in_window.size() == count,
          $sformatf("%s: %0d records of source %0d in window %0d (types%s), expected %0d",
                    what, in_window.size(), source, window, seen, count));
    for (int i = 0; i < in_window.size() && i < count; i++) begin
      wanted = int'(types[4 * (count - 1 - i) +: 4]);
      check(rec_type(in_window[i]) == wanted,
            $sformatf("%s: record %0d is %s, expected type %0d", what, i, show(in_window[i]), wanted));
    end
  endfunction

  // First record of a type from a source in a window, or all ones
  function automatic logic [71:0] first_of_type(input int source, input int window, input int kind);
    foreach (history[i])
      if (rec_source(history[i]) == source && rec_window(history[i]) == window && rec_type(history[i]) == kind)
        return history[i];
    return '1;
  endfunction

  // First record of a source in a window, or all ones when it has none
  function automatic logic [71:0] first_in_window(input int source, input int window);
    foreach (history[i])
      if (rec_source(history[i]) == source && rec_window(history[i]) == window) return history[i];
    return '1;
  endfunction

  initial begin
    logic [31:0] value;
    logic [71:0] record;
    bit          valid;
    bit          short_run;
    int          types[$];
    int          window_count, type7;
    int          generation;

    if ($test$plusargs("wrong_expectation")) wrong_expectation = 1;
    short_run = $test$plusargs("short");
    for (int d = 0; d < 4; d++) lag_value[d] = '0;

    // Power-up: displays run, links leave reset once their clocks run cleanly
    reg_cycles(5);
    @(posedge reg_clk);
    #1;
    reg_rst = 1'b0;
    image_rst = 1'b0;
    time_zero = $realtime;
    reg_cycles(10);
    side_rst = '0;
    clk_running_clean = '1;
    reg_cycles(200);
    drain_log();
    check(records.size() == 8, $sformatf("%0d records after power-up, expected 8", records.size()));
    foreach (records[i])
      check(rec_type(records[i]) == 5 && rec_source(records[i]) == i,
            $sformatf("power-up record %0d is %s", i, show(records[i])));
    records.delete();

    // Header expectation registers after reset
    $display("%0t header expectation registers", $time);
    $fflush;
    for (int k = 0; k < 8; k++) begin
      spi_transfer(1, link_register(k, 8), 4);
      check(spi_status == 8'hA5 && spi_in[0] == 32'h0000_6144 && spi_in[1] == 0 && spi_in[2] == 0 && spi_in[3] == 0,
            $sformatf("link %0d 0x8 to 0xB read %08h %08h %08h %08h", k, spi_in[0], spi_in[1], spi_in[2], spi_in[3]));
      check(cfg_hdr_expect[18*k +: 18] == 18'h06144 && cfg_hdr_d_id[24*k +: 24] == 0 && cfg_hdr_s_id[24*k +: 24] == 0,
            $sformatf("link %0d header configuration outputs after reset", k));
    end

    for (int k = 0; k < 8; k++) begin
      spi_transfer(1, link_register(k, 12), 2);
      check(spi_in[0] == 32'h7FFF_FFFF && spi_in[1] == 32'h8000_0000,
            $sformatf("link %0d SKEW_MIN %08h SKEW_MAX %08h before the first snapshot", k, spi_in[0], spi_in[1]));
    end

    write_word(link_register(2, 8), 32'hFFFF_FFFF);
    expect_word(link_register(2, 8), 32'h0003_FFFF, "HDR_EXPECT keeps 18 bits");
    check(cfg_hdr_expect[36 +: 18] == 18'h3FFFF, "cfg_hdr_expect of link 2 follows");
    spi_out[0] = 32'h0002_61AB;
    spi_out[1] = 32'hFFC0_FFEE;
    spi_out[2] = 32'h1234_5678;
    spi_transfer(0, link_register(5, 8), 3);
    spi_transfer(1, link_register(5, 8), 3);
    check(spi_in[0] == 32'h0002_61AB && spi_in[1] == 32'h00C0_FFEE && spi_in[2] == 32'h0034_5678,
          $sformatf("link 5 header registers read back %08h %08h %08h", spi_in[0], spi_in[1], spi_in[2]));
    check(cfg_hdr_expect[90 +: 18] == 18'h261AB && cfg_hdr_d_id[120 +: 24] == 24'hC0FFEE &&
          cfg_hdr_s_id[120 +: 24] == 24'h345678, "link 5 header configuration outputs");
    check(cfg_hdr_expect[0 +: 18] == 18'h06144 && cfg_hdr_expect[72 +: 18] == 18'h06144 &&
          cfg_hdr_expect[108 +: 18] == 18'h06144 && cfg_hdr_d_id[96 +: 24] == 0 && cfg_hdr_s_id[144 +: 24] == 0,
          "other links keep their header configuration");
    write_word(link_register(7, 9), 32'h00AB_CDEF);
    check(cfg_hdr_d_id[168 +: 24] == 24'hABCDEF, "cfg_hdr_d_id of link 7 follows");
    write_word(link_register(7, 10), 32'h0012_3456);
    check(cfg_hdr_s_id[168 +: 24] == 24'h123456, "cfg_hdr_s_id of link 7 follows");
    write_word(link_register(2, 8), 32'h0000_6144);

    // FOREIGN_LAST and the type 7 record
    $display("%0t FOREIGN_LAST", $time);
    $fflush;
    foreign(3, 8'h21);
    reg_cycles(40);
    expect_word(link_register(3, 11), 32'h21, "FOREIGN_LAST after one foreign frame");
    foreign(3, 8'h84);
    reg_cycles(40);
    expect_word(link_register(3, 11), 32'h84, "FOREIGN_LAST after a second foreign frame");
    write_word(15'h0002, 32'h08);
    reg_cycles(200);
    check(link_rst_request[3], "link 3 reset after LINK_RESET and its drain");
    // The header registers stay open while the link is in reset, the rest of the block does not.
    spi_transfer(1, link_register(3, 8), 4);
    check(spi_status == 8'hA5 && spi_in[0] == 32'h6144 && spi_in[1] == 0 && spi_in[2] == 0 && spi_in[3] == 0,
          $sformatf("link 3 offsets 0x8 to 0xB in reset read status %02h, %08h %08h %08h %08h", spi_status,
                    spi_in[0], spi_in[1], spi_in[2], spi_in[3]));
    spi_transfer(1, link_register(3, 11), 1);
    check(spi_status == 8'h3C && spi_in[0] == 0,
          $sformatf("FOREIGN_LAST of link 3 in reset reads status %02h, %08h", spi_status, spi_in[0]));
    write_word(link_register(3, 9), 32'h0055_5555);
    check(spi_status == 8'hA5, $sformatf("write to HDR_D_ID of a link in reset answers %02h", spi_status));
    check(cfg_hdr_d_id[72 +: 24] == 24'h555555, "cfg_hdr_d_id of link 3 follows a write during its reset");
    generation = snap_requests[3];
    write_word(link_register(3, 1), 32'h1);
    reg_cycles(20);
    check(spi_status == 8'h3C && snap_requests[3] == generation,
          $sformatf("SNAPSHOT write to link 3 in reset answers %02h and is dropped", spi_status));
    write_word(15'h0002, 32'h00);
    reg_cycles(100);
    check(!link_rst_request[3], "link 3 released");
    expect_word(link_register(3, 11), 32'h0, "FOREIGN_LAST cleared by the link reset");
    expect_word(link_register(3, 9), 32'h0055_5555, "HDR_D_ID written during the reset");
    write_word(link_register(3, 9), 32'h0);
    drain_log();
    expect_types(3, 0, 4, 'h5745, "foreign frames and a reset of link 3");
    record = first_of_type(3, 0, 7);
    check(rec_type(record) == 7 && rec_aux(record) == (wrong_expectation ? 10'h84 : 10'h21) && record[31:0] == 0,
          $sformatf("type 7 record %s carries the reasons of the first foreign frame", show(record)));
    foreach (records[i])
      if (rec_type(records[i]) == 4)
        check(rec_payload(records[i]) == 32'b010, $sformatf("reset record %s, host request", show(records[i])));
    records.delete();

    // Snapshots: skew part first (link part late)
    $display("%0t snapshots", $time);
    $fflush;
    send_lag(1, 100);
    send_lag(1, -250);
    send_lag(1, 5376);
    send_lag(1, 5377);
    send_lag(1, 30);
    send_lag(1, -6000);
    set_link_part_delay(5, 3000);
    snapshot(5, 1, "link part late");
    expect_snapshot(5, 1, 32'hFFFF_E890, 32'h0000_1501, 1, "link 5, link part late");
    set_link_part_delay(1, 20);
    snapshot(1, 0, "link 1");
    expect_snapshot(1, 1, 32'hFFFF_EAFF, 32'h0000_1770, 1, "link 1, copy A");

    // No line measured since the last snapshot
    snapshot(5, 0, "empty");
    expect_snapshot(5, 2, 32'h7FFF_FFFF, 32'h8000_0000, 0, "link 5, no line measured");

    // Skew part late: the pixel clock of display 1 stops for a while
    send_lag(1, -40);
    set_link_part_delay(5, 2);
    pix_clk_on[1] = 1'b0;
    snapshot(5, 1, "skew part late");
    pix_clk_on[1] = 1'b1;
    expect_snapshot(5, 3, 32'hFFFF_FFD8, 32'hFFFF_FFD8, 0, "link 5, skew part late");

    // Both parts close together, link part delay swept over the skew part's own
    for (int delay = 1; delay <= 24; delay += short_run ? 4 : 1) begin
      send_lag(2, delay);
      send_lag(2, -3 * delay);
      set_link_part_delay(6, delay);
      generation = snap_generation[6] + 1;
      snapshot(6, 0, "sweep");
      expect_snapshot(6, generation, 32'(-3 * delay), 32'(delay), 0,
                      $sformatf("link 6, link part after %0d clocks", delay));
    end

    // Display held in reset: its skew part completes at once and is empty
    send_lag(3, -9000);
    write_word(15'h0003, 32'h8);
    reg_cycles(40);
    set_link_part_delay(7, 200);
    snapshot(7, 0, "display 3 in reset");
    expect_snapshot(7, 1, 32'h7FFF_FFFF, 32'h8000_0000, 0, "link 7, display 3 in reset");
    write_word(15'h0003, 32'h0);
    reg_cycles(40);
    send_lag(3, -700);
    send_lag(3, 6000);
    snapshot(3, 0, "display 3 back");
    expect_snapshot(3, 1, 32'hFFFF_E890, 32'h0000_02BC, 0, "link 3 after display 3 left reset");

    // Display reset while the skew part is pending: it completes at once, empty
    send_lag(2, 77);
    pix_clk_on[2] = 1'b0;
    set_link_part_delay(2, 2);
    snapshot(2, 1, "display 2 stalled");
    write_word(15'h0003, 32'h4);
    reg_cycles(40);
    pix_clk_on[2] = 1'b1;
    expect_snapshot(2, 1, 32'h7FFF_FFFF, 32'h8000_0000, 0, "link 2, display reset while its skew part was pending");
    write_word(15'h0003, 32'h0);
    reg_cycles(40);

    // Link reset while the link part is pending: it ends at once
    set_link_part_delay(4, 50_000);
    snapshot(4, 1, "link 4 part pending");
    write_word(15'h0002, 32'h10);
    reg_cycles(200);
    check(link_rst_request[4], "link 4 in reset with its snapshot pending");
    write_word(15'h0002, 32'h00);
    reg_cycles(100);
    expect_word(link_register(4, 1), 32'h0, "SNAPSHOT of link 4 after a reset ended its link part");
    read_word(link_register(4, 0), value);
    check(!value[6], $sformatf("LINK_STATUS of link 4 %08h after a reset ended its link part", value));
    set_link_part_delay(4, 20);
    drain_log();
    records.delete();

    // Normal records of link 6 under the limit keep their order
    $display("%0t normal records", $time);
    $fflush;
    drain_log();
    records.delete();
    sync_lost(6);
    reg_cycles(100);
    clk_stopped[6] = 1'b1;
    clk_running_clean[6] = 1'b0;
    reg_cycles(200);
    check(link_rst_request[6], "link 6 reset on a stopped clock");
    clk_stopped[6] = 1'b0;
    reg_cycles(50);
    clk_running_clean[6] = 1'b1;
    reg_cycles(100);
    check(!link_rst_request[6], "link 6 released");
    sync_gained(6);
    reg_cycles(100);
    foreign(6, 8'h40);
    reg_cycles(100);
    drain_log();
    expect_types(6, 0, 6, 'h504517, "disturbance of link 6");
    foreach (records[i]) begin
      if (rec_type(records[i]) == 4)
        check(rec_payload(records[i]) == 32'b001 && rec_aux(records[i]) == 0,
              $sformatf("stopped-clock reset record %s", show(records[i])));
      if (rec_type(records[i]) == 7)
        check(rec_aux(records[i]) == 10'h40 && rec_payload(records[i]) == 0, $sformatf("type 7 record %s", show(records[i])));
      if (i > 0)
        check(rec_time(records[i]) >= rec_time(records[i - 1]), "records in time order");
    end
    records.delete();

    if (!short_run) begin
      // Record limits over three windows
      $display("%0t record limits, window 0 ends at %0t", $time, time_zero + WINDOW_US * 1000.0);
      $fflush;
      check($realtime < time_zero + 11_000_000.0, "short part ended before 11 ms");

      // The window test runs for 74 ms, so the pixel clocks stop and the link clocks
      // slow to 5 MHz to keep it short. Only the event crossings use them here.
      for (int d = 0; d < 4; d++) pix_clk_on[d] = 1'b0;
      link_half_period = 100.0;

      // Window 0: link 0 over its limit with every kind, link 1 with three foreign frames.
      // Each has written its release record in this window already.
      for (int i = 0; i < 20; i++) begin
        wait_until(0, 12000 + 100 * i);
        if (i % 2 == 0) sync_lost(0); else sync_gained(0);
        if (i == 10) foreign(1, 8'h08);
        if (i == 11) foreign(1, 8'h40);
        if (i == 12) foreign(1, 8'h81);
        if (i == 13) sync_lost(1);
        if (i == 14) sync_gained(1);
      end
      wait_until(0, 15000);
      foreign(0, 8'h11);
      wait_until(0, 15500);
      clk_stopped[0] = 1'b1;
      clk_running_clean[0] = 1'b0;
      wait_until(0, 15800);
      clk_stopped[0] = 1'b0;
      wait_until(0, 16000);
      clk_running_clean[0] = 1'b1;

      // Window 1: the counts arrive, then every link toggles every few microseconds
      // until well into window 2
      wait_until(1, 200);
      sync_lost(0);
      wait_until(1, 250);
      foreign(1, 8'h02);
      wait_until(1, 1000);
      storm_on = 1;
      wait_until(2, 8000);
      storm_on = 0;
      wait_until(2, 8500);

      spi_transfer(1, 15'h0018, 2);
      $display("  log holds %0d records, %0d lost", spi_in[0], spi_in[1]);
      check(spi_in[1] == 0, $sformatf("EVLOG_OVERFLOW %0d after the storm of link records", spi_in[1]));
      check(spi_in[0] <= 8 * 8 * 3, $sformatf("EVLOG_COUNT %0d", spi_in[0]));
      drain_log();
      $display("  %0d records popped", records.size());

      // At most eight records and one type 7 per port and window, exactly eight in a storm
      for (int k = 0; k < 8; k++)
        for (int w = 0; w <= 2; w++) begin
          window_count = 0;
          type7 = 0;
          foreach (history[i])
            if (rec_source(history[i]) == k && rec_window(history[i]) == w) begin
              window_count++;
              if (rec_type(history[i]) == 7) type7++;
            end
          check(window_count <= 8, $sformatf("link %0d wrote %0d records in window %0d", k, window_count, w));
          check(type7 <= 1, $sformatf("link %0d wrote %0d type 7 records in window %0d", k, type7, w));
          if (w > 0)
            check(window_count == 8, $sformatf("link %0d wrote %0d records in storm window %0d, expected 8",
                                                k, window_count, w));
        end

      // Link 0: its release and the first seven, then the counts of the rest
      expect_types(0, 0, 8, 'h50101010, "link 0 over its limit in window 0");
      record = first_in_window(0, 1);
      check(rec_type(record) == 6 && rec_aux(record) == 0 &&
            record[31:0] == (wrong_expectation ? 32'h0001_020C : 32'h0001_020D),
            $sformatf("first record of link 0 in window 1 %s, expected type 6 with 0001020D (13 sync, 2 reset, 1 foreign)",
                      show(record)));
      types.delete();
      foreach (records[i])
        if (rec_source(records[i]) == 0 && rec_window(records[i]) == 1) types.push_back(rec_type(records[i]));
      check(types.size() >= 2 && types[1] == 0, "link 0 logs its sync loss right after the type 6 record");

      // Link 1: one type 7 per window with the reasons of the first foreign frame
      expect_types(1, 0, 4, 'h5701, "link 1 with three foreign frames in window 0");
      foreach (records[i])
        if (rec_source(records[i]) == 1 && rec_window(records[i]) == 0 && rec_type(records[i]) == 7)
          check(rec_aux(records[i]) == 10'h08 && rec_payload(records[i]) == 0,
                $sformatf("type 7 of link 1 in window 0 %s, expected aux 008", show(records[i])));
      type7 = 0;
      foreach (records[i])
        if (rec_source(records[i]) == 1 && rec_window(records[i]) == 1) begin
          if (rec_type(records[i]) == 7) begin
            type7++;
            check(rec_aux(records[i]) == 10'h02, $sformatf("type 7 of link 1 in window 1 %s", show(records[i])));
          end
          if (rec_type(records[i]) == 6)
            check(0, $sformatf("link 1 wrote %s in window 1, but its type 7 record of window 0 was written",
                               show(records[i])));
        end
      check(type7 == 1, "link 1 wrote its type 7 record in window 1");

      // Every link after a whole window of toggling: saturated counts
      for (int k = 0; k < 8; k++) begin
        record = first_in_window(k, 2);
        check(rec_type(record) == 6 && record[7:0] == 8'hFF && record[15:8] == 0 && record[31:24] == 0,
              $sformatf("link %0d first record in window 2 %s, expected type 6 with sync FF", k, show(record)));
        // Link 1 wrote its type 7 record before the storm began.
        check(record[23:16] == (k == 1 ? 0 : 1),
              $sformatf("link %0d type 6 %s, expected [23:16] = %0d for the type 7 record not written",
                        k, show(record), k == 1 ? 0 : 1));
      end
      records.delete();
      for (int d = 0; d < 4; d++) pix_clk_on[d] = 1'b1;
      link_half_period = 4.706;
    end

    // A reset of the register domain alone
    $display("%0t register domain reset", $time);
    $fflush;
    foreign(4, 8'h10);
    reg_cycles(60);
    expect_word(link_register(4, 11), 32'h10, "FOREIGN_LAST of link 4");
    @(posedge reg_clk);
    #1 reg_rst = 1'b1;
    reg_cycles(10);
    #1 reg_rst = 1'b0;
    reg_cycles(20);
    // link configuration, reset only by reset_n (interface, Registers)
    expect_word(link_register(5, 8), 32'h0002_61AB, "HDR_EXPECT of link 5 kept over a register-domain reset");
    expect_word(link_register(5, 9), 32'h00C0_FFEE, "HDR_D_ID of link 5 kept over a register-domain reset");
    expect_word(link_register(4, 11), 32'h0, "FOREIGN_LAST of link 4 after a register-domain reset");
    expect_word(15'h0004, 32'hFF, "LINK_ENABLE kept");

    // Register domain reset alone while foreign frames of link 4 cross.
    // Two frames come nine link clocks apart, so the second finds the
    // handshake busy. The reset starts 0 to 177 ns after the first, in steps
    // of 3 ns, and lasts 2 or 30 register clocks. In a third sweep the link
    // clock pauses 0 to 10 link clocks after the first frame, for 640 ns, and
    // the reset of 10 register clocks starts 100 ns into the pause. Two more
    // pause sweeps add a second reset of 2 register clocks, 3 or 7 clocks
    // after the first ends, so that the link sees two resets. No report
    // of a frame sent before the reset ends, or before the pause ends, may
    // arrive after the reset starts. The second frame, if sent more than 60 ns
    // after that, must arrive once. FOREIGN_LAST must read zero or the reasons of a report
    // that arrived, and the next foreign frame must arrive once, with its own
    // reasons.
    $display("%0t register domain reset, foreign frame crossing", $time);
    $fflush;
    for (int sweep = 0; sweep < 5; sweep++)
      for (int step = 0; step < (sweep < 2 ? 60 : 11); step++) begin
        string what;
        time   pause_start, reset_end;
        int    length, second_gap;
        length     = sweep == 0 ? 2 : sweep == 1 ? 30 : 10;
        second_gap = sweep == 3 ? 3 : 7;
        if (sweep < 2) what = $sformatf("register reset %0d ns after two foreign frames, %0d clocks long", 3 * step, length);
        else if (sweep == 2)
          what = $sformatf("link clock paused %0d link clocks after two foreign frames, register reset in the pause", step);
        else
          what = $sformatf("link clock paused %0d link clocks after two foreign frames, two register resets %0d clocks apart in the pause",
                           step, second_gap);

        foreign(4, 8'(8'h40 + step));
        foreign(4, 8'(8'h80 + step));
        @(posedge g_link_events[4].foreign_pulse);
        if (sweep < 2) begin
          #(3 * step);
        end else begin
          repeat (step) @(posedge link_clk[4]);
          @(negedge link_clk[4]);
          link_pause[4] = 1'b1;
          pause_start   = $time;
          #100;
        end
        reg_rst = 1'b1;
        foreign_arrivals = 0;
        repeat (length) @(posedge reg_clk);
        #1 reg_rst = 1'b0;
        if (sweep > 2) begin
          repeat (second_gap) @(posedge reg_clk);
          #1 reg_rst = 1'b1;
          repeat (2) @(posedge reg_clk);
          #1 reg_rst = 1'b0;
        end
        reset_end = $time;
        if (sweep >= 2) begin
          if ($time < pause_start + 640) #(pause_start + 640 - $time);
          link_pause[4] = 1'b0;
          reset_end = $time;
        end
        reg_cycles(60);
        if (foreign_sent_at < reset_end)
          check(foreign_arrivals == 0 && dut.foreign_last[32 +: 8] == 0,
                $sformatf("%s: %0d reports after the reset, the last %02h, FOREIGN_LAST %02h", what,
                          foreign_arrivals, foreign_arrived_reasons, dut.foreign_last[32 +: 8]));
        else if (foreign_sent_at > reset_end + 60)
          check(foreign_arrivals == 1 && foreign_arrived_reasons == 8'(8'h80 + step)
                && dut.foreign_last[32 +: 8] == foreign_arrived_reasons,
                $sformatf("%s: second frame %0d ns after the reset gave %0d reports, the last %02h, FOREIGN_LAST %02h",
                          what, foreign_sent_at - reset_end, foreign_arrivals, foreign_arrived_reasons,
                          dut.foreign_last[32 +: 8]));
        else
          check(foreign_arrivals == 0 && dut.foreign_last[32 +: 8] == 0 ||
                foreign_arrivals == 1 && foreign_arrived_reasons == 8'(8'h80 + step)
                && dut.foreign_last[32 +: 8] == foreign_arrived_reasons,
                $sformatf("%s: second frame at the end of the reset gave %0d reports, the last %02h, FOREIGN_LAST %02h",
                          what, foreign_arrivals, foreign_arrived_reasons, dut.foreign_last[32 +: 8]));

        foreign_arrivals = 0;
        foreign(4, 8'hC3);
        reg_cycles(60);
        check(foreign_arrivals == 1 && dut.foreign_last[32 +: 8] == 8'hC3,
              $sformatf("%s: next frame gave %0d reports, FOREIGN_LAST %02h", what, foreign_arrivals,
                        dut.foreign_last[32 +: 8]));
      end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #150ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
