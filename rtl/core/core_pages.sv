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
  input  logic          trail_valid,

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
  // The free starts of the head's size are registered, and the lowest of
  // them is found as an OR tree rather than a priority chain or a carry
  // chain. Its page is registered too, which keeps the search out of the
  // grant and queue handshakes.
  logic [TARGET_PAGES-1:0] used;
  logic [TARGET_PAGES-1:0] head_starts;

  // pages of a block of 2^size pages at a page
  function automatic logic [TARGET_PAGES-1:0] block_bits(input logic [3:0] page, input logic [2:0] size);
    return TARGET_PAGES'(((32'd1 << (32'd1 << size)) - 1) << page);
  endfunction

  always_ff @(posedge clk) begin
    for (int position = 0; position < TARGET_PAGES; position++) begin
      logic [4:0] free;
      for (int size = 0; size < 5; size++)
        free[size] = position % (1 << size) == 0 && position + (1 << size) <= TARGET_PAGES
                     && (used & block_bits(4'(position), 3'(size))) == '0;
      head_starts[position] <= head.size_log2 <= 3'd4 && free[head.size_log2 <= 3'd4 ? head.size_log2 : 3'd0];
    end
  end

  logic [TARGET_PAGES-1:0] lowest;
  logic                    found;
  logic [3:0]              found_page;
  logic [TARGET_PAGES-1:0] found_bits;

  always_comb begin
    for (int position = 0; position < TARGET_PAGES; position++)
      lowest[position] = head_starts[position] && (head_starts & TARGET_PAGES'((32'd1 << position) - 1)) == '0;
    found = head_starts != '0;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      logic [TARGET_PAGES-1:0] with_bit;
      for (int position = 0; position < TARGET_PAGES; position++)
        with_bit[position] = lowest[position] && ((position >> bit_index) & 1) == 1;
      found_page[bit_index] = |with_bit;
    end
    for (int position = 0; position < TARGET_PAGES; position++) begin
      logic [4:0] in_block;
      for (int size = 0; size < 5; size++) in_block[size] = lowest[position & ~((1 << size) - 1)];
      found_bits[position] = in_block[head.size_log2 <= 3'd4 ? head.size_log2 : 3'd0];
    end
  end

  // A registered answer holds while the head and the used pages stay put.
  // Releases only free pages, so they leave a found block free, but a take
  // or a new head needs fresh starts and a fresh answer.
  logic       fresh_starts;
  logic       searched;
  logic                    found_held;
  logic [3:0]              found_page_held;
  logic [TARGET_PAGES-1:0] taken_bits;

  // Hand a whole buffer over behind its last read
  // Once the pass that holds the whole buffer has issued its last-reading
  // step, the buffer goes to the next whole-buffer request, whose build
  // trails that read tile by tile. The pass's own release then frees
  // nothing and is dropped.
  logic trailing;
  logic handed;

  wire trail_take    = trailing && head.size_log2 == 3'd4;
  wire trail_taken   = head_take && !found_held;
  wire whole_release = release_valid && release_size_log2 == 3'd4;
  wire drop_release  = whole_release && (handed || trail_taken);

  assign head_take = head_valid && searched && (found_held || trail_take) && (!grant_valid || grant_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      trailing <= 1'b0;
      handed   <= 1'b0;
    end else begin
      if (trail_valid) trailing <= 1'b1;
      else if (trail_taken || whole_release) trailing <= 1'b0;
      if (whole_release) handed <= 1'b0;
      else if (trail_taken) handed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_starts <= 1'b0;
      searched     <= 1'b0;
    end else begin
      fresh_starts <= !head_take && !queued_pop && !request_direct;
      searched     <= head_valid && fresh_starts && !head_take && !queued_pop && !request_direct;
    end
    found_held      <= found;
    found_page_held <= found_page;
    taken_bits      <= found_bits;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && head_take && found_held)
      assert (head.size_log2 <= 3'd4 && (used & taken_bits) == '0
              && taken_bits == block_bits(found_page_held, head.size_log2))
      else $error("core_pages: held block is not free at the head's size");
    if (!rst && trail_taken)
      assert (used == '1) else $error("core_pages: whole buffer handed over while pages are free");
    if (!rst && trail_valid)
      assert (!trailing && !handed && used == '1) else $error("core_pages: last read marked on a buffer not held whole");
  end
`endif

  // release and grant pages
  logic [TARGET_PAGES-1:0] release_block;
  logic [TARGET_PAGES-1:0] release_bits;

  always_comb begin
    case (release_size_log2)
      3'd0:    release_block = TARGET_PAGES'(16'h0001);
      3'd1:    release_block = TARGET_PAGES'(16'h0003);
      3'd2:    release_block = TARGET_PAGES'(16'h000F);
      3'd3:    release_block = TARGET_PAGES'(16'h00FF);
      default: release_block = '1;
    endcase
    release_bits = release_valid && !drop_release ? release_block << release_page : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used        <= '0;
      grant_valid <= 1'b0;
    end else begin
      used <= (used & ~release_bits) | (head_take && found_held ? taken_bits : '0);
      if (head_take) grant_valid <= 1'b1;
      else if (grant_ready) grant_valid <= 1'b0;
    end
    if (head_take) begin
      grant_context <= head.context_id;
      grant_page    <= found_held ? found_page_held : 4'd0;
    end
  end

endmodule
