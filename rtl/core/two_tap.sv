// Two-tap bilinear filters

// Horizontal filter
// (4 - f) * a + f * b is formed as a + (f odd ? b : a), which is a + b or
// 2a, plus 2 * (f > 1 ? b : a). Both selects sit in the carry chains, so the
// filter takes no LUT outside them.
module two_tap #(
  parameter int SB = 10
) (
  input  logic [SB-1:0] a,
  input  logic [SB-1:0] b,
  input  logic [1:0]    phase,
  output logic [SB+1:0] value
);

  // Add the odd phase's pair
  logic [SB:0] pair;

  select_adder #(.WIDTH(SB+1)) pair_adder (
    .a((SB+1)'(a)), .b((SB+1)'(b)), .d((SB+1)'(a)), .select(phase[0]), .sum(pair)
  );

  // Add the doubled tap
  // Bit 0 of the doubled tap is zero, so the low bit of the pair passes by
  // the chain.
  select_adder #(.WIDTH(SB+1)) adder (
    .a((SB+1)'(pair[SB:1])), .b((SB+1)'(b)), .d((SB+1)'(a)), .select(phase[1]), .sum(value[SB+1:1])
  );

  assign value[0] = pair[0];

endmodule
