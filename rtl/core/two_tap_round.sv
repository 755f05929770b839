// Rounded two-tap filter

// The rounding constant rides in a widened add, since the first term is
// even: (first | 1) + second + 1 gives first + second + 2 in one carry chain.
module two_tap_round #(
  parameter int BB = 12
) (
  input  logic [BB-1:0] a,
  input  logic [BB-1:0] b,
  input  logic [BB:0]   pair_sum,
  input  logic [1:0]    phase,
  output logic [BB-1:0] value
);

  logic [BB:0] first_half;
  /* verilator lint_off UNUSEDSIGNAL */
  // The low bits only carry the rounding
  logic [BB+2:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign first_half = phase[1] ? (BB+1)'(b) : (BB+1)'(a);

  select_adder #(.WIDTH(BB+3)) adder (
    .a({first_half, 2'b11}), .b({(BB+2)'(pair_sum), 1'b1}), .d({(BB+2)'(a) << 1, 1'b1}),
    .select(phase[0]), .sum(sum)
  );

  assign value = sum[BB+2:3];

endmodule
