// Result replay buffer

module link_tx_replay (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [71:0] write_data,

  input  logic [8:0]  read_address,
  output logic [71:0] read_data
);

  // two block RAMs of 512 by 36, side by side
  (* no_rw_check *) logic [71:0] memory [512];

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    read_data <= memory[read_address];
  end

endmodule
