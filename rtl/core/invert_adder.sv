// Adder with an inverted operand

// The sum is a + (b ^ invert in every bit), or in every bit but bit 0 when
// INVERT_LOW is clear. Under synthesis the inversion is folded into the
// carry chain's own LUT4, with input D held high as yosys does for its own
// adders, so that the generate half gives A. Without INVERT_LOW the first
// half has constant C and D inputs, which lets the chain end rewrite make
// its carry without a feed-in cell.
module invert_adder #(
  parameter int WIDTH      = 18,
  parameter bit INVERT_LOW = 1'b1
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             invert,
  output logic [WIDTH-1:0] sum
);

`ifdef SYNTHESIS
  localparam int CELLS = (WIDTH + 1) / 2;

  // Truth table of A ^ B ^ C where D is high and A where D is low,
  // indexed by {D, C, B, A}
  function automatic logic [15:0] table_init();
    logic [15:0] init;
    for (int index = 0; index < 16; index++) begin
      logic bit_a, bit_b, bit_c, bit_d;
      {bit_d, bit_c, bit_b, bit_a} = 4'(index);
      init[index] = bit_d ? bit_a ^ bit_b ^ bit_c : bit_a;
    end
    return init;
  endfunction

  localparam logic [15:0] INIT = table_init();

  logic [2*CELLS-1:0] a_wide, b_wide, sum_wide, invert_wide;
  logic [CELLS:0]     carry;

  assign a_wide   = (2*CELLS)'(a);
  assign b_wide   = (2*CELLS)'(b);
  assign carry[0] = 1'b0;
  assign sum      = sum_wide[WIDTH-1:0];

  assign invert_wide = {{(2*CELLS-1){invert}}, INVERT_LOW ? invert : 1'b0};

  for (genvar k = 0; k < CELLS; k++) begin : g_cell
    CCU2C #(
      .INIT0(INIT), .INIT1(INIT), .INJECT1_0("NO"), .INJECT1_1("NO")
    ) chain (
      .CIN(carry[k]),
      .A0(a_wide[2*k]), .B0(b_wide[2*k]), .C0(invert_wide[2*k]), .D0(1'b1),
      .A1(a_wide[2*k + 1]), .B1(b_wide[2*k + 1]), .C1(invert_wide[2*k + 1]), .D1(1'b1),
      .S0(sum_wide[2*k]), .S1(sum_wide[2*k + 1]),
      .COUT(carry[k + 1])
    );
  end
`else
  assign sum = a + (b ^ {{(WIDTH-1){invert}}, INVERT_LOW ? invert : 1'b0});
`endif

endmodule
