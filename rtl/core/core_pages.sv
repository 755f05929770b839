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

  // Find the lowest aligned free block
  // The search runs for every block size side by side, each as the lowest
  // set bit of its free starts, and the head's size picks one, which avoids
  // a priority chain across the pages. The free starts and the answer are
  // registered, which keeps the search out of the grant and queue
  // handshakes.
  logic [TARGET_PAGES-1:0] used;
  logic [TARGET_PAGES-1:0] free_starts [5];

  always_ff @(posedge clk) begin
    for (int size = 0; size < 5; size++)
      for (int position = 0; position < TARGET_PAGES; position++) begin
        logic [TARGET_PAGES-1:0] block;
        block = TARGET_PAGES'(((32'd1 << (1 << size)) - 1) << position);
        free_starts[size][position] <= position % (1 << size) == 0 && position + (1 << size) <= TARGET_PAGES
                                       && (used & block) == '0;
      end
  end

  logic                    found;
  logic [3:0]              found_page;
  logic [TARGET_PAGES-1:0] found_bits;
  logic [4:0]              size_found;
  logic [3:0]              size_page [5];
  logic [TARGET_PAGES-1:0] size_bits [5];

  always_comb begin
    for (int size = 0; size < 5; size++) begin
      logic [TARGET_PAGES-1:0] starts, lowest, bits;
      logic [3:0]              page;
      starts = free_starts[size];
      lowest = starts & (~starts + 1'b1);
      size_found[size] = starts != '0;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        logic [TARGET_PAGES-1:0] with_bit;
        for (int position = 0; position < TARGET_PAGES; position++)
          with_bit[position] = lowest[position] && ((position >> bit_index) & 1) == 1;
        page[bit_index] = |with_bit;
      end
      for (int position = 0; position < TARGET_PAGES; position++)
        bits[position] = lowest[position & ~((1 << size) - 1)];
      size_page[size] = page;
      size_bits[size] = bits;
    end
    found      = head.size_log2 <= 3'd4 && size_found[head.size_log2];
    found_page = size_page[head.size_log2 <= 3'd4 ? head.size_log2 : 3'd0];
    found_bits = size_bits[head.size_log2 <= 3'd4 ? head.size_log2 : 3'd0];
  end

  // A registered answer holds while the head and the used pages stay put.
  // Releases only free pages, so they leave a found block free, but a take
  // needs fresh free starts and a fresh answer, and a new head a fresh
  // answer.
  logic                    fresh_starts;
  logic                    searched;
  logic                    found_held;
  logic [3:0]              found_page_held;
  logic [TARGET_PAGES-1:0] found_bits_held;

  assign head_take = head_valid && searched && found_held && (!grant_valid || grant_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_starts <= 1'b0;
      searched     <= 1'b0;
    end else begin
      fresh_starts <= !head_take;
      searched     <= head_valid && fresh_starts && !head_take && !queued_pop && !request_direct;
    end
    found_held      <= found;
    found_page_held <= found_page;
    found_bits_held <= found_bits;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && head_take)
      assert ((used & found_bits_held) == '0 && $countones(found_bits_held) == 1 << head.size_log2)
      else $error("core_pages: held block is not free at the head's size");
  end
`endif

  // release and grant pages
  logic [TARGET_PAGES-1:0] release_bits;

  assign release_bits = release_valid
      ? TARGET_PAGES'(((32'd1 << (32'd1 << release_size_log2)) - 1) << release_page) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      used        <= '0;
      grant_valid <= 1'b0;
    end else begin
      used <= (used & ~release_bits) | (head_take ? found_bits_held : '0);
      if (head_take) grant_valid <= 1'b1;
      else if (grant_ready) grant_valid <= 1'b0;
    end
    if (head_take) begin
      grant_context <= head.context_id;
      grant_page    <= found_page_held;
    end
  end

endmodule
