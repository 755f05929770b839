// Refinement group bench

`ifndef BCW_SAMPLE_BITS
`define BCW_SAMPLE_BITS 10
`endif

module refine_group_tb;
  import bcw_pkg::*;
  import group_bench_pkg::*;

  parameter int SAMPLE_BITS = 10;
  parameter int RANDOM_COMMANDS = 240;

  localparam int SHIFT = 10 - SAMPLE_BITS;
  localparam int SCALE = SAMPLE_BITS == 8 ? 4 : 1;
  localparam int WIDTH = 256;
  localparam int HEIGHT = 128;
  localparam int ROWS = WINDOW_ROWS;
  localparam int WINDOW_TOP = 64 - ROWS / 2;
  localparam int RING_OFFSET [2] = '{120, 264};
  localparam longint CYCLE_LIMIT = 4000000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  // Ports of both groups
  logic [15:0]        pic_width = 16'(WIDTH);
  logic [1:0]         win_wr_valid = '0;
  logic [7:0]         win_wr_row = '0;
  logic [4:0]         win_wr_slot = '0;
  logic [7:0][29:0]   win_wr_data [2];
  logic               cmd_valid [2] = '{1'b0, 1'b0};
  logic [1:0]         cmd_ready;
  step_cmd_t          cmd [2];
  logic [1:0]         result_valid;
  step_result_t       result [2];
  logic [1:0]         build_valid;
  logic [8:0]         build_tile [2];
  logic [31:0][17:0]  build_data [2];
  logic [1:0]         target_valid;
  logic [8:0]         target_tile [2];
  logic [31:0][17:0]  target_data [2];
  logic [1:0]         o_req_valid;
  logic               o_req_ready [2] = '{1'b0, 1'b0};
  logic [1:0]         o_req_buffer;
  logic [6:0]         o_req_x [2];
  logic [6:0]         o_req_y [2];
  logic [1:0]         o_req_tall;
  logic               o_resp_valid [2] = '{1'b0, 1'b0};
  logic [31:0][9:0]   o_resp_data [2];
  logic [1:0]         port_busy;
  logic [1:0]         group_busy;

  for (genvar l = 0; l < 2; l++) begin : g_group
    refine_group #(.LIST(l)) dut (
      .clk, .rst, .pic_width, .win_wr_width(pic_width),
      .win_wr_valid(win_wr_valid[l]), .win_wr_row, .win_wr_slot, .win_wr_data(win_wr_data[l]),
      .cmd_valid(cmd_valid[l]), .cmd_ready(cmd_ready[l]), .cmd(cmd[l]),
      .result_valid(result_valid[l]), .result(result[l]),
      .build_valid(build_valid[l]), .build_tile(build_tile[l]), .build_data(build_data[l]),
      .target_valid(target_valid[l]), .target_tile(target_tile[l]), .target_data(target_data[l]),
      .passed_count(), .passed_limit(12'd0),
      .o_req_valid(o_req_valid[l]), .o_req_ready(o_req_ready[l]), .o_req_buffer(o_req_buffer[l]),
      .o_req_x(o_req_x[l]), .o_req_y(o_req_y[l]), .o_req_tall(o_req_tall[l]),
      .o_resp_valid(o_resp_valid[l]), .o_resp_data(o_resp_data[l]),
      .port_busy(port_busy[l]), .group_busy(group_busy[l])
    );
  end

  // Count the clock edges
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  int passed = 0, failed = 0;

  // Failures counted by command class, for the smallest failing case
  int     class_failures [string];
  string  class_example [string];

  function automatic string command_class(int l, step_cmd_t command);
    return $sformatf("group %0d %s %0dx%0d%s", l, command.kind == STEP_BUILD ? "build" : "search",
                     1 << command.log2_width, 1 << command.log2_height,
                     command.kind == STEP_BUILD ? "" : $sformatf(" step %0d", command.step_size));
  endfunction

  function automatic string command_text(step_cmd_t command);
    return $sformatf("context %0d at (%0d,%0d) centre (%0d,%0d) weight %0d page %0d build page %0d buffer %0d",
                     command.context_id, command.cu_x, command.cu_y, command.centre.x, command.centre.y,
                     command.weight, command.page, command.build_page, command.ctu_buffer);
  endfunction

  function automatic void count_class(string name, string example);
    if (!class_failures.exists(name)) begin
      class_failures[name] = 0;
      class_example[name] = example;
    end
    class_failures[name]++;
  endfunction

  task automatic fail(string text);
    failed++;
    if (failed <= 40) $display("FAIL: %s", text);
  endtask

  // Reference pictures, CTU buffers and both target buffers
  logic [9:0]         reference [2][HEIGHT][WIDTH];
  logic [9:0]         original [2][128][128];
  logic signed [17:0] targets [2][512][32];
  int                 held_weights [2][512];

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic int sample(int list, int x, int y);
    return int'(reference[list][clamp(y, 0, HEIGHT - 1)][clamp(x, 0, WIDTH - 1)]) >> SHIFT;
  endfunction

  function automatic int bilinear(int list, int x, int y, int vx, int vy);
    int px, py, fx, fy, top, bottom;
    px = x + (vx >>> 2);
    py = y + (vy >>> 2);
    fx = vx & 3;
    fy = vy & 3;
    top = (4 - fx) * sample(list, px, py) + fx * sample(list, px + 1, py);
    bottom = (4 - fx) * sample(list, px, py + 1) + fx * sample(list, px + 1, py + 1);
    return ((4 - fy) * top + fy * bottom + 2) >>> 2;
  endfunction

  // Tile sizes and the picture offset of a tile's lane
  // Lanes are in raster order of the tile frame, which for a 4-wide CU is
  // the transposed picture, so lane 8 is the second column of a 4 by 8 tile.
  function automatic int tile_count(int log2_width, int log2_height);
    return log2_width == 2 ? (1 << log2_height) / 8 : (1 << (log2_width - 3)) * (1 << (log2_height - 2));
  endfunction

  function automatic int read_count(int log2_width, int log2_height);
    return tile_count(log2_width, log2_height) + (log2_width == 2 ? 1 : 0);
  endfunction

  function automatic void place(int log2_width, int tile, int lane, output int i, output int j);
    if (log2_width == 2) begin
      i = lane / 8;
      j = 8 * tile + lane % 8;
    end else begin
      i = 8 * (tile % (1 << (log2_width - 3))) + lane % 8;
      j = 4 * (tile / (1 << (log2_width - 3))) + lane / 8;
    end
  endfunction

  // Distortion of one candidate of a search of list l, which reads target buffer l
  function automatic longint distortion(int list, step_cmd_t command, int vx, int vy);
    longint total;
    int tiles;
    total = 0;
    tiles = tile_count(int'(command.log2_width), int'(command.log2_height));
    for (int tile = 0; tile < tiles; tile++)
      for (int lane = 0; lane < 32; lane++) begin
        int i, j;
        longint difference;
        place(int'(command.log2_width), tile, lane, i, j);
        difference = longint'(targets[list][32 * command.page + tile][lane])
                     - longint'(command.weight)
                       * bilinear(list, int'(command.cu_x) + i, int'(command.cu_y) + j, vx, vy);
        total += difference < 0 ? -difference : difference;
      end
    return SCALE * total;
  endfunction

  // Commands in flight and what they must produce
  typedef struct {
    step_cmd_t    command;
    step_result_t want;
    bit           check_centre;
    int           buffer;
    int           first_page;
    int           pages;
    int           tiles;
  } expected_t;

  typedef struct {
    int                 tile;
    string              name;
    logic signed [17:0] data [32];
  } built_t;

  expected_t expected_results [2][$];
  built_t    expected_tiles [2][$];
  int        build_tiles_left [2][$];
  int        builds_finished [2] = '{0, 0};
  int        build_results [2] = '{0, 0};
  int        results_checked [2] = '{0, 0};
  int        tiles_checked [2] = '{0, 0};
  int        centres_checked = 0;

  // Pages that commands in flight read or write
  // A build must not overwrite a page that a search still reads, and a
  // search must not start on a page whose build has not returned, as core
  // control guarantees.
  int readers [2][16];
  int writers [2][16];
  bit waiting_for [2][16];

  // Check each group's results in command order
  for (genvar l = 0; l < 2; l++) begin : g_results
    always @(posedge clk) begin
      if (!rst && result_valid[l]) begin
        if (expected_results[l].size() == 0) begin
          fail($sformatf("group %0d result with no command in flight", l));
        end else begin
          // Steps and builds each keep their command order, and a step may
          // pass a build.
          expected_t entry;
          step_result_t got;
          bit wrong;
          int oldest;
          got = result[l];
          oldest = 0;
          while (oldest + 1 < expected_results[l].size() && expected_results[l][oldest].command.kind != got.kind)
            oldest++;
          entry = expected_results[l][oldest];
          expected_results[l].delete(oldest);
          results_checked[l]++;
          wrong = got.context_id != entry.want.context_id || got.kind != entry.want.kind;
          if (wrong)
            fail($sformatf("group %0d result for context %0d kind %0d, expected context %0d kind %0d next",
                           l, got.context_id, got.kind, entry.want.context_id, entry.want.kind));
          if (entry.command.kind == STEP_SEARCH) begin
            for (int k = 0; k < 4; k++) if (got.cost[k] !== entry.want.cost[k]) wrong = 1'b1;
            if (entry.check_centre && got.centre_cost !== entry.want.centre_cost) wrong = 1'b1;
            if (entry.check_centre) centres_checked++;
          end else begin
            build_results[l]++;
            if (builds_finished[l] < build_results[l]) begin
              fail($sformatf("group %0d build of context %0d done before its last tile", l, got.context_id));
              wrong = 1'b1;
            end
          end
          if (wrong) begin
            failed++;
            count_class(command_class(l, entry.command), command_text(entry.command));
            if (failed <= 40) begin
              $display("FAIL: group %0d context %0d %s %0dx%0d at (%0d,%0d) centre (%0d,%0d) step %0d weight %0d page %0d",
                       l, entry.command.context_id, entry.command.kind == STEP_BUILD ? "build" : "search",
                       1 << entry.command.log2_width, 1 << entry.command.log2_height, entry.command.cu_x,
                       entry.command.cu_y, entry.command.centre.x, entry.command.centre.y,
                       entry.command.step_size, entry.command.weight, entry.command.page);
              $display("      got  %0d %0d %0d %0d centre %0d", got.cost[0], got.cost[1], got.cost[2],
                       got.cost[3], got.centre_cost);
              $display("      want %0d %0d %0d %0d centre %0d%s", entry.want.cost[0], entry.want.cost[1],
                       entry.want.cost[2], entry.want.cost[3], entry.want.centre_cost,
                       entry.check_centre ? "" : " (not checked)");
            end
          end else begin
            passed++;
          end
          for (int p = 0; p < entry.pages; p++)
            if (entry.command.kind == STEP_BUILD) writers[entry.buffer][entry.first_page + p]--;
            else readers[entry.buffer][entry.first_page + p]--;
        end
      end
    end

    // Check built tiles against the oldest build in flight
    always @(posedge clk) begin
      if (!rst && build_valid[l]) begin
        int found;
        found = -1;
        if (build_tiles_left[l].size() > 0)
          for (int k = 0; k < build_tiles_left[l][0]; k++)
            if (expected_tiles[l][k].tile == int'(build_tile[l])) found = k;
        if (found < 0) begin
          fail($sformatf("group %0d built tile %0d that no build in flight expects", l, build_tile[l]));
        end else begin
          int errors;
          built_t want;
          want = expected_tiles[l][found];
          expected_tiles[l].delete(found);
          errors = 0;
          for (int lane = 0; lane < 32; lane++)
            if ($signed(build_data[l][lane]) !== want.data[lane]) begin
              if (errors == 0)
                $display("FAIL: group %0d built tile %0d lane %0d %0d, expected %0d", l, want.tile, lane,
                         $signed(build_data[l][lane]), want.data[lane]);
              errors++;
            end
          if (errors == 0) passed++;
          else begin
            failed++;
            count_class(want.name, $sformatf("tile %0d", want.tile));
          end
          tiles_checked[l]++;
          build_tiles_left[l][0]--;
          if (build_tiles_left[l][0] == 0) begin
            void'(build_tiles_left[l].pop_front());
            builds_finished[l]++;
          end
        end
      end
    end
  end

  // Carry each group's builds to the other group's target buffer
  // Two register stages stand for the floorplan's pipeline, so a tile lands
  // two cycles after build_valid. The bench writes targets of its own only
  // in cycles that the pipeline leaves free.
  logic [1:0]        hop_valid [2];
  logic [8:0]        hop_tile [2][2];
  logic [31:0][17:0] hop_data [2][2];
  logic [1:0]        preload_valid = '0;
  logic [8:0]        preload_tile [2];
  logic [31:0][17:0] preload_data [2];

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      hop_valid[0][l] <= build_valid[l] && !rst;
      hop_tile[0][l] <= build_tile[l];
      hop_data[0][l] <= build_data[l];
      hop_valid[1][l] <= hop_valid[0][l];
      hop_tile[1][l] <= hop_tile[0][l];
      hop_data[1][l] <= hop_data[0][l];
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_targets
    assign target_valid[l] = preload_valid[l] || hop_valid[1][1 - l];
    assign target_tile[l]  = preload_valid[l] ? preload_tile[l] : hop_tile[1][1 - l];
    assign target_data[l]  = preload_valid[l] ? preload_data[l] : hop_data[1][1 - l];
  end

  // Serve original tiles in request order, a few cycles after each request
  typedef struct {
    int     buffer;
    int     x;
    int     y;
    int     tall;
    longint due;
  } original_request_t;

  original_request_t original_requests [2][$];
  int originals_served [2] = '{0, 0};

  for (genvar l = 0; l < 2; l++) begin : g_originals
    always @(negedge clk) o_req_ready[l] = !rst && $urandom_range(0, 4) != 0;

    always @(posedge clk) begin
      if (!rst && o_req_valid[l] && o_req_ready[l]) begin
        original_request_t request;
        request.buffer = int'(o_req_buffer[l]);
        request.x = int'(o_req_x[l]);
        request.y = int'(o_req_y[l]);
        request.tall = int'(o_req_tall[l]);
        request.due = cycle + longint'($urandom_range(2, 6));
        if (request.x % (request.tall ? 4 : 8) != 0 || request.y % (request.tall ? 8 : 4) != 0)
          fail($sformatf("group %0d original request at (%0d,%0d) off the tile grid", l, request.x, request.y));
        original_requests[l].push_back(request);
      end
    end

    always @(negedge clk) begin
      o_resp_valid[l] = 1'b0;
      if (!rst && original_requests[l].size() > 0 && original_requests[l][0].due <= cycle) begin
        original_request_t request;
        request = original_requests[l].pop_front();
        for (int k = 0; k < 32; k++) begin
          int i, j;
          i = request.tall ? k % 4 : k % 8;
          j = request.tall ? k / 4 : k / 8;
          o_resp_data[l][k] = original[request.buffer][(request.y + j) % 128][(request.x + i) % 128];
        end
        o_resp_valid[l] = 1'b1;
        originals_served[l]++;
      end
    end
  end

  // Count busy cycles, and note the first and last of each while measuring
  longint group_cycles [2] = '{0, 0};
  longint port_cycles [2] = '{0, 0};
  bit     measuring [2] = '{1'b0, 1'b0};
  longint first_group [2], last_group [2], first_port [2], last_port [2];
  longint group_log [2][$];
  longint port_log [2][$];

  for (genvar l = 0; l < 2; l++) begin : g_busy
    always @(posedge clk) begin
      if (!rst && group_busy[l]) begin
        group_cycles[l]++;
        if (measuring[l]) begin
          if (first_group[l] < 0) first_group[l] = cycle;
          last_group[l] = cycle;
          group_log[l].push_back(cycle);
        end
      end
      if (!rst && port_busy[l]) begin
        port_cycles[l]++;
        if (measuring[l]) begin
          if (first_port[l] < 0) first_port[l] = cycle;
          last_port[l] = cycle;
          port_log[l].push_back(cycle);
        end
      end
    end
  end

  // Take the commands that the groups accept
  expected_t offered [2];
  built_t    offered_tiles [2][$];
  bit        taken [2] = '{1'b0, 1'b0};

  for (genvar l = 0; l < 2; l++) begin : g_accept
    always @(posedge clk) begin
      if (!rst && cmd_valid[l] && cmd_ready[l] && !taken[l]) begin
        expected_results[l].push_back(offered[l]);
        if (offered[l].command.kind == STEP_BUILD) begin
          build_tiles_left[l].push_back(offered_tiles[l].size());
          while (offered_tiles[l].size() > 0) expected_tiles[l].push_back(offered_tiles[l].pop_front());
        end
        taken[l] = 1'b1;
      end
    end
  end

  // Write fresh targets of one held weight into tiles of a buffer
  task automatic write_targets(int buffer, int first_tile, int tiles, int held_weight);
    for (int tile = first_tile; tile < first_tile + tiles; tile++) begin
      if (held_weights[buffer][tile] == held_weight) continue;
      @(negedge clk);
      while (hop_valid[1][1 - buffer]) begin
        preload_valid[buffer] = 1'b0;
        @(negedge clk);
      end
      for (int lane = 0; lane < 32; lane++) begin
        targets[buffer][tile][lane] = held_target(SAMPLE_BITS, held_weight);
        preload_data[buffer][lane] = targets[buffer][tile][lane];
      end
      held_weights[buffer][tile] = held_weight;
      preload_valid[buffer] = 1'b1;
      preload_tile[buffer] = 9'(tile);
    end
    @(negedge clk);
    preload_valid[buffer] = 1'b0;
  endtask

  // Load both windows, both target buffers and the CTU buffers
  task automatic load();
    for (int l = 0; l < 2; l++)
      for (int y = 0; y < HEIGHT; y++)
        for (int x = 0; x < WIDTH; x++)
          reference[l][y][x] = 10'($urandom);
    for (int k = 0; k < 12; k++) begin
      reference[k % 2][$urandom_range(0, HEIGHT - 1)][$urandom_range(0, WIDTH - 1)] = 10'd1023;
      reference[k % 2][$urandom_range(0, HEIGHT - 1)][$urandom_range(0, WIDTH - 1)] = 10'd0;
    end
    for (int b = 0; b < 2; b++)
      for (int y = 0; y < 128; y++)
        for (int x = 0; x < 128; x++)
          original[b][y][x] = 10'($urandom);

    for (int row = 0; row < ROWS; row++)
      for (int slot = 0; slot < 18; slot++) begin
        @(negedge clk);
        for (int l = 0; l < 2; l++)
          for (int s = 0; s < 24; s++) begin
            int x;
            x = (24 * slot + s - RING_OFFSET[l] + 432) % 432;
            win_wr_data[l][s / 3][10 * (s % 3) +: 10] =
                x < WIDTH ? reference[l][clamp(WINDOW_TOP + row, 0, HEIGHT - 1)][x] : 10'($urandom);
          end
        win_wr_valid = 2'b11;
        win_wr_row = 8'(row);
        win_wr_slot = 5'(slot);
      end
    @(negedge clk);
    win_wr_valid = '0;

    // Give every page a held weight of its own
    for (int b = 0; b < 2; b++) begin
      for (int tile = 0; tile < 512; tile++) held_weights[b][tile] = 0;
      for (int page = 0; page < 16; page++) write_targets(b, 32 * page, 32, pick_weight());
    end
    repeat (4) @(negedge clk);
  endtask

  function automatic int pick_weight();
    case ($urandom_range(0, 4))
      0: return 4;
      1: return 5;
      2: return 3;
      3: return 10;
      default: return -2;
    endcase
  endfunction

  // Make a command for a CU of one shape, at a random place in the picture
  int numbers [2] = '{0, 0};

  function automatic step_cmd_t make_command(int l, int kind, int log2_width, int log2_height, int step,
                                             int fraction_x, int fraction_y, int first_page, int last_page);
    step_cmd_t command;
    int width, height, pages, x, y;
    width = 1 << log2_width;
    height = 1 << log2_height;
    pages = (tile_count(log2_width, log2_height) + 31) / 32;
    case ($urandom_range(0, 5))
      0: x = 0;
      1: x = WIDTH - width;
      default: x = width * $urandom_range(0, WIDTH / width - 1);
    endcase
    case ($urandom_range(0, 5))
      0: y = 0;
      1: y = HEIGHT - height;
      default: y = height * $urandom_range(0, HEIGHT / height - 1);
    endcase
    command = '0;
    command.context_id  = 5'(numbers[l]);
    numbers[l]++;
    command.kind        = 2'(kind);
    command.cu_x        = 16'(x);
    command.cu_y        = 16'(y);
    command.log2_width  = 4'(log2_width);
    command.log2_height = 4'(log2_height);
    command.window_top  = 16'(WINDOW_TOP);
    command.ring_offset = 9'(RING_OFFSET[l]);
    command.centre.x    = 16'(4 * ($urandom_range(0, 40) - 20) + fraction_x);
    command.centre.y    = 16'(4 * ($urandom_range(0, 24) - 12) + fraction_y);
    command.step_size   = 3'(step);
    command.weight      = 5'(pick_weight());
    command.with_centre = l == 1 && kind == STEP_SEARCH && step == 4 && $urandom_range(0, 3) != 0;
    command.page        = 4'(pages * $urandom_range(first_page / pages, (last_page + 1) / pages - 1));
    command.build_page  = command.page;
    command.ctu_buffer  = 1'($urandom_range(0, 1));
    return command;
  endfunction

  function automatic bit pages_free(int l, int buffer, int first_page, int pages, bit build);
    for (int p = first_page; p < first_page + pages; p++)
      if (writers[buffer][p] != 0 || (build && readers[buffer][p] != 0)
          || (build && waiting_for[buffer][p]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit pages_idle(int buffer, int first_page, int pages);
    for (int p = first_page; p < first_page + pages; p++)
      if (writers[buffer][p] != 0 || readers[buffer][p] != 0) return 1'b0;
    return 1'b1;
  endfunction

  // Pair a search of group l with the targets that it reads
  // A search takes the weight of its targets when they share one held
  // weight. Otherwise its tiles are written again for its own weight once no
  // command in flight uses the pages, and two more cycles let the last
  // built tile leave the pipeline. New builds keep off the pages meanwhile.
  int rewrites [2] = '{0, 0};

  task automatic pair_targets(int l, inout step_cmd_t command, input int tiles, input int pages);
    int first_tile, first_page, held;
    bit shared;
    first_page = int'(command.page);
    first_tile = 32 * first_page;
    held = 8 - int'(command.weight);
    if (held_weights[l][first_tile] != held) begin
      shared = 1'b1;
      for (int t = 1; t < tiles; t++) shared &= held_weights[l][first_tile + t] == held_weights[l][first_tile];
      if (shared) begin
        command.weight = 5'(8 - held_weights[l][first_tile]);
        return;
      end
    end
    for (int t = 0; t < tiles; t++)
      if (held_weights[l][first_tile + t] != held) begin
        rewrites[l]++;
        cmd_valid[l] = 1'b0;
        for (int p = first_page; p < first_page + pages; p++) waiting_for[l][p] = 1'b1;
        do @(negedge clk); while (!pages_idle(l, first_page, pages));
        repeat (2) @(negedge clk);
        write_targets(l, first_tile, tiles, held);
        for (int p = first_page; p < first_page + pages; p++) waiting_for[l][p] = 1'b0;
        return;
      end
  endtask

  // Offer one command on group l from a falling edge and return at the
  // falling edge after the group takes it, with cmd_valid still high so that
  // the next command can follow at once.
  task automatic issue(int l, step_cmd_t command);
    expected_t entry;
    int buffer, first_page, pages, tiles;
    bit build;

    build = command.kind == STEP_BUILD;
    tiles = tile_count(int'(command.log2_width), int'(command.log2_height));
    pages = (tiles + 31) / 32;
    buffer = build ? 1 - l : l;
    if (!build) pair_targets(l, command, tiles, pages);
    first_page = build ? int'(command.build_page) : int'(command.page);

    // wait for the pages
    if (!pages_free(l, buffer, first_page, pages, build)) begin
      cmd_valid[l] = 1'b0;
      if (!build) for (int p = first_page; p < first_page + pages; p++) waiting_for[buffer][p] = 1'b1;
      do @(negedge clk); while (!pages_free(l, buffer, first_page, pages, build));
      if (!build) for (int p = first_page; p < first_page + pages; p++) waiting_for[buffer][p] = 1'b0;
    end
    for (int p = first_page; p < first_page + pages; p++)
      if (build) writers[buffer][p]++;
      else readers[buffer][p]++;

    // compute what the command must produce
    entry.command = command;
    entry.want = '0;
    entry.want.context_id = command.context_id;
    entry.want.kind = command.kind;
    entry.check_centre = 1'b0;
    entry.buffer = buffer;
    entry.first_page = first_page;
    entry.pages = pages;
    entry.tiles = tiles;
    if (!build) begin
      int cx, cy, step;
      cx = int'(command.centre.x);
      cy = int'(command.centre.y);
      step = int'(command.step_size);
      entry.want.cost[0] = 32'(distortion(l, command, cx - step, cy));
      entry.want.cost[1] = 32'(distortion(l, command, cx + step, cy));
      entry.want.cost[2] = 32'(distortion(l, command, cx, cy - step));
      entry.want.cost[3] = 32'(distortion(l, command, cx, cy + step));
      if (l == 1 && command.with_centre) begin
        entry.want.centre_cost = 32'(distortion(l, command, cx, cy));
        entry.check_centre = 1'b1;
      end
    end else begin
      for (int t = 0; t < tiles; t++) begin
        built_t built;
        built.tile = 32 * int'(command.build_page) + t;
        built.name = command_class(l, command);
        for (int lane = 0; lane < 32; lane++) begin
          int i, j, x, y;
          place(int'(command.log2_width), t, lane, i, j);
          x = int'(command.cu_x) + i;
          y = int'(command.cu_y) + j;
          built.data[lane] = 18'(32 * (int'(original[command.ctu_buffer][y % 128][x % 128]) >> SHIFT)
                                 - int'(command.weight)
                                   * bilinear(l, x, y, int'(command.centre.x), int'(command.centre.y)));
          targets[buffer][built.tile][lane] = built.data[lane];
        end
        held_weights[buffer][built.tile] = int'(command.weight);
        offered_tiles[l].push_back(built);
      end
    end
    offered[l] = entry;

    cmd[l] = command;
    cmd_valid[l] = 1'b1;
    do @(negedge clk); while (!taken[l]);
    taken[l] = 1'b0;
  endtask

  task automatic drop(int l);
    cmd_valid[l] = 1'b0;
  endtask

  task automatic drain(int l);
    drop(l);
    while (expected_results[l].size() != 0) @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  // Shapes of the directed checks, log2 width and height
  localparam int SHAPES = 8;
  localparam int SHAPE [SHAPES][2] = '{'{3, 3}, '{4, 4}, '{6, 2}, '{2, 6}, '{3, 5}, '{5, 3}, '{5, 5}, '{7, 7}};

  function automatic string shape_name(int log2_width, int log2_height);
    return $sformatf("%0dx%0d", 1 << log2_width, 1 << log2_height);
  endfunction

  // Run one command alone and compare its busy cycles with the rate
  int rate_checks = 0;

  task automatic measure_alone(int l, step_cmd_t command);
    longint group_before, port_before, group_used, port_used, group_want, port_want;
    int tiles;
    issue(l, command);
    group_before = group_cycles[l];
    port_before = port_cycles[l];
    drain(l);
    group_used = group_cycles[l] - group_before;
    port_used = port_cycles[l] - port_before;
    tiles = tile_count(int'(command.log2_width), int'(command.log2_height));
    if (command.kind == STEP_BUILD) group_want = 0;
    else group_want = command.step_size == 3'd1 ? 2 * tiles : tiles;
    port_want = read_count(int'(command.log2_width), int'(command.log2_height));
    rate_checks++;
    if (group_used != group_want || port_used != port_want)
      fail($sformatf("group %0d %s %s step %0d: %0d tiles took %0d group and %0d port cycles, expected %0d and %0d",
                     l, command.kind == STEP_BUILD ? "build" : "search",
                     shape_name(int'(command.log2_width), int'(command.log2_height)), command.step_size, tiles,
                     group_used, port_used, group_want, port_want));
    else passed++;
  endtask

  // Directed commands one at a time, every step size and phase
  task automatic run_alone(int l, bit whole_ctu);
    for (int s = 0; s < SHAPES; s++) begin
      int lw, lh, pages;
      lw = SHAPE[s][0];
      lh = SHAPE[s][1];
      if ((lw == 7) != whole_ctu) continue;
      pages = (tile_count(lw, lh) + 31) / 32;
      for (int step = 4; step >= 1; step /= 2)
        for (int phase = 0; phase < 16; phase++) begin
          if (whole_ctu && phase % 5 != 0) continue;
          measure_alone(l, make_command(l, STEP_SEARCH, lw, lh, step, phase % 4, phase / 4, 0, whole_ctu ? 15 : 7));
        end
      // Builds of small CUs write pages 8 to 15 of the other buffer, where no search of the first stage reads.
      if (!whole_ctu)
        for (int phase = 0; phase < 4; phase++)
          measure_alone(l, make_command(l, STEP_BUILD, lw, lh, 4, phase, 3 - phase, 8, 15));
      $display("refine_group_tb: group %0d %s alone, %0d passed, %0d failed", l, shape_name(lw, lh), passed, failed);
    end
  endtask

  // Back-to-back searches of one shape and step: the busier of the group
  // and the port must be busy in every cycle from its first use to its last.
  // List the idle stretches of a busy log, as offsets from its first cycle
  function automatic string gaps(longint log [$], int per_command);
    string text;
    int shown, total;
    text = "";
    shown = 0;
    total = 0;
    for (int k = 1; k < log.size(); k++)
      if (log[k] - log[k - 1] > 1) begin
        total++;
        if (shown < 6) begin
          text = {text, $sformatf(" %0d+%0d (command %0d)", log[k - 1] - log[0] + 1, log[k] - log[k - 1] - 1,
                                  (log[k - 1] - log[0] + 1) / per_command)};
          shown++;
        end
      end
    return $sformatf("%0d idle stretches%s", total, text);
  endfunction

  task automatic run_stream(int l, int lw, int lh, int step, int count);
    int tiles;
    longint group_want, port_want, group_span, port_span;
    tiles = tile_count(lw, lh);
    group_want = longint'(count) * (step == 1 ? 2 * tiles : tiles);
    port_want = longint'(count) * read_count(lw, lh);
    first_group[l] = -1;
    first_port[l] = -1;
    last_group[l] = -1;
    last_port[l] = -1;
    group_log[l].delete();
    port_log[l].delete();
    measuring[l] = 1'b1;
    for (int n = 0; n < count; n++)
      issue(l, make_command(l, STEP_SEARCH, lw, lh, step, $urandom_range(0, 3), $urandom_range(0, 3), 0,
                            lw == 7 ? 15 : 7));
    drain(l);
    measuring[l] = 1'b0;
    group_span = last_group[l] - first_group[l] + 1;
    port_span = last_port[l] - first_port[l] + 1;
    $display("refine_group_tb: group %0d %s step %0d, %0d commands of %0d tiles: group busy %0d of %0d cycles, port busy %0d of %0d, %.2f cycles per tile",
             l, shape_name(lw, lh), step, count, tiles, group_want, group_span, port_want, port_span,
             real'(group_span > port_span ? group_span : port_span) / real'(count * tiles));
    rate_checks++;
    if (first_group[l] < 0 || first_port[l] < 0
        || (group_want >= port_want && group_span != group_want)
        || (port_want >= group_want && port_span != port_want))
      fail($sformatf("group %0d %s step %0d stream below full rate: group %0d cycles over %0d, port %0d over %0d; group %s; port %s",
                     l, shape_name(lw, lh), step, group_want, group_span, port_want, port_span,
                     gaps(group_log[l], step == 1 ? 2 * tiles : tiles), gaps(port_log[l], read_count(lw, lh))));
    else passed++;
  endtask

  task automatic run_streams(int l);
    run_stream(l, 3, 3, 4, 2);
    run_stream(l, 3, 3, 4, 3);
    run_stream(l, 2, 4, 1, 2);
    for (int s = 0; s < SHAPES; s++) begin
      int lw, lh, tiles;
      lw = SHAPE[s][0];
      lh = SHAPE[s][1];
      tiles = tile_count(lw, lh);
      for (int step = 4; step >= 1; step /= 2) run_stream(l, lw, lh, step, lw == 7 ? 3 : (400 + tiles - 1) / tiles);
    end
  endtask

  // A whole 128 by 128 target built by one group and searched by the other
  task automatic run_large_build(int l);
    step_cmd_t build, search;
    build = make_command(l, STEP_BUILD, 7, 7, 4, $urandom_range(0, 3), $urandom_range(0, 3), 0, 15);
    measure_alone(l, build);
    search = make_command(1 - l, STEP_SEARCH, 7, 7, 1, $urandom_range(0, 3), $urandom_range(0, 3), 0, 15);
    search.cu_x = build.cu_x;
    search.cu_y = build.cu_y;
    issue(1 - l, search);
    drain(1 - l);
    $display("refine_group_tb: 128x128 target built by group %0d and searched by group %0d, %0d passed, %0d failed",
             l, 1 - l, passed, failed);
  endtask

  // Random commands with gaps, builds into the other buffer among them
  localparam int RANDOM_SHAPES = 16;
  localparam int RANDOM_SHAPE [RANDOM_SHAPES][2] = '{'{3, 3}, '{2, 4}, '{4, 2}, '{3, 4}, '{4, 3}, '{4, 4},
      '{2, 5}, '{5, 2}, '{3, 5}, '{5, 3}, '{6, 2}, '{2, 6}, '{5, 5}, '{6, 6}, '{4, 6}, '{6, 4}};

  task automatic run_random(int l, int count);
    for (int n = 0; n < count; n++) begin
      int s, kind, step;
      s = $urandom_range(0, RANDOM_SHAPES - 1);
      kind = $urandom_range(0, 3) == 0 ? STEP_BUILD : STEP_SEARCH;
      step = $urandom_range(0, 2) == 0 ? 4 : $urandom_range(0, 1) == 0 ? 2 : 1;
      issue(l, make_command(l, kind, RANDOM_SHAPE[s][0], RANDOM_SHAPE[s][1], step, $urandom_range(0, 3),
                            $urandom_range(0, 3), 0, 15));
      if ($urandom_range(0, 3) == 0) begin
        drop(l);
        repeat ($urandom_range(1, 40)) @(negedge clk);
      end
      if ((n + 1) % 60 == 0)
        $display("refine_group_tb: group %0d %0d random commands, %0d passed, %0d failed", l, n + 1, passed, failed);
    end
    drain(l);
  endtask

  // Quarter steps with builds between them, whose reads may take the free slots
  task automatic run_quarter_builds(int l);
    longint group_want, port_want, group_span;
    int count;
    count = 24;
    first_group[l] = -1;
    last_group[l] = -1;
    first_port[l] = -1;
    last_port[l] = -1;
    group_log[l].delete();
    port_log[l].delete();
    measuring[l] = 1'b1;
    for (int n = 0; n < count; n++) begin
      issue(l, make_command(l, STEP_SEARCH, 4, 4, 1, $urandom_range(0, 3), $urandom_range(0, 3), 0, 7));
      issue(l, make_command(l, STEP_BUILD, 4, 4, 4, $urandom_range(0, 3), $urandom_range(0, 3), 8, 15));
    end
    drain(l);
    measuring[l] = 1'b0;
    group_want = count * 2 * 8;
    port_want = count * 2 * 8;
    group_span = last_group[l] - first_group[l] + 1;
    $display("refine_group_tb: group %0d 16x16 quarter steps with builds between: group busy %0d over %0d cycles, %0d reads (reported, not checked)",
             l, group_want, group_span, port_want);
  endtask

  // Stop a run that no longer makes progress
  initial begin
    wait (cycle == CYCLE_LIMIT);
    $display("FAIL: no end after %0d cycles", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "refine_group_tb: timeout");
  end

  // Run each stage on both groups at once
  int stage = 0;
  int stage_done [2] = '{0, 0};

  for (genvar l = 0; l < 2; l++) begin : g_drive
    initial begin
      wait (stage == 1);
      if (!$test$plusargs("streams")) run_alone(l, 1'b0);
      stage_done[l] = 1;
      wait (stage == 2);
      run_alone(l, 1'b1);
      run_streams(l);
      stage_done[l] = 2;
      wait (stage == 3);
      if (!$test$plusargs("streams")) run_random(l, RANDOM_COMMANDS);
      stage_done[l] = 3;
      wait (stage == 4);
      if (!$test$plusargs("streams")) run_quarter_builds(l);
      stage_done[l] = 4;
    end
  end

  initial begin
    for (int b = 0; b < 2; b++)
      for (int p = 0; p < 16; p++) begin
        readers[b][p] = 0;
        writers[b][p] = 0;
        waiting_for[b][p] = 1'b0;
      end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    $display("refine_group_tb: %0d-bit samples, %0d window rows, loading the windows and target buffers",
             SAMPLE_BITS, ROWS);
    load();

    for (int next = 1; next <= 4; next++) begin
      stage = next;
      wait (stage_done[0] == next && stage_done[1] == next);
      if (next == 2) begin
        run_large_build(0);
        run_large_build(1);
      end
      $display("refine_group_tb: stage %0d done, %0d passed, %0d failed", next, passed, failed);
    end

    // Require every command answered and every class of check made
    repeat (100) @(negedge clk);
    for (int l = 0; l < 2; l++) begin
      if (expected_results[l].size() != 0 || expected_tiles[l].size() != 0)
        fail($sformatf("group %0d: %0d results and %0d built tiles missing", l, expected_results[l].size(),
                       expected_tiles[l].size()));
      $display("refine_group_tb: group %0d, %0d results, %0d built tiles, %0d original tiles, %0d group and %0d port busy cycles",
               l, results_checked[l], tiles_checked[l], originals_served[l], group_cycles[l], port_cycles[l]);
    end
    $display("refine_group_tb: %0d pass-1 centres and %0d rate measurements checked, %0d and %0d searches rewrote their targets",
             centres_checked, rate_checks, rewrites[0], rewrites[1]);
    if (results_checked[0] == 0 || results_checked[1] == 0 || tiles_checked[0] == 0 || tiles_checked[1] == 0
        || centres_checked == 0 || rate_checks == 0)
      fail("a class of check was never made");
    foreach (class_failures[name])
      $display("refine_group_tb: %0d failures in %s, first %s", class_failures[name], name, class_example[name]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "refine_group_tb: %0d checks failed", failed);
    $finish;
  end

endmodule
