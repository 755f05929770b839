// Job intake, window check and context start

module core_launcher
  import bcw_pkg::*;
  import core_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   core_enable,

  // next job in the store
  input  logic                   launch_valid,
  input  stored_job_t            launch_job,
  input  logic [SLOT_BITS-1:0]   launch_slot,
  output logic                   launch_take,

  input  ctu_record_t [1:0]      ctu,
  input  logic [3:0]             param_pending,

  // started jobs
  output logic                   job_write,
  output logic [4:0]             job_write_id,
  output job_info_t              job_write_info,
  output logic                   meta_write,
  output job_meta_t              meta_write_value,
  output logic                   job_start,
  output logic [1:0]             job_start_set,

  // new contexts
  output logic                   new_valid,
  input  logic                   new_ready,
  output logic [4:0]             new_context,
  output logic [4:0]             new_job,
  output logic [2:0]             new_index,

  // returned contexts and jobs
  input  logic                   context_free_valid,
  input  logic [4:0]             context_free,
  input  logic                   job_free_valid,
  input  logic [4:0]             job_free,

  // flagged results
  output logic                   flag_valid,
  input  logic                   flag_ready,
  output result_entry_t          flag_result,
  input  logic                   result_waiting,

  output logic [15:0]            pic_width
);

  typedef enum logic [1:0] {
    LAUNCH_IDLE,
    LAUNCH_FLAG,
    LAUNCH_CONTEXTS
  } launch_state_t;

  launch_state_t state;
  logic [5:0]                contexts_available;
  logic [5:0]                results_owed;
  logic                      results_room;
  logic                      start_enabled;

  // check the job
  /* verilator lint_off UNUSEDSIGNAL */
  // Only some fields of the job and of the CTU record (position, width,
  // validity and ring offsets) matter here.
  stored_job_t job;
  ctu_record_t record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  context_count;
  logic        legal_shape;
  logic        in_window;
  logic        usable;
  logic        job_ready;
  logic        take_now;
  logic        can_start;
  logic        all_jobs_free;

  // Hold the store's job for a cycle before deciding on it
  // The decision starts from registers, because the store's block RAM
  // output through the start decision back to the store's read address was
  // the core clock's worst path. The hold is valid only when the store
  // offered the job in the last cycle and nothing took it or decided to,
  // and a flush, which drops launch_valid first, leaves no stale copy.
  // The room and picture width checks are made here as well. Contexts and
  // job numbers only return while a job waits, and a start is at least
  // four cycles from the next decision, so a stale check only delays it.
  stored_job_t            held_job;
  logic [SLOT_BITS-1:0]   held_slot;
  logic                   held_valid;
  logic                   held_legal;
  logic                   held_inside;
  logic                   held_usable;
  logic                   held_room;
  logic                   held_fits;
  logic                   held_go;
  logic [2:0]             held_count;

  // Test one axis of a vector against the window, from its whole samples
  // and the block's near margin (position plus the room before it) and far
  // margin (position plus size, less the room after it, less one). Any
  // offset outside plus or minus 512 samples misses the window, so the sums
  // take 11 bits.
  function automatic logic axis_inside(input logic [13:0] samples, input logic [7:0] near_margin,
                                       input logic [8:0] far_margin);
    logic signed [10:0] near_sum;
    logic signed [10:0] far_sum;
    near_sum = 11'(signed'(samples[9:0])) + 11'(near_margin);
    far_sum  = 11'(signed'(samples[9:0])) + 11'(signed'(far_margin));
    return (samples[13:9] == '0 || samples[13:9] == '1) && near_sum >= 0 && far_sum < 0;
  endfunction

  function automatic logic [2:0] contexts_of(input logic [3:0] log2_width, input logic [3:0] log2_height,
                                             input logic low_delay);
    if (log2_width + log2_height < 4'd8) return 3'd1;
    else if (low_delay) return 3'd5;
    else return 3'd3;
  endfunction

  always_ff @(posedge clk) begin
    /* verilator lint_off UNUSEDSIGNAL */
    stored_job_t offered;
    ctu_record_t offered_record;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        legal;
    logic [7:0]  left;
    logic [8:0]  right;
    logic [7:0]  top;
    logic [8:0]  bottom;
    logic        placed;
    logic        fitting;
    logic        room;
    logic [2:0]  count;
    offered        = launch_job;
    offered_record = ctu[offered.ctu_buffer];
    legal   = offered.log2_width >= 4'd2 && offered.log2_width <= 4'd7 && offered.log2_height >= 4'd2
              && offered.log2_height <= 4'd7 && offered.log2_width + offered.log2_height >= 4'd6;
    left    = {1'b0, offered.x} + 8'd64;
    right   = 9'(offered.x) + (9'd1 << offered.log2_width) - 9'd193;
    top     = 8'(offered.y) + 8'(VERTICAL_RANGE);
    bottom  = 9'(offered.y) + (9'd1 << offered.log2_height) - 9'(129 + VERTICAL_RANGE);
    placed  = axis_inside(offered.mv0.x[15:2], left, right) && axis_inside(offered.mv0.y[15:2], top, bottom)
              && axis_inside(offered.mv1.x[15:2], left, right) && axis_inside(offered.mv1.y[15:2], top, bottom);
    fitting = !offered.misplaced && offered_record.held && offered_record.usable;
    count   = contexts_of(offered.log2_width, offered.log2_height, offered.low_delay);
    room    = contexts_available >= 6'(count);
    if (rst) held_valid <= 1'b0;
    else     held_valid <= launch_valid && !launch_take && !take_now;
    held_job    <= launch_job;
    held_slot   <= launch_slot;
    held_legal  <= legal;
    held_inside <= placed;
    held_usable <= fitting;
    held_room   <= room;
    held_fits   <= offered_record.width == pic_width || all_jobs_free;
    held_go     <= legal && placed && fitting && room && (offered_record.width == pic_width || all_jobs_free);
    held_count  <= count;
  end

  assign job_ready = held_valid && launch_valid;
  assign job       = held_job;
  assign record    = ctu[job.ctu_buffer];

  always_comb begin
    legal_shape   = held_legal;
    in_window     = held_inside;
    usable        = held_usable;
    context_count = held_count;
  end

`ifndef SYNTHESIS
  // Check that a held job is the one the store still offers, and its held
  // checks against their live values
  always_ff @(posedge clk) begin
    if (!rst && job_ready) begin
      assert (held_job == launch_job && held_slot == launch_slot)
        else $error("core_launcher: held job %0d differs from the offered one", held_job.number);
      assert (held_usable == (!job.misplaced && record.held && record.usable))
        else $error("core_launcher: held CTU check of job %0d out of date", held_job.number);
      assert (!held_room || contexts_available >= 6'(context_count))
        else $error("core_launcher: held context room of job %0d out of date", held_job.number);
      assert (!held_fits || record.width == pic_width || all_jobs_free)
        else $error("core_launcher: held width check of job %0d out of date", held_job.number);
    end
  end
`endif

  // hand out job and context identifiers
  logic [4:0] free_job;
  logic       free_job_found;
  logic [4:0] free_context;
  logic       free_context_found;
  logic [5:0] jobs_busy;
  logic       issue_valid;
  logic       issue_ready;

  core_ids #(.COUNT(JOBS_IN_FLIGHT)) job_ids (
    .clk, .rst, .take(can_start), .available(free_job_found), .id(free_job),
    .give_valid(job_free_valid), .give_id(job_free)
  );

  // Contexts are numbered in ring order, which the page grants follow.
  core_ids #(.COUNT(CONTEXTS), .IN_ORDER(1'b1)) context_ids (
    .clk, .rst, .take(issue_valid && issue_ready), .available(free_context_found), .id(free_context),
    .give_valid(context_free_valid), .give_id(context_free)
  );

  always_ff @(posedge clk) begin
    if (rst) jobs_busy <= '0;
    else jobs_busy <= jobs_busy + {{5{job_free_valid && !can_start}}, can_start != job_free_valid};
  end

  assign all_jobs_free = jobs_busy == '0;
  assign can_start = state == LAUNCH_IDLE && job_ready && held_go && start_enabled && !param_pending[job.param_set]
                     && free_job_found;

  // form the flagged result
  always_comb begin
    flag_result                  = '0;
    flag_result.result.number    = job.number;
    flag_result.result.param_set = job.param_set;
    flag_result.result.mv0       = job.mv0;
    flag_result.result.mv1       = job.mv1;
    flag_result.result.cost      = 32'hFFFF_FFFF;
    flag_result.result.status    = (!legal_shape || !in_window) ? 8'(1 << FLAG_OUT_OF_WINDOW)
                                                             : 8'(1 << FLAG_LINK_LOSS);
    flag_result.accounted        = 1'b1;
    flag_result.slot             = held_slot;
    flag_result.ctu_buffer       = job.ctu_buffer;
  end

  assign flag_valid = state == LAUNCH_FLAG;
  assign take_now   = can_start || (flag_valid && flag_ready);

  // Take the job from the store a cycle after the decision, so that the
  // store's read address starts from a register. The store offers the same
  // job until then.
  always_ff @(posedge clk) begin
    if (rst) launch_take <= 1'b0;
    else     launch_take <= take_now;
  end

  // fill the job tables
  // The table writes and the set count leave as registers, a cycle after
  // the decision. The first context reaches the engine two cycles later
  // still, and a set waiting to commit sees the registered start.
  job_info_t start_info;
  job_meta_t start_meta;

  always_comb begin
    start_info             = '0;
    start_info.cu_x        = {1'b0, record.column, job.x};
    start_info.cu_y        = {1'b0, record.row, job.y};
    start_info.log2_width  = job.log2_width;
    start_info.log2_height = job.log2_height;
    start_info.param_set   = job.param_set;
    start_info.mv0         = job.mv0;
    start_info.mv1         = job.mv1;
    start_info.mvp0        = job.mvp0;
    start_info.mvp1        = job.mvp1;
    start_info.window_top  = 16'({record.row, 7'd0}) - 16'(WINDOW_ROWS / 2 - 64);
    start_info.ring_offset = record.ring_offset;
    start_info.ctu_buffer  = job.ctu_buffer;
    start_meta.number      = job.number;
    start_meta.param_set   = job.param_set;
    start_meta.slot        = held_slot;
    start_meta.ctu_buffer  = job.ctu_buffer;
    start_meta.contexts    = context_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_write  <= 1'b0;
      meta_write <= 1'b0;
      job_start  <= 1'b0;
    end else begin
      job_write  <= can_start;
      meta_write <= can_start;
      job_start  <= can_start;
    end
    job_write_id     <= free_job;
    job_write_info   <= start_info;
    meta_write_value <= start_meta;
    job_start_set    <= job.param_set;
  end

  // issue the contexts one per cycle
  logic [4:0] current_job;
  logic [2:0] next_index;
  logic [2:0] last_index;

  assign issue_valid = state == LAUNCH_CONTEXTS && free_context_found;

  // Pass the contexts through a skid buffer, so that the engine's ready,
  // which follows its event arbiter, ends at a register here and the issue
  // side sees a registered ready.
  logic       spare_valid;
  logic [4:0] spare_context;
  logic [4:0] spare_job;
  logic [2:0] spare_index;

  assign issue_ready = !spare_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      new_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!new_valid || new_ready) begin
        new_valid   <= spare_valid || issue_valid;
        spare_valid <= 1'b0;
      end else if (issue_valid && issue_ready) begin
        spare_valid <= 1'b1;
      end
    end
    if (!new_valid || new_ready) begin
      new_context <= spare_valid ? spare_context : free_context;
      new_job     <= spare_valid ? spare_job : current_job;
      new_index   <= spare_valid ? spare_index : next_index;
    end
    if (!spare_valid) begin
      spare_context <= free_context;
      spare_job     <= current_job;
      spare_index   <= next_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= LAUNCH_IDLE;
      pic_width <= '0;
    end else begin
      case (state)
        LAUNCH_IDLE: begin
          if (can_start) begin
            state       <= LAUNCH_CONTEXTS;
            current_job <= free_job;
            next_index  <= '0;
            last_index  <= context_count - 3'd1;
            pic_width   <= record.width;
          end else if (job_ready && !(legal_shape && in_window && usable)) begin
            state <= LAUNCH_FLAG;
          end
        end
        LAUNCH_FLAG: if (flag_ready) state <= LAUNCH_IDLE;
        default: begin
          if (issue_valid && issue_ready) begin
            next_index <= next_index + 3'd1;
            if (next_index == last_index) state <= LAUNCH_IDLE;
          end
        end
      endcase
    end
  end

  // count the results that can still arrive
  // A started job owes one searched result until it leaves the record
  // unit's result queue, and a job starts only while fewer results are
  // owed than the queue holds, so the index decision never meets a full
  // queue. A result leaves the queue in the cycle before the record unit's
  // head register fills, and the register is empty for at least a cycle
  // between two results.
  logic waiting_seen;
  logic result_left;

  assign results_room = results_owed < 6'(RESULT_QUEUE_DEPTH);
  assign result_left  = result_waiting && !waiting_seen;

  // Fold the room into a registered copy of core_enable, so that the start
  // decision keeps its inputs. The room is then a cycle old, which is safe
  // because starts are at least three cycles apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_seen  <= 1'b0;
      results_owed  <= '0;
      start_enabled <= 1'b0;
    end else begin
      waiting_seen  <= result_waiting;
      results_owed  <= results_owed + {{5{result_left && !can_start}}, can_start != result_left};
      start_enabled <= core_enable && results_room;
    end
  end

`ifndef SYNTHESIS
  // Count the cycles in which a job waits for a change of picture width
  logic [31:0] width_waits /* verilator public_flat_rd */;

  always_ff @(posedge clk) begin
    if (rst) width_waits <= '0;
    else if (job_ready && record.width != pic_width && !all_jobs_free) width_waits <= width_waits + 32'd1;
  end

  always_ff @(posedge clk)
    if (!rst && can_start) assert (results_room) else $error("core_launcher: job %0d started with %0d results owed",
                                                              job.number, results_owed);
`endif

  always_ff @(posedge clk) begin
    if (rst) contexts_available <= 6'(CONTEXTS);
    else contexts_available <= contexts_available - 6'(can_start ? context_count : 3'd0)
                               + 6'(context_free_valid);
  end

endmodule
