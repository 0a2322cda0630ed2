// ECP5 primary clock buffer
// The flow ties CE high, so the glitch-free stop of the device is not modelled.
`timescale 1ps/1ps

module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  assign CLKO = CLKI & CE;

endmodule
