// Two-tap bilinear filters

// Horizontal filter
// (4 - f) * a + f * b is one sum of two selected terms, with the pair sum
// a + b shared by every filter of the pair. The second term's select sits
// in the carry chain.
module two_tap #(
  parameter int SB = 10
) (
  input  logic [SB-1:0] a,
  input  logic [SB-1:0] b,
  input  logic [SB:0]   pair_sum,
  input  logic [1:0]    phase,
  output logic [SB+1:0] value
);

  logic [SB+1:0] first_term;

  assign first_term = phase[1] ? (SB+2)'(b) << 1 : (SB+2)'(a) << 1;

  select_adder #(.WIDTH(SB+2)) adder (
    .a(first_term), .b((SB+2)'(pair_sum)), .d((SB+2)'(a) << 1), .select(phase[0]), .sum(value)
  );

endmodule
