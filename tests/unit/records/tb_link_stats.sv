// Counter snapshots of one link across a reset of the register domain alone
`timescale 1ns / 1ps

module tb_link_stats;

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
  // The link clock can pause. It is stopped and started only while it is low,
  // so that it never makes a short pulse.
  logic reg_clk = 1'b0;
  logic link_running = 1'b0;
  logic link_run = 1'b1;
  logic link_clk;

  always #10 reg_clk = !reg_clk;
  always #4.706 link_running = !link_running;
  assign link_clk = link_running && link_run;

  // Resets
  logic reg_rst = 1'b1;
  logic link_rst = 1'b1;

  // Unit under test
  logic         good_line = 1'b0;
  logic         frame_end = 1'b0;
  logic         snap_req = 1'b0;
  logic         snap_done;
  logic [159:0] snap_data;
  logic         word_sync_reg;

  link_stats dut (
    .link_clk       (link_clk),
    .link_rst       (link_rst),
    .ev_sync_lost   (1'b0),
    .ev_sync_gained (1'b0),
    .ev_code_err    (1'b0),
    .ev_crc_err     (1'b0),
    .ev_frame       (frame_end),
    .ev_line_good   (good_line),
    .ev_line_bad    (1'b0),
    .ev_overrun     (1'b0),
    .ev_seq_gap     (1'b0),
    .ev_foreign     (1'b0),
    .word_sync      (1'b1),
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .snap_req       (snap_req),
    .snap_done      (snap_done),
    .snap_data      (snap_data),
    .st_word_sync   (word_sync_reg)
  );

  // answers, counted against the requests
  int           requests = 0;
  int           answers = 0;
  logic [159:0] answer = '0;

  always @(posedge reg_clk)
    if (snap_done === 1'b1) begin
      answers <= answers + 1;
      answer  <= snap_data;
    end

  function automatic int frames_of(input logic [159:0] figures);
    return int'(figures[79:64]);
  endfunction

  function automatic int lines_of(input logic [159:0] figures);
    return int'(figures[95:80]);
  endfunction

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // event streams, one event per link clock while on
  logic lines_on = 1'b0;
  logic frames_on = 1'b0;
  int   frames_sent = 0;
  int   recent [4] = '{0, 0, 0, 0};

  always @(posedge link_clk) begin
    good_line <= lines_on;
    frame_end <= frames_on;
    if (frames_on) frames_sent <= frames_sent + 1;
  end

  // frames sent, as seen on each of the last four register clocks
  always @(posedge reg_clk) begin
    recent[0] <= frames_sent;
    for (int i = 1; i < 4; i++) recent[i] <= recent[i - 1];
  end

  // A request lasts one register clock. It changes on falling edges, so that
  // no change meets the rising edge on which the unit samples it.
  task automatic request();
    @(negedge reg_clk);
    snap_req = 1'b1;
    @(negedge reg_clk);
    snap_req = 1'b0;
    requests++;
  endtask

  // Every request answered within 80 register clocks
  task automatic wait_answers(input string what);
    for (int i = 0; i < 80 && answers < requests; i++) @(posedge reg_clk);
    check(answers == requests, $sformatf("%s: %0d answers to %0d requests", what, answers, requests));
  endtask

  // One answer within 80 register clocks, and no other in the 100 after it
  task automatic one_answer(input string what, output bit answered);
    int previous;
    previous = answers;
    request();
    wait_answers(what);
    answered = answers == previous + 1;
    reg_cycles(100);
    check(answers == previous + 1, $sformatf("%s: %0d answers to one request", what, answers - previous));
    requests = answers;
  endtask

  // no second reset, or one 2 or 6 register clocks after the first
  // Requests after a reset or a pause
  // The first answer must hold every frame up to four register clocks before
  // its request, and the next ones every later frame exactly once and no line.
  task automatic answers_after(input string what, input string event_name);
    int frames_seen, mark;
    bit answered;

    mark = recent[3];
    one_answer({what, ", request after the ", event_name}, answered);
    frames_seen = 0;
    if (answered) begin
      frames_seen = frames_of(answer);
      check(frames_seen >= mark && frames_seen > 0,
            $sformatf("%s: answer after the %s holds %0d frames, expected at least %0d and one",
                      what, event_name, frames_seen, mark));
    end

    // the next snapshots follow on without a gap
    mark = recent[3];
    one_answer({what, ", next request"}, answered);
    if (answered) begin
      check(frames_seen + frames_of(answer) >= mark && lines_of(answer) == 0,
            $sformatf("%s: next answer holds %0d frames and %0d lines, expected at least %0d frames in all and no line",
                      what, frames_of(answer), lines_of(answer), mark));
      frames_seen += frames_of(answer);
    end
    frames_on = 1'b0;
    reg_cycles(10);
    one_answer({what, ", last request"}, answered);
    if (answered) frames_seen += frames_of(answer);
    check(frames_seen == frames_sent,
          $sformatf("%s: answers after the %s hold %0d frames, %0d were sent", what, event_name, frames_seen, frames_sent));
    reg_cycles(20);
    check(answers == requests, $sformatf("%s: %0d answers to %0d requests at the end", what, answers, requests));
  endtask

  int second_reset_gaps [3] = '{0, 2, 6};

  initial begin
    reg_cycles(4);
    @(posedge reg_clk);
    reg_rst <= 1'b0;
    @(posedge link_clk);
    link_rst <= 1'b0;
    reg_cycles(10);

    // Plain snapshots: counts restart at every copy and nothing is lost
    begin
      bit answered;
      int total;
      frames_sent = 0;
      frames_on   = 1'b1;
      total       = 0;
      for (int i = 0; i < 4; i++) begin
        reg_cycles(30 + 7 * i);
        one_answer($sformatf("plain snapshot %0d", i), answered);
        if (answered) total += frames_of(answer);
      end
      frames_on = 1'b0;
      reg_cycles(10);
      one_answer("plain snapshot after the frames stop", answered);
      if (answered) total += frames_of(answer);
      check(total == frames_sent, $sformatf("plain snapshots hold %0d frames, %0d were sent", total, frames_sent));
    end

    // Register domain reset alone while a snapshot is crossing.
    // Good lines arrive on every link clock up to the reset and frames on every
    // link clock from its end, so the frames of an answer show that it was
    // taken after the reset. The reset starts 3 to 233 ns after the request in
    // steps of half a register clock, so it meets the request in its
    // synchronizer, the counters in the handshake and the answer on its way
    // out, and it lasts 2 or 30 register clocks. In half of the rounds a first
    // request goes 3 to 7 clocks ahead. No answer may come after the reset
    // without a new request, and the counters must read zero until one comes.
    // The request in the first register clock after the reset, or 20 clocks
    // later, must get exactly one answer, holding every frame up to four
    // register clocks before the request, and the next answers must hold every
    // later frame exactly once and no line.
    for (int cut = 1; cut <= 2; cut++)
      for (int after = 0; after <= 20; after += 20)
        for (int length = 2; length <= 30; length += 28)
          for (int start = 0; start < 24; start++)
            for (int phase = 0; phase < 5; phase++) begin
              string what, requests_cut;
              if (cut == 1) requests_cut = "a request";
              else          requests_cut = $sformatf("two requests %0d clocks apart", 3 + phase);
              what = $sformatf("register reset %0d ns after %s, %0d clocks long, phase %0d, request %0d clocks after it",
                               10 * start + 3, requests_cut, length, phase, after);

              // clear the counters, then start the lines
              request();
              wait_answers({what, ", clearing request"});
              reg_cycles(5);
              frames_sent = 0;
              lines_on    = 1'b1;
              reg_cycles(20);
              repeat (phase) @(posedge link_clk);

              // requests cut by the reset
              if (cut == 2) begin
                request();
                reg_cycles(2 + phase);
              end
              request();
              #(10 * start + 3);
              reg_rst  = 1'b1;
              lines_on = 1'b0;
              requests = answers;
              repeat (length) @(posedge reg_clk);
              reg_rst   <= 1'b0;
              frames_on <= 1'b1;
              reg_cycles(after);
              check(answers == requests,
                    $sformatf("%s: %0d answers after the reset without a request", what, answers - requests));
              check(answers != requests || snap_data === '0,
                    $sformatf("%s: counters read %040h after the reset", what, snap_data));
              requests = answers;

              answers_after(what, "reset");
            end

    // Register domain reset alone in a pause of the link clock.
    // A request is made with lines arriving, and the link clock pauses 0 to
    // 10 link clocks after it, so that the request is in its synchronizer,
    // waiting in the link or crossing back. The pause lasts 640 ns, under the
    // 64 register clocks of the watchdog, and the register domain is reset 100
    // ns into it for 2 or 10 register clocks. In further rounds a second
    // reset of 2 register clocks follows 2 or 6 clocks after the first ends,
    // so that the link sees an even number of resets. Frames arrive from the end of
    // the pause. No answer may come after the reset without a new request, the
    // counters must read zero until one comes, and the answers to the requests
    // after the pause must hold every frame exactly once and no line after the
    // first of them.
    for (int length = 2; length <= 10; length += 8)
      foreach (second_reset_gaps[round])
      for (int offset = 0; offset <= 10; offset++) begin
        int    gap;
        string what;
        time   pause_start;
        gap = second_reset_gaps[round];
        if (gap == 0)
          what = $sformatf("link clock paused %0d link clocks after a request, register reset %0d clocks long in the pause",
                           offset, length);
        else
          what = $sformatf("link clock paused %0d link clocks after a request, register resets of %0d and 2 clocks %0d apart in the pause",
                           offset, length, gap);

        request();
        wait_answers({what, ", clearing request"});
        reg_cycles(5);
        frames_sent = 0;
        lines_on    = 1'b1;
        reg_cycles(20);

        // request, then the pause with the reset inside it
        request();
        repeat (offset) @(posedge link_running);
        @(negedge link_running);
        link_run    = 1'b0;
        lines_on    = 1'b0;
        pause_start = $time;
        #100;
        reg_rst  = 1'b1;
        requests = answers;
        repeat (length) @(posedge reg_clk);
        reg_rst <= 1'b0;
        if (gap != 0) begin
          repeat (gap) @(posedge reg_clk);
          reg_rst <= 1'b1;
          repeat (2) @(posedge reg_clk);
          reg_rst <= 1'b0;
        end
        if ($time < pause_start + 640) #(pause_start + 640 - $time);
        @(negedge link_running);
        link_run = 1'b1;
        repeat (3) @(posedge link_clk);
        frames_on <= 1'b1;

        reg_cycles(100);
        check(answers == requests,
              $sformatf("%s: %0d answers after the reset without a request", what, answers - requests));
        check(snap_data === '0, $sformatf("%s: counters read %040h after the reset", what, snap_data));
        requests = answers;

        answers_after(what, "pause");
      end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
