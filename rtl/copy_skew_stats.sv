// Skew statistics of both copies of one display
//
// Every lag sample of the frame lock (arrival on B minus arrival on A) is the
// skew of copy B, and its negation that of copy A. For each copy we keep the
// smallest and largest skew and the lines later than four line periods. A
// snapshot request of the copy's link copies the figures into a bus_sync and
// clears them in the same clock, and the register domain gets them a few
// clocks later with a done pulse.

module copy_skew_stats (
  input  logic               clk,
  input  logic               rst,
  input  logic [11:0]        cfg_h_total,
  input  logic               lag_sample_valid,
  input  logic signed [15:0] lag_sample,

  input  logic               reg_clk,
  input  logic               reg_rst,
  input  logic               image_rst,
  input  logic [1:0]         snap_req,
  output logic [1:0]         snap_done,
  output logic [97:0]        snap_data
);

  // sample, per copy
  logic               sample_valid;
  logic signed [15:0] skew [2];
  logic signed [15:0] late_limit;

  // -0x8000 saturates to 0x7FFF
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sample_valid <= 1'b0;
      skew[0]      <= '0;
      skew[1]      <= '0;
    end else begin
      sample_valid <= lag_sample_valid;
      skew[0]      <= lag_sample == 16'sh8000 ? 16'sh7FFF : -lag_sample;
      skew[1]      <= lag_sample;
    end

  assign late_limit = signed'({2'b00, cfg_h_total, 2'b00});

  // display reset as the register domain sees it
  logic held;

  sync_bit #(.RESET_VALUE(1'b1)) u_held_sync (.clk(reg_clk), .rst(image_rst), .d(rst), .q(held));

  // register-domain reset as the pixel side sees it
  logic register_reset;

  sync_bit #(.RESET_VALUE(1'b1)) u_register_reset_sync (.clk(clk), .rst(rst), .d(reg_rst), .q(register_reset));

  genvar c;
  generate
    for (c = 0; c < 2; c++) begin : g_copy
      logic               empty;
      logic signed [15:0] minimum, maximum;
      logic [15:0]        late;
      logic               late_line;

      logic request;
      logic wanted, asked, ready, take;

      logic        arrived, arrived_d1, arrived_d2;
      logic        answer_now;
      logic        done, forced_empty;
      logic [48:0] figures;

      assign late_line = skew[c] > late_limit;

      // request into the pixel domain
      // While the display is seen in reset a request is answered here and is
      // not sent on. The reset is seen up to two clocks after it ends, and a
      // pulse sent in that time would reach a settled pixel side and be
      // answered a second time.
      assign answer_now = held && snap_req[c];

      pulse_sync u_request_sync (
        .src_clk   (reg_clk),
        .src_rst   (image_rst),
        .src_pulse (snap_req[c] && !held),
        .dst_clk   (clk),
        .dst_rst   (rst),
        .dst_pulse (request)
      );

      // figures, copied and cleared in one clock
      // A request that meets a register-domain reset is dropped here, and the
      // handshake drops a word already on its way, because its answer would
      // reach a register bank that no longer waits for it.
      assign asked = (wanted || request) && !register_reset;
      assign take  = asked && ready;

      always_ff @(posedge clk or posedge rst)
        if (rst) begin
          wanted  <= 1'b0;
          empty   <= 1'b1;
          minimum <= '0;
          maximum <= '0;
          late    <= '0;
        end else begin
          wanted <= asked && !take;
          if (take) begin
            empty   <= !sample_valid;
            minimum <= skew[c];
            maximum <= skew[c];
            late    <= 16'(sample_valid && late_line);
          end else if (sample_valid) begin
            empty <= 1'b0;
            if (empty || skew[c] < minimum) minimum <= skew[c];
            if (empty || skew[c] > maximum) maximum <= skew[c];
            if (late_line && late != '1) late <= late + 16'd1;
          end
        end

      bus_sync #(.W(49), .DROP_IN_DST_RESET(1'b1)) u_figures_sync (
        .src_clk   (clk),
        .src_rst   (rst),
        .src_valid (asked),
        .src_data  ({empty, late, maximum, minimum}),
        .src_ready (ready),
        /* verilator lint_off PINCONNECTEMPTY */
        .src_reset_seen (),
        /* verilator lint_on PINCONNECTEMPTY */
        .dst_clk   (reg_clk),
        .dst_rst   (reg_rst),
        .dst_valid (arrived),
        .dst_data  (figures)
      );

      // answer
      // A display reset in mid-transfer can deliver a cleared word. The reset
      // is seen within two clocks of such a delivery, so the arrival is passed
      // on three clocks late, when the register bank has already ended the
      // request, and it counts as empty if the display is in reset.
      always_ff @(posedge reg_clk or posedge reg_rst)
        if (reg_rst) begin
          arrived_d1   <= 1'b0;
          arrived_d2   <= 1'b0;
          done         <= 1'b0;
          forced_empty <= 1'b1;
        end else begin
          arrived_d1 <= arrived;
          arrived_d2 <= arrived_d1;
          done       <= arrived_d2 || answer_now;
          if (answer_now)      forced_empty <= 1'b1;
          else if (arrived_d2) forced_empty <= held;
        end

      assign snap_done[c]           = done;
      assign snap_data[49*c +: 48]  = figures[47:0];
      assign snap_data[49*c + 48]   = figures[48] || forced_empty;
    end
  endgenerate

endmodule
