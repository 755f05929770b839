// BCW search core

module bcw_core
  import bcw_pkg::*;
  import core_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          board_rst,

  // receive queue, two words an entry
  input  logic               rxq_valid,
  output logic               rxq_ready,
  input  logic [1:0][1:0]    rxq_kind,
  input  logic [1:0][47:0]   rxq_data,
  input  logic               rxq_second,
  input  logic               rxq_reset,

  // record queue
  output logic          recq_valid,
  input  logic          recq_ready,
  output logic [7:0]    recq_type,
  output logic [143:0]  recq_payload,

  // control
  input  logic          param_valid,
  input  logic [1:0]    param_index,
  input  param_set_t    param_value,
  input  logic          core_enable,

  // counters
  output logic [31:0]   count_jobs_received,
  output logic [31:0]   count_results_sent,
  output logic [31:0]   count_results_flagged,
  output logic [31:0]   count_port_busy,
  output logic [31:0]   count_group_busy,
  output logic [31:0]   count_core_cycles,
  output logic          credit_violation
);

  // parse the receive queue
  logic [1:0]        win_wr_valid;
  logic [7:0]        win_wr_row;
  logic [4:0]        win_wr_slot;
  logic [7:0][29:0]  win_wr_data;
  logic [15:0]       win_wr_width;
  logic              ctu_write_valid;
  logic              ctu_write_buffer;
  logic [6:0]        ctu_write_y;
  logic [3:0]        ctu_write_x8;
  logic [7:0][9:0]   ctu_write_data;
  logic              push_valid;
  logic              push_ready;
  stored_job_t       push_job;
  logic              commit;
  logic              abort;
  logic              store_busy;
  logic              store_empty;
  ctu_record_t [1:0] ctu;
  logic              returned_valid;
  logic              returned_buffer;
  logic              gap_valid;
  logic              gap_ready;
  job_gap_t          gap;
  logic [15:0]       groups_freed;
  logic [15:0]       ctus_freed;
  logic [15:0]       jobs_received;
  logic              jobs_added;
  logic [6:0]        jobs_added_count;
  logic              restart;

  core_rx receiver (
    .clk, .rst, .board_rst,
    .rxq_valid, .rxq_ready, .rxq_kind, .rxq_data, .rxq_second, .rxq_reset,
    .win_wr_valid, .win_wr_row, .win_wr_slot, .win_wr_data, .win_wr_width,
    .ctu_write_valid, .ctu_write_buffer, .ctu_write_y, .ctu_write_x8, .ctu_write_data,
    .push_valid, .push_ready, .push_job, .commit, .abort, .store_busy, .store_empty,
    .ctu, .returned_valid, .returned_buffer,
    .gap_valid, .gap_ready, .gap,
    .groups_freed, .ctus_freed, .jobs_received, .jobs_added, .jobs_added_count, .restart,
    .credit_violation
  );

  // store and account for the jobs
  logic                 launch_valid;
  stored_job_t          launch_job;
  logic [SLOT_BITS-1:0] launch_slot;
  logic                 launch_take;
  logic                 done_valid;
  logic [SLOT_BITS-1:0] done_slot;
  logic                 flush_valid;
  logic                 flush_ready;
  stored_job_t          flush_job;

  core_job_store store (
    .clk, .rst, .board_rst,
    .push_valid, .push_ready, .push_job, .commit, .abort,
    .launch_valid, .launch_job, .launch_slot, .launch_take,
    .done_valid, .done_slot,
    .flush_valid, .flush_ready, .flush_job,
    .busy(store_busy), .empty(store_empty)
  );

  // hold the parameter sets
  param_set_t [3:0] params;
  logic [3:0]       param_pending;
  logic             job_start;
  logic [1:0]       job_start_set;
  logic             finish_valid;
  logic [1:0]       finish_set;

  core_params parameters (
    .clk, .rst, .board_rst,
    .param_valid, .param_index, .param_value,
    .job_start, .job_start_set, .job_finish(finish_valid), .job_finish_set(finish_set),
    .active(params), .pending(param_pending)
  );

  // start the jobs
  logic          job_write;
  logic [4:0]    job_write_id;
  job_info_t     job_write_info;
  logic          meta_write;
  job_meta_t     meta_write_value;
  logic          new_valid;
  logic          new_ready;
  logic [4:0]    new_context;
  logic [4:0]    new_job;
  logic [2:0]    new_index;
  logic          context_free_valid;
  logic [4:0]    context_free;
  logic          job_free_valid;
  logic [4:0]    job_free;
  logic          flag_valid;
  logic          flag_ready;
  result_entry_t flag_result;
  logic [15:0]   pic_width;
  logic          result_waiting;

  core_launcher launcher (
    .clk, .rst, .core_enable,
    .launch_valid, .launch_job, .launch_slot, .launch_take,
    .ctu, .param_pending,
    .job_write, .job_write_id, .job_write_info, .meta_write, .meta_write_value,
    .job_start, .job_start_set,
    .new_valid, .new_ready, .new_context, .new_job, .new_index,
    .context_free_valid, .context_free, .job_free_valid, .job_free,
    .flag_valid, .flag_ready, .flag_result, .result_waiting,
    .pic_width
  );

  // run the contexts
  logic [1:0]         cmd_valid;
  logic [1:0]         cmd_ready;
  step_cmd_t [1:0]    cmd;
  logic [1:0]         result_valid;
  step_result_t [1:0] result;
  logic [1:0]         page_request_valid;
  page_request_t      page_request;
  logic [1:0]         page_release_valid;
  logic [1:0]         page_trail_valid;
  logic [3:0]         page_release;
  logic [2:0]         page_release_size_log2;
  logic [1:0]         grant_valid;
  logic [1:0]         grant_ready;
  logic [1:0][4:0]    grant_context;
  logic [1:0][3:0]    grant_page;
  logic               outcome_valid;
  context_outcome_t   outcome;
  logic [4:0]         next_outcome_job;

  core_engine engine (
    .clk, .rst,
    .new_valid, .new_ready, .new_context, .new_job, .new_index,
    .job_write, .job_write_id, .job_write_info,
    .params,
    .cmd_valid, .cmd_ready, .cmd, .result_valid, .result,
    .page_request_valid, .page_request,
    .page_release_valid, .page_release, .page_release_size_log2, .page_trail_valid,
    .grant_valid, .grant_ready, .grant_context, .grant_page,
    .outcome_valid, .outcome, .next_outcome_job, .context_free_valid, .context_free
  );

  for (genvar group = 0; group < 2; group++) begin : g_pages
    core_pages pages (
      .clk, .rst,
      .request_valid(page_request_valid[group]), .request(page_request),
      .release_valid(page_release_valid[group]), .release_page(page_release),
      .release_size_log2(page_release_size_log2), .trail_valid(page_trail_valid[group]),
      .grant_valid(grant_valid[group]), .grant_ready(grant_ready[group]),
      .grant_context(grant_context[group]), .grant_page(grant_page[group])
    );
  end

  // decide the index
  logic          searched_valid;
  result_entry_t searched;

  core_index index_decision (
    .clk, .rst,
    .start_valid(meta_write), .start_job(job_write_id), .start_meta(meta_write_value),
    .outcome_valid, .outcome, .next_outcome_job,
    .result_valid(searched_valid), .result(searched),
    .job_free_valid, .job_free
  );

  // send results and credits
  logic [7:0] epoch;
  logic       sent_result;
  logic       sent_flagged;

  core_records records (
    .clk, .rst,
    .searched_valid, .searched,
    .flag_valid, .flag_ready, .flag_result,
    .gap_valid, .gap_ready, .gap,
    .flush_valid, .flush_ready, .flush_job,
    .groups_freed, .ctus_freed, .jobs_received, .epoch,
    .recq_valid, .recq_ready, .recq_type, .recq_payload,
    .done_valid, .done_slot, .returned_valid, .returned_buffer,
    .finish_valid, .finish_set, .sent_result, .sent_flagged, .result_waiting
  );

  // give each group's builder its own CTU buffer port
  logic [1:0]       o_req_valid;
  logic [1:0]       o_req_ready;
  logic [1:0]       o_req_buffer;
  logic [1:0][6:0]  o_req_x;
  logic [1:0][6:0]  o_req_y;
  logic [1:0]       o_req_tall;
  logic [1:0]       o_resp_valid;
  logic [31:0][9:0] o_resp_data;

  core_ctu_buffer #(.PORTS(2), .SAMPLE_BITS(SEARCH_SAMPLE_BITS)) ctu_buffer (
    .clk, .rst,
    .write_valid(ctu_write_valid), .write_buffer(ctu_write_buffer), .write_y(ctu_write_y),
    .write_x8(ctu_write_x8), .write_data(ctu_write_data),
    .req_valid(o_req_valid), .req_ready(o_req_ready), .req_buffer(o_req_buffer),
    .req_x(o_req_x), .req_y(o_req_y), .req_tall(o_req_tall),
    .resp_valid(o_resp_valid), .resp_data(o_resp_data)
  );

  // Delay list 1's window writes a cycle, because group 1 sits in the far
  // half of the die. A column is read only after jobs that follow its data.
  logic             list1_write_valid;
  logic [7:0]       list1_write_row;
  logic [4:0]       list1_write_slot;
  logic [7:0][29:0] list1_write_data;
  logic [15:0]      list1_write_width;

  always_ff @(posedge clk) begin
    if (rst) list1_write_valid <= 1'b0;
    else list1_write_valid <= win_wr_valid[1];
    list1_write_row  <= win_wr_row;
    list1_write_slot <= win_wr_slot;
    list1_write_data <= win_wr_data;
    list1_write_width <= win_wr_width;
  end

  // connect the refinement groups
  logic [1:0]              build_valid;
  logic [1:0][8:0]         build_tile;
  logic [1:0][31:0][17:0]  build_data;
  logic [1:0]              target_valid;
  logic [1:0][8:0]         target_tile;
  logic [1:0][31:0][17:0]  target_data;
  logic [1:0][11:0]        passed_count;
  logic [1:0][11:0]        passed_limit;
  logic [1:0]              port_busy /* verilator public_flat_rd */;
  logic [1:0]              group_busy /* verilator public_flat_rd */;

  refine_group #(.LIST(0), .SAMPLE_BITS(SEARCH_SAMPLE_BITS), .ORDER_CHECK(1'b1)) refine0 (
    .clk, .rst, .pic_width,
    .win_wr_valid(win_wr_valid[0]), .win_wr_row, .win_wr_slot, .win_wr_data, .win_wr_width,
    .cmd_valid(cmd_valid[0]), .cmd_ready(cmd_ready[0]), .cmd(cmd[0]),
    .result_valid(result_valid[0]), .result(result[0]),
    .build_valid(build_valid[0]), .build_tile(build_tile[0]), .build_data(build_data[0]),
    .target_valid(target_valid[0]), .target_tile(target_tile[0]), .target_data(target_data[0]),
    .passed_count(passed_count[0]), .passed_limit(passed_limit[0]),
    .o_req_valid(o_req_valid[0]), .o_req_ready(o_req_ready[0]),
    .o_req_buffer(o_req_buffer[0]), .o_req_x(o_req_x[0]), .o_req_y(o_req_y[0]),
    .o_req_tall(o_req_tall[0]),
    .o_resp_valid(o_resp_valid[0]), .o_resp_data(o_resp_data),
    .port_busy(port_busy[0]), .group_busy(group_busy[0])
  );

  refine_group #(.LIST(1), .SAMPLE_BITS(SEARCH_SAMPLE_BITS), .ORDER_CHECK(1'b1)) refine1 (
    .clk, .rst, .pic_width,
    .win_wr_valid(list1_write_valid), .win_wr_row(list1_write_row), .win_wr_slot(list1_write_slot),
    .win_wr_data(list1_write_data), .win_wr_width(list1_write_width),
    .cmd_valid(cmd_valid[1]), .cmd_ready(cmd_ready[1]), .cmd(cmd[1]),
    .result_valid(result_valid[1]), .result(result[1]),
    .build_valid(build_valid[1]), .build_tile(build_tile[1]), .build_data(build_data[1]),
    .target_valid(target_valid[1]), .target_tile(target_tile[1]), .target_data(target_data[1]),
    .passed_count(passed_count[1]), .passed_limit(passed_limit[1]),
    .o_req_valid(o_req_valid[1]), .o_req_ready(o_req_ready[1]),
    .o_req_buffer(o_req_buffer[1]), .o_req_x(o_req_x[1]), .o_req_y(o_req_y[1]),
    .o_req_tall(o_req_tall[1]),
    .o_resp_valid(o_resp_valid[1]), .o_resp_data(o_resp_data),
    .port_busy(port_busy[1]), .group_busy(group_busy[1])
  );

`ifndef SYNTHESIS
  // Check that the picture width holds while older work is in flight
  // The groups clamp every read with one width, so pic_width must not change
  // while a started job of another width awaits its index decision, or while
  // a group owes a result. The core bench reads the count of changes.
  logic [JOBS_IN_FLIGHT-1:0]       job_started;
  logic [JOBS_IN_FLIGHT-1:0][15:0] job_width;
  logic [1:0][7:0]                 commands_owed;
  logic [15:0]                     width_before;
  logic [31:0]                     width_changes /* verilator public_flat_rd */;

  always_ff @(posedge clk) begin
    width_before <= pic_width;
    if (rst) begin
      job_started   <= '0;
      commands_owed <= '0;
      width_changes <= '0;
    end else begin
      if (job_free_valid) job_started[job_free] <= 1'b0;
      if (job_write) begin
        job_started[job_write_id] <= 1'b1;
        job_width[job_write_id]   <= pic_width;
      end
      for (int group = 0; group < 2; group++)
        commands_owed[group] <= commands_owed[group] + 8'(cmd_valid[group] && cmd_ready[group])
                                - 8'(result_valid[group]);
      if (pic_width != width_before) width_changes <= width_changes + 32'd1;

      for (int job = 0; job < JOBS_IN_FLIGHT; job++)
        if (job_started[job] && job_width[job] != pic_width)
          $error("bcw_core: picture width %0d while job id %0d of width %0d is in flight", pic_width, job,
                 job_width[job]);
      for (int group = 0; group < 2; group++)
        if (pic_width != width_before && commands_owed[group] != '0)
          $error("bcw_core: picture width changed from %0d to %0d while group %0d owes %0d results", width_before,
                 pic_width, group, commands_owed[group]);
    end
  end
`endif

`ifndef SYNTHESIS
  // Name the command, result and job events for the core bench's timeline
  logic [1:0]      seen_cmd      /* verilator public_flat_rd */;
  logic [1:0][4:0] seen_context  /* verilator public_flat_rd */;
  logic [1:0][4:0] seen_kind     /* verilator public_flat_rd */;
  logic [1:0]      seen_result   /* verilator public_flat_rd */;
  logic [1:0][4:0] seen_answer   /* verilator public_flat_rd */;
  logic            seen_start    /* verilator public_flat_rd */;
  logic [15:0]     seen_number   /* verilator public_flat_rd */;
  logic [4:0]      seen_start_id /* verilator public_flat_rd */;
  logic            seen_outcome  /* verilator public_flat_rd */;
  logic [4:0]      seen_job      /* verilator public_flat_rd */;
  logic            seen_new      /* verilator public_flat_rd */;
  logic [9:0]      seen_new_pair /* verilator public_flat_rd */;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      seen_cmd[group]     = cmd_valid[group] && cmd_ready[group];
      seen_context[group] = cmd[group].context_id;
      seen_kind[group]    = {cmd[group].trail, cmd[group].kind == STEP_BUILD, cmd[group].step_size};
      seen_result[group]  = result_valid[group];
      seen_answer[group]  = result[group].context_id;
    end
    seen_start    = meta_write;
    seen_number   = meta_write_value.number;
    seen_start_id = job_write_id;
    seen_outcome  = outcome_valid;
    seen_job      = outcome.job_id;
    seen_new      = new_valid && new_ready;
    seen_new_pair = {new_job, new_context};
  end
`endif

  // Carry each build to the other group's target buffer through a register
  // at each end, because the groups sit in opposite halves of the die. A
  // tile lands two cycles after build_valid, long before the build's result
  // lets the engine issue a step that reads it.
  logic [1:0]             build_sent_valid;
  logic [1:0][8:0]        build_sent_tile;
  logic [1:0][31:0][17:0] build_sent_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      build_sent_valid <= '0;
      target_valid     <= '0;
    end else begin
      build_sent_valid <= build_valid;
      target_valid     <= {build_sent_valid[0], build_sent_valid[1]};
    end
    build_sent_tile <= build_tile;
    build_sent_data <= build_data;
    target_tile     <= {build_sent_tile[0], build_sent_tile[1]};
    target_data     <= {build_sent_data[0], build_sent_data[1]};
  end

  // Carry each group's count of last-read tiles to the other group's
  // trailing builds the same way
  logic [1:0][11:0] passed_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      passed_sent  <= '0;
      passed_limit <= '0;
    end else begin
      passed_sent  <= passed_count;
      passed_limit <= {passed_sent[0], passed_sent[1]};
    end
  end

  // Counters and the epoch live on board_rst: a core reset starts a new
  // credit epoch and must not clear what the registers report.
  always_ff @(posedge clk) begin
    if (board_rst) begin
      epoch                 <= '0;
      count_jobs_received   <= '0;
      count_results_sent    <= '0;
      count_results_flagged <= '0;
      count_port_busy       <= '0;
      count_group_busy      <= '0;
    end else begin
      if (restart) epoch <= epoch + 8'd1;
      if (jobs_added) count_jobs_received <= count_jobs_received + 32'(jobs_added_count);
      if (sent_result) count_results_sent <= count_results_sent + 32'd1;
      if (sent_flagged) count_results_flagged <= count_results_flagged + 32'd1;
      if (port_busy != '0) count_port_busy <= count_port_busy + 32'd1;
      if (group_busy != '0) count_group_busy <= count_group_busy + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) count_core_cycles <= '0;
    else count_core_cycles <= count_core_cycles + 32'd1;
  end

endmodule
