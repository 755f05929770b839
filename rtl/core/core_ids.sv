// Pool of free identifiers

module core_ids #(
  parameter int COUNT    = 32,
  parameter bit IN_ORDER = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     take,
  output logic                     available,
  output logic [$clog2(COUNT)-1:0] id,
  input  logic                     give_valid,
  input  logic [$clog2(COUNT)-1:0] give_id
);

  localparam int BITS = $clog2(COUNT);

  // In order, identifiers are handed out round the ring and one still in use
  // holds the ring up, so that ring order is creation order. COUNT must be a
  // power of two.
  if (IN_ORDER) begin : g_ring
    logic [COUNT-1:0] busy;
    logic [BITS-1:0]  pointer;
    logic [BITS-1:0]  pointer_ahead;

    // Register whether the identifier at the pointer is free, from the
    // pointer as it will be, because the 32-way select took most of the
    // cycle ahead of take. An identifier returned in this cycle is seen a
    // cycle later.
    always_ff @(posedge clk) begin
      if (rst) begin
        busy          <= '0;
        pointer       <= '0;
        pointer_ahead <= BITS'(1);
        available     <= 1'b0;
      end else begin
        if (take) begin
          busy[pointer] <= 1'b1;
          pointer       <= pointer_ahead;
          pointer_ahead <= pointer_ahead + 1'b1;
        end
        if (give_valid) busy[give_id] <= 1'b0;
        available <= take ? !busy[pointer_ahead] : !busy[pointer];
      end
    end

    assign id = pointer;

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (!rst) assert (!give_valid || busy[give_id]) else $error("core_ids: identifier returned twice");
      if (!rst && available && busy[pointer]) $error("core_ids: identifier %0d handed out while in use", pointer);
    end
`endif
  end else begin : g_pool

    // Hand out never-used identifiers first, then returned ones in order, so
    // that no reset loop is needed. The output is a register for timing, and
    // it is refilled in the cycle after a take, to keep take off the
    // returned queue.
    logic [BITS:0] fresh;
    logic          returned_valid;
    logic          returned_pop;
    logic [BITS-1:0] returned_id;
    logic          refill;
    logic          returned_space;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [BITS:0] returned_count;
    /* verilator lint_on UNUSEDSIGNAL */

    core_fifo #(.WIDTH(BITS), .DEPTH(COUNT)) returned (
      .clk, .rst,
      .in_valid(give_valid), .in_ready(returned_space), .in_data(give_id),
      .out_valid(returned_valid), .out_ready(returned_pop), .out_data(returned_id),
      .count(returned_count)
    );

    assign refill       = !available;
    assign returned_pop = refill && fresh == (BITS + 1)'(COUNT) && returned_valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        fresh     <= '0;
        available <= 1'b0;
      end else if (take) begin
        available <= 1'b0;
      end else if (refill) begin
        if (fresh != (BITS + 1)'(COUNT)) begin
          id        <= fresh[BITS-1:0];
          fresh     <= fresh + 1'b1;
          available <= 1'b1;
        end else begin
          id        <= returned_id;
          available <= returned_valid;
        end
      end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (!rst) assert (!give_valid || returned_space) else $error("core_ids: more identifiers returned than taken");
    end
`endif
  end

endmodule
