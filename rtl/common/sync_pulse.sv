// Pulse synchronizer

module sync_pulse #(
  parameter int STAGES = 2
) (
  input  logic source_clk,
  input  logic source_rst,
  input  logic source_pulse,
  input  logic destination_clk,
  input  logic destination_rst,
  output logic destination_pulse
);

  logic source_toggle;
  logic destination_toggle;
  logic destination_seen;

  // toggle per pulse
  always_ff @(posedge source_clk) begin
    if (source_rst)        source_toggle <= 1'b0;
    else if (source_pulse) source_toggle <= ~source_toggle;
  end

  sync_bit #(.STAGES(STAGES)) toggle_sync (
    .clk(destination_clk), .rst(destination_rst),
    .in(source_toggle), .out(destination_toggle)
  );

  // detect each change
  always_ff @(posedge destination_clk) begin
    if (destination_rst) destination_seen <= 1'b0;
    else                 destination_seen <= destination_toggle;
  end

  // Pulses closer together than STAGES + 1 destination cycles can merge. A
  // pulse sent while the destination clock is stopped is delivered when it
  // restarts, unless a second pulse has cancelled it.
  assign destination_pulse = destination_toggle ^ destination_seen;

endmodule
