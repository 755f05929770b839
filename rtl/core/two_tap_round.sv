// Rounded two-tap filter

// ((4 - f) * a + f * b + 2) / 4 is formed as in the horizontal filter. The
// second chain starts at bit 1 of the sum and takes the rounding constant as
// its carry in. Keep that chain an odd number of bits wide, because the
// packer would otherwise put a whole feed-in cell in front of its constant
// carry, and the chain end rewrite can only make it from a spare top half.
module two_tap_round #(
  parameter int BB = 12
) (
  input  logic [BB-1:0] a,
  input  logic [BB-1:0] b,
  input  logic [1:0]    phase,
  output logic [BB-1:0] value
);

  // Add the odd phase's pair
  /* verilator lint_off UNUSEDSIGNAL */
  // The low bit is below the rounding
  logic [BB:0] pair;
  logic [BB:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  select_adder #(.WIDTH(BB+1)) pair_adder (
    .a((BB+1)'(a)), .b((BB+1)'(b)), .d((BB+1)'(a)), .select(phase[0]), .sum(pair)
  );

  // Add the doubled tap and round
  select_adder #(.WIDTH(BB+1), .CARRY_IN(1'b1)) adder (
    .a((BB+1)'(pair[BB:1])), .b((BB+1)'(b)), .d((BB+1)'(a)), .select(phase[1]), .sum(sum)
  );

  assign value = sum[BB:1];

endmodule
