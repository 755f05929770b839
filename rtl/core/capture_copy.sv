// Register copy with a load

// Each instance stays a separate register, so one copy can be placed next to
// every group of loads. Flattened copies of the same signal would be merged.
(* keep_hierarchy *)
module capture_copy #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk)
    if (load) q <= d;

endmodule
