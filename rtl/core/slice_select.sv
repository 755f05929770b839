// Four-way select in one slice

// Yosys maps a four-way select as a six-input function of four LUT4 (three
// with -nowidelut). Two LUT4 and the slice's PFUMX do the same work, so the
// synthesis netlist instantiates them directly.
module slice_select #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d0,
  input  logic [WIDTH-1:0] d1,
  input  logic [WIDTH-1:0] d2,
  input  logic [WIDTH-1:0] d3,
  input  logic [1:0]       sel,
  output logic [WIDTH-1:0] y
);

`ifdef SYNTHESIS
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic low, high;

    // Select within each pair, Z = C ? B : A
    LUT4 #(.INIT(16'hCACA)) u_low  (.A(d0[i]), .B(d1[i]), .C(sel[0]), .D(1'b0), .Z(low));
    LUT4 #(.INIT(16'hCACA)) u_high (.A(d2[i]), .B(d3[i]), .C(sel[0]), .D(1'b0), .Z(high));

    // Select the pair, Z = C0 ? ALUT : BLUT
    PFUMX u_pair (.ALUT(high), .BLUT(low), .C0(sel[1]), .Z(y[i]));
  end
`else
  always_comb
    case (sel)
      2'd0:    y = d0;
      2'd1:    y = d1;
      2'd2:    y = d2;
      default: y = d3;
    endcase
`endif

endmodule
