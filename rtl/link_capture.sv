// Link capture: comma alignment, 8b/10b decode and word sync for one link.
// While hunting we move the word boundary to wherever a comma shows up, so that the comma
// lands at bit 0 of symbol 0. Both symbols of a word are decoded by one block RAM table,
// and running disparity is checked against it. Three ordered sets at one offset give word
// sync, which freezes the offset until the invalid-word counter, LOS or CDR lock drops it.

module link_capture #(
  parameter TABLE_FILE = "rtl/gen/dec8b10b.mem"
) (
  input  logic        clk, rst,
  input  logic [19:0] rx_word,
  input  logic        los, cdr_lock,
  output logic        dec_valid,
  output logic [15:0] dec_data,
  output logic [1:0]  dec_k,
  output logic [1:0]  dec_err,
  output logic        word_sync,
  output logic        ev_sync_lost,
  output logic        ev_sync_gained,
  output logic        ev_code_err
);

  localparam logic [8:0] K28_5 = 9'h1BC;

  // Pin synchronizers
  logic los_sync, lock_sync, link_ok;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) los_sync_cell (
    .clk (clk), .rst (rst), .d (los), .q (los_sync)
  );

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) lock_sync_cell (
    .clk (clk), .rst (rst), .d (cdr_lock), .q (lock_sync)
  );

  assign link_ok = !los_sync && lock_sync;

  // Acquisition waits until the signal has been back for as long as a word takes from the
  // pins to set_q, so that no ordered set received during a loss of signal counts towards
  // sync. A drop still follows link_ok at once.
  localparam int PIPE_CLOCKS = 8;
  logic [PIPE_CLOCKS-1:0] ok_history;
  logic                   acquire_ok;

  always_ff @(posedge clk or posedge rst)
    if (rst) ok_history <= '0;
    else     ok_history <= {ok_history[PIPE_CLOCKS-2:0], link_ok};

  assign acquire_ok = link_ok && &ok_history;

  // Raw window and comma search
  logic [19:0] word_new, word_old;
  logic [39:0] window;
  logic [19:0] comma_at;

  always_ff @(posedge clk) begin
    word_new <= rx_word;
    word_old <= word_new;
  end

  assign window = {word_new, word_old};

  always_comb begin
    for (int p = 0; p < 20; p++)
      comma_at[p] = window[p +: 7] == 7'b1111100 || window[p +: 7] == 7'b0000011;
  end

  logic [39:0] window_hunt, window_shift;
  logic [19:0] hits_hunt;

  always_ff @(posedge clk) begin
    window_hunt  <= window;
    hits_hunt    <= comma_at;
    window_shift <= window_hunt;
  end

  // Offset hunt
  logic       word_sync_q;
  logic [4:0] sync_offset;
  logic [4:0] offset;
  logic [4:0] first_hit;

  always_comb begin
    first_hit = '0;
    for (int p = 19; p >= 0; p--)
      if (hits_hunt[p]) first_hit = 5'(p);
  end

  // While in sync the offset is forced back to the frozen one, so that a comma seen at a new
  // position in the last few words before acquisition cannot move it.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      offset <= '0;
    else if (word_sync_q)
      offset <= sync_offset;
    else if (hits_hunt != '0 && !hits_hunt[offset])
      offset <= first_hit;
  end

  // Alignment
  logic [19:0] aligned_new, aligned;
  logic [4:0]  offset_aligned, offset_read;

  always_ff @(posedge clk) begin
    aligned_new    <= 20'(window_shift >> offset);
    offset_aligned <= offset;
    aligned        <= aligned_new;
    offset_read    <= offset_aligned;
  end

  // Decode table, one port per symbol
  logic [12:0] decode_rom [0:1023];
  logic [12:0] read_sym0, read_sym1;

  initial $readmemh(TABLE_FILE, decode_rom);

  always_ff @(posedge clk) begin
    read_sym0 <= decode_rom[aligned_new[9:0]];
    read_sym1 <= decode_rom[aligned_new[19:10]];
  end

  // Misplaced commas
  // We search the aligned stream again so that a comma starting at bits 1..19 is charged to
  // the word that holds its first bit. A comma at bit 10 sits in symbol 1, which no ordered
  // set allows, so it marks symbol 1 in error.
  logic [25:0] aligned_run;
  logic [19:1] stray_at;
  logic [1:0]  stray;

  assign aligned_run = {aligned_new[5:0], aligned};

  always_comb begin
    for (int p = 1; p < 20; p++)
      stray_at[p] = aligned_run[p +: 7] == 7'b1111100 || aligned_run[p +: 7] == 7'b0000011;
  end

  assign stray = {|stray_at[19:10], |stray_at[9:1]};

  logic [12:0] entry_sym0, entry_sym1;
  logic [1:0]  stray_q;
  logic [4:0]  offset_decode;

  always_ff @(posedge clk) begin
    entry_sym0    <= read_sym0;
    entry_sym1    <= read_sym1;
    stray_q       <= stray;
    offset_decode <= offset_read;
  end

  // Running disparity
  logic       rd_positive;
  logic       rd_middle, rd_after;
  logic [1:0] symbol_err;

  function automatic logic rd_update(input logic rd, input logic [1:0] weight);
    return weight[0] ? 1'b1 : weight[1] ? 1'b0 : rd;
  endfunction

  always_comb begin
    rd_middle     = rd_update(rd_positive, entry_sym0[12:11]);
    rd_after      = rd_update(rd_middle, entry_sym1[12:11]);
    symbol_err[0] = rd_positive ? !entry_sym0[10] : !entry_sym0[9];
    symbol_err[1] = rd_middle   ? !entry_sym1[10] : !entry_sym1[9];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      rd_positive <= 1'b0;
    else
      rd_positive <= rd_after;
  end

  // Decoded word
  logic [15:0] data_q;
  logic [1:0]  k_q, err_q;
  logic        set_q;
  logic [4:0]  offset_q;

  always_ff @(posedge clk) begin
    data_q   <= {entry_sym1[7:0], entry_sym0[7:0]};
    k_q      <= {entry_sym1[8], entry_sym0[8]};
    err_q    <= symbol_err | stray_q;
    set_q    <= entry_sym0[8:0] == K28_5 && !symbol_err[0] && !stray_q[0];
    offset_q <= offset_decode;
  end

  // Word sync
  // Out of sync, sync_offset follows the offset of the last word, and in sync it holds the one of
  // the acquisition. The counters do not wait for the sync decision: set_count stays clear in
  // sync, and the bad and good counts are cleared in the first clock out of it, which keeps the
  // decision off every enable.
  logic [1:0] set_count;
  logic [2:0] bad_count;
  logic [3:0] good_run;
  logic       invalid, same_offset, sync_next;

  assign same_offset = offset_q == sync_offset;
  assign invalid     = err_q != '0 || (word_sync_q && !same_offset);

  always_comb begin
    sync_next = word_sync_q;
    if (!link_ok)
      sync_next = 1'b0;
    else if (!word_sync_q)
      sync_next = acquire_ok && set_q && !invalid && same_offset && set_count == 2'd2;
    else if (invalid && bad_count == 3'd3)
      sync_next = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_sync_q <= 1'b0;
      sync_offset <= '0;
      set_count   <= '0;
      bad_count   <= '0;
      good_run    <= '0;
    end else begin
      word_sync_q <= sync_next;

      if (!word_sync_q) begin
        sync_offset <= offset_q;
        bad_count   <= '0;
        good_run    <= '0;
        if (!acquire_ok || invalid)
          set_count <= '0;
        else if (!same_offset)
          set_count <= {1'b0, set_q};
        else if (set_q && set_count != 2'd3)
          set_count <= set_count + 2'd1;
      end else if (invalid) begin
        set_count <= '0;
        bad_count <= bad_count + 3'd1;
        good_run  <= '0;
      end else begin
        set_count <= '0;
        good_run  <= good_run + 4'd1;
        if (good_run == 4'd15 && bad_count != '0)
          bad_count <= bad_count - 3'd1;
      end
    end
  end

  assign word_sync = word_sync_q;

  // Outputs
  always_ff @(posedge clk) begin
    dec_data <= data_q;
    dec_k    <= k_q;
    dec_err  <= err_q;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      dec_valid      <= 1'b0;
      ev_sync_lost   <= 1'b0;
      ev_sync_gained <= 1'b0;
      ev_code_err    <= 1'b0;
    end else begin
      dec_valid      <= sync_next;
      ev_sync_lost   <= word_sync_q && !sync_next;
      ev_sync_gained <= !word_sync_q && sync_next;
      ev_code_err    <= word_sync_q && link_ok && invalid;
    end
  end

endmodule
