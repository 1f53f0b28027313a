// Register domain: SPI port, register map, event log and link reset sequencers
//
// Everything here runs on reg_clk. Signals from link and pixel domains enter
// raw and are synchronized here; the display status and display events arrive
// through bus_sync cells whose source halves are clocked by the pixel clock of
// their side.

module reg_domain #(
  parameter int DRAIN_TIMEOUT = 100_000
) (
  input  logic           reg_clk,
  input  logic           reg_rst,
  input  logic           image_rst,
  input  logic           pll_lock,

  // host
  input  logic           spi_sck,
  input  logic           spi_cs_n,
  input  logic           spi_mosi,
  output logic           spi_miso,
  output logic           host_irq,
  output logic [3:0]     panel_en,

  // configuration
  output logic [10:0]    cfg_h_active,
  output logic [10:0]    cfg_v_active,
  output logic [11:0]    cfg_h_total,
  output logic [11:0]    cfg_v_total,
  output logic [7:0]     cfg_lock_window,
  output logic [3:0]     cfg_admit_frames,
  output logic [7:0]     cfg_link_enable,
  output logic [3:0]     cfg_jeida,
  output logic [3:0]     display_rst_request,
  output logic [143:0]   cfg_hdr_expect,
  output logic [191:0]   cfg_hdr_d_id,
  output logic [191:0]   cfg_hdr_s_id,

  // fail pattern
  output logic [3:0]     fp_we,
  output logic [39:0]    fp_addr,
  output logic [95:0]    fp_wdata,

  // links, register domain
  input  logic [7:0]     clk_stopped,
  input  logic [7:0]     clk_running_clean,
  output logic [7:0]     link_rst_request,
  output logic [7:0]     link_drain_request,
  input  logic [7:0]     link_drained,
  output logic [7:0]     stats_snap_req,
  input  logic [7:0]     stats_snap_done,
  input  logic [1279:0]  stats_snap_data,
  input  logic [7:0]     stats_word_sync,

  // skew statistics, register domain
  input  logic [7:0]     skew_snap_done,
  input  logic [391:0]   skew_snap_data,

  // links, link domain
  input  logic [7:0]     link_clk,
  input  logic [7:0]     link_rst,
  input  logic [7:0]     link_ev_sync_lost,
  input  logic [7:0]     link_ev_sync_gained,
  input  logic [7:0]     link_ev_foreign,
  input  logic [63:0]    link_foreign_reasons,

  // displays, pixel domain
  input  logic [3:0]     pix_clk,
  input  logic [3:0]     display_rst,
  input  logic [3:0]     disp_status_valid,
  input  logic [915:0]   disp_status_data,
  input  logic [3:0]     disp_event_valid,
  input  logic [183:0]   disp_event_data,
  output logic [3:0]     disp_event_ready,
  output logic [3:0]     disp_event_taken
);

  localparam int STATUS_W = 229;

  // SPI port
  logic        bus_read, bus_read_done, bus_write;
  logic [14:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_rvalid, bus_rbusy;
  logic [31:0] bus_rdata;

  spi_port u_spi (
    .clk           (reg_clk),
    .rst           (reg_rst),
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .bus_read      (bus_read),
    .bus_read_done (bus_read_done),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_rvalid    (bus_rvalid),
    .bus_rdata     (bus_rdata),
    .bus_rbusy     (bus_rbusy)
  );

  // link reset sequencers
  logic [7:0]  link_reset;
  logic [7:0]  link_busy, link_draining;
  logic [7:0]  reset_on, reset_off, reset_forced;
  logic [23:0] reset_cause;
  logic [7:0]  link_sync_lost, link_sync_gained;
  logic [7:0]  link_foreign;
  logic [63:0] foreign_last;

  genvar k;
  generate
    for (k = 0; k < 8; k++) begin : g_link
      logic sync_lost, sync_gained;

      link_reset_ctrl #(.DRAIN_TIMEOUT(DRAIN_TIMEOUT)) u_reset_ctrl (
        .clk               (reg_clk),
        .rst               (image_rst),
        .reset_bit         (link_reset[k]),
        .clk_stopped       (clk_stopped[k]),
        .clk_running_clean (clk_running_clean[k]),
        .link_drained      (link_drained[k]),
        .link_rst_request  (link_rst_request[k]),
        .drain_request     (link_drain_request[k]),
        .draining          (link_draining[k]),
        .block_busy        (link_busy[k]),
        .ev_reset_on       (reset_on[k]),
        .ev_reset_off      (reset_off[k]),
        .ev_forced         (reset_forced[k]),
        .ev_cause          (reset_cause[3*k +: 3])
      );

      pulse_sync u_lost_sync (
        .src_clk   (link_clk[k]),
        .src_rst   (link_rst[k]),
        .src_pulse (link_ev_sync_lost[k]),
        .dst_clk   (reg_clk),
        .dst_rst   (reg_rst),
        .dst_pulse (sync_lost)
      );

      pulse_sync u_gained_sync (
        .src_clk   (link_clk[k]),
        .src_rst   (link_rst[k]),
        .src_pulse (link_ev_sync_gained[k]),
        .dst_clk   (reg_clk),
        .dst_rst   (reg_rst),
        .dst_pulse (sync_gained)
      );

      // Resetting the source toggle can look like an event, so sync records are
      // discarded while the link reset is requested.
      assign link_sync_lost[k]   = sync_lost && !link_rst_request[k];
      assign link_sync_gained[k] = sync_gained && !link_rst_request[k];

      // foreign frames
      // The reasons are held until the next foreign frame, so a frame that finds
      // the handshake busy is sent again once it is free, and FOREIGN_LAST ends
      // on the last frame. The receiving half is held in reset with the link,
      // which clears FOREIGN_LAST.
      logic foreign_again, foreign_ready, foreign_arrived;
      logic foreign_clear, foreign_waiting, receiver_reset_seen;

      // A frame still waiting when the link sees the reset epoch of the
      // handshake change is dropped, because it came before the log was
      // emptied. The change arrives before the handshake is free again, and
      // also after several resets in one pause of the link clock.
      assign foreign_waiting = foreign_again && !receiver_reset_seen;

      always_ff @(posedge link_clk[k] or posedge link_rst[k])
        if (link_rst[k]) foreign_again <= 1'b0;
        else             foreign_again <= (foreign_waiting || link_ev_foreign[k]) && !foreign_ready;

      assign foreign_clear = reg_rst || link_rst_request[k];

      // The receiving half leaves a reset acknowledging and drops a report
      // taken before it, so a report in transfer when the register domain is
      // reset is not delivered after it, also when the link clock pauses
      // across the reset.
      bus_sync #(.W(8), .DROP_IN_DST_RESET(1'b1), .RESET_EPOCH(1'b1)) u_foreign_sync (
        .src_clk        (link_clk[k]),
        .src_rst        (link_rst[k]),
        .src_valid      (foreign_waiting || link_ev_foreign[k]),
        .src_data       (link_foreign_reasons[8*k +: 8]),
        .src_ready      (foreign_ready),
        .src_reset_seen (receiver_reset_seen),
        .dst_clk        (reg_clk),
        .dst_rst        (foreign_clear),
        .dst_valid      (foreign_arrived),
        .dst_data       (foreign_last[8*k +: 8])
      );

      assign link_foreign[k] = foreign_arrived;
    end
  endgenerate

  // display crossings
  logic [3:0]            display_in_reset;
  logic [3:0]            status_valid;
  logic [4*STATUS_W-1:0] status_data;
  logic [3:0]            event_valid;
  logic [183:0]          event_data;
  logic [3:0]            event_taken;

  genvar d;
  generate
    for (d = 0; d < 4; d++) begin : g_display
      logic event_arrived;

      // The status is offered continuously, so its ready is not needed.
      /* verilator lint_off UNUSEDSIGNAL */
      logic status_ready;
      /* verilator lint_on UNUSEDSIGNAL */

      // The display reset is also sampled as data, to mark the display's
      // register block busy. Local flops keep the lint waiver in this file.
      /* verilator lint_off SYNCASYNCNET */
      (* async_reg = "true" *) logic [1:0] reset_chain;

      always_ff @(posedge reg_clk or posedge reg_rst)
        if (reg_rst) reset_chain <= 2'b11;
        else         reset_chain <= {reset_chain[0], display_rst[d]};
      /* verilator lint_on SYNCASYNCNET */

      assign display_in_reset[d] = reset_chain[1];

      bus_sync #(.W(STATUS_W)) u_status_sync (
        .src_clk   (pix_clk[d]),
        .src_rst   (display_rst[d]),
        .src_valid (disp_status_valid[d]),
        .src_data  (disp_status_data[STATUS_W*d +: STATUS_W]),
        .src_ready (status_ready),
        /* verilator lint_off PINCONNECTEMPTY */
        .src_reset_seen (),
        /* verilator lint_on PINCONNECTEMPTY */
        .dst_clk   (reg_clk),
        .dst_rst   (reg_rst),
        .dst_valid (status_valid[d]),
        .dst_data  (status_data[STATUS_W*d +: STATUS_W])
      );

      // An event in transfer when the register domain is reset is dropped
      // with the log, not delivered into the emptied log after the reset.
      bus_sync #(.W(46), .DROP_IN_DST_RESET(1'b1)) u_event_sync (
        .src_clk   (pix_clk[d]),
        .src_rst   (display_rst[d]),
        .src_valid (disp_event_valid[d]),
        .src_data  (disp_event_data[46*d +: 46]),
        .src_ready (disp_event_ready[d]),
        /* verilator lint_off PINCONNECTEMPTY */
        .src_reset_seen (),
        /* verilator lint_on PINCONNECTEMPTY */
        .dst_clk   (reg_clk),
        .dst_rst   (reg_rst),
        .dst_valid (event_arrived),
        .dst_data  (event_data[46*d +: 46])
      );

      // Records of a display held in reset are discarded, because a source reset
      // in mid-transfer can deliver a cleared word.
      assign event_valid[d] = event_arrived && !display_in_reset[d] && !display_rst_request[d];

      logic taken_pix;

      pulse_sync u_taken_sync (
        .src_clk   (reg_clk),
        .src_rst   (reg_rst),
        .src_pulse (event_taken[d]),
        .dst_clk   (pix_clk[d]),
        .dst_rst   (display_rst[d]),
        .dst_pulse (taken_pix)
      );

      // confirmation after a register-domain reset
      // The display sends its next event only once the last one is taken, and
      // an event dropped by the reset is never taken, so the pixel side
      // confirms once when it sees the reset end. The handshake above stays
      // busy for at least three register clocks after the reset and drops
      // whatever the display sent before that, so neither this confirmation
      // nor one already on its way when the reset started can confirm an
      // event that reaches the log.
      logic register_reset, register_reset_d;

      sync_bit #(.RESET_VALUE(1'b1)) u_register_reset_sync (
        .clk(pix_clk[d]), .rst(display_rst[d]), .d(reg_rst), .q(register_reset)
      );

      always_ff @(posedge pix_clk[d] or posedge display_rst[d])
        if (display_rst[d]) register_reset_d <= 1'b1;
        else                register_reset_d <= register_reset;

      assign disp_event_taken[d] = taken_pix || (register_reset_d && !register_reset);
    end
  endgenerate

  // event log
  logic        log_pop, log_head_valid, log_lost;
  logic [71:0] log_head;
  logic [9:0]  log_count;
  logic [31:0] log_overflow;

  event_log u_event_log (
    .clk             (reg_clk),
    .rst             (reg_rst),
    .sync_lost       (link_sync_lost),
    .sync_gained     (link_sync_gained),
    .reset_on        (reset_on),
    .reset_off       (reset_off),
    .reset_cause     (reset_cause),
    .foreign         (link_foreign),
    .foreign_reasons (foreign_last),
    .display_valid   (event_valid),
    .display_data    (event_data),
    .display_taken   (event_taken),
    .pop             (log_pop),
    .head            (log_head),
    .head_valid      (log_head_valid),
    .count           (log_count),
    .overflow        (log_overflow),
    .lost            (log_lost)
  );

  // register map
  logic        pll_lock_sync;
  logic [9:0]  pattern_addr;
  logic [23:0] pattern_data;

  sync_bit u_pll_sync (.clk(reg_clk), .rst(reg_rst), .d(pll_lock), .q(pll_lock_sync));

  reg_bank #(.STATUS_W(STATUS_W)) u_reg_bank (
    .clk               (reg_clk),
    .rst               (reg_rst),
    .image_rst         (image_rst),
    .bus_read          (bus_read),
    .bus_read_done     (bus_read_done),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_rvalid        (bus_rvalid),
    .bus_rdata         (bus_rdata),
    .bus_rbusy         (bus_rbusy),
    .link_reset        (link_reset),
    .display_reset     (display_rst_request),
    .link_enable       (cfg_link_enable),
    .h_active          (cfg_h_active),
    .h_total           (cfg_h_total),
    .v_active          (cfg_v_active),
    .v_total           (cfg_v_total),
    .lock_window       (cfg_lock_window),
    .admit_frames      (cfg_admit_frames),
    .panel_en          (panel_en),
    .jeida             (cfg_jeida),
    .hdr_expect        (cfg_hdr_expect),
    .hdr_d_id          (cfg_hdr_d_id),
    .hdr_s_id          (cfg_hdr_s_id),
    .fp_we             (fp_we),
    .fp_addr           (pattern_addr),
    .fp_wdata          (pattern_data),
    .host_irq          (host_irq),
    .pll_lock          (pll_lock_sync),
    .link_in_reset     (link_rst_request),
    .link_busy         (link_busy),
    .link_draining     (link_draining),
    .link_reset_on     (reset_on),
    .link_reset_forced (reset_forced),
    .clk_stopped       (clk_stopped),
    .clk_running       (clk_running_clean),
    .word_sync         (stats_word_sync),
    .snap_req          (stats_snap_req),
    .snap_done         (stats_snap_done),
    .snap_data         (stats_snap_data),
    .skew_done         (skew_snap_done),
    .skew_data         (skew_snap_data),
    .foreign_last      (foreign_last),
    .display_in_reset  (display_in_reset),
    .status_valid      (status_valid),
    .status_data       (status_data),
    .log_pop           (log_pop),
    .log_head          (log_head),
    .log_head_valid    (log_head_valid),
    .log_count         (log_count),
    .log_overflow      (log_overflow),
    .log_lost          (log_lost)
  );

  assign fp_addr  = {4{pattern_addr}};
  assign fp_wdata = {4{pattern_data}};

endmodule
