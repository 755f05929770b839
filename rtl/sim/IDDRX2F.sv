`timescale 1ps / 1ps
// IDDRX2F simulation model

module IDDRX2F #(
  // GSR is accepted for compatibility with the primitive and has no effect
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q3,
  output reg  Q2,
  output reg  Q1,
  output reg  Q0
);

  // sample on both edge clock edges, newest bit on top
  reg [3:0] samples;

  initial samples = 4'd0;

  always @(posedge ECLK or negedge ECLK)
    samples <= {D, samples[3:1]};

  // present four bits per word clock, Q0 received first
  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q3, Q2, Q1, Q0} <= 4'd0;
    else     {Q3, Q2, Q1, Q0} <= samples;
  end

  // The word slip of ALIGNWD is not modelled, so flag any use of it.
  always @(posedge ALIGNWD)
    $error("IDDRX2F %m: ALIGNWD is not modelled");

endmodule
