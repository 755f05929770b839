// Asynchronous FIFO with Gray pointers

module async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4,
  parameter int STAGES     = 2,
  parameter int GROUP_BITS = WIDTH
) (
  // write side
  input  logic                  write_clk,
  input  logic                  write_rst,
  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [WIDTH-1:0]      write_data,
  output logic [DEPTH_LOG2:0]   write_level,

  // read side, first word shown ahead
  input  logic                  read_clk,
  input  logic                  read_rst,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [WIDTH-1:0]      read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [DEPTH_LOG2:0] write_binary;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] read_gray_synced;
  logic [DEPTH_LOG2:0] read_binary_synced;

  logic [DEPTH_LOG2:0] read_binary;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] write_gray_synced;
  logic                read_full;

  // write pointer
  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_valid && write_ready) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid && write_ready)
      memory[write_binary[DEPTH_LOG2-1:0]] <= write_data;
  end

  // level seen by the writer
  sync_bit #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(STAGES)) read_pointer_sync (
    .clk(write_clk), .rst(write_rst), .in(read_gray), .out(read_gray_synced)
  );

  // convert the reader's pointer
  logic [DEPTH_LOG2:0] read_binary_next;

  async_fifo_binary #(.WIDTH(DEPTH_LOG2 + 1)) read_pointer_binary (
    .gray(read_gray_synced), .binary(read_binary_next)
  );

  always_ff @(posedge write_clk) begin
    if (write_rst) read_binary_synced <= '0;
    else           read_binary_synced <= read_binary_next;
  end

  // The level lags the reader, so it never shows fewer entries than are held.
  assign write_level = write_binary - read_binary_synced;
  assign write_ready = !write_level[DEPTH_LOG2] && !write_rst;

  // read pointer
  sync_bit #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(STAGES)) write_pointer_sync (
    .clk(read_clk), .rst(read_rst), .in(write_gray), .out(write_gray_synced)
  );

  // A wide queue in LUT RAM may set GROUP_BITS below WIDTH. The fetch is
  // then formed in modules of its own, once for the pointers and once for
  // each group of output bits, so that its Gray compare stays two LUTs deep
  // and no copy drives more than GROUP_BITS enables. A queue in block RAM
  // keeps the single fetch, so that the block RAM takes the output register.
  localparam int GROUPS = (WIDTH + GROUP_BITS - 1) / GROUP_BITS;

  logic fetch;

  if (GROUPS == 1) begin : whole_word
    assign fetch = (read_gray != write_gray_synced) && (!read_full || read_ready);

    // output register
    always_ff @(posedge read_clk) begin
      if (fetch) read_data <= memory[read_binary[DEPTH_LOG2-1:0]];
    end
  end else begin : word_groups
    logic [GROUPS-1:0] fetch_data;
    logic [WIDTH-1:0]  read_word;

    async_fifo_fetch #(.WIDTH(DEPTH_LOG2 + 1)) pointer_fetch (
      .read_gray(read_gray), .write_gray_synced(write_gray_synced),
      .read_full(read_full), .read_ready(read_ready), .fetch(fetch)
    );

    for (genvar group = 0; group < GROUPS; group++) begin : copies
      async_fifo_fetch #(.WIDTH(DEPTH_LOG2 + 1)) data_fetch (
        .read_gray(read_gray), .write_gray_synced(write_gray_synced),
        .read_full(read_full), .read_ready(read_ready), .fetch(fetch_data[group])
      );
    end

    // output register, each group under its own fetch
    assign read_word = memory[read_binary[DEPTH_LOG2-1:0]];

    always_ff @(posedge read_clk) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++)
        if (fetch_data[bit_index / GROUP_BITS]) read_data[bit_index] <= read_word[bit_index];
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (fetch) begin
      read_binary <= read_binary + 1'b1;
      read_gray   <= (read_binary + 1'b1) ^ ((read_binary + 1'b1) >> 1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst)        read_full <= 1'b0;
    else if (fetch)      read_full <= 1'b1;
    else if (read_ready) read_full <= 1'b0;
  end

  // The reset arrives without waiting for the clock, so hide the output at once.
  assign read_valid = read_full && !read_rst;
endmodule

// Gray to binary conversion
// Synthesis maps this alone, so that each bit is a parity tree of the bits
// above it. Inside the FIFO it chains the bits through each other.
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module async_fifo_binary #(
  parameter int WIDTH = 5
) (
  /* verilator lint_on DECLFILENAME */
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  always_comb
    for (int i = 0; i < WIDTH; i++)
      binary[i] = ^(gray >> i);

endmodule

// Read fetch of the FIFO
// Synthesis maps this alone, so that the Gray compare and the fetch keep
// their depth whatever logic surrounds the FIFO.
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module async_fifo_fetch #(
  parameter int WIDTH = 5
) (
  /* verilator lint_on DECLFILENAME */
  input  logic [WIDTH-1:0] read_gray,
  input  logic [WIDTH-1:0] write_gray_synced,
  input  logic             read_full,
  input  logic             read_ready,
  output logic             fetch
);

  assign fetch = (read_gray != write_gray_synced) && (!read_full || read_ready);

endmodule
