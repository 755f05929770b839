// Result link output gearing

module link_tx_phy (
  input  logic       tx_edge_source,
  input  logic       tx_clock_edge_source,
  input  logic       clock_stop,
  // The divider takes this reset asynchronously and the gearing on its
  // clock, as the primitives do. It is released only while the edge clock
  // is stopped.
  /* verilator lint_off SYNCASYNCNET */
  input  logic       divider_reset,
  /* verilator lint_on SYNCASYNCNET */

  output logic       tx_word_clk,
  input  logic [7:0] link_byte,

  output logic       tx_clk,
  output logic [1:0] tx_data
);

  logic tx_edge_clk;
  logic tx_clock_edge_clk;

  // edge clocks of bank 3
  ECLKSYNCB data_edge_sync (
    .ECLKI (tx_edge_source),
    .STOP  (clock_stop),
    .ECLKO (tx_edge_clk)
  );

  ECLKSYNCB clock_edge_sync (
    .ECLKI (tx_clock_edge_source),
    .STOP  (clock_stop),
    .ECLKO (tx_clock_edge_clk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) word_divider (
    .CLKI    (tx_edge_clk),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (tx_word_clk)
  );

  // data lanes, first bit in D0
  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    ODDRX2F serializer (
      .SCLK (tx_word_clk),
      .ECLK (tx_edge_clk),
      .RST  (divider_reset),
      .D0   (link_byte[4 * lane]),
      .D1   (link_byte[4 * lane + 1]),
      .D2   (link_byte[4 * lane + 2]),
      .D3   (link_byte[4 * lane + 3]),
      .Q    (tx_data[lane])
    );
  end

  // The clock lane sends 1010 on the quarter-period late edge clock. Its
  // inputs are constant, so the word clock phase does not matter to it.
  ODDRX2F clock_serializer (
    .SCLK (tx_word_clk),
    .ECLK (tx_clock_edge_clk),
    .RST  (divider_reset),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (tx_clk)
  );

endmodule
