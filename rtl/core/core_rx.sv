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

  // window row writes
  output logic [1:0]          win_wr_valid,
  output logic [7:0]          win_wr_row,
  output logic [4:0]          win_wr_slot,
  output logic [7:0][29:0]    win_wr_data,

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

  // credit totals
  output logic [1:0][15:0]    groups_freed,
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
  logic         in_packet;
  logic [3:0]   packet_type;
  logic [15:0]  word_count;
  logic         dropped;

  // Take the second word of an entry alone in the next cycle when the pair
  // cannot be parsed together. Only sample words of groups and CTUs pair up.
  logic         second_pending;
  logic [1:0]   lead_kind;
  logic [47:0]  lead_data;
  logic [47:0]  second_data;

  assign lead_kind   = second_pending ? rxq_kind[1] : rxq_kind[0];
  assign lead_data   = second_pending ? rxq_data[1] : rxq_data[0];
  assign second_data = rxq_data[1];

  wire header  = lead_kind == RXQ_HEADER;
  wire payload = lead_kind == RXQ_PAYLOAD;
  wire ending  = lead_kind == RXQ_END;
  wire link_event = lead_kind == RXQ_EVENT;
  wire good    = lead_data[0];
  wire first_word = payload && in_packet && word_count == 16'd0;

  // keep the picture
  logic [15:0] picture_width;
  logic        low_delay;
  logic [15:0] next_width;
  logic        next_low_delay;

  // track the window ring of each list
  logic [1:0]             row_valid;
  logic [1:0][7:0]        current_row;
  logic [1:0][7:0]        last_group;
  logic [1:0][4:0]        row_base;
  logic [1:0][4:0]        next_slot;
  logic [1:0][17:0]       slot_valid;
  logic [1:0][17:0][15:0] slot_tag;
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
  logic [4:0][47:0] merged;
  logic [7:0]       window_row;
  logic [11:0]      ctu_index;

  // accept the current entry
  logic job_complete;
  logic entry_gap;

  assign job_complete = payload && in_packet && packet_type == PKT_JOBS && job_word == 2'd3;
  assign entry_gap    = link_event || (ending && in_packet && packet_type == PKT_JOBS);

  logic lead_ready;
  logic pair;

  always_comb begin
    lead_ready = !rst && !store_busy && state == PARSE_PACKET;
    if (job_complete && !push_ready) lead_ready = 1'b0;
    if (entry_gap && !gap_ready) lead_ready = 1'b0;
  end

  // Pair two sample words unless they end two CTU writes, because the CTU
  // buffer takes one write of eight samples per cycle.
  always_comb begin
    lead_sample = payload && in_packet && word_count != 16'd0;
    second_word = lead_sample ? (block_word == 3'd4 ? 3'd0 : block_word + 3'd1) : block_word;
    pair = !second_pending && rxq_second && payload && in_packet && rxq_kind[1] == RXQ_PAYLOAD
           && (packet_type == PKT_GROUP || (packet_type == PKT_CTU && !(lead_sample && block_word == 3'd3)));
  end

  assign rxq_ready = lead_ready && (second_pending || !rxq_second || pair);

  wire take        = rxq_valid && lead_ready;
  wire take_second = take && pair;

  always_ff @(posedge clk) begin
    if (rst)       second_pending <= 1'b0;
    else if (take) second_pending <= !second_pending && rxq_second && !pair;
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

  // Place a group one cycle after its header word, which is before its
  // first window write. A new row starts at the slot after the last group.
  logic            group_placing;
  logic            group_done;
  logic [1:0][15:0] groups_received;

  // Register whether each list holds all its ring slots. The flag lags the
  // counters by a cycle, which is safe because group packets start hundreds
  // of cycles apart and a freed group reaches the host only through a credit
  // record. An assertion below checks the flag wherever it is used.
  logic [1:0] ring_full;

  always_ff @(posedge clk)
    for (int list = 0; list < 2; list++)
      ring_full[list] <= groups_received[list] - groups_freed[list] >= 16'(RING_SLOTS);
  logic [4:0]      header_base;
  logic [4:0] header_slot;

  logic [4:0] group_reduced;
  logic [5:0] slot_sum;

  always_comb begin
    slot_sum    = 6'(header_base) + 6'(group_reduced);
    header_slot = slot_sum >= 6'd18 ? 5'(slot_sum - 6'd18) : 5'(slot_sum);
  end

  // find job numbers skipped since the last one seen
  logic [15:0] event_host_last;
  logic [15:0] event_received;
  logic [15:0] event_start;

  always_comb begin
    event_host_last = lead_data[23:8];
    event_received  = lead_data[39:24];
    event_start     = event_received;
    if (covered_valid && $signed(covered - event_received) > 0) event_start = covered;
    gap_valid = 1'b0;
    gap       = {covered + 16'd1, first_number - 16'd1, reset_seen};
    if (take && link_event) begin
      gap       = {event_start + 16'd1, event_host_last, reset_seen};
      gap_valid = $signed(event_host_last - event_start) > 0;
    end else if (take && ending && in_packet && packet_type == PKT_JOBS && good && packet_jobs != '0) begin
      gap_valid = covered_valid && $signed(first_number - covered - 16'd1) > 0;
    end
  end

  // CTU check: four divisions share one registered divider, then one group
  // per cycle
  logic [2:0]  check_phase;
  logic [7:0]  check_group;
  logic [7:0]  check_last;
  logic        check_ok;
  logic [11:0] check_freed;
  logic [15:0] divide_input;
  logic [15:0] divide_register;
  logic [11:0] quotient_next;
  logic [11:0] quotient;
  logic        row_end;

  always_comb begin
    logic [15:0] origin;
    logic [15:0] right;
    origin = {1'b0, ctu[current_buffer].column, 7'd0};
    right  = origin + 16'd199 > picture_width - 16'd1 ? picture_width - 16'd1 : origin + 16'd199;
    case (check_phase)
      3'd0:    divide_input = origin < 16'd72 ? 16'd0 : origin - 16'd72;
      3'd1:    divide_input = right;
      3'd2:    divide_input = origin + 16'd56;
      default: divide_input = picture_width + 16'd23;
    endcase
    quotient_next = divide_by_24(divide_register);
    row_end  = origin + 16'd128 >= picture_width;
  end

  always_ff @(posedge clk) begin
    divide_register <= divide_input;
    quotient        <= quotient_next;
  end

  logic [1:0][4:0] check_slot;
  logic [1:0]      check_present;
  logic [1:0]      present;
  logic            present_valid;

  // Icarus takes a variable index only in the last packed dimension, so
  // each list's ring is copied out before its slot is picked, and writes
  // below name the list or buffer by a constant.
  always_comb begin
    for (int list = 0; list < 2; list++) begin
      logic [17:0]       valid_row;
      logic [17:0][15:0] tag_row;
      valid_row = slot_valid[list];
      tag_row   = slot_tag[list];
      check_present[list] = row_valid[list] && current_row[list] == ctu[current_buffer].row
                            && valid_row[check_slot[list]]
                            && tag_row[check_slot[list]] == {ctu[current_buffer].row, check_group};
    end
  end

  // free the oldest CTU once its results are queued, over two cycles
  logic       free_ctu;
  logic       freeing;
  logic [8:0] free_count;
  logic [8:0] free_groups;
  logic [8:0] row_freed;
  logic [7:0] row_freed_row;

  always_comb begin
    logic [8:0] base;
    free_ctu = state != PARSE_DRAIN && !freeing && ctu[head_buffer].held && ctu[head_buffer].ended
               && ctu[head_buffer].checked && ctu[head_buffer].outstanding == '0;
    base = ctu[head_buffer].row == row_freed_row ? row_freed : 9'd0;
    free_groups = ctu[head_buffer].freed_upto > base ? ctu[head_buffer].freed_upto - base : 9'd0;
  end

  // parse the packets
  always_ff @(posedge clk) begin
    commit          <= 1'b0;
    abort           <= 1'b0;
    jobs_added      <= 1'b0;
    restart         <= 1'b0;
    if (rst) begin
      state          <= PARSE_PACKET;
      in_packet      <= 1'b0;
      packet_type    <= PKT_IDLE;
      dropped        <= 1'b0;
      group_list     <= 1'b0;
      group_placing  <= 1'b0;
      group_done     <= 1'b0;
      picture_width  <= 16'd0;
      low_delay      <= 1'b0;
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
      groups_freed   <= '0;
      groups_received <= '0;
      ctus_freed     <= '0;
      jobs_received  <= '0;
      row_freed      <= '0;
      row_freed_row  <= '0;
    end else begin

      // mark a group complete one cycle after its end
      group_done <= 1'b0;
      if (group_done && group_list) begin
        slot_valid[1][group_slot] <= 1'b1;
        slot_tag[1][group_slot]   <= {group_row, group_number};
      end
      if (group_done && !group_list) begin
        slot_valid[0][group_slot] <= 1'b1;
        slot_tag[0][group_slot]   <= {group_row, group_number};
      end

      // place a new group in its ring
      if (group_placing) begin
        group_placing <= 1'b0;
        group_slot    <= header_slot;
        row_valid[group_list]   <= 1'b1;
        current_row[group_list] <= group_row;
        last_group[group_list]  <= group_number;
        row_base[group_list]    <= header_base;
        next_slot[group_list]   <= header_slot == 5'd17 ? 5'd0 : header_slot + 5'd1;
        if (group_list) slot_valid[1][header_slot] <= 1'b0;
        else            slot_valid[0][header_slot] <= 1'b0;
      end

      // count the returned jobs
      if (returned_valid && !returned_buffer) ctu[0].outstanding <= ctu[0].outstanding - 9'd1;
      if (returned_valid && returned_buffer)  ctu[1].outstanding <= ctu[1].outstanding - 9'd1;

      // free a CTU and its groups
      freeing <= free_ctu;
      if (free_ctu) free_count <= free_groups;
      if (freeing) begin
        if (head_buffer) ctu[1].held <= 1'b0;
        else             ctu[0].held <= 1'b0;
        head_buffer      <= !head_buffer;
        ctus_freed       <= ctus_freed + 16'd1;
        groups_freed[0]  <= groups_freed[0] + 16'(free_count);
        groups_freed[1]  <= groups_freed[1] + 16'(free_count);
        row_freed        <= ctu[head_buffer].row_end ? 9'd0 : ctu[head_buffer].freed_upto;
        row_freed_row    <= ctu[head_buffer].row;
      end

      case (state)
        PARSE_PACKET: if (take) begin
          if (header) begin
            in_packet   <= 1'b1;
            packet_type <= lead_data[47:44];
            word_count  <= '0;
            dropped     <= 1'b0;
            job_word    <= '0;
            packet_jobs <= '0;
            block_word  <= '0;
            if (in_packet) abort <= 1'b1;
          end else if (payload && in_packet) begin
            word_count <= word_count + (take_second ? 16'd2 : 16'd1);
            if (lead_sample && block_word != 3'd4) block[block_word[1:0]] <= lead_data;
            if (take_second && second_word != 3'd4) block[second_word[1:0]] <= second_data;
            if (take_second) block_word <= second_word == 3'd4 ? 3'd0 : second_word + 3'd1;
            else             block_word <= second_word;
            case (packet_type)
              PKT_PICTURE: if (first_word) begin
                next_width     <= lead_data[15:0];
                next_low_delay <= lead_data[32];
              end
              PKT_CTU: if (first_word) begin
                if (ctu[write_buffer].held) dropped <= 1'b1;
                else begin
                  ctu_record_t opened;
                  opened             = '0;
                  opened.held        = 1'b1;
                  opened.column      = lead_data[7:0];
                  opened.row         = lead_data[15:8];
                  opened.width       = picture_width;
                  opened.ring_offset = {{row_base[1], 4'd0} + {1'b0, row_base[1], 3'd0},
                                        {row_base[0], 4'd0} + {1'b0, row_base[0], 3'd0}};
                  ctu[write_buffer] <= opened;
                  if (write_buffer && ctu[0].held)  ctu[0].ended <= 1'b1;
                  if (!write_buffer && ctu[1].held) ctu[1].ended <= 1'b1;
                  current_buffer <= write_buffer;
                  write_buffer   <= !write_buffer;
                  have_current   <= 1'b1;
                end
              end
              // Drop a group sent while 18 are held, because it would overwrite live data.
              PKT_GROUP: if (first_word) begin
                if (ring_full[lead_data[0]]) dropped <= 1'b1;
                else begin
                  groups_received[lead_data[0]] <= groups_received[lead_data[0]] + 16'd1;
                  group_placing <= 1'b1;
                  // A stream resuming mid-row sent no group below this one.
                  if (groups_received == '0) begin
                    row_freed     <= 9'(lead_data[15:8]);
                    row_freed_row <= lead_data[23:16];
                  end
                end
                group_list    <= lead_data[0];
                group_number  <= lead_data[15:8];
                group_row     <= lead_data[23:16];
                group_reduced <= mod18(lead_data[15:8]);
                header_base   <= (!row_valid[lead_data[0]] || lead_data[23:16] != current_row[lead_data[0]]
                                  || lead_data[15:8] <= last_group[lead_data[0]])
                                 ? next_slot[lead_data[0]] : row_base[lead_data[0]];
              end
              PKT_JOBS: begin
                job_word <= job_word + 2'd1;
                if (job_word != 2'd3) job_words[job_word] <= lead_data;
                if (job_complete) begin
                  packet_jobs <= packet_jobs + 7'd1;
                  if (packet_jobs == '0) first_number <= push_job.number;
                  last_number <= push_job.number;
                end
              end
              default: ;
            endcase
          end else if (ending && in_packet) begin
            in_packet <= 1'b0;
            case (packet_type)
              PKT_PICTURE: if (good && word_count != '0) begin
                picture_width <= next_width;
                low_delay     <= next_low_delay;
                row_valid     <= '0;
              end
              PKT_CTU: if (!dropped && word_count != '0) begin
                if (good && word_count == 16'(CTU_WORDS + 1)) begin
                  state       <= PARSE_CHECK;
                  check_phase <= '0;
                  check_ok    <= 1'b1;
                end else if (current_buffer) begin
                  ctu[1].checked <= 1'b1;
                end else begin
                  ctu[0].checked <= 1'b1;
                end
              end
              PKT_GROUP: group_done <= good && !dropped && word_count == 16'(5 * WINDOW_ROWS + 1);
              PKT_JOBS: begin
                if (good) begin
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
                if (good && have_current && current_buffer)  ctu[1].ended <= 1'b1;
                if (good && have_current && !current_buffer) ctu[0].ended <= 1'b1;
              end
              default: ;
            endcase
          end else if (link_event) begin
            if (lead_data[7:0] == CAUSE_LINK_UP) state <= PARSE_DRAIN;
          end
        end

        // check that every group the CTU needs arrived intact
        PARSE_CHECK: begin
          if (check_phase < 3'd6) check_phase <= check_phase + 3'd1;
          case (check_phase)
            3'd0, 3'd1: present_valid <= 1'b0;
            3'd2: check_group <= quotient[7:0];
            3'd3: begin
              check_last <= quotient[7:0];
              for (int list = 0; list < 2; list++) check_slot[list] <= ring_slot(row_base[list], check_group);
            end
            3'd4: check_freed <= quotient;
            3'd5: begin
              if (row_end || check_freed > quotient) check_freed <= quotient;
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
            default: begin
              state <= PARSE_PACKET;
              if (current_buffer) begin
                ctu[1].checked    <= 1'b1;
                ctu[1].usable     <= check_ok && &present;
                ctu[1].freed_upto <= 9'(check_freed);
                ctu[1].row_end    <= row_end;
              end else begin
                ctu[0].checked    <= 1'b1;
                ctu[0].usable     <= check_ok && &present;
                ctu[0].freed_upto <= 9'(check_freed);
                ctu[0].row_end    <= row_end;
              end
            end
          endcase
        end

        // after a relock, finish the accepted jobs and start a new epoch
        default: begin
          if (store_empty) begin
            state          <= PARSE_PACKET;
            in_packet      <= 1'b0;
            row_valid      <= '0;
            next_slot      <= '0;
            row_base       <= '0;
            slot_valid     <= '0;
            write_buffer   <= 1'b0;
            current_buffer <= 1'b0;
            have_current   <= 1'b0;
            head_buffer    <= 1'b0;
            ctu            <= '0;
            groups_freed   <= '0;
            groups_received <= '0;
            ctus_freed     <= '0;
            jobs_received  <= '0;
            row_freed      <= '0;
            restart        <= 1'b1;
          end
        end
      endcase
    end
  end

  // report a CTU or group sent without credit
  assign credit_violation = take && first_word
      && ((packet_type == PKT_CTU && ctu[write_buffer].held)
          || (packet_type == PKT_GROUP && ring_full[lead_data[0]]));

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && take && first_word && packet_type == PKT_GROUP
        && ring_full[lead_data[0]] != (groups_received[lead_data[0]] - groups_freed[lead_data[0]] >= 16'(RING_SLOTS)))
      $error("core_rx: ring credit flag out of date");
`endif

  // remember the numbers seen through a core reset
  always_ff @(posedge clk) begin
    if (board_rst) begin
      covered_valid <= 1'b0;
      covered       <= '0;
      reset_seen    <= 1'b0;
    end else if (rst) begin
      reset_seen <= 1'b1;
    end else if (take && link_event) begin
      covered <= gap_valid ? event_host_last : event_start;
      covered_valid <= 1'b1;
      reset_seen    <= 1'b0;
    end else if (take && ending && in_packet && packet_type == PKT_JOBS && good && packet_jobs != '0) begin
      if (!covered_valid || $signed(last_number - covered) > 0) covered <= last_number;
      covered_valid <= 1'b1;
      reset_seen    <= 1'b0;
    end
  end

  // Merge the words of this cycle with the block. A second word in position
  // 0 starts the next block, so it stays out of the merged one.
  always_comb begin
    merged = {48'd0, block};
    for (int k = 1; k < 5; k++)
      if (take_second && second_word == 3'(k)) merged[k] = second_data;
    for (int k = 0; k < 5; k++)
      if (lead_sample && block_word == 3'(k)) merged[k] = lead_data;
  end

  // write a whole group row once its fifth word arrives
  logic       row_done;
  logic       row_write;
  logic       row_list;

  assign row_done = take && payload && in_packet && packet_type == PKT_GROUP
                    && ((lead_sample && block_word == 3'd4) || (take_second && second_word == 3'd4));

  always_ff @(posedge clk) begin
    if (rst) row_write <= 1'b0;
    else     row_write <= row_done && !dropped && 9'(window_row) < 9'(WINDOW_ROWS);
    row_list    <= group_list;
    win_wr_row  <= window_row;
    win_wr_slot <= group_slot;
    win_wr_data <= merged;
    if (row_done && 9'(window_row) < 9'(WINDOW_ROWS)) window_row <= window_row + 8'd1;
    if (take && header) window_row <= '0;
  end

  always_comb begin
    win_wr_valid = '0;
    win_wr_valid[row_list] = row_write;
  end

  // write CTU rows, eight samples at a time
  always_ff @(posedge clk) begin
    logic       accept;
    logic [2:0] write_at;
    logic       write;
    accept   = take && payload && in_packet && packet_type == PKT_CTU && !dropped;
    write_at = take_second && (second_word == 3'd1 || second_word == 3'd3 || second_word == 3'd4)
               ? second_word : block_word;
    write    = accept && (write_at == 3'd1 || write_at == 3'd3 || write_at == 3'd4)
               && (lead_sample || write_at == second_word && take_second);
    ctu_write_valid <= 1'b0;
    if (write) begin
      ctu_write_valid <= ctu_index < 12'd2048;
      ctu_index       <= ctu_index + 12'd1;
    end
    if (take && header) ctu_index <= '0;
    ctu_write_buffer <= current_buffer;
    ctu_write_y      <= ctu_index[10:4];
    ctu_write_x8     <= ctu_index[3:0];
    case (write_at)
      3'd1:    ctu_write_data <= {merged[1][31:0], merged[0]};
      3'd3:    ctu_write_data <= {merged[3][15:0], merged[2], merged[1][47:32]};
      default: ctu_write_data <= {merged[4], merged[3][47:16]};
    endcase
  end

endmodule
