// Target buffer

module target_buffer (
  input  logic              clk,
  input  logic              rst,

  input  logic              wr_valid,
  input  logic              wr_list,
  input  logic [8:0]        wr_tile,
  input  logic [31:0][17:0] wr_data,

  input  logic              rd_valid,
  input  logic              rd_list,
  input  logic [8:0]        rd_tile,
  input  logic              rd_tall,
  input  logic              rd_half,

  output logic [15:0][17:0] rd_data
);

  // Register the write across the group boundary
  logic              write_valid;
  logic [9:0]        write_address;
  logic [31:0][17:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) write_valid <= 1'b0;
    else     write_valid <= wr_valid;
    write_address <= {wr_list, wr_tile};
    write_data    <= wr_data;
  end

  // Store two samples per word in sixteen memories
  // Each memory holds both lists, the list in the top address bit.
  logic [15:0][35:0] read_word;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    (* no_rw_check *) logic [35:0] memory [1024];

    always_ff @(posedge clk) begin
      if (write_valid) memory[write_address] <= {write_data[2*bank + 1], write_data[2*bank]};
    end

    always_ff @(posedge clk) begin
      if (rd_valid) read_word[bank] <= memory[{rd_list, rd_tile}];
    end
  end

`ifndef SYNTHESIS
  // Check that a build and a search never meet on one page
  always_ff @(posedge clk)
    if (!rst) assert (!(write_valid && rd_valid && write_address[9:5] == {rd_list, rd_tile[8:5]}))
      else $error("target_buffer: page %0d of list %0d read and written in one cycle", rd_tile[8:5], rd_list);
`endif

  // Register the tile and reorder a tall tile
  // A tall tile is filtered transposed, so lane 8i + j takes sample 4j + i.
  // Half h of the tile holds filter rows 2h and 2h + 1.
  logic              tall1, tall2, half1, half2;
  logic [31:0][17:0] tile_data;

  always_ff @(posedge clk) begin
    tall1 <= rd_tall;
    tall2 <= tall1;
    half1 <= rd_half;
    half2 <= half1;
    for (int bank = 0; bank < 16; bank++) begin
      logic [35:0] word;
      word = read_word[bank];
      tile_data[2*bank]     <= word[17:0];
      tile_data[2*bank + 1] <= word[35:18];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 8; j++)
        if (tall2) rd_data[8*i + j] <= half2 ? tile_data[4*j + i + 2] : tile_data[4*j + i];
        else       rd_data[8*i + j] <= half2 ? tile_data[8*i + j + 16] : tile_data[8*i + j];
  end

endmodule
