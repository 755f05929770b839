// Result and credit records

module core_records
  import bcw_pkg::*;
  import core_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // results
  input  logic                 searched_valid,
  input  result_entry_t        searched,
  input  logic                 flag_valid,
  output logic                 flag_ready,
  input  result_entry_t        flag_result,
  input  logic                 gap_valid,
  output logic                 gap_ready,
  input  job_gap_t             gap,
  input  logic                 flush_valid,
  output logic                 flush_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // A discarded job returns its number, set and vectors only.
  input  stored_job_t          flush_job,
  /* verilator lint_on UNUSEDSIGNAL */

  // credit totals
  input  logic [1:0][15:0]     groups_freed,
  input  logic [15:0]          ctus_freed,
  input  logic [15:0]          jobs_received,
  input  logic [7:0]           epoch,

  // record queue
  output logic                 recq_valid,
  input  logic                 recq_ready,
  output logic [7:0]           recq_type,
  output logic [143:0]         recq_payload,

  // accounting of queued results
  output logic                 done_valid,
  output logic [SLOT_BITS-1:0] done_slot,
  output logic                 returned_valid,
  output logic                 returned_buffer,
  output logic                 finish_valid,
  output logic [1:0]           finish_set,
  output logic                 sent_result,
  output logic                 sent_flagged
);

  // queue the searched results
  logic          result_waiting;
  logic          result_take;
  result_entry_t result_head;

  logic       result_space;
  /* verilator lint_off UNUSEDSIGNAL */
  // At most one result per job in flight, so the fill level is never needed.
  logic [5:0] result_count;
  logic [2:0] gap_count;
  /* verilator lint_on UNUSEDSIGNAL */

  core_fifo #(.WIDTH($bits(result_entry_t)), .DEPTH(32)) searched_results (
    .clk, .rst,
    .in_valid(searched_valid), .in_ready(result_space), .in_data(searched),
    .out_valid(result_waiting), .out_ready(result_take), .out_data(result_head),
    .count(result_count)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) assert (!searched_valid || result_space) else $error("core_records: result queue overflow");
  end
`endif

  // queue the lost job numbers
  logic     gap_waiting;
  logic     gap_take;
  job_gap_t gap_head;
  logic     gap_active;
  logic [15:0] gap_number;

  core_fifo #(.WIDTH($bits(job_gap_t)), .DEPTH(4)) gaps (
    .clk, .rst,
    .in_valid(gap_valid), .in_ready(gap_ready), .in_data(gap),
    .out_valid(gap_waiting), .out_ready(gap_take), .out_data(gap_head),
    .count(gap_count)
  );

  // time the credit records
  logic [63:0] sent_totals;
  logic [7:0]  sent_epoch;
  logic [9:0]  credit_age;
  logic        credit_due;
  logic        credit_changed;
  logic        credit_sent_ever;
  logic        credit_hold;
  logic [7:0]  hold_epoch;
  logic        gap_pending;
  logic        credit_blocked;

  // After a core reset no credit record is sent until the new epoch starts,
  // because the totals restart from zero and the host must retrain first.
  // The reset at power-up is let through, so that the records of the first
  // epoch go out as before.
  logic was_running;

  initial was_running = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) was_running <= 1'b1;
    if (rst) credit_hold <= was_running;
    else if (epoch != hold_epoch) credit_hold <= 1'b0;
    if (rst) hold_epoch <= epoch;
  end

  // While lost jobs are being reported, a credit record repeats the last
  // totals sent, so no credit frees a CTU ahead of those results. A new
  // epoch waits for them altogether.
  assign gap_pending    = gap_waiting || gap_active;
  assign credit_blocked = credit_hold || (gap_pending && (!credit_sent_ever || sent_epoch != epoch));

  // choose the next record
  logic          load;
  logic          out_full;
  logic          pick_credit;
  logic          pick_flush;
  logic          pick_gap;
  logic          pick_flag;
  logic          pick_result;
  result_entry_t chosen;

  assign load        = !rst && (!out_full || recq_ready);
  assign pick_credit = load && !credit_blocked && (credit_due || (credit_changed
                       && !flush_valid && !gap_pending && !flag_valid && !result_waiting));
  assign pick_flush  = load && !pick_credit && flush_valid;
  assign pick_gap    = load && !pick_credit && !pick_flush && gap_waiting;
  assign pick_flag   = load && !pick_credit && !pick_flush && !pick_gap && flag_valid;
  assign pick_result = load && !pick_credit && !pick_flush && !pick_gap && !pick_flag && result_waiting;

  // Compare the totals one cycle late for timing. The flag is cleared when a
  // record is taken, so an unchanged total is not sent twice.
  always_ff @(posedge clk) begin
    if (rst || (pick_credit && !gap_pending)) credit_changed <= 1'b0;
    else credit_changed <= !credit_sent_ever || sent_totals != {jobs_received, ctus_freed, groups_freed}
                           || sent_epoch != epoch;
  end

  assign flush_ready = pick_flush;
  assign flag_ready  = pick_flag;
  assign result_take = pick_result;
  logic [15:0] gap_current;

  assign gap_current = gap_active ? gap_number : gap_head.first;
  assign gap_take    = pick_gap && gap_current == gap_head.last;

  always_comb begin
    chosen = '0;
    chosen.result.cost = 32'hFFFF_FFFF;
    if (pick_flush) begin
      chosen.result.number    = flush_job.number;
      chosen.result.param_set = flush_job.param_set;
      chosen.result.mv0       = flush_job.mv0;
      chosen.result.mv1       = flush_job.mv1;
      chosen.result.status    = 8'(1 << FLAG_CORE_RESET);
    end else if (pick_gap) begin
      chosen.result.number = gap_current;
      chosen.result.status = gap_head.core_reset ? 8'(1 << FLAG_CORE_RESET) : 8'(1 << FLAG_LINK_LOSS);
    end else if (pick_flag) begin
      chosen = flag_result;
    end else begin
      chosen = result_head;
    end
  end

  // walk a gap one number at a time
  always_ff @(posedge clk) begin
    if (rst) gap_active <= 1'b0;
    else if (pick_gap) gap_active <= !gap_take;
    if (pick_gap) gap_number <= gap_current + 16'd1;
  end

  // hold the record for the queue
  logic          out_credit;
  result_entry_t out_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_full         <= 1'b0;
      out_credit       <= 1'b0;
      credit_age       <= '0;
      credit_due       <= 1'b0;
      credit_sent_ever <= 1'b0;
    end else begin
      if (load) out_full <= pick_credit || pick_flush || pick_gap || pick_flag || pick_result;
      credit_age <= credit_due ? credit_age : credit_age + 10'd1;
      credit_due <= credit_due || credit_age == 10'(CREDIT_PERIOD - 1);
      if (pick_credit) begin
        credit_age <= '0;
        credit_due <= 1'b0;
      end
      if (pick_credit && !gap_pending) credit_sent_ever <= 1'b1;
    end
    if (load) begin
      out_credit <= pick_credit;
      out_entry  <= chosen;
    end
    if (pick_credit && gap_pending) begin
      recq_payload <= {72'd0, sent_epoch, sent_totals};
    end else if (pick_credit) begin
      sent_totals <= {jobs_received, ctus_freed, groups_freed};
      sent_epoch  <= epoch;
      recq_payload <= {72'd0, epoch, jobs_received, ctus_freed, groups_freed[1], groups_freed[0]};
    end else if (load) begin
      recq_payload <= result_payload(chosen.result);
    end
  end

  assign recq_valid = out_full;
  assign recq_type  = out_credit ? REC_CREDIT : REC_RESULT;

  // account for results as they enter the queue
  wire handshake = recq_valid && recq_ready && !out_credit;

  assign done_valid      = handshake && out_entry.accounted;
  assign done_slot       = out_entry.slot;
  assign returned_valid  = handshake && out_entry.accounted;
  assign returned_buffer = out_entry.ctu_buffer;
  assign finish_valid    = handshake && out_entry.searched;
  assign finish_set      = out_entry.result.param_set;
  assign sent_result     = handshake;
  assign sent_flagged    = handshake && out_entry.result.status != 8'd0;

endmodule
