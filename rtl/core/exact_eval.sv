// Exact evaluator

module exact_eval
  import bcw_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  /* verilator lint_off UNUSEDSIGNAL */
  // Kept for the common core port list. The window store clamps columns.
  input  logic [15:0]                pic_width,
  /* verilator lint_on UNUSEDSIGNAL */

  // commands and results
  input  logic                       cmd_valid,
  output logic                       cmd_ready,
  input  exact_cmd_t                 cmd,
  output logic                       result_valid,
  output exact_result_t              result,

  // window reads, lists 0 and 1
  output logic [1:0]                 win_req_valid,
  input  logic [1:0]                 win_req_ready,
  output logic signed [1:0][12:0]    win_req_x,
  output logic [1:0][7:0]            win_req_row,
  output logic [1:0][8:0]            win_req_ring_offset,
  input  logic [1:0]                 win_resp_valid,
  input  logic [1:0][7:0][10:0][9:0] win_resp_block,

  // CTU buffer reads
  output logic                       o_req_valid,
  input  logic                       o_req_ready,
  output logic                       o_req_buffer,
  output logic [6:0]                 o_req_x,
  output logic [6:0]                 o_req_y,
  output logic                       o_req_tall,
  input  logic                       o_resp_valid,
  input  logic [31:0][9:0]           o_resp_data,

  output logic                       busy
);

  localparam int LANDING_DEPTH  = 16;
  localparam int COLUMN_DEPTH   = 8;
  localparam int ORIGINAL_TILES = 16;

  // Pipeline stages, in cycles after a row pair is issued. The list control
  // is registered here and again in each list, so a list selects the pair
  // two cycles after issue. List 1 runs four cycles behind list 0 from its
  // horizontal results on, so both lists share one set of vertical filters
  // without collisions: a step never has a vertical output in its first
  // four pairs.
  localparam int LIST_DELAY      = 4;
  localparam int STAGE_VERTICAL  = 9;
  localparam int STAGE_FIRST     = STAGE_VERTICAL + 6;
  localparam int STAGE_COMBINE   = STAGE_FIRST + LIST_DELAY;
  localparam int STAGE_ORIGINAL  = STAGE_COMBINE + 3;
  localparam int STAGE_ACCUMULATE = STAGE_COMBINE + 9;
  localparam int STAGES          = STAGE_ACCUMULATE + 2;

  typedef struct packed {
    logic              valid;
    logic [2:0]        pair;
    logic              output_pair;
    logic [1:0]        quarter;
    logic              narrow;
    logic [1:0][1:0]   fraction_y;
    logic signed [4:0] weight;
    logic [4:0]        context_id;
    logic              first;
    logic              last;
    logic              release_tile;
  } token_t;

  // Window walker

  logic                    walking;
  logic                    walk_tall;
  logic                    walk_narrow;
  logic [3:0]              walk_bands_last;
  logic [4:0]              walk_columns_last;
  logic [3:0]              walk_band;
  logic [4:0]              walk_column;
  logic                    walk_part;
  logic [1:0][12:0]        walk_start_x;
  logic [1:0][12:0]        walk_read_x;
  logic [1:0][7:0]         walk_band_row;
  logic [1:0][8:0]         walk_ring;
  logic [1:0][1:0]         walk_fraction_x;
  logic [1:0][1:0]         walk_fraction_y;
  logic signed [4:0]       walk_weight;
  logic [4:0]              walk_context;

  logic                    original_walking;
  logic                    command_take;

  assign cmd_ready    = !walking && !original_walking;
  assign command_take = cmd_valid && cmd_ready;

  // command geometry
  logic       command_tall;
  logic       command_narrow;
  logic [3:0] command_bands_last;
  logic [4:0] command_columns_last;
  logic [3:0] command_steps_last;

  always_comb begin
    command_tall   = cmd.log2_height >= 4'd3;
    command_narrow = cmd.log2_width == 4'd2;
    command_bands_last = 4'((8'd1 << cmd.log2_height) >> (command_tall ? 3 : 2)) - 4'd1;
    command_columns_last = command_narrow ? 5'd0 : 5'((8'd1 << cmd.log2_width) >> 3);
    command_steps_last = command_narrow ? 4'd0 : 4'(((8'd1 << cmd.log2_width) >> 3) - 8'd1);
  end

  // reference block origins
  logic signed [1:0][17:0] block_x;
  logic signed [1:0][17:0] block_y;

  always_comb begin
    block_x[0] = $signed({2'b0, cmd.cu_x}) + 18'(cmd.mv0.x >>> 2);
    block_x[1] = $signed({2'b0, cmd.cu_x}) + 18'(cmd.mv1.x >>> 2);
    block_y[0] = $signed({2'b0, cmd.cu_y}) + 18'(cmd.mv0.y >>> 2) - 18'(cmd.window_top) - 18'sd3;
    block_y[1] = $signed({2'b0, cmd.cu_y}) + 18'(cmd.mv1.y >>> 2) - 18'(cmd.window_top) - 18'sd3;
  end

  // part issue, limited by the landing queues
  logic [4:0] parts_reserved;
  logic       part_reserved;
  logic [1:0] part_sent;
  logic       load_first;
  logic       load_second;
  logic       part_grab;
  logic       part_hold;
  logic       part_done;

  always_comb begin
    part_grab = walking && !part_reserved && parts_reserved < 5'(LANDING_DEPTH);
    part_hold = part_reserved || part_grab;
    for (int list = 0; list < 2; list++) begin
      win_req_valid[list]       = part_hold && !part_sent[list];
      win_req_x[list]           = walk_read_x[list];
      win_req_row[list]         = walk_band_row[list] + (walk_part ? (walk_tall ? 8'd7 : 8'd3) : 8'd0);
      win_req_ring_offset[list] = walk_ring[list];
    end
    part_done = part_hold && (part_sent[0] || win_req_ready[0]) && (part_sent[1] || win_req_ready[1]);
  end

  // column descriptors, queued with the second part
  typedef struct packed {
    logic              prime;
    logic              first;
    logic              last;
    logic              tall;
    logic              narrow;
    logic [1:0][1:0]   fraction_x;
    logic [1:0][1:0]   fraction_y;
    logic signed [4:0] weight;
    logic [4:0]        context_id;
  } column_t;

  column_t    column_queue [COLUMN_DEPTH];
  column_t    next_column;
  logic [2:0] column_write;
  logic [2:0] column_read;

  // Write whole entries, because Icarus takes no member select on an array of structures.
  always_ff @(posedge clk) begin
    if (part_grab && walk_part) begin
      column_t queued;
      queued.prime      = !walk_narrow && walk_column == 5'd0;
      queued.first      = walk_band == 4'd0 && walk_column == (walk_narrow ? 5'd0 : 5'd1);
      queued.last       = walk_band == walk_bands_last && walk_column == walk_columns_last;
      queued.tall       = walk_tall;
      queued.narrow     = walk_narrow;
      queued.fraction_x = walk_fraction_x;
      queued.fraction_y = walk_fraction_y;
      queued.weight     = walk_weight;
      queued.context_id = walk_context;
      column_queue[column_write] <= queued;
    end
  end

  assign next_column = column_queue[column_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      column_write <= '0;
      column_read  <= '0;
    end else begin
      if (part_grab && walk_part) column_write <= column_write + 3'd1;
      if (load_second) column_read <= column_read + 3'd1;
    end
  end

  // walk parts, columns and bands
  always_ff @(posedge clk) begin
    if (rst) begin
      walking        <= 1'b0;
      part_reserved  <= 1'b0;
      part_sent      <= '0;
      parts_reserved <= '0;
    end else begin
      if (part_grab) part_reserved <= 1'b1;

      parts_reserved <= parts_reserved + 5'(part_grab) - 5'(load_first || load_second);

      if (part_done) begin
        part_reserved <= 1'b0;
        part_sent     <= '0;
      end else begin
        part_sent <= part_sent | (win_req_valid & win_req_ready);
      end

      if (command_take) walking <= 1'b1;
      else if (part_done && walk_part && walk_column == walk_columns_last && walk_band == walk_bands_last)
        walking <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_take) begin
      walk_tall         <= command_tall;
      walk_narrow       <= command_narrow;
      walk_bands_last   <= command_bands_last;
      walk_columns_last <= command_columns_last;
      walk_band         <= '0;
      walk_column       <= '0;
      walk_part         <= 1'b0;
      walk_weight       <= cmd.weight;
      walk_context      <= cmd.context_id;
      walk_ring         <= cmd.ring_offset;
      walk_fraction_x   <= {cmd.mv1.x[1:0], cmd.mv0.x[1:0]};
      walk_fraction_y   <= {cmd.mv1.y[1:0], cmd.mv0.y[1:0]};
      for (int list = 0; list < 2; list++) begin
        walk_start_x[list]  <= 13'(block_x[list] - (command_narrow ? 18'sd3 : 18'sd7));
        walk_read_x[list]   <= 13'(block_x[list] - (command_narrow ? 18'sd3 : 18'sd7));
        walk_band_row[list] <= 8'(block_y[list]);
      end
    end else if (part_done) begin
      walk_part <= !walk_part;
      if (walk_part) begin
        if (walk_column == walk_columns_last) begin
          walk_column <= '0;
          walk_band   <= walk_band + 4'd1;
          for (int list = 0; list < 2; list++) begin
            walk_read_x[list]   <= walk_start_x[list];
            walk_band_row[list] <= walk_band_row[list] + (walk_tall ? 8'd8 : 8'd4);
          end
        end else begin
          walk_column <= walk_column + 5'd1;
          for (int list = 0; list < 2; list++) walk_read_x[list] <= walk_read_x[list] + 13'd8;
        end
      end
    end
  end

  // Original tile walker

  logic       original_tall;
  logic       original_narrow;
  logic [3:0] original_bands_last;
  logic [3:0] original_steps_last;
  logic [3:0] original_band;
  logic [3:0] original_step;
  logic       original_tile;
  logic [6:0] original_start_x;
  logic [6:0] original_x;
  logic [6:0] original_y;
  logic       original_buffer;
  logic [4:0] original_count;
  logic [4:0] original_pending;
  logic [4:0] original_unclaimed;
  logic       original_issue;
  logic       original_last_tile;

  always_comb begin
    o_req_valid  = original_walking && (original_count + original_pending) < 5'(ORIGINAL_TILES);
    o_req_buffer = original_buffer;
    o_req_x      = original_x;
    o_req_y      = original_y + (original_tile ? 7'd4 : 7'd0);
    o_req_tall   = original_narrow;
    original_issue = o_req_valid && o_req_ready;
    original_last_tile = !(original_tall && !original_narrow) || original_tile;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      original_walking <= 1'b0;
    end else if (command_take) begin
      original_walking <= 1'b1;
    end else if (original_issue && original_last_tile && original_step == original_steps_last
                 && original_band == original_bands_last) begin
      original_walking <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_take) begin
      original_tall       <= command_tall;
      original_narrow     <= command_narrow;
      original_bands_last <= command_bands_last;
      original_steps_last <= command_steps_last;
      original_band       <= '0;
      original_step       <= '0;
      original_tile       <= 1'b0;
      original_start_x    <= cmd.cu_x[6:0];
      original_x          <= cmd.cu_x[6:0];
      original_y          <= cmd.cu_y[6:0];
      original_buffer     <= cmd.ctu_buffer;
    end else if (original_issue) begin
      if (!original_last_tile) begin
        original_tile <= 1'b1;
      end else begin
        original_tile <= 1'b0;
        if (original_step == original_steps_last) begin
          original_step <= '0;
          original_band <= original_band + 4'd1;
          original_x    <= original_start_x;
          original_y    <= original_y + (original_tall ? 7'd8 : 7'd4);
        end else begin
          original_step <= original_step + 4'd1;
          original_x    <= original_x + 7'd8;
        end
      end
    end
  end

  // original tile queue
  logic [31:0][9:0] original_memory [ORIGINAL_TILES];
  logic [3:0]       original_head;
  logic [3:0]       original_tail;
  logic [31:0][9:0] original_front;
  logic             original_release;

  always_ff @(posedge clk) begin
    if (o_resp_valid) original_memory[original_tail] <= o_resp_data;
  end

  assign original_front = original_memory[original_head];

  // Step engine

  logic [1:0]        response_waiting;
  logic              loaded_first;
  logic [3:0]        pairs_left;
  logic [2:0]        pair;
  logic              step_first;
  logic              step_last;
  logic              step_tall;
  logic              step_narrow;
  logic [1:0][1:0]   step_fraction_x;
  logic [1:0][1:0]   step_fraction_y;
  logic signed [4:0] step_weight;
  logic [4:0]        step_context;
  logic [1:0]        column_tiles;

  // count the responses waiting in each landing queue
  logic [1:0][4:0] waiting_count;

  always_ff @(posedge clk) begin
    for (int list = 0; list < 2; list++) begin
      if (rst) waiting_count[list] <= '0;
      else waiting_count[list] <= waiting_count[list] + 5'(win_resp_valid[list])
                                  - 5'(load_first || load_second);
    end
  end

  always_comb begin
    for (int list = 0; list < 2; list++) response_waiting[list] = waiting_count[list] != 5'd0;
  end

  always_comb begin
    column_tiles = (next_column.tall && !next_column.narrow) ? 2'd2 : 2'd1;
    load_first = &response_waiting && !loaded_first && (pairs_left == 4'd0 || pair >= 3'd4);
    load_second = loaded_first && &response_waiting && pairs_left <= 4'd1
                  && (next_column.prime || original_unclaimed >= 5'(column_tiles));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_first <= 1'b0;
      pairs_left   <= '0;
      pair         <= '0;
    end else begin
      if (load_first) loaded_first <= 1'b1;
      else if (load_second) loaded_first <= 1'b0;

      if (load_second) begin
        pairs_left <= next_column.prime ? 4'd0 : (next_column.tall ? 4'd8 : 4'd6);
        pair       <= '0;
      end else if (pairs_left != 4'd0) begin
        pairs_left <= pairs_left - 4'd1;
        pair       <= pair + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_second) begin
      step_first      <= next_column.first;
      step_last       <= next_column.last;
      step_tall       <= next_column.tall;
      step_narrow     <= next_column.narrow;
      step_fraction_x <= next_column.fraction_x;
      step_fraction_y <= next_column.fraction_y;
      step_weight     <= next_column.weight;
      step_context    <= next_column.context_id;
    end
  end

  // original tile accounting
  always_ff @(posedge clk) begin
    if (rst) begin
      original_count     <= '0;
      original_pending   <= '0;
      original_unclaimed <= '0;
      original_head      <= '0;
      original_tail      <= '0;
    end else begin
      original_pending <= original_pending + 5'(original_issue) - 5'(o_resp_valid);
      original_count   <= original_count + 5'(o_resp_valid) - 5'(original_release);
      original_unclaimed <= original_unclaimed + 5'(o_resp_valid)
                            - ((load_second && !next_column.prime) ? 5'(column_tiles) : 5'd0);
      if (o_resp_valid) original_tail <= original_tail + 4'd1;
      if (original_release) original_head <= original_head + 4'd1;
    end
  end

  // Token pipeline

  token_t issue;
  token_t [STAGES-1:1] token;
  logic   last_pair;

  always_comb begin
    last_pair = step_tall ? (pair == 3'd7) : (pair == 3'd5);
    issue.valid        = pairs_left != 4'd0;
    issue.pair         = pair;
    issue.output_pair  = pair >= 3'd4;
    issue.quarter      = pair[1:0];
    issue.narrow       = step_narrow;
    issue.fraction_y   = step_fraction_y;
    issue.weight       = step_weight;
    issue.context_id   = step_context;
    issue.first        = step_first && pair == 3'd4;
    issue.last         = step_last && last_pair;
    issue.release_tile = step_tall ? (pair == 3'd7 || (!step_narrow && pair == 3'd5)) : pair == 3'd5;
  end

  // Only the valid bits are reset. The other fields follow them.
  always_ff @(posedge clk) begin
    token_t moved;
    moved = issue;
    if (rst) moved.valid = 1'b0;
    token[1] <= moved;
    for (int stage = 2; stage < STAGES; stage++) begin
      moved = token[stage-1];
      if (rst) moved.valid = 1'b0;
      token[stage] <= moved;
    end
  end

  // The horizontal fraction is used one cycle after selection. It is taken
  // from the step registers because a new step loads them only after its
  // selection cycle.
  logic [1:0][1:0] select_fraction_x;

  always_ff @(posedge clk) select_fraction_x <= step_fraction_x;

  // List datapaths

  logic [1:0][8:0][7:0][15:0] column_window;
  logic                       list_load_first;
  logic                       list_load_second;
  logic                       list_second_tall;
  logic                       list_select_valid;
  logic [2:0]                 list_select_pair;
  logic [1:0][1:0]            list_fraction_x;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_load_first   <= 1'b0;
      list_load_second  <= 1'b0;
      list_select_valid <= 1'b0;
    end else begin
      list_load_first   <= load_first;
      list_load_second  <= load_second;
      list_select_valid <= issue.valid;
    end
    list_second_tall <= next_column.tall;
    list_select_pair <= issue.pair;
    list_fraction_x  <= select_fraction_x;
  end

  for (genvar list = 0; list < 2; list++) begin : g_list
    exact_list #(
      .DELAY(list * LIST_DELAY)
    ) u_list (
      .clk           (clk),
      .rst           (rst),
      .response_valid(win_resp_valid[list]),
      .response_block(win_resp_block[list]),
      .load_first    (list_load_first),
      .load_second   (list_load_second),
      .second_tall   (list_second_tall),
      .select_valid  (list_select_valid),
      .select_pair   (list_select_pair),
      .fraction_x    (list_fraction_x[list]),
      .column_window (column_window[list])
    );
  end

  // Shared vertical filters

  logic                  vertical_first;
  logic                  vertical_second;
  logic [8:0][7:0][15:0] vertical_window;
  logic [1:0]            vertical_fraction;

  assign vertical_first  = token[STAGE_VERTICAL].valid && token[STAGE_VERTICAL].output_pair;
  assign vertical_second = token[STAGE_VERTICAL+LIST_DELAY].valid
                           && token[STAGE_VERTICAL+LIST_DELAY].output_pair;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) assert (!(vertical_first && vertical_second))
      else $error("exact_eval: both lists need the vertical filters in one cycle");
  end
`endif

  // copy the select next to each column of the multiplexer
  logic [7:0] vertical_column_first;

  for (genvar column = 0; column < 8; column++) begin : g_vertical_select
    exact_copy #(.WIDTH(1)) u_copy (
      .clk(clk),
      .d  (token[STAGE_VERTICAL-1].valid && token[STAGE_VERTICAL-1].output_pair),
      .q  (vertical_column_first[column])
    );
  end

  // Pick the window in generate loops, because Icarus takes a variable index
  // only in the last packed dimension.
  logic [8:0][7:0][15:0] picked_window;

  for (genvar row = 0; row < 9; row++) begin : g_pick_row
    for (genvar column = 0; column < 8; column++) begin : g_pick
      assign picked_window[row][column] = vertical_column_first[column] ? column_window[0][row][column]
                                                                        : column_window[1][row][column];
    end
  end

  always_ff @(posedge clk) begin
    vertical_window <= picked_window;
    vertical_fraction <= vertical_first ? token[STAGE_VERTICAL].fraction_y[0]
                                        : token[STAGE_VERTICAL+LIST_DELAY].fraction_y[1];
  end

  logic [1:0][7:0][16:0] prediction;

  for (genvar half = 0; half < 2; half++) begin : g_vertical_row
    for (genvar column = 0; column < 8; column++) begin : g_vertical_column
      logic [7:0][15:0]   taps;
      logic signed [16:0] value;

      for (genvar k = 0; k < 8; k++) begin : g_tap
        assign taps[k] = vertical_window[half+k][column];
      end

      exact_filter #(
        .INPUT_BITS (16),
        .SHIFT      (6),
        .RESULT_BITS(17)
      ) u_filter (
        .clk     (clk),
        .fraction(vertical_fraction),
        .sample  (taps),
        .result  (value)
      );

      assign prediction[half][column] = value;
    end
  end

  // delay list 0 predictions to meet list 1
  logic [LIST_DELAY-1:0][1:0][7:0][16:0] first_line;

  always_ff @(posedge clk) begin
    first_line[0] <= prediction;
    for (int stage = 1; stage < LIST_DELAY; stage++) first_line[stage] <= first_line[stage-1];
  end

  // Weighted prediction and SAD

  logic signed [17:0] difference [2][8];
  logic signed [17:0] offset     [2][8];
  logic signed [22:0] product    [2][8];
  logic signed [17:0] offset_2   [2][8];
  logic signed [22:0] weighted   [2][8];
  logic        [9:0]  clipped    [2][8];
  logic        [9:0]  original   [2][8];
  logic        [9:0]  distance   [2][8];
  logic signed [15:0] shifted    [2][8];
  logic signed [10:0] error      [2][8];

  // weight the difference of the predictions
  for (genvar half = 0; half < 2; half++) begin : g_weight_row
    for (genvar column = 0; column < 8; column++) begin : g_weight_column
      exact_multiply #(
        .A_BITS(18),
        .B_BITS(5)
      ) u_weight (
        .clk    (clk),
        .a      (difference[half][column]),
        .b      (token[STAGE_COMBINE].weight),
        .product(product[half][column])
      );
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [7:0][16:0] predicted;
      logic [7:0][16:0] delayed;
      predicted = prediction[half];
      delayed   = first_line[LIST_DELAY-1][half];
      for (int column = 0; column < 8; column++) begin
        difference[half][column] = 18'($signed(predicted[column]))
                                   - 18'($signed(delayed[column]));
        shifted[half][column] = 16'(weighted[half][column] >>> 7);
        error[half][column]   = $signed({1'b0, original[half][column]}) - $signed({1'b0, clipped[half][column]});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      logic [7:0][16:0] delayed;
      delayed = first_line[LIST_DELAY-1][half];
      for (int column = 0; column < 8; column++) begin
        // offset the list 0 prediction
        offset[half][column]   <= 18'($signed(delayed[column])) + 18'sd8;
        offset_2[half][column] <= offset[half][column];

        // add eight times the offset list 0 prediction
        weighted[half][column] <= (23'(offset_2[half][column]) <<< 3) + product[half][column];

        // round and clip
        if (shifted[half][column] < 16'sd0) clipped[half][column] <= '0;
        else if (shifted[half][column] > 16'sd1023) clipped[half][column] <= 10'd1023;
        else clipped[half][column] <= 10'(shifted[half][column]);

        // absolute error, narrow tiles use columns 4 to 7
        if (token[STAGE_ORIGINAL+1].narrow && column < 4) distance[half][column] <= '0;
        else if (error[half][column] < 11'sd0) distance[half][column] <= 10'(-error[half][column]);
        else distance[half][column] <= 10'(error[half][column]);
      end
    end
  end

  // pick original samples for the lanes
  logic       original_narrow_lanes;
  logic [1:0] original_quarter;

  assign original_narrow_lanes = token[STAGE_ORIGINAL].narrow;
  assign original_quarter      = token[STAGE_ORIGINAL].quarter;

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int column = 0; column < 8; column++) begin
        if (original_narrow_lanes)
          original[half][column] <= original_front[{original_quarter, 3'd0} + 5'(half * 4 + column - 4)];
        else
          original[half][column] <= original_front[{original_quarter[0], 4'd0} + 5'(half * 8 + column)];
      end
    end
  end

  assign original_release = token[STAGE_ORIGINAL].valid && token[STAGE_ORIGINAL].output_pair
                            && token[STAGE_ORIGINAL].release_tile;

  // sum the lanes
  logic [7:0][10:0] sum_eight;
  logic [3:0][11:0] sum_four;
  logic [1:0][12:0] sum_two;
  logic [13:0]      sum_one;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++)
      sum_eight[lane] <= 11'(distance[lane/4][(lane%4)*2]) + 11'(distance[lane/4][(lane%4)*2+1]);
    for (int lane = 0; lane < 4; lane++)
      sum_four[lane] <= 12'(sum_eight[lane*2]) + 12'(sum_eight[lane*2+1]);
    for (int lane = 0; lane < 2; lane++)
      sum_two[lane] <= 13'(sum_four[lane*2]) + 13'(sum_four[lane*2+1]);
    sum_one <= 14'(sum_two[0]) + 14'(sum_two[1]);
  end

  // accumulate over the CU
  logic        accumulate;
  logic [23:0] accumulator;
  logic [23:0] accumulator_next;

  assign accumulate       = token[STAGE_ACCUMULATE].valid && token[STAGE_ACCUMULATE].output_pair;
  assign accumulator_next = (token[STAGE_ACCUMULATE].first ? 24'd0 : accumulator) + 24'(sum_one);

  always_ff @(posedge clk) begin
    if (accumulate) accumulator <= accumulator_next;
    result.sad        <= accumulator_next;
    result.context_id <= token[STAGE_ACCUMULATE].context_id;
  end

  always_ff @(posedge clk) begin
    if (rst) result_valid <= 1'b0;
    else result_valid <= accumulate && token[STAGE_ACCUMULATE].last;
  end

  // Activity

  logic tokens_active;

  always_comb begin
    tokens_active = issue.valid;
    for (int stage = 1; stage < STAGES; stage++) tokens_active |= token[stage].valid;
  end

  assign busy = walking || original_walking || parts_reserved != 5'd0 || loaded_first
                || original_count != 5'd0 || original_pending != 5'd0 || tokens_active;

endmodule
