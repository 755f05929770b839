// Target buffer

module target_buffer #(
  parameter int SAMPLE_BITS = 10,
  localparam int TB = SAMPLE_BITS + 8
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

  // The core registers the write on both sides of the link between groups,
  // so it goes to the memories as it arrives.
  wire write_valid = wr_valid && !rst;

  // Store two samples per word in sixteen memories
  // A target of 8-bit samples fits 16 bits, so only its low bits are kept.
  logic [15:0][2*TB-1:0] read_word;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    (* no_rw_check *) logic [2*TB-1:0] memory [512];

    always_ff @(posedge clk) begin
      if (write_valid) memory[wr_tile] <= {wr_data[2*bank + 1][TB-1:0], wr_data[2*bank][TB-1:0]};
    end

    always_ff @(posedge clk) begin
      if (rd_valid) read_word[bank] <= memory[rd_tile];
    end
  end

`ifndef SYNTHESIS
  // Check that a build and a search never meet on one tile
  always_ff @(posedge clk)
    if (!rst) assert (!(write_valid && rd_valid && wr_tile == rd_tile))
      else $error("target_buffer: tile %0d read and written in one cycle", rd_tile);
`endif

  // Register the tile on its way to the sections
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 16; bank++) begin
      rd_data[2*bank]     <= read_word[bank][TB-1:0];
      rd_data[2*bank + 1] <= read_word[bank][2*TB-1:TB];
    end
  end

endmodule
