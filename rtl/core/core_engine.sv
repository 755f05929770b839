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

  // exact evaluator
  output logic                  exact_cmd_valid,
  input  logic                  exact_cmd_ready,
  output exact_cmd_t            exact_cmd,
  input  logic                  exact_result_valid,
  input  exact_result_t         exact_result,

  // target pages
  output logic [1:0]            page_request_valid,
  output page_request_t         page_request,
  output logic [1:0]            page_release_valid,
  output logic [3:0]            page_release,
  output logic [2:0]            page_release_size_log2,
  input  logic [1:0]            grant_valid,
  output logic [1:0]            grant_ready,
  input  logic [1:0][4:0]       grant_context,
  input  logic [1:0][3:0]       grant_page,

  // finished contexts
  output logic                  outcome_valid,
  output context_outcome_t      outcome,
  output logic                  context_free_valid,
  output logic [4:0]            context_free
);

  localparam int STAGES       = 9;
  localparam int OUTPUT_DEPTH = 16;
  localparam int SOURCES      = 6;

  // Every context has at most one command, page request or exact evaluation
  // outstanding, so 32-entry result queues can never overflow. The groups
  // have no result backpressure, which is why these queues exist.

  // queue the results
  logic [1:0]         step_direct;
  logic               exact_direct;
  logic [1:0]         queued_step_valid;
  logic [1:0]         queued_step_pop;
  step_result_t [1:0] queued_step;
  logic               queued_exact_valid;
  logic               queued_exact_pop;
  exact_result_t      queued_exact;

  logic [1:0]      step_space;
  logic            exact_space;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][5:0] step_count;
  logic [5:0]      exact_result_count;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar group = 0; group < 2; group++) begin : g_results
    core_fifo #(.WIDTH($bits(step_result_t)), .DEPTH(32)) results (
      .clk, .rst,
      .in_valid(result_valid[group] && !step_direct[group]), .in_ready(step_space[group]), .in_data(result[group]),
      .out_valid(queued_step_valid[group]), .out_ready(queued_step_pop[group]), .out_data(queued_step[group]),
      .count(step_count[group])
    );
  end

  core_fifo #(.WIDTH($bits(exact_result_t)), .DEPTH(32)) exact_results (
    .clk, .rst,
    .in_valid(exact_result_valid && !exact_direct), .in_ready(exact_space), .in_data(exact_result),
    .out_valid(queued_exact_valid), .out_ready(queued_exact_pop), .out_data(queued_exact),
    .count(exact_result_count)
  );


  // queue the commands
  logic [1:0]          cmd_push;
  step_cmd_t           cmd_next;
  logic [1:0][4:0]     cmd_count;
  logic                exact_push;
  exact_cmd_t          exact_next;
  logic [4:0]          exact_count;

  // The admission check keeps room, so the command queues never refuse.
  logic [1:0] cmd_space;
  logic       exact_cmd_space;

  for (genvar group = 0; group < 2; group++) begin : g_commands
    core_fifo #(.WIDTH($bits(step_cmd_t)), .DEPTH(OUTPUT_DEPTH)) commands (
      .clk, .rst,
      .in_valid(cmd_push[group]), .in_ready(cmd_space[group]), .in_data(cmd_next),
      .out_valid(cmd_valid[group]), .out_ready(cmd_ready[group]), .out_data(cmd[group]),
      .count(cmd_count[group])
    );
  end

  core_fifo #(.WIDTH($bits(exact_cmd_t)), .DEPTH(OUTPUT_DEPTH)) exact_commands (
    .clk, .rst,
    .in_valid(exact_push), .in_ready(exact_cmd_space), .in_data(exact_next),
    .out_valid(exact_cmd_valid), .out_ready(exact_cmd_ready), .out_data(exact_cmd),
    .count(exact_count)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(result_valid[0] && !step_space[0])) else $error("core_engine: group 0 result lost");
      assert (!(result_valid[1] && !step_space[1])) else $error("core_engine: group 1 result lost");
      assert (!(exact_result_valid && !exact_space)) else $error("core_engine: exact result lost");
      assert (!(cmd_push[0] && !cmd_space[0])) else $error("core_engine: group 0 command lost");
      assert (!(cmd_push[1] && !cmd_space[1])) else $error("core_engine: group 1 command lost");
      assert (!(exact_push && !exact_cmd_space)) else $error("core_engine: exact command lost");
    end
  end
`endif

  // Hold the head of each result queue in a register next to the arbiter,
  // because the queue memories are too far away for the event mux. A result
  // that meets an empty queue and an empty register goes straight in.
  logic [1:0]         step_valid;
  logic [1:0]         step_take;
  step_result_t [1:0] step_head;
  logic               exact_valid;
  logic               exact_take;
  exact_result_t      exact_head;

  assign step_direct      = result_valid & ~queued_step_valid & ~step_valid;
  assign exact_direct     = exact_result_valid && !queued_exact_valid && !exact_valid;
  assign queued_step_pop  = queued_step_valid & (~step_valid | step_take);
  assign queued_exact_pop = queued_exact_valid && (!exact_valid || exact_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid  <= '0;
      exact_valid <= 1'b0;
    end else begin
      for (int group = 0; group < 2; group++) begin
        if (queued_step_pop[group] || step_direct[group]) step_valid[group] <= 1'b1;
        else if (step_take[group]) step_valid[group] <= 1'b0;
      end
      if (queued_exact_pop || exact_direct) exact_valid <= 1'b1;
      else if (exact_take) exact_valid <= 1'b0;
    end
    for (int group = 0; group < 2; group++) begin
      if (queued_step_pop[group]) step_head[group] <= queued_step[group];
      else if (step_direct[group]) step_head[group] <= result[group];
    end
    if (queued_exact_pop) exact_head <= queued_exact;
    else if (exact_direct) exact_head <= exact_result;
  end

  // Admit an event only while every command queue has room for the whole
  // pipeline. Page requests need no check, one per context at most.
  logic space;

  always_ff @(posedge clk) begin
    space <= cmd_count[0] < 5'(OUTPUT_DEPTH - STAGES - 2) && cmd_count[1] < 5'(OUTPUT_DEPTH - STAGES - 2)
             && exact_count < 5'(OUTPUT_DEPTH - STAGES - 2);
  end

  // pick an event, round robin
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] later;
  logic [2:0]         source;
  logic               source_found;
  logic               admit;

  assign source_valid = {new_valid, grant_valid, exact_valid, step_valid};

  // take the lowest source after the last one, else the lowest
  always_comb begin
    logic [SOURCES-1:0] pool;
    pool         = (source_valid & later) != '0 ? source_valid & later : source_valid;
    source       = '0;
    for (int k = SOURCES - 1; k >= 0; k--)
      if (pool[k]) source = 3'(k);
    source_found = source_valid != '0;
  end

  assign admit        = source_found && space;
  assign step_take[0] = admit && source == 3'd0;
  assign step_take[1] = admit && source == 3'd1;
  assign exact_take   = admit && source == 3'd2;
  assign grant_ready  = {admit && source == 3'd4, admit && source == 3'd3};
  assign new_ready    = admit && source == 3'd5;

  always_ff @(posedge clk) begin
    if (rst) later <= '1;
    else if (admit)
      for (int k = 0; k < SOURCES; k++) later[k] <= 3'(k) > source;
  end

  // form the event
  event_t incoming;

  always_comb begin
    incoming = '0;
    case (source)
      3'd0, 3'd1: begin
        if (step_head[source[0]].kind == STEP_BUILD) incoming.kind = EVENT_BUILD;
        else                                         incoming.kind = EVENT_STEP;
        incoming.group       = source[0];
        incoming.context_id  = step_head[source[0]].context_id;
        incoming.centre_cost = step_head[source[0]].centre_cost;
        incoming.cost        = step_head[source[0]].cost;
      end
      3'd2: begin
        incoming.kind       = EVENT_EXACT;
        incoming.context_id = exact_head.context_id;
        incoming.cost[0]    = 32'(exact_head.sad);
      end
      3'd3, 3'd4: begin
        incoming.kind       = EVENT_GRANT;
        incoming.group      = source == 3'd4;
        incoming.context_id = grant_context[source == 3'd4];
        incoming.page       = grant_page[source == 3'd4];
      end
      default: begin
        incoming.kind       = EVENT_NEW;
        incoming.context_id = new_context;
        incoming.job_id     = new_job;
        incoming.index      = new_index;
      end
    endcase
  end

  // keep the context and job tables
  context_t  contexts [CONTEXTS];
  job_info_t jobs [JOBS_IN_FLIGHT];
  logic      context_write;
  logic [4:0] context_write_id;
  context_t  context_write_value;

  always_ff @(posedge clk) begin
    if (context_write) contexts[context_write_id] <= context_write_value;
    if (job_write) jobs[job_write_id] <= job_write_info;
  end

  // Pipeline registers carry whole records, and synthesis drops the fields
  // that later stages do not read.
  logic [STAGES:1] valid;
  /* verilator lint_off UNUSEDSIGNAL */
  event_t          event1, event2, event3, event4, event5, event6, event7, event8, event9;
  context_t        context2, context3, context4, context5, context6, context7, context8, context9;
  job_info_t       job3, job4, job5, job6, job7, job8, job9;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (rst) valid <= '0;
    else valid <= {valid[STAGES-1:1], admit};
  end

  // stage 1, read the context
  always_ff @(posedge clk) begin
    event1 <= incoming;
  end

  context_t context_read;

  always_comb begin
    context_read = contexts[event1.context_id];
    if (event1.kind == EVENT_NEW) begin
      context_read        = '0;
      context_read.job_id = event1.job_id;
      context_read.index  = event1.index;
    end
  end

  always_ff @(posedge clk) begin
    event2   <= event1;
    context2 <= context_read;
  end

  // stage 2, read the job and form the candidates
  job_info_t job_read;
  context_t  context_start;

  always_comb begin
    job_read      = jobs[context2.job_id];
    context_start = context2;
    if (event2.kind == EVENT_NEW) begin
      context_start.state      = CONTEXT_WAIT_PAGES;
      context_start.mv0        = job_read.mv0;
      context_start.mv1        = job_read.mv1;
      context_start.pass_start = job_read.mv1;
      context_start.pass       = 3'd1;
    end
  end

  logic              moving3;
  mv_t               centre3;
  mv_t               held3;
  mv_t [3:0]         candidate3;
  mv_t               predictor_moving3;
  mv_t               predictor_held3;

  always_ff @(posedge clk) begin
    logic              moving;
    mv_t               centre;
    logic signed [15:0] step;
    moving = event2.kind == EVENT_EXACT ? 1'b1 : context_start.pass[0];
    centre = moving ? context_start.mv1 : context_start.mv0;
    step   = 16'sd4 >>> context_start.step;
    event3        <= event2;
    context3      <= context_start;
    job3          <= job_read;
    moving3       <= moving;
    centre3       <= centre;
    held3         <= moving ? context_start.mv0 : context_start.mv1;
    predictor_moving3 <= moving ? job_read.mvp1 : job_read.mvp0;
    predictor_held3   <= moving ? job_read.mvp0 : job_read.mvp1;
    candidate3[0] <= {centre.y, centre.x - step};
    candidate3[1] <= {centre.y, centre.x + step};
    candidate3[2] <= {centre.y - step, centre.x};
    candidate3[3] <= {centre.y + step, centre.x};
  end

  // stage 3, classify the vector differences
  logic [3:0] class_left_x4, class_right_x4, class_centre_x4;
  logic [3:0] class_up_y4, class_down_y4, class_centre_y4;
  logic [3:0] class_held_x4, class_held_y4;
  logic       moving4;
  mv_t        centre4;
  mv_t [3:0]  candidate4;

  always_ff @(posedge clk) begin
    class_left_x4   <= mvd_class(candidate3[0].x, predictor_moving3.x);
    class_right_x4  <= mvd_class(candidate3[1].x, predictor_moving3.x);
    class_centre_x4 <= mvd_class(centre3.x, predictor_moving3.x);
    class_up_y4     <= mvd_class(candidate3[2].y, predictor_moving3.y);
    class_down_y4   <= mvd_class(candidate3[3].y, predictor_moving3.y);
    class_centre_y4 <= mvd_class(centre3.y, predictor_moving3.y);
    class_held_x4   <= mvd_class(held3.x, predictor_held3.x);
    class_held_y4   <= mvd_class(held3.y, predictor_held3.y);
    event4     <= event3;
    context4   <= context3;
    job4       <= job3;
    moving4    <= moving3;
    centre4    <= centre3;
    candidate4 <= candidate3;
  end

  // stage 4, look up the bits in the job's set
  logic [7:0]  left_x5, right_x5, centre_x5, up_y5, down_y5, centre_y5, held_x5, held_y5, index_bits5;
  logic [15:0] lambda5;
  logic        moving5;
  mv_t         centre5;
  mv_t [3:0]   candidate5;

  always_ff @(posedge clk) begin
    param_set_t       table_set;
    logic [15:0][7:0] mvd_bits;
    logic [4:0][7:0]  idx_bits;
    // Copy the tables out, because Icarus takes no variable index after a member select.
    table_set   = params[job4.param_set];
    mvd_bits    = table_set.mvd_bits;
    idx_bits    = table_set.idx_bits;
    left_x5     <= mvd_bits[class_left_x4];
    right_x5    <= mvd_bits[class_right_x4];
    centre_x5   <= mvd_bits[class_centre_x4];
    up_y5       <= mvd_bits[class_up_y4];
    down_y5     <= mvd_bits[class_down_y4];
    centre_y5   <= mvd_bits[class_centre_y4];
    held_x5     <= mvd_bits[class_held_x4];
    held_y5     <= mvd_bits[class_held_y4];
    index_bits5 <= (32'(job4.log2_width) + 32'(job4.log2_height) >= 8) ? idx_bits[context4.index] : 8'd0;
    lambda5     <= table_set.lambda;
    event5      <= event4;
    context5    <= context4;
    job5        <= job4;
    moving5     <= moving4;
    centre5     <= centre4;
    candidate5  <= candidate4;
  end

  // stage 5, count the bits of each candidate
  logic [4:0][10:0] bits6;
  logic [15:0]      lambda6;
  logic             moving6;
  mv_t              centre6;
  mv_t [3:0]        candidate6;

  always_ff @(posedge clk) begin
    logic [10:0] held_bits;
    held_bits = 11'(held_x5) + 11'(held_y5) + 11'(index_bits5);
    bits6[0]   <= held_bits + 11'(centre_x5) + 11'(centre_y5);
    bits6[1]   <= held_bits + 11'(left_x5) + 11'(centre_y5);
    bits6[2]   <= held_bits + 11'(right_x5) + 11'(centre_y5);
    bits6[3]   <= held_bits + 11'(centre_x5) + 11'(up_y5);
    bits6[4]   <= held_bits + 11'(centre_x5) + 11'(down_y5);
    lambda6    <= lambda5;
    event6     <= event5;
    context6   <= context5;
    job6       <= job5;
    moving6    <= moving5;
    centre6    <= centre5;
    candidate6 <= candidate5;
  end

  // stage 6, scale the bits by lambda
  logic [4:0][26:0] rate7;
  logic             moving7;
  mv_t              centre7;
  mv_t [3:0]        candidate7;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) rate7[k] <= 27'(lambda6) * 27'(bits6[k]);
    event7     <= event6;
    context7   <= context6;
    job7       <= job6;
    moving7    <= moving6;
    centre7    <= centre6;
    candidate7 <= candidate6;
  end

  // stage 7, add the search and exact costs
  logic [4:0][33:0] cost8;
  logic [31:0]      exact_cost8;
  logic             moving8;
  mv_t              centre8;
  mv_t [3:0]        candidate8;

  always_ff @(posedge clk) begin
    logic             first_step;
    logic [3:0][31:0] step_cost;
    first_step = context7.pass == 3'd1 && context7.step == 2'd0;
    step_cost  = event7.cost;
    cost8[0] <= first_step ? 34'(event7.centre_cost) + 34'({rate7[0], 1'b0}) : context7.best_cost;
    for (int k = 1; k < 5; k++) cost8[k] <= 34'(step_cost[k-1]) + 34'({rate7[k], 1'b0});
    exact_cost8 <= 32'({event7.cost[0][27:0], 4'd0}) + 32'(rate7[0]);
    event8     <= event7;
    context8   <= context7;
    job8       <= job7;
    moving8    <= moving7;
    centre8    <= centre7;
    candidate8 <= candidate7;
  end

  // stage 8, choose strictly less in the order centre, left, right, up, down
  mv_t         best9;
  logic [33:0] best_cost9;
  logic [31:0] exact_cost9;
  logic        moving9;

  always_ff @(posedge clk) begin
    logic [4:0] wins;
    mv_t        choice;
    logic [33:0] choice_cost;
    for (int i = 0; i < 5; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < 5; j++) begin
        if (j < i && !(cost8[i] < cost8[j])) wins[i] = 1'b0;
        if (j > i && cost8[j] < cost8[i]) wins[i] = 1'b0;
      end
    end
    choice      = centre8;
    choice_cost = cost8[0];
    for (int k = 1; k < 5; k++) begin
      if (wins[k]) begin
        choice      = candidate8[k-1];
        choice_cost = cost8[k];
      end
    end
    best9       <= choice;
    best_cost9  <= choice_cost;
    exact_cost9 <= exact_cost8;
    moving9     <= moving8;
    event9      <= event8;
    context9    <= context8;
    job9        <= job8;
  end

  // stage 9, act on the event
  step_cmd_t template;

  always_comb begin
    template             = '0;
    template.context_id  = event9.context_id;
    template.cu_x        = job9.cu_x;
    template.cu_y        = job9.cu_y;
    template.log2_width  = job9.log2_width;
    template.log2_height = job9.log2_height;
    template.window_top  = job9.window_top;
    template.page        = context9.page;
    template.build_page  = context9.page;
    template.ctu_buffer  = job9.ctu_buffer;
  end

  function automatic step_cmd_t command(input step_cmd_t base, input logic [1:0] kind, input logic group,
                                        input logic [8:0] ring_offset, input logic [2:0] index,
                                        input mv_t centre, input logic [2:0] step_size,
                                        input logic with_centre, input logic [3:0] page);
    step_cmd_t value;
    value             = base;
    value.kind        = kind;
    value.ring_offset = ring_offset;
    value.centre      = centre;
    value.step_size   = step_size;
    value.weight      = list_weight(group, index);
    value.with_centre = with_centre;
    value.page        = page;
    value.build_page  = page;
    return value;
  endfunction

  // act now on the context, and register what leaves the engine
  logic [1:0]       cmd_push_now;
  step_cmd_t        cmd_next_now;
  logic             exact_push_now;
  exact_cmd_t       exact_next_now;
  logic [1:0]       page_request_valid_now;
  page_request_t    page_request_now;
  logic [1:0]       page_release_valid_now;
  logic [3:0]       page_release_now;
  logic [2:0]       page_release_size_log2_now;
  logic             outcome_valid_now;
  context_outcome_t outcome_now;
  logic             context_free_valid_now;
  logic [4:0]       context_free_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_push           <= '0;
      exact_push         <= 1'b0;
      page_release_valid <= '0;
      outcome_valid      <= 1'b0;
      context_free_valid <= 1'b0;
    end else begin
      cmd_push           <= cmd_push_now;
      exact_push         <= exact_push_now;
      page_release_valid <= page_release_valid_now;
      outcome_valid      <= outcome_valid_now;
      context_free_valid <= context_free_valid_now;
    end
    cmd_next               <= cmd_next_now;
    exact_next             <= exact_next_now;
    page_release           <= page_release_now;
    page_release_size_log2 <= page_release_size_log2_now;
    outcome                <= outcome_now;
    context_free           <= context_free_now;
  end

  // Grant pages in job order. Context numbers run round a ring in creation
  // order, so the oldest context waiting in a group is the first one at or
  // after the next number to be handed out. One request per group is with
  // the allocator at a time, and a request waits here until then.
  logic [1:0][CONTEXTS-1:0] page_waiting;
  logic [CONTEXTS-1:0][2:0] page_size;
  logic [CONTEXTS-1:0]      ring_mask;
  logic [1:0]               page_outstanding;
  logic [1:0]               oldest_valid;
  logic [1:0][4:0]          oldest;
  logic [1:0]               page_issue;

  // number of the lowest set bit, from its one-hot mask
  function automatic logic [4:0] lowest_set(input logic [CONTEXTS-1:0] bits);
    logic [CONTEXTS-1:0] lowest;
    lowest = bits & (~bits + 1'b1);
    for (int b = 0; b < 5; b++) begin
      logic [CONTEXTS-1:0] with_bit;
      for (int i = 0; i < CONTEXTS; i++) with_bit[i] = lowest[i] && ((i >> b) & 1) == 1;
      lowest_set[b] = |with_bit;
    end
    return lowest_set;
  endfunction

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      logic [CONTEXTS-1:0] waiting;
      waiting = page_waiting[group];
      page_issue[group] = oldest_valid[group] && !page_outstanding[group] && waiting[oldest[group]];
    end
    if (page_issue[0]) page_issue[1] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page_waiting       <= '0;
      page_outstanding   <= '0;
      oldest_valid       <= '0;
      ring_mask          <= '1;
      page_request_valid <= '0;
    end else begin
      if (new_valid && new_ready) ring_mask <= {CONTEXTS{1'b1}} << 5'(new_context + 5'd1);

      // Find the oldest waiting context of each group. It is the lowest
      // waiting number at or after the ring start, or else the lowest one
      // below it, and both searches run side by side to avoid a serial chain.
      for (int group = 0; group < 2; group++) begin
        logic [CONTEXTS-1:0] after_start;
        after_start          = page_waiting[group] & ring_mask;
        oldest_valid[group] <= page_waiting[group] != '0;
        oldest[group]       <= after_start != '0 ? lowest_set(after_start) : lowest_set(page_waiting[group]);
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
        if (page_request_valid_now[group]) begin
          if (group == 0) page_waiting[0][page_request_now.context_id] <= 1'b1;
          else            page_waiting[1][page_request_now.context_id] <= 1'b1;
        end
      end
    end
    if (page_request_valid_now != '0) page_size[page_request_now.context_id] <= page_request_now.size_log2;
    page_request.context_id <= page_issue[0] ? oldest[0] : oldest[1];
    page_request.size_log2  <= page_size[page_issue[0] ? oldest[0] : oldest[1]];
  end

  logic [2:0] size_log2;
  mv_t        moved_vector;

  always_comb begin
    logic [3:0] samples_log2;
    samples_log2 = job9.log2_width + job9.log2_height;
    size_log2    = samples_log2 > 4'd10 ? 3'(samples_log2 - 4'd10) : 3'd0;
    moved_vector = best9;
  end

  always_comb begin
    context_t        next;
    logic            group;
    logic            moved;
    logic            stop;
    logic [1:0][8:0] ring_offset;

    next                   = context9;
    group                  = event9.group;
    ring_offset            = job9.ring_offset;
    context_write          = 1'b0;
    context_write_id       = event9.context_id;
    cmd_push_now               = '0;
    cmd_next_now               = '0;
    exact_push_now             = 1'b0;
    page_request_valid_now     = '0;
    page_request_now           = {event9.context_id, size_log2};
    page_release_valid_now     = '0;
    page_release_now           = context9.page;
    page_release_size_log2_now = size_log2;
    outcome_valid_now          = 1'b0;
    outcome_now                = '0;
    context_free_valid_now     = 1'b0;
    context_free_now           = event9.context_id;
    moved                  = 1'b0;
    stop                   = 1'b0;

    if (valid[STAGES]) begin
      case (event9.kind)

        // ask for a target in group 1
        EVENT_NEW: begin
          context_write         = 1'b1;
          page_request_valid_now[1] = 1'b1;
        end

        // build the target with the other group
        EVENT_GRANT: begin
          next.page          = event9.page;
          next.state         = CONTEXT_BUILD;
          context_write      = 1'b1;
          cmd_push_now[!group]   = 1'b1;
          cmd_next_now           = command(template, STEP_BUILD, !group, ring_offset[!group], context9.index,
                                       group ? context9.mv0 : context9.mv1, 3'd0, 1'b0, event9.page);
        end

        // start the pass on the target's group
        EVENT_BUILD: begin
          next.step          = 2'd0;
          next.state         = CONTEXT_SEARCH;
          context_write      = 1'b1;
          cmd_push_now[!group]   = 1'b1;
          cmd_next_now           = command(template, STEP_SEARCH, !group, ring_offset[!group], context9.index,
                                       group ? context9.mv0 : context9.mv1, 3'd4, context9.pass == 3'd1,
                                       context9.page);
        end

        // take the step's decision
        EVENT_STEP: begin
          next.best_cost = best_cost9;
          if (moving9) next.mv1 = moved_vector;
          else next.mv0 = moved_vector;
          context_write = 1'b1;
          if (context9.step != 2'd2) begin
            next.step        = context9.step + 2'd1;
            cmd_push_now[group]  = 1'b1;
            cmd_next_now         = command(template, STEP_SEARCH, group, ring_offset[group], context9.index,
                                       moved_vector, context9.step == 2'd0 ? 3'd2 : 3'd1, 1'b0, context9.page);
          end else begin
            moved = moved_vector != context9.pass_start;
            stop  = context9.pass == 3'd4 || (context9.pass != 3'd1 && !moved && !context9.moved_before);
            page_release_valid_now[group] = 1'b1;
            if (stop) begin
              next.state = CONTEXT_EXACT;
              exact_push_now = 1'b1;
            end else begin
              next.state        = CONTEXT_WAIT_PAGES;
              next.pass         = context9.pass + 3'd1;
              next.moved_before = moved;
              next.pass_start   = moving9 ? next.mv0 : next.mv1;
              page_request_valid_now[!group] = 1'b1;
            end
          end
        end

        // hand the exact cost to the index decision
        default: begin
          outcome_valid_now      = 1'b1;
          outcome_now.job_id     = context9.job_id;
          outcome_now.index      = context9.index;
          outcome_now.cost       = exact_cost9;
          outcome_now.mv0        = context9.mv0;
          outcome_now.mv1        = context9.mv1;
          context_free_valid_now = 1'b1;
        end
      endcase
    end
    context_write_value = next;

    // the exact command does not depend on the stop decision
    exact_next_now.context_id  = event9.context_id;
    exact_next_now.cu_x        = job9.cu_x;
    exact_next_now.cu_y        = job9.cu_y;
    exact_next_now.log2_width  = job9.log2_width;
    exact_next_now.log2_height = job9.log2_height;
    exact_next_now.window_top  = job9.window_top;
    exact_next_now.ring_offset = job9.ring_offset;
    exact_next_now.mv0         = moving9 ? context9.mv0 : moved_vector;
    exact_next_now.mv1         = moving9 ? moved_vector : context9.mv1;
    exact_next_now.weight      = bcw_weight(context9.index);
    exact_next_now.ctu_buffer  = job9.ctu_buffer;
  end

endmodule
