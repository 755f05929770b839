// Synchronous first-word-through FIFO

module core_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [$clog2(DEPTH):0] count
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;

  assign out_data  = storage[read_pointer];

  // write the entry
  always_ff @(posedge clk) begin
    if (in_valid && in_ready) storage[write_pointer] <= in_data;
  end

  // move the pointers
  // keep the fill level and both flags in registers, they feed arbiters
  logic                  push;
  logic                  pop;
  logic [ADDRESS_BITS:0] count_next;

  assign push       = in_valid && in_ready;
  assign pop        = out_valid && out_ready;
  // Form both neighbours of the count from the register and let push and
  // pop only select, because the pop arrives late from the arbiters.
  always_comb begin
    if (push && !pop)      count_next = count + 1'b1;
    else if (pop && !push) count_next = count - 1'b1;
    else                   count_next = count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      in_ready      <= 1'b1;
      out_valid     <= 1'b0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop) read_pointer <= read_pointer + 1'b1;
      count     <= count_next;
      in_ready  <= pop || count < (ADDRESS_BITS + 1)'(DEPTH - 1) || (count == (ADDRESS_BITS + 1)'(DEPTH - 1) && !push);
      out_valid <= push || count > (ADDRESS_BITS + 1)'(1) || (count == (ADDRESS_BITS + 1)'(1) && !pop);
    end
  end

endmodule
