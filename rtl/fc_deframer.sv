// Fibre Channel deframer for one link.
// Ordered sets are recognized from a K28.5 in symbol 0 and the word that follows it. Between
// SOF and EOF every word is frame data: the first twelve are the header, and the payload is
// released two words late so that the CRC words can be dropped once the EOF shows where the
// frame ended. The CRC runs over all frame data and the residue is checked at the EOF.
// The header is also checked against the profile and the link's expected values. A frame that
// fails a check decided inside its header is never passed on as a header, and one with a good
// CRC that fails any check is reported as foreign at its end. A container header is passed on
// only at its frame end, once its payload length, geometry and CRC have been checked too.

module fc_deframer (
  input  logic        clk, rst,
  input  logic        dec_valid,
  input  logic [15:0] dec_data,
  input  logic [1:0]  dec_k, dec_err,
  input  logic        word_sync,
  input  logic [10:0] cfg_h_active,
  input  logic [10:0] cfg_v_active,
  input  logic [17:0] cfg_hdr_expect,
  input  logic [23:0] cfg_hdr_d_id,
  input  logic [23:0] cfg_hdr_s_id,
  output logic        hdr_valid,
  output logic        hdr_sof_i,
  output logic [15:0] hdr_seq_cnt,
  output logic [31:0] hdr_param,
  output logic        pay_valid,
  output logic [15:0] pay_data,
  output logic        frm_end,
  output logic        frm_good,
  output logic        frm_eof_t,
  output logic [11:0] frm_pay_words,
  output logic        cont_valid,
  output logic [31:0] cont_count,
  output logic        ev_crc_err,
  output logic        ev_frame,
  output logic        ev_foreign,
  output logic [7:0]  foreign_reasons,
  output logic        ev_seq_gap
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int          HEADER_WORDS = 12;
  localparam int          CONTAINER_WORDS = 44;

  // Input register
  logic        in_valid;
  logic [15:0] in_data;
  logic [1:0]  in_k, in_err;
  logic        set_first, sof_i_word, sof_n_word, eof_n_word, eof_t_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= dec_valid && word_sync;
  end

  // The word classes are decoded on the way in, so that data_word and the frame open,
  // which fan out to most of the deframer, come straight from flops.
  always_ff @(posedge clk) begin
    in_data    <= dec_data;
    in_k       <= dec_k;
    in_err     <= dec_err;
    set_first  <= dec_k[0] && dec_data[7:0] == 8'hBC;
    sof_i_word <= dec_k == 2'b00 && dec_data == 16'h5656;
    sof_n_word <= dec_k == 2'b00 && dec_data == 16'h3636;
    eof_n_word <= dec_k == 2'b00 && dec_data == 16'hD5D5;
    eof_t_word <= dec_k == 2'b00 && dec_data == 16'h7575;
  end

  // Word classes
  logic after_95, after_b5;
  logic is_sof_i, is_sof_n, is_eof_n, is_eof_t, is_sof, is_eof;

  always_comb begin
    is_sof_i = sof_i_word && after_b5;
    is_sof_n = sof_n_word && after_b5;
    is_eof_n = eof_n_word && (after_95 || after_b5);
    is_eof_t = eof_t_word && (after_95 || after_b5);
    is_sof   = is_sof_i || is_sof_n;
    is_eof   = is_eof_n || is_eof_t;
  end

  // Frame state
  logic        set_pending;
  logic        in_frame, frame_sof_i, frame_err;
  logic [11:0] word_count, pay_count;
  logic        data_word, pay_now, frame_close, frame_open;

  assign data_word   = in_valid && in_frame && !set_first && !set_pending;
  assign pay_now     = data_word && word_count >= 12'(HEADER_WORDS + 2);
  assign frame_close = in_frame && (!in_valid || set_pending);
  assign frame_open  = in_valid && set_pending && is_sof;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      set_pending <= 1'b0;
      after_95    <= 1'b0;
      after_b5    <= 1'b0;
      in_frame    <= 1'b0;
      frame_sof_i <= 1'b0;
      frame_err   <= 1'b0;
      word_count  <= '0;
      pay_count   <= '0;
    end else begin
      if (!in_valid) begin
        set_pending <= 1'b0;
      end else begin
        set_pending <= set_first;
        after_95    <= in_k[1] == 1'b0 && in_data[15:8] == 8'h95;
        after_b5    <= in_k[1] == 1'b0 && in_data[15:8] == 8'hB5;
      end

      if (data_word) begin
        if (word_count != '1)
          word_count <= word_count + 12'd1;
        if (pay_now && pay_count != '1)
          pay_count <= pay_count + 12'd1;
      end
      if (in_valid && in_frame && (in_err != '0 || (data_word && in_k != '0)))
        frame_err <= 1'b1;

      if (frame_close)
        in_frame <= 1'b0;
      if (frame_open) begin
        in_frame    <= 1'b1;
        frame_sof_i <= is_sof_i;
        frame_err   <= in_err != '0;
        word_count  <= '0;
        pay_count   <= '0;
      end
    end
  end

  // CRC over header, payload and CRC words
  logic [31:0] crc;

  crc32_step crc_engine (
    .clk   (clk),
    .start (frame_open),
    .valid (data_word),
    .data  (in_data),
    .crc   (crc)
  );

  // Geometry, taken while the link is in reset
  // The video object size 3 x H x V is built by shift and add in the eleven clocks after the
  // reset, to keep a multiplier out of the link clock. Word sync and a container header take
  // far longer than that, so the size is always ready before word 15 is compared. A size still
  // in progress fails the check rather than passing on a partial sum.
  logic [11:0] line_words, last_seq_cnt;
  logic [23:0] size_addend, video_bytes;
  logic [10:0] size_factor;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    if (rst) begin
      line_words   <= 12'((13'(cfg_h_active) + {cfg_h_active, 1'b0}) >> 2);
      last_seq_cnt <= {cfg_v_active, 1'b0};
      size_addend  <= 24'(cfg_h_active) + {12'd0, cfg_h_active, 1'b0};
      size_factor  <= cfg_v_active;
      video_bytes  <= '0;
    end else begin
      if (size_factor[0])
        video_bytes <= video_bytes + size_addend;
      size_addend <= size_addend << 1;
      size_factor <= size_factor >> 1;
    end
  /* verilator lint_on SYNCASYNCNET */

  // Field compares, one stage ahead
  // Each compare runs on the decoder output and lands in step with the word in in_data.
  logic [15:0] dec_field;
  logic        r_ctl_ok, d_id_high_ok, d_id_low_ok, s_id_high_ok, s_id_low_ok, type_ok;
  logic        f_ctl_ok, low_zero, high_zero, seq_id_ok, seq_cnt_ok;
  logic        count_high_ok, count_low_ok, size_high_ok, size_low_ok;
  logic [7:0]  known_seq_id;

  assign dec_field = {dec_data[7:0], dec_data[15:8]};

  always_ff @(posedge clk) begin
    r_ctl_ok      <= dec_data[7:0] == cfg_hdr_expect[7:0];
    type_ok       <= dec_data[7:0] == cfg_hdr_expect[15:8];
    d_id_high_ok  <= !cfg_hdr_expect[16] || dec_data[15:8] == cfg_hdr_d_id[23:16];
    d_id_low_ok   <= !cfg_hdr_expect[16] || dec_field == cfg_hdr_d_id[15:0];
    s_id_high_ok  <= !cfg_hdr_expect[17] || dec_data[15:8] == cfg_hdr_s_id[23:16];
    s_id_low_ok   <= !cfg_hdr_expect[17] || dec_field == cfg_hdr_s_id[15:0];
    f_ctl_ok      <= dec_data[15:12] == 4'b0011;
    low_zero      <= dec_data[7:0] == 8'h00;
    high_zero     <= dec_data[15:8] == 8'h00;
    seq_id_ok     <= dec_data[7:0] == known_seq_id;
    seq_cnt_ok    <= dec_field != 16'd0 && dec_field <= 16'(last_seq_cnt);
    count_high_ok <= dec_field == cont_count[31:16];
    count_low_ok  <= dec_field == cont_count[15:0];
    size_high_ok  <= dec_field == 16'(video_bytes[23:16]);
    size_low_ok   <= dec_field == video_bytes[15:0];
  end

  // Failed checks of the open frame
  // Bits as in the header-check table: 0 R_CTL, 1 D_ID, 2 S_ID, 3 TYPE, 4 CS_CTL and DF_CTL,
  // 5 F_CTL, 6 SEQ_ID, 7 geometry.
  logic [7:0] reasons;
  logic       count_high_match, seq_id_match, seq_id_differs, seq_id_bad, known_valid;
  logic [7:0] frame_seq_id;

  // The count of a container header is payload word 0 (words 12 and 13), which follows the
  // header, so its SEQ_ID is judged at word 13.
  assign seq_id_differs = known_valid && count_high_match && count_low_ok && !seq_id_match;
  assign seq_id_bad     = !frame_sof_i && seq_id_differs;

  always_ff @(posedge clk) begin
    if (frame_open) begin
      reasons <= '0;
    end else if (data_word) begin
      case (word_count)
        12'd0: begin
          reasons[0] <= reasons[0] | !r_ctl_ok;
          reasons[1] <= reasons[1] | !d_id_high_ok;
        end
        12'd1:  reasons[1] <= reasons[1] | !d_id_low_ok;
        12'd2: begin
          reasons[2] <= reasons[2] | !s_id_high_ok;
          reasons[4] <= reasons[4] | !low_zero;
        end
        12'd3:  reasons[2] <= reasons[2] | !s_id_low_ok;
        12'd4: begin
          reasons[3] <= reasons[3] | !type_ok;
          reasons[5] <= reasons[5] | !f_ctl_ok;
        end
        12'd6:  reasons[4] <= reasons[4] | !high_zero;
        12'd7:  reasons[7] <= reasons[7] | (!frame_sof_i && !seq_cnt_ok);
        12'd11: reasons[6] <= reasons[6] | seq_id_bad;
        12'd13: reasons[6] <= reasons[6] | (frame_sof_i && seq_id_differs);
        12'd42: reasons[7] <= reasons[7] | (frame_sof_i && !size_high_ok);
        12'd43: reasons[7] <= reasons[7] | (frame_sof_i && (!size_low_ok || size_factor != '0));
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (data_word && word_count == 12'd6) begin
      frame_seq_id <= in_data[7:0];
      seq_id_match <= seq_id_ok;
    end
    if (data_word && word_count == (frame_sof_i ? 12'd12 : 12'd10))
      count_high_match <= count_high_ok;
  end

  // Header fields
  logic [15:0] param_high;
  logic [15:0] count_high, count_low;

  always_ff @(posedge clk) begin
    if (data_word) begin
      case (word_count)
        12'd7:  hdr_seq_cnt <= {in_data[7:0], in_data[15:8]};
        12'd10: param_high  <= {in_data[7:0], in_data[15:8]};
        12'd11: hdr_param   <= {param_high, in_data[7:0], in_data[15:8]};
        12'd12: count_high  <= {in_data[7:0], in_data[15:8]};
        12'd13: count_low   <= {in_data[7:0], in_data[15:8]};
        default: ;
      endcase
    end
  end

  // Header decision
  // The checks of words 0 to 7 are summed a clock ahead, which is safe because reasons does
  // not change again before the decision. Only the SEQ_ID verdict of the decision word itself
  // meets the sum. A container header is passed on with cont_valid at its frame end instead,
  // so that one failing any check never abandons a line left open between its two halves.
  logic header_clean, header_word, line_header_pass;

  assign header_word      = word_count == 12'(HEADER_WORDS - 1);
  assign line_header_pass = data_word && header_word && !frame_sof_i && header_clean && !seq_id_differs;

  always_ff @(posedge clk)
    header_clean <= reasons == '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      hdr_sof_i <= 1'b0;
    else if (data_word && header_word)
      hdr_sof_i <= frame_sof_i;
  end

  // Payload, two words behind the input
  logic [15:0] held_new, held_old;

  always_ff @(posedge clk) begin
    if (data_word) begin
      held_new <= in_data;
      held_old <= held_new;
    end
    pay_data <= held_old;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      pay_valid <= 1'b0;
    else
      pay_valid <= pay_now;
  end

  // Frame order inside a container
  // A line frame is keyed by its Parameter and a container header frame by the count in its
  // payload. The compares are registered every clock from values that hold still through the
  // frame end, and the order moves on only with a good frame that is not foreign.
  logic        order_valid, key_same, seq_beyond;
  logic [31:0] frame_key, order_key;
  logic [16:0] order_next;

  always_ff @(posedge clk) begin
    if (data_word && word_count == (frame_sof_i ? 12'd12 : 12'd10))
      frame_key[31:16] <= {in_data[7:0], in_data[15:8]};
    if (data_word && word_count == (frame_sof_i ? 12'd13 : 12'd11))
      frame_key[15:0] <= {in_data[7:0], in_data[15:8]};
  end

  always_ff @(posedge clk) begin
    key_same   <= frame_key == order_key;
    seq_beyond <= {1'b0, hdr_seq_cnt} > order_next;
  end

  // Frame end, first cycle
  // The EOF is decoded in the same cycle that the last CRC word reaches the register, so the
  // residue compare and the status are registered once before the outputs.
  logic        end_pending, end_eof, end_eof_t, end_err, end_sof_i, end_crc_match;
  logic [11:0] end_pay_words;
  logic [7:0]  end_reasons;
  logic        end_gap;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      end_pending <= 1'b0;
    end else begin
      end_pending <= frame_close;
    end
  end

  always_ff @(posedge clk) begin
    end_eof       <= in_valid && set_pending && is_eof;
    end_eof_t     <= is_eof_t;
    end_err       <= frame_err || in_err != '0 || word_count < 12'(HEADER_WORDS + 2);
    end_sof_i     <= frame_sof_i;
    end_crc_match <= crc == CRC_RESIDUE;
    end_pay_words <= pay_count;
    end_reasons   <= {reasons[7] || pay_count != (frame_sof_i ? 12'(CONTAINER_WORDS) : line_words),
                      reasons[6:0]};
    end_gap       <= order_valid && key_same && seq_beyond;
  end

  // Frame end, outputs
  logic frame_good, frame_foreign, frame_accepted;

  assign frame_good     = end_eof && end_crc_match && !end_err;
  assign frame_foreign  = frame_good && end_reasons != '0;
  assign frame_accepted = frame_good && end_reasons == '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hdr_valid       <= 1'b0;
      frm_end         <= 1'b0;
      frm_good        <= 1'b0;
      frm_eof_t       <= 1'b0;
      cont_valid      <= 1'b0;
      ev_crc_err      <= 1'b0;
      ev_frame        <= 1'b0;
      ev_foreign      <= 1'b0;
      ev_seq_gap      <= 1'b0;
      foreign_reasons <= '0;
      known_valid     <= 1'b0;
      order_valid     <= 1'b0;
    end else begin
      // A header that failed a field check is held back, so the line store never claims a
      // slot for its frame.
      hdr_valid  <= line_header_pass || (end_pending && frame_accepted && end_sof_i);
      frm_end    <= end_pending;
      frm_good   <= end_pending && frame_good;
      frm_eof_t  <= end_pending && end_eof && end_eof_t;
      cont_valid <= end_pending && frame_accepted && end_sof_i;
      ev_crc_err <= end_pending && end_eof && !end_crc_match;
      ev_frame   <= end_pending;
      ev_foreign <= end_pending && frame_foreign;
      ev_seq_gap <= end_pending && frame_accepted && end_gap;

      if (end_pending && frame_foreign)
        foreign_reasons <= end_reasons;
      if (end_pending && frame_accepted && end_sof_i)
        known_valid <= 1'b1;
      if (end_pending && frame_accepted)
        order_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (end_pending)
      frm_pay_words <= end_pay_words;
    if (end_pending && frame_accepted && end_sof_i) begin
      cont_count   <= {count_high, count_low};
      known_seq_id <= frame_seq_id;
    end
    if (end_pending && frame_accepted) begin
      order_key  <= frame_key;
      order_next <= 17'(hdr_seq_cnt) + 17'd1;
    end
  end

endmodule
