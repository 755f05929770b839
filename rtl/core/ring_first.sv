// First set bit around a ring

// The answer is the lowest set bit of bits at or above the start, else the
// lowest set bit of all, as a one-hot mask. Under synthesis the masked bits
// and then all bits run up one carry chain, whose carry into each position
// says that a lower position is set. Each CCU2C's LUT4 forms the masked bit
// itself, so the mask costs no LUT of its own. The generate half sees the
// table with C and D low, so D is held high to give the propagate half.
module ring_first #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] bits,
  input  logic [WIDTH-1:0] start_mask,
  output logic [WIDTH-1:0] first
);

`ifdef SYNTHESIS
  localparam int CELLS = WIDTH;

  // Truth table of ~(A & B) where D is high and A & B where D is low,
  // indexed by {D, C, B, A}
  localparam logic [15:0] INIT = 16'h7788;

  logic [2*WIDTH-1:0] ring, mask, set_below;
  logic [CELLS:0]     carry;

  assign ring     = {bits, bits};
  assign mask     = {{WIDTH{1'b1}}, start_mask};
  assign carry[0] = 1'b0;

  // A sum bit is its own bit inverted, xor the carry, so for a set bit it
  // is high when a lower bit is set.
  for (genvar k = 0; k < CELLS; k++) begin : g_cell
    CCU2C #(
      .INIT0(INIT), .INIT1(INIT), .INJECT1_0("NO"), .INJECT1_1("NO")
    ) chain (
      .CIN(carry[k]),
      .A0(ring[2*k]), .B0(mask[2*k]), .C0(1'b0), .D0(1'b1),
      .A1(ring[2*k + 1]), .B1(mask[2*k + 1]), .C1(1'b0), .D1(1'b1),
      .S0(set_below[2*k]), .S1(set_below[2*k + 1]),
      .COUT(carry[k + 1])
    );
  end

  assign first = bits & (start_mask & ~set_below[WIDTH-1:0] | ~set_below[2*WIDTH-1:WIDTH]);
`else
  logic [2*WIDTH-1:0] ring, lowest;

  assign ring   = {bits, bits & start_mask};
  assign lowest = ring & (~ring + 1'b1);
  assign first  = lowest[WIDTH-1:0] | lowest[2*WIDTH-1:WIDTH];
`endif

endmodule
