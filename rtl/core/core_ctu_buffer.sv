// CTU sample buffers

module core_ctu_buffer #(
  parameter int PORTS       = 3,
  // Only the high SAMPLE_BITS of each 10-bit sample are kept, the bits that
  // the search reads; the others come back as zeros.
  parameter int SAMPLE_BITS = 10
) (
  input  logic                  clk,
  input  logic                  rst,

  // sample writes, eight samples of one row
  input  logic                  write_valid,
  input  logic                  write_buffer,
  input  logic [6:0]            write_y,
  input  logic [3:0]            write_x8,
  input  logic [7:0][9:0]       write_data,

  // tile reads
  input  logic [PORTS-1:0]      req_valid,
  output logic [PORTS-1:0]      req_ready,
  input  logic [PORTS-1:0]      req_buffer,
  input  logic [PORTS-1:0][6:0] req_x,
  input  logic [PORTS-1:0][6:0] req_y,
  input  logic [PORTS-1:0]      req_tall,
  output logic [PORTS-1:0]      resp_valid,
  output logic [31:0][9:0]      resp_data
);

  // Samples are kept as rows of 4x4 blocks. Memory (parity, r) holds row r of
  // every block whose (column + row) is even or odd, so the two blocks of an
  // 8x4 or a 4x8 tile are always in different memories.

  // grant one requester, round robin
  logic [PORTS-1:0]         later;
  logic [$clog2(PORTS)-1:0] grant;
  logic                     grant_valid;

  always_comb begin
    logic [PORTS-1:0] pool;
    pool        = (req_valid & later) != '0 ? req_valid & later : req_valid;
    grant       = '0;
    for (int k = PORTS - 1; k >= 0; k--)
      if (pool[k]) grant = ($clog2(PORTS))'(k);
    grant_valid = req_valid != '0;
  end

  always_comb begin
    req_ready = '0;
    if (grant_valid) req_ready[grant] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) later <= '1;
    else if (grant_valid)
      for (int k = 0; k < PORTS; k++) later[k] <= ($clog2(PORTS))'(k) > grant;
  end

  // address the two blocks of each request
  // Each request's two block addresses are formed beside the arbiter and
  // sorted by memory parity, so that only the grant select stands between
  // the requester and the registered address.
  logic [PORTS-1:0]           port_parity;
  logic [PORTS-1:0][1:0][9:0] port_address;

  for (genvar k = 0; k < PORTS; k++) begin : g_port
    logic [4:0] block_x;
    logic [4:0] block_y;
    logic [3:0] second_pair;
    logic [4:0] second_y;
    logic [9:0] first_address;
    logic [9:0] second_address;

    always_comb begin
      block_x        = req_x[k][6:2];
      block_y        = req_y[k][6:2];
      second_pair    = req_tall[k] ? block_x[4:1] : 4'((block_x + 5'd1) >> 1);
      second_y       = req_tall[k] ? block_y + 5'd1 : block_y;
      first_address  = {req_buffer[k], block_y, block_x[4:1]};
      second_address = {req_buffer[k], second_y, second_pair};
    end

    assign port_parity[k]  = block_x[0] ^ block_y[0];
    assign port_address[k] = port_parity[k] ? {first_address, second_address} : {second_address, first_address};
  end

  // Register the granted request, because the arbiter and the address
  // select do not fit one cycle ahead of the block RAM address. This adds a
  // cycle to every read, which the requesters absorb by counting responses.
  logic                     read_valid;
  logic [$clog2(PORTS)-1:0] read_port;
  logic                     read_tall;
  logic                     read_parity;
  logic [1:0][9:0]          parity_address;

  always_ff @(posedge clk) begin
    if (rst) read_valid <= 1'b0;
    else     read_valid <= grant_valid;
    read_port      <= grant;
    read_tall      <= req_tall[grant];
    read_parity    <= port_parity[grant];
    parity_address <= port_address[grant];
  end

  // address the write
  logic       write_parity;
  logic [9:0] write_address;

  assign write_parity  = write_y[2];
  assign write_address = {write_buffer, write_y[6:2], write_x8};

  // store rows of blocks
  logic [1:0][3:0][39:0] read_data;

  // Copy each memory's address out, because Icarus takes a variable index
  // only in the last packed dimension.
  logic [9:0] even_address;
  logic [9:0] odd_address;

  assign even_address = parity_address[0];
  assign odd_address  = parity_address[1];

  // At 8-bit samples a row of four samples takes 32 bits, two block RAMs
  // of 1,024 words where 40 bits take three.
  localparam int SB = SAMPLE_BITS;

  // Let synthesis return any value for a read of a word being written,
  // which saves the write delay and bypass that would keep the old value.
  // A buffer is written only while its CTU record is newly opened and no
  // job refers to it, and every read belongs to a build of a job that holds
  // its buffer, so no read that is used meets a write.
  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    for (genvar row = 0; row < 4; row++) begin : g_row
      (* no_rw_check *) logic [4*SB-1:0] memory [1024];
      logic            write_enable;
      logic [39:0]     write_row;
      logic [4*SB-1:0] write_word;
      logic [9:0]      read_address;
      logic [4*SB-1:0] stored;

      always_comb begin
        write_enable = write_valid && write_y[1:0] == 2'(row);
        write_row    = (write_parity == 1'(parity)) ? write_data[3:0] : write_data[7:4];
        for (int s = 0; s < 4; s++) write_word[s*SB +: SB] = write_row[s*10 + 9 -: SB];
        read_address = parity ? odd_address : even_address;
      end

      always_ff @(posedge clk) begin
        if (write_enable) memory[write_address] <= write_word;
        stored <= memory[read_address];
      end

`ifndef SYNTHESIS
      // Check the rule that lets synthesis drop the read-write bypass
      always_ff @(posedge clk)
        if (!rst && read_valid && write_enable && read_address == write_address)
          $error("core_ctu_buffer: read of word %0d while it is written", write_address);
`endif

      for (genvar s = 0; s < 4; s++) begin : g_sample
        assign read_data[parity][row][s*10 +: 10] = 10'(stored[s*SB +: SB]) << (10 - SB);
      end
    end
  end

  // Register the memory outputs before the tile mux, because the block RAM
  // clock-to-output delay leaves too little of the cycle.
  logic [1:0][3:0][39:0]         read_register;
  logic [1:0]                    stage_valid;
  logic [1:0][$clog2(PORTS)-1:0] stage_port;
  logic                          stage_tall;
  logic                          stage_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      resp_valid  <= '0;
    end else begin
      stage_valid <= {stage_valid[0], read_valid};
      resp_valid  <= '0;
      if (stage_valid[1]) resp_valid[stage_port[1]] <= 1'b1;
    end
    stage_port        <= {stage_port[0], read_port};
    stage_tall        <= read_tall;
    stage_parity      <= read_parity;
    read_register     <= read_data;
  end

  // Keep a copy of the tile shape for each block row, because a single
  // register drove all 320 select inputs of the tile mux. Copy r selects
  // the memories of row r and the shape of samples 8r to 8r + 7.
  logic [3:0] row_tall;
  logic [3:0] row_parity;

  for (genvar row = 0; row < 4; row++) begin : g_shape
    register_copy #(.WIDTH(2)) shape (
      .clk, .d({stage_tall, stage_parity}), .q({row_tall[row], row_parity[row]})
    );
  end

  // assemble the tile
  logic [3:0][39:0] first_rows;
  logic [3:0][39:0] second_rows;
  logic [31:0][9:0] tile;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [3:0][39:0] first_memory;
      logic [3:0][39:0] second_memory;
      first_memory   = read_register[row_parity[r]];
      second_memory  = read_register[!row_parity[r]];
      first_rows[r]  = first_memory[r];
      second_rows[r] = second_memory[r];
    end
    for (int k = 0; k < 32; k++) begin
      logic [39:0] row;
      if (row_tall[k / 8]) begin
        row     = (k < 16) ? first_rows[k / 4] : second_rows[(k - 16) / 4];
        tile[k] = row[(k % 4) * 10 +: 10];
      end else begin
        row     = (k % 8 < 4) ? first_rows[k / 8] : second_rows[k / 8];
        tile[k] = (k % 8 < 4) ? row[(k % 8) * 10 +: 10] : row[(k % 8 - 4) * 10 +: 10];
      end
    end
  end

  always_ff @(posedge clk) resp_data <= tile;

endmodule
