// Exact evaluator smoke bench

module exact_smoke;
  import bcw_pkg::*;

  // bench settings
  int unsigned seed          = 1;
  int          commands      = 200;
  int          latency       = 4;
  int          ready_percent = 100;
  int          gap_percent   = 0;
  int          interval      = 1;
  int          shape_width   = 0;
  int          shape_height  = 0;

  localparam int PICTURE_WIDTH  = 320;
  localparam int PICTURE_HEIGHT = 256;
  localparam int ROWS           = WINDOW_ROWS;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // pictures: original, list 0, list 1
  int picture [3][PICTURE_HEIGHT][PICTURE_WIDTH];

  // DUT ports
  logic                       cmd_valid;
  logic                       cmd_ready;
  exact_cmd_t                 cmd;
  logic                       result_valid;
  exact_result_t              result;
  logic [1:0]                 win_req_valid;
  logic [1:0]                 win_req_ready;
  logic signed [1:0][12:0]    win_req_x;
  logic [1:0][7:0]            win_req_row;
  logic [1:0][8:0]            win_req_ring_offset;
  logic [1:0]                 win_resp_valid;
  logic [1:0][3:0][10:0][9:0] win_resp_block;
  logic                       o_req_valid;
  logic                       o_req_ready;
  logic                       o_req_buffer;
  logic [6:0]                 o_req_x;
  logic [6:0]                 o_req_y;
  logic                       o_req_tall;
  logic                       o_resp_valid;
  logic [31:0][9:0]           o_resp_data;
  logic                       busy;

  exact_eval dut (
    .clk                (clk),
    .rst                (rst),
    .pic_width          (16'(PICTURE_WIDTH)),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd                (cmd),
    .result_valid       (result_valid),
    .result             (result),
    .win_req_valid      (win_req_valid),
    .win_req_ready      (win_req_ready),
    .win_req_x          (win_req_x),
    .win_req_row        (win_req_row),
    .win_req_ring_offset(win_req_ring_offset),
    .win_resp_valid     (win_resp_valid),
    .win_resp_block     (win_resp_block),
    .o_req_valid        (o_req_valid),
    .o_req_ready        (o_req_ready),
    .o_req_buffer       (o_req_buffer),
    .o_req_x            (o_req_x),
    .o_req_y            (o_req_y),
    .o_req_tall         (o_req_tall),
    .o_resp_valid       (o_resp_valid),
    .o_resp_data        (o_resp_data),
    .busy               (busy)
  );

  // current CTU and window state, fixed per command by the bench
  int ctu_x;
  int ctu_y;
  int window_top;
  int ring_offset [2];
  int ctu_buffer_x [2];
  int ctu_buffer_y [2];

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  // window store model with the ring mapping
  int ring [2][ROWS][432];

  task automatic fill_windows();
    for (int list = 0; list < 2; list++)
      for (int row = 0; row < ROWS; row++)
        for (int x = 0; x < PICTURE_WIDTH; x++)
          ring[list][row][(x + ring_offset[list]) % 432] =
            picture[list+1][clamp(window_top + row, 0, PICTURE_HEIGHT - 1)][x];
  endtask

  function automatic logic [7:0][10:0][9:0] window_read(int list, int x, int row, int offset);
    logic [7:0][10:0][9:0] block;
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 11; c++) begin
        int column;
        column = clamp(x + c, 0, PICTURE_WIDTH - 1);
        block[r][c] = 10'(ring[list][row + r][(column + offset) % 432]);
      end
    return block;
  endfunction

  // fixed-latency read ports with random ready
  logic [1:0]                 window_line_valid [64];
  logic [1:0][7:0][10:0][9:0] window_line_block [64];
  logic                       original_line_valid [64];
  logic [31:0][9:0]           original_line_data [64];
  int                         window_errors;
  int                         busy_cycles;
  int                         window_reads [2];
  int                         since_grant [2];
  int                         original_reads;

  always @(posedge clk) begin
    for (int stage = 63; stage > 0; stage--) begin
      window_line_valid[stage]   <= window_line_valid[stage-1];
      window_line_block[stage]   <= window_line_block[stage-1];
      original_line_valid[stage] <= original_line_valid[stage-1];
      original_line_data[stage]  <= original_line_data[stage-1];
    end
    for (int list = 0; list < 2; list++) begin
      window_line_valid[0][list] <= win_req_valid[list] && win_req_ready[list];
      if (win_req_valid[list] && win_req_ready[list]) begin
        window_reads[list]++;
        if (int'(win_req_row[list]) + 7 >= ROWS) begin
          $display("ERROR: list %0d window row %0d outside the window", list, win_req_row[list]);
          window_errors++;
        end
        if (int'(win_req_ring_offset[list]) != ring_offset[list]) begin
          $display("ERROR: list %0d ring offset %0d", list, win_req_ring_offset[list]);
          window_errors++;
        end
        window_line_block[0][list] <= window_read(list, int'($signed(win_req_x[list])), int'(win_req_row[list]),
                                                  int'(win_req_ring_offset[list]));
      end
    end
    original_line_valid[0] <= o_req_valid && o_req_ready;
    if (o_req_valid && o_req_ready) begin
      logic [31:0][9:0] tile;
      original_reads++;
      for (int k = 0; k < 32; k++) begin
        int tx;
        int ty;
        tx = o_req_tall ? k % 4 : k % 8;
        ty = o_req_tall ? k / 4 : k / 8;
        tile[k] = 10'(picture[0][ctu_y + int'(o_req_y) + ty][ctu_x + int'(o_req_x) + tx]);
      end
      if (o_req_buffer != cmd.ctu_buffer) begin
        $display("ERROR: CTU buffer %0d requested", o_req_buffer);
        window_errors++;
      end
      original_line_data[0] <= tile;
    end
    o_req_ready <= 1'b1;
    if (ready_percent < 100) o_req_ready <= ($urandom % 100) < ready_percent;

    // Grant each window port at most once per interval, and never in two
    // cycles running, because a block returns as two halves.
    for (int list = 0; list < 2; list++) begin
      int since;
      int spacing;
      spacing = interval < 2 ? 2 : interval;
      since = (win_req_valid[list] && win_req_ready[list]) ? 1 : since_grant[list] + 1;
      if (since > spacing) since = spacing;
      since_grant[list] <= since;
      win_req_ready[list] <= since >= spacing && !(win_req_valid[list] && win_req_ready[list])
                             && (ready_percent >= 100 || ($urandom % 100) < ready_percent);
    end
    if (busy) busy_cycles++;
  end

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      logic [7:0][10:0][9:0] first_block, second_block;
      first_block  = window_line_block[latency-1][list];
      second_block = window_line_block[latency][list];
      win_resp_valid[list] = window_line_valid[latency-1][list] || window_line_valid[latency][list];
      win_resp_block[list] = window_line_valid[latency-1][list] ? first_block[3:0] : second_block[7:4];
    end
    o_resp_valid = original_line_valid[latency-1];
    o_resp_data  = original_line_data[latency-1];
  end

  // reference prediction of one list
  function automatic int filter_tap(int fraction, int k);
    int table_taps [4][8] = '{
      '{0, 0, 0, 64, 0, 0, 0, 0},
      '{-1, 4, -10, 58, 17, -5, 1, 0},
      '{-1, 4, -11, 40, 40, -11, 4, -1},
      '{0, 1, -5, 17, 58, -10, 4, -1}
    };
    return table_taps[fraction][k];
  endfunction

  function automatic int reference(int list, int x, int y);
    return picture[list+1][clamp(y, 0, PICTURE_HEIGHT - 1)][clamp(x, 0, PICTURE_WIDTH - 1)];
  endfunction

  function automatic int predict(int list, int x, int y, int fx, int fy);
    int sum;
    int t [8];
    if (fx == 0 && fy == 0) return reference(list, x, y) << 4;
    if (fy == 0) begin
      sum = 0;
      for (int k = 0; k < 8; k++) sum += filter_tap(fx, k) * reference(list, x + k - 3, y);
      return sum >>> 2;
    end
    if (fx == 0) begin
      sum = 0;
      for (int k = 0; k < 8; k++) sum += filter_tap(fy, k) * reference(list, x, y + k - 3);
      return sum >>> 2;
    end
    for (int r = 0; r < 8; r++) begin
      sum = 0;
      for (int k = 0; k < 8; k++) sum += filter_tap(fx, k) * reference(list, x + k - 3, y + r - 3);
      t[r] = sum >>> 2;
    end
    sum = 0;
    for (int k = 0; k < 8; k++) sum += filter_tap(fy, k) * t[k];
    return sum >>> 6;
  endfunction

  function automatic int expected_sad(exact_cmd_t command);
    int total;
    int width;
    int height;
    int w;
    width  = 1 << command.log2_width;
    height = 1 << command.log2_height;
    w      = int'(command.weight);
    total  = 0;
    for (int j = 0; j < height; j++)
      for (int i = 0; i < width; i++) begin
        int p0;
        int p1;
        int pw;
        int o;
        p0 = predict(0, int'(command.cu_x) + i + (int'(command.mv0.x) >>> 2),
                     int'(command.cu_y) + j + (int'(command.mv0.y) >>> 2),
                     int'(command.mv0.x) & 3, int'(command.mv0.y) & 3);
        p1 = predict(1, int'(command.cu_x) + i + (int'(command.mv1.x) >>> 2),
                     int'(command.cu_y) + j + (int'(command.mv1.y) >>> 2),
                     int'(command.mv1.x) & 3, int'(command.mv1.y) & 3);
        pw = clamp(((8 - w) * p0 + w * p1 + 64) >>> 7, 0, 1023);
        o  = picture[0][int'(command.cu_y) + j][int'(command.cu_x) + i];
        total += o > pw ? o - pw : pw - o;
      end
    return total;
  endfunction

  // reference SAD of one row of one step, for tracing
  function automatic int expected_part(exact_cmd_t command, int band, int step, int band_row);
    int total;
    int band_rows;
    int columns;
    int w;
    band_rows = command.log2_height >= 3 ? 8 : 4;
    columns   = command.log2_width == 2 ? 4 : 8;
    w         = int'(command.weight);
    total     = 0;
    for (int j = band * band_rows + band_row; j < band * band_rows + band_row + 1; j++)
      for (int i = step * columns; i < step * columns + columns; i++) begin
        int p0;
        int p1;
        int pw;
        int o;
        p0 = predict(0, int'(command.cu_x) + i + (int'(command.mv0.x) >>> 2),
                     int'(command.cu_y) + j + (int'(command.mv0.y) >>> 2),
                     int'(command.mv0.x) & 3, int'(command.mv0.y) & 3);
        p1 = predict(1, int'(command.cu_x) + i + (int'(command.mv1.x) >>> 2),
                     int'(command.cu_y) + j + (int'(command.mv1.y) >>> 2),
                     int'(command.mv1.x) & 3, int'(command.mv1.y) & 3);
        pw = clamp(((8 - w) * p0 + w * p1 + 64) >>> 7, 0, 1023);
        o  = picture[0][int'(command.cu_y) + j][int'(command.cu_x) + i];
        total += o > pw ? o - pw : pw - o;
      end
    return total;
  endfunction

  // command generation
  function automatic logic signed [15:0] pick_vector(int low, int high);
    int value;
    value = low + int'($urandom % 32'(high - low + 1));
    return 16'(value);
  endfunction

  function automatic exact_cmd_t make_command(int number);
    exact_cmd_t command;
    int log2_width;
    int log2_height;
    int width;
    int height;
    int weights [5] = '{4, 5, 3, 10, -2};
    do begin
      log2_width  = shape_width != 0 ? shape_width : 2 + int'($urandom % 6);
      log2_height = shape_height != 0 ? shape_height : 2 + int'($urandom % 6);
    end while (log2_width + log2_height < 5);
    width  = 1 << log2_width;
    height = 1 << log2_height;
    command            = '0;
    command.context_id = 5'(number);
    command.log2_width = 4'(log2_width);
    command.log2_height = 4'(log2_height);
    command.cu_x       = 16'(ctu_x + int'(($urandom % 32'(128 / width))) * width);
    command.cu_y       = 16'(ctu_y + int'(($urandom % 32'(128 / height))) * height);
    command.window_top = 16'(window_top);
    command.ring_offset[0] = 9'(ring_offset[0]);
    command.ring_offset[1] = 9'(ring_offset[1]);
    command.weight     = 5'(weights[$urandom % 5]);
    command.ctu_buffer = 1'($urandom % 2);
    // keep every needed row inside the window
    begin
      int top;
      int bottom;
      top    = (window_top + 3 - int'(command.cu_y)) * 4;
      bottom = (window_top + ROWS - 5 - height - int'(command.cu_y)) * 4 + 3;
      command.mv0.y = pick_vector(top, bottom);
      command.mv1.y = pick_vector(top, bottom);
      if (number % 7 == 1) command.mv0.y = 16'(top);
      if (number % 7 == 2) command.mv1.y = 16'(bottom);
    end
    command.mv0.x = pick_vector(-600, 600);
    command.mv1.x = pick_vector(-600, 600);
    if (number % 5 == 3) begin
      command.mv0.x = 16'(int'(command.mv0.x) & ~3);
      command.mv1.y = 16'(int'(command.mv1.y) & ~3);
    end
    return command;
  endfunction

  // pick the CTU, window and ring offsets of a run
  task automatic place_ctu();
    ctu_x          = 128 * int'($urandom % 2);
    ctu_y          = 128 * int'($urandom % 2);
    window_top     = ctu_y - ROWS / 2 + 64;
    ring_offset[0] = 24 * int'($urandom % 18);
    ring_offset[1] = 24 * int'($urandom % 18);
    fill_windows();
  endtask

  // result checking in command order
  exact_cmd_t sent [$];
  int         passed;
  int         failed;
  int         trace = -1;
  int         trace_index;

  always @(negedge clk) begin
    if (trace == 99 && (dut.accumulate || result_valid))
      $display("acc t=%0t id=%0d first=%0d last=%0d sum=%0d result=%0d head=%0d", $time, dut.token[dut.STAGE_ACCUMULATE].context_id,
               dut.token[dut.STAGE_ACCUMULATE].first, dut.token[dut.STAGE_ACCUMULATE].last, dut.sum_one, result_valid,
               sent.size() != 0 ? int'(sent[0].context_id) : -1);
  end

  always @(negedge clk) begin
    if (trace >= 0 && sent.size() != 0 && sent[0].context_id == 5'(trace) && dut.accumulate) begin
      int step_count;
      int band_rows;
      int band;
      int step;
      int band_row;
      band_rows  = sent[0].log2_height >= 3 ? 8 : 4;
      step_count = sent[0].log2_width == 2 ? 1 : (1 << sent[0].log2_width) / 8;
      if (dut.token[dut.STAGE_ACCUMULATE].first) trace_index = 0;
      band_row = trace_index % band_rows;
      step     = (trace_index / band_rows) % step_count;
      band     = trace_index / band_rows / step_count;
      $display("trace t=%0t id=%0d first=%0d last=%0d band %0d step %0d row %0d: %0d expected %0d", $time,
               dut.token[dut.STAGE_ACCUMULATE].context_id, dut.token[dut.STAGE_ACCUMULATE].first,
               dut.token[dut.STAGE_ACCUMULATE].last, band, step, band_row, dut.sum_one,
               expected_part(sent[0], band, step, band_row));
      trace_index++;
    end
  end

  always @(posedge clk) begin
    if (result_valid) begin
      exact_cmd_t command;
      int expected;
      if (sent.size() == 0) begin
        $display("ERROR: result with no command outstanding");
        failed++;
      end else begin
        command  = sent.pop_front();
        expected = expected_sad(command);
        if (result.context_id != command.context_id || int'(result.sad) != expected) begin
          $display("FAIL: id %0d %0dx%0d at (%0d,%0d) mv0 (%0d,%0d) mv1 (%0d,%0d) w %0d: sad %0d, expected %0d (id %0d)",
                   command.context_id, 1 << command.log2_width, 1 << command.log2_height,
                   command.cu_x, command.cu_y, command.mv0.x, command.mv0.y, command.mv1.x, command.mv1.y,
                   command.weight, result.sad, expected, result.context_id);
          failed++;
        end else begin
          passed++;
        end
        if ((passed + failed) % 50 == 0) $display("checked %0d results", passed + failed);
      end
    end
  end

  initial begin
    int first_cycle;
    int cycles;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("commands=%d", commands));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("interval=%d", interval));
    void'($value$plusargs("width=%d", shape_width));
    void'($value$plusargs("height=%d", shape_height));
    void'($value$plusargs("trace=%d", trace));
    void'($urandom(seed));
    $display("exact_smoke: seed %0d, %0d commands, latency %0d, ready %0d%%, window grant interval %0d, gap %0d%%",
             seed, commands, latency, ready_percent, interval, gap_percent);

    // fill pictures with a mix of texture and ramps
    for (int plane = 0; plane < 3; plane++)
      for (int y = 0; y < PICTURE_HEIGHT; y++)
        for (int x = 0; x < PICTURE_WIDTH; x++) begin
          int value;
          case (($urandom % 8))
            0: value = 0;
            1: value = 1023;
            default: value = ((x * 3 + y * 5 + plane * 100) % 1024 + int'($urandom % 200)) % 1024;
          endcase
          picture[plane][y][x] = value;
        end

    place_ctu();
    cmd_valid = 1'b0;
    cmd       = '0;
    repeat (5) @(posedge clk);
    rst = 1'b0;
    @(posedge clk);

    // issue commands
    first_cycle = $time / 10;
    for (int number = 0; number < commands; number++) begin
      exact_cmd_t command;
      if (number > 0 && number % 64 == 0) begin
        while (busy || sent.size() != 0) @(posedge clk);
        place_ctu();
      end
      command = make_command(number);
      while (gap_percent > 0 && ($urandom % 100) < gap_percent) @(posedge clk);
      // present the command and wait for a cycle with ready high
      cmd       <= command;
      cmd_valid <= 1'b1;
      @(negedge clk);
      while (!cmd_ready) @(negedge clk);
      sent.push_back(command);
      @(posedge clk);
      cmd_valid <= 1'b0;
    end

    // drain
    for (int wait_cycles = 0; wait_cycles < 100000 && (sent.size() != 0 || busy); wait_cycles++)
      @(posedge clk);
    cycles = $time / 10 - first_cycle;
    if (sent.size() != 0) begin
      $display("FAIL: %0d results missing", sent.size());
      failed += sent.size();
    end
    if (window_errors != 0) begin
      $display("FAIL: %0d port errors", window_errors);
      failed++;
    end
    $display("cycles %0d, busy %0d, cycles per command %0.1f", cycles, busy_cycles,
             real'(cycles) / real'(commands));
    $display("window reads per command %0.1f and %0.1f, original tiles per command %0.1f",
             real'(window_reads[0]) / real'(commands), real'(window_reads[1]) / real'(commands),
             real'(original_reads) / real'(commands));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
