// Bit synchronizer

module sync_bit #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // Use WIDTH above 1 only for independent bits or a Gray-coded value.
  (* async_reg = "true" *) logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (rst) stage <= {STAGES{RESET_VALUE}};
    else     stage <= {stage[STAGES-2:0], in};
  end

  assign out = stage[STAGES-1];

endmodule
