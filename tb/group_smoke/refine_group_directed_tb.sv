// Refinement group directed bench

module refine_group_directed_tb;
  import bcw_pkg::*;
  import group_bench_pkg::*;

  parameter int LIST        = 1;
  parameter int SAMPLE_BITS = 10;
  parameter int COMMANDS    = 300;

  localparam int WIDTH  = 256;
  localparam int HEIGHT = 256;
  localparam int ROWS   = WINDOW_ROWS;
  localparam int CTU_ROW = 1;
  localparam int WINDOW_TOP = 128 * CTU_ROW - ROWS / 2 + 64;
  localparam int RING_OFFSET = LIST == 0 ? 24 * 5 : 264;
  localparam longint CYCLE_LIMIT = 3000000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  logic [15:0]       pic_width = 16'(WIDTH);
  logic [15:0]       win_wr_width;
  logic              win_wr_valid = 1'b0;
  logic [7:0]        win_wr_row = '0;
  logic [4:0]        win_wr_slot = '0;
  logic [7:0][29:0]  win_wr_data = '0;
  logic              cmd_valid = 1'b0;
  logic              cmd_ready;
  step_cmd_t         cmd = '0;
  logic              result_valid;
  step_result_t      result;
  logic              build_valid;
  logic [8:0]        build_tile;
  logic [31:0][17:0] build_data;
  logic              target_valid;
  logic [8:0]        target_tile;
  logic [31:0][17:0] target_data;
  logic [11:0]       passed_count;
  logic [11:0]       passed_limit = '0;
  logic              o_req_valid;
  logic              o_req_ready = 1'b0;
  logic              o_req_buffer;
  logic [6:0]        o_req_x, o_req_y;
  logic              o_req_tall;
  logic              o_resp_valid = 1'b0;
  logic [31:0][9:0]  o_resp_data = '0;
  logic              port_busy, group_busy;

  assign win_wr_width = pic_width;

  refine_group #(.LIST(LIST), .SAMPLE_BITS(SAMPLE_BITS)) dut (.*);

  // Count the clock edges
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Reference picture of the list, originals and the target buffer
  logic [9:0]  reference [HEIGHT][WIDTH];
  logic [9:0]  original [2][128][128];
  logic signed [17:0] targets [512][32];
  int          held_weights [512];

  int passed = 0, failed = 0;
  int results_checked = 0, tiles_checked = 0, rewrites = 0;

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  // Take the search's sample width
  function automatic int sample(int x, int y);
    return int'(reference[clamp(y, 0, HEIGHT - 1)][clamp(x, 0, WIDTH - 1)]) >> (10 - SAMPLE_BITS);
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
  // Lanes are in raster order of the tile frame, which is transposed for
  // tiles 4 wide.
  function automatic void locate(int width, int i, int j, output int tile, output int lane);
    if (width == 4) begin
      tile = j / 8;
      lane = i * 8 + j % 8;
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
    return SAMPLE_BITS == 8 ? 4 * total : total;
  endfunction

  typedef struct {
    step_cmd_t    command;
    step_result_t expected;
    int           first_page;
    int           pages;
  } expected_t;

  typedef struct {
    int tile;
    logic signed [17:0] data [32];
  } built_t;

  expected_t expected_results [$];
  built_t    expected_targets [$];

  // Hold the pages that commands in flight read or write
  // A build must not overwrite a page that a search still reads, and a
  // search must not start on a page whose build has not returned, as core
  // control guarantees with its page pools.
  int readers [16];
  int writers [16];
  int reads_of_built = 0;
  bit [15:0] built_pages = '0;

  always @(posedge clk) begin
    if (!rst && result_valid) begin
      if (expected_results.size() == 0) begin
        $display("FAIL: unexpected result");
        failed++;
      end else begin
        // Steps and builds each keep their command order, and a step may
        // pass a build.
        expected_t want;
        int        oldest;
        oldest = 0;
        while (oldest + 1 < expected_results.size() && expected_results[oldest].command.kind != result.kind)
          oldest++;
        want = expected_results[oldest];
        expected_results.delete(oldest);
        results_checked++;
        if (result !== want.expected) begin
          $display("FAIL: context %0d kind %0d size %0dx%0d centre (%0d,%0d) step %0d weight %0d",
                   want.command.context_id, want.command.kind, 1 << want.command.log2_width,
                   1 << want.command.log2_height, want.command.centre.x, want.command.centre.y,
                   want.command.step_size, want.command.weight);
          $display("      got  ctx %0d kind %0d %0d %0d %0d %0d centre %0d", result.context_id, result.kind,
                   result.cost[0], result.cost[1], result.cost[2], result.cost[3], result.centre_cost);
          $display("      want ctx %0d kind %0d %0d %0d %0d %0d centre %0d", want.expected.context_id,
                   want.expected.kind, want.expected.cost[0], want.expected.cost[1],
                   want.expected.cost[2], want.expected.cost[3], want.expected.centre_cost);
          failed++;
        end else begin
          passed++;
        end
        for (int p = 0; p < want.pages; p++)
          if (want.command.kind == STEP_BUILD) writers[want.first_page + p]--;
          else                                 readers[want.first_page + p]--;
      end
    end
  end

  // Check built targets and write them back into the group's own buffer
  // Two registers stand for the stages that the core puts between groups.
  logic              loop_valid [2] = '{1'b0, 1'b0};
  logic [8:0]        loop_tile [2];
  logic [31:0][17:0] loop_data [2];

  always @(posedge clk) begin
    loop_valid[0] <= !rst && build_valid;
    loop_tile[0]  <= build_tile;
    loop_data[0]  <= build_data;
    loop_valid[1] <= loop_valid[0];
    loop_tile[1]  <= loop_tile[0];
    loop_data[1]  <= loop_data[0];

    if (!rst && build_valid) begin
      built_t want;
      int errors;
      logic [31:0] wrong;
      errors = 0;
      if (expected_targets.size() == 0) begin
        $display("FAIL: unexpected target tile");
        failed++;
      end else begin
        want = expected_targets.pop_front();
        tiles_checked++;
        wrong = '0;
        if (build_tile != 9'(want.tile)) errors++;
        for (int lane = 0; lane < 32; lane++)
          if (build_data[lane] !== want.data[lane]) begin
            errors++;
            wrong[lane] = 1'b1;
          end
        if (errors != 0) begin
          $display("FAIL: target tile %0d (want %0d), %0d errors in lanes %h, lane 0 %0d want %0d",
                   build_tile, want.tile, errors, wrong, $signed(build_data[0]), want.data[0]);
          failed++;
        end else begin
          passed++;
        end
      end
    end
  end

  // The bench writes targets of its own only in cycles that the loop leaves free
  logic              preload_valid = 1'b0;
  logic [8:0]        preload_tile = '0;
  logic [31:0][17:0] preload_data = '0;

  assign target_valid = preload_valid || loop_valid[1];
  assign target_tile  = preload_valid ? preload_tile : loop_tile[1];
  assign target_data  = preload_valid ? preload_data : loop_data[1];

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

  // Count the port and the sections
  int port_cycles = 0, busy_cycles = 0;

  always @(posedge clk) begin
    if (!rst && port_busy) port_cycles++;
    if (!rst && group_busy) busy_cycles++;
  end

  // Write fresh targets of one held weight into tiles of the buffer
  task automatic write_targets(int first_tile, int tiles, int held_weight);
    for (int tile = first_tile; tile < first_tile + tiles; tile++) begin
      if (held_weights[tile] == held_weight) continue;
      @(negedge clk);
      while (loop_valid[1]) begin
        preload_valid = 1'b0;
        @(negedge clk);
      end
      for (int lane = 0; lane < 32; lane++) begin
        targets[tile][lane] = held_target(SAMPLE_BITS, held_weight);
        preload_data[lane] = targets[tile][lane];
      end
      held_weights[tile] = held_weight;
      preload_valid = 1'b1;
      preload_tile = 9'(tile);
    end
    @(negedge clk);
    preload_valid = 1'b0;
  endtask

  // Load the window, the target buffer and the originals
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
          data[s / 3][10*(s % 3) +: 10] = x < WIDTH ? reference[clamp(WINDOW_TOP + row, 0, HEIGHT - 1)][x]
                                                     : 10'($urandom);
        end
        @(negedge clk);
        win_wr_valid = 1'b1;
        win_wr_row = 8'(row);
        win_wr_slot = 5'(slot);
        win_wr_data = data;
      end
    @(negedge clk);
    win_wr_valid = 1'b0;

    // Give every page a held weight of its own
    for (int tile = 0; tile < 512; tile++) held_weights[tile] = 0;
    for (int page = 0; page < 16; page++) write_targets(32 * page, 32, pick_weight($urandom_range(0, 4)));
    repeat (2) @(negedge clk);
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

  function automatic bit pages_free(int first_page, int pages, bit build);
    for (int p = first_page; p < first_page + pages; p++)
      if (writers[p] != 0 || (build && readers[p] != 0)) return 1'b0;
    return 1'b1;
  endfunction

  // Pair a search with the targets that it reads
  // A search takes the weight of its targets when they share one held
  // weight. Otherwise its tiles are written again for its own weight once no
  // command in flight uses the pages, and two more cycles let the last
  // built tile leave the loop.
  task automatic pair_targets(inout step_cmd_t command, input int tiles, input int pages);
    int first_tile, held;
    bit shared;
    first_tile = 32 * int'(command.page);
    held = 8 - int'(command.weight);
    if (held_weights[first_tile] != held) begin
      shared = 1'b1;
      for (int t = 1; t < tiles; t++) shared &= held_weights[first_tile + t] == held_weights[first_tile];
      if (shared) begin
        command.weight = 5'(8 - held_weights[first_tile]);
        return;
      end
    end
    for (int t = 0; t < tiles; t++)
      if (held_weights[first_tile + t] != held) begin
        rewrites++;
        @(negedge clk);
        while (!pages_free(int'(command.page), pages, 1'b1)) @(negedge clk);
        repeat (2) @(negedge clk);
        write_targets(first_tile, tiles, held);
        return;
      end
  endtask

  // Issue one command and record what it must produce
  task automatic issue(int number);
    step_cmd_t command;
    step_result_t want;
    expected_t entry;
    int log2_width, log2_height, width, height, tiles, ctu_x, step, pages, first_page;

    pick_shape(log2_width, log2_height);
    width = 1 << log2_width;
    height = 1 << log2_height;
    tiles = width == 4 ? height / 8 : (width / 8) * (height / 4);
    pages = (tiles + 31) / 32;
    ctu_x = $urandom_range(0, 1) * 128;

    command = '0;
    command.context_id  = 5'(number % 32);
    command.kind        = $urandom_range(0, 3) == 0 ? STEP_BUILD : STEP_SEARCH;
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
    command.page        = 4'($urandom_range(0, 16 - pages));
    command.build_page  = 4'($urandom_range(0, 16 - pages));
    command.ctu_buffer  = 1'($urandom_range(0, 1));

    // Wait for the pages
    if (command.kind == STEP_SEARCH) pair_targets(command, tiles, pages);
    first_page = command.kind == STEP_BUILD ? int'(command.build_page) : int'(command.page);
    @(negedge clk);
    while (!pages_free(first_page, pages, command.kind == STEP_BUILD)) @(negedge clk);
    for (int p = first_page; p < first_page + pages; p++)
      if (command.kind == STEP_BUILD) writers[p]++;
      else                            readers[p]++;
    if (command.kind == STEP_SEARCH) begin
      bit reads_built;
      reads_built = 1'b0;
      for (int p = first_page; p < first_page + pages; p++) reads_built |= built_pages[p];
      if (reads_built) reads_of_built++;
    end else begin
      for (int p = first_page; p < first_page + pages; p++) built_pages[p] = 1'b1;
    end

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
      if (LIST == 1 && command.with_centre)
        want.centre_cost = 32'(search_cost(command, cx, cy));
    end else begin
      for (int t = 0; t < tiles; t++) begin
        built_t built;
        built.tile = command.build_page * 32 + t;
        for (int lane = 0; lane < 32; lane++) begin
          int i, j, x, y;
          if (width == 4) begin
            i = lane / 8;
            j = t * 8 + lane % 8;
          end else begin
            i = (t % (width / 8)) * 8 + lane % 8;
            j = (t / (width / 8)) * 4 + lane / 8;
          end
          x = command.cu_x + i;
          y = command.cu_y + j;
          built.data[lane] = 18'(32 * (int'(original[command.ctu_buffer][y % 128][x % 128]) >> (10 - SAMPLE_BITS))
                                 - int'(command.weight) * bilinear(x, y, command.centre.x, command.centre.y));
          targets[built.tile][lane] = built.data[lane];
        end
        held_weights[built.tile] = int'(command.weight);
        expected_targets.push_back(built);
      end
    end
    entry.command = command;
    entry.expected = want;
    entry.first_page = first_page;
    entry.pages = pages;
    expected_results.push_back(entry);

    cmd_valid = 1'b1;
    cmd = command;
    do @(posedge clk); while (!cmd_ready);
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  // Stop a run that no longer makes progress
  initial begin
    wait (cycle == CYCLE_LIMIT);
    $display("FAIL: no end after %0d cycles", cycle);
    $fatal(1, "refine_group_directed_tb: timeout");
  end

  initial begin
    longint start;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    $display("refine_group_directed_tb: list %0d, %0d-bit samples, loading the window and the target buffer",
             LIST, SAMPLE_BITS);
    load();

    start = cycle;
    for (int number = 0; number < COMMANDS; number++) begin
      issue(number);
      if ($urandom_range(0, 7) == 0) repeat ($urandom_range(1, 30)) @(negedge clk);
      if ((number + 1) % 50 == 0)
        $display("refine_group_directed_tb: %0d commands issued, %0d passed, %0d failed", number + 1, passed, failed);
    end

    // Wait for the last results
    for (int wait_cycles = 0; wait_cycles < 20000; wait_cycles++) begin
      @(negedge clk);
      if (expected_results.size() == 0 && expected_targets.size() == 0) break;
    end
    repeat (50) @(negedge clk);
    if (expected_results.size() != 0 || expected_targets.size() != 0) begin
      $display("FAIL: %0d results and %0d target tiles missing", expected_results.size(),
               expected_targets.size());
      failed++;
    end
    $display("refine_group_directed_tb: %0d results and %0d target tiles checked, %0d searches read built targets, %0d rewrote their targets",
             results_checked, tiles_checked, reads_of_built, rewrites);
    $display("refine_group_directed_tb: port busy %0d and sections busy %0d of %0d cycles",
             port_cycles, busy_cycles, cycle - start);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "refine_group_directed_tb: %0d checks failed", failed);
    $finish;
  end

endmodule
