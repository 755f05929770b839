// Behavioural refinement group for the core testbench

module refine_group
  import bcw_pkg::*;
#(
  parameter int LIST        = 0,
  parameter int SAMPLE_BITS = 10,
  parameter bit ORDER_CHECK = 1'b0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [15:0]       pic_width,
  input  logic              win_wr_valid,
  input  logic [7:0]        win_wr_row,
  input  logic [4:0]        win_wr_slot,
  input  logic [7:0][29:0]  win_wr_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       win_wr_width,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  step_cmd_t         cmd,
  output logic              result_valid,
  output step_result_t      result,
  output logic              build_valid,
  output logic [8:0]        build_tile,
  output logic [31:0][17:0] build_data,
  input  logic              target_valid,
  input  logic [8:0]        target_tile,
  input  logic [31:0][17:0] target_data,
  output logic [11:0]       passed_count,
  input  logic [11:0]       passed_limit,
  output logic              o_req_valid,
  input  logic              o_req_ready,
  output logic              o_req_buffer,
  output logic [6:0]        o_req_x,
  output logic [6:0]        o_req_y,
  output logic              o_req_tall,
  input  logic              o_resp_valid,
  input  logic [31:0][9:0]  o_resp_data,
  output logic              port_busy,
  output logic              group_busy
);

  // The latencies stand for the RTL group's: the window store, bilinear
  // stage and cost section from a step's last read to its result, and the
  // builder from a read to its target tile.
  localparam int RESULT_LATENCY = 35;
  localparam int BUILD_LATENCY  = 24;
  localparam int COMMAND_DEPTH  = 4;
  localparam int ORIGINAL_DEPTH = 16;
  localparam int ENTRIES        = 64;
  localparam int SHIFT          = SAMPLE_BITS == 8 ? 2 : 0;

  logic [29:0]        window [256][RING_WORDS];
  logic signed [17:0] target [512][32];
  logic               built [512];

  // read one sample of the window, at the search width
  function automatic int sample(input int row, input int x, input int ring_offset);
    int          clamped;
    int          ring_column;
    logic [29:0] word;
    if (row < 0 || row >= WINDOW_ROWS) begin
      $error("refine_group %0d: window row %0d out of range", LIST, row);
      return 0;
    end
    clamped = x < 0 ? 0 : (x > int'(pic_width) - 1 ? int'(pic_width) - 1 : x);
    ring_column = (clamped + ring_offset) % RING_COLUMNS;
    word = window[row][ring_column / 3];
    return int'(word[(ring_column % 3) * 10 +: 10]) >> SHIFT;
  endfunction

  function automatic int bilinear(input int x, input int y, input mv_t mv, input int window_top,
                                  input int ring_offset);
    int px;
    int py;
    int fx;
    int fy;
    int top;
    int bottom;
    px = x + (int'(mv.x) >>> 2);
    py = y + (int'(mv.y) >>> 2);
    fx = int'(mv.x) & 3;
    fy = int'(mv.y) & 3;
    top    = (4 - fx) * sample(py - window_top, px, ring_offset)
             + fx * sample(py - window_top, px + 1, ring_offset);
    bottom = (4 - fx) * sample(py + 1 - window_top, px, ring_offset)
             + fx * sample(py + 1 - window_top, px + 1, ring_offset);
    return ((4 - fy) * top + fy * bottom + 2) >>> 2;
  endfunction

  // position of sample k of tile t, picture raster order within the tile
  function automatic void tile_position(input int log2_width, input int t, input int k,
                                        output int x, output int y);
    int width;
    width = 1 << log2_width;
    if (width >= 8) begin
      x = (t % (width / 8)) * 8 + k % 8;
      y = (t / (width / 8)) * 4 + k / 8;
    end else begin
      x = k % 4;
      y = t * 8 + k / 4;
    end
  endfunction

  function automatic int tile_count(input step_cmd_t command);
    return 1 << (int'(command.log2_width) + int'(command.log2_height) - 5);
  endfunction

  function automatic longint distortion(input step_cmd_t command, input mv_t mv);
    longint total;
    int     x;
    int     y;
    total = 0;
    for (int t = 0; t < tile_count(command); t++) begin
      for (int k = 0; k < 32; k++) begin
        int b;
        int difference;
        tile_position(int'(command.log2_width), t, k, x, y);
        b = bilinear(int'(command.cu_x) + x, int'(command.cu_y) + y, mv, int'(command.window_top),
                     int'(command.ring_offset));
        difference = int'(target[int'(command.page) * 32 + t][k]) - int'(command.weight) * b;
        total += longint'(difference < 0 ? -difference : difference);
      end
    end
    return total << SHIFT;
  endfunction

  // Commands hold an entry until their results leave. Steps and builds
  // are walked by their own sequencers, and each kind's results leave in
  // its command order.
  step_cmd_t    commands [ENTRIES];
  longint       ready_at [ENTRIES];
  step_result_t results [ENTRIES];
  logic         in_use [ENTRIES];
  int           step_order [$];
  int           build_order [$];
  int           waiting;
  int           steps [$];
  int           builds [$];
  longint       cycle;

  // The bench counts the cycles in which a group has no step to walk.
  logic starved /* verilator public_flat_rd */;

  // step sequencer
  logic step_active;
  int   step_slot;
  int   step_slots;
  logic step_tall;
  logic step_quarter;
  logic step_last_read;
  int   step_first_tile;
  int   passed;

  // build sequencer and its original tiles
  int               build_next;
  logic             build_primed;
  int               request_build;
  int               request_tile;
  int               outstanding;
  logic [31:0][9:0] originals [$];
  longint           out_time [$];
  int               out_tile [$];
  logic [31:0][17:0] out_data [$];

  // The outputs that other units sample are registered, because the state
  // here moves by blocking assignment.
  always_ff @(posedge clk) begin
    logic      step_read;
    logic      step_busy;
    logic      step_paused;
    logic      build_read;
    step_cmd_t command;

    result_valid <= 1'b0;
    build_valid  <= 1'b0;
    port_busy    <= 1'b0;
    group_busy   <= 1'b0;

    if (win_wr_valid)
      for (int k = 0; k < 8; k++) window[win_wr_row][8 * int'(win_wr_slot) + k] <= win_wr_data[k];
    if (target_valid)
      for (int k = 0; k < 32; k++) target[target_tile][k] <= target_data[k];

    // check that a tile is built again only after its last read
    if (ORDER_CHECK && !rst && target_valid) begin
      if (built[target_tile]) $error("refine_group %0d: tile %0d built again before its last read", LIST, target_tile);
      built[target_tile] = 1'b1;
    end

    if (rst) begin
      for (int entry = 0; entry < ENTRIES; entry++) in_use[entry] = 1'b0;
      step_order.delete();
      build_order.delete();
      waiting       = 0;
      step_active   = 1'b0;
      build_next    = 0;
      build_primed  = 1'b0;
      request_build = 0;
      request_tile  = 0;
      outstanding   = 0;
      cycle         = 0;
      passed        = 0;
      for (int t = 0; t < 512; t++) built[t] = 1'b0;
      steps.delete();
      builds.delete();
      originals.delete();
      out_time.delete();
      out_tile.delete();
      out_data.delete();
      cmd_ready   <= 1'b0;
      o_req_valid <= 1'b0;
    end else begin
      // take a command
      if (cmd_valid && cmd_ready) begin
        int entry;
        if ($test$plusargs("trace"))
          $display("%0t group %0d: context %0d %s centre %0d,%0d step %0d page %0d build page %0d", $time,
                   LIST, cmd.context_id, cmd.kind == STEP_BUILD ? "build" : "search",
                   cmd.centre.x, cmd.centre.y, cmd.step_size, cmd.page, cmd.build_page);
        entry = 0;
        while (entry < ENTRIES && in_use[entry]) entry++;
        if (entry == ENTRIES) begin
          $error("refine_group %0d: no entry free for a command", LIST);
          entry = 0;
        end
        in_use[entry]   = 1'b1;
        commands[entry] = cmd;
        ready_at[entry] = -1;
        if (cmd.kind == STEP_BUILD) begin
          builds.push_back(entry);
          build_order.push_back(entry);
        end else begin
          steps.push_back(entry);
          step_order.push_back(entry);
        end
        waiting = waiting + 1;
      end

      // walk the step in hand, one slot a cycle
      step_read = 1'b0;
      step_busy = 1'b0;
      if (!step_active && steps.size() > 0) begin
        mv_t          candidate [4];
        int           size;
        step_result_t value;
        command = commands[steps[0]];
        size = int'(command.step_size);
        candidate[0] = '{x: command.centre.x - 16'(size), y: command.centre.y};
        candidate[1] = '{x: command.centre.x + 16'(size), y: command.centre.y};
        candidate[2] = '{x: command.centre.x, y: command.centre.y - 16'(size)};
        candidate[3] = '{x: command.centre.x, y: command.centre.y + 16'(size)};
        value.context_id = command.context_id;
        value.kind       = command.kind;
        for (int k = 0; k < 4; k++) value.cost[k] = 32'(distortion(command, candidate[k]));
        value.centre_cost = (LIST == 1 && command.with_centre) ? 32'(distortion(command, command.centre)) : 32'd0;
        results[steps[0]] = value;
        if (ORDER_CHECK)
          for (int t = 0; t < tile_count(command); t++)
            if (!built[int'(command.page) * 32 + t])
              $error("refine_group %0d: tile %0d read before it was built", LIST, int'(command.page) * 32 + t);
        step_active  = 1'b1;
        step_slot    = 0;
        step_tall    = command.log2_width == 4'd2;
        step_quarter = command.step_size == 3'd1;
        step_last_read  = command.last_read;
        step_first_tile = int'(command.page) * 32;
        step_slots   = tile_count(command) * (step_quarter ? 2 : 1) + (step_tall ? 1 : 0);
        waiting      = waiting - 1;
      end
      // A whole-buffer build that can read holds an integer or half step
      step_paused = 1'b0;
      if (step_active && !step_quarter && builds.size() > 0) begin
        command = commands[builds[0]];
        step_paused = tile_count(command) == 512 && originals.size() > 0
                      && (!command.trail || $signed(12'(passed_limit - command.trail_start)) > build_next);
      end
      if (step_active && !step_paused) begin
        int tile_slot;
        tile_slot = step_slot - (step_tall ? 1 : 0);
        step_read = tile_slot < 0 || !step_quarter || tile_slot % 2 == 0;
        step_busy = tile_slot >= 0;

        // Pass a tile at its final slot. The distortions were taken at the
        // start, so a quarter step's tile is free for a build from here on.
        if (tile_slot >= 0 && (!step_quarter || tile_slot % 2 == 1)) begin
          if (step_last_read) passed = passed + 1;
          if (step_quarter) built[step_first_tile + tile_slot / 2] = 1'b0;
        end
        if (step_slot + 1 == step_slots) begin
          ready_at[steps[0]] = cycle + RESULT_LATENCY;
          void'(steps.pop_front());
          step_active = 1'b0;
        end else begin
          step_slot = step_slot + 1;
        end
      end

      // read for a build in a slot that the steps leave free
      build_read = 1'b0;
      if (!step_read && builds.size() > 0) begin
        logic tall;
        command = commands[builds[0]];
        tall    = command.log2_width == 4'd2;
        if (tall && !build_primed) begin
          build_read   = 1'b1;
          build_primed = 1'b1;
          waiting      = waiting - 1;
        end else if (originals.size() > 0
                     && (!command.trail || $signed(12'(passed_limit - command.trail_start)) > build_next)) begin
          logic [31:0][9:0]  original;
          logic [31:0][17:0] values;
          build_read = 1'b1;
          if (build_next == 0 && !tall) waiting = waiting - 1;
          original = originals.pop_front();
          for (int k = 0; k < 32; k++) begin
            int x;
            int y;
            int b;
            tile_position(int'(command.log2_width), build_next, k, x, y);
            b = bilinear(int'(command.cu_x) + x, int'(command.cu_y) + y, command.centre,
                         int'(command.window_top), int'(command.ring_offset));
            values[k] = 18'(32 * (int'(original[k]) >> SHIFT) - int'(command.weight) * b);
          end
          out_time.push_back(cycle + BUILD_LATENCY);
          out_tile.push_back(int'(command.build_page) * 32 + build_next);
          out_data.push_back(values);
          if (build_next + 1 == tile_count(command)) begin
            ready_at[builds[0]] = cycle + RESULT_LATENCY;
            void'(builds.pop_front());
            build_next    = 0;
            build_primed  = 1'b0;
            request_build = request_build - 1;
          end else begin
            build_next = build_next + 1;
          end
        end
      end
      port_busy    <= step_read || build_read;
      passed_count <= 12'(passed);
      starved    <= !step_active && steps.size() == 0;
      group_busy <= step_busy;

      // fetch original tiles ahead of the builds
      if (o_req_valid && o_req_ready) begin
        command = commands[builds[request_build]];
        outstanding = outstanding + 1;
        if (request_tile + 1 == tile_count(command)) begin
          request_build = request_build + 1;
          request_tile  = 0;
        end else begin
          request_tile = request_tile + 1;
        end
      end
      if (o_resp_valid) begin
        originals.push_back(o_resp_data);
        outstanding = outstanding - 1;
      end

      // send the built tiles
      if (out_time.size() > 0 && out_time[0] <= cycle) begin
        build_valid <= 1'b1;
        build_tile  <= 9'(out_tile.pop_front());
        build_data  <= out_data.pop_front();
        void'(out_time.pop_front());
      end

      // send the results, steps before builds
      begin
        int chosen;
        chosen = -1;
        if (step_order.size() > 0 && ready_at[step_order[0]] >= 0 && ready_at[step_order[0]] <= cycle)
          chosen = step_order.pop_front();
        else if (build_order.size() > 0 && ready_at[build_order[0]] >= 0 && ready_at[build_order[0]] <= cycle)
          chosen = build_order.pop_front();
        if (chosen >= 0) begin
          result_valid <= 1'b1;
          if (commands[chosen].kind == STEP_BUILD) begin
            result.context_id  <= commands[chosen].context_id;
            result.kind        <= STEP_BUILD;
            result.cost        <= '0;
            result.centre_cost <= '0;
          end else begin
            result <= results[chosen];
          end
          in_use[chosen] = 1'b0;
        end
      end

      // offer the next command and original request
      cmd_ready   <= waiting < COMMAND_DEPTH;
      o_req_valid <= 1'b0;
      if (request_build < builds.size() && outstanding + originals.size() < ORIGINAL_DEPTH) begin
        int x;
        int y;
        command = commands[builds[request_build]];
        tile_position(int'(command.log2_width), request_tile, 0, x, y);
        o_req_valid  <= 1'b1;
        o_req_buffer <= command.ctu_buffer;
        o_req_x      <= 7'((int'(command.cu_x) & 127) + x);
        o_req_y      <= 7'((int'(command.cu_y) & 127) + y);
        o_req_tall   <= command.log2_width == 4'd2;
      end
      cycle = cycle + 1;
    end
  end

endmodule
