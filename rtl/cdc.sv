// Clock-domain crossing cells shared by every unit

module sync_bit #(
  parameter int STAGES = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);
  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  initial chain = {STAGES{RESET_VALUE}};

  always_ff @(posedge clk or posedge rst)
    if (rst) chain <= {STAGES{RESET_VALUE}};
    else     chain <= {chain[STAGES-2:0], d};

  assign q = chain[STAGES-1];
endmodule

// Asynchronous assertion, synchronous release
module reset_sync (
  input  logic clk,
  input  logic arst_in,
  output logic rst_out
);
  (* async_reg = "true" *) logic [1:0] chain;

  // The chain starts asserted from configuration, so a domain stays in reset
  // until its clock runs even when arst_in never rises.
  initial chain = 2'b11;

  always_ff @(posedge clk or posedge arst_in)
    if (arst_in) chain <= 2'b11;
    else         chain <= {chain[0], 1'b0};

  assign rst_out = chain[1];
endmodule

// Toggle pulse synchronizer. Source pulses must be at least three destination
// cycles apart, or they merge.
module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);
  // The toggle takes its value only from configuration and is never reset. A
  // source reset that cleared it would look like one more pulse to a side that
  // is not in reset, and the destination realigns on its own reset instead.
  /* verilator lint_off PROCASSINIT */
  logic       src_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic       dst_toggle;
  logic       dst_toggle_d;
  logic [2:0] settled;

  always_ff @(posedge src_clk)
    if (src_pulse && !src_rst) src_toggle <= ~src_toggle;

  sync_bit u_sync (.clk(dst_clk), .rst(dst_rst), .d(src_toggle), .q(dst_toggle));

  // After a destination reset the chain refills from the toggle, so changes in
  // the first three cycles are not pulses.
  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      dst_toggle_d <= 1'b0;
      settled      <= '0;
    end else begin
      dst_toggle_d <= dst_toggle;
      settled      <= {settled[1:0], 1'b1};
    end

  assign dst_pulse = settled[2] && (dst_toggle ^ dst_toggle_d);
endmodule

// Four-phase handshake for a word. The source holds src_data from src_valid
// until src_ready returns, so the destination samples a stable bus.
//
// With DROP_IN_DST_RESET the destination comes out of its reset acknowledging,
// and keeps the acknowledge until it sees the request low. A word in transfer
// when the destination is reset, or offered during that reset, is then dropped
// instead of being delivered after it.
//
// RESET_EPOCH, which needs DROP_IN_DST_RESET, also counts the destination's
// resets in a Gray-coded epoch. The source stamps every word with the epoch as
// it last saw it, and the destination drops a word stamped before its last
// reset. This covers a source clock that pauses across one or more destination
// resets, when the acknowledge that a reset raises can fall again before the
// source has seen it. src_reset_seen marks the source clock in which the
// source's copy of the epoch changes, so that the owner can drop work that was
// waiting for the old destination. Without the option it stays low.
module bus_sync #(
  parameter int W = 32,
  parameter bit DROP_IN_DST_RESET = 1'b0,
  parameter bit RESET_EPOCH = 1'b0
) (
  input  logic         src_clk,
  input  logic         src_rst,
  input  logic         src_valid,
  input  logic [W-1:0] src_data,
  output logic         src_ready,
  output logic         src_reset_seen,
  input  logic         dst_clk,
  input  logic         dst_rst,
  output logic         dst_valid,
  output logic [W-1:0] dst_data
);
  logic         request;
  logic         load;
  logic [W-1:0] hold;
  logic         acknowledge_src;
  logic         request_dst;
  logic         request_dst_d;
  logic         acknowledge;
  logic         stamp_current;
  logic         arrival;

  if (RESET_EPOCH && !DROP_IN_DST_RESET) begin : g_bad_option
    $error("bus_sync: RESET_EPOCH needs DROP_IN_DST_RESET");
  end

  // source side
  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)
      request <= 1'b0;
    else if (!request && !acknowledge_src && src_valid)
      request <= 1'b1;
    else if (request && acknowledge_src)
      request <= 1'b0;

  assign load = !src_rst && !request && !acknowledge_src && src_valid;

  // The word is not cleared by a source reset. A reset that cut a request the
  // destination had already seen would otherwise hand it a word of zeros, as
  // a register-domain reset did to the pixel side's geometry.
  always_ff @(posedge src_clk)
    if (load) hold <= src_data;

  assign src_ready = !request && !acknowledge_src;

  sync_bit u_ack_sync (.clk(src_clk), .rst(src_rst), .d(acknowledge), .q(acknowledge_src));

  // destination side
  sync_bit #(.RESET_VALUE(DROP_IN_DST_RESET)) u_req_sync (
    .clk(dst_clk), .rst(dst_rst), .d(request), .q(request_dst)
  );

  assign arrival = request_dst && !request_dst_d && stamp_current;

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      request_dst_d <= DROP_IN_DST_RESET;
      dst_valid     <= 1'b0;
      dst_data      <= '0;
    end else begin
      request_dst_d <= request_dst;
      dst_valid     <= arrival;
      if (arrival) dst_data <= hold;
    end

  assign acknowledge = request_dst_d;

  // reset epoch
  if (RESET_EPOCH) begin : g_epoch
    // Five bits hold 32 epochs. A destination reset lasts at least two of its
    // clocks and the epoch steps in the clock after it, so steps are at least
    // three register clocks apart. A link clock pause shorter than the 64
    // register clocks of the watchdog, with the synchronizer clocks on either
    // side, spans at most 23 steps.
    localparam int EPOCH_W = 5;

    logic [EPOCH_W-1:0] hold_epoch;
    logic               reset_ending;
    logic [EPOCH_W-1:0] epoch_next;
    logic [EPOCH_W-1:0] epoch_src;

    /* verilator lint_off PROCASSINIT */
    logic [EPOCH_W-1:0] epoch = '0;
    logic [EPOCH_W-1:0] epoch_src_d = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge src_clk)
      if (load) hold_epoch <= epoch_src;

    assign stamp_current = hold_epoch == epoch;

    // The epoch steps in the first clock after every destination reset and is
    // never reset itself, so the source's copy stays true across either reset.
    // No word can arrive in that clock, because the request synchronizer is
    // still refilling.
    always_ff @(posedge dst_clk or posedge dst_rst)
      if (dst_rst) reset_ending <= 1'b1;
      else         reset_ending <= 1'b0;

    assign epoch_next = EPOCH_W'(gray_pkg::to_binary(gray_pkg::WORD_W'(epoch))) + 1'b1;

    always_ff @(posedge dst_clk)
      if (reset_ending && !dst_rst) epoch <= EPOCH_W'(gray_pkg::to_gray(gray_pkg::WORD_W'(epoch_next)));

    // Each bit has its own synchronizer. Only one bit changes in a step and the
    // steps are three register clocks apart, so the source reads the epoch from
    // before or after a step, never a mix of the two.
    for (genvar i = 0; i < EPOCH_W; i++) begin : g_epoch_sync
      sync_bit u_epoch_sync (.clk(src_clk), .rst(1'b0), .d(epoch[i]), .q(epoch_src[i]));
    end

    // The copy is not reset either, so a source reset makes no change of its own.
    always_ff @(posedge src_clk) epoch_src_d <= epoch_src;

    assign src_reset_seen = epoch_src != epoch_src_d;
  end else begin : g_no_epoch
    assign stamp_current  = 1'b1;
    assign src_reset_seen = 1'b0;
  end
endmodule
