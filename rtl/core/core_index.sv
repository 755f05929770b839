// Index decision

module core_index
  import bcw_pkg::*;
  import core_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             start_valid,
  input  logic [4:0]       start_job,
  input  job_meta_t        start_meta,

  input  logic             outcome_valid,
  input  context_outcome_t outcome,
  input  logic [4:0]       next_outcome_job,

  output logic             result_valid,
  output result_entry_t    result,
  output logic             job_free_valid,
  output logic [4:0]       job_free
);

  typedef struct packed {
    logic [31:0] cost;
    logic [2:0]  index;
    mv_t         mv0;
    mv_t         mv1;
  } best_t;

  job_meta_t                  meta [JOBS_IN_FLIGHT];
  // The best table is read only into a register, so it sits in block RAM.
  // A read that meets a write to its own job is replaced by the forwarded
  // choice two stages later, so the collision needs no bypass.
  (* ram_style = "block", no_rw_check *) best_t best [JOBS_IN_FLIGHT];
  logic [2:0]                 remaining [JOBS_IN_FLIGHT];
  logic [JOBS_IN_FLIGHT-1:0]  fresh;

  // read the job's tables
  // The best table is read a cycle ahead of the outcome, with the job that
  // the engine is about to send, and its block RAM output is registered
  // once more before the compare. The best of a job is written two cycles
  // after the outcome's read, so the three outcomes before an outcome may
  // not be in what it reads. Whether they belong to the same job is found
  // here, and their choices are forwarded in the next stage. The count is
  // written a cycle after its read and is
  // forwarded here. A job that no context has ended yet is marked fresh and
  // takes its count from its meta entry, so that the count RAM has a single
  // write port.
  logic             read_valid;
  context_outcome_t read_outcome;
  job_meta_t        read_meta;
  best_t            fetched_best;
  best_t            read_best;
  logic             read_follows;
  logic             read_follows_second;
  logic             read_follows_third;
  logic [2:0]       read_left;
  logic [2:0]       left_now;
  logic             last_valid;
  logic [4:0]       last_job;
  logic             second_valid;
  logic [4:0]       second_job;

  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    job_meta_t outcome_meta;
    /* verilator lint_on UNUSEDSIGNAL */
    outcome_meta = meta[outcome.job_id];
    if (read_valid && read_outcome.job_id == outcome.job_id) left_now = read_left - 3'd1;
    else if (fresh[outcome.job_id])                          left_now = outcome_meta.contexts;
    else                                                     left_now = remaining[outcome.job_id];
  end

  always_ff @(posedge clk) begin
    if (rst) read_valid <= 1'b0;
    else read_valid <= outcome_valid;
    read_outcome        <= outcome;
    read_meta           <= meta[outcome.job_id];
    read_follows        <= read_valid && read_outcome.job_id == outcome.job_id;
    read_follows_second <= last_valid && last_job == outcome.job_id;
    read_follows_third  <= second_valid && second_job == outcome.job_id;
    read_left           <= left_now;
  end

  always_ff @(posedge clk) fetched_best <= best[next_outcome_job];

  register_copy #(.WIDTH($bits(best_t))) best_register (.clk, .d(fetched_best), .q(read_best));

  // compare
  // The previous outcome's choice is kept as its candidate, its held best
  // and whether it won, and the one before as its choice. The choice of the
  // second or third outcome before is picked into a register as the
  // outcome is read, by job matches taken a cycle earlier with the job that
  // the engine announces. The outcome is compared with the previous candidate,
  // the previous held best and the older choice or the table side by side,
  // and the forwarding flags pick one result, which keeps the selects in
  // front of the compares off the path.
  logic  last_wins;
  best_t last_candidate;
  best_t last_held;
  best_t second_choice;
  best_t older_choice;
  logic  read_older;
  logic  older_second;
  logic  older_third;
  best_t other_best;
  best_t current_best;
  logic  less_candidate;
  logic  less_held;
  logic  less_other;
  logic  first;
  logic  last;
  logic  wins;

  always_ff @(posedge clk) begin
    older_second <= !rst && read_valid && read_outcome.job_id == next_outcome_job;
    older_third  <= !rst && last_valid && last_job == next_outcome_job;
    read_older   <= older_second || older_third;
    older_choice <= older_second ? (last_wins ? last_candidate : last_held) : second_choice;
  end

  always_comb begin
    logic [34:0] outcome_key;
    outcome_key    = {read_outcome.cost, read_outcome.index};
    first          = read_left == read_meta.contexts;
    last           = read_left == 3'd1;
    other_best     = read_older ? older_choice : read_best;
    less_candidate = outcome_key < {last_candidate.cost, last_candidate.index};
    less_held      = outcome_key < {last_held.cost, last_held.index};
    less_other     = outcome_key < {other_best.cost, other_best.index};
    current_best   = read_follows ? (last_wins ? last_candidate : last_held) : other_best;
    wins           = first || (read_follows ? (last_wins ? less_candidate : less_held) : less_other);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh        <= '0;
      last_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (start_valid) fresh[start_job] <= 1'b1;
      if (read_valid) fresh[read_outcome.job_id] <= 1'b0;
      last_valid   <= read_valid;
      second_valid <= last_valid;
    end
    last_job       <= read_outcome.job_id;
    last_wins      <= wins;
    last_candidate <= {read_outcome.cost, read_outcome.index, read_outcome.mv0, read_outcome.mv1};
    last_held      <= current_best;
    second_job     <= last_job;
    second_choice  <= last_wins ? last_candidate : last_held;
  end

  // write a winner
  always_ff @(posedge clk) begin
    if (start_valid) meta[start_job] <= start_meta;
    if (!rst && read_valid) remaining[read_outcome.job_id] <= read_left - 3'd1;
    if (last_valid && last_wins) best[last_job] <= last_candidate;
  end

`ifndef SYNTHESIS
  // Check the flags taken a cycle ahead against the live tables. A job
  // starts long before its first context ends, so a start never meets a
  // read of the same job.
  logic       third_valid;
  logic [4:0] third_job;
  best_t      third_choice;
  logic [4:0] announced_job;

  always_ff @(posedge clk) begin
    third_valid   <= !rst && second_valid;
    third_job     <= second_job;
    third_choice  <= second_choice;
    announced_job <= next_outcome_job;
  end

  always_ff @(posedge clk) begin
    if (!rst && read_valid) begin
      assert (read_left == (fresh[read_outcome.job_id] ? read_meta.contexts : remaining[read_outcome.job_id])) else $error("core_index: stale count of job %0d", read_outcome.job_id);
      assert (read_follows == (last_valid && last_job == read_outcome.job_id)
              && read_follows_second == (second_valid && second_job == read_outcome.job_id)
              && read_follows_third == (third_valid && third_job == read_outcome.job_id))
      else $error("core_index: forwarding of job %0d wrong", read_outcome.job_id);
    if (!rst && read_valid)
      assert (read_older == (read_follows_second || read_follows_third)
              && (!read_older || older_choice == (read_follows_second ? second_choice : third_choice)))
      else $error("core_index: older choice of job %0d wrong", read_outcome.job_id);
    end
    if (!rst && outcome_valid)
      assert (outcome.job_id == announced_job) else $error("core_index: outcome of job %0d was not announced", outcome.job_id);
    if (!rst && start_valid)
      assert (!(outcome_valid && start_job == outcome.job_id) && !(read_valid && start_job == read_outcome.job_id))
      else $error("core_index: job %0d started while its contexts end", start_job);
  end
`endif

  // emit the result of the job's last context, its choice made from the
  // registers a cycle later
  logic                 done;
  logic [4:0]           done_job;
  logic [15:0]          done_number;
  logic [1:0]           done_set;
  logic [SLOT_BITS-1:0] done_slot;
  logic                 done_buffer;

  always_ff @(posedge clk) begin
    if (rst) done <= 1'b0;
    else done <= read_valid && last;
    done_job    <= read_outcome.job_id;
    done_number <= read_meta.number;
    done_set    <= read_meta.param_set;
    done_slot   <= read_meta.slot;
    done_buffer <= read_meta.ctu_buffer;
  end

  always_ff @(posedge clk) begin
    best_t chosen;
    chosen = last_wins ? last_candidate : last_held;
    if (rst) begin
      result_valid   <= 1'b0;
      job_free_valid <= 1'b0;
    end else begin
      result_valid   <= done;
      job_free_valid <= done;
    end
    job_free                 <= done_job;
    result.result.number     <= done_number;
    result.result.param_set  <= done_set;
    result.result.status     <= 8'd0;
    result.result.index      <= chosen.index;
    result.result.mv0        <= chosen.mv0;
    result.result.mv1        <= chosen.mv1;
    result.result.cost       <= chosen.cost;
    result.accounted         <= 1'b1;
    result.slot              <= done_slot;
    result.ctu_buffer        <= done_buffer;
    result.searched          <= 1'b1;
  end

endmodule
