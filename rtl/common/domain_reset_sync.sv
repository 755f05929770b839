// Synchronous domain reset

module domain_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic board_rst,
  input  logic request,
  /* verilator lint_off PROCASSINIT */
  output logic reset = 1'b1
  /* verilator lint_on PROCASSINIT */
);

  logic request_seen;

  // bring the request onto the clock
  sync_bit #(.STAGES(STAGES), .RESET_VALUE(1'b1)) request_sync (
    .clk(clk), .rst(board_rst), .in(request), .out(request_seen)
  );

  // Assert and release on the clock, so that logic outside the reset may
  // read it as an ordinary register of this clock. The register starts set,
  // as a reset synchronizer's chain does under the board reset at power-up,
  // because the board reset reaches it only at the first clock edge.
  always_ff @(posedge clk) begin
    if (board_rst) reset <= 1'b1;
    else           reset <= request_seen;
  end

endmodule
