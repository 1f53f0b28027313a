// 8b/10b encoder and CRC-32 for the link testbenches
`timescale 1ns / 1ps
package link_model_pkg;

  // Codes are written abcdei fghj with a on the left, in the column for a negative
  // running disparity. The positive column is the complement where a sub-block is
  // unbalanced, and for D.7 and D.x.3.
  function automatic logic [5:0] six_bit_code(input logic [4:0] x);
    case (x)
       0: return 6'b100111;   1: return 6'b011101;   2: return 6'b101101;   3: return 6'b110001;
       4: return 6'b110101;   5: return 6'b101001;   6: return 6'b011001;   7: return 6'b111000;
       8: return 6'b111001;   9: return 6'b100101;  10: return 6'b010101;  11: return 6'b110100;
      12: return 6'b001101;  13: return 6'b101100;  14: return 6'b011100;  15: return 6'b010111;
      16: return 6'b011011;  17: return 6'b100011;  18: return 6'b010011;  19: return 6'b110010;
      20: return 6'b001011;  21: return 6'b101010;  22: return 6'b011010;  23: return 6'b111010;
      24: return 6'b110011;  25: return 6'b100110;  26: return 6'b010110;  27: return 6'b110110;
      28: return 6'b001110;  29: return 6'b101110;  30: return 6'b011110;  default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] four_bit_code(input logic [2:0] y);
    case (y)
      0: return 4'b1011;  1: return 4'b1001;  2: return 4'b0101;  3: return 4'b1100;
      4: return 4'b1101;  5: return 4'b1010;  6: return 4'b0110;  default: return 4'b1110;
    endcase
  endfunction

  function automatic logic [3:0] k28_four_bit_code(input logic [2:0] y);
    case (y)
      0: return 4'b0100;  1: return 4'b1001;  2: return 4'b0101;  3: return 4'b0011;
      4: return 4'b0010;  5: return 4'b1010;  6: return 4'b0110;  default: return 4'b1000;
    endcase
  endfunction

  function automatic int count_ones(input logic [9:0] bits);
    int n = 0;
    for (int i = 0; i < 10; i++) n += int'(bits[i]);
    return n;
  endfunction

  // Returns the running disparity after the symbol, then the symbol with bit a in bit 0.
  // K28.y has its own table. Any other control character takes the data code with the
  // alternate fghj, which gives K23.7, K27.7, K29.7 and K30.7.
  function automatic logic [10:0] encode_symbol(input logic [7:0] value, input bit control,
                                                 input bit disparity);
    /*verilator no_inline_task*/
    logic [4:0] x = value[4:0];
    logic [2:0] y = value[7:5];
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] code;
    logic [9:0] symbol;
    bit         positive = disparity;
    bit         alternate;

    if (control && x == 28) begin
      code = {6'b001111, k28_four_bit_code(y)};
      if (positive) code = ~code;
    end else begin
      six = six_bit_code(x);
      if (positive && (count_ones({4'b0, six}) != 3 || x == 7)) six = ~six;
      if (count_ones({4'b0, six}) != 3) positive = !positive;
      alternate = control || (!positive && (x == 17 || x == 18 || x == 20)) ||
                  (positive && (x == 11 || x == 13 || x == 14));
      four = (y == 7 && alternate) ? 4'b0111 : four_bit_code(y);
      if (positive && (count_ones({6'b0, four}) != 2 || y == 3)) four = ~four;
      code = {six, four};
    end

    if (count_ones(code) > 5) positive = 1;
    else if (count_ones(code) < 5) positive = 0;
    else positive = disparity;
    for (int i = 0; i < 10; i++) symbol[i] = code[9 - i];
    return {positive, symbol};
  endfunction

  // CRC-32 register after one more byte, least significant bit first
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ value[i]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

endpackage
