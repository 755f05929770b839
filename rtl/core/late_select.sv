// Late select in one LUT

// A select whose control arrives late takes one LUT4 per bit, with the
// control on an input of its own. Synthesis would otherwise place a control
// that it sees as early several LUTs deep.
module late_select #(
  parameter int WIDTH = 1
) (
  input  logic             sel,
  input  logic [WIDTH-1:0] d0,
  input  logic [WIDTH-1:0] d1,
  output logic [WIDTH-1:0] y
);

`ifdef SYNTHESIS
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    LUT4 #(.INIT(16'hCACA)) u_select (.A(d0[i]), .B(d1[i]), .C(sel), .D(1'b0), .Z(y[i]));
  end
`else
  assign y = sel ? d1 : d0;
`endif

endmodule
