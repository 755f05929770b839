// Context engine and decision

module core_engine
  import bcw_pkg::*;
  import core_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // new contexts from the launcher
  input  logic                  new_valid,
  output logic                  new_ready,
  input  logic [4:0]            new_context,
  input  logic [4:0]            new_job,
  input  logic [2:0]            new_index,

  // job table, written by the launcher
  input  logic                  job_write,
  input  logic [4:0]            job_write_id,
  input  job_info_t             job_write_info,

  input  param_set_t [3:0]      params,

  // groups
  output logic [1:0]            cmd_valid,
  input  logic [1:0]            cmd_ready,
  output step_cmd_t [1:0]       cmd,
  input  logic [1:0]            result_valid,
  input  step_result_t [1:0]    result,

  // target pages
  output logic [1:0]            page_request_valid,
  output page_request_t         page_request,
  output logic [1:0]            page_release_valid,
  output logic [3:0]            page_release,
  output logic [2:0]            page_release_size_log2,
  output logic [1:0]            page_trail_valid,
  input  logic [1:0]            grant_valid,
  output logic [1:0]            grant_ready,
  input  logic [1:0][4:0]       grant_context,
  input  logic [1:0][3:0]       grant_page,

  // finished contexts
  output logic                  outcome_valid,
  output context_outcome_t      outcome,
  output logic [4:0]            next_outcome_job,
  output logic                  context_free_valid,
  output logic [4:0]            context_free
);

  localparam int STAGES       = 12;
  localparam int OUTPUT_DEPTH = 16;
  localparam int SOURCES      = 5;

  // Events not yet seen in a command queue's count when one is admitted:
  // the one in the take stage, those in the STAGES stages, the new one, and
  // one more because the room flags lag the counts by a cycle.
  localparam int PENDING      = STAGES + 3;

  // job fields read by the search stages
  typedef struct packed {
    mv_t        mvp0;
    mv_t        mvp1;
    logic [1:0] param_set;
    logic       index_coded;
  } job_search_t;

  // job fields read when the commands are formed
  typedef struct packed {
    logic [15:0]        cu_x;
    logic [15:0]        cu_y;
    logic [3:0]         log2_width;
    logic [3:0]         log2_height;
    logic signed [15:0] window_top;
    logic [1:0][8:0]    ring_offset;
    logic               ctu_buffer;
    logic [2:0]         size_log2;
  } job_place_t;

  // job fields read in stage 11, with the start vectors
  typedef struct packed {
    job_place_t place;
    mv_t [1:0]  start;
  } job_late_t;

  // context fields read by the search stages, with the bits of the held
  // vector and index and of the centre, kept from the pass's first lookup
  typedef struct packed {
    logic [4:0]  job_id;
    logic [2:0]  index;
    mv_t         mv0;
    mv_t         mv1;
    logic [2:0]  pass;
    logic [1:0]  step;
    logic [10:0] held_bits;
    logic [7:0]  centre_x_bits;
    logic [7:0]  centre_y_bits;
  } context_search_t;

  // context fields read only by the last stages
  typedef struct packed {
    mv_t        pass_start;
    logic       moved_before;
    logic [3:0] page;
  } context_late_t;

  // event and context fields carried down the pipeline
  typedef struct packed {
    event_kind_t kind;
    logic        group;
    logic [4:0]  context_id;
    logic [4:0]  job_id;
    logic [2:0]  index;
    logic [3:0]  page;
    logic [2:0]  pass;
    logic [1:0]  step;
    logic        moving;
    logic [10:0] held_bits;
    logic [7:0]  centre_x_bits;
    logic [7:0]  centre_y_bits;
    mv_t         centre;
    mv_t         held;
  } flow_t;

  // Every context has at most one command or page request outstanding, so
  // 32-entry result queues can never overflow, and a result can wait in a
  // table indexed by its context until its event reads it. The queues carry
  // only the context and the kind. The groups have no result backpressure,
  // which is why these queues exist.

  // register the results, which come from the far halves of the die
  logic [1:0]         arrived;
  step_result_t [1:0] arrival;

  always_ff @(posedge clk) begin
    if (rst) arrived <= '0;
    else arrived <= result_valid;
    arrival <= result;
  end

  // queue the result order
  logic [1:0]      step_direct;
  logic [1:0]      queued_step_valid;
  logic [1:0]      queued_step_pop;
  logic [1:0][5:0] queued_step;
  logic [1:0]      step_space;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][5:0] step_count;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar group = 0; group < 2; group++) begin : g_results
    core_fifo #(.WIDTH(6), .DEPTH(32)) results (
      .clk, .rst,
      .in_valid(arrived[group] && !step_direct[group]), .in_ready(step_space[group]),
      .in_data({arrival[group].kind == STEP_BUILD, arrival[group].context_id}),
      .out_valid(queued_step_valid[group]), .out_ready(queued_step_pop[group]), .out_data(queued_step[group]),
      .count(step_count[group])
    );
  end

  // queue the commands
  // A queued command leaves out what its group can be given by wiring. The
  // build page repeats the page, the kind is a search or a build, and a
  // trail start is a multiple of 512. The middle runs from cu_x to
  // with_centre.
  typedef struct packed {
    logic [4:0]   context_id;
    logic         build;
    logic [105:0] middle;
    logic [3:0]   page;
    logic [2:0]   flags;
    logic [2:0]   trail_block;
  } queued_cmd_t;

  logic [1:0]          cmd_push;
  /* verilator lint_off UNUSEDSIGNAL */
  step_cmd_t           cmd_next;
  /* verilator lint_on UNUSEDSIGNAL */
  queued_cmd_t         cmd_queued;
  logic [1:0][4:0]     cmd_count;

  assign cmd_queued = {cmd_next.context_id, cmd_next.kind[0], cmd_next.cu_x, cmd_next.cu_y, cmd_next.log2_width,
                       cmd_next.log2_height, cmd_next.window_top, cmd_next.ring_offset, cmd_next.centre,
                       cmd_next.step_size, cmd_next.weight, cmd_next.with_centre, cmd_next.page, cmd_next.ctu_buffer,
                       cmd_next.last_read, cmd_next.trail, cmd_next.trail_start[11:9]};

  // The admission check keeps room, so the command queues never refuse.
  logic [1:0] cmd_space;

  for (genvar group = 0; group < 2; group++) begin : g_commands
    queued_cmd_t queued;

    core_fifo #(.WIDTH($bits(queued_cmd_t)), .DEPTH(OUTPUT_DEPTH)) commands (
      .clk, .rst,
      .in_valid(cmd_push[group]), .in_ready(cmd_space[group]), .in_data(cmd_queued),
      .out_valid(cmd_valid[group]), .out_ready(cmd_ready[group]), .out_data(queued),
      .count(cmd_count[group])
    );

    // rebuild the command
    assign cmd[group] = {queued.context_id, 1'b0, queued.build, queued.middle, queued.page, queued.page,
                         queued.flags, queued.trail_block, 9'd0};
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(arrived[0] && !step_space[0])) else $error("core_engine: group 0 result lost");
      assert (!(arrived[1] && !step_space[1])) else $error("core_engine: group 1 result lost");
      assert (!(cmd_push[0] && !cmd_space[0])) else $error("core_engine: group 0 command lost");
      assert (!(cmd_push[1] && !cmd_space[1])) else $error("core_engine: group 1 command lost");
    end
  end
`endif

  // Hold the head of each result queue in a register next to the arbiter,
  // because the queue memories are too far away for the event mux. A result
  // that meets an empty queue and an empty register goes straight in.
  logic [SOURCES-1:0] take;
  logic [1:0]         step_valid;
  logic [1:0][5:0]    step_head;

  assign step_direct     = arrived & ~queued_step_valid & ~step_valid;
  assign queued_step_pop = queued_step_valid & (~step_valid | take[1:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= '0;
    end else begin
      for (int group = 0; group < 2; group++) begin
        if (queued_step_pop[group] || step_direct[group]) step_valid[group] <= 1'b1;
        else if (take[group]) step_valid[group] <= 1'b0;
      end
    end
    for (int group = 0; group < 2; group++) begin
      if (queued_step_pop[group]) step_head[group] <= queued_step[group];
      else if (step_direct[group]) step_head[group] <= {arrival[group].kind == STEP_BUILD, arrival[group].context_id};
    end
  end

  // Take grants and new contexts into one-entry buffers, so that their
  // ready signals come from registers and not from the arbiter. Ready is
  // asserted only with valid, because the launcher counts its contexts on
  // ready alone, and never in reset.
  logic [1:0]      grant_held;
  logic [1:0][4:0] grant_held_context;
  logic [1:0][3:0] grant_held_page;
  logic            new_held;
  logic [4:0]      new_held_context;
  logic [4:0]      new_held_job;
  logic [2:0]      new_held_index;

  assign grant_ready = {2{!rst}} & grant_valid & (~grant_held | take[3:2]);
  assign new_ready   = !rst && new_valid && (!new_held || take[4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_held <= '0;
      new_held   <= 1'b0;
    end else begin
      for (int group = 0; group < 2; group++) begin
        if (grant_valid[group] && grant_ready[group]) grant_held[group] <= 1'b1;
        else if (take[2 + group]) grant_held[group] <= 1'b0;
      end
      if (new_valid && new_ready) new_held <= 1'b1;
      else if (take[4]) new_held <= 1'b0;
    end
    for (int group = 0; group < 2; group++) begin
      if (!grant_held[group] || take[2 + group]) begin
        grant_held_context[group] <= grant_context[group];
        grant_held_page[group]    <= grant_page[group];
      end
    end
    if (!new_held || take[4]) begin
      new_held_context <= new_context;
      new_held_job     <= new_job;
      new_held_index   <= new_index;
    end
  end

  // Admit an event only while the command queue that it may feed has room
  // for the whole pipeline, so that a busy group holds back only its own
  // work. A step result feeds its own group and a build result or a grant
  // the other one. A result queue being taken may show a head of either
  // kind next, so it needs room in both. Page requests need no check, one
  // per context at most.
  logic [1:0]         room;
  logic [SOURCES-1:0] roomy;

  always_ff @(posedge clk) begin
    if (rst) room <= '0;
    else room <= {cmd_count[1] <= 5'(OUTPUT_DEPTH - PENDING), cmd_count[0] <= 5'(OUTPUT_DEPTH - PENDING)};
  end

`ifndef SYNTHESIS
  // A queue can gain at most one command while its room flag is formed.
  always_ff @(posedge clk) begin
    if (!rst)
      for (int group = 0; group < 2; group++)
        assert (!room[group] || cmd_count[group] <= 5'(OUTPUT_DEPTH - PENDING + 1))
        else $error("core_engine: room flag of group %0d behind its queue", group);
  end
`endif

  // Name each group's head by a constant, because Icarus takes a variable
  // index only in the last packed dimension.
  always_comb begin
    roomy[0] = take[0] ? room == 2'b11 : room[step_head[0][5] ? 1 : 0];
    roomy[1] = take[1] ? room == 2'b11 : room[step_head[1][5] ? 0 : 1];
    roomy[2] = room[1];
    roomy[3] = room[0];
    roomy[4] = 1'b1;
  end

  // pick an event, round robin
  // A source being taken stays eligible only if its next entry will be in
  // place by the following cycle.
  logic [SOURCES-1:0] eligible;
  logic [SOURCES-1:0] later;
  logic [2:0]         source;
  logic               admit;

  assign eligible = roomy & {new_held && !take[4], grant_held & ~take[3:2], step_valid & (~take[1:0] | queued_step_valid)};

  // take the lowest source after the last one, else the lowest
  always_comb begin
    logic [SOURCES-1:0] pool;
    pool   = (eligible & later) != '0 ? eligible & later : eligible;
    source = '0;
    for (int k = SOURCES - 1; k >= 0; k--)
      if (pool[k]) source = 3'(k);
  end

  assign admit = eligible != '0;

  // register the choice, and take the entry in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      take  <= '0;
      later <= '1;
    end else begin
      for (int k = 0; k < SOURCES; k++) take[k] <= admit && source == 3'(k);
      if (admit)
        for (int k = 0; k < SOURCES; k++) later[k] <= 3'(k) > source;
    end
  end

  // form the event
  flow_t incoming;

  always_comb begin
    logic       which;
    logic [5:0] head;
    incoming = '0;
    which    = take[1] || take[3];
    head     = step_head[which];
    incoming.group = which;
    if (take[0] || take[1]) begin
      if (head[5]) incoming.kind = EVENT_BUILD;
      else         incoming.kind = EVENT_STEP;
      incoming.context_id = head[4:0];
    end else if (take[2] || take[3]) begin
      incoming.kind       = EVENT_GRANT;
      incoming.context_id = grant_held_context[which];
      incoming.page       = grant_held_page[which];
    end else begin
      incoming.kind       = EVENT_NEW;
      incoming.context_id = new_held_context;
      incoming.job_id     = new_held_job;
      incoming.index      = new_held_index;
    end
  end

  // pages of a target, as a power of two
  function automatic logic [2:0] target_size(input logic [3:0] log2_width, input logic [3:0] log2_height);
    logic [3:0] samples_log2;
    samples_log2 = log2_width + log2_height;
    return samples_log2 > 4'd10 ? 3'(samples_log2 - 4'd10) : 3'd0;
  endfunction

  // keep the context and job tables, each split by the stage that reads it
  // Every table but the searched contexts is read only into a stage
  // register, so they sit in block RAM and give the old value on a
  // collision. The checks below show that no read meets a write to its own
  // entry, so the tables need no bypass.
  (* ram_style = "block", no_rw_check *) context_late_t contexts_late [CONTEXTS];
  (* ram_style = "block", no_rw_check *) logic [33:0]   best_costs [CONTEXTS];
  (* ram_style = "block", no_rw_check *) job_search_t   jobs [JOBS_IN_FLIGHT];
  (* ram_style = "block", no_rw_check *) job_late_t     jobs_late [JOBS_IN_FLIGHT];

  logic            context_write;
  logic            late_write;
  logic            best_write;
  logic [4:0]      context_write_id;
  context_search_t context_write_value;
  context_late_t   late_write_value;
  logic [33:0]     best_write_value;

  job_search_t     job_write_search;
  job_place_t      job_write_place;

  always_comb begin
    job_write_search.mvp0        = job_write_info.mvp0;
    job_write_search.mvp1        = job_write_info.mvp1;
    job_write_search.param_set   = job_write_info.param_set;
    job_write_search.index_coded = 5'(job_write_info.log2_width) + 5'(job_write_info.log2_height) >= 5'd8;
    job_write_place.cu_x         = job_write_info.cu_x;
    job_write_place.cu_y         = job_write_info.cu_y;
    job_write_place.log2_width   = job_write_info.log2_width;
    job_write_place.log2_height  = job_write_info.log2_height;
    job_write_place.window_top   = job_write_info.window_top;
    job_write_place.ring_offset  = job_write_info.ring_offset;
    job_write_place.ctu_buffer   = job_write_info.ctu_buffer;
    job_write_place.size_log2    = target_size(job_write_info.log2_width, job_write_info.log2_height);
  end

  always_ff @(posedge clk) begin
    if (late_write) contexts_late[context_write_id] <= late_write_value;
    if (best_write) best_costs[context_write_id] <= best_write_value;
    if (job_write) begin
      jobs[job_write_id]      <= job_write_search;
      jobs_late[job_write_id] <= {job_write_place, job_write_info.mv1, job_write_info.mv0};
    end
  end

  // Each stage register carries the whole flow record, and synthesis drops
  // the fields that later stages do not read.
  logic [STAGES-1:1] valid;
  /* verilator lint_off UNUSEDSIGNAL */
  flow_t flow1, flow2, flow3, flow4, flow5, flow6, flow7, flow8, flow9, flow10, flow11, flow12;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (rst) valid <= '0;
    else valid <= {valid[STAGES-2:1], take != '0};
  end

  // stage 1, read the context
  // The context table is split in quarters, each with its own copy of the
  // read address, because one address register cannot reach every cell of
  // the table in a cycle. The quarters are cut on the 4-bit columns of the
  // distributed RAM, so no column is left part empty.
  localparam int CONTEXT_SLICES    = 4;
  localparam int CONTEXT_COLUMNS   = ($bits(context_search_t) + 3) / 4;
  localparam int CONTEXT_WORD_BITS = 4 * CONTEXT_COLUMNS;

  function automatic int slice_first(input int slice);
    return 4 * (slice * (CONTEXT_COLUMNS / CONTEXT_SLICES)
                + (slice < CONTEXT_COLUMNS % CONTEXT_SLICES ? slice : CONTEXT_COLUMNS % CONTEXT_SLICES));
  endfunction

  logic [CONTEXT_WORD_BITS-1:0] context_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CONTEXT_WORD_BITS-1:0] context_read;
  /* verilator lint_on UNUSEDSIGNAL */

  assign context_word = CONTEXT_WORD_BITS'(context_write_value);

  for (genvar slice = 0; slice < CONTEXT_SLICES; slice++) begin : g_contexts
    localparam int FIRST = slice_first(slice);
    localparam int BITS  = slice_first(slice + 1) - FIRST;

    logic [BITS-1:0] entries [CONTEXTS];
    logic [4:0]      address;

    register_copy #(.WIDTH(5)) address_copy (.clk, .d(incoming.context_id), .q(address));

    always_ff @(posedge clk) begin
      if (context_write) entries[context_write_id] <= context_word[FIRST +: BITS];
    end

    assign context_read[FIRST +: BITS] = entries[address];
  end

  always_ff @(posedge clk) begin
    flow1 <= incoming;
  end

  // The context's vectors are registered as read, and stage 2 sorts them
  // into the centre and the held vector, because the moving flag that picks
  // them comes out of the table too late to reach 64 selects in stage 1.
  mv_t [1:0] vectors2;

  always_ff @(posedge clk) begin
    context_search_t entry;
    flow_t           next;
    // A new context takes its vectors in stage 11, and its bits are kept
    // only from its first build, so only these fields start here.
    entry = context_search_t'(context_read[$bits(context_search_t)-1:0]);
    if (flow1.kind == EVENT_NEW) begin
      entry.job_id = flow1.job_id;
      entry.index  = flow1.index;
      entry.pass   = 3'd1;
      entry.step   = 2'd0;
    end
    next               = flow1;
    next.job_id        = entry.job_id;
    next.index         = entry.index;
    next.pass          = entry.pass;
    next.step          = entry.step;
    next.held_bits     = entry.held_bits;
    next.centre_x_bits = entry.centre_x_bits;
    next.centre_y_bits = entry.centre_y_bits;
    next.moving        = entry.pass[0];
    flow2          <= next;
    vectors2       <= {entry.mv1, entry.mv0};
  end

  // read the job of the event
  /* verilator lint_off UNUSEDSIGNAL */
  context_search_t stored_context;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]      search_job;
  job_search_t     job2;

  assign stored_context = context_search_t'(context_read[$bits(context_search_t)-1:0]);
  assign search_job     = flow1.kind == EVENT_NEW ? flow1.job_id : stored_context.job_id;

  always_ff @(posedge clk) job2 <= jobs[search_job];

  // stage 2, read the job and form the lookup operands
  // A step looks up its four neighbours. A build looks up the centre and the
  // held vector, whose bits a pass keeps. A new context looks up nothing and
  // takes its vectors in stage 11.
  logic             side3;
  logic             index_coded3;
  logic [3:0][15:0] operand3;
  logic [3:0][15:0] predictor3;
  (* keep *) logic [4:0][1:0] param_set3;

  logic        side2;
  logic [15:0] step2;
  logic [15:0] right2;
  logic [15:0] down2;
  mv_t         centre2;
  mv_t         held2;

  assign centre2 = flow2.moving ? vectors2[1] : vectors2[0];
  assign held2   = flow2.moving ? vectors2[0] : vectors2[1];

  assign side2 = flow2.kind == EVENT_STEP;
  assign step2 = side2 ? 16'(16'sd4 >>> flow2.step) : 16'd0;

  // add the step, or pass the held vector of a build, in the carry chain
  select_adder #(.WIDTH(16)) right (.a(step2), .b(centre2.x), .d(held2.x), .select(side2), .sum(right2));
  select_adder #(.WIDTH(16)) down (.a(step2), .b(centre2.y), .d(held2.y), .select(side2), .sum(down2));

  always_ff @(posedge clk) begin
    job_search_t job;
    mv_t         predictor_moving;
    mv_t         predictor_held;
    job              = job2;
    predictor_moving = flow2.moving ? job.mvp1 : job.mvp0;
    predictor_held   = flow2.moving ? job.mvp0 : job.mvp1;
    operand3[0]   <= centre2.x - step2;
    operand3[1]   <= right2;
    operand3[2]   <= centre2.y - step2;
    operand3[3]   <= down2;
    predictor3[0] <= predictor_moving.x;
    predictor3[1] <= side2 ? predictor_moving.x : predictor_held.x;
    predictor3[2] <= predictor_moving.y;
    predictor3[3] <= side2 ? predictor_moving.y : predictor_held.y;
    side3         <= side2;
    param_set3    <= {5{job.param_set}};
    index_coded3  <= job.index_coded;
    flow3         <= flow2;
    flow3.centre  <= centre2;
    flow3.held    <= held2;
  end

  // MVD class of a magnitude, as mvd_class gives it
  function automatic logic [3:0] magnitude_class(input logic [16:0] magnitude);
    logic [3:0] length;
    length = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++)
      if (magnitude[bit_index]) length = 4'(bit_index + 1);
    if (magnitude[16:15] != 2'b00) length = 4'd15;
    return length;
  endfunction

  // The job's parameter set is read in the stage that uses it, and its
  // number is carried down instead of its tables. A set is committed only
  // while no job uses it, so its tables do not change under a job.

  // stage 3, subtract the predictors and take the magnitudes
  // Both differences are formed side by side and the sign of one picks the
  // magnitude, so stage 4 starts its class from a register.
  logic [3:0][16:0] magnitude4;
  logic [7:0]       index_bits4;
  logic [1:0]       lambda_set4;
  logic             side4;
  logic [3:0][15:0] operand4;
  (* keep *) logic [3:0][1:0] param_set4;

  logic [4:0][7:0] idx_bits;

  slice_select #(.WIDTH(40)) index_table (
    .d0(params[0].idx_bits), .d1(params[1].idx_bits), .d2(params[2].idx_bits), .d3(params[3].idx_bits),
    .sel(param_set3[4]), .y(idx_bits)
  );

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [16:0] forward;
      logic [16:0] backward;
      forward       = 17'(signed'(operand3[k])) - 17'(signed'(predictor3[k]));
      backward      = 17'(signed'(predictor3[k])) - 17'(signed'(operand3[k]));
      magnitude4[k] <= forward[16] ? backward : forward;
    end
    index_bits4 <= index_coded3 ? idx_bits[flow3.index] : 8'd0;
    lambda_set4 <= param_set3[4];
    param_set4  <= param_set3[3:0];
    side4       <= side3;
    operand4    <= operand3;
    flow4       <= flow3;
  end

  // stage 4, classify the differences and pick the job's bit table
  logic [3:0][3:0]  class5;
  logic [15:0][7:0] mvd_bits5;
  logic [7:0]       index_bits5;
  logic [1:0]       lambda_set5;
  logic             side5;
  logic [3:0][15:0] operand5;

  logic [3:0][31:0] quarter_bits;

  // Each quarter of the bit table has its own copy of the set number, which
  // would otherwise fan out to every multiplexer of the four sets.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_bit_tables
    slice_select #(.WIDTH(32)) select (
      .d0(params[0].mvd_bits[4*quarter +: 4]), .d1(params[1].mvd_bits[4*quarter +: 4]),
      .d2(params[2].mvd_bits[4*quarter +: 4]), .d3(params[3].mvd_bits[4*quarter +: 4]),
      .sel(param_set4[quarter]), .y(quarter_bits[quarter])
    );
  end

  always_ff @(posedge clk) begin
    mvd_bits5 <= quarter_bits;
    for (int k = 0; k < 4; k++) class5[k] <= magnitude_class(magnitude4[k]);
    index_bits5 <= index_bits4;
    lambda_set5 <= lambda_set4;
    side5       <= side4;
    operand5    <= operand4;
    flow5       <= flow4;
  end

  // stage 5, look up the bits
  logic [3:0][7:0]  bits6;
  logic [7:0]       index_bits6;
  logic [1:0]       lambda_set6;
  logic             side6;
  logic [3:0][15:0] operand6;

  // Look up each class in two levels of four-way selects, by its low and
  // then its high bits.
  logic [3:0][7:0] class_bits;

  for (genvar k = 0; k < 4; k++) begin : g_lookups
    logic [3:0][7:0] quarter;

    for (genvar q = 0; q < 4; q++) begin : g_quarters
      slice_select #(.WIDTH(8)) low (
        .d0(mvd_bits5[4*q]), .d1(mvd_bits5[4*q + 1]), .d2(mvd_bits5[4*q + 2]), .d3(mvd_bits5[4*q + 3]),
        .sel(class5[k][1:0]), .y(quarter[q])
      );
    end

    slice_select #(.WIDTH(8)) high (
      .d0(quarter[0]), .d1(quarter[1]), .d2(quarter[2]), .d3(quarter[3]), .sel(class5[k][3:2]), .y(class_bits[k])
    );
  end

  always_ff @(posedge clk) begin
    bits6       <= class_bits;
    index_bits6 <= index_bits5;
    lambda_set6 <= lambda_set5;
    side6       <= side5;
    operand6    <= operand5;
    flow6       <= flow5;
  end

  // stage 6, count the bits of each candidate
  // A build puts the held vector and index in the first sum, which is the
  // held bits that the pass keeps.
  logic [4:0][10:0] sum;
  logic [4:0][10:0] sum7;
  logic [15:0]      lambda7;
  logic [3:0][7:0]  bits7;
  logic             side7;
  logic [3:0][15:0] operand7;

  always_comb begin
    logic [10:0] held_bits;
    logic [10:0] centre_x;
    logic [10:0] centre_y;
    held_bits = 11'(flow6.held_bits);
    centre_x  = 11'(flow6.centre_x_bits);
    centre_y  = 11'(flow6.centre_y_bits);
    if (side6) begin
      sum[0] = held_bits + centre_x + centre_y;
      sum[1] = held_bits + 11'(bits6[0]) + centre_y;
    end else begin
      sum[0] = 11'(index_bits6) + 11'(bits6[1]) + 11'(bits6[3]);
      sum[1] = 11'(bits6[0]) + 11'(bits6[2]);
    end
    sum[2] = held_bits + 11'(bits6[1]) + centre_y;
    sum[3] = held_bits + centre_x + 11'(bits6[2]);
    sum[4] = held_bits + centre_x + 11'(bits6[3]);
  end

  logic [15:0] lambda;

  slice_select #(.WIDTH(16)) lambda_table (
    .d0(params[0].lambda), .d1(params[1].lambda), .d2(params[2].lambda), .d3(params[3].lambda),
    .sel(lambda_set6), .y(lambda)
  );

  always_ff @(posedge clk) begin
    sum7     <= sum;
    lambda7  <= lambda;
    bits7    <= bits6;
    side7    <= side6;
    operand7 <= operand6;
    flow7    <= flow6;
  end

  // stages 7 and 8, scale the bits by lambda
  // The multipliers' input and output registers stand for the stage
  // registers, so that no routing to or from the blocks shares a cycle
  // with logic.
  logic [10:0]      held_sum8;
  logic [3:0][7:0]  bits8;
  logic             side8;
  logic [3:0][15:0] operand8;

  always_ff @(posedge clk) begin
    held_sum8 <= sum7[0];
    bits8     <= bits7;
    side8     <= side7;
    operand8  <= operand7;
    flow8     <= flow7;
  end

  logic [4:0][26:0] rate9;

  for (genvar k = 0; k < 5; k++) begin : g_rates
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [28:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    registered_multiply #(.A_BITS(17), .B_BITS(12)) multiplier (
      .clk, .a(signed'({1'b0, lambda7})), .b(signed'({1'b0, sum7[k]})), .product
    );

    assign rate9[k] = product[26:0];
  end

  // keep the costs by context
  // Each group writes its own table, group 0's without the centre cost. The
  // tables are read only into the registers of stage 9, so they sit in
  // block RAM and are read in stage 8 with the old value on a collision.
  // A context's result is written only while none of its events is in the
  // pipeline, so a read never meets a write to its own context, and the
  // tables need no bypass.
  logic [1:0][159:0] step_costs;

  for (genvar group = 0; group < 2; group++) begin : g_costs
    localparam int TABLE_BITS = group == 0 ? 128 : 160;

    (* ram_style = "block", no_rw_check *) logic [TABLE_BITS-1:0] costs [CONTEXTS];
    logic [TABLE_BITS-1:0] write_value;
    logic [TABLE_BITS-1:0] read_value;

    assign write_value = TABLE_BITS'({arrival[group].centre_cost, arrival[group].cost});

    always_ff @(posedge clk) begin
      if (arrived[group]) costs[arrival[group].context_id] <= write_value;
      read_value <= costs[flow7.context_id];
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (!rst)
        assert (!(valid[7] && arrived[group] && arrival[group].context_id == flow7.context_id))
        else $error("core_engine: group %0d cost read meets its write", group);
    end
`endif

    assign step_costs[group][TABLE_BITS-1:0] = read_value;

    if (group == 0) begin : g_no_centre
      assign step_costs[group][159:128] = '0;
    end
  end

  // stage 8, read the costs
  // Both groups' tables are registered and the group picked in stage 9,
  // which keeps the select off the memory outputs.
  logic [1:0][159:0] group_costs9;
  logic [33:0]       best_cost9;
  logic [33:0]       best_read;

  always_ff @(posedge clk) best_read <= best_costs[flow7.context_id];

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(valid[7] && best_write && context_write_id == flow7.context_id))
      else $error("core_engine: best cost read meets its write");
  end
`endif

  // The registers of stage 9 sit in their own modules, so that synthesis
  // cannot take them into the block RAMs as read registers: it then takes
  // the address registers, and the block RAMs' slow output reaches these
  // registers rather than the logic of stage 9.
  register_copy #(.WIDTH(320)) costs_register (.clk, .d(step_costs), .q(group_costs9));
  register_copy #(.WIDTH(34)) best_register (.clk, .d(best_read), .q(best_cost9));

  logic [3:0][7:0]  bits9;
  logic             side9;
  logic [3:0][15:0] operand9;

  always_ff @(posedge clk) begin
    flow_t next;
    next = flow8;
    if (!side8) next.held_bits = held_sum8;
    bits9    <= bits8;
    side9    <= side8;
    operand9 <= operand8;
    flow9    <= next;
  end

  // Read the late context fields and the late job fields a stage before
  // they are used, and register the block RAM outputs once more, because
  // their clock-to-output leaves too little of the cycle for the compares
  // and the command forming behind them.
  context_late_t late9;
  context_late_t late10;
  job_late_t     late_job10;
  job_late_t     late_job11;

  always_ff @(posedge clk) begin
    late9      <= contexts_late[flow8.context_id];
    late_job10 <= jobs_late[flow9.job_id];
  end

  register_copy #(.WIDTH($bits(context_late_t))) late_register (.clk, .d(late9), .q(late10));
  register_copy #(.WIDTH($bits(job_late_t))) late_job_register (.clk, .d(late_job10), .q(late_job11));

  // stage 9, add the rates
  logic [4:0][33:0] cost10;
  logic [3:0][7:0]  bits10;
  logic             side10;
  logic [3:0][15:0] operand10;

  // The group's costs are picked inside each adder's carry chain. Candidate
  // 0 is the centre, whose cost comes last in a result. A 32-bit cost plus
  // a 28-bit rate always fits in 33 bits.
  logic [4:0][32:0] cost_sum;

  // Each adder takes its own copy of the group bit, which would otherwise
  // reach 165 LUTs.
  logic [4:0] group9;

  register_copy #(.WIDTH(5)) group_copy (.clk, .d({5{flow8.group}}), .q(group9));

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && valid[9] && group9 != {5{flow9.group}}) $error("core_engine: group copies differ from stage 9");
`endif

  for (genvar k = 0; k < 5; k++) begin : g_costs_add
    localparam int WORD = (k + 4) % 5;

    select_adder #(.WIDTH(33)) adder (
      .a(33'({rate9[k], 1'b0})), .b(33'(group_costs9[1][32*WORD +: 32])), .d(33'(group_costs9[0][32*WORD +: 32])),
      .select(group9[k]), .sum(cost_sum[k])
    );
  end

  logic [4:0][33:0] cost9;

  always_comb begin
    cost9[0] = flow9.pass == 3'd1 && flow9.step == 2'd0 ? 34'(cost_sum[0]) : best_cost9;
    for (int k = 1; k < 5; k++) cost9[k] = 34'(cost_sum[k]);
  end

  always_ff @(posedge clk) begin
    bits10    <= bits9;
    side10    <= side9;
    operand10 <= operand9;
    flow10    <= flow9;
  end

  // stage 10, compare the costs, and each candidate with the pass's start
  // The comparisons are registered, and stage 11 combines them into the
  // winner. Only candidate i against an earlier candidate j is compared,
  // and each comparison has its own copy of both costs, because every cost
  // goes to four comparisons whose carry chains cannot all sit next to one
  // register. The costs carried on to the choice are taken from these
  // copies too. Each comparison is registered once for each part of the
  // choice (the cost, the x side, the y side and the stop rule), so that
  // each part forms its own winner and the winners' fan-out is split four
  // ways.
  localparam int CHOICE_PARTS = 4;

  logic [CHOICE_PARTS-1:0][4:0][4:0] less11;
  logic             same11;
  logic [3:0]       same_side11;
  logic [4:0][33:0] cost11;
  logic [3:0][7:0]  bits11;
  logic             side11;
  logic [3:0][15:0] operand11;
  context_late_t    late11;

  for (genvar i = 0; i < 5; i++) begin : g_less
    for (genvar j = 0; j < 5; j++) begin : g_pair
      if (j < i) begin : g_compare
        logic [1:0][33:0] pair10;
        logic             less10;

        register_copy #(.WIDTH(68)) costs (.clk, .d({cost9[i], cost9[j]}), .q(pair10));

        assign less10 = pair10[1] < pair10[0];

        if (j == 0) begin : g_kept
          assign cost10[i] = pair10[1];
        end
        if (i == 1 && j == 0) begin : g_kept_centre
          assign cost10[0] = pair10[0];
        end

        for (genvar part = 0; part < CHOICE_PARTS; part++) begin : g_parts
          register_copy #(.WIDTH(1)) less_register (.clk, .d(less10), .q(less11[part][i][j]));
        end
      end else begin : g_unused
        for (genvar part = 0; part < CHOICE_PARTS; part++) begin : g_parts
          assign less11[part][i][j] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    logic same_x;
    logic same_y;
    same_x = flow10.centre.x == late10.pass_start.x;
    same_y = flow10.centre.y == late10.pass_start.y;
    same11  <= same_x && same_y;
    for (int k = 0; k < 2; k++) begin
      same_side11[k]     <= operand10[k] == late10.pass_start.x && same_y;
      same_side11[k + 2] <= operand10[k + 2] == late10.pass_start.y && same_x;
    end
    cost11       <= cost10;
    bits11       <= bits10;
    side11       <= side10;
    operand11    <= operand10;
    late11       <= late10;
    flow11       <= flow10;
  end

`ifndef SYNTHESIS
  // check the job and context reads against their writes
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(valid[1] && job_write && job_write_id == search_job))
      else $error("core_engine: job read in stage 1 meets its write");
      assert (!(valid[8] && late_write && context_write_id == flow8.context_id)
              && !(valid[9] && late_write && context_write_id == flow9.context_id))
      else $error("core_engine: late context read meets its write");
      assert (!(valid[9] && job_write && job_write_id == flow9.job_id)
              && !(valid[10] && job_write && job_write_id == flow10.job_id))
      else $error("core_engine: job read in stages 9 and 10 meets its write");
    end
  end
`endif

  // stage 11, choose strictly less in the order centre, left, right, up, down,
  // and form the commands
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic step_cmd_t command(input logic [4:0] context_id, input job_place_t job,
                                        input logic [1:0] kind, input logic group, input logic [2:0] index,
                                        input mv_t centre, input logic [2:0] step_size,
                                        input logic with_centre, input logic [3:0] page,
                                        input logic last_read, input logic trail,
                                        input logic [11:0] trail_start);
    step_cmd_t       value;
    logic [1:0][8:0] ring_offset;
    // Copy the offsets out, because Icarus takes no variable index after a member select.
    ring_offset       = job.ring_offset;
    value.context_id  = context_id;
    value.kind        = kind;
    value.cu_x        = job.cu_x;
    value.cu_y        = job.cu_y;
    value.log2_width  = job.log2_width;
    value.log2_height = job.log2_height;
    value.window_top  = job.window_top;
    value.ring_offset = ring_offset[group];
    value.centre      = centre;
    value.step_size   = step_size;
    value.weight      = list_weight(group, index);
    value.with_centre = with_centre;
    value.page        = page;
    value.build_page  = page;
    value.ctu_buffer  = job.ctu_buffer;
    value.last_read   = last_read;
    value.trail       = trail;
    value.trail_start = trail_start;
    return value;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  mv_t           best12;
  logic [33:0]   best_cost12;
  logic [7:0]    centre_x_bits12;
  logic [7:0]    centre_y_bits12;
  logic          moved12;
  logic          stop12;
  context_late_t late12;
  step_cmd_t     command12;
  logic          target12;
  logic [2:0]    size_log2_12;
  logic          new12;
  logic          grant12;
  logic          build12;
  logic          step12;
  logic          last_step12;
  logic          last_read12;

  // Hand whole target buffers over behind their last read
  // The quarter step of a pass whose target fills the whole buffer is
  // marked as its last read, and each group counts the tiles that such
  // steps read. The engine keeps the count at which the group's latest
  // marked step starts, and a build into that group's whole buffer trails
  // it, so the allocator may grant the buffer as soon as the step is issued.
  // Such a step reads 512 tiles, so only the counts' top three bits are kept.
  logic [1:0]       trail_known;
  logic [1:0][2:0]  trail_start;
  logic [1:0][2:0]  trail_issued;

  // A candidate wins when it is strictly less than every one before it in
  // the order and no later one is strictly less than it.
  // Read the comparisons flat, because Icarus takes a variable index only in
  // the last packed dimension.
  function automatic logic [4:1] winners(input logic [24:0] less_bits, input logic side);
    logic [4:1] wins;
    for (int i = 1; i < 5; i++) begin
      wins[i] = side;
      for (int j = 0; j < 5; j++) begin
        if (j < i && !less_bits[5*i + j]) wins[i] = 1'b0;
        if (j > i && less_bits[5*j + i]) wins[i] = 1'b0;
      end
    end
    return wins;
  endfunction

  logic [4:1] wins11;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:1] wins_x11;
  logic [4:1] wins_y11;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:1] wins_stop11;

  assign wins11      = winners(less11[0], side11);
  assign wins_x11    = winners(less11[1], side11);
  assign wins_y11    = winners(less11[2], side11);
  assign wins_stop11 = winners(less11[3], side11);

  always_ff @(posedge clk) begin
    job_place_t  job;
    mv_t [1:0]   start;
    flow_t       next;
    mv_t         choice;
    logic [33:0] choice_cost;
    logic [7:0]  choice_x_bits;
    logic [7:0]  choice_y_bits;
    logic        same;
    mv_t         mv0;
    mv_t         mv1;
    logic        target;
    job           = late_job11.place;
    start         = late_job11.start;
    next          = flow11;
    // At most one candidate wins, so the choice is an AND-OR of the
    // candidates rather than a chain of selects.
    choice_cost   = wins11 == '0 ? cost11[0] : '0;
    same          = wins_stop11 == '0 && same11;
    for (int k = 1; k < 5; k++) begin
      choice_cost = choice_cost | (wins11[k] ? cost11[k] : '0);
      same        = same | (wins_stop11[k] && same_side11[k-1]);
    end
    choice.x      = (wins_x11[2:1] == '0 ? flow11.centre.x : '0) | (wins_x11[1] ? operand11[0] : '0)
                    | (wins_x11[2] ? operand11[1] : '0);
    choice.y      = (wins_y11[4:3] == '0 ? flow11.centre.y : '0) | (wins_y11[3] ? operand11[2] : '0)
                    | (wins_y11[4] ? operand11[3] : '0);
    choice_x_bits = (wins_x11[2:1] == '0 ? (side11 ? flow11.centre_x_bits : bits11[0]) : '0)
                    | (wins_x11[1] ? bits11[0] : '0) | (wins_x11[2] ? bits11[1] : '0);
    choice_y_bits = (wins_y11[4:3] == '0 ? (side11 ? flow11.centre_y_bits : bits11[2]) : '0)
                    | (wins_y11[3] ? bits11[2] : '0) | (wins_y11[4] ? bits11[3] : '0);
    if (flow11.kind == EVENT_NEW) begin
      choice    = start[1];
      next.held = start[0];
    end

    // Form the commands without the step's choice, which stage 12 puts in.
    // Outside a step the context's vectors do not change.
    mv0 = flow11.moving ? next.held : (flow11.kind == EVENT_NEW ? start[1] : flow11.centre);
    mv1 = flow11.moving ? (flow11.kind == EVENT_NEW ? start[1] : flow11.centre) : next.held;

    // a build or search on the other group, or the step's next search on its own
    target = flow11.kind == EVENT_STEP ? flow11.group : !flow11.group;
    if (flow11.kind == EVENT_GRANT)
      command12 <= command(flow11.context_id, job, STEP_BUILD, target, flow11.index,
                           flow11.group ? mv0 : mv1, 3'd0, 1'b0, flow11.page, 1'b0,
                           job.size_log2 == 3'd4 && trail_known[flow11.group], {trail_start[flow11.group], 9'd0});
    else if (flow11.kind == EVENT_BUILD)
      command12 <= command(flow11.context_id, job, STEP_SEARCH, target, flow11.index,
                           flow11.group ? mv0 : mv1, 3'd4, flow11.pass == 3'd1, late11.page,
                           1'b0, 1'b0, 12'd0);
    else
      command12 <= command(flow11.context_id, job, STEP_SEARCH, target, flow11.index,
                           flow11.centre, flow11.step == 2'd0 ? 3'd2 : 3'd1, 1'b0, late11.page,
                           flow11.step == 2'd1 && job.size_log2 == 3'd4, 1'b0, 12'd0);
    last_read12 <= flow11.step == 2'd1 && job.size_log2 == 3'd4;

    size_log2_12    <= job.size_log2;
    best12          <= choice;
    best_cost12     <= choice_cost;
    centre_x_bits12 <= choice_x_bits;
    centre_y_bits12 <= choice_y_bits;
    moved12         <= !same;
    stop12          <= flow11.pass == 3'd4 || (flow11.pass != 3'd1 && same && !late11.moved_before);
    late12          <= late11;
    target12        <= target;
    flow12          <= next;
    last_step12     <= flow11.step == 2'd2;
  end

  // decode the event
  always_ff @(posedge clk) begin
    if (rst) begin
      new12   <= 1'b0;
      grant12 <= 1'b0;
      build12 <= 1'b0;
      step12  <= 1'b0;
    end else begin
      new12   <= valid[STAGES-1] && flow11.kind == EVENT_NEW;
      grant12 <= valid[STAGES-1] && flow11.kind == EVENT_GRANT;
      build12 <= valid[STAGES-1] && flow11.kind == EVENT_BUILD;
      step12  <= valid[STAGES-1] && flow11.kind == EVENT_STEP;
    end
  end

  // stage 12, act on the event
  // The commands go straight into their queues, and the rest of what leaves
  // the engine is registered.
  logic [1:0]       page_request_valid_now;
  page_request_t    page_request_now;
  logic [1:0]       page_release_valid_now;
  logic             outcome_valid_now;
  context_outcome_t outcome_now;
  mv_t              mv0_now;
  mv_t              mv1_now;

  logic [1:0] page_trail_valid_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      page_release_valid <= '0;
      page_trail_valid   <= '0;
      outcome_valid      <= 1'b0;
      context_free_valid <= 1'b0;
    end else begin
      page_release_valid <= page_release_valid_now;
      page_trail_valid   <= page_trail_valid_now;
      outcome_valid      <= outcome_valid_now;
      context_free_valid <= outcome_valid_now;
    end
    page_release           <= late12.page;
    page_release_size_log2 <= size_log2_12;
    outcome                <= outcome_now;
    context_free           <= flow12.context_id;
  end

  // Name the job of the outcome that may leave in the next cycle, so that
  // the index decision can read its table a cycle early.
  assign next_outcome_job = flow12.job_id;

  // Grant pages in job order. Context numbers run round a ring in creation
  // order, so the oldest context waiting in a group is the first one at or
  // after the next number to be handed out. One request per group is with
  // the allocator at a time, and a request waits here until then.
  logic [1:0][CONTEXTS-1:0] page_waiting;
  logic [2:0]               page_size [CONTEXTS];
  logic [1:0][CONTEXTS-1:0] ring_mask;
  logic [CONTEXTS-1:0]      ring_mask_next;
  logic [1:0]               page_outstanding;
  logic [1:0][CONTEXTS-1:0] first_waiting;
  logic [1:0]               some_waiting;
  logic [1:0]               oldest_valid;
  logic [1:0][4:0]          oldest;
  logic [1:0]               page_issue;
  logic [4:0]               issue_context;

  assign issue_context = page_issue[0] ? oldest[0] : oldest[1];

  // Find the oldest waiting context of each group. It is the lowest waiting
  // number at or after the ring start, or else the lowest one below it.
  // Each group's search has its own copy of the ring mask.
  logic [1:0][CONTEXTS-1:0] ring_waiting;

  always_comb begin
    if (rst)                    ring_mask_next = '1;
    else if (new_valid && new_ready) ring_mask_next = {CONTEXTS{1'b1}} << 5'(new_context + 5'd1);
    else                        ring_mask_next = ring_mask[0];
  end

  for (genvar group = 0; group < 2; group++) begin : g_oldest
    register_copy #(.WIDTH(CONTEXTS)) mask_copy (.clk, .d(ring_mask_next), .q(ring_mask[group]));

    ring_first #(.WIDTH(CONTEXTS)) search (
      .bits(page_waiting[group]), .start_mask(ring_mask[group]), .first(ring_waiting[group])
    );
  end

  // number of the lowest set bit, from its one-hot mask
  function automatic logic [4:0] lowest_set(input logic [CONTEXTS-1:0] lowest);
    for (int b = 0; b < 5; b++) begin
      logic [CONTEXTS-1:0] with_bit;
      for (int i = 0; i < CONTEXTS; i++) with_bit[i] = lowest[i] && ((i >> b) & 1) == 1;
      lowest_set[b] = |with_bit;
    end
    return lowest_set;
  endfunction

  // The oldest number lags the waiting bits by two cycles, and the only bit
  // that can clear meanwhile is one just issued, which leaves its group
  // outstanding for at least four cycles, until its grant. The issue
  // therefore need not look up the waiting bit.
  assign page_issue[0] = oldest_valid[0] && !page_outstanding[0];
  assign page_issue[1] = oldest_valid[1] && !page_outstanding[1] && !page_issue[0];

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      logic [CONTEXTS-1:0] waiting0;
      logic [CONTEXTS-1:0] waiting1;
      waiting0 = page_waiting[0];
      waiting1 = page_waiting[1];
      assert (!(page_issue[0] && !waiting0[oldest[0]])) else $error("core_engine: group 0 page issued twice");
      assert (!(page_issue[1] && !waiting1[oldest[1]])) else $error("core_engine: group 1 page issued twice");
    end
  end
`endif

  // take the engine's requests
  logic [1:0]    request_valid;
  page_request_t request;

  always_ff @(posedge clk) begin
    if (rst) request_valid <= '0;
    else request_valid <= page_request_valid_now;
    request <= page_request_now;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page_waiting       <= '0;
      page_outstanding   <= '0;
      oldest_valid       <= '0;
      some_waiting       <= '0;
      page_request_valid <= '0;
    end else begin

      // register the oldest, one-hot, before it is encoded
      for (int group = 0; group < 2; group++) begin
        first_waiting[group] <= ring_waiting[group];
        some_waiting[group]  <= page_waiting[group] != '0;
        oldest_valid[group]  <= some_waiting[group];
        oldest[group]        <= lowest_set(first_waiting[group]);
      end

      // hand the oldest to the allocator
      page_request_valid <= page_issue;
      for (int group = 0; group < 2; group++) begin
        // Name the group's row by a constant, because Icarus takes a
        // variable index only in the last packed dimension.
        if (page_issue[group]) begin
          if (group == 0) page_waiting[0][oldest[group]] <= 1'b0;
          else            page_waiting[1][oldest[group]] <= 1'b0;
          page_outstanding[group] <= 1'b1;
        end
        if (grant_valid[group] && grant_ready[group]) page_outstanding[group] <= 1'b0;
        if (request_valid[group]) begin
          if (group == 0) page_waiting[0][request.context_id] <= 1'b1;
          else            page_waiting[1][request.context_id] <= 1'b1;
        end
      end
    end
    if (request_valid != '0) page_size[request.context_id] <= request.size_log2;
    page_request.context_id <= issue_context;
    page_request.size_log2  <= page_size[issue_context];
  end

  // The choice is the centre except in a step, so these are the context's
  // vectors after the event.
  always_comb begin
    mv0_now = flow12.moving ? flow12.held : best12;
    mv1_now = flow12.moving ? best12 : flow12.held;
  end

`ifndef SYNTHESIS
  // A search cost always fits in 32 bits.
  always_ff @(posedge clk) begin
    if (!rst && step12 && last_step12 && stop12)
      assert (best_cost12[33:32] == 2'b00) else $error("core_engine: context cost above 32 bits");
  end
`endif

  // put in the step's choice
  always_comb begin
    cmd_next = command12;
    if (step12) cmd_next.centre = best12;
  end

  always_comb begin
    context_search_t next;
    context_late_t   next_late;
    logic            group;

    next.job_id        = flow12.job_id;
    next.index         = flow12.index;
    next.mv0           = mv0_now;
    next.mv1           = mv1_now;
    next.pass          = flow12.pass;
    next.step          = flow12.step;
    next.held_bits     = flow12.held_bits;
    next.centre_x_bits = centre_x_bits12;
    next.centre_y_bits = centre_y_bits12;
    next_late          = late12;
    group              = flow12.group;
    context_write      = 1'b0;
    late_write         = 1'b0;
    best_write         = 1'b0;
    context_write_id   = flow12.context_id;
    best_write_value   = best_cost12;
    cmd_push           = '0;
    page_request_valid_now = '0;
    page_request_now       = {flow12.context_id, size_log2_12};
    page_release_valid_now = '0;
    outcome_valid_now      = 1'b0;
    outcome_now            = '0;

    // start the context and ask for a target in group 1
    if (new12) begin
      next_late.pass_start      = mv1_now;
      next_late.moved_before    = 1'b0;
      next_late.page            = 4'd0;
      context_write             = 1'b1;
      late_write                = 1'b1;
      page_request_valid_now[1] = 1'b1;
    end

    // build the target with the other group
    if (grant12) begin
      next_late.page     = flow12.page;
      late_write         = 1'b1;
      cmd_push[target12] = 1'b1;
    end

    // start the pass on the target's group, and keep the held bits
    if (build12) begin
      next.step          = 2'd0;
      context_write      = 1'b1;
      cmd_push[target12] = 1'b1;
    end

    // take the step's decision, and hand a finished context's best cost to
    // the index decision
    if (step12) begin
      best_write    = 1'b1;
      context_write = 1'b1;
      if (!last_step12) begin
        next.step          = flow12.step + 2'd1;
        cmd_push[target12] = 1'b1;
      end else begin
        page_release_valid_now[group] = 1'b1;
        if (stop12) begin
          outcome_valid_now  = 1'b1;
          outcome_now.job_id = flow12.job_id;
          outcome_now.index  = flow12.index;
          outcome_now.cost   = best_cost12[31:0];
          outcome_now.mv0    = mv0_now;
          outcome_now.mv1    = mv1_now;
        end else begin
          next.pass                      = flow12.pass + 3'd1;
          next_late.moved_before         = moved12;
          next_late.pass_start           = flow12.held;
          late_write                     = 1'b1;
          page_request_valid_now[!group] = 1'b1;
        end
      end
    end

    context_write_value = next;
    late_write_value    = next_late;
  end

  // mark the last read of a whole buffer
  always_comb begin
    page_trail_valid_now = '0;
    if (step12 && !last_step12 && last_read12) page_trail_valid_now[target12] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trail_known  <= '0;
      trail_issued <= '0;
    end else begin
      for (int group = 0; group < 2; group++) begin
        if (page_trail_valid_now[group]) begin
          trail_known[group]  <= 1'b1;
          trail_issued[group] <= trail_issued[group] + 3'd1;
        end
      end
    end
    for (int group = 0; group < 2; group++)
      if (page_trail_valid_now[group]) trail_start[group] <= trail_issued[group];
  end

endmodule
