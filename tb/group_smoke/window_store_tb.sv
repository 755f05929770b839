// Window store smoke bench

module window_store_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  logic [15:0]           pic_width = 16'd1920;
  logic                  wr_valid = 1'b0;
  logic [7:0]            wr_row = '0;
  logic [4:0]            wr_slot = '0;
  logic [7:0][29:0]      wr_data = '0;
  logic                  rd_valid = 1'b0;
  logic signed [12:0]    rd_x = '0;
  logic [7:0]            rd_row = '0;
  logic [8:0]            rd_ring_offset = '0;
  logic                  rd_resp_valid;
  logic [7:0][10:0][9:0] rd_block;

  logic [15:0] wr_width;

  assign wr_width = pic_width;

  window_store dut (.*);

  localparam int ROWS = bcw_pkg::WINDOW_ROWS;
  localparam int BLOCK_ROWS = 8;
  localparam int LATENCY = group_pkg::WINDOW_LATENCY;

  // Count the clock edges
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Reference ring contents
  logic [9:0] ring [ROWS][432];

  typedef struct {
    int x;
    int row;
    int offset;
    int width;
    longint due;
  } request_t;

  request_t pending [$];
  int passed = 0, failed = 0;

  function automatic int clamp_column(int x, int width);
    if (x < 0) return 0;
    if (x > width - 1) return width - 1;
    return x;
  endfunction

  // Check every returned block
  always @(posedge clk) begin
    if (!rst && rd_resp_valid) begin
      request_t request;
      int errors;
      request = pending.pop_front();
      errors = 0;
      if (cycle != request.due) begin
        $display("FAIL: x %0d row %0d block in cycle %0d, expected in cycle %0d",
                 request.x, request.row, cycle, request.due);
        errors++;
      end
      for (int r = 0; r < BLOCK_ROWS; r++)
        for (int k = 0; k < 11; k++) begin
          int column, ring_column;
          column = clamp_column(request.x + k, request.width);
          ring_column = (column + request.offset) % 432;
          if (rd_block[r][k] !== ring[request.row + r][ring_column]) begin
            if (errors < 4)
              $display("FAIL: x %0d row %0d offset %0d width %0d sample [%0d][%0d] %0d, expected %0d",
                       request.x, request.row, request.offset, request.width, r, k,
                       rd_block[r][k], ring[request.row + r][ring_column]);
            errors++;
          end
        end
      if (errors == 0) passed++;
      else failed++;
    end
  end

  // Fill the ring with random samples, one group row per cycle. The store
  // keeps each group's right edge sample as it is written, so the ring is
  // filled again after every change of the picture width.
  task automatic fill();
    for (int row = 0; row < ROWS; row++)
      for (int slot = 0; slot < 18; slot++) begin
        logic [7:0][29:0] data;
        for (int s = 0; s < 24; s++) begin
          data[s / 3][10*(s % 3) +: 10] = 10'($urandom);
          ring[row][24*slot + s] = data[s / 3][10*(s % 3) +: 10];
        end
        @(negedge clk);
        wr_valid = 1'b1;
        wr_row   = 8'(row);
        wr_slot  = 5'(slot);
        wr_data  = data;
      end
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  task automatic read(int x, int row, int offset);
    request_t request;
    @(negedge clk);
    rd_valid = 1'b1;
    rd_x = 13'(x);
    rd_row = 8'(row);
    rd_ring_offset = 9'(offset);
    request.x = x;
    request.row = row;
    request.offset = offset;
    request.width = int'(pic_width);
    request.due = cycle + LATENCY;
    pending.push_back(request);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    $display("window_store_tb: %0d window rows", ROWS);

    // Read at random places, edges and offsets
    for (int pass = 0; pass < 4; pass++) begin
      int width;
      width = (pass == 0) ? 1920 : (pass == 1) ? 416 : (pass == 2) ? 128 : 1000 + $urandom_range(0, 900);
      @(negedge clk);
      rd_valid = 1'b0;
      pic_width = 16'(width);
      repeat (4) @(negedge clk);
      $display("window_store_tb: filling the window for width %0d", width);
      fill();
      for (int n = 0; n < 3000; n++) begin
        int offset, x, row, live;
        offset = 24 * $urandom_range(0, 17);
        case (n % 7)
          0: row = ROWS - BLOCK_ROWS;
          1: row = 0;
          default: row = $urandom_range(0, ROWS - BLOCK_ROWS);
        endcase
        case (n % 5)
          0: x = $urandom_range(0, 30) - 20;
          1: x = width - 20 + $urandom_range(0, 30);
          2: x = -4096 + $urandom_range(0, 40);
          3: x = 4095 - $urandom_range(0, 40);
          default: x = $urandom_range(0, width + 20) - 10;
        endcase
        read(x, row, offset);
        if ($urandom_range(0, 7) == 0) begin
          @(negedge clk);
          rd_valid = 1'b0;
        end
      end
      @(negedge clk);
      rd_valid = 1'b0;
      repeat (20) @(negedge clk);
      $display("window_store_tb: width %0d done, %0d passed, %0d failed", width, passed, failed);
    end

    if (pending.size() != 0) begin
      $display("FAIL: %0d blocks missing", pending.size());
      failed += pending.size();
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "window_store_tb: %0d checks failed", failed);
    $finish;
  end

endmodule
