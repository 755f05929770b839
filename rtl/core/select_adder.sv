// Adder with a selected operand

// The sum is a + (select ? b : d), or ~a + (select ? b : d) with NEGATE_A,
// plus CARRY_IN.
// Under synthesis the select is folded into the carry chain's own LUT4, so
// it costs no LUT of its own. The generate half of each CCU2C sees only
// inputs A and B, with C and D low, where the LUT gives the first operand
// bit, and that is the right generate whenever the two operand bits are
// equal.
module select_adder #(
  parameter int WIDTH    = 12,
  parameter bit NEGATE_A = 1'b0,
  parameter bit CARRY_IN = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] d,
  input  logic             select,
  output logic [WIDTH-1:0] sum
);

`ifdef SYNTHESIS
  localparam int CELLS = (WIDTH + 1) / 2;

  // Truth table of A ^ (C ? B : D), A inverted with NEGATE_A, indexed by
  // {D, C, B, A}
  function automatic logic [15:0] table_init();
    logic [15:0] init;
    for (int index = 0; index < 16; index++) begin
      logic bit_a, bit_b, bit_c, bit_d;
      {bit_d, bit_c, bit_b, bit_a} = 4'(index);
      init[index] = (bit_a ^ NEGATE_A) ^ (bit_c ? bit_b : bit_d);
    end
    return init;
  endfunction

  localparam logic [15:0] INIT = table_init();

  logic [2*CELLS-1:0] a_wide, b_wide, d_wide, sum_wide;
  logic [CELLS:0]     carry;

  assign a_wide   = (2*CELLS)'(a);
  assign b_wide   = (2*CELLS)'(b);
  assign d_wide   = (2*CELLS)'(d);
  assign carry[0] = CARRY_IN;
  assign sum      = sum_wide[WIDTH-1:0];

  for (genvar k = 0; k < CELLS; k++) begin : g_cell
    CCU2C #(
      .INIT0(INIT), .INIT1(INIT), .INJECT1_0("NO"), .INJECT1_1("NO")
    ) chain (
      .CIN(carry[k]),
      .A0(a_wide[2*k]), .B0(b_wide[2*k]), .C0(select), .D0(d_wide[2*k]),
      .A1(a_wide[2*k + 1]), .B1(b_wide[2*k + 1]), .C1(select), .D1(d_wide[2*k + 1]),
      .S0(sum_wide[2*k]), .S1(sum_wide[2*k + 1]),
      .COUT(carry[k + 1])
    );
  end
`else
  assign sum = (NEGATE_A ? ~a : a) + (select ? b : d) + WIDTH'(CARRY_IN);
`endif

endmodule
