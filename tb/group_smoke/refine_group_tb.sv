// Refinement group smoke bench

module refine_group_tb;
  import bcw_pkg::*;

  parameter int COMMANDS = 300;

  localparam int WIDTH  = 256;
  localparam int HEIGHT = 256;
  localparam int ROWS   = WINDOW_ROWS;
  localparam int CTU_ROW = 1;
  localparam int WINDOW_TOP = 128 * CTU_ROW - ROWS / 2 + 64;
  localparam int RING_OFFSET [2] = '{24 * 5, 264};
  localparam longint CYCLE_LIMIT = 2000000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  logic [15:0]                pic_width = 16'(WIDTH);
  logic [1:0]                 win_wr_valid = '0;
  logic [7:0]                 win_wr_row = '0;
  logic [4:0]                 win_wr_slot = '0;
  logic [7:0][29:0]           win_wr_data = '0;
  logic [1:0]                 cmd_valid = '0;
  logic [1:0]                 cmd_ready;
  step_cmd_t [1:0]            cmd = '0;
  logic [1:0]                 result_valid;
  step_result_t [1:0]         result;
  logic                       o_req_valid;
  logic                       o_req_ready = 1'b0;
  logic                       o_req_buffer;
  logic [6:0]                 o_req_x, o_req_y;
  logic                       o_req_tall;
  logic                       o_resp_valid = 1'b0;
  logic [31:0][9:0]           o_resp_data = '0;
  logic [1:0]                 ex_req_valid = '0;
  logic [1:0]                 ex_req_ready;
  logic signed [1:0][12:0]    ex_req_x = '0;
  logic [1:0][7:0]            ex_req_row = '0;
  logic [1:0][8:0]            ex_req_ring_offset = '0;
  logic [1:0]                 ex_resp_valid;
  logic [1:0][3:0][10:0][9:0] ex_resp_block;
  logic                       port_busy;

  refine_group dut (.*);

  // Count the clock edges
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Reference pictures of both lists and both target buffers
  logic [9:0]  reference [2][HEIGHT][WIDTH];
  logic [9:0]  original [2][128][128];
  logic signed [17:0] targets [2][512][32];

  int passed = 0, failed = 0;
  int results_checked = 0, tiles_checked = 0, blocks_checked = 0;

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic int sample(int list, int x, int y);
    return int'(reference[list][clamp(y, 0, HEIGHT - 1)][clamp(x, 0, WIDTH - 1)]);
  endfunction

  function automatic int bilinear(int list, int x, int y, int vx, int vy);
    int px, py, fx, fy, h0, h1;
    px = x + (vx >>> 2);
    py = y + (vy >>> 2);
    fx = vx & 3;
    fy = vy & 3;
    h0 = (4 - fx) * sample(list, px, py) + fx * sample(list, px + 1, py);
    h1 = (4 - fx) * sample(list, px, py + 1) + fx * sample(list, px + 1, py + 1);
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

  // A search of list l reads target buffer l
  function automatic longint search_cost(int list, step_cmd_t command, int vx, int vy);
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
        difference = longint'(targets[list][command.page * 32 + tile][lane])
                     - longint'(command.weight) * bilinear(list, command.cu_x + i, command.cu_y + j, vx, vy);
        total += difference < 0 ? -difference : difference;
      end
    return total;
  endfunction

  typedef struct {
    step_cmd_t    command;
    step_result_t expected;
    int           buffer;
    int           first_page;
    int           pages;
  } expected_t;

  typedef struct {
    int tile;
    int buffer;
    logic signed [17:0] data [32];
  } built_t;

  expected_t expected_results [2][$];
  built_t    expected_targets [$];

  // Hold the pages that commands in flight read or write
  // A build must not overwrite a page that a search still reads, and a
  // search must not start on a page whose build has not returned, as core
  // control guarantees with its page pools.
  int readers [2][16];
  int writers [2][16];
  bit [15:0] built_pages [2] = '{16'd0, 16'd0};
  int reads_of_built = 0;

  // Check each side's results in that side's command order
  int side_results [2] = '{0, 0};
  int order_errors = 0;

  always @(posedge clk) begin
    for (int side = 0; side < 2; side++)
      if (!rst && result_valid[side]) begin
        if (expected_results[side].size() == 0) begin
          $display("FAIL: unexpected result on side %0d", side);
          failed++;
        end else begin
          expected_t want;
          want = expected_results[side].pop_front();
          side_results[side]++;
          results_checked++;
          if (result[side].context_id != want.expected.context_id) begin
            $display("FAIL: side %0d result for context %0d, expected context %0d next",
                     side, result[side].context_id, want.expected.context_id);
            order_errors++;
          end
          if (result[side] !== want.expected) begin
            $display("FAIL: side %0d context %0d kind %0d size %0dx%0d centre (%0d,%0d) step %0d weight %0d",
                     side, want.command.context_id, want.command.kind, 1 << want.command.log2_width,
                     1 << want.command.log2_height, want.command.centre.x, want.command.centre.y,
                     want.command.step_size, want.command.weight);
            $display("      got  %0d %0d %0d %0d centre %0d", result[side].cost[0], result[side].cost[1],
                     result[side].cost[2], result[side].cost[3], result[side].centre_cost);
            $display("      want %0d %0d %0d %0d centre %0d", want.expected.cost[0], want.expected.cost[1],
                     want.expected.cost[2], want.expected.cost[3], want.expected.centre_cost);
            failed++;
          end else begin
            passed++;
          end
          for (int p = 0; p < want.pages; p++)
            if (want.command.kind == STEP_BUILD) writers[want.buffer][want.first_page + p]--;
            else                                 readers[want.buffer][want.first_page + p]--;
        end
      end
  end

  // Check built targets as they enter the target buffer
  bit preloading = 1'b0;

  always @(posedge clk) begin
    if (!rst && !preloading && dut.built_valid) begin
      built_t want;
      int errors;
      errors = 0;
      if (expected_targets.size() == 0) begin
        $display("FAIL: unexpected target tile");
        failed++;
      end else begin
        want = expected_targets.pop_front();
        tiles_checked++;
        if (dut.built_tile != 9'(want.tile) || int'(dut.built_buffer) != want.buffer) errors++;
        for (int lane = 0; lane < 32; lane++)
          if (dut.built_data[lane] !== want.data[lane]) errors++;
        if (errors != 0) begin
          $display("FAIL: target buffer %0d tile %0d (want %0d tile %0d), %0d errors, lane 0 %0d want %0d",
                   dut.built_buffer, dut.built_tile, want.buffer, want.tile, errors,
                   $signed(dut.built_data[0]), want.data[0]);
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

  // Drive exact reads of both lists and check their blocks
  typedef struct { int x; int row; } exact_request_t;
  exact_request_t exact_requests [2][$];
  bit exact_enable = 1'b0;
  bit [1:0] ex_req_ready_seen = '0;

  always @(negedge clk) begin
    for (int list = 0; list < 2; list++)
      if (!rst && (!ex_req_valid[list] || ex_req_ready_seen[list])) begin
        ex_req_valid[list] = exact_enable && $urandom_range(0, 7) == 0;
        ex_req_x[list] = 13'($urandom_range(0, WIDTH + 40) - 20);
        ex_req_row[list] = 8'($urandom_range(0, ROWS - 8));
        ex_req_ring_offset[list] = 9'(RING_OFFSET[list]);
      end
  end

  logic [1:0] exact_second_half = '0;

  always @(posedge clk) begin
    for (int list = 0; list < 2; list++) begin
      ex_req_ready_seen[list] = ex_req_valid[list] && ex_req_ready[list];
      if (!rst && ex_req_valid[list] && ex_req_ready[list]) begin
        exact_request_t request;
        request.x = int'($signed(ex_req_x[list]));
        request.row = int'(ex_req_row[list]);
        exact_requests[list].push_back(request);
      end
      // check each half of a block, rows 0 to 3 and then rows 4 to 7
      if (!rst && ex_resp_valid[list]) begin
        exact_request_t request;
        int errors;
        int first_row;
        errors = 0;
        if (exact_requests[list].size() == 0) begin
          $display("FAIL: unexpected exact block for list %0d", list);
          failed++;
        end else begin
          request = exact_requests[list][0];
          first_row = exact_second_half[list] ? 4 : 0;
          if (exact_second_half[list]) begin
            void'(exact_requests[list].pop_front());
            blocks_checked++;
          end
          exact_second_half[list] = !exact_second_half[list];
          for (int r = 0; r < 4; r++)
            for (int k = 0; k < 11; k++)
              if (int'(ex_resp_block[list][r][k])
                  != sample(list, request.x + k, WINDOW_TOP + request.row + first_row + r))
                errors++;
          if (errors != 0) begin
            $display("FAIL: list %0d exact block at x %0d row %0d, %0d errors", list, request.x,
                     request.row + first_row, errors);
            failed++;
          end else begin
            passed++;
          end
        end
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

  // Load the windows, the target buffers and the originals
  // The target buffers have no port of their own, so their contents are
  // forced onto the builder's output while the builder is idle.
  logic              preload_valid = 1'b0, preload_buffer = 1'b0;
  logic [8:0]        preload_tile = '0;
  logic [31:0][17:0] preload_data = '0;

  task automatic load;
    for (int list = 0; list < 2; list++)
      for (int y = 0; y < HEIGHT; y++)
        for (int x = 0; x < WIDTH; x++)
          reference[list][y][x] = 10'($urandom);
    for (int b = 0; b < 2; b++)
      for (int y = 0; y < 128; y++)
        for (int x = 0; x < 128; x++)
          original[b][y][x] = 10'($urandom);
    for (int row = 0; row < ROWS; row++)
      for (int slot = 0; slot < 18; slot++)
        for (int list = 0; list < 2; list++) begin
          logic [7:0][29:0] data;
          for (int s = 0; s < 24; s++) begin
            int ring_column, x;
            ring_column = 24 * slot + s;
            x = (ring_column - RING_OFFSET[list] + 432) % 432;
            data[s / 3][10*(s % 3) +: 10] = x < WIDTH ? 10'(sample(list, x, WINDOW_TOP + row)) : 10'($urandom);
          end
          @(negedge clk);
          win_wr_valid = 2'(1 << list);
          win_wr_row = 8'(row);
          win_wr_slot = 5'(slot);
          win_wr_data = data;
        end
    @(negedge clk);
    win_wr_valid = '0;
    preloading = 1'b1;
    preload_valid = 1'b0;
    force dut.built_valid = preload_valid;
    force dut.built_buffer = preload_buffer;
    force dut.built_tile = preload_tile;
    force dut.built_data = preload_data;
    for (int buffer = 0; buffer < 2; buffer++)
      for (int tile = 0; tile < 512; tile++) begin
        @(negedge clk);
        for (int lane = 0; lane < 32; lane++) begin
          targets[buffer][tile][lane] = 18'($urandom_range(0, 81840) - 40920);
          preload_data[lane] = targets[buffer][tile][lane];
        end
        preload_valid = 1'b1;
        preload_buffer = 1'(buffer);
        preload_tile = 9'(tile);
      end
    @(negedge clk);
    preload_valid = 1'b0;
    repeat (2) @(negedge clk);
    release dut.built_valid;
    release dut.built_buffer;
    release dut.built_tile;
    release dut.built_data;
    preloading = 1'b0;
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

  // A page that the other side has waited for longer is not taken, so
  // neither side starves the other of a large CU's pages.
  bit [15:0] waiting_for [2][2] = '{'{16'd0, 16'd0}, '{16'd0, 16'd0}};
  longint    wait_start [2] = '{-1, -1};

  function automatic bit pages_free(int side, int buffer, int first_page, int pages, bit build);
    bit other_first;
    other_first = wait_start[1 - side] >= 0
                  && (wait_start[side] < 0 || wait_start[1 - side] < wait_start[side]
                      || (wait_start[1 - side] == wait_start[side] && side == 1));
    for (int p = first_page; p < first_page + pages; p++)
      if (writers[buffer][p] != 0 || (build && readers[buffer][p] != 0)
          || (other_first && waiting_for[1 - side][buffer][p]))
        return 1'b0;
    return 1'b1;
  endfunction

  // Take the commands that the group accepts
  // Built tiles are expected in the order in which the group accepts the
  // commands of both sides.
  expected_t offered [2];
  built_t    offered_targets [2][$];
  bit [1:0]  taken = '0;

  int contended = 0;

  always @(posedge clk) begin
    if (!rst && &cmd_valid && |cmd_ready) contended++;
    for (int side = 0; side < 2; side++)
      if (!rst && cmd_valid[side] && cmd_ready[side] && !taken[side]) begin
        expected_results[side].push_back(offered[side]);
        while (offered_targets[side].size() > 0) expected_targets.push_back(offered_targets[side].pop_front());
        taken[side] = 1'b1;
      end
  end

  // Issue one command on a side and record what it must produce
  // Side l moves list l, and a build of list l writes target buffer 1 - l.
  task automatic issue(int side, int number);
    step_cmd_t command;
    step_result_t want;
    expected_t entry;
    int log2_width, log2_height, width, height, tiles, ctu_x, step, pages, buffer, first_page;
    bit reads_built;

    pick_shape(log2_width, log2_height);
    width = 1 << log2_width;
    height = 1 << log2_height;
    tiles = width == 4 ? height / 8 : (width / 8) * (height / 4);
    pages = (tiles + 31) / 32;
    ctu_x = $urandom_range(0, 1) * 128;

    command = '0;
    command.context_id  = 5'(number % 32);
    command.kind        = $urandom_range(0, 4) == 0 ? STEP_BUILD : STEP_SEARCH;
    command.log2_width  = 4'(log2_width);
    command.log2_height = 4'(log2_height);
    command.cu_x        = 16'(ctu_x + width * $urandom_range(0, 128 / width - 1));
    command.cu_y        = 16'(128 * CTU_ROW + height * $urandom_range(0, 128 / height - 1));
    command.window_top  = 16'(WINDOW_TOP);
    command.ring_offset = 9'(RING_OFFSET[side]);
    command.centre.x    = 16'($urandom_range(0, 160) - 80);
    command.centre.y    = 16'($urandom_range(0, 96) - 48);
    step = $urandom_range(0, 2) == 0 ? 4 : $urandom_range(0, 1) == 0 ? 2 : 1;
    command.step_size   = 3'(step);
    command.weight      = 5'(pick_weight($urandom_range(0, 4)));
    // core control asks for the pass-1 centre on list 1 only
    command.with_centre = side == 1 && step == 4 && $urandom_range(0, 1) == 0;
    command.page        = 4'($urandom_range(0, 16 - pages));
    command.build_page  = 4'($urandom_range(0, 16 - pages));
    command.ctu_buffer  = 1'($urandom_range(0, 1));

    // Wait for the pages
    buffer = command.kind == STEP_BUILD ? 1 - side : side;
    first_page = command.kind == STEP_BUILD ? int'(command.build_page) : int'(command.page);
    @(negedge clk);
    if (!pages_free(side, buffer, first_page, pages, command.kind == STEP_BUILD)) begin
      for (int p = first_page; p < first_page + pages; p++) waiting_for[side][buffer][p] = 1'b1;
      wait_start[side] = cycle;
      do @(negedge clk); while (!pages_free(side, buffer, first_page, pages, command.kind == STEP_BUILD));
      waiting_for[side][buffer] = '0;
      wait_start[side] = -1;
    end
    for (int p = first_page; p < first_page + pages; p++)
      if (command.kind == STEP_BUILD) writers[buffer][p]++;
      else                            readers[buffer][p]++;

    // Count searches that read a page written by an earlier build
    reads_built = 1'b0;
    for (int p = first_page; p < first_page + pages; p++) begin
      if (built_pages[buffer][p]) reads_built = 1'b1;
      if (command.kind == STEP_BUILD) built_pages[buffer][p] = 1'b1;
    end
    if (command.kind == STEP_SEARCH && reads_built) reads_of_built++;

    want = '0;
    want.context_id = command.context_id;
    want.kind = command.kind;
    if (command.kind == STEP_SEARCH) begin
      int cx, cy;
      cx = int'(command.centre.x);
      cy = int'(command.centre.y);
      want.cost[0] = 32'(search_cost(side, command, cx - step, cy));
      want.cost[1] = 32'(search_cost(side, command, cx + step, cy));
      want.cost[2] = 32'(search_cost(side, command, cx, cy - step));
      want.cost[3] = 32'(search_cost(side, command, cx, cy + step));
      if (side == 1 && command.with_centre)
        want.centre_cost = 32'(search_cost(side, command, cx, cy));
    end else begin
      for (int t = 0; t < tiles; t++) begin
        built_t built;
        built.tile = command.build_page * 32 + t;
        built.buffer = buffer;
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
                                 - int'(command.weight) * bilinear(side, x, y, command.centre.x, command.centre.y));
          targets[buffer][built.tile][lane] = built.data[lane];
        end
        offered_targets[side].push_back(built);
      end
    end
    entry.command = command;
    entry.expected = want;
    entry.buffer = buffer;
    entry.first_page = first_page;
    entry.pages = pages;
    offered[side] = entry;

    cmd_valid[side] = 1'b1;
    cmd[side] = command;
    do @(negedge clk); while (!taken[side]);
    taken[side] = 1'b0;
    cmd_valid[side] = 1'b0;
  endtask

  // Stop a run that no longer makes progress
  initial begin
    wait (cycle == CYCLE_LIMIT);
    $display("FAIL: no end after %0d cycles", cycle);
    $fatal(1, "refine_group_tb: timeout");
  end

  int issued [2] = '{0, 0};

  task automatic drive_side(int side);
    for (int number = 0; number < COMMANDS / 2; number++) begin
      issue(side, 2 * number + side);
      issued[side]++;
      if ($urandom_range(0, 5) == 0) repeat ($urandom_range(1, 30)) @(negedge clk);
      if (side == 1 && issued[1] % 25 == 0)
        $display("refine_group_tb: %0d and %0d commands issued, %0d passed, %0d failed",
                 issued[0], issued[1], passed, failed);
    end
  endtask

  // Drive both sides at once
  bit drive = 1'b0;
  int sides_done = 0;

  for (genvar side = 0; side < 2; side++) begin : g_side
    initial begin
      wait (drive);
      drive_side(side);
      sides_done++;
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    $display("refine_group_tb: loading the windows and target buffers");
    load();
    exact_enable = 1'b1;

    drive = 1'b1;
    wait (sides_done == 2);

    // Wait for the last results
    exact_enable = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 20000; wait_cycles++) begin
      @(negedge clk);
      if (expected_results[0].size() == 0 && expected_results[1].size() == 0
          && expected_targets.size() == 0 && exact_requests[0].size() == 0
          && exact_requests[1].size() == 0 && !(|ex_req_valid))
        break;
    end
    repeat (100) @(negedge clk);
    if (expected_results[0].size() != 0 || expected_results[1].size() != 0 || expected_targets.size() != 0
        || exact_requests[0].size() != 0 || exact_requests[1].size() != 0) begin
      $display("FAIL: %0d and %0d results, %0d target tiles and %0d and %0d exact blocks missing",
               expected_results[0].size(), expected_results[1].size(), expected_targets.size(),
               exact_requests[0].size(), exact_requests[1].size());
      failed++;
    end
    $display("refine_group_tb: %0d and %0d results on sides 0 and 1, %0d out of order, %0d taken with both sides waiting",
             side_results[0], side_results[1], order_errors, contended);
    $display("refine_group_tb: %0d results, %0d target tiles and %0d exact blocks checked",
             results_checked, tiles_checked, blocks_checked);
    $display("refine_group_tb: %0d searches read built targets", reads_of_built);
    $display("refine_group_tb: %0d slots issued, %0d lost", slots, lost);
    failed += order_errors;
    if (lost != 0) failed++;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "refine_group_tb: %0d checks failed", failed);
    $finish;
  end

endmodule
