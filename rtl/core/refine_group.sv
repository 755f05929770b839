// Refinement group

module refine_group
  import bcw_pkg::*;
  import group_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [15:0]           pic_width,

  input  logic                  win_wr_valid,
  input  logic [7:0]            win_wr_row,
  input  logic [4:0]            win_wr_slot,
  input  logic [7:0][29:0]      win_wr_data,

  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  step_cmd_t             cmd,

  output logic                  result_valid,
  output step_result_t          result,

  output logic                  tgt_out_valid,
  output logic [8:0]            tgt_out_tile,
  output logic [31:0][17:0]     tgt_out_data,

  input  logic                  tgt_in_valid,
  input  logic [8:0]            tgt_in_tile,
  input  logic [31:0][17:0]     tgt_in_data,

  output logic                  o_req_valid,
  input  logic                  o_req_ready,
  output logic                  o_req_buffer,
  output logic [6:0]            o_req_x,
  output logic [6:0]            o_req_y,
  output logic                  o_req_tall,
  input  logic                  o_resp_valid,
  input  logic [31:0][9:0]      o_resp_data,

  input  logic                  ex_req_valid,
  output logic                  ex_req_ready,
  input  logic signed [12:0]    ex_req_x,
  input  logic [7:0]            ex_req_row,
  input  logic [8:0]            ex_req_ring_offset,
  output logic                  ex_resp_valid,
  output logic [7:0][10:0][9:0] ex_resp_block,
  output logic                  port_busy
);

  localparam bit WITH_CENTRE = GROUP == 1;

  // Command as the sequencer walks it
  // Positions and phases are in the tile frame, which is the picture for
  // tiles 8 wide and the transposed picture for tiles 4 wide.
  typedef struct packed {
    logic               build;
    logic               tall;
    logic               two_pass;
    logic               with_centre;
    logic [4:0]         context_id;
    logic signed [4:0]  weight;
    logic [4:0]         across_count;
    logic [9:0]         tile_count;
    logic [9:0]         last_tile;
    logic signed [13:0] read_x;
    logic [7:0]         read_row;
    logic [8:0]         ring_offset;
    logic [3:0]         page;
    logic [3:0]         build_page;
    logic               ctu_buffer;
    logic [6:0]         ctu_x;
    logic [6:0]         ctu_y;
    logic [1:0]         phase_left, phase_right, phase_up, phase_down;
    logic [1:0]         phase_x, phase_y;
    logic [3:0]         picks;
  } plan_t;

  function automatic plan_t make_plan(input step_cmd_t command);
    plan_t plan;
    logic               tall;
    logic signed [15:0] frame_x, frame_y;
    logic signed [15:0] step;
    logic signed [15:0] left, right, up, down;

    tall = command.log2_width == 4'd2;
    step = command.kind == STEP_BUILD ? 16'sd4 : 16'(command.step_size);
    frame_x = tall ? command.centre.y : command.centre.x;
    frame_y = tall ? command.centre.x : command.centre.y;
    left  = frame_x - step;
    right = frame_x + step;
    up    = frame_y - step;
    down  = frame_y + step;

    plan.build        = command.kind == STEP_BUILD;
    plan.tall         = tall;
    plan.two_pass     = command.kind != STEP_BUILD && command.step_size == 3'd1;
    plan.with_centre  = WITH_CENTRE && command.with_centre && command.kind != STEP_BUILD;
    plan.context_id   = command.context_id;
    plan.weight       = command.weight;
    plan.across_count = tall ? 5'd1 : 5'(16'd1 << (command.log2_width - 4'd3));
    plan.tile_count   = tall ? 10'(16'd1 << (command.log2_height - 4'd3))
                             : 10'(16'd1 << (command.log2_width + command.log2_height - 4'd5));
    plan.last_tile    = plan.tile_count - 10'd1;
    plan.read_x       = 14'(signed'(command.cu_x) + (command.centre.x >>> 2) - 16'sd1);
    plan.read_row     = 8'(signed'(command.cu_y) + (command.centre.y >>> 2) - 16'sd1
                           - command.window_top);
    plan.ring_offset  = command.ring_offset;
    plan.page         = command.page;
    plan.build_page   = command.build_page;
    plan.ctu_buffer   = command.ctu_buffer;
    plan.ctu_x        = command.cu_x[6:0];
    plan.ctu_y        = command.cu_y[6:0];
    plan.phase_left   = left[1:0];
    plan.phase_right  = right[1:0];
    plan.phase_up     = up[1:0];
    plan.phase_down   = down[1:0];
    plan.phase_x      = frame_x[1:0];
    plan.phase_y      = frame_y[1:0];
    plan.picks[0]     = (left >>> 2) == (frame_x >>> 2);
    plan.picks[1]     = (right >>> 2) != (frame_x >>> 2);
    plan.picks[2]     = (up >>> 2) == (frame_y >>> 2);
    plan.picks[3]     = (down >>> 2) != (frame_y >>> 2);
    return plan;
  endfunction

  // Hold the next command
  // The start row is read from the pending command only, when it is loaded
  /* verilator lint_off UNUSEDSIGNAL */
  plan_t pending, current;
  /* verilator lint_on UNUSEDSIGNAL */
  logic  pending_valid, active;
  logic  advance, last_slot;

  assign cmd_ready = !pending_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) pending_valid <= 1'b1;
      else if (pending_valid && (!active || (advance && last_slot))) pending_valid <= 1'b0;
    end
    if (cmd_valid && cmd_ready) pending <= make_plan(cmd);
  end

  // Walk the slots of the current command
  // A tall command reads one block more than it has tiles and emits tile t
  // with read t + 1. A quarter step repeats every tile with a second pass
  // from the held block.
  logic [9:0] read_index;
  logic [9:0] tile_index;
  logic [4:0] tile_column;
  logic       pass;
  logic       load_next;

  wire  repeat_slot = current.two_pass && pass;
  wire  slot_emits  = !current.tall || read_index != 10'd0 || repeat_slot;
  wire  read_slot   = !repeat_slot;

  assign last_slot = tile_index == current.last_tile
                     && (repeat_slot || !current.two_pass)
                     && slot_emits;
  assign load_next = pending_valid && (!active || (advance && last_slot));

  // Wait for the original tile of a build
  logic [4:0] original_available;
  wire  needs_original = current.build && slot_emits && read_slot;
  wire  original_ready = original_available != 5'd0;

  // Share the window port with the exact evaluator
  logic prefer_exact;
  wire  want_read  = active && read_slot && (!needs_original || original_ready);
  wire  seq_read   = want_read && (!ex_req_valid || !prefer_exact);
  wire  exact_read = ex_req_valid && (!want_read || prefer_exact);

  assign advance      = seq_read || (active && repeat_slot);
  assign ex_req_ready = exact_read;
  assign port_busy    = seq_read || exact_read;

  always_ff @(posedge clk) begin
    if (rst) prefer_exact <= 1'b0;
    else if (exact_read) prefer_exact <= 1'b0;
    else if (seq_read && ex_req_valid) prefer_exact <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (load_next) begin
      active <= 1'b1;
    end else if (advance && last_slot) begin
      active <= 1'b0;
    end

    if (load_next) begin
      current     <= pending;
      read_index  <= '0;
      tile_index  <= '0;
      tile_column <= '0;
      pass        <= 1'b0;
    end else if (advance) begin
      if (read_slot) read_index <= read_index + 10'd1;
      if (current.two_pass && slot_emits && !pass) begin
        pass <= 1'b1;
      end else if (slot_emits) begin
        pass       <= 1'b0;
        tile_index <= tile_index + 10'd1;
      end
      if (read_slot && !current.tall) begin
        if (tile_column == current.across_count - 5'd1) begin
          tile_column <= '0;
        end else begin
          tile_column <= tile_column + 5'd1;
        end
      end
    end
  end

  // Address the block of the slot
  // The address is kept in registers and stepped with the counters, so the
  // port select sees no adder.
  logic signed [12:0] slot_x;
  logic [7:0]         slot_row;

  always_ff @(posedge clk) begin
    if (load_next) begin
      slot_x   <= 13'(pending.read_x);
      slot_row <= pending.read_row;
    end else if (advance && read_slot) begin
      if (current.tall) begin
        slot_row <= slot_row + 8'd8;
      end else if (tile_column == current.across_count - 5'd1) begin
        slot_x   <= 13'(current.read_x);
        slot_row <= slot_row + 8'd4;
      end else begin
        slot_x   <= slot_x + 13'sd8;
      end
    end
  end

  // Form the slot tag
  slot_tag_t issue_tag;

  always_comb begin
    issue_tag = '0;
    issue_tag.valid       = advance;
    issue_tag.has_read    = seq_read;
    issue_tag.emit        = slot_emits;
    issue_tag.pass        = pass;
    issue_tag.two_pass    = current.two_pass;
    issue_tag.build       = current.build;
    issue_tag.tall        = current.tall;
    issue_tag.first       = tile_index == 10'd0;
    issue_tag.last        = tile_index == current.last_tile;
    issue_tag.final_slot  = last_slot;
    issue_tag.with_centre = current.with_centre;
    issue_tag.context_id  = current.context_id;
    issue_tag.weight      = current.weight;
    issue_tag.tile        = 9'(tile_index);
    issue_tag.target_tile = current.build ? {current.build_page, 5'd0} + 9'(tile_index)
                                          : {current.page, 5'd0} + 9'(tile_index);
    issue_tag.phase_a_x   = pass ? current.phase_right : current.phase_left;
    issue_tag.phase_a_y   = current.phase_y;
    issue_tag.phase_b_x   = current.phase_x;
    issue_tag.phase_b_y   = pass ? current.phase_down : current.phase_up;
    issue_tag.picks       = current.picks;
  end

  // Carry the tags down the pipeline
  // Each stage reads only the fields it needs, and synthesis drops the rest.
  /* verilator lint_off UNUSEDSIGNAL */
  slot_tag_t tags [1:STAGE_RESULT];
  slot_tag_t block_tag, filter_tag, target_tag, lane_tag, result_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic      exact_tags [1:WINDOW_LATENCY];

  always_ff @(posedge clk) begin
    tags[1] <= rst ? '0 : issue_tag;
    for (int stage = 2; stage <= STAGE_RESULT; stage++)
      tags[stage] <= rst ? '0 : tags[stage-1];
    exact_tags[1] <= !rst && exact_read;
    for (int stage = 2; stage <= WINDOW_LATENCY; stage++)
      exact_tags[stage] <= !rst && exact_tags[stage-1];
  end

  // Window store
  logic                  block_valid;
  logic [7:0][10:0][9:0] block;

  window_store window (
    .clk, .rst, .pic_width,
    .wr_valid(win_wr_valid), .wr_row(win_wr_row), .wr_slot(win_wr_slot), .wr_data(win_wr_data),
    .rd_valid(port_busy),
    .rd_x(exact_read ? ex_req_x : slot_x),
    .rd_row(exact_read ? ex_req_row : slot_row),
    .rd_ring_offset(exact_read ? ex_req_ring_offset : current.ring_offset),
    .rd_resp_valid(block_valid), .rd_block(block)
  );

  assign ex_resp_valid = exact_tags[WINDOW_LATENCY] && block_valid;
  assign ex_resp_block = block;

  // Assemble the filter block
  // A tall tile takes rows 0 to 7 of the previous read and rows 0 to 2 of
  // this one, transposed. A second pass keeps the block of the first.
  // The transposed frame is formed in generate loops, because Icarus takes
  // a variable index only in the last packed dimension.
  logic [7:0][6:0][9:0]  previous, block_left;
  logic [6:0][10:0][9:0] frame, tall_frame;

  assign block_tag = tags[STAGE_BLOCK];

  for (genvar r = 0; r < 8; r++) begin : g_block_left
    assign block_left[r] = block[r][6:0];
  end

  for (genvar r = 0; r < 7; r++) begin : g_tall_row
    for (genvar c = 0; c < 11; c++) begin : g_tall
      if (c < 8) begin : g_previous
        assign tall_frame[r][c] = previous[c][r];
      end else begin : g_block
        assign tall_frame[r][c] = block[c-8][r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_tag.has_read) previous <= block_left;
    if (block_tag.has_read && block_tag.emit) frame <= block_tag.tall ? tall_frame : block[6:0];
  end

  // Filter the candidates
  logic [31:0][11:0] pred_left, pred_right, pred_up, pred_down, pred_centre;

  assign filter_tag = tags[STAGE_BLOCK + 1];

  bilinear_tile bilinear (
    .clk,
    .in_block(frame),
    .in_phase_a_x(filter_tag.phase_a_x), .in_phase_a_y(filter_tag.phase_a_y),
    .in_phase_b_x(filter_tag.phase_b_x), .in_phase_b_y(filter_tag.phase_b_y),
    .in_pick_left(filter_tag.picks[0]), .in_pick_right(filter_tag.picks[1]),
    .in_pick_up(filter_tag.picks[2]), .in_pick_down(filter_tag.picks[3]),
    .out_left(pred_left), .out_right(pred_right), .out_up(pred_up), .out_down(pred_down),
    .out_centre(pred_centre)
  );

  // Read the target of the tile
  logic [31:0][17:0] target;

  assign target_tag = tags[STAGE_TARGET];

  target_buffer targets (
    .clk, .rst,
    .wr_valid(tgt_in_valid), .wr_tile(tgt_in_tile), .wr_data(tgt_in_data),
    .rd_valid(target_tag.valid && target_tag.emit && !target_tag.build),
    .rd_tile(target_tag.target_tile), .rd_tall(target_tag.tall),
    .rd_data(target)
  );

  // Evaluate the candidates
  wire       lane_search = lane_tag.valid && lane_tag.emit && !lane_tag.build;
  wire       lane_late   = lane_tag.pass == lane_tag.two_pass;
  // The centre section exists in group 1 only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]        section_valid, section_first, section_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]        section_done;
  logic [4:0][31:0]  section_cost;
  logic [31:0][11:0] section_pred [5];

  assign lane_tag = tags[STAGE_LANES];

  always_comb begin
    section_pred[0] = pred_left;
    section_pred[1] = pred_right;
    section_pred[2] = pred_up;
    section_pred[3] = pred_down;
    section_pred[4] = pred_centre;
    section_valid[0] = lane_search && !lane_tag.pass;
    section_valid[1] = lane_search && lane_late;
    section_valid[2] = lane_search && !lane_tag.pass;
    section_valid[3] = lane_search && lane_late;
    section_valid[4] = lane_search && !lane_tag.pass && lane_tag.with_centre;
    section_first = {5{lane_tag.first}};
    section_last  = {5{lane_tag.last}};
  end

  localparam int SECTIONS = WITH_CENTRE ? 5 : 4;

  for (genvar section = 0; section < SECTIONS; section++) begin : g_section
    cost_section cost (
      .clk, .rst,
      .in_valid(section_valid[section]), .in_first(section_first[section]),
      .in_last(section_last[section]), .in_weight(lane_tag.weight),
      .in_target(target), .in_pred(section_pred[section]),
      .out_valid(section_done[section]), .out_cost(section_cost[section])
    );
  end

  if (!WITH_CENTRE) begin : g_no_centre
    assign section_done[4] = 1'b0;
    assign section_cost[4] = '0;
  end

  // Build targets for the other group
  // The original tiles are fetched ahead into a queue, and a build slot is
  // issued only once its tile has arrived, so the builder never waits.
  logic [319:0] original_queue [ORIGINAL_DEPTH];
  logic [3:0]   queue_write, queue_read;
  logic [4:0]   original_outstanding;
  logic [9:0]   original_tile;
  logic [4:0]   original_column;
  logic [9:0]   original_row;
  wire  build_pop = lane_tag.valid && lane_tag.emit && lane_tag.build;

  assign o_req_valid  = active && current.build && original_tile != current.tile_count
                        && original_outstanding != 5'(ORIGINAL_DEPTH);
  assign o_req_buffer = current.ctu_buffer;
  assign o_req_tall   = current.tall;

  always_comb begin
    if (current.tall) begin
      o_req_x = current.ctu_x;
      o_req_y = current.ctu_y + 7'(original_tile) * 7'd8;
    end else begin
      o_req_x = current.ctu_x + 7'(original_column) * 7'd8;
      o_req_y = current.ctu_y + 7'(original_row) * 7'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      original_outstanding <= '0;
      original_available <= '0;
      queue_write        <= '0;
      queue_read         <= '0;
    end else begin
      original_outstanding <= original_outstanding + 5'(o_req_valid && o_req_ready) - 5'(build_pop);
      if (o_resp_valid) begin
        queue_write      <= queue_write + 4'd1;
      end
      original_available <= original_available + 5'(o_resp_valid)
                            - 5'(seq_read && needs_original);
      if (build_pop) queue_read <= queue_read + 4'd1;
    end

    if (load_next) begin
      original_tile   <= '0;
      original_column <= '0;
      original_row    <= '0;
    end else if (o_req_valid && o_req_ready) begin
      original_tile <= original_tile + 10'd1;
      if (original_column == current.across_count - 5'd1) begin
        original_column <= '0;
        original_row    <= original_row + 10'd1;
      end else begin
        original_column <= original_column + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (o_resp_valid) original_queue[queue_write] <= o_resp_data;
  end

  target_builder builder (
    .clk, .rst,
    .in_valid(build_pop), .in_tall(lane_tag.tall), .in_weight(lane_tag.weight),
    .in_tile(lane_tag.target_tile), .in_pred(pred_centre),
    .in_original(original_queue[queue_read]),
    .out_valid(tgt_out_valid), .out_tile(tgt_out_tile), .out_data(tgt_out_data)
  );

  // Collect the results
  // Sections that finish on the first pass of a quarter step are read from
  // their hold registers one cycle later, together with the others.
  logic [4:0][31:0] held_cost;

  assign result_tag = tags[STAGE_RESULT];

  always_ff @(posedge clk) begin
    for (int section = 0; section < 5; section++)
      if (section_done[section]) held_cost[section] <= section_cost[section];
  end

  always_ff @(posedge clk) begin
    if (rst) result_valid <= 1'b0;
    else     result_valid <= result_tag.valid && result_tag.final_slot;
    result.context_id  <= result_tag.context_id;
    result.kind        <= result_tag.build ? STEP_BUILD : STEP_SEARCH;
    result.centre_cost <= '0;
    result.cost        <= '0;
    if (!result_tag.build) begin
      result.centre_cost <= result_tag.with_centre ? held_cost[4] : 32'd0;
      if (result_tag.tall)
        result.cost <= {held_cost[1], held_cost[0], held_cost[3], held_cost[2]};
      else
        result.cost <= {held_cost[3], held_cost[2], held_cost[1], held_cost[0]};
    end
  end

endmodule
