// Refinement group

module refine_group
  import bcw_pkg::*;
  import group_pkg::*;
#(
  parameter int LIST        = 0,
  parameter int SAMPLE_BITS = bcw_pkg::SEARCH_SAMPLE_BITS,
  parameter bit ORDER_CHECK = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [15:0]           pic_width,

  input  logic                  win_wr_valid,
  input  logic [7:0]            win_wr_row,
  input  logic [4:0]            win_wr_slot,
  input  logic [7:0][29:0]      win_wr_data,
  input  logic [15:0]           win_wr_width,

  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  step_cmd_t             cmd,

  output logic                  result_valid,
  output step_result_t          result,

  output logic                  build_valid,
  output logic [8:0]            build_tile,
  output logic [31:0][17:0]     build_data,

  input  logic                  target_valid,
  input  logic [8:0]            target_tile,
  input  logic [31:0][17:0]     target_data,

  output logic [11:0]           passed_count,
  input  logic [11:0]           passed_limit,

  output logic                  o_req_valid,
  input  logic                  o_req_ready,
  output logic                  o_req_buffer,
  output logic [6:0]            o_req_x,
  output logic [6:0]            o_req_y,
  output logic                  o_req_tall,
  input  logic                  o_resp_valid,
  input  logic [31:0][9:0]      o_resp_data,

  output logic                  port_busy,
  output logic                  group_busy
);

  localparam int  SB          = SAMPLE_BITS;
  localparam int  PB          = SAMPLE_BITS + 7;
  localparam int  TB          = SAMPLE_BITS + 7;
  localparam bit  WITH_CENTRE = LIST == 1;
  localparam int  SECTIONS    = WITH_CENTRE ? 5 : 4;

  // Contents of the LUTs placed by hand
  // Under synthesis they are LUT4 instances, so that a late select stays
  // the last input of its path. Simulation evaluates the same contents.
  localparam logic [15:0] LUT_LOAD  = 16'h22A2;  // A && (!B || C && !D)
  localparam logic [15:0] LUT_STEP  = 16'h0202;  // A && !B && !C
  localparam logic [15:0] LUT_PRIME = 16'h8080;  // A && B && C
  localparam logic [15:0] LUT_BUILD = 16'h2222;  // A && !B

`ifndef SYNTHESIS
  function automatic logic lut(input logic [15:0] init, input logic a, input logic b, input logic c, input logic d);
    return init[{d, c, b, a}];
  endfunction
`endif

  // stages of a step slot, counted from its issue
  localparam int STAGE_BLOCK  = WINDOW_LATENCY + 1;
  localparam int STAGE_FRAME  = STAGE_BLOCK + 1;
  localparam int STAGE_LANES  = STAGE_FRAME + BILINEAR_LATENCY;
  localparam int STAGE_TARGET = STAGE_LANES - TARGET_LATENCY;
  localparam int STAGE_RESULT = STAGE_LANES + COST_LATENCY + 1;

  // Command as a walk of tiles
  // Positions and phases are in the tile frame, which is the picture for
  // tiles 8 wide and the transposed picture for tiles 4 wide.
  typedef struct packed {
    logic               tall;
    logic               two_pass;
    logic               with_centre;
    logic [4:0]         context_id;
    logic signed [4:0]  weight;
    weight_terms_t      terms;
    logic [4:0]         across_last;
    logic [9:0]         tile_count;
    logic [9:0]         last_tile;
    logic signed [12:0] read_x;
    logic [7:0]         read_row;
    logic [8:0]         ring_offset;
    logic [3:0]         page;
    logic               ctu_buffer;
    logic [6:0]         ctu_x;
    logic [6:0]         ctu_y;
    logic [1:0]         phase_left, phase_right, phase_up, phase_down;
    logic [1:0]         phase_x, phase_y;
    logic [3:0]         picks;
    logic               last_read;
    logic               trail;
    logic [11:0]        trail_start;
  } plan_t;

  function automatic plan_t make_plan(input step_cmd_t command);
    plan_t plan;
    logic               building, tall;
    logic [1:0]         frame_x, frame_y;
    logic [2:0]         distance;
    logic [1:0]         left, right, up, down;

    // Work on quarter-sample phases only
    building = command.kind == STEP_BUILD;
    tall     = command.log2_width == 4'd2;
    distance = building ? 3'd4 : command.step_size;
    frame_x  = tall ? command.centre.y[1:0] : command.centre.x[1:0];
    frame_y  = tall ? command.centre.x[1:0] : command.centre.y[1:0];
    left     = frame_x - distance[1:0];
    right    = frame_x + distance[1:0];
    up       = frame_y - distance[1:0];
    down     = frame_y + distance[1:0];

    plan.tall         = tall;
    plan.two_pass     = !building && command.step_size == 3'd1;
    plan.with_centre  = WITH_CENTRE && !building && command.with_centre && command.step_size == 3'd4;
    plan.context_id   = command.context_id;
    plan.weight       = command.weight;
    plan.terms        = weight_terms(command.weight);
    plan.across_last  = tall ? 5'd0 : 5'((16'd1 << (command.log2_width - 4'd3)) - 16'd1);
    plan.tile_count   = tall ? 10'(16'd1 << (command.log2_height - 4'd3))
                             : 10'(16'd1 << (command.log2_width + command.log2_height - 4'd5));
    // The count is a power of two, so the last tile is a mask without an adder
    plan.last_tile    = tall ? 10'(~(16'hFFFF << (command.log2_height - 4'd3)))
                             : 10'(~(16'hFFFF << (command.log2_width + command.log2_height - 4'd5)));
    plan.read_x       = 13'(signed'(command.cu_x) + (command.centre.x >>> 2) - 16'sd1);
    plan.read_row     = 8'(signed'(command.cu_y) + (command.centre.y >>> 2) - 16'sd1
                           - command.window_top);
    plan.ring_offset  = command.ring_offset;
    plan.page         = building ? command.build_page : command.page;
    plan.ctu_buffer   = command.ctu_buffer;
    plan.ctu_x        = command.cu_x[6:0];
    plan.ctu_y        = command.cu_y[6:0];
    // A candidate keeps the centre's sample when the step does not cross a
    // multiple of four quarter samples, which the two low bits tell.
    plan.phase_left   = left;
    plan.phase_right  = right;
    plan.phase_up     = up;
    plan.phase_down   = down;
    plan.phase_x      = frame_x;
    plan.phase_y      = frame_y;
    plan.picks[0]     = 3'(frame_x) >= distance;
    plan.picks[1]     = 3'(frame_x) + distance >= 3'd4;
    plan.picks[2]     = 3'(frame_y) >= distance;
    plan.picks[3]     = 3'(frame_y) + distance >= 3'd4;
    plan.last_read    = !building && command.last_read;
    plan.trail        = building && command.trail;
    plan.trail_start  = command.trail_start;
    return plan;
  endfunction

`ifndef SYNTHESIS
  // Check the registered copies from the end of the first reset, including
  // the first cycle of a later one, which still shows the last state.
  logic checked;

  initial checked = 1'b0;

  always_ff @(posedge clk)
    if (!rst) checked <= 1'b1;
`endif

  // Advance a walk's read address by one read
  // A wide tile reads 8 rows from one row above it, and the next tile row
  // starts 4 rows lower. A tall walk reads 8 rows further each time.
  function automatic logic [20:0] advanced_address(input logic signed [12:0] x, input logic [7:0] row,
                                                   input logic tall, input logic last_column,
                                                   input logic signed [12:0] start_x);
    if (tall)
      return {x, row + 8'd8};
    else if (last_column)
      return {start_x, row + 8'd4};
    else
      return {x + 13'sd8, row};
  endfunction

  // Take a command
  // A command waits in one register and moves on to the step or the build
  // walk when that walk's next-command register is free. Steps behind a
  // build are held up only while two builds are already queued.
  step_cmd_t incoming;
  logic      incoming_valid;
  logic      step_pending_valid, build_pending_valid;
  logic      room, incoming_build;

  wire dispatch_step  = incoming_valid && !incoming_build && !step_pending_valid;
  wire dispatch_build = incoming_valid && incoming_build && !build_pending_valid;
  wire dispatch       = dispatch_step || dispatch_build;
  wire accept         = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      incoming_valid <= 1'b0;
    end else if (accept) begin
      incoming_valid <= 1'b1;
    end else if (dispatch) begin
      incoming_valid <= 1'b0;
    end
    // Load the command whenever its register is free, so that the accept
    // drives only the counts. Its contents count only with incoming_valid.
    // The kind is decoded as the command is loaded, to keep the decode off
    // the path from the dispatch to the ready.
    if (!incoming_valid || dispatch) begin
      incoming       <= cmd;
      incoming_build <= cmd.kind == STEP_BUILD;
    end
  end

  // Plan the waiting command for either walk
  plan_t incoming_plan;

  assign incoming_plan = make_plan(incoming);

  // Walk the tiles of a step
  // Every active cycle is a slot. A tall command first reads one block more,
  // because tile t is formed from reads t and t + 1. A quarter step gives
  // every tile a second slot without a read, which the builds may use.
  /* verilator lint_off UNUSEDSIGNAL */
  plan_t step_pending, step_plan;
  /* verilator lint_on UNUSEDSIGNAL */
  logic  step_active, step_primed, step_second;
  logic [9:0] step_tile, step_left;
  logic [4:0] step_column;
  logic       step_column_last;
  logic       step_paused, step_prime_ready, step_final;

  wire step_priming   = step_plan.tall && !step_primed;
  wire step_run       = step_active && !step_paused;
  wire step_read      = step_run && !step_second;
  wire step_tile_done = !step_priming && (!step_plan.two_pass || step_second);
  logic step_at_last;
  wire step_last_slot = step_final && !step_paused;
  wire step_load      = step_pending_valid && (!step_active || step_last_slot);

  // Prime the next tall walk early
  // The last slot of a quarter step reads nothing, so a waiting tall command
  // takes its priming read there and starts with its first tile, which keeps
  // the sections busy in every cycle of a stream of such commands. A second
  // slot is never paused or priming, so the port decision needs only the
  // registered flags.
  wire step_prime_ahead = step_active && step_second && step_prime_ready;
  wire step_port        = step_active && (step_second ? step_prime_ready : !step_paused);

  // Form the walk's next state
  logic step_pending_valid_next, step_active_next, step_primed_next, step_second_next;
  logic step_two_pass_next, step_at_last_next;

  assign step_pending_valid_next = !rst && (dispatch_step || step_pending_valid && !step_load);
  assign step_active_next        = !rst && (step_load || step_active && !step_last_slot);
  assign step_primed_next        = step_load ? step_prime_ahead : step_primed || step_run && step_priming;
  assign step_second_next        = step_load ? 1'b0
                                 : step_run && !step_priming ? step_plan.two_pass && !step_second : step_second;
  assign step_two_pass_next      = step_load ? step_pending.two_pass : step_plan.two_pass;
  assign step_at_last_next       = step_load ? step_pending.last_tile == 10'd0
                                 : step_run && step_tile_done ? step_left == 10'd1 : step_at_last;

  always_ff @(posedge clk) begin
    step_pending_valid <= step_pending_valid_next;
    step_active        <= step_active_next;
    step_primed        <= step_primed_next;
    step_second        <= step_second_next;
    if (dispatch_step) step_pending <= incoming_plan;

    // Keep the slot's last-tile, final-slot and priming flags registered
    // The final-slot flag is formed for each outcome of the slot (loaded,
    // held, priming, first of two, tile done) and selected late.
    step_at_last     <= step_at_last_next;
    step_final       <= !rst && (step_load ? !(step_pending.tall && !step_prime_ahead) && !step_pending.two_pass
                                                 && step_pending.last_tile == 10'd0
                                 : !step_run ? step_final
                                 : step_priming ? !step_plan.two_pass && step_at_last
                                 : step_plan.two_pass && !step_second ? step_at_last
                                 : !step_at_last && !step_plan.two_pass && step_left == 10'd1);
    step_prime_ready <= step_at_last_next && step_pending_valid_next
                        && (dispatch_step ? incoming_plan.tall : step_pending.tall);

    // Count the tiles left as well, so the last-tile flags take no adder
    if (step_load) begin
      step_plan        <= step_pending;
      step_tile        <= '0;
      step_left        <= step_pending.last_tile;
      step_column      <= '0;
      step_column_last <= step_pending.across_last == 5'd0;
    end else if (step_run && step_tile_done) begin
      step_tile <= step_tile + 10'd1;
      step_left <= step_left - 10'd1;
      if (!step_plan.tall) begin
        step_column      <= step_column_last ? 5'd0 : step_column + 5'd1;
        step_column_last <= step_column_last ? step_plan.across_last == 5'd0
                                             : step_column + 5'd1 == step_plan.across_last;
      end
    end
  end

`ifndef SYNTHESIS
  // The core bench counts the cycles in which the group has no step to walk.
  logic starved /* verilator public_flat_rd */;

  always_ff @(posedge clk)
    starved <= !step_active && !step_pending_valid && !(incoming_valid && !incoming_build);
`endif

  // Address the step reads
  logic signed [12:0] step_x;
  logic [7:0]         step_row;

  // Select the step address last by copies of the load and the read
  // The address registers sit by the window store, far from the step walk,
  // so the load and the read are formed again beside them and each meets
  // one LUT per bit.
  logic signed [12:0] step_x_advanced;
  logic [7:0]         step_row_loaded, step_row_advanced;
  logic [20:0]        step_address_kept, step_address_next;
  logic               step_load_copy, step_read_copy;

  assign step_row_loaded = step_prime_ahead ? step_pending.read_row + 8'd8 : step_pending.read_row;
  assign {step_x_advanced, step_row_advanced} = advanced_address(step_x, step_row, step_plan.tall,
                                                                   step_column_last, step_plan.read_x);

`ifdef SYNTHESIS
  LUT4 #(.INIT(LUT_LOAD)) u_step_load (
    .A(step_pending_valid), .B(step_active), .C(step_final), .D(step_paused), .Z(step_load_copy)
  );
  LUT4 #(.INIT(LUT_STEP)) u_step_read (
    .A(step_active), .B(step_paused), .C(step_second), .D(1'b0), .Z(step_read_copy)
  );
`else
  assign step_load_copy = lut(LUT_LOAD, step_pending_valid, step_active, step_final, step_paused);
  assign step_read_copy = lut(LUT_STEP, step_active, step_paused, step_second, 1'b0);
`endif

  late_select #(.WIDTH(21)) step_keep (
    .sel(step_read_copy), .d0({step_x, step_row}), .d1({step_x_advanced, step_row_advanced}), .y(step_address_kept)
  );
  late_select #(.WIDTH(21)) step_start (
    .sel(step_load_copy), .d0(step_address_kept), .d1({step_pending.read_x, step_row_loaded}), .y(step_address_next)
  );

  always_ff @(posedge clk)
    {step_x, step_row} <= step_address_next;

  // Walk the tiles of a build
  // A build reads only in slots that the steps leave free, and a tile's
  // read waits until its original tile is in the queue, so the builder never
  // waits inside its pipeline.
  /* verilator lint_off UNUSEDSIGNAL */
  plan_t build_pending, build_plan;
  /* verilator lint_on UNUSEDSIGNAL */
  logic  build_active, build_primed;
  logic [9:0] build_index;
  logic [4:0] build_column;
  logic       build_column_last;
  logic [4:0] original_available;
  logic       build_at_last, build_whole;
  logic       build_can_read, build_can_finish;
  logic [9:0] build_left;
  logic       build_left_one;

  wire build_priming   = build_plan.tall && !build_primed;
  wire build_read      = build_can_read && !step_port;
  wire build_last_read = build_can_finish && !step_port;
  wire build_load      = build_pending_valid && (!build_active || build_last_read);

  logic build_at_last_next, build_whole_next;

  assign build_at_last_next = build_load ? build_pending.last_tile == 10'd0
                            : build_read && !build_priming ? build_left_one : build_at_last;
  assign build_whole_next   = build_load ? build_pending.last_tile == 10'd511 : build_whole;

  logic build_pending_valid_next;

  assign build_pending_valid_next = !rst && (dispatch_build || build_pending_valid && !build_load);

  always_ff @(posedge clk) begin
    build_pending_valid <= build_pending_valid_next;
    if (rst) begin
      build_active <= 1'b0;
    end else begin
      if (build_load)           build_active <= 1'b1;
      else if (build_last_read) build_active <= 1'b0;
    end
    if (dispatch_build) build_pending <= incoming_plan;

    // Keep the plan compares registered for the walk's next state
    build_at_last <= build_at_last_next;
    build_whole   <= build_whole_next;

    // Count the tiles left and flag the one before the last, so the
    // last-tile flags take no adder
    if (build_load) begin
      build_plan        <= build_pending;
      build_index       <= '0;
      build_left        <= build_pending.last_tile;
      build_left_one    <= build_pending.last_tile == 10'd1;
      build_column      <= '0;
      build_column_last <= build_pending.across_last == 5'd0;
      build_primed      <= 1'b0;
    end else if (build_read) begin
      if (build_priming) begin
        build_primed <= 1'b1;
      end else begin
        build_index    <= build_index + 10'd1;
        build_left     <= build_left - 10'd1;
        build_left_one <= build_left == 10'd2;
        if (!build_plan.tall) begin
          build_column      <= build_column_last ? 5'd0 : build_column + 5'd1;
          build_column_last <= build_column_last ? build_plan.across_last == 5'd0
                                                 : build_column + 5'd1 == build_plan.across_last;
        end
      end
    end
  end

  // Hold a trailing build behind the other group's last read
  // The other group counts the tiles that its last-reading steps have read,
  // and tile i of a build that trails a read starting at count s is written
  // only once that count is past s + i. The compare is registered, so a
  // read may lag the count by a cycle. Each next state of the build walk
  // has its own compare, because the load and read decisions come late in
  // the cycle and should only select a result.
  // Each compare of the distance d = passed_limit - trail_start, taken as
  // a signed 12-bit value, with a tile count n of at most 512 is d >= 0 and
  // d - n - 1 >= 0, and both are sign bits of one 12-bit subtraction. So
  // the walk keeps trail_start + n + 1 for the index it holds and for the
  // next one.
  logic [11:0] pending_mark, hold_mark, step_mark;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] pending_distance, plan_distance, load_margin, hold_margin, step_margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        clear_load, clear_step, clear_hold;

  always_ff @(posedge clk) begin
    if (dispatch_build) pending_mark <= incoming_plan.trail_start + 12'd1;
    if (build_load) begin
      hold_mark <= pending_mark;
      step_mark <= pending_mark + 12'd1;
    end else if (build_read && !build_priming) begin
      hold_mark <= step_mark;
      step_mark <= step_mark + 12'd1;
    end
  end

  assign pending_distance = passed_limit - build_pending.trail_start;
  assign plan_distance    = passed_limit - build_plan.trail_start;
  assign load_margin      = passed_limit - pending_mark;
  assign hold_margin      = passed_limit - hold_mark;
  assign step_margin      = passed_limit - step_mark;
  assign clear_load       = !build_pending.trail || !pending_distance[11] && !load_margin[11];
  assign clear_step       = !build_plan.trail || !plan_distance[11] && !step_margin[11];
  assign clear_hold       = !build_plan.trail || !plan_distance[11] && !hold_margin[11];

  logic signed [12:0] build_x;
  logic [7:0]         build_row;

  // Select the build address last by copies of the load and the read
  logic signed [12:0] build_x_advanced;
  logic [7:0]         build_row_advanced;
  logic [20:0]        build_address_kept, build_address_next;
  logic               build_load_copy, build_read_copy;

  assign {build_x_advanced, build_row_advanced} = advanced_address(build_x, build_row, build_plan.tall,
                                                                     build_column_last,
                                                                     build_plan.read_x);

`ifdef SYNTHESIS
  LUT4 #(.INIT(LUT_LOAD)) u_build_load (
    .A(build_pending_valid), .B(build_active), .C(build_can_finish), .D(step_port), .Z(build_load_copy)
  );
  LUT4 #(.INIT(LUT_BUILD)) u_build_read (
    .A(build_can_read), .B(step_port), .C(1'b0), .D(1'b0), .Z(build_read_copy)
  );
`else
  assign build_load_copy = lut(LUT_LOAD, build_pending_valid, build_active, build_can_finish, step_port);
  assign build_read_copy = lut(LUT_BUILD, build_can_read, step_port, 1'b0, 1'b0);
`endif

  late_select #(.WIDTH(21)) build_keep (
    .sel(build_read_copy), .d0({build_x, build_row}), .d1({build_x_advanced, build_row_advanced}),
    .y(build_address_kept)
  );
  late_select #(.WIDTH(21)) build_start (
    .sel(build_load_copy), .d0(build_address_kept), .d1({build_pending.read_x, build_pending.read_row}),
    .y(build_address_next)
  );

  always_ff @(posedge clk)
    {build_x, build_row} <= build_address_next;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (checked && (step_active && step_column_last != (step_column == step_plan.across_last)
                    || build_active && build_column_last != (build_column == build_plan.across_last)))
      $error("refine_group %0d: last column flags %b%b", LIST, step_column_last, build_column_last);
    if (checked && {step_load_copy, step_read_copy, build_load_copy, build_read_copy}
                   != {step_load, step_read, build_load, build_read})
      $error("refine_group %0d: load and read copies %b%b%b%b, reference %b%b%b%b", LIST,
             step_load_copy, step_read_copy, build_load_copy, build_read_copy, step_load, step_read, build_load, build_read);
  end
`endif

  // Request the window block
  // Step reads come first, and a build takes the port when no step reads.
  logic               read_valid;
  logic signed [12:0] read_x;
  logic [7:0]         read_row;
  logic [8:0]         read_offset;

  // Select the read address by the copies beside it
  logic [29:0] read_other, read_next;
  logic        prime_copy;

`ifdef SYNTHESIS
  LUT4 #(.INIT(LUT_PRIME)) u_prime (
    .A(step_active), .B(step_second), .C(step_prime_ready), .D(1'b0), .Z(prime_copy)
  );
`else
  assign prime_copy = lut(LUT_PRIME, step_active, step_second, step_prime_ready, 1'b0);

  always_ff @(posedge clk)
    if (checked && prime_copy != step_prime_ahead)
      $error("refine_group %0d: priming copy %b, reference %b", LIST, prime_copy, step_prime_ahead);
`endif

  late_select #(.WIDTH(30)) read_build (
    .sel(prime_copy), .d0({build_x, build_row, build_plan.ring_offset}),
    .d1({step_pending.read_x, step_pending.read_row, step_pending.ring_offset}), .y(read_other)
  );
  late_select #(.WIDTH(30)) read_step (
    .sel(step_read_copy), .d0(read_other), .d1({step_x, step_row, step_plan.ring_offset}), .y(read_next)
  );

  always_ff @(posedge clk) begin
    if (rst) read_valid <= 1'b0;
    else     read_valid <= step_port || build_read;
    {read_x, read_row, read_offset} <= read_next;
  end

  assign port_busy = read_valid;

  logic                           block_valid;
  logic [7:0][10:0][SB-1:0]       block;

  (* keep_hierarchy *)
  window_store #(.SAMPLE_BITS(SAMPLE_BITS)) window (
    .clk, .rst, .pic_width,
    .wr_valid(win_wr_valid), .wr_row(win_wr_row), .wr_slot(win_wr_slot), .wr_data(win_wr_data),
    .wr_width(win_wr_width),
    .rd_valid(read_valid), .rd_x(read_x), .rd_row(read_row), .rd_ring_offset(read_offset),
    .rd_resp_valid(block_valid), .rd_block(block)
  );

  // Form the slot tags
  typedef struct packed {
    logic              valid;
    logic              read;
    logic              capture;
    logic              tall;
    logic              second;
    logic              two_pass;
    logic              first;
    logic              last;
    logic              final_slot;
    logic              with_centre;
    logic [4:0]        context_id;
    logic signed [4:0] weight;
    weight_terms_t     terms;
    logic [8:0]        target_tile;
    logic [1:0]        phase_a_x;
    logic [1:0]        phase_a_y;
    logic [1:0]        phase_b_x;
    logic [1:0]        phase_b_y;
    logic [3:0]        picks;
    logic              last_read;
  } step_tag_t;

  typedef struct packed {
    logic              read;
    logic              completes;
    logic              tall;
    logic              last;
    logic [4:0]        context_id;
    logic signed [4:0] weight;
    logic [8:0]        tile;
    logic [1:0]        phase_x;
    logic [1:0]        phase_y;
  } build_tag_t;

  step_tag_t  step_issue;
  build_tag_t build_issue;

  always_comb begin
    step_issue = '0;
    step_issue.valid       = step_run && !step_priming;
    step_issue.read        = step_port;
    step_issue.capture     = step_read && !step_priming;
    step_issue.tall        = step_plan.tall;
    step_issue.second      = step_second;
    step_issue.two_pass    = step_plan.two_pass;
    step_issue.first       = step_tile == 10'd0;
    step_issue.last        = step_tile == step_plan.last_tile;
    step_issue.final_slot  = step_last_slot;
    step_issue.with_centre = step_plan.with_centre;
    step_issue.context_id  = step_plan.context_id;
    step_issue.weight      = step_plan.weight;
    step_issue.terms       = step_plan.terms;
    step_issue.target_tile = {step_plan.page, 5'd0} + 9'(step_tile);
    step_issue.phase_a_x   = step_second ? step_plan.phase_right : step_plan.phase_left;
    step_issue.phase_a_y   = step_plan.phase_y;
    step_issue.phase_b_x   = step_plan.phase_x;
    step_issue.phase_b_y   = step_second ? step_plan.phase_down : step_plan.phase_up;
    step_issue.picks       = step_plan.picks;
    step_issue.last_read   = step_plan.last_read;

    build_issue = '0;
    build_issue.read       = build_read;
    build_issue.completes  = !build_priming;
    build_issue.tall       = build_plan.tall;
    build_issue.last       = build_index == build_plan.last_tile;
    build_issue.context_id = build_plan.context_id;
    build_issue.weight     = build_plan.weight;
    build_issue.tile       = {build_plan.page, 5'd0} + 9'(build_index);
    build_issue.phase_x    = build_plan.phase_x;
    build_issue.phase_y    = build_plan.phase_y;
  end

  // Carry the tags down the pipeline
  // Each stage reads only the fields it needs, and synthesis drops the rest.
  /* verilator lint_off UNUSEDSIGNAL */
  step_tag_t  step_tags [1:STAGE_RESULT];
  build_tag_t build_tags [1:STAGE_FRAME];
  /* verilator lint_on UNUSEDSIGNAL */

  // Reset only the valid and read bits, to keep the reset's loads few
  // Each tag is cleared in a copy and stored whole, because Icarus takes no
  // member select of an array element on the left.
  always_ff @(posedge clk) begin
    step_tag_t  step_tag;
    build_tag_t build_tag;
    step_tag  = step_issue;
    build_tag = build_issue;
    if (rst) begin
      step_tag.valid = 1'b0;
      step_tag.read  = 1'b0;
      build_tag.read = 1'b0;
    end
    step_tags[1]  <= step_tag;
    build_tags[1] <= build_tag;
    for (int stage = 2; stage <= STAGE_RESULT; stage++) begin
      step_tag = step_tags[stage-1];
      if (rst) begin
        step_tag.valid = 1'b0;
        step_tag.read  = 1'b0;
      end
      step_tags[stage] <= step_tag;
    end
    for (int stage = 2; stage <= STAGE_FRAME; stage++) begin
      build_tag = build_tags[stage-1];
      if (rst) build_tag.read = 1'b0;
      build_tags[stage] <= build_tag;
    end
  end

  // Assemble the step frame
  // A wide tile takes rows 0 to 6 of its read. A tall tile takes eight rows
  // of the previous step read and rows 0 to 2 of this one, transposed.
  /* verilator lint_off UNUSEDSIGNAL */
  step_tag_t  step_block_tag, step_before_tag;
  build_tag_t build_block_tag, build_before_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][6:0][SB-1:0]  step_previous;
  logic [6:0][10:0][SB-1:0] step_frame_next, step_tall_frame, step_wide_frame;

  assign step_block_tag  = step_tags[STAGE_BLOCK];
  assign build_block_tag = build_tags[STAGE_BLOCK];

  for (genvar r = 0; r < 7; r++) begin : g_step_frame_row
    assign step_wide_frame[r] = block[r];
    for (genvar c = 0; c < 11; c++) begin : g_step_frame
      if (c < 8) begin : g_previous
        assign step_tall_frame[r][c] = step_previous[c][r];
      end else begin : g_block
        assign step_tall_frame[r][c] = block[c-8][r];
      end
    end
  end

  // Copy the frame controls per row
  // Each control bit would otherwise load about 1,300 flip-flops and
  // selects, so every frame row takes its own copy one stage early.
  logic [7:0] step_shift;
  logic [6:0] step_tall, capture_b;
  logic [5:1] capture_a;
  logic [7:1] build_shift, build_capture, build_tall;

  assign step_before_tag  = step_tags[STAGE_BLOCK-1];
  assign build_before_tag = build_tags[STAGE_BLOCK-1];

  for (genvar r = 0; r < 8; r++) begin : g_step_copy
    register_copy #(.WIDTH(1)) copy (.clk, .d(step_before_tag.read), .q(step_shift[r]));
  end

  for (genvar r = 0; r < 7; r++) begin : g_frame_copy
    register_copy #(.WIDTH(2)) copy (
      .clk, .d({step_before_tag.capture, step_before_tag.tall}), .q({capture_b[r], step_tall[r]})
    );
  end

  for (genvar r = 1; r < 6; r++) begin : g_capture_a_copy
    register_copy #(.WIDTH(1)) copy (.clk, .d(step_before_tag.capture), .q(capture_a[r]));
  end

  for (genvar r = 1; r < 8; r++) begin : g_build_copy
    register_copy #(.WIDTH(3)) copy (
      .clk,
      .d({build_before_tag.read, build_before_tag.read && build_before_tag.completes, build_before_tag.tall}),
      .q({build_shift[r], build_capture[r], build_tall[r]})
    );
  end

  for (genvar r = 0; r < 8; r++) begin : g_step_previous
    always_ff @(posedge clk)
      if (step_shift[r]) step_previous[r] <= block[r][6:0];
  end

  // Capture the frame once per row of each engine
  // Engine A reads rows 1 to 5 of the frame and engine B columns 1 to 9.
  // A copy per row of filters can be placed beside those filters, whose
  // first two carry chains follow the frame's route in the same cycle. The
  // tall select is shared, because its cycle from the window block has time
  // for the route to the copies.
  logic [5:1][10:0][SB-1:0] step_frame_a;
  logic [6:0][8:0][SB-1:0]  step_frame_b;

  for (genvar r = 0; r < 7; r++) begin : g_step_frame_next
    assign step_frame_next[r] = step_tall[r] ? step_tall_frame[r] : step_wide_frame[r];
  end

  for (genvar r = 1; r < 6; r++) begin : g_step_frame_a
    capture_copy #(.WIDTH(11*SB)) copy (.clk, .load(capture_a[r]), .d(step_frame_next[r]), .q(step_frame_a[r]));
  end

  for (genvar r = 0; r < 7; r++) begin : g_step_frame_b
    capture_copy #(.WIDTH(9*SB)) copy (.clk, .load(capture_b[r]), .d(step_frame_next[r][9:1]), .q(step_frame_b[r]));
  end

`ifndef SYNTHESIS
  // Check the frame copies
  // Each copy must hold its part of the frame that one register would hold.
  logic [6:0][10:0][SB-1:0] step_frame;

  always_ff @(posedge clk) begin
    if (step_block_tag.capture)
      step_frame <= step_block_tag.tall ? step_tall_frame : step_wide_frame;
  end

  // Icarus takes a part select of a frame row only at a constant row
  for (genvar r = 1; r < 6; r++) begin : g_frame_a_check
    always_ff @(posedge clk)
      if (!rst && step_frame_a[r] !== step_frame[r])
        $error("refine_group %0d: engine A copy of frame row %0d differs", LIST, r);
  end

  for (genvar r = 0; r < 7; r++) begin : g_frame_b_check
    always_ff @(posedge clk)
      if (!rst && step_frame_b[r] !== step_frame[r][9:1])
        $error("refine_group %0d: engine B copy of frame row %0d differs", LIST, r);
  end
`endif

  // Assemble the build frame
  // The build filters only the vector itself, rows 1 to 5 and columns 1 to
  // 9 of the frame.
  logic [7:1][5:1][SB-1:0]  build_previous;
  logic [4:0][8:0][SB-1:0]  build_frame, build_tall_frame, build_wide_frame;

  for (genvar r = 0; r < 5; r++) begin : g_build_frame_row
    for (genvar c = 0; c < 9; c++) begin : g_build_frame
      assign build_wide_frame[r][c] = block[r+1][c+1];
      if (c + 1 < 8) begin : g_previous
        assign build_tall_frame[r][c] = build_previous[c+1][r+1];
      end else begin : g_block
        assign build_tall_frame[r][c] = block[c-7][r+1];
      end
    end
  end

  for (genvar r = 1; r < 8; r++) begin : g_build_previous
    always_ff @(posedge clk)
      if (build_shift[r]) build_previous[r] <= block[r][5:1];
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 5; r++)
      if (build_capture[r + 1]) build_frame[r] <= build_tall[r + 1] ? build_tall_frame[r] : build_wide_frame[r];
  end

`ifndef SYNTHESIS
  // Check the slot timing
  // Every block must be one that a tag expects, so a change of the store's
  // latency shows here.
  always_ff @(posedge clk) begin
    if (!rst && block_valid != (step_block_tag.read || build_block_tag.read))
      $error("refine_group: window block without its tag");
    if (!rst && step_block_tag.read && build_block_tag.read)
      $error("refine_group: window block with two tags");
  end
`endif

  // Filter and weight the candidates
  /* verilator lint_off UNUSEDSIGNAL */
  step_tag_t frame_tag, target_tag, lane_tag, result_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [3:0][9:0][PB-1:0] grid_a;
  logic signed [5:0][7:0][PB-1:0] grid_b;

  // The stage takes its controls one cycle ahead of the frame
  assign frame_tag = step_tags[STAGE_FRAME-1];

  bilinear_tile #(.SAMPLE_BITS(SAMPLE_BITS)) bilinear (
    .clk,
    .in_frame_a(step_frame_a), .in_frame_b(step_frame_b),
    .early_phase_a_x(frame_tag.phase_a_x), .early_phase_a_y(frame_tag.phase_a_y),
    .early_phase_b_x(frame_tag.phase_b_x), .early_phase_b_y(frame_tag.phase_b_y),
    .early_weight(frame_tag.weight), .early_terms(frame_tag.terms),
    .out_grid_a(grid_a), .out_grid_b(grid_b)
  );

  // Read the target of the tile
  logic signed [31:0][TB-1:0] target;

  assign target_tag = step_tags[STAGE_TARGET];

  target_buffer #(.SAMPLE_BITS(SAMPLE_BITS)) targets (
    .clk, .rst,
    .wr_valid(target_valid), .wr_tile(target_tile), .wr_data(target_data),
    .rd_valid(target_tag.valid), .rd_tile(target_tag.target_tile),
    .rd_data(target)
  );

  // Count the tiles that the last reads have passed
  // A tile counts once its final slot has presented the read address, and
  // the count reaches the other group two registers later, well before any
  // build that it releases can land.
  wire target_final = target_tag.valid && (!target_tag.two_pass || target_tag.second);

  always_ff @(posedge clk) begin
    if (rst) passed_count <= '0;
    else if (target_final && target_tag.last_read) passed_count <= passed_count + 12'd1;
  end

`ifndef SYNTHESIS
  // Check the order of builds and last reads
  // Under core control every built tile is read by its pass's quarter step
  // before the tile is built again, and every step reads built tiles only.
  // A tile counts as read one cycle after its final address, when the
  // memory has taken it.
  if (ORDER_CHECK) begin : g_order_check
    logic [511:0] built;
    logic         read_done;
    logic [8:0]   read_tile;

    always_ff @(posedge clk) begin
      if (rst) begin
        built     <= '0;
        read_done <= 1'b0;
      end else begin
        read_done <= target_final && target_tag.two_pass;
        read_tile <= target_tag.target_tile;
        if (target_valid && built[target_tile])
          $error("refine_group %0d: tile %0d built again before its last read", LIST, target_tile);
        if (target_tag.valid && !built[target_tag.target_tile])
          $error("refine_group %0d: tile %0d read before it was built", LIST, target_tag.target_tile);
        if (read_done) built[read_tile] <= 1'b0;
        if (target_valid) built[target_tile] <= 1'b1;
      end
    end
  end
`endif

  // Evaluate the candidates
  // Sections 0 to 3 take left, right, up and down in the tile frame, and
  // section 4 the centre. Each takes the part of a weighted grid that its
  // candidate may use and the pick of the offset. A quarter step feeds left
  // and up in its first slot and right and down in its second.
  wire lane_late = lane_tag.second == lane_tag.two_pass;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]                 section_valid, section_pick;
  logic [4:0]                 section_done;
  logic [4:0][31:0]           section_cost;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [3:0][8:0][PB-1:0] across_grid [3];
  logic signed [4:0][7:0][PB-1:0] down_grid [2];

  assign lane_tag   = step_tags[STAGE_LANES];
  assign group_busy = lane_tag.valid;

  // Register the target and the grids once for every section
  // The sections take them one cycle after their controls. One shared
  // register stage replaces a copy in each section, which kept about a
  // thousand flip-flops per section.
  logic signed [31:0][TB-1:0]     lane_target;
  logic signed [3:0][9:0][PB-1:0] lane_grid_a;
  logic signed [5:0][7:0][PB-1:0] lane_grid_b;

  always_ff @(posedge clk) begin
    lane_target <= target;
    lane_grid_a <= grid_a;
    lane_grid_b <= grid_b;
  end

  for (genvar i = 0; i < 4; i++) begin : g_across_grid_row
    for (genvar j = 0; j < 9; j++) begin : g_across_grid
      assign across_grid[0][i][j] = lane_grid_a[i][j];
      assign across_grid[1][i][j] = lane_grid_a[i][j + 1];
      assign across_grid[2][i][j] = lane_grid_a[i][j + 1];
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      down_grid[0][i] = lane_grid_b[i];
      down_grid[1][i] = lane_grid_b[i + 1];
    end
    section_pick = {1'b0, lane_tag.picks};
    section_valid[0] = lane_tag.valid && !lane_tag.second;
    section_valid[1] = lane_tag.valid && lane_late;
    section_valid[2] = lane_tag.valid && !lane_tag.second;
    section_valid[3] = lane_tag.valid && lane_late;
    section_valid[4] = lane_tag.valid && !lane_tag.second && lane_tag.with_centre;
  end

  for (genvar section = 0; section < SECTIONS; section++) begin : g_section
    localparam bit DOWN = section == 2 || section == 3;

    if (DOWN) begin : g_down
      cost_section #(.SAMPLE_BITS(SAMPLE_BITS), .PICK_DOWN(1'b1)) cost (
        .clk, .rst,
        .in_valid(section_valid[section]), .in_first(lane_tag.first), .in_last(lane_tag.last),
        .in_target(lane_target), .in_grid(down_grid[section - 2]), .in_pick(section_pick[section]),
        .out_valid(section_done[section]), .out_cost(section_cost[section])
      );
    end else begin : g_across
      cost_section #(.SAMPLE_BITS(SAMPLE_BITS), .PICK_DOWN(1'b0)) cost (
        .clk, .rst,
        .in_valid(section_valid[section]), .in_first(lane_tag.first), .in_last(lane_tag.last),
        .in_target(lane_target), .in_grid(across_grid[section == 4 ? 2 : section]), .in_pick(section_pick[section]),
        .out_valid(section_done[section]), .out_cost(section_cost[section])
      );
    end
  end

  if (!WITH_CENTRE) begin : g_no_centre
    assign section_done[4] = 1'b0;
    assign section_cost[4] = '0;
  end

  // Hold the section totals
  // Sections that finish in the first slot of a quarter step are read from
  // their hold registers one cycle later, together with the others. Costs of
  // 8-bit samples are scaled by 4 to keep the weight of the rate term.
  logic [4:0][31:0] held_cost;

  always_ff @(posedge clk) begin
    for (int section = 0; section < 5; section++)
      if (section_done[section])
        held_cost[section] <= SAMPLE_BITS == 8 ? section_cost[section] << 2 : section_cost[section];
  end

  assign result_tag = step_tags[STAGE_RESULT];

  // Queue the original tiles of the builds
  // Tiles are asked for ahead, up to the depth of the queue, and a build
  // read is issued only once its tile has arrived.
  logic [32*SB-1:0] original_queue [ORIGINAL_DEPTH];
  logic [3:0]       queue_write, queue_read;
  logic [4:0]       original_outstanding;
  logic [9:0]       original_tile;
  logic [4:0]       original_column;
  logic [6:0]       original_row;
  logic [31:0][SB-1:0] original_samples;
  /* verilator lint_off UNUSEDSIGNAL */
  build_tag_t       builder_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  logic       original_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  build_tag_t builder_early_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  assign builder_tag       = build_tags[STAGE_FRAME];
  assign builder_early_tag = build_tags[STAGE_FRAME-1];

  assign o_req_buffer = build_plan.ctu_buffer;
  assign o_req_tall   = build_plan.tall;

  always_comb begin
    if (build_plan.tall) begin
      o_req_x = build_plan.ctu_x;
      o_req_y = build_plan.ctu_y + {original_tile[3:0], 3'd0};
    end else begin
      o_req_x = build_plan.ctu_x + {original_column[3:0], 3'd0};
      o_req_y = build_plan.ctu_y + {original_row[4:0], 2'd0};
    end
  end

  // Count the originals for both outcomes of the build read
  // Whether none or one is queued is kept registered, so that the read
  // conditions take no adder.
  logic [4:0] original_kept, original_taken;
  logic       original_none, original_one, original_any_kept, original_any_taken;

  assign original_kept      = original_available + 5'(o_resp_valid);
  assign original_taken     = original_kept - 5'd1;
  assign original_any_kept  = !original_none || o_resp_valid;
  assign original_any_taken = o_resp_valid ? !original_none : !original_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      original_outstanding <= '0;
      original_available   <= '0;
      original_none        <= 1'b1;
      original_one         <= 1'b0;
      queue_write          <= '0;
      queue_read           <= '0;
    end else begin
      original_outstanding <= original_outstanding + 5'(o_req_valid && o_req_ready) - 5'(original_pop);
      original_available   <= build_read && !build_priming ? original_taken : original_kept;
      original_none        <= build_read && !build_priming ? original_taken == 5'd0 : original_kept == 5'd0;
      original_one         <= build_read && !build_priming ? original_taken == 5'd1 : original_kept == 5'd1;
      if (o_resp_valid) queue_write <= queue_write + 4'd1;
      if (original_pop) queue_read <= queue_read + 4'd1;
    end

    if (build_load) begin
      original_tile   <= '0;
      original_column <= '0;
      original_row    <= '0;
    end else if (o_req_valid && o_req_ready) begin
      original_tile <= original_tile + 10'd1;
      if (original_column == build_plan.across_last) begin
        original_column <= '0;
        original_row    <= original_row + 7'd1;
      end else begin
        original_column <= original_column + 5'd1;
      end
    end
  end

  // Register the request for the next original
  // A request is made while the build has tiles left to ask for and the
  // queue has credit. Both are formed for each outcome of this cycle's
  // request, load and last read, so that the request is a register and its
  // counters take it through one LUT.
  logic request_more, request_credit;
  wire  request_fire = o_req_valid && o_req_ready;

  assign request_more   = build_load ? build_pending.tile_count != 10'd0
                        : build_active && !build_last_read
                          && (request_fire ? original_tile + 10'd1 != build_plan.tile_count
                                           : original_tile != build_plan.tile_count);
  assign request_credit = rst || (request_fire == original_pop ? original_outstanding != 5'(ORIGINAL_DEPTH)
                                  : request_fire ? original_outstanding != 5'(ORIGINAL_DEPTH - 1)
                                  : original_outstanding != 5'(ORIGINAL_DEPTH + 1));

  always_ff @(posedge clk)
    o_req_valid <= !rst && request_more && request_credit;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (checked && o_req_valid != (build_active && original_tile != build_plan.tile_count
                                   && original_outstanding != 5'(ORIGINAL_DEPTH)))
      $error("refine_group %0d: registered request %b", LIST, o_req_valid);
`endif

  // Register the port conditions of the build
  // The port decision would otherwise take the step walk's state, the
  // build's originals and its trail in one cycle. Whether the build can read
  // a tile is formed for each next state of its walk (loaded, after a
  // priming read, after a tile read, held), and the decisions only select
  // one. A tile can be read once its original is queued and its trail is
  // clear.
  logic original_load, tile_load, tile_primed, tile_advanced, tile_held;

  assign original_load = build_active ? original_any_taken : original_any_kept;
  assign tile_load     = !build_pending.tall && original_load && clear_load;
  assign tile_primed   = original_any_kept && clear_hold;
  assign tile_advanced = !build_at_last && original_any_taken && clear_step;
  assign tile_held     = build_active && !build_priming && original_any_kept && clear_hold;

  // Form the conditions with the port taken by a step and with it free
  // The step port comes from the step walk's registers, which the placer
  // may put far from the build's, so it only selects between the two.
  logic load_busy, load_free;
  logic ready_busy, ready_free, priming_busy, priming_free;
  logic at_last_busy, at_last_free, whole_busy, whole_free;

  assign load_busy    = build_pending_valid && !build_active;
  assign load_free    = build_pending_valid && (!build_active || build_can_finish);
  assign ready_busy   = load_busy ? tile_load : tile_held;
  assign ready_free   = load_free ? tile_load : !build_can_read ? tile_held
                      : build_priming ? tile_primed : tile_advanced;
  assign priming_busy = load_busy ? build_pending.tall : build_active && build_priming;
  assign priming_free = load_free ? build_pending.tall : !build_can_read && build_active && build_priming;
  assign at_last_busy = load_busy ? build_pending.last_tile == 10'd0 : build_at_last;
  assign at_last_free = load_free ? build_pending.last_tile == 10'd0
                      : build_can_read && !build_priming ? build_left_one
                      : build_at_last;
  assign whole_busy   = load_busy ? build_pending.last_tile == 10'd511 : build_whole;
  assign whole_free   = load_free ? build_pending.last_tile == 10'd511 : build_whole;

  always_ff @(posedge clk) begin
    build_can_read   <= !rst && (step_port ? ready_busy || priming_busy : ready_free || priming_free);
    build_can_finish <= !rst && (step_port ? ready_busy && at_last_busy : ready_free && at_last_free);

    // Let a whole-buffer build take group 0's port from an integer or half step
    // A group that has just finished a pass of a 128 by 128 CU would start
    // the next context's steps at once, and the other group would idle until
    // a quarter step here left slots for its next target. Group 0's step walk
    // pauses instead while such a build can read, which costs it up to 512
    // cycles and saves group 1 about a thousand. Group 1 runs pass 1 of every
    // context and is the busier group, so it does not pause, and its builds
    // take the free slots of its quarter steps.
    step_paused <= !rst && (step_port ? ready_busy && whole_busy : ready_free && whole_free)
                   && !step_two_pass_next && LIST == 0;
  end

`ifndef SYNTHESIS
  // Check the registered conditions
  // The reference keeps the original count and the trail compare as
  // registers, compares the trail by signed subtraction, and forms the
  // slot and port decisions from them in the same cycle.
  logic signed [12:0] pending_passed, plan_passed;
  logic               reference_load, reference_step, reference_hold;
  logic               original_ready, trail_clear;

  assign pending_passed = 13'(signed'(passed_limit - build_pending.trail_start));
  assign plan_passed    = 13'(signed'(passed_limit - build_plan.trail_start));
  assign reference_load = !build_pending.trail || pending_passed > 13'sd0;
  assign reference_step = !build_plan.trail || plan_passed > signed'({3'd0, build_index + 10'd1});
  assign reference_hold = !build_plan.trail || plan_passed > signed'({3'd0, build_index});

  always_ff @(posedge clk) begin
    original_ready <= !rst && (build_read && !build_priming ? original_taken != 5'd0 : original_kept != 5'd0);
    trail_clear    <= build_load ? reference_load : build_read && !build_priming ? reference_step : reference_hold;
  end

  logic reference_paused, reference_last_slot, reference_port, reference_read, reference_last_read;

  always_comb begin
    logic tile_ready;
    tile_ready          = build_active && !build_priming && original_ready && trail_clear;
    reference_paused    = tile_ready && build_whole && !step_plan.two_pass && LIST == 0;
    reference_last_slot = step_active && !reference_paused && step_tile_done && step_at_last;
    reference_port      = step_active && !reference_paused && !step_second
                          || reference_last_slot && step_second && step_pending_valid && step_pending.tall;
    reference_read      = !reference_port && (build_active && build_priming || tile_ready);
    reference_last_read = !reference_port && tile_ready && build_at_last;
  end

  always_ff @(posedge clk) begin
    if (!rst && step_final != (step_active && step_tile_done && step_at_last))
      $error("refine_group %0d: registered final slot %b", LIST, step_final);
    if (!rst && {step_paused, step_last_slot} != {reference_paused, reference_last_slot})
      $error("refine_group %0d: pause and last slot %b%b, reference %b%b", LIST,
             step_paused, step_last_slot, reference_paused, reference_last_slot);
    if (!rst && {step_port, build_read, build_last_read} != {reference_port, reference_read, reference_last_read})
      $error("refine_group %0d: port, build read and last read %b%b%b, reference %b%b%b", LIST,
             step_port, build_read, build_last_read, reference_port, reference_read, reference_last_read);
    if (!rst && build_pending_valid && clear_load != reference_load)
      $error("refine_group %0d: trail compare of the pending build %b, reference %b", LIST, clear_load, reference_load);
    if (!rst && build_active && {clear_step, clear_hold} != {reference_step, reference_hold})
      $error("refine_group %0d: trail compares %b%b, reference %b%b", LIST,
             clear_step, clear_hold, reference_step, reference_hold);
    if (!rst && step_active && (step_left != step_plan.last_tile - step_tile
                                || step_at_last != (step_tile == step_plan.last_tile)))
      $error("refine_group %0d: tiles left %0d and last-tile flag %b at tile %0d of %0d", LIST,
             step_left, step_at_last, step_tile, step_plan.last_tile);
    if (!rst && build_active && (build_left != build_plan.last_tile - build_index
                                 || build_left_one != (build_index + 10'd1 == build_plan.last_tile)))
      $error("refine_group %0d: build tiles left %0d and flag %b at tile %0d of %0d", LIST,
             build_left, build_left_one, build_index, build_plan.last_tile);
    if (!rst && incoming_valid && incoming_plan.last_tile != incoming_plan.tile_count - 10'd1)
      $error("refine_group %0d: last tile %0d of %0d tiles", LIST, incoming_plan.last_tile, incoming_plan.tile_count);
  end
`endif

  // Narrow the samples by constant indices, because Icarus takes no part
  // select after a variable index.
  logic [32*SB-1:0] original_word;

  for (genvar k = 0; k < 32; k++) begin : g_original_word
    assign original_word[SB*k +: SB] = o_resp_data[k][9 -: SB];
  end

  always_ff @(posedge clk) begin
    if (o_resp_valid) original_queue[queue_write] <= original_word;
  end

  assign original_samples = original_queue[queue_read];

  // Build targets for the other group
  logic       built_last, built_done;
  logic [4:0] built_context;

  target_builder #(.SAMPLE_BITS(SAMPLE_BITS)) builder (
    .clk, .rst,
    .in_valid(builder_tag.read && builder_tag.completes), .in_last(builder_tag.last), .in_context(builder_tag.context_id),
    .in_tall(builder_tag.tall), .in_tile(builder_tag.tile), .early_weight(builder_early_tag.weight),
    .early_phase_x(builder_early_tag.phase_x), .early_phase_y(builder_early_tag.phase_y),
    .in_frame(build_frame), .original_take(original_pop), .original_in(original_samples),
    .out_valid(build_valid), .out_last(built_last), .out_done(built_done), .out_context(built_context),
    .out_tile(build_tile), .out_data(build_data)
  );

  // Queue the results of both walks
  // Steps and builds each leave in their own command order, and a step's
  // result passes an earlier build's. A build that trails the other group's
  // read can take a thousand cycles, and the steps behind it would
  // otherwise hold this group's contexts for as long. A context has one
  // command in flight, so core control needs no order between them. The
  // commands in flight are limited to the depth of the queues.
  localparam int QB = $clog2(RESULT_DEPTH);

  logic [4:0]   build_results [RESULT_DEPTH];
  logic [QB:0]  build_write, build_take;
  logic [QB:0]  outstanding;

  logic step_waiting, build_waiting;

  // Register the finish of a step and of a build
  // Both are formed a stage early, so that the queues' flags and pointers
  // take only registers and can sit together.
  /* verilator lint_off UNUSEDSIGNAL */
  step_tag_t result_before_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic      step_finished, build_finished;

  assign result_before_tag = step_tags[STAGE_RESULT-1];
  assign build_finished    = built_done;

  always_ff @(posedge clk)
    step_finished <= !rst && result_before_tag.valid && result_before_tag.final_slot;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (checked && {step_finished, build_finished}
                   != {result_tag.valid && result_tag.final_slot, build_valid && built_last})
      $error("refine_group %0d: registered finishes %b%b", LIST, step_finished, build_finished);
`endif

  wire emit_step      = step_waiting;
  wire emit_build     = !emit_step && build_waiting;
  wire emit           = emit_step || emit_build;

  step_result_t finished;

  always_comb begin
    finished.context_id  = result_tag.context_id;
    finished.kind        = STEP_SEARCH;
    finished.centre_cost = result_tag.with_centre ? held_cost[4] : 32'd0;
    if (result_tag.tall)
      finished.cost = {held_cost[1], held_cost[0], held_cost[3], held_cost[2]};
    else
      finished.cost = {held_cost[3], held_cost[2], held_cost[1], held_cost[0]};
  end

  always_ff @(posedge clk) begin
    if (build_finished) build_results[build_write[QB-1:0]] <= built_context;
  end

  // Hold a step result for one cycle only
  // A step result is emitted in the cycle after it finishes, because the
  // step emit takes priority and the result port has no back-pressure. A
  // step result therefore never waits, and it needs a register, not a queue.
  logic step_waiting_next;

  assign step_waiting_next = !rst && step_finished;

  // Track whether the build queue holds one entry
  // A queue that takes a result is not empty next, and one that gives a
  // result is empty next only if it held one, so the waiting flag takes no
  // pointer compare. The queue holds at most RESULT_DEPTH entries.
  logic build_waiting_next, build_single;

  assign build_waiting_next = !rst && (build_finished == emit_build ? build_waiting : build_finished || !build_single);

  always_ff @(posedge clk)
    build_single <= build_finished == emit_build ? build_single
                  : build_finished ? !build_waiting : build_write == build_take + (QB+1)'(2);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && build_waiting != (build_write != build_take))
      $error("refine_group %0d: build waiting flag %b against the pointers", LIST, build_waiting);
`endif

  // Copy the emit beside the counts
  // The queues sit by their block RAM and the counts by the command
  // register, which can be half the device apart. The counts take the emit
  // from a register of their own, which forms the waiting flags' next state
  // again from the flags, so that the builder's finish crosses the group
  // once, into that register.
  logic count_emit;

  emit_copy count_copy (
    .clk, .rst, .step_finished, .build_finished, .step_waiting, .build_waiting, .build_single,
    .emit(count_emit)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && count_emit != emit) $error("refine_group %0d: emit copy %b, emit %b", LIST, count_emit, emit);
`endif

  // Count every outcome of the accept and the emit ahead of them
  // Both come late in the cycle, so they only select a count.
  logic [QB:0] outstanding_up, outstanding_down;

  assign outstanding_up   = outstanding + (QB+1)'(1);
  assign outstanding_down = outstanding - (QB+1)'(1);

  // Keep the room after each outcome registered
  // The count next cycle is the count now plus one, less one or the same,
  // so the room flags one step further are compared now and the outcome
  // selects them.
  logic room_up, room_same, room_down;
  logic room_up_2, room_down_2;

  assign room_up_2   = outstanding + (QB+1)'(2) < (QB+1)'(RESULT_DEPTH);
  assign room_down_2 = outstanding - (QB+1)'(2) < (QB+1)'(RESULT_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      room_up   <= 1'b1;
      room_same <= 1'b1;
      room_down <= 1'b0;
    end else if (accept == count_emit) begin
      room_up   <= room_up;
      room_same <= room_same;
      room_down <= room_down;
    end else if (accept) begin
      room_up   <= room_up_2;
      room_same <= room_up;
      room_down <= room_same;
    end else begin
      room_up   <= room_same;
      room_same <= room_down;
      room_down <= room_down_2;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (checked && {room_up, room_same, room_down} != {outstanding_up < (QB+1)'(RESULT_DEPTH),
                                                     outstanding < (QB+1)'(RESULT_DEPTH),
                                                     outstanding_down < (QB+1)'(RESULT_DEPTH)})
      $error("refine_group %0d: room flags %b%b%b for %0d results outstanding", LIST,
             room_up, room_same, room_down, outstanding);
`endif

  logic room_next;

  assign room_next = accept == count_emit ? room_same : accept ? room_up : room_down;

  // Register the ready
  // The command register is free next cycle when it is empty then or its
  // command moves on to a walk. A held command that is not dispatched now
  // enters no walk's next-command register, so that side needs no dispatch.
  // Only a command accepted now can meet one dispatched now, in the next
  // register of its own kind. Each side is formed with the step port taken
  // and with it free, and the accept and then the port select last. The
  // LUTs are placed by hand, so that no register is more than five LUTs from
  // the ready and the dispatch is taken once.
  localparam logic [15:0] LUT_STEP_HOLDS  = 16'h8808;  // A && B && !(C && !D)
  localparam logic [15:0] LUT_BUILD_HOLDS = 16'h0808;  // A && B && !C
  localparam logic [15:0] LUT_ROOM        = 16'h5140;  // !A && (B ? C : D)
  localparam logic [15:0] LUT_HELD_BUSY   = 16'h5DDD;  // !A || B && !(C && D)
  localparam logic [15:0] LUT_HELD_FREE   = 16'h5D5D;  // !A || B && !C
  localparam logic [15:0] LUT_HELD        = 16'h888A;  // A && (B || !C && !D)
  localparam logic [15:0] LUT_BUILD_BUSY  = 16'h07F7;  // !(A && B && !C || C && D)
  localparam logic [15:0] LUT_BUILD_FREE  = 16'h00F7;  // !(A && B && !C || D)
  localparam logic [15:0] LUT_STEP_NEXT   = 16'h00FD;  // !(A && !B && !C || D)
  localparam logic [15:0] LUT_ACCEPTED    = 16'hAC00;  // D && (C ? A : B)
  localparam logic [15:0] LUT_ACCEPT      = 16'hCAAA;  // C && D ? B : A

  logic step_holds, build_holds_free, room_held, room_accepted, command_build;
  logic held_base_busy, held_base_free, held_busy, held_free;
  logic build_next_busy, build_next_free, step_next_open, accepted_busy, accepted_free;
  logic ready_port_taken, ready_port_free, ready_next;

  assign command_build = cmd.kind == STEP_BUILD;

  // Take the walks' next-command registers as they stand
  lut_cell #(.INIT(LUT_STEP_HOLDS)) u_step_holds (
    .a(step_pending_valid), .b(step_active), .c(step_final), .d(step_paused), .z(step_holds)
  );
  lut_cell #(.INIT(LUT_BUILD_HOLDS)) u_build_holds (
    .a(build_pending_valid), .b(build_active), .c(build_can_finish), .d(1'b0), .z(build_holds_free)
  );
  lut_cell #(.INIT(LUT_ROOM)) u_room_held (
    .a(rst), .b(count_emit), .c(room_down), .d(room_same), .z(room_held)
  );
  lut_cell #(.INIT(LUT_ROOM)) u_room_accepted (
    .a(rst), .b(count_emit), .c(room_same), .d(room_up), .z(room_accepted)
  );

  // Keep the held command or free its register
  lut_cell #(.INIT(LUT_HELD_BUSY)) u_held_base_busy (
    .a(incoming_valid), .b(incoming_build), .c(build_pending_valid), .d(build_active), .z(held_base_busy)
  );
  lut_cell #(.INIT(LUT_HELD_FREE)) u_held_base_free (
    .a(incoming_valid), .b(incoming_build), .c(build_holds_free), .d(1'b0), .z(held_base_free)
  );
  lut_cell #(.INIT(LUT_HELD)) u_held_busy (
    .a(room_held), .b(held_base_busy), .c(incoming_build), .d(step_holds), .z(held_busy)
  );
  lut_cell #(.INIT(LUT_HELD)) u_held_free (
    .a(room_held), .b(held_base_free), .c(incoming_build), .d(step_holds), .z(held_free)
  );

  // Find the next register of an accepted command's kind open
  lut_cell #(.INIT(LUT_BUILD_BUSY)) u_build_next_busy (
    .a(incoming_valid), .b(incoming_build), .c(build_pending_valid), .d(build_active), .z(build_next_busy)
  );
  lut_cell #(.INIT(LUT_BUILD_FREE)) u_build_next_free (
    .a(incoming_valid), .b(incoming_build), .c(build_pending_valid), .d(build_holds_free), .z(build_next_free)
  );
  lut_cell #(.INIT(LUT_STEP_NEXT)) u_step_next (
    .a(incoming_valid), .b(incoming_build), .c(step_pending_valid), .d(step_holds), .z(step_next_open)
  );
  lut_cell #(.INIT(LUT_ACCEPTED)) u_accepted_busy (
    .a(build_next_busy), .b(step_next_open), .c(command_build), .d(room_accepted), .z(accepted_busy)
  );
  lut_cell #(.INIT(LUT_ACCEPTED)) u_accepted_free (
    .a(build_next_free), .b(step_next_open), .c(command_build), .d(room_accepted), .z(accepted_free)
  );

  // Select by the accept and then by the step port
  lut_cell #(.INIT(LUT_ACCEPT)) u_ready_busy (
    .a(held_busy), .b(accepted_busy), .c(cmd_valid), .d(cmd_ready), .z(ready_port_taken)
  );
  lut_cell #(.INIT(LUT_ACCEPT)) u_ready_free (
    .a(held_free), .b(accepted_free), .c(cmd_valid), .d(cmd_ready), .z(ready_port_free)
  );

  late_select #(.WIDTH(1)) ready_select (.sel(step_port), .d0(ready_port_free), .d1(ready_port_taken), .y(ready_next));

  always_ff @(posedge clk)
    cmd_ready <= ready_next;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (checked && cmd_ready != ((!incoming_valid || dispatch) && room))
      $error("refine_group %0d: registered ready %b, reference %b", LIST, cmd_ready, (!incoming_valid || dispatch) && room);
`endif

  // Register the finished step result for its emit
  step_result_t step_passed, result_next;

  always_ff @(posedge clk)
    step_passed <= finished;

  // Decide the select a cycle ahead
  // Whether the result is a build is registered from the waiting flags'
  // next state, one copy per word of the result, so that the flags' route
  // from the queues ends in registers beside the result.
  localparam int RESULT_WORDS = ($bits(step_result_t) + 31) / 32;

  // A build result is zero but for its context and kind
  localparam step_result_t BUILD_WORD = {5'd0, STEP_BUILD, 32'd0, 128'd0};

  logic [RESULT_WORDS-1:0] take_build;
  logic [4:0]              build_context;

  // Form each word's select beside it
  // Every copy forms the flags' next state again from the flags themselves,
  // so that only registers cross the group to the copies.
  for (genvar w = 0; w < RESULT_WORDS; w++) begin : g_select_copy
    result_select copy (
      .clk, .rst, .step_finished, .build_finished, .step_waiting, .build_waiting, .build_single,
      .take_build(take_build[w])
    );
  end

  assign build_context = build_results[build_take[QB-1:0]];

  // Select a build result or the passed step result
  for (genvar i = 0; i < $bits(step_result_t); i++) begin : g_take
    if (i >= $bits(step_result_t) - 5) begin : g_context
      assign result_next[i] = take_build[i / 32] ? build_context[i - ($bits(step_result_t) - 5)] : step_passed[i];
    end else begin : g_other
      assign result_next[i] = take_build[i / 32] ? BUILD_WORD[i] : step_passed[i];
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (checked && take_build != {RESULT_WORDS{emit_build}})
      $error("refine_group %0d: build selects %b, emit of a build %b", LIST, take_build, emit_build);
`endif

  always_ff @(posedge clk) begin
    result <= result_next;
    if (rst) begin
      build_write  <= '0;
      build_take   <= '0;
      outstanding  <= '0;
      room         <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      outstanding  <= accept == count_emit ? outstanding : accept ? outstanding_up : outstanding_down;
      room         <= room_next;
      if (build_finished) build_write <= build_write + 1'b1;
      if (emit_build)     build_take  <= build_take + 1'b1;
      result_valid <= emit;
    end
    step_waiting  <= step_waiting_next;
    build_waiting <= build_waiting_next;
  end

`ifndef SYNTHESIS
  // Check every step result against a queue of its own
  // The queue is written at each finish and read at each step emit, so any
  // step result that waits shows as more than one entry, or as an emit with
  // none written in the cycle before.
  step_result_t reference_steps [RESULT_DEPTH];
  step_result_t reference_result;
  logic [QB:0]  reference_write, reference_take;
  logic         finished_before;

  always_ff @(posedge clk) begin
    finished_before <= !rst && step_finished;
    if (rst) begin
      reference_write <= '0;
      reference_take  <= '0;
    end else begin
      if (step_finished) begin
        reference_steps[reference_write[QB-1:0]] <= finished;
        reference_write                          <= reference_write + 1'b1;
      end
      if (emit_step) reference_take <= reference_take + 1'b1;
    end
    if (checked && !rst && (reference_write - reference_take > (QB+1)'(1) || emit_step != finished_before))
      $error("refine_group %0d: step result waits, %0d held, emit %b, finished the cycle before %b", LIST,
             reference_write - reference_take, emit_step, finished_before);
  end

  // Check the result against a read of the queues in its own cycle
  always_ff @(posedge clk) begin
    if (emit_build) begin
      reference_result            <= '0;
      reference_result.context_id <= build_results[build_take[QB-1:0]];
      reference_result.kind       <= STEP_BUILD;
    end else begin
      reference_result <= reference_steps[reference_take[QB-1:0]];
    end
    if (!rst && result_valid && result != reference_result)
      $error("refine_group %0d: result %h, reference %h", LIST, result, reference_result);
  end
`endif

endmodule
