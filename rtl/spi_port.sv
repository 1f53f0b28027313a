// SPI mode 0 slave, oversampled by reg_clk
//
// The host's clock, select and data are synchronized into reg_clk and the port
// works on the detected edges, so the image has no SPI clock domain. A frame is
// a command byte, an address byte, a status byte and then 32-bit words with the
// address counting up by one per word. Reads are fetched without side effects
// (bus_read) and confirmed with bus_read_done only once the host has clocked out
// the whole word, so a frame cut short never pops the event log.

module spi_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        bus_read,
  output logic        bus_read_done,
  output logic        bus_write,
  output logic [14:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_rvalid,
  input  logic [31:0] bus_rdata,
  input  logic        bus_rbusy
);

  localparam logic [7:0] STATUS_READY = 8'hA5;
  localparam logic [7:0] STATUS_BUSY  = 8'h3C;

  // pin synchronizers
  logic sck_sync, cs_n_sync, mosi_sync;
  logic sck_last;
  logic armed;

  sync_bit u_sck_sync  (.clk(clk), .rst(rst), .d(spi_sck),  .q(sck_sync));
  sync_bit u_mosi_sync (.clk(clk), .rst(rst), .d(spi_mosi), .q(mosi_sync));

  // Select resets to the asserted level, so a frame that was already running
  // when the reset ended is ignored until the host raises spi_cs_n.
  sync_bit u_cs_sync   (.clk(clk), .rst(rst), .d(spi_cs_n), .q(cs_n_sync));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sck_last <= 1'b0;
      armed    <= 1'b0;
    end else begin
      sck_last <= sck_sync;
      if (cs_n_sync) armed <= 1'b1;
    end

  logic in_frame, rise, fall;
  assign in_frame = armed && !cs_n_sync;
  assign rise     = in_frame && sck_sync && !sck_last;
  assign fall     = in_frame && !sck_sync && sck_last;

  // frame position
  logic [4:0]  header_count;
  logic        in_data;
  logic [4:0]  word_bit;
  logic        is_read;
  logic [30:0] rx_shift;
  logic [14:0] addr, addr_next;
  logic [31:0] rx_next;
  logic        addr_done, header_done, word_done;

  assign rx_next     = {rx_shift, mosi_sync};
  assign addr_done   = rise && !in_data && header_count == 5'd15;
  assign header_done = rise && !in_data && header_count == 5'd23;
  assign word_done   = rise && in_data && word_bit == 5'd31;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      header_count <= '0;
      in_data      <= 1'b0;
      word_bit     <= '0;
      is_read      <= 1'b0;
      addr         <= '0;
      addr_next    <= '0;
    end else if (!in_frame) begin
      header_count <= '0;
      in_data      <= 1'b0;
      word_bit     <= '0;
    end else if (rise) begin
      if (!in_data) begin
        header_count <= header_count + 5'd1;
        if (header_done) in_data <= 1'b1;
      end else begin
        word_bit <= word_bit + 5'd1;
      end

      if (addr_done) begin
        is_read   <= rx_next[15];
        addr      <= rx_next[14:0];
        addr_next <= rx_next[14:0] + 15'd1;
      end

      if (word_done) begin
        addr      <= addr_next;
        addr_next <= addr_next + 15'd1;
      end
    end

  always_ff @(posedge clk)
    if (rise) rx_shift <= rx_next[30:0];

  // A frame whose status byte said busy stays busy to its end, even if the
  // block leaves reset while it runs.
  logic frame_busy;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      frame_busy <= 1'b0;
    else if (!in_frame)
      frame_busy <= 1'b0;
    else if (bus_rvalid && !in_data)
      frame_busy <= bus_rbusy;

  // bus requests
  // The next word is fetched in the same cycle as the previous one is confirmed,
  // which leaves the whole high phase of spi_sck for the fetch.
  assign bus_read      = addr_done || (header_done && is_read) || (word_done && is_read);
  assign bus_read_done = word_done && is_read && !frame_busy;
  assign bus_write     = word_done && !is_read && !frame_busy;
  assign bus_wdata     = rx_next;

  // The address follows the frame position, not the detected edge, so the
  // decode behind it does not wait for the edge detection. It holds the address
  // of every word fetch from the cycle before, which the register bank relies on.
  always_comb
    if (!in_data && header_count == 5'd15)
      bus_addr = rx_next[14:0];
    else if (in_data && is_read)
      bus_addr = addr_next;
    else
      bus_addr = addr;

  // transmit
  logic [31:0] tx_shift;
  logic [31:0] tx_word;

  always_comb
    if (bus_rvalid && in_data)
      tx_word = frame_busy ? 32'h0 : bus_rdata;
    else if (bus_rvalid)
      tx_word = {bus_rbusy ? STATUS_BUSY : STATUS_READY, 24'h0};
    else
      tx_word = tx_shift;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tx_shift <= '0;
      spi_miso <= 1'b0;
    end else if (!in_frame) begin
      tx_shift <= '0;
      spi_miso <= 1'b0;
    end else if (fall) begin
      spi_miso <= tx_word[31];
      tx_shift <= {tx_word[30:0], 1'b0};
    end else begin
      tx_shift <= tx_word;
    end

endmodule
