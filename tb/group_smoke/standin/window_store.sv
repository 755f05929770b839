// Behavioural window store

module window_store
  import bcw_pkg::*;
  import group_pkg::*;
#(
  parameter int SAMPLE_BITS = 10
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic [15:0]                            pic_width,

  input  logic                                   wr_valid,
  input  logic [7:0]                             wr_row,
  input  logic [4:0]                             wr_slot,
  input  logic [7:0][29:0]                       wr_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                            wr_width,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                                   rd_valid,
  input  logic signed [12:0]                     rd_x,
  input  logic [7:0]                             rd_row,
  input  logic [8:0]                             rd_ring_offset,
  output logic                                   rd_resp_valid,
  output logic [7:0][10:0][SAMPLE_BITS-1:0]      rd_block
);

  // The stand-in reads its clamp at the read, so a write may follow a
  // width change at once.
  localparam int WIDTH_SETTLE = 1;

  logic [9:0] ring [WINDOW_ROWS][RING_COLUMNS];

  logic                                   valid_line [WINDOW_LATENCY];
  logic [7:0][10:0][SAMPLE_BITS-1:0]      block_line [WINDOW_LATENCY];

  always_ff @(posedge clk) begin
    logic [7:0][10:0][SAMPLE_BITS-1:0] block;

    // store one column group row
    if (wr_valid)
      for (int s = 0; s < GROUP_COLUMNS; s++)
        ring[wr_row][GROUP_COLUMNS * wr_slot + s] <= wr_data[s / 3][10 * (s % 3) +: 10];

    // read an 8 by 11 block through the ring
    block = '0;
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 11; c++) begin
        int column;
        column = int'(rd_x) + c;
        if (column < 0) column = 0;
        if (column > int'(pic_width) - 1) column = int'(pic_width) - 1;
        column = (column + int'(rd_ring_offset)) % RING_COLUMNS;
        block[r][c] = ring[(int'(rd_row) + r) % WINDOW_ROWS][column][9 -: SAMPLE_BITS];
      end

    // delay it by the store's latency
    valid_line[0] <= rd_valid && !rst;
    block_line[0] <= block;
    for (int k = 1; k < WINDOW_LATENCY; k++) begin
      valid_line[k] <= valid_line[k - 1] && !rst;
      block_line[k] <= block_line[k - 1];
    end
  end

  assign rd_resp_valid = valid_line[WINDOW_LATENCY - 1];
  assign rd_block = block_line[WINDOW_LATENCY - 1];

endmodule
