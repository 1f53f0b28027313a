// Simulation model of the ECP5 primary clock buffer
`timescale 1ns / 1fs

module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);
  assign CLKO = CLKI & CE;
endmodule
