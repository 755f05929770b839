`timescale 1ps / 1ps
// CLKDIVF simulation model

module CLKDIVF #(
  // GSR is accepted for compatibility with the primitive and has no effect
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "DISABLED",
  /* verilator lint_on UNUSEDPARAM */
  parameter DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  CDIVX
);

  reg align_previous;

  initial begin
    CDIVX          = 1'b0;
    align_previous = 1'b0;
    if (DIV != "2.0")
      $error("CLKDIVF %m: only DIV \"2.0\" is modelled");
  end

  // hold one input cycle for each rising edge of ALIGNWD
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX          <= 1'b0;
      align_previous <= 1'b0;
    end else begin
      align_previous <= ALIGNWD;
      if (!(ALIGNWD && !align_previous))
        CDIVX <= ~CDIVX;
    end
  end

endmodule
