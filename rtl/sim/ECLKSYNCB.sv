`timescale 1ps / 1ps
// ECLKSYNCB simulation model

module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  // change the stop state only while the clock is low
  reg stopped;

  initial stopped = 1'b0;

  always @(negedge ECLKI)
    stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
