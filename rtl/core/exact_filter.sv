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
  logic fraction_one;
  logic fraction_two;
  logic fraction_three;
  logic fraction_zero;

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

  // weight the outer taps by 0, 1 or 4
  sample_t tap [8];
  quad_t   outer_first;
  quad_t   outer_last;
  sample_t subtract_first;
  sample_t subtract_last;

  always_comb begin
    for (int k = 0; k < 8; k++) tap[k] = sample_t'(sample[k]);
    outer_first    = fraction_three ? quad_t'(tap[1]) : quad_t'(tap[1]) <<< 2;
    subtract_first = fraction_three ? '0 : tap[0];
    outer_last     = fraction_one ? quad_t'(tap[6]) : quad_t'(tap[6]) <<< 2;
    subtract_last  = fraction_one ? '0 : tap[7];
  end

  // scale the inner taps before the common factor
  double_t inner_first;
  double_t inner_last;

  assign inner_first = fraction_one   ? double_t'(tap[2]) <<< 1 : double_t'(tap[2]);
  assign inner_last  = fraction_three ? double_t'(tap[5]) <<< 1 : double_t'(tap[5]);

  // stage 1
  outer_t left_1;
  outer_t right_1;
  quad_t  inner_1;
  logic   two_1;
  logic   zero_1;

  always_ff @(posedge clk) begin
    left_1              <= outer_t'(outer_first) - outer_t'(subtract_first);
    right_1             <= outer_t'(outer_last) - outer_t'(subtract_last);
    inner_1             <= quad_t'(inner_first) + quad_t'(inner_last);
    two_1               <= fraction_two;
    zero_1              <= fraction_zero;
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
  eleven_t  five_2;
  quad_t    inner_2;
  outer_t   outer_2;
  logic two_2;
  logic zero_2;

  always_ff @(posedge clk) begin
    five_2          <= (eleven_t'(inner_1) <<< 2) + eleven_t'(inner_1);
    inner_2         <= inner_1;
    outer_2         <= left_1 + right_1;
    two_2           <= two_1;
    zero_2          <= zero_1;
  end

  // stage 3, eleven times the inner sum at half phase
  sum_t    centre_3;
  eleven_t inner_3;
  outer_t  outer_3;
  logic zero_3;

  always_ff @(posedge clk) begin
    centre_3 <= sum_t'(product_three_2) + sum_t'(product_four_2);
    inner_3  <= (two_2 ? five_2 <<< 1 : five_2) + (two_2 ? eleven_t'(inner_2) : '0);
    outer_3  <= outer_2;
    zero_3   <= zero_2;
  end

  // stage 4
  sum_t centre_4;
  sum_t taps_4;

  always_ff @(posedge clk) begin
    centre_4 <= centre_3;
    taps_4   <= zero_3 ? '0 : sum_t'(outer_3) - sum_t'(inner_3);
  end

  // stage 5
  sum_t total;

  assign total = taps_4 + centre_4;

  always_ff @(posedge clk) result <= RESULT_BITS'(total >>> SHIFT);

endmodule
