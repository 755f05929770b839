// Target buffer

(* keep_hierarchy *)
module target_buffer #(
  parameter int SAMPLE_BITS = 10,
  localparam int TB = SAMPLE_BITS + 7
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        wr_valid,
  input  logic [8:0]                  wr_tile,
  input  logic [31:0][17:0]           wr_data,

  input  logic                        rd_valid,
  input  logic [8:0]                  rd_tile,
  output logic signed [31:0][TB-1:0]  rd_data
);

  // Store two samples per word in sixteen block RAMs
  // A target fits TB bits, so only the low bits of the 18-bit word are kept.
  // Each bank registers its read address and its output, so the tile leaves
  // the block RAMs registered. The core registers the write on both sides of
  // the link between groups, so it goes to the memories as it arrives.
  logic [15:0][35:0] read_word;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    group_bank target_bank (
      .clk,
      .wr_enable(wr_valid && !rst), .wr_address(wr_tile),
      .wr_data(36'({wr_data[2*bank + 1][TB-1:0], wr_data[2*bank][TB-1:0]})),
      .rd_address(rd_tile), .rd_data(read_word[bank])
    );
  end

`ifndef SYNTHESIS
  // Check that a build and a search never meet on one tile
  always_ff @(posedge clk)
    if (!rst) assert (!(wr_valid && rd_valid && wr_tile == rd_tile))
      else $error("target_buffer: tile %0d read and written in one cycle", rd_tile);
`endif

  // Unpack the samples
  for (genvar bank = 0; bank < 16; bank++) begin : g_unpack
    assign rd_data[2*bank]     = read_word[bank][TB-1:0];
    assign rd_data[2*bank + 1] = read_word[bank][2*TB-1:TB];
  end

endmodule
