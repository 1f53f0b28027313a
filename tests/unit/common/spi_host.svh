// SPI host tasks, included inside a register-domain testbench
//
// The testbench declares SPI_HALF and the pins spi_sck, spi_cs_n, spi_mosi and spi_miso.
// We include the tasks instead of instantiating a host module, so the pins stay testbench
// variables and keep their order against the register clock edges they share a time step with.

// SPI host, mode 0, most significant bit first
logic [31:0] spi_out [64];
logic [31:0] spi_in [64];
logic [7:0]  spi_status;

// A cut above zero ends the frame after that many bits.
task automatic spi_transfer(input bit read, input logic [14:0] address, input int words,
                            input int cut = 0);
  logic [23:0] head;
  int          total;
  int          bit_index;
  head  = {read, address, 8'h00};
  total = cut > 0 ? cut : 24 + 32 * words;
  for (int w = 0; w < 64; w++) spi_in[w] = '0;
  spi_status = '0;
  spi_cs_n = 1'b0;
  #(SPI_HALF);
  for (int i = 0; i < total; i++) begin
    bit_index = i - 24;
    if (i < 24) spi_mosi = head[23 - i];
    else        spi_mosi = spi_out[bit_index / 32][31 - bit_index % 32];
    #(SPI_HALF);
    spi_sck = 1'b1;
    if (i >= 16 && i < 24) spi_status[23 - i] = spi_miso;
    else if (i >= 24)      spi_in[bit_index / 32][31 - bit_index % 32] = spi_miso;
    #(SPI_HALF);
    spi_sck = 1'b0;
  end
  #(SPI_HALF);
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  #(2 * SPI_HALF);
endtask

task automatic write_word(input logic [14:0] address, input logic [31:0] value);
  spi_out[0] = value;
  spi_transfer(0, address, 1);
endtask

task automatic read_word(input logic [14:0] address, output logic [31:0] value);
  spi_transfer(1, address, 1);
  value = spi_in[0];
endtask
