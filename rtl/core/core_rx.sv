// Packet parsing, unpacking and buffer bookkeeping

module core_rx
  import bcw_pkg::*;
  import core_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                board_rst,

  // receive queue, two words an entry
  input  logic                rxq_valid,
  output logic                rxq_ready,
  input  logic [1:0][1:0]     rxq_kind,
  input  logic [1:0][47:0]    rxq_data,
  input  logic                rxq_second,
  input  logic                rxq_reset,

  // window row writes
  output logic [1:0]          win_wr_valid,
  output logic [7:0]          win_wr_row,
  output logic [4:0]          win_wr_slot,
  output logic [7:0][29:0]    win_wr_data,
  output logic [15:0]         win_wr_width,

  // CTU sample writes
  output logic                ctu_write_valid,
  output logic                ctu_write_buffer,
  output logic [6:0]          ctu_write_y,
  output logic [3:0]          ctu_write_x8,
  output logic [7:0][9:0]     ctu_write_data,

  // job store
  output logic                push_valid,
  input  logic                push_ready,
  output stored_job_t         push_job,
  output logic                commit,
  output logic                abort,
  input  logic                store_busy,
  input  logic                store_empty,

  // CTU records and returned jobs
  output ctu_record_t [1:0]   ctu,
  input  logic                returned_valid,
  input  logic                returned_buffer,

  // lost job numbers
  output logic                gap_valid,
  input  logic                gap_ready,
  output job_gap_t            gap,

  // credit totals, one count of freed groups for both lists
  output logic [15:0]         groups_freed,
  output logic [15:0]         ctus_freed,
  output logic [15:0]         jobs_received,
  output logic                jobs_added,
  output logic [6:0]          jobs_added_count,
  output logic                restart,
  output logic                credit_violation
);

  typedef enum logic [1:0] {
    PARSE_PACKET,
    PARSE_CHECK,
    PARSE_DRAIN
  } parse_state_t;

  parse_state_t state;

  // Keep copies of whether the parser drains after a relock, each for part
  // of what the end of the drain clears, because that end reaches several
  // hundred registers.
  localparam int DRAIN_COPIES = 4;

  logic                    drain_next;
  logic [DRAIN_COPIES-1:0] draining;
  logic                    drain_open;
  logic                    drain_leave;
  logic [DRAIN_COPIES-1:1] drain_done;

  logic         in_packet;
  logic [3:0]   packet_type;
  logic [15:0]  word_count;
  logic [15:0]  word_count_next;
  logic         dropped;

  // Hold the queue entry in front of the parser, which judges it from
  // registers alone. When the two words of an entry cannot be parsed
  // together, the lead word is taken alone and the second word moves into
  // its place. Only sample words of groups and CTUs pair up.
  logic             front_valid;
  logic             front_two;
  logic [1:0][1:0]  front_kind;
  logic [1:0][47:0] front_data;
  logic [1:0]       lead_kind;
  logic [47:0]      lead_data;
  logic [47:0]      second_data;

  assign lead_kind   = front_kind[0];
  assign lead_data   = front_data[0];
  assign second_data = front_data[1];

  wire header  = lead_kind == RXQ_HEADER;
  wire payload = lead_kind == RXQ_PAYLOAD;
  wire ending  = lead_kind == RXQ_END;
  wire link_event = lead_kind == RXQ_EVENT;
  wire good    = lead_data[0];

  // Register the packet decodes that gate every entry, each a function of
  // in_packet, packet_type, word_count and job_word, to keep them off the
  // take path.
  logic at_first;
  logic at_later;
  logic in_ctu;
  logic in_group;
  logic in_jobs;
  logic jobs_last;

  wire first_word = payload && at_first;

  // keep the picture
  // A picture start counts only in the epoch that it arrived in, because
  // after a loss the host may resume in another picture.
  logic [15:0] picture_width;

  assign win_wr_width = picture_width;
  logic        low_delay;
  logic        picture_known;
  logic [15:0] next_width;
  logic        next_low_delay;

  // track the window ring of each list
  logic [1:0]             row_valid;
  logic [1:0][7:0]        current_row;
  logic [1:0][7:0]        last_group;
  logic [1:0][4:0]        row_base;
  logic [1:0][4:0]        next_slot;
  logic [1:0][17:0]       slot_valid;
  logic                   group_list;
  logic [4:0]             group_slot;
  logic [7:0]             group_number;
  logic [7:0]             group_row;

  // track the CTU records
  logic        write_buffer;
  logic        current_buffer;
  logic        have_current;
  logic        head_buffer;

  // collect the jobs of the packet
  logic [2:0][47:0] job_words;
  logic [1:0]       job_word;
  logic [6:0]       packet_jobs;
  logic [15:0]      first_number;
  logic [15:0]      last_number;
  logic [15:0]      covered;
  logic             covered_valid;
  logic             reset_seen;

  // unpack the samples
  logic [3:0][47:0] block;
  logic [2:0]       block_word;
  logic [2:0]       second_word;
  logic             lead_sample;
  logic [7:0]       window_row;
  logic [11:0]      ctu_index;

  // accept the current entry
  logic job_complete;
  logic event_staged;
  logic first_stage;
  logic event_apply;
  logic end_taken;

  assign job_complete = payload && jobs_last;

  // Judge the lead word a cycle ahead, from the next values of the front
  // and the parser, so that take waits only on three verdicts and the ready
  // inputs. A word goes freely, or waits for the job store, or for the
  // lost-range queue. Pairing is judged likewise.
  logic go_free;
  logic go_push;
  logic go_gap;
  logic pair;
  logic ends_entry;

  // Work out every next value that a verdict needs both ways, as if the
  // lead word were taken and as if it were not, and pick one with take.
  // take settles last in the cycle, so this keeps it one level from each
  // verdict register.
  typedef struct packed {
    logic       front_valid;
    logic       front_two;
    logic [1:0] lead_kind;
    logic [1:0] second_kind;
    logic [2:0] block_word;
    logic       at_first;
    logic       at_later;
    logic       in_ctu;
    logic       in_group;
    logic       in_jobs;
    logic       jobs_last;
    logic       go_free;
    logic       go_push;
    logic       go_gap;
    logic       pair;
    logic       ends_entry;
  } next_state_t;

  next_state_t next_state;

  wire take        = !rst && !store_busy && (go_free || (go_push && push_ready) || (go_gap && gap_ready));
  wire take_second = take && pair;
  wire front_done  = take && ends_entry;

  assign rxq_ready = !rst && (!front_valid || front_done);

  // Pair two sample words unless they end two CTU writes, because the CTU
  // buffer takes one write of eight samples per cycle.
  always_comb begin
    lead_sample = payload && at_later;
    second_word = lead_sample ? (block_word == 3'd4 ? 3'd0 : block_word + 3'd1) : block_word;
  end

  // load the next entry or move up its second word
  always_ff @(posedge clk) begin
    front_valid   <= next_state.front_valid;
    front_two     <= next_state.front_two;
    front_kind[0] <= next_state.lead_kind;
    front_kind[1] <= next_state.second_kind;
  end

  // Load each data word of the front by its own copy of the verdicts, and
  // so of take and ready, because one take could not reach all 96
  // flip-flops in time.
  logic [1:0] take_word;
  logic [1:0] ready_word;

  for (genvar word = 0; word < 2; word++) begin : g_front_words
    logic        free_copy;
    logic        push_copy;
    logic        gap_copy;
    logic        ends_copy;
    logic        valid_copy;
    logic [47:0] data;

    register_copy #(.WIDTH(5)) verdicts (
      .clk,
      .d({next_state.go_free, next_state.go_push, next_state.go_gap, next_state.ends_entry, next_state.front_valid}),
      .q({free_copy, push_copy, gap_copy, ends_copy, valid_copy})
    );

    assign take_word[word]  = !rst && !store_busy && (free_copy || (push_copy && push_ready) || (gap_copy && gap_ready));
    assign ready_word[word] = !rst && (!valid_copy || (take_word[word] && ends_copy));

    if (word == 0) begin : g_lead
      always_ff @(posedge clk)
        if (ready_word[word])     data <= rxq_data[0];
        else if (take_word[word]) data <= front_data[1];
    end else begin : g_second
      always_ff @(posedge clk)
        if (ready_word[word]) data <= rxq_data[1];
    end

    assign front_data[word] = data;
  end

  // count both ways and pick after take
  logic [15:0] word_count_one;
  logic [15:0] word_count_two;

  assign word_count_one  = word_count + 16'd1;
  assign word_count_two  = word_count + 16'd2;
  assign word_count_next = take_second ? word_count_two : word_count_one;

  always_ff @(posedge clk) block_word <= next_state.block_word;

  // Decode the copy positions of the block a cycle ahead, because the
  // block position would otherwise fan out to every block register. The
  // second word's position assumes a sample lead, which differs only where
  // nothing is taken into the block.
  logic [3:0] lead_at;
  logic [3:0] second_at;
  logic       lead_fifth;

  always_ff @(posedge clk) begin
    logic [2:0] second_next;
    second_next = !next_state.at_later ? next_state.block_word
                  : next_state.block_word == 3'd4 ? 3'd0 : next_state.block_word + 3'd1;
    for (int position = 0; position < 4; position++) begin
      lead_at[position]   <= next_state.block_word == 3'(position);
      second_at[position] <= second_next == 3'(position);
    end
    lead_fifth <= next_state.at_later && next_state.block_word == 3'd4;
  end

  // Copy the words in front of the parser into their block and job word
  // positions whatever their kind and whether or not they are taken, which
  // keeps the parse decisions out of these wide registers. A position is
  // written again when its own word is taken and is read before any later
  // word is due there, so the extra copies are harmless. The second word
  // wins where both land.
  always_ff @(posedge clk) begin
    for (int position = 0; position < 4; position++) begin
      if (lead_at[position])   block[position] <= lead_data;
      if (second_at[position]) block[position] <= second_data;
    end
    if (job_word != 2'd3) job_words[job_word] <= lead_data;
  end

  // follow the packet boundaries as the parser below does
  always_ff @(posedge clk) begin
    at_first  <= next_state.at_first;
    at_later  <= next_state.at_later;
    in_ctu    <= next_state.in_ctu;
    in_group  <= next_state.in_group;
    in_jobs   <= next_state.in_jobs;
    jobs_last <= next_state.jobs_last;
  end

  // decode a job
  always_comb begin
    job_t decoded;
    decoded = job_from_words({lead_data, job_words[2], job_words[1], job_words[0]});
    push_job             = '0;
    push_job.number      = decoded.number;
    push_job.x           = decoded.x[6:0];
    push_job.y           = decoded.y[6:0];
    push_job.log2_width  = decoded.log2_width;
    push_job.log2_height = decoded.log2_height;
    push_job.param_set   = decoded.param_set;
    push_job.mv0         = decoded.mv0;
    push_job.mv1         = decoded.mv1;
    push_job.mvp0        = decoded.mvp0;
    push_job.mvp1        = decoded.mvp1;
    push_job.ctu_buffer  = current_buffer;
    push_job.low_delay   = low_delay;
    push_job.misplaced   = !have_current || decoded.x[15:7] != {1'b0, ctu[current_buffer].column}
                           || decoded.y[15:7] != {1'b0, ctu[current_buffer].row};
  end

  assign push_valid = take && job_complete;

  // Copy a job's number whenever its last word is in front, taken or not,
  // to keep take off these registers. The word stays in front until it is
  // taken, and the copies are read only after the packet's end.
  always_ff @(posedge clk)
    if (job_complete) begin
      if (packet_jobs == '0) first_number <= push_job.number;
      last_number <= push_job.number;
    end

  // Pick a group's base slot in the cycle after its first word is acted on,
  // place it in the next and clear its slot in the one after, all before
  // its first window write. A new row starts at the slot after the last
  // group.
  logic            group_choosing;
  logic [1:0]      group_new_row;
  logic            group_placing;
  logic            group_placed;
  logic            group_done;
  logic [1:0][15:0] groups_received;
  logic [15:0]      freed_total;

  assign groups_freed = freed_total;

  // Register whether each list holds all its ring slots. The flag lags the
  // counters by a cycle, which is safe because group packets start hundreds
  // of cycles apart and a freed group reaches the host only through a credit
  // record. An assertion below checks the flag wherever it is used.
  // The difference is kept in a count of its own, which steps with both
  // counters, so that the flag is one compare from a register.
  logic [1:0]       ring_full;
  logic [1:0][15:0] groups_held;

  always_ff @(posedge clk)
    for (int list = 0; list < 2; list++)
      ring_full[list] <= groups_held[list] >= 16'(RING_SLOTS);

  // Act on the first word of a CTU or group in the next cycle, with its
  // credit check from the cycle it was taken, because the record and ring
  // updates do not fit behind take. The parser takes nothing in that cycle,
  // so every later word sees the updates.
  // The record that a CTU's first word opens is decoded one-hot with the
  // check, so that the record registers are one level from it, and so is
  // the new row flag of a group.
  logic        first_blocked;
  logic [23:0] first_data;
  logic [1:0]  ctu_opening;
  logic [1:0]  other_row_ahead;
  logic [1:0]  earlier_group_ahead;

  always_ff @(posedge clk) begin
    if (rst) first_stage <= 1'b0;
    else     first_stage <= take && first_word && (in_ctu || in_group);
    first_blocked <= in_ctu ? ctu[write_buffer].held : ring_full[lead_data[0]];
    first_data    <= lead_data[23:0];
    if (rst) ctu_opening <= '0;
    else     ctu_opening <= {2{take && first_word && in_ctu && !ctu[write_buffer].held}}
                            & (write_buffer ? 2'b10 : 2'b01);
    for (int list = 0; list < 2; list++) begin
      other_row_ahead[list]     <= !row_valid[list] || lead_data[23:16] != current_row[list];
      earlier_group_ahead[list] <= lead_data[15:8] <= last_group[list];
    end
  end

  logic [4:0]      header_base;
  logic [4:0] header_slot;

  logic [4:0] group_reduced;
  logic [5:0] slot_sum;

  always_comb begin
    slot_sum    = 6'(header_base) + 6'(group_reduced);
    header_slot = slot_sum >= 6'd18 ? 5'(slot_sum - 6'd18) : 5'(slot_sum);
  end

  // Serial number a is after b when their difference, taken as signed, is
  // above zero. The difference's sign and an equality compare side by side
  // give that without a zero test behind the subtraction.
  function automatic logic serial_after(input logic [15:0] a, input logic [15:0] b);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    difference = a - b;
    return !difference[15] && a != b;
  endfunction

  // find job numbers skipped since the last one seen
  logic [15:0] event_host_last;

  assign event_host_last = lead_data[23:8];

  // Hold a link event for three cycles, registering first its numbers,
  // then their compares and then the choice between them, because the
  // serial number compares and the covered update do not fit one cycle.
  // The entry stays in front until it is taken, and covered changes only in
  // the cycle after an entry is taken.
  // Once any jobs packet or event has set covered, the receiver's intact
  // number is ignored. After a clock loss the receiver can finish a packet
  // from words that the stopped clock held in its input stages, which this
  // parser had already closed as bad, so its number can run ahead of the
  // jobs that reached the job store.
  logic        event_seen;
  logic        event_compared;
  logic [15:0] event_last_held;
  logic [15:0] event_received_held;
  logic        event_covered;
  logic        event_covered_gap;
  logic        event_plain_gap;
  logic [15:0] event_start;
  logic        event_gap;

  always_ff @(posedge clk) begin
    event_seen          <= !rst && !board_rst && front_valid && link_event && !take;
    event_compared      <= !rst && !board_rst && front_valid && link_event && !take && event_seen;
    event_staged        <= !rst && !board_rst && front_valid && link_event && !take && event_compared;
    event_last_held     <= lead_data[23:8];
    event_received_held <= lead_data[39:24];
    event_covered       <= covered_valid;
    event_covered_gap   <= serial_after(event_last_held, covered);
    event_plain_gap     <= serial_after(event_last_held, event_received_held);
    event_start         <= event_covered ? covered : event_received_held;
    event_gap           <= event_covered ? event_covered_gap : event_plain_gap;
  end

  // Act on the end of every packet a cycle after taking it, from registered
  // copies of its verdict and word count compares, because the checks and
  // record updates behind them did not fit behind take. The parser takes
  // nothing in that cycle, so every later word sees the updates.
  logic [3:0]  end_type;
  logic        end_good;
  logic        end_dropped;
  logic        end_counted;
  logic        end_ctu_full;
  logic        end_ctu_check;
  logic        end_group_full;

  always_ff @(posedge clk) begin
    if (rst) end_taken <= 1'b0;
    else     end_taken <= take && ending && in_packet;
    end_type       <= packet_type;
    end_good       <= good;
    end_dropped    <= dropped;
    end_counted    <= word_count != '0;
    end_ctu_full   <= word_count == 16'(CTU_WORDS + 1);
    end_ctu_check  <= packet_type == PKT_CTU && !dropped && good && word_count == 16'(CTU_WORDS + 1);
    end_group_full <= word_count == 16'(5 * WINDOW_ROWS + 1);
  end

  // Act on the end of a jobs packet a cycle after taking it, from compares
  // of registers made in that cycle, because the serial compares of the
  // covered number did not fit behind take. No link event can be taken in
  // that cycle, since an event waits three cycles in front of the parser.
  logic end_stage;
  logic end_later;
  logic end_gap;

  always_ff @(posedge clk) begin
    if (rst) end_stage <= 1'b0;
    else     end_stage <= take && ending && in_jobs && good && packet_jobs != '0;
    end_later <= !covered_valid || serial_after(last_number, covered);
    end_gap   <= covered_valid && $signed(first_number - covered - 16'd1) > 0;
  end

  // Send a lost range from a register a cycle after its event or end stage.
  // A new one waits until the queue's ready has seen every range sent.
  always_ff @(posedge clk) begin
    if (rst) gap_valid <= 1'b0;
    else     gap_valid <= (take && link_event && event_gap) || (end_stage && end_gap);
    gap.first      <= (end_stage ? covered : event_start) + 16'd1;
    gap.last       <= end_stage ? first_number - 16'd1 : event_host_last;
    gap.core_reset <= reset_seen;
  end

  // CTU check: four divisions share one registered divider, then one group
  // per cycle
  logic [2:0]  check_phase;
  logic        check_second;
  logic [7:0]  check_group;
  logic [7:0]  check_last;
  logic        check_ok;
  logic [11:0] check_freed;
  logic [15:0] divide_input;
  logic [15:0] divide_register;
  logic [11:0] quotient_next;
  logic [11:0] quotient;
  logic        row_end;

  // Work out the column bounds three cycles ahead of the check, from copies
  // of the CTU column and its right end. The CTU and the picture width were
  // fixed long before its samples packet ended. The origin is a multiple of
  // 128, so each bound is formed from the column and a constant low part.
  logic [15:0] origin;
  logic [7:0]  check_column;
  logic [15:0] check_end;
  logic [15:0] width_last;
  logic [15:0] check_left;
  logic [15:0] check_right;
  logic [15:0] check_centre;
  logic [15:0] check_width;

  assign origin = {1'b0, ctu[current_buffer].column, 7'd0};

  always_ff @(posedge clk) begin
    check_column <= ctu[current_buffer].column;
    check_end    <= {9'(check_column) + 9'd1, 7'd71};
    width_last   <= picture_width - 16'd1;
    check_left   <= check_column == '0 ? 16'd0 : {1'b0, check_column - 8'd1, 7'd56};
    check_right  <= check_end > width_last ? width_last : check_end;
    check_centre <= {1'b0, check_column, 7'd56};
    check_width  <= picture_width + 16'd23;
    row_end      <= {9'(check_column) + 9'd1, 7'd0} >= picture_width;
  end

  // Find the leftmost column that the jobs of a CTU can read
  // A job reads at most 5 columns left of the whole-sample part of either
  // start vector, and 8 are taken. The bound covers every job pushed since
  // the last CTU end, flagged ones too, and restarts when it is taken. It is
  // kept relative to the CTU, with each vector held to 9 bits, because a
  // vector that reaches further is outside the window, and its job is never
  // searched. Each compare and sum has a stage of its own, and the running
  // minimum compares against a register that the job before may still
  // change a cycle later, which is safe because a job takes two cycles.
  logic [5:0]         reach_valid;
  logic [3:0][6:0]    reach_x;
  logic signed [13:0] reach_mv0;
  logic signed [13:0] reach_mv1;
  logic signed [8:0]  reach_near0;
  logic signed [8:0]  reach_near1;
  logic               reach_less;
  logic signed [8:0]  reach_kept0;
  logic signed [8:0]  reach_kept1;
  logic signed [8:0]  reach_min;
  logic signed [9:0]  reach_offset;
  logic               reach_lower;
  logic signed [9:0]  reach_lower_offset;
  logic signed [9:0]  early_offset;
  logic signed [16:0] early_sum;
  logic [15:0]        early_left;
  logic               early_take;
  logic               early_buffer;

  function automatic logic signed [8:0] near(input logic signed [13:0] value);
    if (value < -14'sd256)     return -9'sd256;
    else if (value > 14'sd255) return 9'sd255;
    else                       return 9'(value);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) reach_valid <= '0;
    else     reach_valid <= {reach_valid[4:0], push_valid};
    reach_x            <= {reach_x[2:0], push_job.x};
    reach_mv0          <= push_job.mv0.x[15:2];
    reach_mv1          <= push_job.mv1.x[15:2];
    reach_near0        <= near(reach_mv0);
    reach_near1        <= near(reach_mv1);
    reach_less         <= reach_near0 < reach_near1;
    reach_kept0        <= reach_near0;
    reach_kept1        <= reach_near1;
    reach_min          <= reach_less ? reach_kept0 : reach_kept1;
    reach_offset       <= 10'(signed'({1'b0, reach_x[3]})) + 10'(reach_min) - 10'sd8;
    reach_lower        <= reach_offset < early_offset;
    reach_lower_offset <= reach_offset;
    if (rst || early_take)                     early_offset <= 10'sd511;
    else if (reach_valid[5] && reach_lower) early_offset <= reach_lower_offset;

    // place the bound at the ended CTU's column
    early_sum  <= 17'(signed'({1'b0, ctu[early_buffer].column, 7'd0})) + 17'(early_offset);
    early_left <= early_sum < 0 ? 16'd0 : 16'(early_sum);
  end

  // Limit each CTU's early release
  logic [1:0][8:0] early_limit;

  for (genvar b = 0; b < 2; b++) begin : g_early_limit
    assign early_limit[b] = ctu[b].freed_upto - 9'(ctu[b].row_end);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && push_valid && reach_valid[0]) $error("core_rx: jobs pushed in two cycles in a row");
`endif

  always_comb begin
    case (check_phase)
      3'd0:    divide_input = check_left;
      3'd1:    divide_input = check_right;
      3'd2:    divide_input = check_centre;
      default: divide_input = state == PARSE_CHECK ? check_width : early_left;
    endcase
    quotient_next = divide_by_24(divide_register);
  end

  always_ff @(posedge clk) begin
    divide_register <= divide_input;
    quotient        <= quotient_next;
  end

  logic [1:0][4:0] check_slot;
  logic [4:0]      check_reduced;
  logic [1:0]      check_present;
  logic [1:0]      present;
  logic            present_valid;
  logic [15:0]     slot_wanted;

  // Keep each list's group tags in LUT RAM, written a cycle after the
  // group ends from registered copies of its list and slot. Pick each
  // list's slot a cycle before its tag is compared, because the read and
  // the compare do not fit one cycle. The check loop then sees each group a
  // cycle late and takes the last one in its final step.
  logic       tag_write_list;
  logic [4:0] tag_write_slot;

  always_ff @(posedge clk) begin
    tag_write_list <= group_list;
    tag_write_slot <= group_slot;
  end

  for (genvar list = 0; list < 2; list++) begin : g_check
    logic [15:0] slot_tag [32];
    logic        slot_live;
    logic [15:0] slot_found;

    always_ff @(posedge clk)
      if (!rst && group_done && tag_write_list == 1'(list))
        slot_tag[tag_write_slot] <= {group_row, group_number};

    always_ff @(posedge clk) begin
      logic [17:0] valid_row;
      valid_row  = slot_valid[list];
      slot_live  <= row_valid[list] && current_row[list] == ctu[current_buffer].row && valid_row[check_slot[list]];
      slot_found <= slot_tag[check_slot[list]];
    end

    assign check_present[list] = slot_live && slot_found == slot_wanted;
  end

  always_ff @(posedge clk) slot_wanted <= {ctu[current_buffer].row, check_group};

  // free the oldest CTU once its results are queued, over three cycles
  logic       free_ctu;
  logic       freeing;
  logic       freeing_late;
  logic [8:0] free_base;
  logic [8:0] free_upto;
  logic [8:0] free_groups;
  logic [8:0] free_count;
  logic [8:0] row_freed;
  logic [7:0] row_freed_row;

  // Register the group bounds of the head CTU in every cycle but the second
  // one of a freeing, count its groups in the second and add the count in
  // the third, to keep the row compare, the subtraction and the totals
  // apart. The oldest CTU first frees the groups left of its jobs' reads,
  // once that bound is known, and the rest with the CTU. Slots are reused
  // in ring order, so only the oldest CTU frees early.
  logic free_early;
  logic freeing_early;

  // Free the groups received before the epoch's picture start by count
  // A CTU taken before the epoch's first picture start is never searched,
  // and that picture start begins a new row, so no later read needs a group
  // received before it. Such a CTU frees, with no early release, every
  // group received before its samples packet. The groups received after the
  // last such CTU are freed once none is held, ahead of any CTU taken after
  // the picture start. Both counts take the smaller of the two lists'
  // totals, because the freed total is shared.
  // Keep only the low bits of the counts, because no list's total is more
  // than 18 groups ahead of the freed total, so each difference fits.
  logic [4:0]  received_least;
  logic [4:0]  claimed_total;
  logic [4:0]  unclaimed_groups;
  logic [1:0]  before_picture;
  logic        leftover_pending;
  logic [4:0]  leftover_groups;
  logic        free_leftover;
  logic        freeing_leftover;

  always_ff @(posedge clk) begin
    received_least   <= $signed(groups_received[0][5:0] - groups_received[1][5:0]) < 6'sd0 ? groups_received[0][4:0]
                                                                                         : groups_received[1][4:0];
    unclaimed_groups <= received_least - claimed_total;
  end

  always_comb begin
    free_early = ctu[head_buffer].outstanding != '0 && ctu[head_buffer].early_known && !ctu[head_buffer].early_done;
    free_leftover = leftover_pending && !(ctu[head_buffer].held && before_picture[head_buffer]);
    free_ctu = !draining[1] && !freeing && !freeing_late && !free_leftover && ctu[head_buffer].held
               && ctu[head_buffer].ended && ctu[head_buffer].checked
               && (ctu[head_buffer].outstanding == '0 || free_early);
    free_groups = free_upto > free_base ? free_upto - free_base : 9'd0;
  end

  always_ff @(posedge clk) free_count <= free_groups;

  // Divide a CTU's read bound into a group once it has ended and been checked
  // The divider is shared with the check, and the bound is taken only after
  // thirteen cycles without a job, a check or a CTU end, which cover the
  // bound's nine stages and the divider's two. The bound is placed at the
  // column of the CTU that ended last, so a CTU end restarts the count too.
  // A record opened meanwhile in the same buffer drops the bound.
  logic       early_pending;
  logic [3:0] early_quiet;

  assign early_take = early_pending && early_quiet == 4'd13 && ctu[early_buffer].held && ctu[early_buffer].checked;

  always_ff @(posedge clk) begin
    if (rst || push_valid || state == PARSE_CHECK || (end_taken && end_type == PKT_CTU_END)) early_quiet <= '0;
    else if (early_quiet != 4'd13) early_quiet <= early_quiet + 4'd1;
    if (rst || early_take || ctu_opening[early_buffer]) early_pending <= 1'b0;
    else if (end_taken && end_type == PKT_CTU_END && end_good && have_current) early_pending <= 1'b1;
    if (end_taken && end_type == PKT_CTU_END) early_buffer <= current_buffer;
  end

  // Register whether no group has been received, and whether the CTU check
  // ends in this cycle, from the values that the parser is about to hold.
  // A total of received groups can wrap to zero, so the flag follows the
  // counts rather than the first group.
  logic none_received;
  logic check_exit;

  always_ff @(posedge clk) begin
    logic [1:0] received;
    for (int list = 0; list < 2; list++)
      received[list] = first_stage && in_group && !first_blocked && first_data[0] == 1'(list);
    if (rst || drain_done[1])
      none_received <= 1'b1;
    else
      none_received <= (received[0] ? groups_received[0] == 16'hffff : groups_received[0] == '0)
                       && (received[1] ? groups_received[1] == 16'hffff : groups_received[1] == '0);
    check_exit <= !rst && state == PARSE_CHECK && check_phase == 3'd7 && !check_second;
  end

  // Step the count of held groups with the received and freed totals. The
  // change is formed a cycle ahead for both outcomes of a received group,
  // so that each is one adder from registers.
  logic [15:0] groups_releasing;
  logic [1:0][15:0] groups_held_one;
  logic [1:0][15:0] groups_held_none;

  always_ff @(posedge clk) begin
    logic [9:0] difference;
    difference       = {1'b0, free_base} - {1'b0, free_upto};
    groups_releasing <= !rst && freeing && free_upto > free_base ? 16'(signed'(difference)) : 16'd0;
  end

  for (genvar list = 0; list < 2; list++) begin : g_held
    select_adder #(.WIDTH(16), .CARRY_IN(1'b1)) plus_one (
      .a(groups_held[list]), .b(groups_releasing), .d(groups_releasing), .select(1'b1),
      .sum(groups_held_one[list])
    );
    select_adder #(.WIDTH(16)) plus_none (
      .a(groups_held[list]), .b(groups_releasing), .d(groups_releasing), .select(1'b1),
      .sum(groups_held_none[list])
    );
  end

  always_ff @(posedge clk) begin
    for (int list = 0; list < 2; list++) begin
      logic received;
      received = first_stage && in_group && !first_blocked && first_data[0] == 1'(list);
      if (rst || drain_done[1]) groups_held[list] <= '0;
      else if (received) groups_held[list] <= groups_held_one[list];
      else               groups_held[list] <= groups_held_none[list];
    end
  end

  // Form the next values and the lead word's verdicts for each outcome of
  // take, from the front, the parse state, the packet decodes and the
  // lost-range queue's flags.
  for (genvar taken = 0; taken < 2; taken++) begin : g_next
    next_state_t way;

    always_comb begin
      logic taking;
      logic taking_both;
      logic loading;
      logic wraps;
      logic open_next;
      logic end_idle_next;
      logic event_idle_next;
      taking      = taken != 0;
      taking_both = taking && pair;
      loading     = !rst && (!front_valid || (taking && ends_entry));
      wraps       = taking_both ? word_count == 16'hfffe : word_count == 16'hffff;

      // load or move up the front
      way.front_valid = !rst && (loading ? rxq_valid : front_valid);
      way.front_two   = loading ? rxq_second : !taking && front_two;
      way.lead_kind   = loading ? rxq_kind[0] : taking ? front_kind[1] : front_kind[0];
      way.second_kind = loading ? rxq_kind[1] : front_kind[1];

      // advance the block position
      way.block_word = block_word;
      if (taking && header)
        way.block_word = '0;
      else if (taking && payload && in_packet)
        way.block_word = !taking_both ? second_word : second_word == 3'd4 ? 3'd0 : second_word + 3'd1;

      // follow the packet boundaries
      way.at_first  = at_first;
      way.at_later  = at_later;
      way.in_ctu    = in_ctu;
      way.in_group  = in_group;
      way.in_jobs   = in_jobs;
      way.jobs_last = jobs_last;
      if (rst || (taking && (ending || link_event) && in_packet)) begin
        way.at_first  = 1'b0;
        way.at_later  = 1'b0;
        way.in_ctu    = 1'b0;
        way.in_group  = 1'b0;
        way.in_jobs   = 1'b0;
        way.jobs_last = 1'b0;
      end else if (taking && header) begin
        way.at_first  = 1'b1;
        way.at_later  = 1'b0;
        way.in_ctu    = lead_data[47:44] == PKT_CTU;
        way.in_group  = lead_data[47:44] == PKT_GROUP;
        way.in_jobs   = lead_data[47:44] == PKT_JOBS;
        way.jobs_last = 1'b0;
      end else if (taking && payload && in_packet) begin
        way.at_first  = wraps;
        way.at_later  = !wraps;
        way.jobs_last = in_jobs && job_word == 2'd2;
      end

      // judge the next lead word
      open_next = way.front_valid && !(taking && ((first_word && (in_ctu || in_group)) || (ending && in_packet)))
          && (rst
              || (state == PARSE_PACKET && !(taking && link_event && lead_data[7:0] == CAUSE_LINK_UP)
                  && !(end_taken && end_ctu_check))
              || check_exit
              || drain_open);
      end_idle_next = rst || (!(taking && (link_event || (ending && in_jobs && good && packet_jobs != '0)))
                              && !(end_stage && end_gap));
      event_idle_next = !rst && !board_rst && front_valid && link_event && !taking && event_compared
                        && !(end_stage && end_gap);
      way.go_free = open_next && (way.lead_kind == RXQ_HEADER || (way.lead_kind == RXQ_PAYLOAD && !way.jobs_last)
                                  || (way.lead_kind == RXQ_END && !way.in_jobs));
      way.go_push = open_next && way.lead_kind == RXQ_PAYLOAD && way.jobs_last;
      way.go_gap  = open_next && ((way.lead_kind == RXQ_END && way.in_jobs && end_idle_next)
                                  || (way.lead_kind == RXQ_EVENT && event_idle_next));
      way.pair = way.front_two && way.lead_kind == RXQ_PAYLOAD && way.second_kind == RXQ_PAYLOAD
                 && (way.in_group || (way.in_ctu && !(way.at_later && way.block_word == 3'd3)));
      way.ends_entry = !way.front_two || way.pair;
    end
  end

  assign next_state = take ? g_next[1].way : g_next[0].way;

  always_ff @(posedge clk) begin
    go_free    <= next_state.go_free;
    go_push    <= next_state.go_push;
    go_gap     <= next_state.go_gap;
    pair       <= next_state.pair;
    ends_entry <= next_state.ends_entry;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    logic open_live;
    logic pair_live;
    open_live = front_valid && state == PARSE_PACKET && !first_stage && !end_taken;
    pair_live = front_two && payload && front_kind[1] == RXQ_PAYLOAD
                && (in_group || (in_ctu && !(at_later && block_word == 3'd3)));
    if (!rst && (go_free != (open_live && (header || (payload && !jobs_last) || (ending && !in_jobs)))
                 || go_push != (open_live && payload && jobs_last)
                 || go_gap != (open_live && !gap_valid && !end_stage
                               && ((ending && in_jobs && !event_apply) || (link_event && event_staged)))))
      $error("core_rx: lead word verdict out of date");
    if (!rst && (pair != pair_live || ends_entry != (!front_two || pair_live)))
      $error("core_rx: pair verdict out of date");
  end

  always_ff @(posedge clk) begin
    logic [2:0] second_live;
    second_live = !at_later ? block_word : block_word == 3'd4 ? 3'd0 : block_word + 3'd1;
    for (int position = 0; position < 4; position++)
      if (!rst && (lead_at[position] != (block_word == 3'(position)) || second_at[position] != (second_live == 3'(position))))
        $error("core_rx: block copy positions out of date");
    if (!rst && lead_fifth != (at_later && block_word == 3'd4))
      $error("core_rx: fifth word select out of date");
  end
`endif

  // Decode the ring slot of the group being received into one-hot write
  // selects, a cycle behind the slot, to keep the slot number's fan-out off
  // the tag registers. The slot is placed hundreds of cycles before the
  // group ends.
  logic [1:0][17:0] tag_write_at;

  always_ff @(posedge clk)
    for (int list = 0; list < 2; list++)
      tag_write_at[list] <= group_list == 1'(list) ? 18'(1) << group_slot : '0;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && group_done && (group_list ? tag_write_at[1] : tag_write_at[0]) != 18'(1) << group_slot)
      $error("core_rx: tag write select out of date");
`endif

  // parse the packets
  always_ff @(posedge clk) begin
    commit          <= 1'b0;
    abort           <= 1'b0;
    jobs_added      <= 1'b0;
    if (rst) begin
      state          <= PARSE_PACKET;
      in_packet      <= 1'b0;
      packet_type    <= PKT_IDLE;
      dropped        <= 1'b0;
      group_list     <= 1'b0;
      group_choosing <= 1'b0;
      group_placing  <= 1'b0;
      group_placed   <= 1'b0;
      group_done     <= 1'b0;
      picture_width  <= 16'd0;
      low_delay      <= 1'b0;
      picture_known  <= 1'b0;
      row_valid      <= '0;
      next_slot      <= '0;
      row_base       <= '0;
      slot_valid     <= '0;
      write_buffer   <= 1'b0;
      current_buffer <= 1'b0;
      have_current   <= 1'b0;
      head_buffer    <= 1'b0;
      ctu            <= '0;
      freeing        <= 1'b0;
      freeing_late   <= 1'b0;
      freed_total    <= '0;
      groups_received <= '0;
      ctus_freed     <= '0;
      jobs_received  <= '0;
      row_freed      <= '0;
      row_freed_row  <= '0;
      claimed_total    <= '0;
      before_picture   <= '0;
      leftover_pending <= 1'b0;
    end else begin

      // mark a group complete one cycle after its end
      group_done <= 1'b0;
      for (int slot = 0; slot < 18; slot++) begin
        if (group_done && tag_write_at[1][slot]) slot_valid[1][slot] <= 1'b1;
        if (group_done && tag_write_at[0][slot]) slot_valid[0][slot] <= 1'b1;
      end

      // place a new group in its ring
      // pick the base slot of the group's row
      group_choosing <= 1'b0;
      if (group_choosing) begin
        group_placing <= 1'b1;
        header_base   <= group_new_row[group_list] ? next_slot[group_list] : row_base[group_list];
      end

      group_placed <= group_placing;
      if (group_placing) begin
        group_placing <= 1'b0;
        group_slot    <= header_slot;
        row_valid[group_list]   <= 1'b1;
        current_row[group_list] <= group_row;
        last_group[group_list]  <= group_number;
        row_base[group_list]    <= header_base;
      end

      // clear the slot a cycle later, from the registered slot number
      if (group_placed) begin
        next_slot[group_list] <= group_slot == 5'd17 ? 5'd0 : group_slot + 5'd1;
        if (group_list) slot_valid[1][group_slot] <= 1'b0;
        else            slot_valid[0][group_slot] <= 1'b0;
      end

      // open a CTU record or take a group a cycle after the first word
      if (first_stage && in_ctu && first_blocked) dropped <= 1'b1;
      if (ctu_opening != '0) begin
        ctu_record_t opened;
        opened             = '0;
        opened.held        = 1'b1;
        opened.column      = first_data[7:0];
        opened.row         = first_data[15:8];
        opened.width       = picture_width;
        opened.ring_offset = {{row_base[1], 4'd0} + {1'b0, row_base[1], 3'd0},
                              {row_base[0], 4'd0} + {1'b0, row_base[0], 3'd0}};
        opened.freed_upto  = picture_known ? 9'd0 : 9'(unclaimed_groups);
        opened.row_end     = !picture_known;
        opened.early_done  = !picture_known;
        if (ctu_opening[0]) ctu[0] <= opened;
        if (ctu_opening[1]) ctu[1] <= opened;
        if (ctu_opening[0]) before_picture[0] <= !picture_known;
        if (ctu_opening[1]) before_picture[1] <= !picture_known;
        if (!picture_known) claimed_total <= received_least;
        if (ctu_opening[1] && ctu[0].held) ctu[0].ended <= 1'b1;
        if (ctu_opening[0] && ctu[1].held) ctu[1].ended <= 1'b1;
        current_buffer <= ctu_opening[1];
        write_buffer   <= ctu_opening[0];
        have_current   <= 1'b1;
      end

      // Drop a group sent while 18 are held, because it would overwrite live data.
      if (first_stage && in_group) begin
        if (first_blocked) dropped <= 1'b1;
        else begin
          groups_received[first_data[0]] <= groups_received[first_data[0]] + 16'd1;
          group_choosing <= 1'b1;
          // A stream resuming mid-row sent no group below this one. Groups
          // received before the epoch's picture start are freed by count.
          if (none_received && picture_known) begin
            row_freed     <= 9'(first_data[15:8]);
            row_freed_row <= first_data[23:16];
          end
        end
        group_list    <= first_data[0];
        group_number  <= first_data[15:8];
        group_row     <= first_data[23:16];
        group_reduced <= mod18(first_data[15:8]);
        group_new_row <= other_row_ahead | earlier_group_ahead;
      end

      // count the returned jobs
      if (returned_valid && !returned_buffer) ctu[0].outstanding <= ctu[0].outstanding - 9'd1;
      if (returned_valid && returned_buffer)  ctu[1].outstanding <= ctu[1].outstanding - 9'd1;

      // free a CTU and its groups
      freeing      <= free_ctu || (free_leftover && !draining[1] && !freeing && !freeing_late);
      freeing_late <= freeing;
      if (!freeing) begin
        free_base     <= ctu[head_buffer].row == row_freed_row ? row_freed : 9'd0;
        free_upto     <= free_leftover ? 9'(leftover_groups)
                         : free_early ? ctu[head_buffer].early_upto : ctu[head_buffer].freed_upto;
        freeing_early    <= free_early;
        freeing_leftover <= free_leftover;
      end

      // record the first group that the CTU's jobs read, at most its first kept one
      // A read right of the picture takes its last column, so a CTU at the
      // end of its row keeps the last group until its results.
      if (early_take) begin
        if (early_buffer) begin
          ctu[1].early_upto  <= quotient < 12'(early_limit[1]) ? 9'(quotient) : early_limit[1];
          ctu[1].early_known <= 1'b1;
        end else begin
          ctu[0].early_upto  <= quotient < 12'(early_limit[0]) ? 9'(quotient) : early_limit[0];
          ctu[0].early_known <= 1'b1;
        end
      end

      if (freeing_late && freeing_leftover) begin
        freed_total      <= freed_total + 16'(free_count);
        leftover_pending <= 1'b0;
      end
      if (freeing_late && freeing_early && !freeing_leftover) begin
        if (head_buffer) ctu[1].early_done <= 1'b1;
        else             ctu[0].early_done <= 1'b1;
        freed_total   <= freed_total + 16'(free_count);
        row_freed     <= free_upto > free_base ? free_upto : free_base;
        row_freed_row <= ctu[head_buffer].row;
      end
      if (freeing_late && !freeing_early && !freeing_leftover) begin
        if (head_buffer) ctu[1].held <= 1'b0;
        else             ctu[0].held <= 1'b0;
        head_buffer      <= !head_buffer;
        ctus_freed       <= ctus_freed + 16'd1;
        freed_total      <= freed_total + 16'(free_count);
        row_freed        <= ctu[head_buffer].row_end ? 9'd0 : ctu[head_buffer].freed_upto;
        row_freed_row    <= ctu[head_buffer].row;
      end

      case (state)
        PARSE_PACKET: begin
          if (take && header) begin
            in_packet   <= 1'b1;
            packet_type <= lead_data[47:44];
            word_count  <= '0;
            dropped     <= 1'b0;
            job_word    <= '0;
            packet_jobs <= '0;
            if (in_packet) abort <= 1'b1;
          end else if (take && payload && in_packet) begin
            word_count <= word_count_next;
            case (packet_type)
              PKT_PICTURE: if (first_word) begin
                next_width     <= lead_data[15:0];
                next_low_delay <= lead_data[32];
              end
              PKT_JOBS: begin
                job_word <= job_word + 2'd1;
                if (job_complete) packet_jobs <= packet_jobs + 7'd1;
              end
              default: ;
            endcase
          end else if (take && ending && in_packet) begin
            in_packet <= 1'b0;
          end else if (take && link_event) begin
            // close a packet that a receive or core reset cut, as a bad end would
            if (in_packet) begin
              in_packet <= 1'b0;
              abort     <= 1'b1;
            end
            if (lead_data[7:0] == CAUSE_LINK_UP) state <= PARSE_DRAIN;
          end
          if (end_taken) begin
            case (end_type)
              PKT_PICTURE: if (end_good && end_counted) begin
                picture_width <= next_width;
                low_delay     <= next_low_delay;
                picture_known <= 1'b1;
                row_valid     <= '0;
                if (!picture_known) begin
                  leftover_groups  <= unclaimed_groups;
                  leftover_pending <= unclaimed_groups != '0;
                end
              end
              PKT_CTU: if (!end_dropped && end_counted && !end_ctu_check) begin
                if (current_buffer) ctu[1].checked <= 1'b1;
                else                ctu[0].checked <= 1'b1;
              end
              PKT_GROUP: group_done <= end_good && !end_dropped && end_group_full;
              PKT_JOBS: begin
                if (end_good) begin
                  commit           <= 1'b1;
                  jobs_added       <= 1'b1;
                  jobs_added_count <= packet_jobs;
                  jobs_received    <= jobs_received + 16'(packet_jobs);
                  if (current_buffer)
                    ctu[1].outstanding <= ctu[1].outstanding + 9'(packet_jobs)
                        - 9'(returned_valid && returned_buffer == current_buffer);
                  else
                    ctu[0].outstanding <= ctu[0].outstanding + 9'(packet_jobs)
                        - 9'(returned_valid && returned_buffer == current_buffer);
                end else begin
                  abort <= 1'b1;
                end
              end
              PKT_CTU_END: begin
                if (end_good && have_current && current_buffer)  ctu[1].ended <= 1'b1;
                if (end_good && have_current && !current_buffer) ctu[0].ended <= 1'b1;
              end
              default: ;
            endcase
          end

          // check a whole CTU that ended good
          if (end_taken && end_ctu_check) begin
            state        <= PARSE_CHECK;
            check_phase  <= '0;
            check_second <= 1'b0;
            check_ok     <= 1'b1;
          end
        end

        // check that every group the CTU needs arrived intact
        PARSE_CHECK: begin
          if (check_phase < 3'd5 || (check_phase == 3'd5 && check_second)) check_phase <= check_phase + 3'd1;
          case (check_phase)
            3'd0, 3'd1: present_valid <= 1'b0;
            3'd2: check_group <= quotient[7:0];
            3'd3: begin
              check_last    <= quotient[7:0];
              check_reduced <= mod18(check_group);
            end
            3'd4: begin
              check_freed <= quotient;
              for (int list = 0; list < 2; list++) begin
                logic [5:0] sum;
                sum = 6'(row_base[list]) + 6'(check_reduced);
                check_slot[list] <= sum >= 6'd18 ? 5'(sum - 6'd18) : 5'(sum);
              end
            end
            // Spend two cycles here, reading the first slot in the second,
            // so that the slot adder does not feed the tag RAM address.
            3'd5: if (!check_second) begin
              if (row_end || check_freed > quotient) check_freed <= quotient;
              check_second <= 1'b1;
            end else begin
              check_second <= 1'b0;
            end
            3'd6: begin
              present       <= check_present;
              present_valid <= 1'b1;
              if (present_valid) check_ok <= check_ok && &present;
              check_group <= check_group + 8'd1;
              for (int list = 0; list < 2; list++)
                check_slot[list] <= check_slot[list] == 5'd17 ? 5'd0 : check_slot[list] + 5'd1;
              if (check_group == check_last) check_phase <= 3'd7;
            end
            // Take the last group's verdict into check_ok a cycle before the
            // record is written, to keep the tag compare off the CTU records.
            default: if (!check_second) begin
              present       <= check_present;
              check_ok      <= check_ok && &present;
              check_second <= 1'b1;
            end else begin
              state <= PARSE_PACKET;
              if (current_buffer) begin
                ctu[1].checked    <= 1'b1;
                ctu[1].usable     <= check_ok && &present && picture_known;
                if (picture_known) begin
                  ctu[1].freed_upto <= 9'(check_freed);
                  ctu[1].row_end    <= row_end;
                end
              end else begin
                ctu[0].checked    <= 1'b1;
                ctu[0].usable     <= check_ok && &present && picture_known;
                if (picture_known) begin
                  ctu[0].freed_upto <= 9'(check_freed);
                  ctu[0].row_end    <= row_end;
                end
              end
            end
          endcase
        end

        // drain below
        default: ;
      endcase

      // after a relock, finish the accepted jobs and start a new epoch
      if (drain_done[2]) begin
        write_buffer   <= 1'b0;
        current_buffer <= 1'b0;
        have_current   <= 1'b0;
        head_buffer    <= 1'b0;
        ctu            <= '0;
        before_picture <= '0;
      end
      if (drain_leave) state <= PARSE_PACKET;
      if (drain_done[3]) begin
        picture_known   <= 1'b0;
        row_valid       <= '0;
        next_slot       <= '0;
        row_base        <= '0;
        slot_valid      <= '0;
        group_choosing  <= 1'b0;
        group_placing   <= 1'b0;
        group_placed    <= 1'b0;
        freed_total     <= '0;
        groups_received <= '0;
        ctus_freed      <= '0;
        jobs_received   <= '0;
        row_freed       <= '0;
        claimed_total   <= '0;
        leftover_pending <= 1'b0;
      end
    end
  end

  // The parser drains from a link-up event until the job store is empty.
  // A link event or packet end waiting in front at that point is a loss
  // that came during the drain, so the drain then ends without the clears
  // and the new epoch, which wait for the next link up. So does a reset of
  // the receive queue until its first entry, the reset's own loss, is
  // offered, because a link up already in front can outlive that reset.
  logic loss_ahead;
  logic queue_fresh;

  always_ff @(posedge clk) begin
    loss_ahead <= !rst && next_state.front_valid
                  && (next_state.lead_kind == RXQ_EVENT || next_state.lead_kind == RXQ_END);
    if (rst)            queue_fresh <= 1'b0;
    else if (rxq_reset) queue_fresh <= 1'b1;
    else if (rxq_valid) queue_fresh <= 1'b0;
  end

  assign drain_next   = !rst && ((state == PARSE_PACKET && take && link_event && lead_data[7:0] == CAUSE_LINK_UP)
                                 || (state == PARSE_DRAIN && !store_empty));
  assign drain_open  = draining[0] && store_empty;
  assign drain_leave = draining[3] && store_empty;
  assign drain_done  = draining[DRAIN_COPIES-1:1] & {(DRAIN_COPIES - 1){store_empty && !loss_ahead && !queue_fresh}};

  register_copy #(.WIDTH(DRAIN_COPIES)) drain_copies (.clk, .d({DRAIN_COPIES{drain_next}}), .q(draining));

  // Step the epoch at the edge that clears the totals, so that no credit
  // record carries the cleared totals with the old epoch.
  assign restart = !rst && drain_done[3];

  // report a CTU or group sent without credit
  assign credit_violation = take && first_word
      && ((in_ctu && ctu[write_buffer].held) || (in_group && ring_full[lead_data[0]]));

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && state == PARSE_CHECK
        && (check_left != (origin < 16'd72 ? 16'd0 : origin - 16'd72)
            || check_right != (origin + 16'd199 > picture_width - 16'd1 ? picture_width - 16'd1 : origin + 16'd199)
            || check_centre != origin + 16'd56 || check_width != picture_width + 16'd23
            || row_end != (origin + 16'd128 >= picture_width)))
      $error("core_rx: CTU column bounds out of date");

  always_ff @(posedge clk)
    if (!rst && state == PARSE_CHECK && check_phase == 3'd5
        && (check_slot[0] != ring_slot(row_base[0], check_group) || check_slot[1] != ring_slot(row_base[1], check_group)))
      $error("core_rx: first group slot out of date");

  // Check the pipelined group check against every group tested in place.
  logic direct_ok;

  always_ff @(posedge clk) begin
    logic [1:0] direct_present;
    logic [17:0] valid_row;
    valid_row = slot_valid[0];
    direct_present[0] = row_valid[0] && current_row[0] == ctu[current_buffer].row && valid_row[check_slot[0]]
                        && g_check[0].slot_tag[check_slot[0]] == {ctu[current_buffer].row, check_group};
    valid_row = slot_valid[1];
    direct_present[1] = row_valid[1] && current_row[1] == ctu[current_buffer].row && valid_row[check_slot[1]]
                        && g_check[1].slot_tag[check_slot[1]] == {ctu[current_buffer].row, check_group};
    if (state == PARSE_CHECK && check_phase == 3'd5) direct_ok <= 1'b1;
    if (state == PARSE_CHECK && check_phase == 3'd6) direct_ok <= direct_ok && &direct_present;
    if (!rst && state == PARSE_CHECK && check_phase == 3'd7 && !check_second
        && (check_ok && &present && &check_present) != direct_ok)
      $error("core_rx: pipelined group check differs from the direct one");
    if (!rst && state == PARSE_CHECK && check_phase == 3'd7 && check_second
        && (check_ok && &present) != direct_ok)
      $error("core_rx: pipelined group check differs from the direct one");
  end

  always_ff @(posedge clk)
    if (!rst && take && first_word && packet_type == PKT_GROUP
        && ring_full[lead_data[0]] != (groups_received[lead_data[0]] - freed_total >= 16'(RING_SLOTS)))
      $error("core_rx: ring credit flag out of date");

  logic counts_known;

  always_ff @(posedge clk) begin
    counts_known <= !rst;
    if (counts_known && !rst && (groups_held[0] != groups_received[0] - freed_total
                                 || groups_held[1] != groups_received[1] - freed_total))
      $error("core_rx: held group count out of date");
    if (!rst && end_ctu_check != (end_type == PKT_CTU && !end_dropped && end_counted && end_good && end_ctu_full))
      $error("core_rx: CTU end check out of date");
    if (counts_known && !rst && none_received != (groups_received == '0))
      $error("core_rx: no-group flag out of date");
    for (int list = 0; list < 2; list++)
      if (counts_known && !rst && $signed(groups_received[list] - freed_total) < 16'sd0)
        $error("core_rx: freed total %0d above the %0d groups received in list %0d", freed_total,
               groups_received[list], list);
    if (counts_known && !rst && check_exit != (state == PARSE_CHECK && check_phase == 3'd7 && check_second))
      $error("core_rx: check end flag out of date");
    if (counts_known && draining != {DRAIN_COPIES{state == PARSE_DRAIN}})
      $error("core_rx: drain copies out of date");
    if (!rst && (take_word != {2{take}} || ready_word != {2{rxq_ready}}))
      $error("core_rx: front word take or ready copies differ from take and ready");
    if (!rst && ctu_opening != ((first_stage && in_ctu && !first_blocked) ? (write_buffer ? 2'b10 : 2'b01) : 2'b00))
      $error("core_rx: CTU record opening out of date");
    if (!rst && first_stage && in_group)
      for (int list = 0; list < 2; list++)
        if ((other_row_ahead[list] || earlier_group_ahead[list]) != (!row_valid[list] || first_data[23:16] != current_row[list]
                                    || first_data[15:8] <= last_group[list]))
          $error("core_rx: new row flag of list %0d out of date", list);
  end

  // check the counts before the picture start against whole totals
  logic [15:0] claimed_whole;

  always_ff @(posedge clk) begin
    logic [15:0] least;
    least = $signed(groups_received[0] - groups_received[1]) < 16'sd0 ? groups_received[0] : groups_received[1];
    if (rst || drain_done[3])                      claimed_whole <= '0;
    else if (ctu_opening != '0 && !picture_known) claimed_whole <= least;
    if (!rst && ctu_opening != '0 && !picture_known
        && (least - claimed_whole > 16'(RING_SLOTS) || 16'(unclaimed_groups) != least - claimed_whole))
      $error("core_rx: count of the groups before the picture start out of date");
    if (!rst && freeing && freeing_leftover && free_base != '0)
      $error("core_rx: groups before the picture start freed from a row base");
  end

  always_ff @(posedge clk)
    if (!rst && (at_first != (in_packet && word_count == 16'd0) || at_later != (in_packet && word_count != 16'd0)
                 || in_ctu != (in_packet && packet_type == PKT_CTU) || in_group != (in_packet && packet_type == PKT_GROUP)
                 || in_jobs != (in_packet && packet_type == PKT_JOBS)
                 || jobs_last != (in_packet && packet_type == PKT_JOBS && job_word == 2'd3)))
      $error("core_rx: packet decode flags out of date");

  // check that only the open packet's jobs are tentative in the job store
  logic [15:0] tentative_jobs;

  always_ff @(posedge clk) begin
    if (rst || abort)  tentative_jobs <= '0;
    else if (commit)   tentative_jobs <= 16'(push_valid && push_ready);
    else if (push_valid && push_ready) tentative_jobs <= tentative_jobs + 16'd1;
    if (!rst && commit && tentative_jobs != 16'(jobs_added_count))
      $error("core_rx: commit of %0d jobs with %0d tentative", jobs_added_count, tentative_jobs);
    if (!rst && !abort && !commit && take && header && !in_packet && tentative_jobs != '0)
      $error("core_rx: %0d jobs of a closed packet left tentative", tentative_jobs);
    if (!rst && drain_open && in_packet)
      $error("core_rx: packet open at the end of a drain");
  end

  always_ff @(posedge clk) begin
    logic        covered_now;
    logic [15:0] start_now;
    covered_now = covered_valid;
    start_now   = covered_now ? covered : lead_data[39:24];
    if (!rst && take && link_event
        && (event_start != start_now || event_gap != $signed(event_host_last - start_now) > 0))
      $error("core_rx: link event compare out of date");
  end
`endif

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && end_stage
        && (end_later != (!covered_valid || $signed(last_number - covered) > 0)
            || end_gap != (covered_valid && $signed(first_number - covered - 16'd1) > 0)))
      $error("core_rx: end-of-jobs compare out of date");
`endif

  // Move the covered number a cycle after taking a link event, from copies
  // of its compares, to keep the take decision off the covered register.
  // The end of a jobs packet waits for it, and the next event is taken three
  // cycles later at the earliest.
  logic [15:0] apply_start;
  logic [15:0] apply_last;
  logic        apply_gap;

  always_ff @(posedge clk) begin
    if (rst) event_apply <= 1'b0;
    else     event_apply <= take && link_event;
    apply_start <= event_start;
    apply_last  <= event_host_last;
    apply_gap   <= event_gap;
  end

  // remember the numbers seen through a core reset
  always_ff @(posedge clk) begin
    if (board_rst) begin
      covered_valid <= 1'b0;
      covered       <= '0;
      reset_seen    <= 1'b0;
    end else if (rst) begin
      reset_seen <= 1'b1;
    end else if (event_apply) begin
      covered <= apply_gap ? apply_last : apply_start;
      covered_valid <= 1'b1;
      reset_seen    <= 1'b0;
    end else if (end_stage) begin
      if (end_later) covered <= last_number;
      covered_valid <= 1'b1;
      reset_seen    <= 1'b0;
    end
  end

  // Stage each row and CTU write for a cycle, because the word count, drop
  // and pair decisions leave no time for the sample select. The words of a
  // write sit in the block register by then, except a fifth word, which is
  // kept here, and the first word of a row. A word paired with the fifth
  // starts the next row in the block, so the first word is copied out
  // before the fifth is due.
  logic [47:0] stage_last;
  logic [47:0] stage_first;

  always_ff @(posedge clk) begin
    stage_last <= lead_fifth ? lead_data : second_data;
    if (|lead_at) stage_first <= block[0];
  end

  // write a whole group row once its fifth word arrives
  logic       row_done;
  logic       row_stage_write;
  logic       row_stage_list;
  logic [7:0] row_stage_row;
  logic       row_write;
  logic       row_list;

  assign row_done = take && payload && in_group
                    && ((lead_sample && block_word == 3'd4) || (take_second && second_word == 3'd4));

  always_ff @(posedge clk) begin
    if (rst) row_stage_write <= 1'b0;
    else     row_stage_write <= row_done && !dropped && 9'(window_row) < 9'(WINDOW_ROWS);
    row_stage_list <= group_list;
    row_stage_row  <= window_row;
    if (row_done && 9'(window_row) < 9'(WINDOW_ROWS)) window_row <= window_row + 8'd1;
    if (take && header) window_row <= '0;
  end

  always_ff @(posedge clk) begin
    if (rst) row_write <= 1'b0;
    else     row_write <= row_stage_write;
    row_list    <= row_stage_list;
    win_wr_row  <= row_stage_row;
    win_wr_slot <= group_slot;
    win_wr_data <= {stage_last, block[3], block[2], block[1], stage_first};
  end

  always_comb begin
    win_wr_valid = '0;
    win_wr_valid[row_list] = row_write;
  end

  // write CTU rows, eight samples at a time
  logic        ctu_stage_write;
  logic        ctu_stage_low;
  logic        ctu_stage_middle;
  logic        ctu_stage_buffer;

  always_ff @(posedge clk) begin
    logic       accept;
    logic [2:0] write_at;
    accept   = take && payload && in_ctu && !dropped;
    write_at = take_second && (second_word == 3'd1 || second_word == 3'd3 || second_word == 3'd4)
               ? second_word : block_word;
    if (rst) ctu_stage_write <= 1'b0;
    else     ctu_stage_write <= accept && (write_at == 3'd1 || write_at == 3'd3 || write_at == 3'd4)
                                && (lead_sample || write_at == second_word && take_second);
    ctu_stage_low    <= write_at == 3'd1;
    ctu_stage_middle <= write_at == 3'd3;
    ctu_stage_buffer <= current_buffer;
  end

  always_ff @(posedge clk) begin
    ctu_write_valid <= 1'b0;
    if (ctu_stage_write) begin
      ctu_write_valid <= ctu_index < 12'd2048;
      ctu_index       <= ctu_index + 12'd1;
    end
    if (take && header) ctu_index <= '0;
    ctu_write_buffer <= ctu_stage_buffer;
    ctu_write_y      <= ctu_index[10:4];
    ctu_write_x8     <= ctu_index[3:0];
    if (ctu_stage_low)         ctu_write_data <= {block[1][31:0], block[0]};
    else if (ctu_stage_middle) ctu_write_data <= {block[3][15:0], block[2], block[1][47:32]};
    else                       ctu_write_data <= {stage_last, block[3][47:16]};
  end

`ifndef SYNTHESIS
  // Check the staged writes against the words as they were taken. A second
  // word in position 0 starts the next block and stays out.
  logic [3:0][47:0] taken_block;
  logic [4:0][47:0] arrived;
  logic [4:0][47:0] arrived_stage;

  always_ff @(posedge clk)
    if (take && payload && in_packet) begin
      if (lead_sample && block_word != 3'd4) taken_block[block_word[1:0]] <= lead_data;
      if (take_second && second_word != 3'd4) taken_block[second_word[1:0]] <= second_data;
    end

  always_comb begin
    arrived = {48'd0, taken_block};
    for (int k = 1; k < 5; k++)
      if (take_second && second_word == 3'(k)) arrived[k] = second_data;
    for (int k = 0; k < 5; k++)
      if (lead_sample && block_word == 3'(k)) arrived[k] = lead_data;
  end

  always_ff @(posedge clk) begin
    logic [4:0][47:0] staged;
    staged        = {stage_last, block[3], block[2], block[1], stage_first};
    arrived_stage <= arrived;
    if (!rst && row_stage_write && staged != arrived_stage)
      $error("core_rx: staged row write differs from the words received");
    staged[0] = block[0];
    if (!rst && ctu_stage_write && (ctu_stage_low ? staged[1:0] != arrived_stage[1:0]
                                    : ctu_stage_middle ? staged[3:1] != arrived_stage[3:1]
                                    : staged[4:3] != arrived_stage[4:3]))
      $error("core_rx: staged CTU write differs from the words received");
    if (!rst && ctu_stage_write && take && header)
      $error("core_rx: CTU write staged across a packet header");
    if (!rst && row_stage_write && (group_choosing || group_placing))
      $error("core_rx: row written before its group was placed");
  end
`endif

endmodule
