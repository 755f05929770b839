// Eight-tap luma filter

module exact_filter #(
  parameter int INPUT_BITS  = 11,
  parameter int SHIFT       = 2,
  parameter int RESULT_BITS = 16
) (
  input  logic                               clk,
  input  logic [1:0]                         fraction,
  input  logic [7:0][INPUT_BITS-1:0]         sample,
  output logic signed [RESULT_BITS-1:0]      result
);

  localparam int SUM_BITS = INPUT_BITS + 8;

  typedef logic signed [INPUT_BITS-1:0] sample_t;
  typedef logic signed [INPUT_BITS+1:0] double_t;
  typedef logic signed [INPUT_BITS+2:0] quad_t;
  typedef logic signed [INPUT_BITS+3:0] outer_t;
  typedef logic signed [INPUT_BITS+5:0] eleven_t;
  typedef logic signed [INPUT_BITS+7:0] product_t;
  typedef logic signed [SUM_BITS-1:0]   sum_t;

  // decode fraction
  logic fraction_zero;
  logic fraction_one;
  logic fraction_two;
  logic fraction_three;

  assign fraction_zero  = fraction == 2'd0;
  assign fraction_one   = fraction == 2'd1;
  assign fraction_two   = fraction == 2'd2;
  assign fraction_three = fraction == 2'd3;

  // pick centre coefficients
  logic signed [7:0] coefficient_three;
  logic signed [7:0] coefficient_four;

  always_comb begin
    case (fraction)
      2'd0:    begin coefficient_three = 8'sd64; coefficient_four = 8'sd0;  end
      2'd1:    begin coefficient_three = 8'sd58; coefficient_four = 8'sd17; end
      2'd2:    begin coefficient_three = 8'sd40; coefficient_four = 8'sd40; end
      default: begin coefficient_three = 8'sd17; coefficient_four = 8'sd58; end
    endcase
  end

  sample_t tap [8];

  always_comb begin
    for (int k = 0; k < 8; k++) tap[k] = sample_t'(sample[k]);
  end

  // Form the outer pairs for fraction 2 and pick per fraction. Fraction 1
  // keeps only tap 6 on the right and fraction 3 only tap 1 on the left.
  // Fraction 0 zeroes every small tap here, so no later stage tests it.
  quad_t outer_first;
  quad_t outer_last;
  quad_t left;
  quad_t right;

  always_comb begin
    outer_first = (quad_t'(tap[1]) <<< 2) - quad_t'(tap[0]);
    outer_last  = (quad_t'(tap[6]) <<< 2) - quad_t'(tap[7]);
    if (fraction_zero) left = '0;
    else if (fraction_three) left = quad_t'(tap[1]);
    else left = outer_first;
    if (fraction_zero) right = '0;
    else if (fraction_one) right = quad_t'(tap[6]);
    else right = outer_last;
  end

  // scale the inner taps before the common factor
  double_t inner_first;
  double_t inner_last;

  always_comb begin
    if (fraction_zero) inner_first = '0;
    else if (fraction_one) inner_first = double_t'(tap[2]) <<< 1;
    else inner_first = double_t'(tap[2]);
    if (fraction_zero) inner_last = '0;
    else if (fraction_three) inner_last = double_t'(tap[5]) <<< 1;
    else inner_last = double_t'(tap[5]);
  end

  // stage 1
  quad_t left_1;
  quad_t right_1;
  quad_t inner_1;
  logic  two_1;

  always_ff @(posedge clk) begin
    left_1  <= left;
    right_1 <= right;
    inner_1 <= quad_t'(inner_first) + quad_t'(inner_last);
    two_1   <= fraction_two;
  end

  // stages 1 and 2, centre products in the multipliers
  product_t product_three_2;
  product_t product_four_2;

  exact_multiply #(
    .A_BITS(INPUT_BITS),
    .B_BITS(8)
  ) u_three (
    .clk    (clk),
    .a      (tap[3]),
    .b      (coefficient_three),
    .product(product_three_2)
  );

  exact_multiply #(
    .A_BITS(INPUT_BITS),
    .B_BITS(8)
  ) u_four (
    .clk    (clk),
    .a      (tap[4]),
    .b      (coefficient_four),
    .product(product_four_2)
  );

  // stage 2
  eleven_t five_2;
  quad_t   inner_2;
  outer_t  outer_2;
  logic    two_2;

  always_ff @(posedge clk) begin
    five_2  <= (eleven_t'(inner_1) <<< 2) + eleven_t'(inner_1);
    inner_2 <= inner_1;
    outer_2 <= outer_t'(left_1) + outer_t'(right_1);
    two_2   <= two_1;
  end

  // stage 3, eleven times the inner sum at half phase
  sum_t    centre_3;
  eleven_t inner_3;
  outer_t  outer_3;

  always_ff @(posedge clk) begin
    centre_3 <= sum_t'(product_three_2) + sum_t'(product_four_2);
    inner_3  <= (two_2 ? five_2 <<< 1 : five_2) + (two_2 ? eleven_t'(inner_2) : '0);
    outer_3  <= outer_2;
  end

  // stage 4
  sum_t centre_4;
  sum_t taps_4;

  always_ff @(posedge clk) begin
    centre_4 <= centre_3;
    taps_4   <= sum_t'(outer_3) - sum_t'(inner_3);
  end

  // stage 5
  sum_t total;

  assign total = taps_4 + centre_4;

  always_ff @(posedge clk) result <= RESULT_BITS'(total >>> SHIFT);

endmodule
