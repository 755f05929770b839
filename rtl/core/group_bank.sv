// Window bank

// Keep each bank whole so that its registers stay apart from the other
// banks and are placed beside its block RAM.
(* keep_hierarchy *)
module group_bank (
  input  logic        clk,

  input  logic        wr_enable,
  input  logic [10:0] wr_address,
  input  logic [29:0] wr_data,

  input  logic [10:0] rd_address,
  output logic [29:0] rd_data
);

  // Register the write and the read address at the bank
  logic        write_enable;
  logic [10:0] write_address;
  logic [29:0] write_data;
  logic [10:0] read_address;

  always_ff @(posedge clk) begin
    write_enable  <= wr_enable;
    write_address <= wr_address;
    write_data    <= wr_data;
    read_address  <= rd_address;
  end

  // Store the words of both lists, the list in the top address bit
  // Reads and writes of one address in one cycle never meet in use, because
  // a column group is written only into a free ring slot, so the collision
  // logic is left out.
  (* no_rw_check *) logic [29:0] memory [2048];
  logic [29:0] read_word;

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    read_word <= memory[read_address];
  end

  // Register the word beside the block RAM
  always_ff @(posedge clk) rd_data <= read_word;

endmodule
