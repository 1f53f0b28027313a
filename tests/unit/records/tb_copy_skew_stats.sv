// Skew snapshots of one display across resets of each domain alone
`timescale 1ns / 1ps

module tb_copy_skew_stats;

  localparam logic [11:0] H_TOTAL = 12'd1344;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endfunction

  // Clocks
  logic reg_clk = 1'b0;
  logic pix_clk = 1'b0;

  always #10 reg_clk = !reg_clk;
  always #7.692 pix_clk = !pix_clk;

  // Resets
  logic image_rst = 1'b1;
  logic reg_rst = 1'b1;
  logic display_rst_request = 1'b1;
  logic display_rst;

  reset_sync u_display_rst (.clk(pix_clk), .arst_in(display_rst_request), .rst_out(display_rst));

  // Unit under test
  logic               lag_valid = 1'b0;
  logic signed [15:0] lag_value = '0;
  logic [1:0]         snap_req = '0;
  logic [1:0]         snap_done;
  logic [97:0]        snap_data;

  copy_skew_stats dut (
    .clk              (pix_clk),
    .rst              (display_rst),
    .cfg_h_total      (H_TOTAL),
    .lag_sample_valid (lag_valid),
    .lag_sample       (lag_value),
    .reg_clk          (reg_clk),
    .reg_rst          (reg_rst),
    .image_rst        (image_rst),
    .snap_req         (snap_req),
    .snap_done        (snap_done),
    .snap_data        (snap_data)
  );

  // answers, counted against the requests
  int          requests [2] = '{0, 0};
  int          answers [2] = '{0, 0};
  logic [48:0] answer [2];

  always @(posedge reg_clk)
    for (int c = 0; c < 2; c++)
      if (snap_done[c] === 1'b1) begin
        answers[c] <= answers[c] + 1;
        answer[c]  <= snap_data[49*c +: 49];
      end

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic send_lag(input int value);
    @(posedge pix_clk);
    lag_valid <= 1'b1;
    lag_value <= 16'(value);
    @(posedge pix_clk);
    lag_valid <= 1'b0;
    repeat (4) @(posedge pix_clk);
  endtask

  // A request lasts one register clock. It changes on falling edges, so that
  // no change meets the rising edge on which the unit samples it.
  task automatic request(input int copy);
    @(negedge reg_clk);
    snap_req[copy] = 1'b1;
    @(negedge reg_clk);
    snap_req[copy] = 1'b0;
    requests[copy]++;
  endtask

  // One answer within 80 register clocks, and no other in the 200 after it
  task automatic expect_answer(input int copy, input bit empty, input int minimum, input int maximum,
                               input int late, input string what);
    int previous;
    logic [48:0] expected;

    previous = answers[copy];
    for (int i = 0; i < 80 && answers[copy] < requests[copy]; i++) @(posedge reg_clk);
    check(answers[copy] == requests[copy],
          $sformatf("%s: copy %0d has %0d answers to %0d requests", what, copy, answers[copy], requests[copy]));
    if (answers[copy] == previous + 1) begin
      expected = empty ? {1'b1, 48'h0} : {1'b0, 16'(late), 16'(maximum), 16'(minimum)};
      if (empty)
        check(answer[copy][48] === 1'b1, $sformatf("%s: copy %0d figures %013h are not empty", what, copy, answer[copy]));
      else
        check(answer[copy] === expected,
              $sformatf("%s: copy %0d figures %013h, expected %013h", what, copy, answer[copy], expected));
    end
    reg_cycles(200);
    check(answers[copy] == requests[copy],
          $sformatf("%s: copy %0d answered %0d times to %0d requests", what, copy, answers[copy], requests[copy]));
  endtask

  // Both copies answered exactly once per request
  task automatic expect_no_extra(input string what);
    for (int c = 0; c < 2; c++)
      check(answers[c] == requests[c],
            $sformatf("%s: copy %0d answered %0d times to %0d requests", what, c, answers[c], requests[c]));
  endtask

  initial begin
    // start-up: register domain first, the display after it
    reg_cycles(5);
    @(posedge reg_clk);
    image_rst <= 1'b0;
    reg_rst   <= 1'b0;
    request(0);
    expect_answer(0, 1, 0, 0, 0, "request in the first cycle after the image reset");
    reg_cycles(20);
    display_rst_request <= 1'b0;
    reg_cycles(20);

    // normal snapshots
    send_lag(100);
    send_lag(-250);
    send_lag(5377);
    request(1);
    expect_answer(1, 0, -250, 5377, 1, "copy B");
    request(0);
    expect_answer(0, 0, -5377, 250, 0, "copy A");
    request(1);
    expect_answer(1, 1, 0, 0, 0, "copy B, no line measured");

    // Display reset alone in mid-traffic, then a request in one of the first
    // register clocks after it ends. The register domain sees the reset for
    // up to two more clocks, so the earliest requests are answered there. The
    // release moves by one pixel clock on every round, and 13 pixel clocks
    // take 10 register clocks, so it meets every phase of the register clock.
    for (int offset = 0; offset <= 8; offset++)
      for (int phase = 0; phase < 13; phase++)
        for (int copy = 0; copy < 2; copy++) begin
          string what;
          what = $sformatf("display reset, request %0d clocks after its end, phase %0d, copy %0d",
                           offset, phase, copy);
          send_lag(40 + offset);
          display_rst_request <= 1'b1;
          reg_cycles(10);
          send_lag(-3000);
          request(copy);
          expect_answer(copy, 1, 0, 0, 0, {what, ", request in the reset"});
          repeat (phase) @(posedge pix_clk);
          display_rst_request <= 1'b0;
          @(negedge display_rst);
          reg_cycles(offset);
          request(copy);
          expect_answer(copy, 1, 0, 0, 0, what);
          send_lag(-17);
          request(copy);
          expect_answer(copy, 0, copy ? -17 : 17, copy ? -17 : 17, 0, {what, ", line after the reset"});
          expect_no_extra(what);
        end

    // A display reset only a few pixel clocks long, after an odd and after an
    // even number of requests of each copy
    request(0);
    expect_answer(0, 0, 17, 17, 0, "copy A after the display resets");
    for (int round = 0; round < 8; round++) begin
      string what;
      what = $sformatf("short display reset, round %0d", round);
      request(round % 2);
      expect_answer(round % 2, 1, 0, 0, 0, {what, ", request before"});
      @(posedge reg_clk);
      #(round * 2.3);
      display_rst_request <= 1'b1;
      #1;
      display_rst_request <= 1'b0;
      reg_cycles(10);
      send_lag(300 + round);
      reg_cycles(100);
      expect_no_extra(what);
      request(0);
      expect_answer(0, 0, -300 - round, -300 - round, 0, {what, ", copy A"});
      request(1);
      expect_answer(1, 0, 300 + round, 300 + round, 0, {what, ", copy B"});
    end

    // Register domain reset alone in mid-traffic. Lines are still counted
    // during it, and a request comes in the first cycle after it ends.
    send_lag(-60);
    @(posedge reg_clk);
    reg_rst <= 1'b1;
    send_lag(700);
    send_lag(6000);
    reg_cycles(30);
    reg_rst <= 1'b0;
    request(1);
    expect_answer(1, 0, -60, 6000, 1, "request in the first cycle after the register reset, copy B");
    request(0);
    expect_answer(0, 0, -6000, 60, 0, "copy A after the register reset");

    // Image reset in mid-traffic: every domain is reset, and the display is
    // released long after the register domain
    send_lag(5);
    @(posedge reg_clk);
    image_rst <= 1'b1;
    reg_rst <= 1'b1;
    display_rst_request <= 1'b1;
    reg_cycles(10);
    @(posedge reg_clk);
    image_rst <= 1'b0;
    reg_rst <= 1'b0;
    request(1);
    expect_answer(1, 1, 0, 0, 0, "request in the first cycle after the image reset, display still in reset");
    display_rst_request <= 1'b0;
    @(negedge display_rst);
    request(0);
    expect_answer(0, 1, 0, 0, 0, "request just after the display reset that follows the image reset");
    send_lag(-9);
    request(0);
    expect_answer(0, 0, 9, 9, 0, "copy A after the image reset");
    request(1);
    expect_answer(1, 0, -9, -9, 0, "copy B after the image reset");

    expect_no_extra("end");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
