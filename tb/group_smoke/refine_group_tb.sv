// Refinement group smoke bench

module refine_group_tb;
  import bcw_pkg::*;

  parameter int GROUP = 1;
  parameter int COMMANDS = 300;

  localparam int WIDTH  = 256;
  localparam int HEIGHT = 256;
  localparam int ROWS   = WINDOW_ROWS;
  localparam int CTU_ROW = 1;
  localparam int WINDOW_TOP = 128 * CTU_ROW - ROWS / 2 + 64;
  localparam int RING_OFFSET = 24 * 5;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  logic [15:0]           pic_width = 16'(WIDTH);
  logic                  win_wr_valid = 1'b0;
  logic [7:0]            win_wr_row = '0;
  logic [4:0]            win_wr_slot = '0;
  logic [7:0][29:0]      win_wr_data = '0;
  logic                  cmd_valid = 1'b0;
  logic                  cmd_ready;
  step_cmd_t             cmd = '0;
  logic                  result_valid;
  step_result_t          result;
  logic                  tgt_out_valid;
  logic [8:0]            tgt_out_tile;
  logic [31:0][17:0]     tgt_out_data;
  logic                  tgt_in_valid = 1'b0;
  logic [8:0]            tgt_in_tile = '0;
  logic [31:0][17:0]     tgt_in_data = '0;
  logic                  o_req_valid;
  logic                  o_req_ready = 1'b0;
  logic                  o_req_buffer;
  logic [6:0]            o_req_x, o_req_y;
  logic                  o_req_tall;
  logic                  o_resp_valid = 1'b0;
  logic [31:0][9:0]      o_resp_data = '0;
  logic                  ex_req_valid = 1'b0;
  logic                  ex_req_ready;
  logic signed [12:0]    ex_req_x = '0;
  logic [7:0]            ex_req_row = '0;
  logic [8:0]            ex_req_ring_offset = '0;
  logic                  ex_resp_valid;
  logic [7:0][10:0][9:0] ex_resp_block;
  logic                  port_busy;

  refine_group #(.GROUP(GROUP)) dut (.*);

  // Reference pictures and target buffer
  logic [9:0]  reference [HEIGHT][WIDTH];
  logic [9:0]  original [2][128][128];
  logic signed [17:0] targets [512][32];

  int passed = 0, failed = 0;

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic int sample(int x, int y);
    return int'(reference[clamp(y, 0, HEIGHT - 1)][clamp(x, 0, WIDTH - 1)]);
  endfunction

  function automatic int bilinear(int x, int y, int vx, int vy);
    int px, py, fx, fy, h0, h1;
    px = x + (vx >>> 2);
    py = y + (vy >>> 2);
    fx = vx & 3;
    fy = vy & 3;
    h0 = (4 - fx) * sample(px, py) + fx * sample(px + 1, py);
    h1 = (4 - fx) * sample(px, py + 1) + fx * sample(px + 1, py + 1);
    return ((4 - fy) * h0 + fy * h1 + 2) >>> 2;
  endfunction

  // Tile and lane of a CU sample
  function automatic void locate(int width, int i, int j, output int tile, output int lane);
    if (width == 4) begin
      tile = j / 8;
      lane = (j % 8) * 4 + i;
    end else begin
      tile = (j / 4) * (width / 8) + i / 8;
      lane = (j % 4) * 8 + i % 8;
    end
  endfunction

  function automatic longint search_cost(step_cmd_t command, int vx, int vy);
    longint total;
    int width, height;
    width  = 1 << command.log2_width;
    height = 1 << command.log2_height;
    total = 0;
    for (int j = 0; j < height; j++)
      for (int i = 0; i < width; i++) begin
        int tile, lane;
        longint difference;
        locate(width, i, j, tile, lane);
        difference = longint'(targets[command.page * 32 + tile][lane])
                     - longint'(command.weight) * bilinear(command.cu_x + i, command.cu_y + j, vx, vy);
        total += difference < 0 ? -difference : difference;
      end
    return total;
  endfunction

  typedef struct {
    step_cmd_t    command;
    step_result_t expected;
  } expected_t;

  typedef struct {
    int tile;
    logic signed [17:0] data [32];
  } built_t;

  expected_t expected_results [$];
  built_t    expected_targets [$];

  // Check results in command order
  always @(posedge clk) begin
    if (!rst && result_valid) begin
      if (expected_results.size() == 0) begin
        $display("FAIL: unexpected result");
        failed++;
      end else begin
        expected_t want;
        want = expected_results.pop_front();
        if (result !== want.expected) begin
          $display("FAIL: context %0d kind %0d size %0dx%0d centre (%0d,%0d) step %0d weight %0d",
                   want.command.context_id, want.command.kind, 1 << want.command.log2_width,
                   1 << want.command.log2_height, want.command.centre.x, want.command.centre.y,
                   want.command.step_size, want.command.weight);
          $display("      got  %0d %0d %0d %0d centre %0d", result.cost[0], result.cost[1],
                   result.cost[2], result.cost[3], result.centre_cost);
          $display("      want %0d %0d %0d %0d centre %0d", want.expected.cost[0], want.expected.cost[1],
                   want.expected.cost[2], want.expected.cost[3], want.expected.centre_cost);
          failed++;
        end else begin
          passed++;
        end
      end
    end
  end

  // Check built targets
  always @(posedge clk) begin
    if (!rst && tgt_out_valid) begin
      built_t want;
      int errors;
      errors = 0;
      if (expected_targets.size() == 0) begin
        $display("FAIL: unexpected target tile");
        failed++;
      end else begin
        want = expected_targets.pop_front();
        if (tgt_out_tile != 9'(want.tile)) errors++;
        for (int lane = 0; lane < 32; lane++)
          if (tgt_out_data[lane] !== want.data[lane]) errors++;
        if (errors != 0) begin
          $display("FAIL: target tile %0d (want %0d), %0d errors, lane 0 %0d want %0d",
                   tgt_out_tile, want.tile, errors, $signed(tgt_out_data[0]), want.data[0]);
          failed++;
        end else begin
          passed++;
        end
      end
    end
  end

  // Serve original tiles with a random delay
  typedef struct { int buffer; int x; int y; int tall; } original_request_t;
  original_request_t original_requests [$];

  always @(negedge clk) begin
    o_req_ready = !rst && $urandom_range(0, 3) != 0;
  end

  always @(posedge clk) begin
    if (!rst && o_req_valid && o_req_ready) begin
      original_request_t request;
      request.buffer = int'(o_req_buffer);
      request.x = int'(o_req_x);
      request.y = int'(o_req_y);
      request.tall = int'(o_req_tall);
      original_requests.push_back(request);
    end
  end

  always @(negedge clk) begin
    o_resp_valid = 1'b0;
    if (!rst && original_requests.size() > 0 && $urandom_range(0, 2) == 0) begin
      original_request_t request;
      request = original_requests.pop_front();
      for (int k = 0; k < 32; k++) begin
        int i, j;
        i = request.tall ? k % 4 : k % 8;
        j = request.tall ? k / 4 : k / 8;
        o_resp_data[k] = original[request.buffer][request.y + j][request.x + i];
      end
      o_resp_valid = 1'b1;
    end
  end

  // Drive exact reads and check their blocks
  typedef struct { int x; int row; } exact_request_t;
  exact_request_t exact_requests [$];
  bit exact_enable = 1'b0;

  always @(negedge clk) begin
    if (!rst && (!ex_req_valid || ex_req_ready_seen)) begin
      ex_req_valid = exact_enable && $urandom_range(0, 3) == 0;
      ex_req_x = 13'($urandom_range(0, WIDTH + 40) - 20);
      ex_req_row = 8'($urandom_range(0, ROWS - 8));
      ex_req_ring_offset = 9'(RING_OFFSET);
    end
  end

  bit ex_req_ready_seen;
  always @(posedge clk) begin
    ex_req_ready_seen = ex_req_valid && ex_req_ready;
    if (!rst && ex_req_valid && ex_req_ready) begin
      exact_request_t request;
      request.x = int'(ex_req_x);
      request.row = int'(ex_req_row);
      exact_requests.push_back(request);
    end
    if (!rst && ex_resp_valid) begin
      exact_request_t request;
      int errors;
      request = exact_requests.pop_front();
      errors = 0;
      for (int r = 0; r < 8; r++)
        for (int k = 0; k < 11; k++)
          if (int'(ex_resp_block[r][k]) != sample(request.x + k, WINDOW_TOP + request.row + r)) errors++;
      if (errors != 0) begin
        $display("FAIL: exact block at x %0d row %0d, %0d errors", request.x, request.row, errors);
        failed++;
      end else begin
        passed++;
      end
    end
  end

  // Count lost slots
  // A cycle with a command waiting or running must issue a slot unless the
  // exact evaluator holds the port or a build waits for its original tile.
  int slots = 0, lost = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.advance) slots++;
      else if ((dut.active || dut.pending_valid) && !dut.load_next && !dut.exact_read
               && !(dut.needs_original && !dut.original_ready)) begin
        lost++;
        if (lost <= 3) $display("FAIL: slot lost at %0t", $time);
      end
    end
  end

  // Load the window, the targets and the originals
  task automatic load;
    for (int y = 0; y < HEIGHT; y++)
      for (int x = 0; x < WIDTH; x++)
        reference[y][x] = 10'($urandom);
    for (int b = 0; b < 2; b++)
      for (int y = 0; y < 128; y++)
        for (int x = 0; x < 128; x++)
          original[b][y][x] = 10'($urandom);
    for (int row = 0; row < ROWS; row++)
      for (int slot = 0; slot < 18; slot++) begin
        logic [7:0][29:0] data;
        for (int s = 0; s < 24; s++) begin
          int ring_column, x;
          ring_column = 24 * slot + s;
          x = (ring_column - RING_OFFSET + 432) % 432;
          data[s / 3][10*(s % 3) +: 10] = x < WIDTH ? 10'(sample(x, WINDOW_TOP + row)) : 10'($urandom);
        end
        @(negedge clk);
        win_wr_valid = 1'b1;
        win_wr_row = 8'(row);
        win_wr_slot = 5'(slot);
        win_wr_data = data;
      end
    @(negedge clk);
    win_wr_valid = 1'b0;
    for (int tile = 0; tile < 512; tile++) begin
      for (int lane = 0; lane < 32; lane++) begin
        targets[tile][lane] = 18'($urandom_range(0, 81840) - 40920);
        tgt_in_data[lane] = targets[tile][lane];
      end
      @(negedge clk);
      tgt_in_valid = 1'b1;
      tgt_in_tile = 9'(tile);
      @(negedge clk);
      tgt_in_valid = 1'b0;
    end
  endtask

  // Pick a CU shape that a bi-predicted CU may have
  task automatic pick_shape(output int log2_width, output int log2_height);
    case ($urandom_range(0, 11))
      0: begin log2_width = 3; log2_height = 3; end
      1: begin log2_width = 4; log2_height = 4; end
      2: begin log2_width = 2; log2_height = 4; end
      3: begin log2_width = 2; log2_height = 5; end
      4: begin log2_width = 4; log2_height = 2; end
      5: begin log2_width = 6; log2_height = 2; end
      6: begin log2_width = 3; log2_height = 5; end
      7: begin log2_width = 5; log2_height = 3; end
      8: begin log2_width = 5; log2_height = 5; end
      9: begin log2_width = 2; log2_height = 3; end
      10: begin log2_width = 3; log2_height = 2; end
      default: begin log2_width = 7; log2_height = 7; end
    endcase
  endtask

  function automatic int pick_weight(int k);
    case (k % 5)
      0: return 4;
      1: return 5;
      2: return 3;
      3: return 10;
      default: return -2;
    endcase
  endfunction

  // Issue one command and record what it must produce
  task automatic issue(int number);
    step_cmd_t command;
    step_result_t want;
    expected_t entry;
    int log2_width, log2_height, width, height, tiles, ctu_x, step;
    longint costs [4];

    pick_shape(log2_width, log2_height);
    width = 1 << log2_width;
    height = 1 << log2_height;
    tiles = width == 4 ? height / 8 : (width / 8) * (height / 4);
    ctu_x = $urandom_range(0, 1) * 128;

    command = '0;
    command.context_id  = 5'(number % 32);
    command.kind        = $urandom_range(0, 4) == 0 ? STEP_BUILD : STEP_SEARCH;
    command.log2_width  = 4'(log2_width);
    command.log2_height = 4'(log2_height);
    command.cu_x        = 16'(ctu_x + width * $urandom_range(0, 128 / width - 1));
    command.cu_y        = 16'(128 * CTU_ROW + height * $urandom_range(0, 128 / height - 1));
    command.window_top  = 16'(WINDOW_TOP);
    command.ring_offset = 9'(RING_OFFSET);
    command.centre.x    = 16'($urandom_range(0, 160) - 80);
    command.centre.y    = 16'($urandom_range(0, 96) - 48);
    step = $urandom_range(0, 2) == 0 ? 4 : $urandom_range(0, 1) == 0 ? 2 : 1;
    command.step_size   = 3'(step);
    command.weight      = 5'(pick_weight($urandom_range(0, 4)));
    command.with_centre = step == 4 && $urandom_range(0, 1) == 0;
    command.page        = 4'($urandom_range(0, 16 - (tiles + 31) / 32));
    command.build_page  = 4'($urandom_range(0, 16 - (tiles + 31) / 32));
    command.ctu_buffer  = 1'($urandom_range(0, 1));

    want = '0;
    want.context_id = command.context_id;
    want.kind = command.kind;
    if (command.kind == STEP_SEARCH) begin
      int cx, cy;
      cx = int'(command.centre.x);
      cy = int'(command.centre.y);
      want.cost[0] = 32'(search_cost(command, cx - step, cy));
      want.cost[1] = 32'(search_cost(command, cx + step, cy));
      want.cost[2] = 32'(search_cost(command, cx, cy - step));
      want.cost[3] = 32'(search_cost(command, cx, cy + step));
      if (GROUP == 1 && command.with_centre)
        want.centre_cost = 32'(search_cost(command, cx, cy));
    end else begin
      for (int t = 0; t < tiles; t++) begin
        built_t built;
        built.tile = command.build_page * 32 + t;
        for (int lane = 0; lane < 32; lane++) begin
          int i, j, x, y;
          if (width == 4) begin
            i = lane % 4;
            j = t * 8 + lane / 4;
          end else begin
            i = (t % (width / 8)) * 8 + lane % 8;
            j = (t / (width / 8)) * 4 + lane / 8;
          end
          x = command.cu_x + i;
          y = command.cu_y + j;
          built.data[lane] = 18'(32 * int'(original[command.ctu_buffer][y % 128][x % 128])
                                 - int'(command.weight) * bilinear(x, y, command.centre.x, command.centre.y));
        end
        expected_targets.push_back(built);
      end
    end
    entry.command = command;
    entry.expected = want;
    expected_results.push_back(entry);

    @(negedge clk);
    cmd_valid = 1'b1;
    cmd = command;
    do @(posedge clk); while (!cmd_ready);
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    $display("refine_group_tb: group %0d, loading the window and targets", GROUP);
    load();
    exact_enable = 1'b1;

    for (int number = 0; number < COMMANDS; number++) begin
      issue(number);
      if ($urandom_range(0, 5) == 0) repeat ($urandom_range(1, 30)) @(negedge clk);
      if (number % 50 == 49)
        $display("refine_group_tb: %0d commands issued, %0d passed, %0d failed", number + 1, passed, failed);
    end

    exact_enable = 1'b0;
    repeat (2000) @(negedge clk);
    if (expected_results.size() != 0 || expected_targets.size() != 0) begin
      $display("FAIL: %0d results and %0d target tiles missing", expected_results.size(),
               expected_targets.size());
      failed++;
    end
    $display("refine_group_tb: %0d slots issued, %0d lost", slots, lost);
    if (lost != 0) failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
