`timescale 1ps / 1ps
// ODDRX2F simulation model

module ODDRX2F #(
  // GSR is accepted for compatibility with the primitive and has no effect
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire D3,
  input  wire D2,
  input  wire D1,
  input  wire D0,
  output reg  Q
);

  reg [3:0] word_hold;
  reg [2:0] remaining;

  initial begin
    Q         = 1'b0;
    word_hold = 4'd0;
    remaining = 3'd0;
  end

  // capture a word per word clock
  always @(posedge SCLK)
    word_hold <= {D3, D2, D1, D0};

  // send D0 first, starting at the edge clock fall while SCLK is high
  always @(posedge ECLK or negedge ECLK) begin
    if (RST) begin
      Q         <= 1'b0;
      remaining <= 3'd0;
    end else if (!ECLK && SCLK) begin
      Q         <= word_hold[0];
      remaining <= word_hold[3:1];
    end else begin
      Q         <= remaining[0];
      remaining <= {1'b0, remaining[2:1]};
    end
  end

endmodule
