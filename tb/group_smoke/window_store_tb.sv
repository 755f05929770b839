// Window store bench

module window_store_tb;
  import bcw_pkg::*;

  parameter int SAMPLE_BITS = 10;

  localparam int ROWS = WINDOW_ROWS;
  localparam int LATENCY = group_pkg::WINDOW_LATENCY;
  localparam int COLUMNS = 432;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  logic [15:0]                           pic_width = 16'd1920;
  logic                                  wr_valid = 1'b0;
  logic [7:0]                            wr_row = '0;
  logic [4:0]                            wr_slot = '0;
  logic [7:0][29:0]                      wr_data = '0;
  logic                                  rd_valid = 1'b0;
  logic signed [12:0]                    rd_x = '0;
  logic [7:0]                            rd_row = '0;
  logic [8:0]                            rd_ring_offset = '0;
  logic                                  rd_resp_valid;
  logic [7:0][10:0][SAMPLE_BITS-1:0]     rd_block;

  logic [15:0] wr_width;

  assign wr_width = pic_width;

  window_store #(.SAMPLE_BITS(SAMPLE_BITS)) dut (.*);

  // Count the clock edges
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Reference ring, written at the same edge as the store
  logic [9:0] ring [ROWS][COLUMNS];

  typedef struct {
    int x;
    int row;
    int offset;
    int width;
    longint due;
    logic [SAMPLE_BITS-1:0] expected [8][11];
  } request_t;

  request_t pending [$];
  int passed = 0, failed = 0;
  int blocks = 0, edge_blocks = 0, wrapped_blocks = 0, concurrent_blocks = 0;
  bit writing = 1'b0;

  function automatic int clamp_column(int x, int width);
    if (x < 0) return 0;
    if (x > width - 1) return width - 1;
    return x;
  endfunction

  function automatic int ring_column(int x, int offset, int width);
    return (clamp_column(x, width) + offset) % COLUMNS;
  endfunction

  // Check every returned block and its cycle
  always @(posedge clk) begin
    if (!rst && pending.size() > 0 && pending[0].due < cycle) begin
      $display("FAIL: x %0d row %0d offset %0d: no block in cycle %0d", pending[0].x, pending[0].row,
               pending[0].offset, pending[0].due);
      void'(pending.pop_front());
      failed++;
    end
    if (!rst && rd_resp_valid) begin
      if (pending.size() == 0 || pending[0].due != cycle) begin
        $display("FAIL: block in cycle %0d, %s", cycle,
                 pending.size() == 0 ? "none requested" : $sformatf("expected in cycle %0d", pending[0].due));
        failed++;
      end else begin
        request_t request;
        int errors;
        request = pending.pop_front();
        errors = 0;
        for (int r = 0; r < 8; r++)
          for (int c = 0; c < 11; c++)
            if (rd_block[r][c] !== request.expected[r][c]) begin
              if (errors < 3)
                $display("FAIL: x %0d row %0d offset %0d width %0d sample [%0d][%0d] %0d, expected %0d",
                         request.x, request.row, request.offset, request.width, r, c, rd_block[r][c],
                         request.expected[r][c]);
              errors++;
            end
        if (errors == 0) passed++;
        else failed++;
        blocks++;
      end
    end
  end

  // Write one column group row in the next cycle
  task automatic drive_write(int row, int slot);
    logic [7:0][29:0] data;
    for (int s = 0; s < 24; s++) begin
      data[s / 3][10 * (s % 3) +: 10] = 10'($urandom);
      ring[row][24 * slot + s] = data[s / 3][10 * (s % 3) +: 10];
    end
    wr_valid = 1'b1;
    wr_row = 8'(row);
    wr_slot = 5'(slot);
    wr_data = data;
  endtask

  task automatic write(int row, int slot);
    @(negedge clk);
    drive_write(row, slot);
  endtask

  task automatic fill();
    for (int row = 0; row < ROWS; row++)
      for (int slot = 0; slot < 18; slot++) write(row, slot);
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  // Issue one read in the next cycle
  task automatic drive_read(int x, int row, int offset);
    request_t request;
    rd_valid = 1'b1;
    rd_x = 13'(x);
    rd_row = 8'(row);
    rd_ring_offset = 9'(offset);
    request.x = x;
    request.row = row;
    request.offset = offset;
    request.width = int'(pic_width);
    request.due = cycle + LATENCY;
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 11; c++)
        request.expected[r][c] = ring[row + r][ring_column(x + c, offset, request.width)][9 -: SAMPLE_BITS];
    if (x < 0 || x + 10 > request.width - 1) edge_blocks++;
    if (ring_column(x, offset, request.width) > ring_column(x + 10, offset, request.width)) wrapped_blocks++;
    if (writing) concurrent_blocks++;
    pending.push_back(request);
  endtask

  task automatic read(int x, int row, int offset);
    @(negedge clk);
    drive_read(x, row, offset);
  endtask

  task automatic idle(int cycles);
    @(negedge clk);
    rd_valid = 1'b0;
    repeat (cycles - 1) @(negedge clk);
  endtask

  // Change the width and write the whole window again, because the store
  // keeps each row's right-edge sample from the write.
  bit filled = 1'b0;

  task automatic set_width(int width);
    if (filled && int'(pic_width) == width) return;
    filled = 1'b1;
    idle(LATENCY + 4);
    pic_width = 16'(width);
    repeat (dut.WIDTH_SETTLE - 1) @(negedge clk);
    fill();
  endtask

  // Write the slot that holds the right edge of row 0 in the first cycle
  // that the store's rule allows after a width change, or a cycle sooner,
  // then read that edge.
  task automatic write_after_width_change(int width, bit early);
    int offset;
    idle(LATENCY + 4);
    offset = 0;
    for (int k = 0; k < 18; k++)
      if ((width - 1 + 24 * k) % COLUMNS < 24) offset = 24 * k;
    pic_width = 16'(width);
    repeat (dut.WIDTH_SETTLE - 1 - int'(early)) @(negedge clk);
    fill();
    for (int x = width - 11; x <= width + 2; x++) read(x, 0, offset);
  endtask

  // Ring offsets are multiples of 24, as the link's slot order makes them.
  function automatic int random_offset();
    return 24 * $urandom_range(0, 17);
  endfunction

  function automatic int random_row();
    case ($urandom_range(0, 5))
      0: return 0;
      1: return ROWS - 8;
      default: return $urandom_range(0, ROWS - 8);
    endcase
  endfunction

  // Read at both edges, across the ring end and at random places
  task automatic read_edges(int width);
    set_width(width);
    for (int x = -14; x <= 4; x++) read(x, random_row(), random_offset());
    for (int x = width - 14; x <= width + 4; x++) read(x, random_row(), random_offset());
    for (int k = 0; k < 12; k++) begin
      read(-4096 + k, random_row(), 24 * $urandom_range(0, 17));
      read(4095 - k, random_row(), 24 * $urandom_range(0, 17));
    end
    for (int slot = 0; slot < 18; slot++)
      for (int x = COLUMNS - 24 * slot - 10; x < width - 10; x += COLUMNS)
        if (x >= 0) read(x + $urandom_range(0, 9), random_row(), 24 * slot);
    for (int row = 0; row <= ROWS - 8; row++) read($urandom_range(0, width + 20) - 10, row, random_offset());
  endtask

  task automatic read_random(int width, int count, bit gaps);
    set_width(width);
    for (int n = 0; n < count; n++) begin
      int x;
      case (n % 5)
        0: x = $urandom_range(0, 30) - 20;
        1: x = width - 20 + $urandom_range(0, 30);
        default: x = $urandom_range(0, width + 20) - 10;
      endcase
      read(x, random_row(), random_offset());
      if (gaps && $urandom_range(0, 5) == 0) idle($urandom_range(1, LATENCY + 3));
    end
  endtask

  // Read one half of the ring while the link writes the other half
  bit write_low = 1'b0;
  bit stop_writes = 1'b0;

  task automatic write_stream();
    writing = 1'b1;
    while (!stop_writes) begin
      int slot;
      slot = write_low ? $urandom_range(0, 8) : $urandom_range(9, 17);
      if ($urandom_range(0, 4) == 0) begin
        @(negedge clk);
        wr_valid = 1'b0;
      end else begin
        write($urandom_range(0, ROWS - 1), slot);
      end
    end
    @(negedge clk);
    wr_valid = 1'b0;
    writing = 1'b0;
  endtask

  task automatic read_beside_writes(int width, int count);
    int done;
    set_width(width);
    done = 0;
    while (done < count) begin
      int x, offset, first, last;
      bit clear;
      x = $urandom_range(0, width + 20) - 10;
      offset = random_offset();
      clear = 1'b1;
      for (int c = 0; c < 11; c++) begin
        int slot;
        slot = ring_column(x + c, offset, width) / 24;
        if (write_low ? slot <= 8 : slot > 8) clear = 1'b0;
      end
      if (clear) begin
        read(x, random_row(), offset);
        done++;
      end
    end
  endtask

  // Read a slot in the cycle that it is written and in the cycles after,
  // with no earlier read in flight that could meet the write in a bank.
  int fresh_blocks = 0;

  task automatic read_after_write(int count);
    for (int n = 0; n < count; n++) begin
      int row, slot, offset, x, first_row;
      idle(LATENCY + 4);
      row = $urandom_range(0, ROWS - 1);
      slot = $urandom_range(0, 17);
      offset = random_offset();
      x = (24 * slot - offset + 2 * COLUMNS) % COLUMNS + $urandom_range(0, 13);
      first_row = clamp_column(row - $urandom_range(0, 7), ROWS - 7);
      @(negedge clk);
      drive_write(row, slot);
      drive_read(x, first_row, offset);
      @(negedge clk);
      wr_valid = 1'b0;
      drive_read(x, first_row, offset);
      for (int k = 0; k < 2; k++) read(x, first_row, offset);
      fresh_blocks += 4;
    end
    idle(LATENCY + 4);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    $display("window_store_tb: %0d window rows, %0d-bit samples, latency %0d", ROWS, SAMPLE_BITS, LATENCY);

    // Write a cycle sooner than the rule allows, which the store must report
    if ($test$plusargs("early_write")) begin
      $display("window_store_tb: writing %0d cycles after a width change", dut.WIDTH_SETTLE - 1);
      set_width(1920);
      write_after_width_change(128, 1'b1);
      idle(LATENCY + 4);
      $display("FAIL: the store did not report the early write");
      $fatal(1, "window_store_tb: early write not reported");
    end

    for (int pass = 0; pass < 4; pass++) begin
      int width;
      width = pass == 0 ? 1920 : pass == 1 ? 128 : pass == 2 ? 416 : 1000 + $urandom_range(0, 900);
      read_edges(width);
      $display("window_store_tb: width %0d edges, %0d passed, %0d failed", width, passed, failed);
      read_random(width, 2000, 1'b0);
      $display("window_store_tb: width %0d back to back, %0d passed, %0d failed", width, passed, failed);
      read_random(width, 1000, 1'b1);
      $display("window_store_tb: width %0d with gaps, %0d passed, %0d failed", width, passed, failed);
    end

    for (int half = 0; half < 2; half++) begin
      int width;
      width = half == 0 ? 128 : 1920;
      write_low = half == 1;
      stop_writes = 1'b0;
      set_width(width);
      fork
        write_stream();
        begin
          read_beside_writes(width, 2000);
          idle(LATENCY + 4);
          stop_writes = 1'b1;
        end
      join
      $display("window_store_tb: width %0d reads beside writes, %0d passed, %0d failed", width, passed, failed);
    end

    set_width(416);
    read_after_write(300);
    $display("window_store_tb: reads in and after the cycle of a write, %0d passed, %0d failed", passed, failed);

    set_width(1920);
    write_after_width_change(128, 1'b0);
    write_after_width_change(1705, 1'b0);
    idle(LATENCY + 4);
    $display("window_store_tb: writes %0d cycles after a width change, %0d passed, %0d failed", dut.WIDTH_SETTLE,
             passed, failed);

    idle(LATENCY + 4);
    if (pending.size() != 0) begin
      $display("FAIL: %0d blocks missing", pending.size());
      failed += pending.size();
    end
    $display("window_store_tb: %0d blocks, %0d at an edge, %0d across the ring end, %0d during writes, %0d just written",
             blocks, edge_blocks, wrapped_blocks, concurrent_blocks, fresh_blocks);
    if (blocks == 0 || edge_blocks == 0 || wrapped_blocks == 0 || concurrent_blocks == 0 || fresh_blocks == 0) begin
      $display("FAIL: a read class was not covered");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "window_store_tb: %0d checks failed", failed);
    $finish;
  end

endmodule
