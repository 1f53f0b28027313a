// vashon-a818 top level
//
// Eight ARINC 818 links are captured on their own recovered clocks, deframed and
// written into per-link line stores. Each of the four displays selects every line
// from whichever of its two links delivered it intact and drives a 7:1 LVDS panel
// from the 65 MHz pixel clock of its side. Link k (0-3) is copy A of display k,
// link k+4 is copy B.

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

  // clocks and resets
  logic reg_clk, reg_rst;
  logic eclk_l, eclk_r, pix_clk_l, pix_clk_r;
  logic pix_rst_l, pix_rst_r, ser_rst_l, ser_rst_r;
  logic pll_lock;

  clock_reset u_clock_reset (
    .osc_clk   (osc_clk),
    .ext_rst_n (reset_n),
    .reg_clk   (reg_clk),
    .reg_rst   (reg_rst),
    .eclk_l    (eclk_l),
    .eclk_r    (eclk_r),
    .pix_clk_l (pix_clk_l),
    .pix_clk_r (pix_clk_r),
    .pix_rst_l (pix_rst_l),
    .pix_rst_r (pix_rst_r),
    .ser_rst_l (ser_rst_l),
    .ser_rst_r (ser_rst_r),
    .pll_lock  (pll_lock)
  );

  // The image reset reaches the link reset sequencers, the clock monitors and
  // the configuration shadows on its own synchronizer, so that a reset of the
  // register domain alone leaves the links and displays running.
  logic image_rst, image_rst_sync;
  reset_sync u_image_rst (.clk(reg_clk), .arst_in(!reset_n), .rst_out(image_rst_sync));

  // primary clock net, as the register reset
  DCCA u_image_rst_buffer (.CLKI(image_rst_sync), .CE(1'b1), .CLKO(image_rst));

  logic [3:0] pix_clk;
  logic [3:0] eclk;
  logic [3:0] ser_rst;
  logic [3:0] side_rst;
  assign pix_clk  = {pix_clk_r, pix_clk_r, pix_clk_l, pix_clk_l};
  assign eclk     = {eclk_r, eclk_r, eclk_l, eclk_l};
  assign ser_rst  = {ser_rst_r, ser_rst_r, ser_rst_l, ser_rst_l};
  assign side_rst = {pix_rst_r, pix_rst_r, pix_rst_l, pix_rst_l};

  // register-domain outputs
  logic [7:0]        link_rst_request;
  logic [3:0]        display_rst_request;
  logic [10:0]       cfg_h_active, cfg_v_active;
  logic [11:0]       cfg_h_total, cfg_v_total;
  logic [7:0]        cfg_lock_window;
  logic [3:0]        cfg_admit_frames;
  logic [7:0]        cfg_link_enable;
  logic [3:0]        cfg_jeida;
  logic [143:0]      cfg_hdr_expect;
  logic [191:0]      cfg_hdr_d_id, cfg_hdr_s_id;
  logic [3:0]        fp_we;
  logic [3:0][9:0]   fp_addr;
  logic [3:0][23:0]  fp_wdata;

  // link domain
  logic [3:0]        display_rst;
  logic [7:0]        link_rst_from_reg;
  logic [7:0]        link_drain_request;
  logic [7:0]        link_up_reg;
  logic [7:0]        clk_stopped, clk_running_clean;
  logic [7:0]        stats_snap_req, stats_snap_done, stats_word_sync;
  logic [1279:0]     stats_snap_data;
  logic [7:0]        link_ev_sync_lost, link_ev_sync_gained;
  logic [7:0]        link_ev_foreign;
  logic [63:0]       link_foreign_reasons;
  logic [7:0]        link_rst;
  logic [7:0][10:0]  link_h_active, link_v_active;
  logic [7:0][17:0]  link_hdr_expect;
  logic [7:0][23:0]  link_hdr_d_id, link_hdr_s_id;
  logic [7:0]        rec_valid, rec_complete;
  logic [7:0][2:0]   rec_slot;
  logic [7:0][15:0]  rec_count;
  logic [7:0][9:0]   rec_line;
  logic [7:0]        rec_flush;
  logic [7:0][7:0]   slot_busy;
  logic [7:0][12:0]  rd_addr;
  logic [7:0][35:0]  rd_data;
  logic [7:0]        link_drained;

  // Each link data pin is delayed by 59 taps, the value nextpnr writes for DEL_MODE
  // "SCLK_ZEROHOLD". The mode itself cannot be given, because read_slang puts the
  // default DEL_VALUE of 0 on every DELAYG and nextpnr then ignores the mode.
  localparam int ZERO_HOLD_TAPS = 59;

  genvar k;
  generate
    for (k = 0; k < 8; k++) begin : g_link
      localparam int D = k % 4;

      logic        rst;
      logic        word_sync, word_sync_reg;
      logic        ev_sync_lost, ev_sync_gained;

      reset_sync u_rst (.clk(link_clk[k]), .arst_in(link_rst_request[k]), .rst_out(rst));
      assign link_rst[k] = rst;

      // Data pass the pin's delay line into the I/O cell's input register on the
      // recovered clock.
      logic [19:0] pin_delayed;
      (* syn_useioff = 1 *) logic [19:0] rx_word;

      for (genvar b = 0; b < 20; b++) begin : g_bit
        DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(ZERO_HOLD_TAPS)) u_delay (
          .A (link_data[20*k + b]),
          .Z (pin_delayed[b])
        );
      end

      always_ff @(posedge link_clk[k]) rx_word <= pin_delayed;

      link_path u_path (
        .link_clk       (link_clk[k]),
        .link_rst       (rst),
        .rx_word        (rx_word),
        .los            (link_los[k]),
        .cdr_lock       (link_lock[k]),
        .cfg_h_active   (link_h_active[k]),
        .cfg_v_active   (link_v_active[k]),
        .cfg_hdr_expect (link_hdr_expect[k]),
        .cfg_hdr_d_id   (link_hdr_d_id[k]),
        .cfg_hdr_s_id   (link_hdr_s_id[k]),
        .word_sync      (word_sync),
        .ev_sync_lost   (ev_sync_lost),
        .ev_sync_gained (ev_sync_gained),
        .ev_foreign     (link_ev_foreign[k]),
        .foreign_reasons(link_foreign_reasons[8*k +: 8]),
        .pix_clk        (pix_clk[D]),
        .pix_rst        (display_rst[D]),
        .rec_flush      (rec_flush[k]),
        .slot_busy      (slot_busy[k]),
        .rec_valid      (rec_valid[k]),
        .rec_complete   (rec_complete[k]),
        .rec_slot       (rec_slot[k]),
        .rec_count      (rec_count[k]),
        .rec_line       (rec_line[k]),
        .rd_addr        (rd_addr[k]),
        .rd_data        (rd_data[k]),
        .reg_clk        (reg_clk),
        .reg_rst        (reg_rst),
        .snap_req       (stats_snap_req[k]),
        .snap_done      (stats_snap_done[k]),
        .snap_data      (stats_snap_data[160*k +: 160]),
        .st_word_sync   (stats_word_sync[k])
      );

      link_clock_monitor u_clock_monitor (
        .link_clk          (link_clk[k]),
        .reg_clk           (reg_clk),
        .reg_rst           (image_rst),
        .clk_stopped       (clk_stopped[k]),
        .clk_running_clean (clk_running_clean[k])
      );

      assign link_ev_sync_lost[k]   = ev_sync_lost;
      assign link_ev_sync_gained[k] = ev_sync_gained;

      // Link configuration is held in register-domain flops that change only
      // while the link reset is requested, and the request is stretched by
      // three register cycles so that the value is stable when the link leaves
      // reset and stops sampling it.
      logic [2:0]  request_stretch;
      logic [10:0] h_active_shadow, v_active_shadow;
      logic [17:0] hdr_expect_shadow;
      logic [23:0] hdr_d_id_shadow, hdr_s_id_shadow;

      always_ff @(posedge reg_clk or posedge image_rst)
        if (image_rst) begin
          request_stretch   <= 3'b111;
          h_active_shadow   <= 11'd1024;
          v_active_shadow   <= 11'd768;
          hdr_expect_shadow <= 18'h06144;
          hdr_d_id_shadow   <= '0;
          hdr_s_id_shadow   <= '0;
        end else begin
          request_stretch <= {request_stretch[1:0], link_rst_from_reg[k]};
          if (link_rst_from_reg[k]) begin
            h_active_shadow   <= cfg_h_active;
            v_active_shadow   <= cfg_v_active;
            hdr_expect_shadow <= cfg_hdr_expect[18*k +: 18];
            hdr_d_id_shadow   <= cfg_hdr_d_id[24*k +: 24];
            hdr_s_id_shadow   <= cfg_hdr_s_id[24*k +: 24];
          end
        end

      assign link_rst_request[k] = link_rst_from_reg[k] | (|request_stretch);

      always_ff @(posedge link_clk[k])
        if (rst) begin
          link_h_active[k]   <= h_active_shadow;
          link_v_active[k]   <= v_active_shadow;
          link_hdr_expect[k] <= hdr_expect_shadow;
          link_hdr_d_id[k]   <= hdr_d_id_shadow;
          link_hdr_s_id[k]   <= hdr_s_id_shadow;
        end

      // Copy status for the selector, one register-domain flop built only
      // from image-reset logic, so a register-domain reset does not drop it.
      sync_bit u_word_sync (.clk(reg_clk), .rst(image_rst), .d(word_sync), .q(word_sync_reg));

      always_ff @(posedge reg_clk or posedge image_rst)
        if (image_rst) link_up_reg[k] <= 1'b0;
        else           link_up_reg[k] <= word_sync_reg && !clk_stopped[k] && !link_rst_request[k]
                                         && cfg_link_enable[k];
    end
  endgenerate

  // display status and events towards the register domain
  logic [3:0]        disp_status_valid;
  logic [4*229-1:0]  disp_status_data;
  logic [3:0]        disp_event_valid, disp_event_ready, disp_event_taken;
  logic [4*46-1:0]   disp_event_data;
  logic [7:0]        skew_snap_done;
  logic [391:0]      skew_snap_data;

  // display domain

  genvar d;
  generate
    for (d = 0; d < 4; d++) begin : g_display
      logic        rst;
      logic        tm_prep;
      logic [9:0]  tm_prep_line;
      logic [15:0] tm_prep_frame;
      logic        tm_de, tm_hs, tm_vs;
      logic [15:0] tm_frame;
      logic [10:0] tm_line;
      logic [11:0] tm_pixel;
      logic [1:0]  lock_state;
      logic        video_ok;
      logic        ph_valid, ph_copy;
      logic [9:0]  ph_line;
      logic [15:0] ph_frame;
      logic [1:0]  admitted;
      logic        admit_event;
      logic        vid_de, vid_hs, vid_vs, vid_fail;
      logic [23:0] vid_rgb;
      logic [9:0]  vid_pixel;
      logic signed [15:0] st_phase_err, st_lag_b;
      logic        lag_sample_valid;
      logic signed [15:0] lag_sample;

      logic [10:0] cfg_h_active_pix, cfg_v_active_pix;
      logic [11:0] cfg_h_total_pix, cfg_v_total_pix;
      logic [7:0]  cfg_lock_window_pix;
      logic [3:0]  cfg_admit_frames_pix;
      logic [1:0]  cfg_link_enable_pix;
      logic        cfg_jeida_pix;

      reset_sync u_rst (.clk(pix_clk[d]), .arst_in(side_rst[d] | display_rst_request[d]), .rst_out(rst));
      assign display_rst[d] = rst;

      logic        sel_ev_valid, sel_ev_ready, lock_ev_valid, lock_ev_ready;
      logic [3:0]  sel_ev_type, lock_ev_type;
      logic [9:0]  sel_ev_aux, lock_ev_aux;
      logic [31:0] sel_ev_payload, lock_ev_payload;
      logic [1:0]  st_line_shown;
      logic        st_line_failed, st_switch, st_torn;

      line_selector u_selector (
        .clk              (pix_clk[d]),
        .rst              (rst),
        .cfg_h_active     (cfg_h_active_pix),
        .cfg_v_active     (cfg_v_active_pix),
        .cfg_admit_frames (cfg_admit_frames_pix),
        .cfg_link_enable  ({cfg_link_enable_pix[1], cfg_link_enable_pix[0]}),
        .link_up          ({link_up_reg[d+4], link_up_reg[d]}),
        .link_reset_req   ({link_drain_request[d+4], link_drain_request[d]}),
        .link_drained     ({link_drained[d+4], link_drained[d]}),
        .rec_flush        ({rec_flush[d+4], rec_flush[d]}),
        .rec_valid        ({rec_valid[d+4], rec_valid[d]}),
        .rec_complete     ({rec_complete[d+4], rec_complete[d]}),
        .rec_slot         ({rec_slot[d+4], rec_slot[d]}),
        .rec_count        ({rec_count[d+4], rec_count[d]}),
        .rec_line         ({rec_line[d+4], rec_line[d]}),
        .slot_busy        ({slot_busy[d+4], slot_busy[d]}),
        .rd_addr          ({rd_addr[d+4], rd_addr[d]}),
        .rd_data          ({rd_data[d+4], rd_data[d]}),
        .tm_prep          (tm_prep),
        .tm_prep_line     (tm_prep_line),
        .tm_prep_frame    (tm_prep_frame),
        .tm_de            (tm_de),
        .tm_hs            (tm_hs),
        .tm_vs            (tm_vs),
        .tm_frame         (tm_frame),
        .tm_line          (tm_line),
        .tm_pixel         (tm_pixel),
        .lock_state       (lock_state),
        .video_ok         (video_ok),
        .ph_valid         (ph_valid),
        .ph_copy          (ph_copy),
        .ph_line          (ph_line),
        .ph_frame         (ph_frame),
        .admitted         (admitted),
        .admit_event      (admit_event),
        .vid_de           (vid_de),
        .vid_hs           (vid_hs),
        .vid_vs           (vid_vs),
        .vid_rgb          (vid_rgb),
        .vid_fail         (vid_fail),
        .vid_pixel        (vid_pixel),
        .ev_valid         (sel_ev_valid),
        .ev_type          (sel_ev_type),
        .ev_aux           (sel_ev_aux),
        .ev_payload       (sel_ev_payload),
        .ev_ready         (sel_ev_ready),
        .st_line_shown    (st_line_shown),
        .st_line_failed   (st_line_failed),
        .st_switch        (st_switch),
        .st_torn          (st_torn)
      );

      // A record reaches the selector about 17 pixel clocks after the EOF of
      // its line at the link pins (capture, deframer, record FIFO and the
      // selector's own stages), so the display is aimed that much earlier.
      frame_lock #(.RECORD_DELAY(17)) u_frame_lock (
        .clk             (pix_clk[d]),
        .rst             (rst),
        .cfg_h_active    (cfg_h_active_pix),
        .cfg_v_active    (cfg_v_active_pix),
        .cfg_h_total     (cfg_h_total_pix),
        .cfg_v_total     (cfg_v_total_pix),
        .cfg_lock_window (cfg_lock_window_pix),
        .ph_valid        (ph_valid),
        .ph_copy         (ph_copy),
        .ph_line         (ph_line),
        .ph_frame        (ph_frame),
        .admitted        (admitted),
        .admit_event     (admit_event),
        .tm_prep         (tm_prep),
        .tm_prep_line    (tm_prep_line),
        .tm_prep_frame   (tm_prep_frame),
        .tm_de           (tm_de),
        .tm_hs           (tm_hs),
        .tm_vs           (tm_vs),
        .tm_frame        (tm_frame),
        .tm_line         (tm_line),
        .tm_pixel        (tm_pixel),
        .lock_state      (lock_state),
        .video_ok        (video_ok),
        .st_phase_err    (st_phase_err),
        .st_lag_b        (st_lag_b),
        .lag_sample_valid(lag_sample_valid),
        .lag_sample      (lag_sample),
        .ev_valid        (lock_ev_valid),
        .ev_type         (lock_ev_type),
        .ev_aux          (lock_ev_aux),
        .ev_payload      (lock_ev_payload),
        .ev_ready        (lock_ev_ready)
      );

      output_formatter u_formatter (
        .clk       (pix_clk[d]),
        .rst       (rst),
        .eclk      (eclk[d]),
        .ser_rst   (ser_rst[d]),
        .cfg_jeida (cfg_jeida_pix),
        .vid_de    (vid_de),
        .vid_hs    (vid_hs),
        .vid_vs    (vid_vs),
        .vid_fail  (vid_fail),
        .vid_rgb   (vid_rgb),
        .vid_pixel (vid_pixel),
        .reg_clk   (reg_clk),
        .fp_we     (fp_we[d]),
        .fp_addr   (fp_addr[d]),
        .fp_wdata  (fp_wdata[d]),
        .lvds_data (lvds_data[4*d +: 4]),
        .lvds_clk  (lvds_clk[d])
      );

      display_status_tx u_status_tx (
        .clk            (pix_clk[d]),
        .rst            (rst),
        .lock_state     (lock_state),
        .st_phase_err   (st_phase_err),
        .st_lag_b       (st_lag_b),
        .admitted       (admitted),
        .st_line_shown  (st_line_shown),
        .st_line_failed (st_line_failed),
        .st_switch      (st_switch),
        .st_torn        (st_torn),
        .sel_ev_valid   (sel_ev_valid),
        .sel_ev_type    (sel_ev_type),
        .sel_ev_aux     (sel_ev_aux),
        .sel_ev_payload (sel_ev_payload),
        .sel_ev_ready   (sel_ev_ready),
        .lock_ev_valid  (lock_ev_valid),
        .lock_ev_type   (lock_ev_type),
        .lock_ev_aux    (lock_ev_aux),
        .lock_ev_payload(lock_ev_payload),
        .lock_ev_ready  (lock_ev_ready),
        .status_valid   (disp_status_valid[d]),
        .status_data    (disp_status_data[229*d +: 229]),
        .event_valid    (disp_event_valid[d]),
        .event_data     (disp_event_data[46*d +: 46]),
        .event_ready    (disp_event_ready[d]),
        .event_taken    (disp_event_taken[d])
      );

      // skew statistics of links d (copy A) and d + 4 (copy B)
      logic [1:0]  skew_done;
      logic [97:0] skew_data;

      copy_skew_stats u_skew_stats (
        .clk              (pix_clk[d]),
        .rst              (rst),
        .cfg_h_total      (cfg_h_total_pix),
        .lag_sample_valid (lag_sample_valid),
        .lag_sample       (lag_sample),
        .reg_clk          (reg_clk),
        .reg_rst          (reg_rst),
        .image_rst        (image_rst),
        .snap_req         ({stats_snap_req[d+4], stats_snap_req[d]}),
        .snap_done        (skew_done),
        .snap_data        (skew_data)
      );

      assign skew_snap_done[d]               = skew_done[0];
      assign skew_snap_done[d+4]             = skew_done[1];
      assign skew_snap_data[49*d +: 49]      = skew_data[48:0];
      assign skew_snap_data[49*(d+4) +: 49]  = skew_data[97:49];

      // configuration into the pixel domain
      logic [60:0] cfg_pix_bus;
      logic        cfg_pix_valid;
      // Sent continuously, so the handshake's ready flag is not needed.
      /* verilator lint_off UNUSEDSIGNAL */
      logic        cfg_src_ready;
      /* verilator lint_on UNUSEDSIGNAL */

      bus_sync #(.W(61)) u_cfg_sync (
        .src_clk   (reg_clk),
        .src_rst   (reg_rst),
        .src_valid (1'b1),
        .src_data  ({cfg_jeida[d], cfg_link_enable[d+4], cfg_link_enable[d], cfg_admit_frames,
                     cfg_lock_window, cfg_v_total, cfg_h_total, cfg_v_active, cfg_h_active}),
        .src_ready (cfg_src_ready),
        /* verilator lint_off PINCONNECTEMPTY */
        .src_reset_seen (),
        /* verilator lint_on PINCONNECTEMPTY */
        .dst_clk   (pix_clk[d]),
        .dst_rst   (side_rst[d]),
        .dst_valid (cfg_pix_valid),
        .dst_data  (cfg_pix_bus)
      );

      // The handshake and the pixel-side copy are reset with their side, not
      // with the display, so a display held in reset keeps taking the
      // configuration and starts from what was written meanwhile.
      always_ff @(posedge pix_clk[d] or posedge side_rst[d])
        if (side_rst[d]) begin
          cfg_h_active_pix     <= 11'd1024;
          cfg_h_total_pix      <= 12'd1344;
          cfg_v_active_pix     <= 11'd768;
          cfg_v_total_pix      <= 12'd806;
          cfg_lock_window_pix  <= 8'd32;
          cfg_admit_frames_pix <= 4'd2;
          cfg_link_enable_pix  <= 2'b11;
          cfg_jeida_pix        <= 1'b0;
        end else if (cfg_pix_valid) begin
          {cfg_jeida_pix, cfg_link_enable_pix[1], cfg_link_enable_pix[0], cfg_admit_frames_pix,
           cfg_lock_window_pix, cfg_v_total_pix, cfg_h_total_pix, cfg_v_active_pix,
           cfg_h_active_pix} <= cfg_pix_bus;
        end
    end
  endgenerate

  // register domain
  logic [39:0] fp_addr_flat;
  logic [95:0] fp_wdata_flat;

  reg_domain u_reg_domain (
    .reg_clk             (reg_clk),
    .reg_rst             (reg_rst),
    .image_rst           (image_rst),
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
    .fp_addr             (fp_addr_flat),
    .fp_wdata            (fp_wdata_flat),
    .clk_stopped         (clk_stopped),
    .clk_running_clean   (clk_running_clean),
    .link_rst_request    (link_rst_from_reg),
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

  assign fp_addr  = fp_addr_flat;
  assign fp_wdata = fp_wdata_flat;

endmodule
