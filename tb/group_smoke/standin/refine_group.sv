// Behavioural refinement group

`ifndef BCW_SAMPLE_BITS
`define BCW_SAMPLE_BITS 10
`endif

module refine_group
  import bcw_pkg::*;
  import group_pkg::*;
#(
  parameter int LIST = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [15:0]         pic_width,

  input  logic                win_wr_valid,
  input  logic [7:0]          win_wr_row,
  input  logic [4:0]          win_wr_slot,
  input  logic [7:0][29:0]    win_wr_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         win_wr_width,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  step_cmd_t           cmd,

  output logic                result_valid,
  output step_result_t        result,

  output logic                build_valid,
  output logic [8:0]          build_tile,
  output logic [31:0][17:0]   build_data,

  input  logic                target_valid,
  input  logic [8:0]          target_tile,
  input  logic [31:0][17:0]   target_data,

  output logic [11:0]         passed_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         passed_limit,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                o_req_valid,
  input  logic                o_req_ready,
  output logic                o_req_buffer,
  output logic [6:0]          o_req_x,
  output logic [6:0]          o_req_y,
  output logic                o_req_tall,
  input  logic                o_resp_valid,
  input  logic [31:0][9:0]    o_resp_data,

  output logic                port_busy,
  output logic                group_busy
);

  localparam int SAMPLE_BITS = `BCW_SAMPLE_BITS;
  localparam int SHIFT = 10 - SAMPLE_BITS;
  localparam int RESULT_DELAY = 24;

  logic [9:0]         ring [WINDOW_ROWS][RING_COLUMNS];
  logic signed [17:0] targets [512][32];

  // Cycle plan of a command, one entry per cycle: read, tile entry, tile
  typedef struct packed {
    logic       read;
    logic       enter;
    logic [9:0] tile;
  } slot_t;

  typedef struct {
    step_cmd_t    command;
    step_result_t answer;
    slot_t        slots [$];
  } job_t;

  typedef struct {
    longint       due;
    step_result_t answer;
  } pending_t;

  step_cmd_t  commands [$];
  job_t       current;
  bit         running = 1'b0;
  bit         primed = 1'b0;
  int         position = 0;
  pending_t   answers [$];
  logic [31:0][9:0] originals [$];
  logic [9:0] requests [$];
  longint     cycle = 0;

  // Read one sample of this list's window
  function automatic int sample(step_cmd_t command, int x, int y);
    int column, row;
    column = x < 0 ? 0 : x > int'(pic_width) - 1 ? int'(pic_width) - 1 : x;
    column = (column + int'(command.ring_offset)) % RING_COLUMNS;
    row = y - int'(command.window_top);
    return int'(ring[row][column]) >> SHIFT;
  endfunction

  function automatic int bilinear(step_cmd_t command, int x, int y, int vx, int vy);
    int px, py, fx, fy, top, bottom;
    px = x + (vx >>> 2);
    py = y + (vy >>> 2);
    fx = vx & 3;
    fy = vy & 3;
    top = (4 - fx) * sample(command, px, py) + fx * sample(command, px + 1, py);
    bottom = (4 - fx) * sample(command, px, py + 1) + fx * sample(command, px + 1, py + 1);
    return ((4 - fy) * top + fy * bottom + 2) >>> 2;
  endfunction

  // Picture offset of a tile's lane
  function automatic void place(step_cmd_t command, int tile, int lane, output int i, output int j);
    int width;
    width = 1 << command.log2_width;
    if (width == 4) begin
      i = lane / 8;
      j = 8 * tile + lane % 8;
    end else begin
      i = 8 * (tile % (width / 8)) + lane % 8;
      j = 4 * (tile / (width / 8)) + lane / 8;
    end
  endfunction

  function automatic int tile_count(step_cmd_t command);
    int width, height;
    width = 1 << command.log2_width;
    height = 1 << command.log2_height;
    return width == 4 ? height / 8 : (width / 8) * (height / 4);
  endfunction

  function automatic longint distortion(step_cmd_t command, int vx, int vy);
    longint total;
    total = 0;
    for (int tile = 0; tile < tile_count(command); tile++)
      for (int lane = 0; lane < 32; lane++) begin
        int i, j;
        longint difference;
        place(command, tile, lane, i, j);
        difference = longint'(targets[32 * command.page + tile][lane])
                     - longint'(command.weight) * bilinear(command, command.cu_x + i, command.cu_y + j, vx, vy);
        total += difference < 0 ? -difference : difference;
      end
    return SAMPLE_BITS == 8 ? 4 * total : total;
  endfunction

  // Plan a command and compute its answer
  function automatic job_t start(step_cmd_t command);
    job_t job;
    int tiles, step, cx, cy;
    bit quarter;
    tiles = tile_count(command);
    step = int'(command.step_size);
    quarter = command.kind == STEP_SEARCH && step == 1;
    job.command = command;
    job.answer = '0;
    job.answer.context_id = command.context_id;
    job.answer.kind = command.kind;
    if (command.log2_width == 4'd2) job.slots.push_back('{read: 1'b1, enter: 1'b0, tile: '0});
    for (int t = 0; t < tiles; t++) begin
      job.slots.push_back('{read: 1'b1, enter: command.kind == STEP_SEARCH, tile: 10'(t)});
      if (quarter) job.slots.push_back('{read: 1'b0, enter: 1'b1, tile: 10'(t)});
    end
    if (command.kind == STEP_SEARCH) begin
      cx = int'(command.centre.x);
      cy = int'(command.centre.y);
      job.answer.cost[0] = 32'(distortion(command, cx - step, cy));
      job.answer.cost[1] = 32'(distortion(command, cx + step, cy));
      job.answer.cost[2] = 32'(distortion(command, cx, cy - step));
      job.answer.cost[3] = 32'(distortion(command, cx, cy + step));
      if (LIST == 1 && command.with_centre) job.answer.centre_cost = 32'(distortion(command, cx, cy));
    end
    return job;
  endfunction

  assign cmd_ready = !rst && commands.size() < 2;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    port_busy <= 1'b0;
    group_busy <= 1'b0;
    passed_count <= '0;
    build_valid <= 1'b0;
    result_valid <= 1'b0;

    if (rst) begin
      commands.delete();
      answers.delete();
      originals.delete();
      requests.delete();
      running = 1'b0;
      o_req_valid <= 1'b0;
    end else begin
      // take writes and commands
      if (win_wr_valid)
        for (int s = 0; s < GROUP_COLUMNS; s++)
          ring[win_wr_row][GROUP_COLUMNS * win_wr_slot + s] <= win_wr_data[s / 3][10 * (s % 3) +: 10];
      if (target_valid)
        for (int lane = 0; lane < 32; lane++) targets[target_tile][lane] <= $signed(target_data[lane]);
      if (cmd_valid && cmd_ready) commands.push_back(cmd);
      if (o_resp_valid) originals.push_back(o_resp_data);

      // ask for the originals of a build
      if (o_req_valid && o_req_ready) void'(requests.pop_front());

      // run one cycle of the current command, starting the next at once
      if (!running && commands.size() > 0) begin
        current = start(commands.pop_front());
        position = 0;
        running = 1'b1;
        if (primed && current.command.log2_width == 4'd2 && current.command.kind == STEP_SEARCH)
          current.slots.delete(0);
        primed = 1'b0;
        if (current.command.kind == STEP_BUILD)
          for (int t = 0; t < tile_count(current.command); t++) requests.push_back(10'(t));
      end
      if (running) begin
        slot_t slot;
        slot = current.slots[position];
        if (current.command.kind == STEP_SEARCH) begin
          port_busy <= slot.read;
          group_busy <= slot.enter;
          position++;
        end else if (current.command.log2_width == 4'd2 && position == 0) begin
          port_busy <= 1'b1;
          position++;
        end else if (originals.size() > 0) begin
          logic [31:0][9:0] original;
          original = originals.pop_front();
          port_busy <= 1'b1;
          build_valid <= 1'b1;
          build_tile <= 9'(32 * current.command.build_page + slot.tile);
          for (int lane = 0; lane < 32; lane++) begin
            int i, j;
            place(current.command, int'(slot.tile), lane, i, j);
            build_data[lane] <= 18'(32 * (int'(original[current.command.log2_width == 4'd2 ? 4 * (j % 8) + i
                                                                                            : 8 * (j % 4) + i % 8]) >> SHIFT)
                                    - int'(current.command.weight)
                                      * bilinear(current.command, current.command.cu_x + i,
                                                 current.command.cu_y + j, current.command.centre.x,
                                                 current.command.centre.y));
          end
          position++;
        end
        if (position == current.slots.size()) begin
          answers.push_back('{due: cycle + RESULT_DELAY, answer: current.answer});
          running = 1'b0;

          // Make the next tall CU's first read in a quarter step's free slot.
          if (current.command.kind == STEP_SEARCH && !slot.read && commands.size() > 0
              && commands[0].log2_width == 4'd2 && commands[0].kind == STEP_SEARCH) begin
            port_busy <= 1'b1;
            primed = 1'b1;
          end
        end
      end

      // return results in command order
      if (answers.size() > 0 && answers[0].due <= cycle) begin
        result_valid <= 1'b1;
        result <= answers.pop_front().answer;
      end
    end

    if (!rst && requests.size() > 0) begin
      int t, i, j;
      t = int'(requests[0]);
      place(current.command, t, 0, i, j);
      o_req_valid <= 1'b1;
      o_req_buffer <= current.command.ctu_buffer;
      o_req_x <= 7'(int'(current.command.cu_x) + i);
      o_req_y <= 7'(int'(current.command.cu_y) + j);
      o_req_tall <= current.command.log2_width == 4'd2;
    end else begin
      o_req_valid <= 1'b0;
    end
  end

endmodule
