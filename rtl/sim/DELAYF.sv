`timescale 1ps / 1ps
// DELAYF simulation model

module DELAYF #(
  parameter DEL_MODE     = "USER_DEFINED",
  parameter DEL_VALUE    = 0,
  parameter TAP_DELAY_PS = 25
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);

  // The tap size is an assumed typical figure. Factory modes other than
  // USER_DEFINED are modelled as zero base delay.
  integer tap;

  initial begin
    Z   = 1'b0;
    tap = DEL_VALUE;
    if (DEL_MODE != "USER_DEFINED")
      $display("DELAYF %m: mode %s modelled with zero base delay", DEL_MODE);
  end

  // load and step the tap
  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN)
      tap <= DEL_VALUE;
    else if (!DIRECTION && tap < 127)
      tap <= tap + 1;
    else if (DIRECTION && tap > 0)
      tap <= tap - 1;
  end

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == 127);

  // Keep every edge with a transport delay. A zero tap gives a zero delay.
  /* verilator lint_off ZERODLY */
  always @(A)
    Z <= #(tap * TAP_DELAY_PS) A;
  /* verilator lint_on ZERODLY */

endmodule
