// Target page allocator of one group

module core_pages
  import bcw_pkg::*;
  import core_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          request_valid,
  input  page_request_t request,

  input  logic          release_valid,
  input  logic [3:0]    release_page,
  input  logic [2:0]    release_size_log2,

  output logic          grant_valid,
  input  logic          grant_ready,
  output logic [4:0]    grant_context,
  output logic [3:0]    grant_page
);

  // Requests are served strictly in order so that a large CU waiting for a
  // whole buffer is never overtaken for good by small ones.
  logic          request_direct;
  logic          queued_valid;
  logic          queued_pop;
  page_request_t queued;
  logic          head_valid;
  page_request_t head;
  logic          head_take;

  logic       request_space;
  /* verilator lint_off UNUSEDSIGNAL */
  // One request per context at most, so the fill level is never needed.
  logic [5:0] request_count;
  /* verilator lint_on UNUSEDSIGNAL */

  core_fifo #(.WIDTH($bits(page_request_t)), .DEPTH(32)) requests (
    .clk, .rst,
    .in_valid(request_valid && !request_direct), .in_ready(request_space), .in_data(request),
    .out_valid(queued_valid), .out_ready(queued_pop), .out_data(queued),
    .count(request_count)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) assert (!request_valid || request_space) else $error("core_pages: request queue overflow");
  end
`endif

  // hold the oldest request in a register for timing, straight in when idle
  assign request_direct = request_valid && !queued_valid && !head_valid;
  assign queued_pop     = queued_valid && (!head_valid || head_take);

  always_ff @(posedge clk) begin
    if (rst) head_valid <= 1'b0;
    else if (queued_pop || request_direct) head_valid <= 1'b1;
    else if (head_take) head_valid <= 1'b0;
    if (queued_pop) head <= queued;
    else if (request_direct) head <= request;
  end

  // find the lowest aligned free block
  logic [TARGET_PAGES-1:0] used;
  logic                    found;
  logic [3:0]              found_page;
  logic [TARGET_PAGES-1:0] found_bits;

  always_comb begin
    logic [TARGET_PAGES-1:0] block_bits;
    found      = 1'b0;
    found_page = '0;
    found_bits = '0;
    block_bits = TARGET_PAGES'((32'd1 << (32'd1 << head.size_log2)) - 1);
    for (int position = TARGET_PAGES - 1; position >= 0; position--) begin
      logic [TARGET_PAGES-1:0] bits;
      bits = block_bits << position;
      if (position % (1 << head.size_log2) == 0 && position + (1 << head.size_log2) <= TARGET_PAGES
          && (used & bits) == '0) begin
        found      = 1'b1;
        found_page = 4'(position);
        found_bits = bits;
      end
    end
  end

  assign head_take = head_valid && found && (!grant_valid || grant_ready);

  // release and grant pages
  logic [TARGET_PAGES-1:0] release_bits;

  assign release_bits = release_valid
      ? TARGET_PAGES'(((32'd1 << (32'd1 << release_size_log2)) - 1) << release_page) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      used        <= '0;
      grant_valid <= 1'b0;
    end else begin
      used <= (used & ~release_bits) | (head_take ? found_bits : '0);
      if (head_take) grant_valid <= 1'b1;
      else if (grant_ready) grant_valid <= 1'b0;
    end
    if (head_take) begin
      grant_context <= head.context_id;
      grant_page    <= found_page;
    end
  end

endmodule
