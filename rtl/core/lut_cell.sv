// LUT with fixed contents

// Synthesis keeps the LUT4 as written, so that the depth of a path through
// a chain of these cells is the one chosen in the RTL.
module lut_cell #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic a,
  input  logic b,
  input  logic c,
  input  logic d,
  output logic z
);

`ifdef SYNTHESIS
  LUT4 #(.INIT(INIT)) u_lut (.A(a), .B(b), .C(c), .D(d), .Z(z));
`else
  assign z = INIT[{d, c, b, a}];
`endif

endmodule
