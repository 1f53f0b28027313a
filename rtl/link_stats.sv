// Saturating event counters for one link, read by the host as a snapshot that clears them.

module link_stats (
  input  logic         link_clk, link_rst,
  input  logic         ev_sync_lost, ev_sync_gained, ev_code_err,
  input  logic         ev_crc_err, ev_frame,
  input  logic         ev_line_good, ev_line_bad, ev_overrun,
  input  logic         ev_seq_gap, ev_foreign,
  input  logic         word_sync,
  input  logic         reg_clk, reg_rst,
  input  logic         snap_req,
  output logic         snap_done,
  output logic [159:0] snap_data,
  output logic         st_word_sync
);

  // Counters
  logic [9:0]       events;
  logic [9:0][15:0] counters;
  logic             snap_link, snap_pending, snap_offer, snap_ready, snap_send;
  logic             register_reset_ended;

  assign events = {ev_foreign, ev_seq_gap, ev_overrun, ev_line_bad, ev_line_good, ev_frame,
                   ev_crc_err, ev_code_err, ev_sync_gained, ev_sync_lost};

  assign snap_offer = snap_pending && !register_reset_ended;
  assign snap_send  = snap_offer && snap_ready;

  // A snapshot restarts every counter from this cycle's event, so no event is lost or
  // counted twice across the boundary.
  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      counters <= '0;
    end else begin
      for (int i = 0; i < 10; i++) begin
        if (snap_send)
          counters[i] <= {15'd0, events[i]};
        else if (events[i] && counters[i] != '1)
          counters[i] <= counters[i] + 16'd1;
      end
    end
  end

  // Snapshot request
  // A request that arrives while one is still pending is served by the pending one.
  // The request leaves a register clock late, so that one made in the first clock
  // after a register-domain reset still reaches the link after the end of that reset.
  logic snap_req_late;

  always_ff @(posedge reg_clk or posedge reg_rst)
    if (reg_rst) snap_req_late <= 1'b0;
    else         snap_req_late <= snap_req;

  pulse_sync snap_request_sync (
    .src_clk (reg_clk), .src_rst (reg_rst), .src_pulse (snap_req_late),
    .dst_clk (link_clk), .dst_rst (link_rst), .dst_pulse (snap_link)
  );

  // A request left pending over a register-domain reset is dropped when the
  // link sees the reset epoch of the transfer below change, because its
  // answer would reach a register bank that no longer waits for it. While the
  // link clock runs, the change arrives at least three link clocks before the
  // transfer is free again, and before every request made after the reset.
  // A link clock that pauses across one or more resets sees one change after
  // the pause. A request made before the resets can then arrive together with
  // the change, or be sent before it arrives. The first is dropped here, and
  // the second is dropped by the receiving half, whose epoch it does not carry.
  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst)
      snap_pending <= 1'b0;
    else if (register_reset_ended || snap_send)
      snap_pending <= 1'b0;
    else if (snap_link)
      snap_pending <= 1'b1;
  end

  // Snapshot transfer
  // The receiving half is held acknowledging in a register-domain reset, so
  // counters in transfer or taken during the reset are dropped, not delivered
  // after it.
  bus_sync #(.W(160), .DROP_IN_DST_RESET(1'b1), .RESET_EPOCH(1'b1)) snap_transfer (
    .src_clk (link_clk), .src_rst (link_rst),
    .src_valid (snap_offer), .src_data (counters), .src_ready (snap_ready),
    .src_reset_seen (register_reset_ended),
    .dst_clk (reg_clk), .dst_rst (reg_rst),
    .dst_valid (snap_done), .dst_data (snap_data)
  );

  sync_bit #(.STAGES(2)) word_sync_cell (
    .clk (reg_clk), .rst (reg_rst), .d (word_sync), .q (st_word_sync)
  );

endmodule
