// Receive packet parser

(* keep_hierarchy *)
module link_rx_parser #(
  parameter int LEVEL_BITS = 11,
  parameter int DEPTH      = 1024
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  board_rst,
  input  logic                  hold,

  // framed words
  input  logic                  in_valid,
  input  logic [47:0]           in_word,
  input  logic [47:0]           in_word_next,
  input  logic                  flush,
  input  logic                  link_up,
  input  logic                  clock_lost,
  input  logic                  quiet,
  input  logic [15:0]           host_job,
  output logic                  header_error,
  output logic                  halt,

  // receive queue writes
  output logic                  queue_valid,
  output logic [1:0]            queue_kind,
  output logic [47:0]           queue_data,
  input  logic [LEVEL_BITS-1:0] queue_level,

  // link events
  output logic                  event_valid,
  output logic [39:0]           event_data,
  output logic [15:0]           last_good_job
);

  import bcw_pkg::*;

  typedef enum logic [1:0] {IDLE, PAYLOAD, CHECK, HALTED} state_t;

  state_t      state;
  logic [15:0] remaining;
  logic [31:0] crc_shifted;
  logic [31:0] crc_shifted_next;
  logic [15:0] sequence_next;
  logic [15:0] sequence_ahead;
  logic        crc_step;
  logic        crc_restart;
  logic        sequence_step;
  logic        sequence_restart;
  logic [3:0]  packet_type;
  logic [1:0]  record_word;
  logic [15:0] record_job;
  logic        record_narrow;
  logic        packet_replay;
  logic        header_written;
  logic [15:0] expected_sequence;
  logic        sequence_ok;
  logic        dropping;
  logic        room_data;
  logic        room_control;
  logic        crc_good;
  logic [7:0]  raise_cause;
  logic [7:0]  event_cause;
  logic        event_raised;
  logic        event_pending;
  logic [39:0] event_pending_data;
  logic        word_valid;
  logic        word_live;
  logic        word_restart;
  logic [47:0] word;
  logic        word_zero;
  logic        word_header_ok;
  logic [31:0] word_crc_shifted;
  logic [2:0][31:0] next_crc;
  logic [2:0][31:0] next_crc_shifted;
  logic [31:0] crc_check;
  logic [31:0] crc_check_next;
  logic        crc_match;
  logic        payload_last;
  logic        word_length_one;
  logic        high_zero;
  logic        middle_zero;
  logic        low_zero;
  logic        in_payload;
  logic        in_check;
  logic        word_flush;
  logic        word_link_up;
  logic        word_clock_lost;
  logic        word_quiet;
  logic        parse_valid;
  logic [1:0]  parse_kind;
  logic [47:0] parse_data;
  logic        parse_good;
  logic        job_intact;

  // Reflected CRC-32, the word fed as six bytes from the lowest, each byte
  // from its lowest bit. Each next-state bit is the parity of a fixed set of
  // state and data bits, so the sets are worked out once here and give flat
  // XOR trees instead of a 48-step chain.
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;

  // The masks are kept flat, 80 bits per CRC bit with the state bits lowest,
  // because some simulators cannot slice a packed array parameter.
  function automatic logic [32*80-1:0] crc_masks();
    logic [32*80-1:0] value;
    logic [79:0]      feedback;
    for (int i = 0; i < 32; i++) value[80*i +: 80] = 80'd1 << i;
    for (int step = 0; step < 48; step++) begin
      feedback = value[79:0] ^ (80'd1 << (32 + step));
      for (int i = 0; i < 31; i++)
        value[80*i +: 80] = value[80*(i + 1) +: 80] ^ (CRC_POLYNOMIAL[i] ? feedback : 80'd0);
      value[80*31 +: 80] = feedback;
    end
    return value;
  endfunction

  localparam logic [32*80-1:0] CRC_MASKS = crc_masks();

  // The data part is formed a cycle ahead, in the header check stage, and
  // a third of it from each third of the word a cycle before that.
`ifndef SYNTHESIS
  function automatic logic [31:0] crc_data_part(input logic [47:0] data);
    logic [31:0] value;
    for (int i = 0; i < 32; i++)
      value[i] = ^(data & CRC_MASKS[80*i + 32 +: 48]);
    return value;
  endfunction
`endif

  function automatic logic [31:0] crc_state_part(input logic [31:0] state_in);
    logic [31:0] value;
    for (int i = 0; i < 32; i++)
      value[i] = ^(state_in & CRC_MASKS[80*i +: 32]);
    return value;
  endfunction

  // The state part of a word's data part, so that the state after the
  // next word can be carried already advanced by one state step.
  function automatic logic [32*48-1:0] shifted_masks();
    logic [32*48-1:0] value;
    for (int i = 0; i < 32; i++) begin
      value[48*i +: 48] = '0;
      for (int j = 0; j < 32; j++)
        if (CRC_MASKS[80*i + j]) value[48*i +: 48] = value[48*i +: 48] ^ CRC_MASKS[80*j + 32 +: 48];
    end
    return value;
  endfunction

  localparam logic [32*48-1:0] SHIFTED_MASKS = shifted_masks();

`ifndef SYNTHESIS
  function automatic logic [31:0] crc_shifted_part(input logic [47:0] data);
    logic [31:0] value;
    for (int i = 0; i < 32; i++)
      value[i] = ^(data & SHIFTED_MASKS[48*i +: 48]);
    return value;
  endfunction
`endif

  // accept only the packet types and lengths of the interface
`ifndef SYNTHESIS
  function automatic logic header_ok(input logic [3:0] kind, input logic [11:0] reserved,
                                     input logic [15:0] length);
    if (reserved != '0) return 1'b0;
    case (kind)
      PKT_PICTURE: return length == 16'd1;
      PKT_CTU:     return length == 16'd3416;
      PKT_GROUP:   return length == 16'(1 + 5 * WINDOW_ROWS);
      PKT_JOBS:    return length[15:9] == '0 && length[1:0] == '0 &&
                          (length[8] ? length[7:2] == '0 : length[7:2] != '0);
      PKT_CTU_END: return length == 16'd1;
      PKT_REPLAY:  return length == 16'd1;
      default:     return 1'b0;
    endcase
  endfunction
`endif

  // The length and reserved checks are made from the framer's next word, so
  // only the choice by packet type is left for the header check stage.
  typedef struct packed {
    logic reserved_zero;
    logic one;
    logic ctu;
    logic group;
    logic jobs;
  } length_checks_t;

  function automatic length_checks_t length_checks(input logic [11:0] reserved, input logic [15:0] length);
    length_checks_t value;
    value.reserved_zero = reserved == '0;
    value.one           = length == 16'd1;
    value.ctu           = length == 16'd3416;
    value.group         = length == 16'(1 + 5 * WINDOW_ROWS);
    value.jobs          = length[15:9] == '0 && length[1:0] == '0 &&
                          (length[8] ? length[7:2] == '0 : length[7:2] != '0);
    return value;
  endfunction

  function automatic logic header_checked(input logic [3:0] kind, input length_checks_t checks);
    if (!checks.reserved_zero) return 1'b0;
    case (kind)
      PKT_PICTURE, PKT_CTU_END, PKT_REPLAY: return checks.one;
      PKT_CTU:     return checks.ctu;
      PKT_GROUP:   return checks.group;
      PKT_JOBS:    return checks.jobs;
      default:     return 1'b0;
    endcase
  endfunction

  length_checks_t next_checks;

  // Keep ten entries free for END and EVENT writes, so that a packet cut
  // short by a full queue can still be closed. The level seen here lags the
  // writes by up to five cycles, with the word pairing. The limits are
  // compared bit by bit from the top, because a carry chain here follows the
  // level's own subtraction.
  function automatic logic at_most(input logic [LEVEL_BITS-1:0] level, input logic [LEVEL_BITS-1:0] limit);
    logic below;
    logic equal;
    below = 1'b0;
    equal = 1'b1;
    for (int i = LEVEL_BITS - 1; i >= 0; i--) begin
      below = below || (equal && !level[i] && limit[i]);
      equal = equal && level[i] == limit[i];
    end
    return below || equal;
  endfunction

  always_ff @(posedge clk) begin
    room_data    <= at_most(queue_level, LEVEL_BITS'(DEPTH - 10));
    room_control <= at_most(queue_level, LEVEL_BITS'(DEPTH - 4));
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (at_most(queue_level, LEVEL_BITS'(DEPTH - 10)) != (queue_level <= LEVEL_BITS'(DEPTH - 10))
        || at_most(queue_level, LEVEL_BITS'(DEPTH - 4)) != (queue_level <= LEVEL_BITS'(DEPTH - 4)))
      $error("link_rx_parser: queue room compare wrong");
`endif

  // start the CRC parts from the framer's next word
  // The framer's output register only delays its word, so each third of
  // the data parts and the zero test of the CRC word's upper half are
  // formed from the word a cycle before it reaches the parser.
  logic [2:0][31:0] data_thirds;
  logic [2:0][31:0] shifted_thirds;

  link_rx_crc_thirds #(.CRC_MASKS(CRC_MASKS), .SHIFTED_MASKS(SHIFTED_MASKS)) thirds (
    .word(in_word_next), .data_thirds(data_thirds), .shifted_thirds(shifted_thirds)
  );

  always_ff @(posedge clk) begin
    next_crc         <= data_thirds;
    next_crc_shifted <= shifted_thirds;
    high_zero   <= in_word_next[47:32] == 16'd0;
    middle_zero <= in_word_next[31:16] == 16'd0;
    low_zero    <= in_word_next[15:0] == 16'd0;
    next_checks <= length_checks(in_word_next[43:32], in_word_next[15:0]);
  end

  // compare the CRC word
  // In PAYLOAD the next word must be the inverted CRC after the current one,
  // which is crc_shifted ^ the current word's data part, so the word is
  // folded with the inverted data part a cycle early (crc_check) and only
  // crc_shifted is left to compare. In CHECK the word must be the inverted
  // CRC itself. The state step is invertible and crc_shifted is the step of
  // the CRC, so the inverted word is then folded into its own state step
  // and the same compare serves both states. The zero test of the upper
  // half resets crc_good, which leaves the compare as its only logic.
  link_rx_crc_fold #(.CRC_MASKS(CRC_MASKS)) fold (
    .word_valid(word_valid), .in_payload(in_payload), .in_check(in_check), .payload_last(payload_last),
    .word(in_word_next[31:0]), .data_thirds(next_crc), .folded(crc_check_next)
  );

  always_ff @(posedge clk) crc_check <= crc_check_next;

  link_rx_equal #(.WIDTH(32)) crc_compare (.a(crc_check), .b(crc_shifted), .equal(crc_match));

  always_ff @(posedge clk)
    if (!high_zero) crc_good <= 1'b0;
    else            crc_good <= crc_match;

  // check the header ahead of the parser
  // The sequence compare is made here as well, against the value that the
  // parser is about to hold, because behind the registered word it left too
  // little of the cycle for the drop and error decisions.
  always_ff @(posedge clk) begin
    word_valid      <= in_valid && !rst;
    word_live       <= in_valid && !rst && !flush && !link_up;
    word_restart    <= link_up && !flush && !rst;
    word            <= in_word;
    word_zero       <= high_zero && middle_zero && low_zero;
    word_header_ok  <= header_checked(in_word[47:44], next_checks);
    word_length_one <= next_checks.one;
    word_crc_shifted <= next_crc_shifted[0] ^ next_crc_shifted[1] ^ next_crc_shifted[2];
    word_flush      <= flush && !rst;
    word_link_up    <= link_up && !rst;
    word_clock_lost <= clock_lost;
    word_quiet      <= quiet;
    sequence_ok     <= word_restart ? middle_zero : in_word[31:16] == expected_sequence;
  end

  // The CRC compare is needed only in CHECK, which follows a payload word
  // or a cycle in CHECK, and the sequence compare only in IDLE, which no
  // accepted header precedes, so each compare takes only those cases. The
  // sequence compare also leaves out the parser reset, because a word that
  // follows a reset cycle is never parsed. The CRC itself is formed here
  // alone, as the reference of the checks, because every compare is made
  // against its state step.
`ifndef SYNTHESIS
  logic [31:0] crc;
  logic [31:0] word_crc;

  always_ff @(posedge clk) begin
    word_crc <= next_crc[0] ^ next_crc[1] ^ next_crc[2];
    if (crc_restart)   crc <= '1;
    else if (crc_step) crc <= crc_shifted ^ word_crc;
  end

  always_ff @(posedge clk)
    if (!rst && (in_payload || in_check)
        && (high_zero && crc_match) != (high_zero && in_word[31:0] == ~(in_payload ? crc_shifted ^ word_crc : crc)))
      $error("link_rx_parser: early CRC compare differs from the direct one where it is read");

  always_ff @(posedge clk)
    if (!rst && ((state == CHECK && crc_good != (word[47:32] == 16'd0 && word[31:0] == ~crc))
                 || (state == IDLE && word_live && sequence_ok != (word[31:16] == expected_sequence))
                 || crc_shifted != crc_state_part(crc) || sequence_ahead != expected_sequence + 16'd1))
      $error("link_rx_parser: early CRC or sequence compare out of date");

  logic [47:0] in_word_late;

  always_ff @(posedge clk) in_word_late <= in_word_next;

  always_ff @(posedge clk)
    if (!rst && (in_word != in_word_late || high_zero != (in_word[47:32] == 16'd0)
                 || middle_zero != (in_word[31:16] == 16'd0) || low_zero != (in_word[15:0] == 16'd0)
                 || in_payload != (state == PAYLOAD) || in_check != (state == CHECK)
                 || (in_payload && payload_last != (remaining == 16'd1))
                 || word_header_ok != header_ok(word[47:44], word[43:32], word[15:0])
                 || (word_valid && (word_crc != crc_data_part(word)
                                    || word_crc_shifted != crc_shifted_part(word)))
                 || word_live != (word_valid && !word_flush && !word_link_up)
                 || word_restart != (word_link_up && !word_flush)))
      $error("link_rx_parser: early CRC parts or word flags out of date");
`endif

  // Judge the order of a column group from the framer's word, a cycle
  // before the parser takes it as the group's first payload word. After
  // training a list may start with any group, because the host resumes with
  // the window of a CTU in mid-row. Then each group must follow the list's
  // last one in its CTU row, and a new row or picture starts at group 0.
  logic            group_first;
  logic            group_refused;
  logic [1:0]      list_started;
  logic [1:0]      list_in_row;
  logic [1:0][7:0] list_row;
  logic [1:0][7:0] list_next_group;

  always_ff @(posedge clk) begin
    logic list;
    list = in_word[0];
    group_refused <= list_started[list]
                     && (list_in_row[list] && in_word[23:16] == list_row[list] ? in_word[15:8] != list_next_group[list]
                                                                                : in_word[15:8] != 8'd0);
  end

  // follow the groups of each list
  always_ff @(posedge clk) begin
    if (rst || word_link_up) begin
      list_started <= '0;
      list_in_row  <= '0;
    end else if (word_live && in_payload && group_first && !group_refused) begin
      list_started[word[0]]    <= 1'b1;
      list_in_row[word[0]]     <= 1'b1;
      list_row[word[0]]        <= word[23:16];
      list_next_group[word[0]] <= word[15:8] + 8'd1;
    end else if (word_live && in_check && packet_type == PKT_PICTURE && crc_good && !dropping && !record_narrow) begin
      list_in_row <= '0;
    end
  end

  // advance the CRC by the state part of one word
  logic [31:0] crc_advanced;

  link_rx_crc_advance #(.CRC_MASKS(CRC_MASKS)) advance (
    .crc(crc_shifted), .data_part(word_crc_shifted), .advanced(crc_advanced)
  );

  // form the next CRC and sequence number
  // The CRC is kept advanced by one state step, and the sequence number
  // plus one, so that the next values are selected rather than computed in
  // front of the compares.
  always_comb begin
    // a good header is never zero
    sequence_restart = rst || word_restart;
    sequence_step    = !rst && word_live && state == IDLE && word_header_ok && sequence_ok;
    crc_step         = sequence_step || (!rst && word_live && in_payload);
    crc_restart      = rst || word_flush || (word_live && in_check);

    if (sequence_restart)   sequence_next = '0;
    else if (sequence_step) sequence_next = sequence_ahead;
    else                    sequence_next = expected_sequence;

    if (crc_restart)   crc_shifted_next = crc_state_part('1);
    else if (crc_step) crc_shifted_next = crc_advanced;
    else               crc_shifted_next = crc_shifted;
  end

  always_ff @(posedge clk) begin
    crc_shifted       <= crc_shifted_next;
    expected_sequence <= sequence_next;
    if (sequence_restart)   sequence_ahead <= 16'd1;
    else if (sequence_step) sequence_ahead <= sequence_ahead + 16'd1;
  end

  // parse and write
  always_ff @(posedge clk) begin
    parse_valid  <= 1'b0;
    parse_data   <= word;
    parse_good   <= 1'b0;
    job_intact   <= 1'b0;
    // keep the number, which a receive reset does not clear, still while held
    if (board_rst)                last_good_job <= 16'hFFFF;
    else if (job_intact && !hold) last_good_job <= record_job;
    header_error <= 1'b0;
    halt         <= 1'b0;
    raise_cause  <= 8'd0;
    if (rst) begin
      state          <= IDLE;
      in_payload     <= 1'b0;
      in_check       <= 1'b0;
      remaining      <= '0;
      payload_last   <= 1'b0;
      packet_type    <= '0;
      record_word    <= '0;
      record_job     <= '0;
      record_narrow  <= 1'b0;
      packet_replay  <= 1'b0;
      header_written <= 1'b0;
      dropping       <= 1'b0;
      group_first    <= 1'b0;
    end else if (word_flush) begin
      // close a packet cut short, and raise no event for a quiet flush
      if (state != IDLE && state != HALTED && header_written) begin
        parse_valid <= 1'b1;
        parse_kind  <= RXQ_END;
      end
      state       <= IDLE;
      in_payload  <= 1'b0;
      in_check    <= 1'b0;
      raise_cause <= word_quiet ? 8'd0 : word_clock_lost ? CAUSE_CLOCK_LOST : CAUSE_FRAMING_LOST;
    end else if (word_link_up) begin
      raise_cause <= CAUSE_LINK_UP;
      state       <= IDLE;
    end else if (word_valid) begin
      case (state)
        IDLE: begin
          if (!word_zero) begin
            // A skipped sequence number means a whole packet was lost, so
            // it is reported and handled as a CRC error.
            if (word_header_ok && !sequence_ok) begin
              raise_cause <= CAUSE_CRC_ERROR;
              halt        <= 1'b1;
              state       <= HALTED;
            end else if (word_header_ok) begin
              // A replay request is for the transmitter alone, so it stays
              // out of the receive queue and needs no room there.
              parse_valid    <= room_data && word[47:44] != PKT_REPLAY;
              parse_kind     <= RXQ_HEADER;
              header_written <= room_data && word[47:44] != PKT_REPLAY;
              dropping       <= !room_data && word[47:44] != PKT_REPLAY;
              packet_replay  <= word[47:44] == PKT_REPLAY;
              packet_type    <= word[47:44];
              group_first    <= word[47:44] == PKT_GROUP;
              remaining      <= word[15:0];
              payload_last   <= word_length_one;
              record_word    <= '0;
              state          <= PAYLOAD;
              in_payload     <= 1'b1;
            end else begin
              header_error <= 1'b1;
              state        <= HALTED;
            end
          end
        end

        PAYLOAD: begin
          // A group out of order is not written and fails at its end like a
          // packet that found no room, so that core control never places it.
          parse_valid <= room_data && !dropping && !packet_replay && !(group_first && group_refused);
          parse_kind  <= RXQ_PAYLOAD;
          dropping    <= dropping || (!room_data && !packet_replay) || (group_first && group_refused);
          group_first <= 1'b0;
          remaining   <= remaining - 16'd1;
          payload_last <= remaining == 16'd2;
          record_word <= record_word + 2'd1;
          if (record_word == 2'd0) begin
            record_job    <= word[15:0];
            record_narrow <= word[15:0] < 16'(MIN_PICTURE_WIDTH);
          end
          if (remaining == 16'd1) begin
            state      <= CHECK;
            in_payload <= 1'b0;
            in_check   <= 1'b1;
          end
        end

        CHECK: begin
          parse_valid <= header_written;
          parse_kind  <= RXQ_END;
          parse_good  <= crc_good && !dropping && !(packet_type == PKT_PICTURE && record_narrow);
          job_intact  <= crc_good && !dropping && packet_type == PKT_JOBS;
          state       <= IDLE;
          in_check    <= 1'b0;

          // Drop every packet after a bad one until the next training, and
          // have the framer send the lanes back to training at once, so that
          // the host's training is never parsed. A picture too narrow for
          // the window store is refused the same way, under its own cause,
          // and core control keeps the old one.
          if (!crc_good || dropping) begin
            raise_cause <= CAUSE_CRC_ERROR;
            halt        <= 1'b1;
            state       <= HALTED;
          end else if (packet_type == PKT_PICTURE && record_narrow) begin
            raise_cause <= CAUSE_PICTURE;
            halt        <= 1'b1;
            state       <= HALTED;
          end else if (packet_replay) begin
            raise_cause <= EVENT_REPLAY;
          end
        end

        default: ;
      endcase
    end
  end

  // Raise events a cycle late so that they carry the updated job numbers.
  // An event waits for a cycle with no packet write, and a newer event
  // replaces one still waiting.
  assign event_raised = raise_cause != 8'd0;
  assign event_cause  = raise_cause;

  // A reset leaves a framing loss waiting, so that the first entry after it
  // closes any packet that the core still has open. The job numbers survive
  // every reset but the board reset, which sets them to none (0xFFFF).
  always_ff @(posedge clk) begin
    event_valid <= 1'b0;
    queue_valid <= 1'b0;
    queue_kind  <= parse_kind;
    queue_data  <= parse_kind == RXQ_END ? {47'd0, parse_good} : parse_data;
    if (rst) begin
      event_pending      <= 1'b1;
      event_pending_data <= {last_good_job, host_job, CAUSE_FRAMING_LOST};
    end else begin
      if (parse_valid) begin
        queue_valid <= 1'b1;
      end else if (event_pending && room_control) begin
        queue_valid   <= 1'b1;
        queue_kind    <= RXQ_EVENT;
        queue_data    <= {8'd0, event_pending_data};
        event_pending <= 1'b0;
      end
      if (event_raised && event_cause != EVENT_REPLAY) begin
        event_pending      <= 1'b1;
        event_pending_data <= {last_good_job, host_job, event_cause};
      end
    end

    // Push an event raised just before a reset all the same, because the
    // event crossing is cleared only with the board and the control domain
    // counts it. The control side reports a clock loss itself, and a replay
    // request carries its first sequence number in place of the host's job.
    if (event_raised) begin
      event_valid <= event_cause != CAUSE_CLOCK_LOST;
      event_data  <= {last_good_job, event_cause == EVENT_REPLAY ? record_job : host_job, event_cause};
    end
  end

endmodule

// CRC parts of each third of a word
// Synthesis maps these parities alone, so that each is a tree of two LUT
// levels. Inside the parser it chains them through each other, down to the
// depth of the parser's deepest logic.
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module link_rx_crc_thirds #(
  parameter logic [32*80-1:0] CRC_MASKS     = '0,
  parameter logic [32*48-1:0] SHIFTED_MASKS = '0
) (
  /* verilator lint_on DECLFILENAME */
  input  logic [47:0]       word,
  output logic [2:0][31:0]  data_thirds,
  output logic [2:0][31:0]  shifted_thirds
);

  for (genvar third = 0; third < 3; third++) begin : thirds
    for (genvar i = 0; i < 32; i++) begin : parities
      assign data_thirds[third][i]    = ^(word[16*third +: 16] & CRC_MASKS[80*i + 32 + 16*third +: 16]);
      assign shifted_thirds[third][i] = ^(word[16*third +: 16] & SHIFTED_MASKS[48*i + 16*third +: 16]);
    end
  end

endmodule

// CRC word fold
// Mapped alone, like the state step, so that its parities keep their own
// depth.
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module link_rx_crc_fold #(
  parameter logic [32*80-1:0] CRC_MASKS = '0
) (
  /* verilator lint_on DECLFILENAME */
  input  logic             word_valid, in_payload, in_check, payload_last,
  input  logic [31:0]      word,
  input  logic [2:0][31:0] data_thirds,
  output logic [31:0]      folded
);

  logic check_next;

  // enter or stay in CHECK
  assign check_next = in_check || (in_payload && payload_last && word_valid);

  for (genvar i = 0; i < 32; i++) begin : bits
    assign folded[i] = check_next ? ^(~word & CRC_MASKS[80*i +: 32])
                                  : word[i] ^ ~(data_thirds[0][i] ^ data_thirds[1][i] ^ data_thirds[2][i]);
  end

endmodule

// Equality compare
// Mapped alone, the compare is a tree of three LUT levels.
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module link_rx_equal #(
  parameter int WIDTH = 32
) (
  /* verilator lint_on DECLFILENAME */
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             equal
);

  assign equal = a == b;

endmodule

// CRC state step
// Mapped alone for the same reason as the thirds, in three LUT levels.
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module link_rx_crc_advance #(
  parameter logic [32*80-1:0] CRC_MASKS = '0
) (
  /* verilator lint_on DECLFILENAME */
  input  logic [31:0] crc,
  input  logic [31:0] data_part,
  output logic [31:0] advanced
);

  always_comb
    for (int i = 0; i < 32; i++)
      advanced[i] = ^(crc & CRC_MASKS[80*i +: 32]) ^ data_part[i];

endmodule
