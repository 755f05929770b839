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

  job_meta_t                  meta [JOBS_IN_FLIGHT];
  best_t                      best [JOBS_IN_FLIGHT];
  logic [JOBS_IN_FLIGHT-1:0][2:0] remaining;

  // read, compare and write back in one cycle
  job_meta_t current_meta;
  best_t     current_best;
  best_t     updated;
  logic      first;
  logic      last;

  always_comb begin
    current_meta = meta[outcome.job_id];
    current_best = best[outcome.job_id];
    first        = remaining[outcome.job_id] == current_meta.contexts;
    last         = remaining[outcome.job_id] == 3'd1;
    updated      = current_best;
    if (first || outcome.cost < current_best.cost
        || (outcome.cost == current_best.cost && outcome.index < current_best.index))
      updated = {outcome.cost, outcome.index, outcome.mv0, outcome.mv1};
  end

  always_ff @(posedge clk) begin
    if (start_valid) meta[start_job] <= start_meta;
    if (outcome_valid) best[outcome.job_id] <= updated;
  end

  always_ff @(posedge clk) begin
    if (rst) remaining <= '0;
    else begin
      if (start_valid) remaining[start_job] <= start_meta.contexts;
      if (outcome_valid) remaining[outcome.job_id] <= remaining[outcome.job_id] - 3'd1;
    end
  end

  // emit the result of the job's last context
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid   <= 1'b0;
      job_free_valid <= 1'b0;
    end else begin
      result_valid   <= outcome_valid && last;
      job_free_valid <= outcome_valid && last;
    end
    job_free                 <= outcome.job_id;
    result.result.number     <= current_meta.number;
    result.result.param_set  <= current_meta.param_set;
    result.result.status     <= 8'd0;
    result.result.index      <= updated.index;
    result.result.mv0        <= updated.mv0;
    result.result.mv1        <= updated.mv1;
    result.result.cost       <= updated.cost;
    result.accounted         <= 1'b1;
    result.slot              <= current_meta.slot;
    result.ctu_buffer        <= current_meta.ctu_buffer;
    result.searched          <= 1'b1;
  end

endmodule
