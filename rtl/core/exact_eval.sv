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
  input  logic [1:0][3:0][10:0][9:0] win_resp_block,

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

  localparam int LANDING_DEPTH  = 8;
  localparam int COLUMN_DEPTH   = 8;
  localparam int ORIGINAL_TILES = 16;

  // Pipeline stages, in cycles after a row is issued. The list control is
  // registered here and again in each list, so a list reads the row two
  // cycles after issue. List 1 reads eight cycles behind list 0, so both
  // lists share one set of vertical filters without collisions: a step has
  // no vertical output in its first seven rows and ends with one row that
  // has none either.
  localparam int LIST_DELAY       = 8;
  localparam int STAGE_VERTICAL   = 9;
  localparam int STAGE_RELEASE    = 11;
  localparam int STAGE_FIRST      = STAGE_VERTICAL + 6;
  localparam int STAGE_COMBINE    = STAGE_FIRST + LIST_DELAY;
  localparam int STAGE_ORIGINAL   = STAGE_COMBINE + 3;
  localparam int STAGE_ACCUMULATE = STAGE_COMBINE + 8;
  localparam int STAGES           = STAGE_ACCUMULATE + 2;

  typedef struct packed {
    logic              valid;
    logic              output_row;
    logic [2:0]        band_row;
    logic              narrow;
    logic [1:0][1:0]   fraction_y;
    logic signed [4:0] weight;
    logic [4:0]        context_id;
    logic              first;
    logic              last;
    logic              release_tile;
    logic [2:0]        release_slots;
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
  logic [2:0] slots_released;
  logic       column_start;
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
    logic              band_last;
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
      queued.band_last  = walk_column == walk_columns_last;
      queued.tall       = walk_tall;
      queued.narrow     = walk_narrow;
      queued.fraction_x = walk_fraction_x;
      queued.fraction_y = walk_fraction_y;
      queued.weight     = walk_weight;
      queued.context_id = walk_context;
      column_queue[column_write] <= queued;
    end
  end

  // Register the head of the queue. A column starts at least two cycles
  // after it is queued, because its second block must land first, so the
  // registered head is never stale when it is used.
  logic [2:0] column_read_next;

  assign column_read_next = column_read + 3'(column_start);

  always_ff @(posedge clk) next_column <= column_queue[column_read_next];

  always_ff @(posedge clk) begin
    if (rst) begin
      column_write <= '0;
      column_read  <= '0;
    end else begin
      if (part_grab && walk_part) column_write <= column_write + 3'd1;
      if (column_start) column_read <= column_read + 3'd1;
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

      parts_reserved <= parts_reserved + 5'(part_grab) - 5'(slots_released);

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

  logic [4:0]        rows_left;
  logic [3:0]        row;
  logic [2:0]        column_slot;
  logic [2:0]        step_slot;
  logic              step_first;
  logic              step_last;
  logic              step_band_last;
  logic              step_tall;
  logic              step_narrow;
  logic [1:0][1:0]   step_fraction_x;
  logic [1:0][1:0]   step_fraction_y;
  logic signed [4:0] step_weight;
  logic [4:0]        step_context;
  logic [1:0]        column_tiles;

  // Count the responses that no column has taken yet. The start conditions
  // are registered from the next counts, so that the start decision is one
  // level of logic in front of its wide fanout.
  logic [1:0][4:0] waiting_count;
  logic [1:0][4:0] waiting_next;
  logic [1:0]      column_waiting;
  logic            step_ending;
  logic [4:0]      unclaimed_next;
  logic            tiles_one;
  logic            tiles_two;

  always_comb begin
    for (int list = 0; list < 2; list++)
      waiting_next[list] = waiting_count[list] + 5'(win_resp_valid[list]) - (column_start ? 5'd4 : 5'd0);
  end

  always_ff @(posedge clk) begin
    for (int list = 0; list < 2; list++) begin
      if (rst) begin
        waiting_count[list]  <= '0;
        column_waiting[list] <= 1'b0;
      end else begin
        waiting_count[list]  <= waiting_next[list];
        column_waiting[list] <= waiting_next[list] >= 5'd4;
      end
    end
  end

  // start a column when the four halves of its two reads have landed in both lists
  always_comb begin
    column_tiles = (next_column.tall && !next_column.narrow) ? 2'd2 : 2'd1;
    column_start = &column_waiting && step_ending
                   && (next_column.prime || (column_tiles[1] ? tiles_two : tiles_one));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_left   <= '0;
      row         <= '0;
      column_slot <= '0;
      step_ending <= 1'b1;
    end else begin
      step_ending <= column_start ? next_column.prime : rows_left <= 5'd2;
      if (column_start) begin
        rows_left   <= next_column.prime ? 5'd0 : (next_column.tall ? 5'd16 : 5'd12);
        row         <= '0;
        column_slot <= column_slot + 3'd2;
      end else if (rows_left != 5'd0) begin
        rows_left <= rows_left - 5'd1;
        row       <= row + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (column_start) begin
      step_slot       <= column_slot;
      step_first      <= next_column.first;
      step_last       <= next_column.last;
      step_band_last  <= next_column.band_last;
      step_tall       <= next_column.tall;
      step_narrow     <= next_column.narrow;
      step_fraction_x <= next_column.fraction_x;
      step_fraction_y <= next_column.fraction_y;
      step_weight     <= next_column.weight;
      step_context    <= next_column.context_id;
    end
  end

  // original tile accounting
  assign unclaimed_next = original_unclaimed + 5'(o_resp_valid)
                          - ((column_start && !next_column.prime) ? 5'(column_tiles) : 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      tiles_one          <= 1'b0;
      tiles_two          <= 1'b0;
      original_count     <= '0;
      original_pending   <= '0;
      original_unclaimed <= '0;
      original_head      <= '0;
      original_tail      <= '0;
    end else begin
      original_pending <= original_pending + 5'(original_issue) - 5'(o_resp_valid);
      original_count   <= original_count + 5'(o_resp_valid) - 5'(original_release);
      original_unclaimed <= unclaimed_next;
      tiles_one          <= unclaimed_next >= 5'd1;
      tiles_two          <= unclaimed_next >= 5'd2;
      if (o_resp_valid) original_tail <= original_tail + 4'd1;
      if (original_release) original_head <= original_head + 4'd1;
    end
  end

  // Token pipeline

  token_t issue;
  token_t [STAGES-1:1] token;
  logic   issue_valid;
  logic   last_output;
  logic   last_row;
  logic   second_read;
  logic [2:0] issue_slot;
  logic [2:0] issue_row;

  // A step of 8 rows reads raw rows 8 to 14 from rows 1 to 7 of its second
  // block, and a step of 4 rows reads rows 8 to 10 from rows 5 to 7. Its last
  // row (15 or 11) only keeps the lists apart and its result is not used.
  always_comb begin
    issue_valid = rows_left != 5'd0;
    last_output = step_tall ? (row == 4'd14) : (row == 4'd10);
    last_row    = step_tall ? (row == 4'd15) : (row == 4'd11);
    second_read = row[3];
    issue_slot  = second_read ? step_slot + 3'd1 : step_slot;
    issue_row   = !second_read ? row[2:0] : 3'(row - (step_tall ? 4'd7 : 4'd3));

    issue.valid         = issue_valid;
    issue.output_row    = row >= 4'd7 && (step_tall ? row <= 4'd14 : row <= 4'd10);
    issue.band_row      = 3'(row - 4'd7);
    issue.narrow        = step_narrow;
    issue.fraction_y    = step_fraction_y;
    issue.weight        = step_weight;
    issue.context_id    = step_context;
    issue.first         = step_first && row == 4'd7;
    issue.last          = step_last && last_output;
    issue.release_tile  = step_narrow ? row == 4'd14 : (row == 4'd10 || row == 4'd14);
    issue.release_slots = !last_row ? 3'd0
                          : (step_narrow ? 3'd0 : 3'd2) + (step_band_last ? 3'd2 : 3'd0);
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

  // Release the slots of a step after list 1 has read them for the last
  // time. List 1 reads ten cycles after issue, and a new block can land two
  // cycles after the walker takes a slot.
  assign slots_released = token[STAGE_RELEASE].valid ? token[STAGE_RELEASE].release_slots : 3'd0;

  // List datapaths

  logic [1:0][7:0][7:0][15:0] column_window;
  logic                       list_select_valid;
  logic [2:0]                 list_select_slot;
  logic [2:0]                 list_select_row;
  logic [1:0][1:0]            list_fraction_x;

  always_ff @(posedge clk) begin
    if (rst) list_select_valid <= 1'b0;
    else list_select_valid <= issue_valid;
    list_select_slot <= issue_slot;
    list_select_row  <= issue_row;
    list_fraction_x  <= step_fraction_x;
  end

  for (genvar list = 0; list < 2; list++) begin : g_list
    exact_list #(
      .DELAY(list * LIST_DELAY)
    ) u_list (
      .clk           (clk),
      .rst           (rst),
      .response_valid(win_resp_valid[list]),
      .response_block(win_resp_block[list]),
      .select_valid  (list_select_valid),
      .select_slot   (list_select_slot),
      .select_row    (list_select_row),
      .fraction_x    (list_fraction_x[list]),
      .column_window (column_window[list])
    );
  end

  // Shared vertical filters

  logic                  vertical_first;
  logic                  vertical_second;
  logic [7:0][7:0][15:0] vertical_window;
  logic [1:0]            vertical_fraction;

  assign vertical_first  = token[STAGE_VERTICAL].valid && token[STAGE_VERTICAL].output_row;
  assign vertical_second = token[STAGE_VERTICAL+LIST_DELAY].valid
                           && token[STAGE_VERTICAL+LIST_DELAY].output_row;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) assert (!(vertical_first && vertical_second))
      else $error("exact_eval: both lists need the vertical filters in one cycle");
  end
`endif

  // copy the select next to each column of the multiplexer
  logic [7:0] vertical_column_first;

  for (genvar column = 0; column < 8; column++) begin : g_vertical_select
    register_copy #(.WIDTH(1)) u_copy (
      .clk(clk),
      .d  (token[STAGE_VERTICAL-1].valid && token[STAGE_VERTICAL-1].output_row),
      .q  (vertical_column_first[column])
    );
  end

  // Pick the window in generate loops, because Icarus takes a variable index
  // only in the last packed dimension.
  logic [7:0][7:0][15:0] picked_window;

  for (genvar tap = 0; tap < 8; tap++) begin : g_pick_row
    for (genvar column = 0; column < 8; column++) begin : g_pick
      assign picked_window[tap][column] = vertical_column_first[column] ? column_window[0][tap][column]
                                                                        : column_window[1][tap][column];
    end
  end

  always_ff @(posedge clk) begin
    vertical_window <= picked_window;
    vertical_fraction <= vertical_first ? token[STAGE_VERTICAL].fraction_y[0]
                                        : token[STAGE_VERTICAL+LIST_DELAY].fraction_y[1];
  end

  logic [7:0][16:0] prediction;

  for (genvar column = 0; column < 8; column++) begin : g_vertical_column
    logic [7:0][15:0]   taps;
    logic signed [16:0] value;

    for (genvar k = 0; k < 8; k++) begin : g_tap
      assign taps[k] = vertical_window[k][column];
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

    assign prediction[column] = value;
  end

  // delay list 0 predictions to meet list 1
  logic [LIST_DELAY-1:0][7:0][16:0] first_line;

  always_ff @(posedge clk) begin
    first_line[0] <= prediction;
    for (int stage = 1; stage < LIST_DELAY; stage++) first_line[stage] <= first_line[stage-1];
  end

  // Weighted prediction and SAD

  logic signed [17:0] difference [8];
  logic signed [17:0] offset     [8];
  logic signed [22:0] product    [8];
  logic signed [17:0] offset_2   [8];
  logic signed [22:0] weighted   [8];
  logic        [9:0]  clipped    [8];
  logic        [9:0]  original   [8];
  logic        [9:0]  distance   [8];
  logic signed [15:0] shifted    [8];
  logic signed [10:0] error      [8];
  logic [7:0][16:0]   delayed;

  assign delayed = first_line[LIST_DELAY-1];

  // weight the difference of the predictions
  for (genvar column = 0; column < 8; column++) begin : g_weight
    exact_multiply #(
      .A_BITS(18),
      .B_BITS(5)
    ) u_weight (
      .clk    (clk),
      .a      (difference[column]),
      .b      (token[STAGE_COMBINE].weight),
      .product(product[column])
    );
  end

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      difference[column] = 18'($signed(prediction[column])) - 18'($signed(delayed[column]));
      shifted[column]    = 16'(weighted[column] >>> 7);
      error[column]      = $signed({1'b0, original[column]}) - $signed({1'b0, clipped[column]});
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 8; column++) begin
      // offset the list 0 prediction
      offset[column]   <= 18'($signed(delayed[column])) + 18'sd8;
      offset_2[column] <= offset[column];

      // add eight times the offset list 0 prediction
      weighted[column] <= (23'(offset_2[column]) <<< 3) + product[column];

      // round and clip
      if (shifted[column] < 16'sd0) clipped[column] <= '0;
      else if (shifted[column] > 16'sd1023) clipped[column] <= 10'd1023;
      else clipped[column] <= 10'(shifted[column]);

      // absolute error, narrow tiles use columns 4 to 7
      if (token[STAGE_ORIGINAL+1].narrow && column < 4) distance[column] <= '0;
      else if (error[column] < 11'sd0) distance[column] <= 10'(-error[column]);
      else distance[column] <= 10'(error[column]);
    end
  end

  // Pick the original samples of the row. An 8 by 4 tile holds a row in 8
  // samples, a 4 by 8 tile in 4 samples for columns 4 to 7.
  logic       original_narrow_lanes;
  logic [2:0] original_row;

  assign original_narrow_lanes = token[STAGE_ORIGINAL].narrow;
  assign original_row          = token[STAGE_ORIGINAL].band_row;

  always_ff @(posedge clk) begin
    for (int column = 0; column < 8; column++) begin
      if (original_narrow_lanes && column >= 4)
        original[column] <= original_front[{original_row, 2'(column)}];
      else
        original[column] <= original_front[{original_row[1:0], 3'(column)}];
    end
  end

  assign original_release = token[STAGE_ORIGINAL].valid && token[STAGE_ORIGINAL].output_row
                            && token[STAGE_ORIGINAL].release_tile;

  // sum the lanes
  logic [3:0][10:0] sum_four;
  logic [1:0][11:0] sum_two;
  logic [12:0]      sum_one;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      sum_four[lane] <= 11'(distance[lane*2]) + 11'(distance[lane*2+1]);
    for (int lane = 0; lane < 2; lane++)
      sum_two[lane] <= 12'(sum_four[lane*2]) + 12'(sum_four[lane*2+1]);
    sum_one <= 13'(sum_two[0]) + 13'(sum_two[1]);
  end

  // accumulate over the CU
  logic        accumulate;
  logic [23:0] accumulator;
  logic [23:0] accumulator_next;

  assign accumulate       = token[STAGE_ACCUMULATE].valid && token[STAGE_ACCUMULATE].output_row;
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

  assign busy = walking || original_walking || parts_reserved != 5'd0 || rows_left != 5'd0
                || original_count != 5'd0 || original_pending != 5'd0 || tokens_active;

endmodule
