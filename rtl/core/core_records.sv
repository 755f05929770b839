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
  input  logic [15:0]          groups_freed,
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
  output logic                 sent_flagged,
  output logic                 result_waiting
);

  // queue the searched results
  // The queue is read only into the head register, so it sits in block RAM
  // and gives the old value on a collision. A write meets the head's read
  // of its own entry only while the queue is empty, and the head is then
  // loaded again before it is taken, so the queue needs no bypass.
  localparam int QUEUE_BITS = $clog2(RESULT_QUEUE_DEPTH);

  (* ram_style = "block", no_rw_check *) result_entry_t result_queue [RESULT_QUEUE_DEPTH];
  logic [QUEUE_BITS:0] result_write;
  logic [QUEUE_BITS:0] result_read;
  logic                result_space;
  logic                result_push;
  logic                result_queued;
  logic                result_pop;
  logic                result_take;
  result_entry_t       result_head;

  /* verilator lint_off UNUSEDSIGNAL */
  // The launcher counts the results that can still arrive against the
  // queue's depth, so the fill level of the gaps is never needed here.
  logic [2:0] gap_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // compare the pointers with their wrap bits
  assign result_queued = result_write != result_read;
  assign result_space  = result_write != {~result_read[QUEUE_BITS], result_read[QUEUE_BITS-1:0]};
  assign result_push   = searched_valid && result_space;
  assign result_pop    = result_queued && !result_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_write <= '0;
      result_read  <= '0;
    end else begin
      if (result_push) result_write <= result_write + 1'b1;
      if (result_pop)  result_read  <= result_read + 1'b1;
    end
    if (result_push) result_queue[result_write[QUEUE_BITS-1:0]] <= searched;
  end

  // Move the oldest result into a head register ahead of its pick, to keep
  // the queue's read off the record select. The register is filled only
  // while empty, to keep the pick off its enables, so results leave at
  // most every second cycle, far above the record link's rate. The launcher
  // counts each rise of result_waiting as a result that left the queue.
  always_ff @(posedge clk) begin
    if (rst) result_waiting <= 1'b0;
    else if (!result_waiting) result_waiting <= result_queued;
    else if (result_take) result_waiting <= 1'b0;
    if (!result_waiting) result_head <= result_queue[result_read[QUEUE_BITS-1:0]];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!searched_valid || result_space) else $error("core_records: result queue overflow");
      assert (!(result_push && !result_waiting && result_queued
                && result_write[QUEUE_BITS-1:0] == result_read[QUEUE_BITS-1:0]))
      else $error("core_records: head read meets the write of its own entry");
    end
  end
`endif

  // Hold a flagged result and a discarded job in registers of their own,
  // so that their ready signals leave from flip-flops. Each is taken from
  // its register one cycle after it arrived at the earliest.
  logic          flag_held;
  result_entry_t flag_entry;
  logic          flush_held;
  /* verilator lint_off UNUSEDSIGNAL */
  stored_job_t   flush_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          pick_flush;
  logic          pick_flag;

  assign flag_ready  = !rst && !flag_held;
  assign flush_ready = !rst && !flush_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_held  <= 1'b0;
      flush_held <= 1'b0;
    end else begin
      if (flag_valid && flag_ready) flag_held <= 1'b1;
      else if (pick_flag)           flag_held <= 1'b0;
      if (flush_valid && flush_ready) flush_held <= 1'b1;
      else if (pick_flush)            flush_held <= 1'b0;
    end
    if (!flag_held) flag_entry <= flag_result;
    if (!flush_held) flush_entry <= flush_job;
  end

  // queue the lost job numbers
  logic        gap_queued;
  logic        gap_pop;
  job_gap_t    gap_head;
  logic        gap_waiting;
  logic [15:0] gap_number;
  logic [15:0] gap_end;
  logic        gap_last;
  logic        gap_reset;

  core_fifo #(.WIDTH($bits(job_gap_t)), .DEPTH(4)) gaps (
    .clk, .rst,
    .in_valid(gap_valid), .in_ready(gap_ready), .in_data(gap),
    .out_valid(gap_queued), .out_ready(gap_pop), .out_data(gap_head),
    .count(gap_count)
  );

  // time the credit records
  logic [47:0] sent_totals;
  logic [7:0]  sent_epoch;
  logic [9:0]  credit_age;
  logic        credit_due;
  logic        credit_changed;
  logic        fresh_credit;
  logic [55:0] credit_totals;
  logic [143:0] credit_payload;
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
  // Register whether the totals sent last belong to another epoch. The
  // epoch only steps by one, so a step since the last cycle shows in its
  // low bit, which is compared live instead.
  logic epoch_stale;
  logic epoch_low;

  assign gap_pending    = gap_queued || gap_waiting;
  assign credit_blocked = credit_hold || (gap_pending && (!credit_sent_ever || epoch_stale || epoch[0] != epoch_low));

  // choose the next record
  logic          load;
  logic          out_full;
  logic          pick_credit;
  logic          pick_gap;
  logic          pick_result;
  result_entry_t chosen;

  assign load        = !rst && (!out_full || recq_ready);
  assign pick_credit = load && !credit_blocked && (credit_due || (credit_changed
                       && !flush_held && !gap_pending && !flag_held && !result_waiting));

  // Any waiting record leaves only a due credit ahead of it, and a waiting
  // gap also fixes the credit's block, so each pick is formed from
  // registers beside the credit pick rather than behind it.
  logic credit_urgent;
  logic credit_urgent_gap;

  assign credit_urgent     = credit_due && !credit_blocked;
  assign credit_urgent_gap = credit_due && !credit_hold && credit_sent_ever && !epoch_stale && epoch[0] == epoch_low;
  assign pick_flush  = load && flush_held && !credit_urgent;
  assign pick_gap    = load && gap_waiting && !flush_held && !credit_urgent_gap;
  assign pick_flag   = load && flag_held && !flush_held && !gap_waiting && !credit_urgent;
  assign pick_result = load && result_waiting && !flush_held && !gap_waiting && !flag_held && !credit_urgent;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (pick_flush != (load && !pick_credit && flush_held)
                 || pick_gap != (load && !pick_credit && !pick_flush && gap_waiting)
                 || pick_flag != (load && !pick_credit && !pick_flush && !pick_gap && flag_held)
                 || pick_result != (load && !pick_credit && !pick_flush && !pick_gap && !pick_flag && result_waiting)))
      $error("core_records: record pick differs from the priority order");
`endif

  // Compare the totals one cycle late for timing. The flag is cleared when a
  // record is taken, and in the next cycle, while the totals sent are
  // copied from the record, so an unchanged total is not sent twice.
  always_ff @(posedge clk) begin
    if (rst || (pick_credit && !gap_pending) || fresh_credit) credit_changed <= 1'b0;
    else credit_changed <= !credit_sent_ever || sent_totals != {jobs_received, ctus_freed, groups_freed}
                           || sent_epoch != epoch;
  end

  assign result_take = pick_result;

  // Select the record by the waiting sources alone, in the order of the
  // picks, so that the credit decision gates only the final load. The
  // searched result is left out here and kept apart below.
  logic chosen_head;

  assign chosen_head = !flush_held && !gap_waiting && !flag_held;

  always_comb begin
    chosen = '0;
    chosen.result.cost = 32'hFFFF_FFFF;
    if (flush_held) begin
      chosen.result.number    = flush_entry.number;
      chosen.result.param_set = flush_entry.param_set;
      chosen.result.mv0       = flush_entry.mv0;
      chosen.result.mv1       = flush_entry.mv1;
      chosen.result.status    = 8'(1 << FLAG_CORE_RESET);
    end else if (gap_waiting) begin
      chosen.result.number = gap_number;
      chosen.result.status = gap_reset ? 8'(1 << FLAG_CORE_RESET) : 8'(1 << FLAG_LINK_LOSS);
    end else begin
      chosen = flag_entry;
    end
  end

  always_ff @(posedge clk) begin
    epoch_low <= epoch[0];
    if (pick_credit && !gap_pending) epoch_stale <= 1'b0;
    else if (fresh_credit)           epoch_stale <= credit_payload[71:64] != epoch;
    else                             epoch_stale <= sent_epoch != epoch;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    logic [7:0] epoch_sent;
    epoch_sent = fresh_credit ? credit_payload[71:64] : sent_epoch;
    if (!rst && credit_sent_ever && (epoch_sent != epoch) && !(epoch_stale || epoch[0] != epoch_low))
      $error("core_records: epoch flag out of date");
  end
`endif

  // walk a gap one number at a time
  // The oldest range is taken from its queue into registers before its
  // numbers are picked, so that the compare with its last number starts
  // from registers.
  assign gap_pop  = gap_queued && !gap_waiting;
  assign gap_last = gap_number == gap_end;

  always_ff @(posedge clk) begin
    if (rst) gap_waiting <= 1'b0;
    else if (!gap_waiting) gap_waiting <= gap_queued;
    else if (pick_gap && gap_last) gap_waiting <= 1'b0;
    if (!gap_waiting) begin
      gap_number <= gap_head.first;
      gap_end    <= gap_head.last;
      gap_reset  <= gap_head.core_reset;
    end else if (pick_gap) begin
      gap_number <= gap_number + 16'd1;
    end
  end

  // hold the record for the queue
  // A credit and a result payload are each loaded whenever a record is, and
  // the record type picks one at the output, so that the credit decision
  // does not select the payload register's input. The searched result goes
  // into a register of its own straight from the queue's block RAM, whose
  // clock-to-output leaves no time for a select, and the source picks it
  // at the output too.
  logic          out_credit;
  logic          out_head;
  result_entry_t out_entry;
  result_entry_t out_other;
  result_entry_t out_searched;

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
      out_credit   <= pick_credit;
      out_head     <= chosen_head;
      out_other    <= chosen;
      out_searched <= result_head;
    end
    // Copy the totals of a new credit from its record a cycle later, so that
    // the pick does not enable these registers. Nothing reads them in that
    // cycle, because a credit is due again only after a credit period.
    fresh_credit <= pick_credit && !gap_pending;
    if (fresh_credit) begin
      sent_totals <= credit_totals[47:0];
      sent_epoch  <= credit_totals[55:48];
    end
    if (load)
      credit_totals <= gap_pending ? {sent_epoch, sent_totals} : {epoch, jobs_received, ctus_freed, groups_freed};
  end

  assign out_entry = out_head ? out_searched : out_other;

  // Both lists free the same groups, so the count is held once and sent
  // for each list.
  assign credit_payload = {72'd0, credit_totals[55:16], credit_totals[15:0], credit_totals[15:0]};

  assign recq_valid   = out_full;
  assign recq_payload = out_credit ? credit_payload : result_payload(out_entry.result);
  assign recq_type  = out_credit ? REC_CREDIT : REC_RESULT;

  // account for results as they enter the queue
  // The accounting leaves from registers, a cycle after the record was
  // taken, so that the queue's ready ends here.
  wire handshake = recq_valid && recq_ready && !out_credit;

  always_ff @(posedge clk) begin
    done_valid      <= handshake && out_entry.accounted;
    done_slot       <= out_entry.slot;
    returned_valid  <= handshake && out_entry.accounted;
    returned_buffer <= out_entry.ctu_buffer;
    finish_valid    <= handshake && out_entry.searched;
    finish_set      <= out_entry.result.param_set;
    sent_result     <= handshake;
    sent_flagged    <= handshake && out_entry.result.status != 8'd0;
  end

endmodule
