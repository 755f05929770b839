// Job store and job accounting

module core_job_store
  import bcw_pkg::*;
  import core_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 board_rst,

  // jobs from the parser, kept only when their packet ends good
  input  logic                 push_valid,
  output logic                 push_ready,
  input  stored_job_t          push_job,
  input  logic                 commit,
  input  logic                 abort,

  // next job for the launcher
  output logic                 launch_valid,
  output stored_job_t          launch_job,
  output logic [SLOT_BITS-1:0] launch_slot,
  input  logic                 launch_take,

  // returned jobs
  input  logic                 done_valid,
  input  logic [SLOT_BITS-1:0] done_slot,

  // results of jobs discarded by a core reset
  output logic                 flush_valid,
  input  logic                 flush_ready,
  output stored_job_t          flush_job,
  output logic                 busy,
  output logic                 empty
);

  // The pointers, the slot marks and the flush run on board_rst only, so that
  // a core reset leaves the accepted jobs known and each one is answered.

  // Let synthesis return any value for a read of the slot being written,
  // which saves the write delay and bypass that would keep the old value.
  // Such a read is never used. A launch read lies between the tail and the
  // committed pointer, so it meets the tentative slot only at the committed
  // pointer, whose slot is not offered, or when the store is full and takes
  // no push. Nothing is pushed during a flush.
  (* no_rw_check *) stored_job_t storage [JOB_SLOTS];
  logic [SLOT_BITS:0]   tentative;
  logic [SLOT_BITS:0]   tentative_ahead;
  logic [SLOT_BITS:0]   committed;
  logic [SLOT_BITS:0]   tail;
  logic [SLOT_BITS:0]   tail_ahead;
  logic [SLOT_BITS:0]   launch;
  logic [SLOT_BITS:0]   launch_ahead;
  logic [SLOT_BITS:0]   launch_next;

  logic                 check_pending;
  logic                 checked;
  logic                 checked_before;
  logic                 check_ready;
  logic                 answer_valid;
  logic                 tail_step;
  logic                 tail_behind;
  logic                 full;
  logic                 full_next;
  logic                 push_open;

  // track the flush
  logic                 flush_pending;
  logic [SLOT_BITS:0]   flush_pointer;
  logic                 flush_more;
  logic                 flush_read_early;
  logic                 flush_read_valid;
  logic                 flush_take;
  logic                 flush_step;

  assign push_ready  = !rst && push_open;
  assign busy        = flush_pending;
  assign empty       = !tail_behind;
  assign launch_slot = launch[SLOT_BITS-1:0];
  assign launch_next = launch_take && launch_valid ? launch_ahead : launch;

  // store jobs
  always_ff @(posedge clk) begin
    if (push_valid && push_ready) storage[tentative[SLOT_BITS-1:0]] <= push_job;
  end

  // read for the launcher or the flush
  // Register the block RAM output once more before it leaves the store,
  // because its clock-to-output delay left the launcher's checks and the
  // record select too little of the cycle. A read is seen two cycles after
  // its address.
  logic [SLOT_BITS-1:0] read_address;
  stored_job_t          read_job;
  stored_job_t          read_register;

  assign read_address = flush_pending ? flush_pointer[SLOT_BITS-1:0] : launch_next[SLOT_BITS-1:0];

  always_ff @(posedge clk) begin
    read_job      <= storage[read_address];
    read_register <= read_job;
  end

  assign launch_job = read_register;
  assign flush_job  = read_register;

  // move the pointers
  always_ff @(posedge clk) begin
    if (board_rst) begin
      tentative       <= '0;
      tentative_ahead <= (SLOT_BITS + 1)'(1);
      committed       <= '0;
      tail            <= '0;
      launch          <= '0;
      launch_ahead    <= (SLOT_BITS + 1)'(1);
    end else if (rst) begin
      tentative       <= committed;
      tentative_ahead <= committed + 1'b1;
      launch          <= tail;
      launch_ahead    <= tail + 1'b1;
    end else begin
      if (push_valid && push_ready) begin
        tentative       <= tentative_ahead;
        tentative_ahead <= tentative_ahead + 1'b1;
      end
      if (commit) committed <= tentative;
      if (abort) begin
        tentative       <= committed;
        tentative_ahead <= committed + 1'b1;
      end
      if (flush_pending) begin
        launch       <= committed;
        launch_ahead <= committed + 1'b1;
      end else if (launch_take && launch_valid) begin
        launch       <= launch_ahead;
        launch_ahead <= launch_ahead + 1'b1;
      end
      if (tail_step) tail <= tail_ahead;
    end
  end

  assign tail_step = !flush_pending && tail_behind && check_ready && !check_pending && !answer_valid;

  // Register whether the tail trails the committed pointer. Both outcomes
  // of the step are compared beside it, from a copy of the tail's successor.
  logic [SLOT_BITS:0] committed_next;
  logic               behind_if_step;
  logic               behind_if_stay;

  always_comb begin
    committed_next = commit ? tentative : committed;
    behind_if_step = tail_ahead != committed_next;
    behind_if_stay = tail != committed_next;
  end

  always_ff @(posedge clk) begin
    if (board_rst)      tail_ahead <= (SLOT_BITS + 1)'(1);
    else if (!rst && tail_step) tail_ahead <= tail_ahead + 1'b1;
    if (board_rst)  tail_behind <= 1'b0;
    else if (rst)   tail_behind <= tail != committed;
    else            tail_behind <= tail_step ? behind_if_step : behind_if_stay;
  end

  // Register whether every slot is taken, from the pointers as they will be
  // after this cycle, because the compare is too slow to drive push_ready
  // and the write enables behind it. Only the push itself is left to select
  // between the two precomputed outcomes. A pointer is a whole ring ahead
  // of the tail when the slots match and the wrap bits differ, which needs
  // no subtraction, and the pointer after the tentative one is kept in a
  // register of its own.
  function automatic logic ring_ahead(input logic [SLOT_BITS:0] pointer, input logic [SLOT_BITS:0] base);
    return pointer[SLOT_BITS-1:0] == base[SLOT_BITS-1:0] && pointer[SLOT_BITS] != base[SLOT_BITS];
  endfunction

  logic committed_full;
  logic full_unless_push;
  logic full_after_push;

  always_comb begin
    committed_full   = ring_ahead(committed, tail);
    full_unless_push = !tail_step && (abort ? committed_full : ring_ahead(tentative, tail));
    full_after_push  = !tail_step && (abort ? committed_full : ring_ahead(tentative_ahead, tail));
  end

  always_comb begin
    if (board_rst)                     full_next = 1'b0;
    else if (rst)                      full_next = committed_full;
    else if (push_valid && push_ready) full_next = full_after_push;
    else                               full_next = full_unless_push;
  end

  // Register as well whether a push may go ahead, which also needs no flush
  // and no answer in the next cycle, to keep push_ready one gate from a
  // flip-flop.
  always_ff @(posedge clk) begin
    full <= full_next;
    if (board_rst)  push_open <= !full_next;
    else if (rst)   push_open <= 1'b0;
    else            push_open <= !full_next && !(flush_pending && flush_more)
                                 && !done_valid && !flush_take;
  end

`ifndef SYNTHESIS
  logic pointers_known;

  always_ff @(posedge clk) begin
    pointers_known <= !board_rst;
    if (pointers_known && !board_rst && full != (tentative - tail == (SLOT_BITS + 1)'(JOB_SLOTS)))
      $error("core_job_store: full flag out of date");
    if (pointers_known && !board_rst && (tentative_ahead != tentative + 1'b1 || tail_ahead != tail + 1'b1
                                         || launch_ahead != launch + 1'b1))
      $error("core_job_store: pointer copy out of date");
    if (pointers_known && !board_rst && tail_behind != (tail != committed))
      $error("core_job_store: tail flag out of date");
    if (pointers_known && !board_rst && push_open != (!busy && !full && !answer_valid))
      $error("core_job_store: push flag out of date");
  end
`endif

  // Offer a job once its read has passed the output register. A take drops
  // the offer at once, and the next job follows two cycles later.
  logic launch_read_valid;

  always_ff @(posedge clk) begin
    if (board_rst || rst) begin
      launch_read_valid <= 1'b0;
      launch_valid      <= 1'b0;
    end else begin
      launch_read_valid <= !flush_pending && launch_next != committed;
      launch_valid      <= !flush_pending && launch_read_valid && !(launch_take && launch_valid);
    end
  end

  // A slot is pending from its push until its answer. Only slots between
  // the tail and the committed pointer are checked, and each of those was
  // pushed after the board reset, so the memory needs no clearing. Answers
  // share the write port with pushes and take it first, so a push waits
  // while an answer is written.
  logic                 pending_write;
  logic                 pending_value;
  logic [SLOT_BITS-1:0] pending_slot;
  logic [SLOT_BITS-1:0] check_address;
  logic [SLOT_BITS-1:0] answer_slot;

  always_comb begin
    pending_write = answer_valid || (push_valid && push_ready);
    pending_value = !answer_valid;
    pending_slot  = answer_valid ? answer_slot : tentative[SLOT_BITS-1:0];
  end

  // Keep the bits in 32 banks of 16 in LUT RAM, register each bank's bit of
  // the checked slot and pick the bank in the next cycle, because the
  // 512-deep read did not fit one cycle. A check is thus used two cycles
  // after its address was set. Four banks share a word of LUT RAM, so a
  // write reads its word from a second copy and replaces its own bit.
  localparam int BANKS = JOB_SLOTS / 16;

  logic [BANKS-1:0]     bank_pending;
  logic [SLOT_BITS-5:0] check_bank;

  for (genvar word = 0; word < BANKS / 4; word++) begin : g_pending
    (* ram_style = "distributed" *) logic [3:0] pending [16];
    logic [3:0] merged;

    // Start with no slot pending so that a four-state simulation sees none
    // before the first push. The memory powers up as zero anyway.
    initial
      for (int slot = 0; slot < 16; slot++) pending[slot] = '0;

    always_comb begin
      merged = pending[pending_slot[3:0]];
      merged[pending_slot[5:4]] = pending_value;
    end

    always_ff @(posedge clk) begin
      if (pending_write && pending_slot[SLOT_BITS-1:6] == (SLOT_BITS - 6)'(word))
        pending[pending_slot[3:0]] <= merged;
      bank_pending[4*word +: 4] <= pending[check_address[3:0]];
    end
  end

  // Keep the checked slot in its own register, the flush pointer during a
  // flush and the tail otherwise, set from their next values so that the
  // read starts from a flip-flop. Register along with it whether the slot
  // stays, which is when the check of this cycle can be used.
  always_ff @(posedge clk) begin
    if (board_rst) begin
      check_address <= '0;
      checked       <= check_address == '0;
    end else if (rst) begin
      check_address <= tail[SLOT_BITS-1:0];
      checked       <= check_address == tail[SLOT_BITS-1:0];
    end else if (flush_pending && flush_more) begin
      check_address <= flush_step ? flush_pointer[SLOT_BITS-1:0] + 1'b1 : flush_pointer[SLOT_BITS-1:0];
      checked       <= !flush_step;
    end else begin
      check_address <= tail_step ? tail[SLOT_BITS-1:0] + 1'b1 : tail[SLOT_BITS-1:0];
      checked       <= !tail_step && check_address == tail[SLOT_BITS-1:0];
    end
  end

  // Register the check and the answer for timing. A check is used only when
  // the slot has not changed over its two cycles, so a stale one only waits.
  always_ff @(posedge clk) begin
    check_bank     <= check_address[SLOT_BITS-1:4];
    check_pending  <= bank_pending[check_bank];
    checked_before <= checked;
    if (board_rst) answer_valid <= 1'b0;
    else answer_valid <= done_valid || flush_take;
    answer_slot <= flush_take ? flush_pointer[SLOT_BITS-1:0] : done_slot;
  end

`ifndef SYNTHESIS
  logic [SLOT_BITS-1:0] checked_slot;

  always_ff @(posedge clk) begin
    checked_slot <= check_address;
    if (pointers_known && !board_rst && checked != (checked_slot == check_address))
      $error("core_job_store: check flag out of date");
    if (!board_rst) assert (!(done_valid && flush_take)) else $error("core_job_store: answer during the flush");
    if (pointers_known && !board_rst
        && check_address != (flush_pending ? flush_pointer[SLOT_BITS-1:0] : tail[SLOT_BITS-1:0]))
      $error("core_job_store: check address out of date");
  end

  // Check a used pending bit against a copy written in place, unless the
  // slot was written in either of the two cycles that the read missed.
  // Check as well that an offered job is the one at the launch pointer.
  logic                 pending_copy [JOB_SLOTS];
  logic [1:0]           recent_write;
  logic [1:0][SLOT_BITS-1:0] recent_slot;

  initial
    for (int slot = 0; slot < JOB_SLOTS; slot++) pending_copy[slot] = 1'b0;

  always_ff @(posedge clk) begin
    if (pending_write) pending_copy[pending_slot] <= pending_value;
    recent_write <= {recent_write[0], pending_write};
    recent_slot  <= {recent_slot[0], pending_slot};
    if (pointers_known && !board_rst && check_ready
        && !(recent_write[0] && recent_slot[0] == check_address)
        && !(recent_write[1] && recent_slot[1] == check_address)
        && check_pending != pending_copy[check_address])
      $error("core_job_store: pending check out of date");
    if (!board_rst && !rst && launch_valid && launch_job != storage[launch_slot])
      $error("core_job_store: offered job %0d is not the one at the launch pointer", launch_job.number);
  end
`endif

  // walk the accepted jobs after a core reset
  assign check_ready = checked && checked_before;
  assign flush_take  = flush_valid && flush_ready;
  assign flush_valid = flush_pending && !rst && flush_read_valid && flush_more && check_ready
                       && check_pending && !answer_valid;

  assign flush_step = flush_take || (flush_read_valid && check_ready && !check_pending && !answer_valid);

  // Register whether the flush pointer trails the committed pointer, from
  // both outcomes of a step compared beside it, to keep the compare off the
  // flush decisions.
  logic flush_more_if_step;
  logic flush_more_if_stay;

  always_comb begin
    logic [SLOT_BITS:0] committed_after;
    committed_after    = commit ? tentative : committed;
    flush_more_if_step = flush_pointer + 1'b1 != committed_after;
    flush_more_if_stay = flush_pointer != committed_after;
  end

  always_ff @(posedge clk) begin
    if (board_rst)  flush_more <= 1'b0;
    else if (rst)   flush_more <= tail != committed;
    else            flush_more <= flush_pending && flush_more && flush_step ? flush_more_if_step
                                                                            : flush_more_if_stay;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (pointers_known && !board_rst && flush_more != (flush_pointer != committed))
      $error("core_job_store: flush flag out of date");
`endif

  always_ff @(posedge clk) begin
    if (board_rst) begin
      flush_pending    <= 1'b0;
      flush_pointer    <= '0;
      flush_read_early <= 1'b0;
      flush_read_valid <= 1'b0;
    end else if (rst) begin
      flush_pending    <= 1'b1;
      flush_pointer    <= tail;
      flush_read_early <= 1'b0;
      flush_read_valid <= 1'b0;
    end else if (flush_pending) begin
      flush_read_early <= 1'b1;
      flush_read_valid <= flush_read_early;
      if (!flush_more) flush_pending <= 1'b0;
      else if (flush_step) begin
        flush_pointer    <= flush_pointer + 1'b1;
        flush_read_early <= 1'b0;
        flush_read_valid <= 1'b0;
      end
    end
  end

endmodule
