// Carry chain shapes for the chain-end rewrite

module arithmetic (
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [15:0] c,
  input  logic        pick,
  output logic [16:0] sum_even,
  output logic [8:0]  sum_odd,
  output logic [11:0] difference,
  output logic        less,
  output logic        less_signed,
  output logic [17:0] three_way,
  output logic [12:0] increment,
  output logic [9:0]  picked,
  output logic [16:0] lane,
  output logic [16:0] pair
);

  // widths that end a chain on either half
  assign sum_even = 17'(a) + 17'(b);
  assign sum_odd  = 9'(a[7:0]) + 9'(b[7:0]);

  // subtract and compare, which read the top carry
  assign difference  = a[11:0] - b[11:0];
  assign less        = a < b;
  assign less_signed = signed'(a) < signed'(c);

  // chains that feed chains
  assign three_way = 18'(a) + 18'(b) + 18'(c);
  assign increment = a[12:0] + 13'd1;
  assign picked    = pick ? a[9:0] + c[9:0] : b[9:0] - c[9:0];

  // the cost section's lane and pair adders, whose first half generates
  logic [17:0] lane_sum;

  select_adder #(.WIDTH(18), .NEGATE_A(1'b1)) lane_adder (
    .a({1'b0, a, 1'b0}), .b({b[15], b, 1'b1}), .d({c[15], c, 1'b1}), .select(pick), .sum(lane_sum)
  );

  assign lane = lane_sum[17:1];

  invert_adder #(.WIDTH(17)) pair_adder (
    .a({1'b0, a}), .b({b[15], b}), .invert(pick), .sum(pair)
  );

endmodule
