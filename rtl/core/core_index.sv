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

  job_meta_t                      meta [JOBS_IN_FLIGHT];
  best_t                          best [JOBS_IN_FLIGHT];
  logic [JOBS_IN_FLIGHT-1:0][2:0] remaining;

  // read the job's tables
  // A context that ends in the cycle after another of its job misses the
  // first one's writes in these reads, so the match is found here and the
  // first one's outcome is forwarded in the next stage.
  logic             read_valid;
  context_outcome_t read_outcome;
  job_meta_t        read_meta;
  best_t            read_best;
  logic             read_follows;
  logic [2:0]       read_left;
  logic [2:0]       left_now;

  assign left_now = read_valid && read_outcome.job_id == outcome.job_id ? read_left - 3'd1
                                                                        : remaining[outcome.job_id];

  always_ff @(posedge clk) begin
    if (rst) read_valid <= 1'b0;
    else read_valid <= outcome_valid;
    read_outcome <= outcome;
    read_meta    <= meta[outcome.job_id];
    read_best    <= best[outcome.job_id];
    read_follows <= read_valid && read_outcome.job_id == outcome.job_id;
    read_left    <= left_now;
  end

  // compare and write back
  logic  last_valid;
  logic  [4:0] last_job;
  best_t last_best;
  best_t current_best;
  best_t updated;
  logic  first;
  logic  last;

  always_comb begin
    current_best = read_follows ? last_best : read_best;
    first        = read_left == read_meta.contexts;
    last         = read_left == 3'd1;
    updated      = current_best;
    if (first || read_outcome.cost < current_best.cost
        || (read_outcome.cost == current_best.cost && read_outcome.index < current_best.index))
      updated = {read_outcome.cost, read_outcome.index, read_outcome.mv0, read_outcome.mv1};
  end

  always_ff @(posedge clk) begin
    if (start_valid) meta[start_job] <= start_meta;
    if (read_valid) best[read_outcome.job_id] <= updated;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining  <= '0;
      last_valid <= 1'b0;
    end else begin
      if (start_valid) remaining[start_job] <= start_meta.contexts;
      if (read_valid) remaining[read_outcome.job_id] <= read_left - 3'd1;
      last_valid <= read_valid;
    end
    last_job  <= read_outcome.job_id;
    last_best <= updated;
  end

`ifndef SYNTHESIS
  // Check the flags taken a cycle ahead against the live tables. A job
  // starts long before its first context ends, so a start never meets a
  // read of the same job.
  always_ff @(posedge clk) begin
    if (!rst && read_valid) begin
      assert (read_left == remaining[read_outcome.job_id]) else $error("core_index: stale count of job %0d", read_outcome.job_id);
      assert (read_follows == (last_valid && last_job == read_outcome.job_id))
      else $error("core_index: forwarding of job %0d wrong", read_outcome.job_id);
    end
    if (!rst && start_valid)
      assert (!(outcome_valid && start_job == outcome.job_id) && !(read_valid && start_job == read_outcome.job_id))
      else $error("core_index: job %0d started while its contexts end", start_job);
  end
`endif

  // emit the result of the job's last context
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid   <= 1'b0;
      job_free_valid <= 1'b0;
    end else begin
      result_valid   <= read_valid && last;
      job_free_valid <= read_valid && last;
    end
    job_free                 <= read_outcome.job_id;
    result.result.number     <= read_meta.number;
    result.result.param_set  <= read_meta.param_set;
    result.result.status     <= 8'd0;
    result.result.index      <= updated.index;
    result.result.mv0        <= updated.mv0;
    result.result.mv1        <= updated.mv1;
    result.result.cost       <= updated.cost;
    result.accounted         <= 1'b1;
    result.slot              <= read_meta.slot;
    result.ctu_buffer        <= read_meta.ctu_buffer;
    result.searched          <= 1'b1;
  end

endmodule
