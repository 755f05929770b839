// Behavioural window store

module window_store
  import group_pkg::*;
#(
  parameter int SAMPLE_BITS = 10
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic [15:0]                         pic_width,

  input  logic                                wr_valid,
  input  logic [7:0]                          wr_row,
  input  logic [4:0]                          wr_slot,
  input  logic [7:0][29:0]                    wr_data,

  input  logic                                rd_valid,
  input  logic signed [12:0]                  rd_x,
  input  logic [7:0]                          rd_row,
  input  logic [8:0]                          rd_ring_offset,
  output logic                                rd_resp_valid,
  output logic [7:0][10:0][SAMPLE_BITS-1:0]   rd_block
);

  // Ring of 144 words of three samples per window row
  logic [29:0] ring [256][144];

  always_ff @(posedge clk) begin
    if (wr_valid)
      for (int word = 0; word < 8; word++) ring[wr_row][8 * int'(wr_slot) + word] <= wr_data[word];
  end

  // Read the block and delay it by the store's latency
  logic                              valid_pipe [WINDOW_LATENCY];
  logic [7:0][10:0][SAMPLE_BITS-1:0] block_pipe [WINDOW_LATENCY];

  always_ff @(posedge clk) begin
    logic [7:0][10:0][SAMPLE_BITS-1:0] block;
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 11; c++) begin
        int x, ring_column;
        logic [9:0] value;
        x = int'(rd_x) + c;
        if (x < 0) x = 0;
        if (x > int'(pic_width) - 1) x = int'(pic_width) - 1;
        ring_column = (x + int'(rd_ring_offset)) % 432;
        value = ring[8'(rd_row + 8'(r))][ring_column / 3][10 * (ring_column % 3) +: 10];
        block[r][c] = value[9 -: SAMPLE_BITS];
      end
    valid_pipe[0] <= !rst && rd_valid;
    block_pipe[0] <= rd_valid ? block : 'x;
    for (int stage = 1; stage < WINDOW_LATENCY; stage++) begin
      valid_pipe[stage] <= !rst && valid_pipe[stage-1];
      block_pipe[stage] <= block_pipe[stage-1];
    end
  end

  assign rd_resp_valid = valid_pipe[WINDOW_LATENCY-1];
  assign rd_block      = block_pipe[WINDOW_LATENCY-1];

endmodule
