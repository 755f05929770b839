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

  stored_job_t          storage [JOB_SLOTS];
  logic [SLOT_BITS:0]   tentative;
  logic [SLOT_BITS:0]   committed;
  logic [SLOT_BITS:0]   tail;
  logic [SLOT_BITS:0]   launch;
  logic [SLOT_BITS:0]   launch_next;

  logic                 check_pending;
  logic                 checked;
  logic                 answer_valid;
  logic                 tail_step;
  logic                 tail_behind;
  logic                 full;
  logic                 full_next;
  logic                 push_open;

  // track the flush
  logic                 flush_pending;
  logic [SLOT_BITS:0]   flush_pointer;
  logic                 flush_read_valid;
  logic                 flush_take;
  logic                 flush_step;

  assign push_ready  = !rst && push_open;
  assign busy        = flush_pending;
  assign empty       = !tail_behind;
  assign launch_slot = launch[SLOT_BITS-1:0];
  assign launch_next = launch + (SLOT_BITS + 1)'(launch_take && launch_valid);

  // store jobs
  always_ff @(posedge clk) begin
    if (push_valid && push_ready) storage[tentative[SLOT_BITS-1:0]] <= push_job;
  end

  // read for the launcher or the flush
  logic [SLOT_BITS-1:0] read_address;
  stored_job_t          read_job;

  assign read_address = flush_pending ? flush_pointer[SLOT_BITS-1:0] : launch_next[SLOT_BITS-1:0];

  always_ff @(posedge clk) read_job <= storage[read_address];

  assign launch_job = read_job;
  assign flush_job  = read_job;

  // move the pointers
  always_ff @(posedge clk) begin
    if (board_rst) begin
      tentative <= '0;
      committed <= '0;
      tail      <= '0;
      launch    <= '0;
    end else if (rst) begin
      tentative <= committed;
      launch    <= tail;
    end else begin
      if (push_valid && push_ready) tentative <= tentative + 1'b1;
      if (commit) committed <= tentative;
      if (abort) tentative <= committed;
      if (flush_pending) launch <= committed;
      else launch <= launch_next;
      if (tail_step) tail <= tail + 1'b1;
    end
  end

  assign tail_step = !flush_pending && tail_behind && checked && !check_pending && !answer_valid;

  // register whether the tail trails the committed pointer
  always_ff @(posedge clk) begin
    if (board_rst)  tail_behind <= 1'b0;
    else if (rst)   tail_behind <= tail != committed;
    else            tail_behind <= tail + (SLOT_BITS + 1)'(tail_step) != (commit ? tentative : committed);
  end

  // Register whether every slot is taken, from the pointers as they will be
  // after this cycle, because the compare is too slow to drive push_ready
  // and the write enables behind it. Only the push itself is left to select
  // between the two precomputed outcomes.
  logic [SLOT_BITS:0] pending_jobs;
  logic [SLOT_BITS:0] committed_jobs;
  logic               full_unless_push;
  logic               full_after_push;

  always_comb begin
    pending_jobs     = tentative - tail;
    committed_jobs   = committed - tail;
    full_unless_push = !tail_step && (abort ? committed_jobs == (SLOT_BITS + 1)'(JOB_SLOTS)
                                            : pending_jobs == (SLOT_BITS + 1)'(JOB_SLOTS));
    full_after_push  = !tail_step && (abort ? committed_jobs == (SLOT_BITS + 1)'(JOB_SLOTS)
                                            : pending_jobs == (SLOT_BITS + 1)'(JOB_SLOTS - 1));
  end

  always_comb begin
    if (board_rst)                     full_next = 1'b0;
    else if (rst)                      full_next = committed_jobs == (SLOT_BITS + 1)'(JOB_SLOTS);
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
    else            push_open <= !full_next && !(flush_pending && flush_pointer != committed)
                                 && !done_valid && !flush_take;
  end

`ifndef SYNTHESIS
  logic pointers_known;

  always_ff @(posedge clk) begin
    pointers_known <= !board_rst;
    if (pointers_known && !board_rst && full != (tentative - tail == (SLOT_BITS + 1)'(JOB_SLOTS)))
      $error("core_job_store: full flag out of date");
    if (pointers_known && !board_rst && tail_behind != (tail != committed))
      $error("core_job_store: tail flag out of date");
    if (pointers_known && !board_rst && push_open != (!busy && !full && !answer_valid))
      $error("core_job_store: push flag out of date");
  end
`endif

  always_ff @(posedge clk) begin
    if (board_rst || rst) launch_valid <= 1'b0;
    else launch_valid <= !flush_pending && launch_next != committed;
  end

  // A slot is pending from its push until its answer. Only slots between
  // the tail and the committed pointer are checked, and each of those was
  // pushed after the board reset, so the memory needs no clearing. Answers
  // share the write port with pushes and take it first, so a push waits
  // while an answer is written. The bits are kept in LUT RAM, because Yosys
  // would otherwise fold the registered check address into a block RAM and
  // add a write bypass in front of it.
  (* ram_style = "distributed" *) logic pending [JOB_SLOTS];
  logic [SLOT_BITS-1:0] check_address;
  logic [SLOT_BITS-1:0] answer_slot;

  // Start with no slot pending so that a four-state simulation sees none
  // before the first push. The memory powers up as zero anyway.
  initial
    for (int slot = 0; slot < JOB_SLOTS; slot++) pending[slot] = 1'b0;

  always_ff @(posedge clk) begin
    if (answer_valid)                  pending[answer_slot] <= 1'b0;
    else if (push_valid && push_ready) pending[tentative[SLOT_BITS-1:0]] <= 1'b1;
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
    end else if (flush_pending && flush_pointer != committed) begin
      check_address <= flush_step ? flush_pointer[SLOT_BITS-1:0] + 1'b1 : flush_pointer[SLOT_BITS-1:0];
      checked       <= !flush_step;
    end else begin
      check_address <= tail_step ? tail[SLOT_BITS-1:0] + 1'b1 : tail[SLOT_BITS-1:0];
      checked       <= !tail_step && check_address == tail[SLOT_BITS-1:0];
    end
  end

  // Register the check and the answer for timing. A check is used only in
  // the cycle after it was made for the same slot, so a stale one only waits.
  always_ff @(posedge clk) begin
    check_pending <= pending[check_address];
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
`endif

  // walk the accepted jobs after a core reset
  assign flush_take  = flush_valid && flush_ready;
  assign flush_valid = flush_pending && !rst && flush_read_valid && flush_pointer != committed && checked
                       && check_pending && !answer_valid;

  assign flush_step = flush_take || (flush_read_valid && checked && !check_pending && !answer_valid);

  always_ff @(posedge clk) begin
    if (board_rst) begin
      flush_pending    <= 1'b0;
      flush_pointer    <= '0;
      flush_read_valid <= 1'b0;
    end else if (rst) begin
      flush_pending    <= 1'b1;
      flush_pointer    <= tail;
      flush_read_valid <= 1'b0;
    end else if (flush_pending) begin
      flush_read_valid <= 1'b1;
      if (flush_pointer == committed) flush_pending <= 1'b0;
      else if (flush_step) begin
        flush_pointer    <= flush_pointer + 1'b1;
        flush_read_valid <= 1'b0;
      end
    end
  end

endmodule
