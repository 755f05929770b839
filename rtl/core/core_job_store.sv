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

  // track the flush
  logic                 flush_pending;
  logic [SLOT_BITS:0]   flush_pointer;
  logic                 flush_read_valid;
  logic                 flush_take;

  assign push_ready  = !rst && !busy && (tentative - tail) != (SLOT_BITS + 1)'(JOB_SLOTS);
  assign busy        = flush_pending;
  assign empty       = tail == committed;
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
      if (!flush_pending && tail != committed && checked && !check_pending && !answer_valid) tail <= tail + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (board_rst || rst) launch_valid <= 1'b0;
    else launch_valid <= !flush_pending && launch_next != committed;
  end

  // A slot is pending while its two marks differ. A push sets the fill mark
  // against the answer mark and an answer copies the fill mark back, so
  // neither memory needs clearing after a board reset.
  logic                 fill_mark [JOB_SLOTS];
  logic                 answer_mark [JOB_SLOTS];
  logic [SLOT_BITS-1:0] check_address;
  logic [SLOT_BITS-1:0] answer_slot;
  logic                 check_now;
  logic [SLOT_BITS-1:0] checked_slot;

  // Start the marks equal so that a four-state simulation sees no pending
  // slot before the first push. The memories power up as zero anyway.
  initial begin
    for (int slot = 0; slot < JOB_SLOTS; slot++) begin
      fill_mark[slot]   = 1'b0;
      answer_mark[slot] = 1'b0;
    end
  end

  // Register the check and the answer for timing. A check is used only in
  // the cycle after it was made for the same slot, so a stale one only waits.
  assign check_address = flush_pending ? flush_pointer[SLOT_BITS-1:0] : tail[SLOT_BITS-1:0];
  assign check_now     = fill_mark[check_address] != answer_mark[check_address];
  assign checked       = checked_slot == check_address;

  always_ff @(posedge clk) begin
    check_pending <= check_now;
    checked_slot  <= check_address;
    if (board_rst) answer_valid <= 1'b0;
    else answer_valid <= done_valid || flush_take;
    answer_slot <= flush_take ? flush_pointer[SLOT_BITS-1:0] : done_slot;
  end

  always_ff @(posedge clk) begin
    if (push_valid && push_ready) fill_mark[tentative[SLOT_BITS-1:0]] <= !answer_mark[tentative[SLOT_BITS-1:0]];
    if (answer_valid) answer_mark[answer_slot] <= fill_mark[answer_slot];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!board_rst) assert (!(done_valid && flush_take)) else $error("core_job_store: answer during the flush");
  end
`endif

  // walk the accepted jobs after a core reset
  assign flush_take  = flush_valid && flush_ready;
  assign flush_valid = flush_pending && !rst && flush_read_valid && flush_pointer != committed && checked
                       && check_pending && !answer_valid;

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
      else if (flush_take || (flush_read_valid && checked && !check_pending && !answer_valid)) begin
        flush_pointer    <= flush_pointer + 1'b1;
        flush_read_valid <= 1'b0;
      end
    end
  end

endmodule
