// Register map behind the SPI port
//
// Every register is a reg_clk flop or a snapshot that already sits in the
// register domain, so a read is answered one cycle after bus_read and never
// waits on a link or pixel clock. A link or display block answers busy while its
// domain is in reset, and then reads return zero and writes are dropped. Reads
// have no side effects until bus_read_done confirms that the host took the word.

module reg_bank #(
  parameter int STATUS_W = 229
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    image_rst,

  // SPI port
  input  logic                    bus_read,
  input  logic                    bus_read_done,
  input  logic                    bus_write,
  input  logic [14:0]             bus_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // no register is wider than 24 bits
  input  logic [31:0]             bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    bus_rvalid,
  output logic [31:0]             bus_rdata,
  output logic                    bus_rbusy,

  // configuration
  output logic [7:0]              link_reset,
  output logic [3:0]              display_reset,
  output logic [7:0]              link_enable,
  output logic [10:0]             h_active,
  output logic [11:0]             h_total,
  output logic [10:0]             v_active,
  output logic [11:0]             v_total,
  output logic [7:0]              lock_window,
  output logic [3:0]              admit_frames,
  output logic [3:0]              panel_en,
  output logic [3:0]              jeida,
  output logic [143:0]            hdr_expect,
  output logic [191:0]            hdr_d_id,
  output logic [191:0]            hdr_s_id,

  // fail pattern, shared address and data
  output logic [3:0]              fp_we,
  output logic [9:0]              fp_addr,
  output logic [23:0]             fp_wdata,

  output logic                    host_irq,

  // link status
  input  logic                    pll_lock,
  input  logic [7:0]              link_in_reset,
  input  logic [7:0]              link_busy,
  input  logic [7:0]              link_draining,
  input  logic [7:0]              link_reset_on,
  input  logic [7:0]              link_reset_forced,
  input  logic [7:0]              clk_stopped,
  input  logic [7:0]              clk_running,
  input  logic [7:0]              word_sync,
  output logic [7:0]              snap_req,
  input  logic [7:0]              snap_done,
  input  logic [1279:0]           snap_data,
  input  logic [7:0]              skew_done,
  input  logic [391:0]            skew_data,
  input  logic [63:0]             foreign_last,

  // display status snapshots
  input  logic [3:0]              display_in_reset,
  input  logic [3:0]              status_valid,
  input  logic [4*STATUS_W-1:0]   status_data,

  // event log
  output logic                    log_pop,
  input  logic [71:0]             log_head,
  input  logic                    log_head_valid,
  input  logic [9:0]              log_count,
  input  logic [31:0]             log_overflow,
  input  logic                    log_lost
);

  // global addresses
  localparam logic [4:0] A_ID             = 5'h00;
  localparam logic [4:0] A_VERSION        = 5'h01;
  localparam logic [4:0] A_LINK_RESET     = 5'h02;
  localparam logic [4:0] A_DISPLAY_RESET  = 5'h03;
  localparam logic [4:0] A_LINK_ENABLE    = 5'h04;
  localparam logic [4:0] A_STATUS         = 5'h05;
  localparam logic [4:0] A_RESET_STATUS   = 5'h06;
  localparam logic [4:0] A_H_ACTIVE       = 5'h08;
  localparam logic [4:0] A_H_TOTAL        = 5'h09;
  localparam logic [4:0] A_V_ACTIVE       = 5'h0A;
  localparam logic [4:0] A_V_TOTAL        = 5'h0B;
  localparam logic [4:0] A_LOCK_WINDOW    = 5'h0C;
  localparam logic [4:0] A_ADMIT_FRAMES   = 5'h0D;
  localparam logic [4:0] A_PANEL_CONTROL  = 5'h0E;
  localparam logic [4:0] A_IRQ_STATUS     = 5'h10;
  localparam logic [4:0] A_IRQ_ENABLE     = 5'h11;
  localparam logic [4:0] A_EVLOG_COUNT    = 5'h18;
  localparam logic [4:0] A_EVLOG_OVERFLOW = 5'h19;
  localparam logic [4:0] A_EVLOG_POP      = 5'h1A;
  localparam logic [4:0] A_EVLOG_DATA1    = 5'h1B;
  localparam logic [4:0] A_EVLOG_DATA2    = 5'h1C;

  localparam logic [31:0] ID_VALUE      = 32'h5641_3831;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0007;

  // display snapshot fields, as packed by display_status_tx
  localparam int F_LOCK     = 0;
  localparam int F_COPY     = 2;
  localparam int F_ADMITTED = 3;
  localparam int F_PHASE    = 5;
  localparam int F_LAG      = 21;
  localparam int F_COUNTERS = 37;

  localparam logic [1:0] LOCKED = 2'd2;

  // address decode
  logic       is_global, is_link, is_display, is_pattern;
  logic [2:0] link_index;
  logic [1:0] display_index;
  logic [3:0] offset;

  assign is_global     = bus_addr[14:5] == '0;
  assign is_link       = bus_addr[14:7] == 8'h02;
  assign is_display    = bus_addr[14:6] == 9'h008;
  assign is_pattern    = bus_addr[14:12] == 3'b001;
  assign link_index    = bus_addr[6:4];
  assign display_index = bus_addr[5:4];
  assign offset        = bus_addr[3:0];

  // display freshness
  logic [3:0] display_busy;
  logic [3:0] fresh;
  logic [3:0] was_locked;
  logic [3:0] lock_lost;

  assign display_busy = display_in_reset | display_reset | ~fresh;

  // A snapshot only counts once the display is out of reset, so the block stays
  // busy until the first status taken after the reset has arrived.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fresh      <= '0;
      was_locked <= '0;
    end else begin
      for (int d = 0; d < 4; d++)
        if (display_in_reset[d] || display_reset[d]) begin
          fresh[d]      <= 1'b0;
          was_locked[d] <= 1'b0;
        end else if (status_valid[d]) begin
          fresh[d]      <= 1'b1;
          was_locked[d] <= status_data[d*STATUS_W + F_LOCK +: 2] == LOCKED;
        end
    end

  always_comb
    for (int d = 0; d < 4; d++)
      lock_lost[d] = status_valid[d] && !display_in_reset[d] && !display_reset[d] && was_locked[d]
                     && status_data[d*STATUS_W + F_LOCK +: 2] != LOCKED;

  // admitted per link, from the display of each link
  logic [7:0] admitted;

  always_comb
    for (int k = 0; k < 8; k++)
      admitted[k] = !display_busy[k % 4] && status_data[(k % 4)*STATUS_W + F_ADMITTED + k / 4];

  // writable registers
  logic [2:0]  irq_status;
  logic [1:0]  irq_sticky;
  logic [2:0]  irq_enable;
  logic [7:0]  snap_pending;
  logic [15:0] reset_count  [8];
  logic [15:0] forced_count [8];

  assign irq_status = {irq_sticky, log_count != '0};

  // The header registers are link configuration held here, so like the fail
  // patterns they answer ready and take writes while their link is in reset.
  logic header_offset;
  logic write_global, write_link, write_header, write_pattern;
  assign header_offset = offset[3:2] == 2'b10 && offset[1:0] != 2'b11;
  assign write_global  = bus_write && is_global;
  assign write_link    = bus_write && is_link && !link_busy[link_index];
  assign write_header  = bus_write && is_link && header_offset;
  assign write_pattern = bus_write && is_pattern;

  // Configuration is reset by the image reset only, so that a reset of the
  // register domain alone leaves the links and displays as the host set them.
  always_ff @(posedge clk or posedge image_rst)
    if (image_rst) begin
      link_reset    <= '0;
      display_reset <= '0;
      link_enable   <= 8'hFF;
      h_active      <= 11'd1024;
      h_total       <= 12'd1344;
      v_active      <= 11'd768;
      v_total       <= 12'd806;
      lock_window   <= 8'd32;
      admit_frames  <= 4'd2;
      panel_en      <= '0;
      jeida         <= '0;
    end else if (write_global) begin
      case (bus_addr[4:0])
        A_LINK_RESET:    link_reset    <= bus_wdata[7:0];
        A_DISPLAY_RESET: display_reset <= bus_wdata[3:0];
        A_LINK_ENABLE:   link_enable   <= bus_wdata[7:0];
        A_H_ACTIVE:      h_active      <= bus_wdata[10:0];
        A_H_TOTAL:       h_total       <= bus_wdata[11:0];
        A_V_ACTIVE:      v_active      <= bus_wdata[10:0];
        A_V_TOTAL:       v_total       <= bus_wdata[11:0];
        A_LOCK_WINDOW:   lock_window   <= bus_wdata[7:0];
        A_ADMIT_FRAMES:  admit_frames  <= bus_wdata[3:0];
        A_PANEL_CONTROL: {jeida, panel_en} <= bus_wdata[7:0];
        default: ;
      endcase
    end

  // expected headers, link configuration like the above
  always_ff @(posedge clk or posedge image_rst)
    if (image_rst) begin
      for (int k = 0; k < 8; k++) begin
        hdr_expect[18*k +: 18] <= 18'h0_6144;
        hdr_d_id[24*k +: 24]   <= '0;
        hdr_s_id[24*k +: 24]   <= '0;
      end
    end else if (write_header) begin
      for (int k = 0; k < 8; k++)
        if (link_index == 3'(k))
          case (offset[1:0])
            2'd0:    hdr_expect[18*k +: 18] <= bus_wdata[17:0];
            2'd1:    hdr_d_id[24*k +: 24]   <= bus_wdata[23:0];
            default: hdr_s_id[24*k +: 24]   <= bus_wdata[23:0];
          endcase
    end

  // The host reads the header registers back from a copy in distributed RAM,
  // because 528 more bits in the read multiplexer cost about 400 LUTs. The RAM
  // cannot be reset, so a register reads its reset value until written.
  logic [23:0] header_copy [32];
  logic [31:0] header_written;
  logic [4:0]  header_index;
  logic [23:0] header_value;

  assign header_index = {link_index, offset[1:0]};

  always_ff @(posedge clk)
    if (write_header) header_copy[header_index] <= bus_wdata[23:0];

  always_ff @(posedge clk or posedge image_rst)
    if (image_rst)         header_written <= '0;
    else if (write_header) header_written[header_index] <= 1'b1;

  always_comb
    if (header_written[header_index]) header_value = header_copy[header_index];
    else if (offset[1:0] == 2'd0)     header_value = 24'h00_6144;
    else                              header_value = '0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      irq_enable <= '0;
    else if (write_global && bus_addr[4:0] == A_IRQ_ENABLE)
      irq_enable <= bus_wdata[2:0];

  // sticky interrupts, a new event wins over a clear in the same cycle
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      irq_sticky <= '0;
      host_irq   <= 1'b0;
    end else begin
      if (write_global && bus_addr[4:0] == A_IRQ_STATUS)
        irq_sticky <= irq_sticky & ~bus_wdata[2:1];
      if (log_lost)   irq_sticky[0] <= 1'b1;
      if (|lock_lost) irq_sticky[1] <= 1'b1;
      host_irq <= |(irq_status & irq_enable);
    end

  // link snapshots and reset counts
  // A snapshot has a link part and a skew part. The skew part is answered at
  // once, with empty figures, while the display's block is busy, because a
  // display in reset may never answer.
  logic [7:0] snap_start;
  logic [7:0] link_part, skew_part;
  logic [7:0] skew_empty;

  assign snap_pending = link_part | skew_part;

  always_comb
    for (int k = 0; k < 8; k++)
      snap_start[k] = write_link && link_index == 3'(k) && offset == 4'h1 && bus_wdata[0] && !snap_pending[k];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      snap_req   <= '0;
      link_part  <= '0;
      skew_part  <= '0;
      skew_empty <= '1;
      for (int k = 0; k < 8; k++) begin
        reset_count[k]  <= '0;
        forced_count[k] <= '0;
      end
    end else begin
      snap_req <= snap_start;
      for (int k = 0; k < 8; k++) begin
        if (link_in_reset[k] || snap_done[k])
          link_part[k] <= 1'b0;
        else if (snap_start[k])
          link_part[k] <= 1'b1;

        if (display_busy[k % 4]) begin
          if (skew_part[k] || snap_start[k]) begin
            skew_part[k]  <= 1'b0;
            skew_empty[k] <= 1'b1;
          end
        end else if (skew_part[k] && skew_done[k]) begin
          skew_part[k]  <= 1'b0;
          skew_empty[k] <= skew_data[49*k + 48];
        end else if (snap_start[k]) begin
          skew_part[k] <= 1'b1;
        end

        if (link_reset_on[k] && reset_count[k] != '1)
          reset_count[k] <= reset_count[k] + 16'd1;
        if (link_reset_forced[k] && forced_count[k] != '1)
          forced_count[k] <= forced_count[k] + 16'd1;
      end
    end

  // fail pattern
  always_ff @(posedge clk or posedge rst)
    if (rst)
      fp_we <= '0;
    else
      fp_we <= write_pattern ? 4'b0001 << bus_addr[11:10] : 4'b0000;

  always_ff @(posedge clk)
    if (write_pattern) begin
      fp_addr  <= bus_addr[9:0];
      fp_wdata <= bus_wdata[23:0];
    end

  // event log pop
  // The record is only taken from the log when the host has clocked out the
  // whole POP word. A fetch of POP on an empty log confirms as an empty pop.
  logic        pop_armed, empty_armed;
  logic        popping;
  logic        last_valid;
  logic [39:0] last_record;

  assign popping = bus_read_done && pop_armed;
  assign log_pop = popping;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pop_armed   <= 1'b0;
      empty_armed <= 1'b0;
      last_valid  <= 1'b0;
      last_record <= '0;
    end else begin
      if (popping) begin
        last_valid  <= 1'b1;
        last_record <= log_head[71:32];
      end else if (bus_read_done && empty_armed) begin
        last_valid  <= 1'b0;
        last_record <= '0;
      end

      if (bus_read) begin
        pop_armed   <= is_global && bus_addr[4:0] == A_EVLOG_POP && log_head_valid;
        empty_armed <= is_global && bus_addr[4:0] == A_EVLOG_POP && !log_head_valid;
      end
    end

  // DATA1 and DATA2 are fetched in the cycle that confirms the pop of a burst,
  // so they take the outcome of that pop directly.
  logic        data_valid;
  logic [39:0] data_record;

  always_comb
    if (popping) begin
      data_valid  = 1'b1;
      data_record = log_head[71:32];
    end else if (bus_read_done && empty_armed) begin
      data_valid  = 1'b0;
      data_record = '0;
    end else begin
      data_valid  = last_valid;
      data_record = last_record;
    end

  // read data
  logic [31:0] global_value, link_value, display_value;
  logic [31:0] read_value;
  logic        read_busy;

  always_comb begin
    global_value = '0;
    case (bus_addr[4:0])
      A_ID:             global_value = ID_VALUE;
      A_VERSION:        global_value = VERSION_VALUE;
      A_LINK_RESET:     global_value = {24'h0, link_reset};
      A_DISPLAY_RESET:  global_value = {28'h0, display_reset};
      A_LINK_ENABLE:    global_value = {24'h0, link_enable};
      A_STATUS:         global_value = {5'h0, |display_busy, |link_in_reset, pll_lock,
                                        clk_running, word_sync, admitted};
      A_RESET_STATUS:   global_value = {8'h0, link_draining, 4'h0, display_busy, link_in_reset};
      A_H_ACTIVE:       global_value = {21'h0, h_active};
      A_H_TOTAL:        global_value = {20'h0, h_total};
      A_V_ACTIVE:       global_value = {21'h0, v_active};
      A_V_TOTAL:        global_value = {20'h0, v_total};
      A_LOCK_WINDOW:    global_value = {24'h0, lock_window};
      A_ADMIT_FRAMES:   global_value = {28'h0, admit_frames};
      A_PANEL_CONTROL:  global_value = {24'h0, jeida, panel_en};
      A_IRQ_STATUS:     global_value = {29'h0, irq_status};
      A_IRQ_ENABLE:     global_value = {29'h0, irq_enable};
      A_EVLOG_COUNT:    global_value = {22'h0, log_count};
      A_EVLOG_OVERFLOW: global_value = log_overflow;
      A_EVLOG_POP:      global_value = log_head_valid ? log_head[31:0] : 32'h0;
      A_EVLOG_DATA1:    global_value = data_record[31:0];
      A_EVLOG_DATA2:    global_value = {data_valid, 23'h0, data_record[39:32]};
      default: ;
    endcase
  end

  // link blocks
  // Raw fields pass the read multiplexer, and the signed and masked words are
  // formed once after it, which keeps the multiplexer small.
  //
  // The link and display words come from all over the die, so they are picked
  // from the address that the SPI port holds in the cycle before each word
  // fetch and registered every cycle. A fetch therefore returns them one
  // register clock old. The status fetch at the end of the address byte has no
  // such cycle ahead, but it uses only the busy flags, taken at the fetch.
  logic [31:0] link_word [8][16];
  logic [31:0] link_raw;
  logic        pick_busy, pick_empty;

  always_comb
    for (int k = 0; k < 8; k++) begin
      link_word[k][0]  = {25'h0, snap_pending[k], link_draining[k], link_enable[k], admitted[k],
                          clk_stopped[k], clk_running[k], word_sync[k]};
      link_word[k][1]  = {31'h0, snap_pending[k]};
      link_word[k][2]  = {forced_count[k], reset_count[k]};
      link_word[k][3]  = {16'h0, status_data[(k % 4)*STATUS_W + F_LAG +: 16]};
      for (int j = 0; j < 4; j++)
        link_word[k][4 + j] = snap_data[160*k + 32*j +: 32];
      link_word[k][8]  = '0;
      link_word[k][9]  = '0;
      link_word[k][10] = '0;
      link_word[k][11] = {24'h0, foreign_last[8*k +: 8]};
      link_word[k][12] = {16'h0, skew_data[49*k +: 16]};
      link_word[k][13] = {16'h0, skew_data[49*k + 16 +: 16]};
      link_word[k][14] = {snap_data[160*k + 128 +: 16], skew_data[49*k + 32 +: 16]};
      link_word[k][15] = {16'h0, snap_data[160*k + 144 +: 16]};
    end

  // An explicit tree of two-input multiplexers maps to about 100 fewer LUTs in
  // Yosys than the indexed array.
  logic [127:0][31:0] link_tree;

  always_comb begin
    for (int k = 0; k < 8; k++)
      for (int j = 0; j < 16; j++)
        link_tree[16*k + j] = link_word[k][j];
    for (int level = 0; level < 7; level++)
      for (int i = 0; i < (64 >> level); i++)
        link_tree[i] = bus_addr[level] ? link_tree[2*i + 1] : link_tree[2*i];
  end

  always_ff @(posedge clk)
    link_raw <= link_tree[0];

  assign pick_busy  = display_busy[link_index[1:0]];
  assign pick_empty = skew_empty[link_index];

  always_comb begin
    logic signed [31:0] lag;
    lag = 32'(signed'(link_raw[15:0]));
    case (offset)
      4'h3:    link_value = pick_busy ? 32'h0 : link_index[2] ? lag : -lag;
      4'hC:    link_value = pick_empty ? 32'h7FFF_FFFF : lag;
      4'hD:    link_value = pick_empty ? 32'h8000_0000 : lag;
      4'h8:    link_value = {14'h0, header_value[17:0]};
      4'h9:    link_value = {8'h0, header_value};
      4'hA:    link_value = {8'h0, header_value};
      4'hE:    link_value = {link_raw[31:16], pick_empty ? 16'h0 : link_raw[15:0]};
      default: link_value = link_raw;
    endcase
  end

  // display blocks
  logic [STATUS_W-1:0] status;
  logic [31:0]         display_word;

  always_comb
    case (display_index)
      2'd0:    status = status_data[0 +: STATUS_W];
      2'd1:    status = status_data[STATUS_W +: STATUS_W];
      2'd2:    status = status_data[2*STATUS_W +: STATUS_W];
      default: status = status_data[3*STATUS_W +: STATUS_W];
    endcase

  always_comb
    case (offset)
      4'h0:    display_word = {27'h0, status[F_ADMITTED +: 2], status[F_COPY], status[F_LOCK +: 2]};
      4'h1:    display_word = 32'(signed'(status[F_PHASE +: 16]));
      4'h2:    display_word = 32'(signed'(status[F_LAG +: 16]));
      4'h3:    display_word = status[F_COUNTERS +: 32];
      4'h4:    display_word = status[F_COUNTERS + 32 +: 32];
      4'h5:    display_word = status[F_COUNTERS + 64 +: 32];
      4'h6:    display_word = status[F_COUNTERS + 96 +: 32];
      4'h7:    display_word = status[F_COUNTERS + 128 +: 32];
      4'h8:    display_word = status[F_COUNTERS + 160 +: 32];
      default: display_word = '0;
    endcase

  always_ff @(posedge clk)
    display_value <= display_word;

  always_comb begin
    read_busy  = 1'b0;
    read_value = '0;
    if (is_global)
      read_value = global_value;
    else if (is_link) begin
      read_busy  = link_busy[link_index] && !header_offset;
      read_value = link_value;
    end else if (is_display) begin
      read_busy  = display_busy[display_index];
      read_value = display_value;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bus_rvalid <= 1'b0;
      bus_rbusy  <= 1'b0;
      bus_rdata  <= '0;
    end else begin
      bus_rvalid <= bus_read;
      if (bus_read) begin
        bus_rbusy <= read_busy;
        bus_rdata <= read_busy ? 32'h0 : read_value;
      end
    end

endmodule
