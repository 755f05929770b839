// Receive packet parser

module link_rx_parser #(
  parameter int LEVEL_BITS = 11,
  parameter int DEPTH      = 1024
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  board_rst,

  // framed words
  input  logic                  in_valid,
  input  logic [47:0]           in_word,
  input  logic                  flush,
  input  logic                  link_up,
  input  logic                  clock_lost,
  input  logic [15:0]           host_job,
  output logic                  header_error,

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
  logic [31:0] crc;
  logic [31:0] crc_next;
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
  logic [47:0] word;
  logic        word_zero;
  logic        word_header_ok;
  logic [31:0] word_crc;
  logic [31:0] word_crc_shifted;
  logic        word_flush;
  logic        word_link_up;
  logic        word_clock_lost;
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

  // The data part is formed a cycle ahead, in the header check stage.
  function automatic logic [31:0] crc_data_part(input logic [47:0] data);
    logic [31:0] value;
    for (int i = 0; i < 32; i++)
      value[i] = ^(data & CRC_MASKS[80*i + 32 +: 48]);
    return value;
  endfunction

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

  function automatic logic [31:0] crc_shifted_part(input logic [47:0] data);
    logic [31:0] value;
    for (int i = 0; i < 32; i++)
      value[i] = ^(data & SHIFTED_MASKS[48*i +: 48]);
    return value;
  endfunction

  // accept only the packet types and lengths of the interface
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

  // Keep ten entries free for END and EVENT writes, so that a packet cut
  // short by a full queue can still be closed. The level seen here lags the
  // writes by up to five cycles, with the word pairing.
  always_ff @(posedge clk) begin
    room_data    <= queue_level <= LEVEL_BITS'(DEPTH - 10);
    room_control <= queue_level <= LEVEL_BITS'(DEPTH - 4);
  end

  // check the header ahead of the parser
  // The CRC and sequence compares are made here as well, against the values
  // that the parser is about to hold, because behind the registered word
  // they left too little of the cycle for the drop and error decisions.
  always_ff @(posedge clk) begin
    word_valid      <= in_valid && !rst;
    word            <= in_word;
    word_zero       <= in_word == '0;
    word_header_ok  <= header_ok(in_word[47:44], in_word[43:32], in_word[15:0]);
    word_crc        <= crc_data_part(in_word);
    word_crc_shifted <= crc_shifted_part(in_word);
    word_flush      <= flush && !rst;
    word_link_up    <= link_up && !rst;
    word_clock_lost <= clock_lost;
    crc_good        <= in_word[47:32] == 16'd0
                       && (state == PAYLOAD ? in_word[31:0] == ~(crc_shifted ^ word_crc) : in_word[31:0] == ~crc);
    sequence_ok     <= in_word[31:16] == (sequence_restart ? 16'd0 : expected_sequence);
  end

  // The CRC compare is needed only in CHECK, which follows a payload word
  // or a cycle in CHECK, and the sequence compare only in IDLE, which no
  // accepted header precedes, so each compare takes only those cases.
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && ((state == CHECK && crc_good != (word[47:32] == 16'd0 && word[31:0] == ~crc))
                 || (state == IDLE && sequence_ok != (word[31:16] == expected_sequence))
                 || crc_shifted != crc_state_part(crc) || sequence_ahead != expected_sequence + 16'd1))
      $error("link_rx_parser: early CRC or sequence compare out of date");
`endif

  // form the next CRC and sequence number
  // The CRC is also kept advanced by one state step, and the sequence
  // number plus one, so that the next values are selected rather than
  // computed in front of the compares.
  always_comb begin
    crc_step         = 1'b0;
    crc_restart      = rst || word_flush;
    sequence_step    = 1'b0;
    sequence_restart = rst || (word_link_up && !word_flush);
    if (!rst && !word_flush && !word_link_up && word_valid) begin
      case (state)
        IDLE: if (!word_zero && word_header_ok && sequence_ok) begin
          crc_step      = 1'b1;
          sequence_step = 1'b1;
        end
        PAYLOAD: crc_step = 1'b1;
        CHECK:   crc_restart = 1'b1;
        default: ;
      endcase
    end

    if (sequence_restart)   sequence_next = '0;
    else if (sequence_step) sequence_next = sequence_ahead;
    else                    sequence_next = expected_sequence;

    if (crc_restart) begin
      crc_next         = '1;
      crc_shifted_next = crc_state_part('1);
    end else if (crc_step) begin
      crc_next         = crc_shifted ^ word_crc;
      crc_shifted_next = crc_state_part(crc_shifted) ^ word_crc_shifted;
    end else begin
      crc_next         = crc;
      crc_shifted_next = crc_shifted;
    end
  end

  always_ff @(posedge clk) begin
    crc               <= crc_next;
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
    if (board_rst)       last_good_job <= 16'hFFFF;
    else if (job_intact) last_good_job <= record_job;
    header_error <= 1'b0;
    raise_cause  <= 8'd0;
    if (rst) begin
      state          <= IDLE;
      remaining      <= '0;
      packet_type    <= '0;
      record_word    <= '0;
      record_job     <= '0;
      record_narrow  <= 1'b0;
      packet_replay  <= 1'b0;
      header_written <= 1'b0;
      dropping       <= 1'b0;
    end else if (word_flush) begin
      // close a packet cut short
      if (state != IDLE && state != HALTED && header_written) begin
        parse_valid <= 1'b1;
        parse_kind  <= RXQ_END;
      end
      state       <= IDLE;
      raise_cause <= word_clock_lost ? CAUSE_CLOCK_LOST : CAUSE_FRAMING_LOST;
    end else if (word_link_up) begin
      raise_cause <= CAUSE_LINK_UP;
    end else if (word_valid) begin
      case (state)
        IDLE: begin
          if (!word_zero) begin
            // A skipped sequence number means a whole packet was lost, so
            // it is reported and handled as a CRC error.
            if (word_header_ok && !sequence_ok) begin
              raise_cause <= CAUSE_CRC_ERROR;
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
              remaining      <= word[15:0];
              record_word    <= '0;
              state          <= PAYLOAD;
            end else begin
              header_error <= 1'b1;
              state        <= HALTED;
            end
          end
        end

        PAYLOAD: begin
          parse_valid <= room_data && !dropping && !packet_replay;
          parse_kind  <= RXQ_PAYLOAD;
          dropping    <= dropping || (!room_data && !packet_replay);
          remaining   <= remaining - 16'd1;
          record_word <= record_word + 2'd1;
          if (record_word == 2'd0) begin
            record_job    <= word[15:0];
            record_narrow <= word[15:0] < 16'(MIN_PICTURE_WIDTH);
          end
          if (remaining == 16'd1) state <= CHECK;
        end

        CHECK: begin
          parse_valid <= header_written;
          parse_kind  <= RXQ_END;
          parse_good  <= crc_good && !dropping && !(packet_type == PKT_PICTURE && record_narrow);
          job_intact  <= crc_good && !dropping && packet_type == PKT_JOBS;
          state       <= IDLE;

          // Drop every packet after a bad one until the next training. A
          // picture too narrow for the window store is refused the same
          // way, under its own cause, and core control keeps the old one.
          if (!crc_good || dropping) begin
            raise_cause <= CAUSE_CRC_ERROR;
            state       <= HALTED;
          end else if (packet_type == PKT_PICTURE && record_narrow) begin
            raise_cause <= CAUSE_PICTURE;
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
