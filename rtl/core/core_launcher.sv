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

  output logic [15:0]            pic_width
);

  typedef enum logic [1:0] {
    LAUNCH_IDLE,
    LAUNCH_FLAG,
    LAUNCH_CONTEXTS
  } launch_state_t;

  launch_state_t state;
  logic [5:0]                contexts_available;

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

  // Hold the store's job for a cycle before deciding on it
  // The decision starts from registers, because the store's block RAM
  // output through the start decision back to the store's read address was
  // the core clock's worst path. The hold is valid only when the store
  // offered the job in the last cycle and nothing took it, so each job
  // waits one cycle, and a flush, which drops launch_valid first, leaves no
  // stale copy behind.
  stored_job_t            held_job;
  logic [SLOT_BITS-1:0]   held_slot;
  logic                   held_valid;
  logic                   held_legal;
  logic                   held_inside;
  logic [2:0]             held_count;

  function automatic logic list_inside(input logic [6:0] x, input logic [6:0] y, input mv_t mv,
                                       input logic [3:0] log2_width, input logic [3:0] log2_height);
    logic signed [17:0] left;
    logic signed [17:0] top;
    logic signed [17:0] width;
    logic signed [17:0] height;
    left   = 18'(signed'({1'b0, x})) + 18'(mv.x >>> 2);
    top    = 18'(signed'({1'b0, y})) + 18'(mv.y >>> 2);
    width  = 18'sd1 <<< log2_width;
    height = 18'sd1 <<< log2_height;
    return left >= -18'sd64 && left + width <= 18'sd192
           && top >= -18'(VERTICAL_RANGE) && top + height <= 18'(128 + VERTICAL_RANGE);
  endfunction

  always_ff @(posedge clk) begin
    /* verilator lint_off UNUSEDSIGNAL */
    stored_job_t offered;
    /* verilator lint_on UNUSEDSIGNAL */
    offered = launch_job;
    if (rst) held_valid <= 1'b0;
    else     held_valid <= launch_valid && !launch_take;
    held_job    <= launch_job;
    held_slot   <= launch_slot;
    held_legal  <= offered.log2_width >= 4'd2 && offered.log2_width <= 4'd7 && offered.log2_height >= 4'd2
                   && offered.log2_height <= 4'd7 && offered.log2_width + offered.log2_height >= 4'd6;
    held_inside <= list_inside(offered.x, offered.y, offered.mv0, offered.log2_width, offered.log2_height)
                   && list_inside(offered.x, offered.y, offered.mv1, offered.log2_width, offered.log2_height);
    if (offered.log2_width + offered.log2_height < 4'd8) held_count <= 3'd1;
    else if (offered.low_delay) held_count <= 3'd5;
    else held_count <= 3'd3;
  end

`ifndef SYNTHESIS
  // Check that a held job is the one the store still offers
  always_ff @(posedge clk)
    if (!rst && job_ready) assert (held_job == launch_job && held_slot == launch_slot)
      else $error("core_launcher: held job %0d differs from the offered one", held_job.number);
`endif

  assign job_ready = held_valid && launch_valid;
  assign job       = held_job;
  assign record    = ctu[job.ctu_buffer];

  always_comb begin
    legal_shape   = held_legal;
    in_window     = held_inside;
    usable        = !job.misplaced && record.held && record.usable;
    context_count = held_count;
  end

  // hand out job and context identifiers
  logic [4:0] free_job;
  logic       free_job_found;
  logic [4:0] free_context;
  logic       free_context_found;
  logic [5:0] jobs_busy;
  logic       all_jobs_free;
  logic       can_start;

  core_ids #(.COUNT(JOBS_IN_FLIGHT)) job_ids (
    .clk, .rst, .take(can_start), .available(free_job_found), .id(free_job),
    .give_valid(job_free_valid), .give_id(job_free)
  );

  // Contexts are numbered in ring order, which the page grants follow.
  core_ids #(.COUNT(CONTEXTS), .IN_ORDER(1'b1)) context_ids (
    .clk, .rst, .take(new_valid && new_ready), .available(free_context_found), .id(free_context),
    .give_valid(context_free_valid), .give_id(context_free)
  );

  always_ff @(posedge clk) begin
    if (rst) jobs_busy <= '0;
    else jobs_busy <= jobs_busy + 6'(can_start) - 6'(job_free_valid);
  end

  assign all_jobs_free = jobs_busy == '0;
  assign can_start = state == LAUNCH_IDLE && job_ready && legal_shape && in_window && usable && core_enable
                     && !param_pending[job.param_set] && free_job_found
                     && contexts_available >= 6'(context_count)
                     && (record.width == pic_width || all_jobs_free);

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

  assign flag_valid  = state == LAUNCH_FLAG;
  assign launch_take = can_start || (flag_valid && flag_ready);

  // fill the job tables
  always_comb begin
    job_write_info             = '0;
    job_write_info.cu_x        = {1'b0, record.column, job.x};
    job_write_info.cu_y        = {1'b0, record.row, job.y};
    job_write_info.log2_width  = job.log2_width;
    job_write_info.log2_height = job.log2_height;
    job_write_info.param_set   = job.param_set;
    job_write_info.mv0         = job.mv0;
    job_write_info.mv1         = job.mv1;
    job_write_info.mvp0        = job.mvp0;
    job_write_info.mvp1        = job.mvp1;
    job_write_info.window_top  = 16'({record.row, 7'd0}) - 16'(WINDOW_ROWS / 2 - 64);
    job_write_info.ring_offset = record.ring_offset;
    job_write_info.ctu_buffer  = job.ctu_buffer;
    meta_write_value.number     = job.number;
    meta_write_value.param_set  = job.param_set;
    meta_write_value.slot       = held_slot;
    meta_write_value.ctu_buffer = job.ctu_buffer;
    meta_write_value.contexts   = context_count;
  end

  assign job_write     = can_start;
  assign job_write_id  = free_job;
  assign meta_write    = can_start;
  assign job_start     = can_start;
  assign job_start_set = job.param_set;

  // issue the contexts one per cycle
  logic [4:0] current_job;
  logic [2:0] next_index;
  logic [2:0] last_index;

  assign new_valid   = state == LAUNCH_CONTEXTS && free_context_found;
  assign new_context = free_context;
  assign new_job     = current_job;
  assign new_index   = next_index;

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
          if (new_ready) begin
            next_index <= next_index + 3'd1;
            if (next_index == last_index) state <= LAUNCH_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) contexts_available <= 6'(CONTEXTS);
    else contexts_available <= contexts_available - 6'(can_start ? context_count : 3'd0)
                               + 6'(context_free_valid);
  end

endmodule
