// Result link record framer

module link_tx
  import bcw_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         board_rst,

  // queued records from the core, with the head's type compared on the
  // core side (record_result is record_type == REC_RESULT)
  input  logic         record_valid,
  output logic         record_ready,
  input  logic         record_result,
  input  logic [7:0]   record_type,
  input  logic [127:0] record_payload,

  // link status record from the control domain
  input  logic         status_valid,
  output logic         status_done,
  input  logic [7:0]   status_cause,
  input  logic [15:0]  status_last_good_job,
  input  logic [15:0]  status_host_last_job,

  // retrain request, one pulse, and the repeat of cause 5 while the host
  // has not started training
  input  logic         retrain,
  input  logic         repeat_retrain,

  // replay request from the host, one pulse
  input  logic         replay_valid,
  input  logic [15:0]  replay_first,

  output logic [7:0]   link_byte,
  output logic         link_up,
  output logic         result_sent,
  output logic         flagged_sent,
  output logic         result_resent,
  output logic         replay_refused,

  // every status record sent, the repeats and refusals included
  output logic         status_sent
);

  localparam int TRAINING_BYTES  = 2048;
  localparam int REPEAT_INTERVAL = 8192;

  localparam int REPLAY_RESULTS  = 256;

  // training nibbles, sent on both lanes
  function automatic logic [3:0] training_nibble(input logic [3:0] position);
    case (position)
      4'd12:   return 4'h1;
      4'd13:   return 4'h3;
      4'd14:   return 4'h7;
      4'd15:   return 4'hE;
      default: return position[0] ? 4'hF : 4'h0;
    endcase
  endfunction

  typedef enum logic [1:0] {IDLE = 2'b00, TRAIN = 2'b01, RECORD = 2'b10} state_t;
  typedef enum logic [2:0] {SEND_STATUS, SEND_REPEAT, SEND_REFUSAL, SEND_CREDIT, SEND_FRESH, SEND_AGAIN} send_t;

  state_t       state;
  logic         training;
  logic         recording;
  logic [5:0]   kind;              // one flag per send_t code
  logic         status_kind;       // status, repeat or refusal
  logic         result_kind;       // fresh or again
  logic [10:0]  train_count;
  logic [4:0]   record_byte;
  logic [31:0]  crc;
  logic [15:0]  sending_number;
  logic [15:0]  sending_after;
  logic         record_flagged;
  logic         retrain_pending;
  logic [12:0]  repeat_count;
  logic         repeat_due;
  logic         record_end;
  logic         read_second;
  logic         byte_one;
  logic         byte_ten;
  logic         check_bytes;
  logic         again_end;
  logic         credit_end;

  // Sequence numbers and the replay buffer state live under the board reset
  // alone, so that a transmit reset neither loses nor repeats a result. New
  // results are sent in order from fresh_number, and a replay resends from
  // again_number up to again_last.
  logic [15:0]  next_number;
  logic [15:0]  next_after;
  logic [15:0]  oldest;
  logic [15:0]  oldest_after;
  logic         held_near_full;
  logic [15:0]  fresh_number;
  logic [15:0]  fresh_before;
  logic [15:0]  again_number;
  logic [15:0]  again_last;
  logic [8:0]   held;
  logic         write_second;
  logic         refusal_pending;
  logic         refusal_again;
  logic [15:0]  refusal_first;
  logic [15:0]  refusal_oldest;
  logic         again_turn;

  // Flags kept beside the numbers, so that the pick reads no comparator.
  // fresh_waiting is fresh_number != next_number, replaying is
  // again_number != again_last + 1, and again_distance holds the low bits
  // of next_number - again_number, which stays below 258 during a replay.
  logic         fresh_waiting;
  logic         replaying;
  logic [8:0]   again_distance;
  logic         again_current;
  logic         again_final;

  logic         start_status;
  logic         start_repeat;
  logic         start_refusal;
  logic         start_again;
  logic         start_fresh;
  logic         start_queued;

  logic replay_judge;
  logic judge_oldest;

  // Pick the next record in IDLE: status first, then the replay and the new
  // records in turn, so that the record queue drains during a replay.
  logic       take_result;
  logic [5:0] next_kind;
  logic       next_status;
  logic       next_result;
  logic       recording_next;

  link_tx_pick pick (
    .rst             (rst),
    .training        (training),
    .retrain_pending (retrain_pending),
    .retrain         (retrain),
    .status_valid    (status_valid),
    .status_done     (status_done),
    .repeat_due      (repeat_due),
    .refusal_pending (refusal_pending),
    .write_second    (write_second),
    .fresh_waiting   (fresh_waiting),
    .replaying       (replaying),
    .distance_high   (again_distance[8]),
    .replay_judge    (replay_judge),
    .judge_oldest    (judge_oldest),
    .again_turn      (again_turn),
    .record_valid    (record_valid),
    .record_result   (record_result),
    .recording       (recording),
    .record_end      (record_end),
    .next_kind       (next_kind),
    .next_status     (next_status),
    .next_result     (next_result),
    .start_status    (start_status),
    .start_repeat    (start_repeat),
    .start_refusal   (start_refusal),
    .start_again     (start_again),
    .start_fresh     (start_fresh),
    .start_queued    (start_queued),
    .take_result     (take_result),
    .recording_next  (recording_next)
  );

  // A result leaves the queue as its second half is written, which finishes
  // even under a transmit reset, so no slot is ever left half written. A
  // credit leaves once it has been sent, so a cut one is sent again, which
  // its running totals allow.
  assign record_ready = write_second || (!rst && credit_end);

  // flag the bytes of a record a cycle ahead
  always_ff @(posedge clk) begin
    byte_one    <= state == IDLE;
    read_second <= state == RECORD && record_byte == 5'd7;
    byte_ten    <= state == RECORD && record_byte == 5'd9;
    check_bytes <= state == RECORD && record_byte >= 5'd19;
    record_end  <= !rst && state == RECORD && record_byte == 5'd22;
    again_end   <= !rst && state == RECORD && record_byte == 5'd22 && kind[SEND_AGAIN];
    credit_end  <= !rst && state == RECORD && record_byte == 5'd22 && kind[SEND_CREDIT];
  end

  // Take a replay request under its own strobe and judge it a cycle later.
  // A request is held when it lies between the oldest held number and the
  // next number, counted around the 16-bit circle. The verdict is formed as
  // the request arrives, once for a verdict cycle in which no result is
  // numbered and once for one in which a result is numbered, and the verdict
  // cycle picks one of the two. Results are never numbered in two
  // consecutive cycles, so only one of the two cycles can move the numbers.
  // The same holds for the compares that end a replay.
  //
  // A result numbered in the verdict cycle itself overwrites the oldest slot
  // when the buffer is full, so the verdict then takes the oldest number
  // that the result leaves and the next number as it stands.
  logic [15:0] replay_target;
  logic [15:0] target_before;
  logic [8:0]  judge_distance;
  logic        held_now;
  logic        held_written;
  logic        held_writing;
  logic        accept_now;
  logic        accept_written;
  logic        accept_writing;
  logic        judge_is_next;
  logic        judge_is_after;
  logic        judge_is_fresh;
  logic        judge_after_write;
  logic        judge_after_fresh;
  logic        replay_accept;
  logic        replay_ends;

  // Compare each pair once and keep the results apart, so that the three
  // ranges share them and each range is one LUT of three results.
  (* keep *) logic below_oldest;
  (* keep *) logic below_oldest_after;
  (* keep *) logic above_next;
  (* keep *) logic above_next_after;
  (* keep *) logic wrap_now;
  (* keep *) logic wrap_written;
  (* keep *) logic wrap_writing;

  assign below_oldest       = replay_first < oldest;
  assign below_oldest_after = replay_first < oldest_after;
  assign above_next         = next_number < replay_first;
  assign above_next_after   = next_after < replay_first;
  assign wrap_now           = next_number < oldest;
  assign wrap_written       = next_after < oldest_after;
  assign wrap_writing       = next_number < oldest_after;

  assign held_now     = wrap_now ? !below_oldest || !above_next : !below_oldest && !above_next;
  assign held_written = wrap_written ? !below_oldest_after || !above_next_after
                                     : !below_oldest_after && !above_next_after;
  assign held_writing = wrap_writing ? !below_oldest_after || !above_next : !below_oldest_after && !above_next;

  always_ff @(posedge clk) begin
    if (replay_valid) begin
      replay_target  <= replay_first;
      target_before  <= replay_first - 16'd1;
      judge_distance <= (write_second ? next_after[8:0] : next_number[8:0]) - replay_first[8:0];
      judge_oldest   <= replay_first == oldest && held[8];
      judge_is_next  <= replay_first == next_number;
      judge_is_after <= replay_first == next_after;
      judge_is_fresh <= replay_first == fresh_number;
    end
    replay_judge      <= replay_valid && !rst;
    judge_after_write <= write_second;
    judge_after_fresh <= !rst && record_end && kind[SEND_FRESH];
  end

  // Register each range on its own and clear it through the flip-flop's
  // reset in the cycles that cannot use it, so that each verdict is one LUT
  // behind the compares. A result numbered as the request arrives picks
  // accept_written, and one numbered in the verdict cycle accept_writing,
  // which leaves no mux by write_second in front of the registers.
  always_ff @(posedge clk) begin
    if (!replay_valid || rst || write_second) accept_now <= 1'b0;
    else                                      accept_now <= held_now;
  end

  always_ff @(posedge clk) begin
    if (!replay_valid || rst || !write_second) accept_written <= 1'b0;
    else                                       accept_written <= held_written;
  end

  always_ff @(posedge clk) begin
    if (!replay_valid || rst) accept_writing <= 1'b0;
    else                      accept_writing <= held_writing;
  end

  // accepted request, only in its verdict cycle
  assign replay_accept = write_second ? accept_writing : accept_now || accept_written;

  // At most the newest result waits for its first send, so a request names
  // a result already sent unless it names that one or the next new number.
  // A new result's record that ended as the request arrived leaves the next
  // number as the newest one sent.
  assign replay_ends = (judge_after_fresh ? judge_is_next : judge_is_fresh)
                       || (judge_after_write ? judge_is_after : judge_is_next);

  // replay buffer, a result in two halves at the low bits of its number
  logic        write_enable;
  logic [8:0]  write_address;
  logic [71:0] write_data;
  logic [8:0]  read_address;
  logic [71:0] read_data;

  // A new result's first half follows the queue head until the result is
  // taken, and its record reads the half from here, because the record can
  // start before the buffer could return it.
  logic [71:0] fresh_first;

  always_ff @(posedge clk) begin
    if (!fresh_waiting) fresh_first <= record_payload[71:0];
  end

  // The second half is written from the queue as the queue pops it, and the
  // first half from fresh_first a cycle later, so that no write waits on the
  // pick. Both writes finish under a transmit reset.
  logic write_first;

  always_ff @(posedge clk) write_first <= write_second;

  assign write_enable  = write_second || write_first;
  assign write_address = write_second ? {next_number[7:0], 1'b1} : {fresh_number[7:0], 1'b0};
  assign write_data    = write_second ? {next_number, record_payload[127:72]} : fresh_first;

  // The buffer reads the first half of the next replayed result in every
  // cycle but one, at again_number as it will stand in the next cycle, so
  // that the half shows at byte 1 of a replayed record. The second half is
  // read at byte 8 and shows at byte 10.
  link_tx_address address (
    .read_second    (read_second),
    .write_second   (write_second),
    .accept_now     (accept_now),
    .accept_written (accept_written),
    .accept_writing (accept_writing),
    .again_end      (again_end),
    .again_current  (again_current),
    .replay_target  (replay_target[7:0]),
    .sending_after  (sending_after[7:0]),
    .again_number   (again_number[7:0]),
    .sending_number (sending_number[7:0]),
    .read_address   (read_address)
  );

  link_tx_replay buffer (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Number a result as it leaves the queue.
  always_ff @(posedge clk) begin
    if (board_rst) begin
      next_number  <= '0;
      next_after   <= 16'd1;
      oldest         <= '0;
      oldest_after   <= '0;
      held_near_full <= 1'b0;
      held         <= '0;
      write_second <= 1'b0;
    end else begin
      write_second <= take_result;
      if (write_second) begin
        next_number <= next_after;
        next_after  <= next_after + 16'd1;
        oldest         <= oldest_after;
        oldest_after   <= oldest_after + 16'(held_near_full);
        held_near_full <= held >= 9'd254;
        if (held != 9'(REPLAY_RESULTS)) held <= held + 9'd1;
      end
    end
  end

  link_tx_distance distance (
    .clk            (clk),
    .rst            (rst),
    .board_rst      (board_rst),
    .write_second   (write_second),
    .accept_now     (accept_now),
    .accept_written (accept_written),
    .accept_writing (accept_writing),
    .again_end      (again_end),
    .again_current  (again_current),
    .judge_distance (judge_distance),
    .again_distance (again_distance)
  );

  // again_current and again_final are read only at the end of a replayed
  // record, whose sending_number has stood since the record began, so they
  // are formed from compares registered a cycle ahead. A verdict takes the
  // compares made as its request arrived, the cycle after a verdict keeps
  // the verdict's value, and any other cycle takes the compares of the
  // cycle before. Elsewhere the two flags may be out of date.
  logic again_is_sending;
  logic last_is_sending;
  logic fresh_before_is_sending;
  logic judge_is_sending;
  logic judge_follows_sending;
  logic verdict_taken;

  always_ff @(posedge clk) begin
    again_is_sending        <= again_number == sending_number;
    last_is_sending         <= again_last == sending_number;
    fresh_before_is_sending <= fresh_before == sending_number;
    verdict_taken           <= replay_accept;
    if (replay_valid) begin
      judge_is_sending      <= replay_first == sending_number;
      judge_follows_sending <= replay_first == sending_after;
    end
  end

  // follow what has been sent and answer replay requests
  always_ff @(posedge clk) begin
    replay_refused <= 1'b0;
    sending_after  <= sending_number + 16'd1;
    again_current  <= replay_accept ? judge_is_sending : verdict_taken ? again_current : again_is_sending;
    again_final    <= replay_accept ? (replay_ends ? judge_follows_sending : fresh_before_is_sending)
                                    : verdict_taken ? again_final : last_is_sending;
    if (board_rst) begin
      fresh_number    <= '0;
      fresh_before    <= '1;
      again_number    <= '0;
      again_last      <= '1;
      again_turn      <= 1'b0;
      refusal_pending <= 1'b0;
      refusal_again   <= 1'b0;
      refusal_first   <= '0;
      refusal_oldest  <= '0;
      fresh_waiting   <= 1'b0;
      replaying       <= 1'b0;
    end else begin
      // The second write finishes under a transmit reset.
      if (write_second) fresh_waiting <= 1'b1;

      if (!rst) begin
        if (record_end && kind[SEND_FRESH]) begin
          fresh_number  <= sending_after;
          fresh_before  <= sending_number;
          fresh_waiting <= 1'b0;
          again_turn    <= 1'b1;
        end
        if (again_end) begin
          if (again_current) begin
            again_number   <= sending_after;
            replaying      <= !again_final;
          end
          again_turn <= 1'b0;
        end
        if (record_end && kind[SEND_REFUSAL]) begin
          refusal_again <= 1'b0;
          if (!refusal_again) refusal_pending <= 1'b0;
        end

        // A later request replaces a replay in progress. It resends up to the
        // results sent so far, and the rest go out as new ones.
        if (replay_accept) begin
          again_number   <= replay_target;
          again_last     <= replay_ends ? target_before : fresh_before;
          replaying      <= !replay_ends;
        end else if (replay_judge) begin
          replay_refused  <= 1'b1;
          refusal_pending <= 1'b1;
          refusal_again   <= kind[SEND_REFUSAL] && state == RECORD && !record_end;
          refusal_first   <= replay_target;
          refusal_oldest  <= write_second ? oldest_after : oldest;
        end
      end
    end
  end

  // Time the repeated retrain request from the last status record. The
  // timer restarts at one in the first cycle of a status or repeat record,
  // a cycle after the record's start, so that the restart reads registers
  // instead of the pick. repeat_due may stay set in that cycle, in which the
  // pick does not read it.
  logic repeat_restart;

  assign repeat_restart = state == RECORD && byte_one && (kind[SEND_STATUS] || kind[SEND_REPEAT]);

  always_ff @(posedge clk) begin
    if (rst || !repeat_retrain) begin
      repeat_count <= '0;
      repeat_due   <= 1'b0;
    end else if (repeat_restart) begin
      repeat_count <= 13'd1;
      repeat_due   <= 1'b0;
    end else begin
      repeat_count <= repeat_count + 13'd1;
      if (repeat_count == 13'(REPEAT_INTERVAL - 1))
        repeat_due <= 1'b1;
    end
  end

  // Payload bytes leave through a nine-byte shift register, loaded with
  // bytes 2 to 10 at byte 1 and with bytes 11 to 19 at byte 10. A result
  // reads its halves from the buffer, a credit record has only bytes 2 to
  // 10 of its own and takes the next result number in bytes 11 and 12.
  logic [71:0] payload_shift;

  // Select the sources by the record's kind flags, which are one-hot, so
  // that each payload bit is one OR of a few gated sources.
  logic [7:0]  status_code;
  logic [71:0] status_payload;

  assign status_code = ({8{kind[SEND_STATUS]}} & status_cause) | ({8{kind[SEND_REPEAT]}} & CAUSE_RETRAIN)
                       | ({8{kind[SEND_REFUSAL]}} & CAUSE_REPLAY_LATE);

  assign status_payload = {{32{kind[SEND_REFUSAL]}} & {refusal_oldest, refusal_first},
                           {32{status_kind}} & {status_host_last_job, status_last_good_job}, status_code};

  // Gather every source but the buffer ahead, so that the buffer's output
  // reaches the shift register through one LUT.
  (* keep *) logic        buffer_take;
  (* keep *) logic [71:0] payload_other;
  logic [71:0] payload_next;

  assign buffer_take   = (byte_one && kind[SEND_AGAIN]) || (byte_ten && result_kind);
  assign payload_other = byte_one ? ({72{kind[SEND_FRESH]}} & fresh_first)
                                    | ({72{kind[SEND_CREDIT]}} & record_payload[71:0]) | status_payload
                       : byte_ten ? {56'd0, {16{kind[SEND_CREDIT]}} & next_number} : payload_shift >> 8;
  assign payload_next  = payload_other | ({72{buffer_take}} & read_data);

  // A credit record leaves the queue only after its last byte, so the queue
  // still shows its type at byte 1, and its CRC over the type byte is formed
  // from the queue head a cycle ahead. The other kinds have a fixed type.
  logic [7:0]  type_byte;
  logic [31:0] credit_crc;
  logic [7:0]  body;
  logic [31:0] crc_next;

  always_ff @(posedge clk) credit_crc <= crc_byte('1, record_type);

  assign type_byte = kind[SEND_CREDIT] ? record_type : result_kind ? REC_RESULT : REC_STATUS;
  assign body      = byte_one ? type_byte : payload_shift[7:0];

  // The CRC starts from all ones in reset and IDLE and holds while training.
  always_ff @(posedge clk) begin
    if (rst || state == IDLE) crc <= '1;
    else if (state != TRAIN)  crc <= crc_next;
  end

  link_tx_crc crc_step (
    .check_bytes (check_bytes),
    .byte_one    (byte_one),
    .credit      (kind[SEND_CREDIT]),
    .fresh       (kind[SEND_FRESH]),
    .again       (kind[SEND_AGAIN]),
    .credit_crc  (credit_crc),
    .crc         (crc),
    .data        (payload_shift[7:0]),
    .crc_next    (crc_next)
  );

  // Byte 0 of a record is set at the output in the record's first cycle, so
  // that a record start has no path into the byte register.
  logic [7:0] frame_byte;

  assign link_byte = frame_byte | (recording && byte_one ? 8'hA5 : 8'h00);

  // Keep a flag per state, so that a record start reaches the state in one
  // step. A start is picked only in IDLE, out of reset and without a retrain.
  assign state = state_t'({recording, training});

  always_ff @(posedge clk) begin
    training  <= rst || (training && train_count != 11'(TRAINING_BYTES - 1))
                 || (state == IDLE && (retrain_pending || retrain));
    recording <= recording_next;
  end

  // frame the records
  always_ff @(posedge clk) begin
    status_done   <= 1'b0;
    status_sent   <= 1'b0;
    result_sent   <= 1'b0;
    flagged_sent  <= 1'b0;
    result_resent <= 1'b0;

    if (rst) begin
      kind            <= 6'(1 << SEND_STATUS);
      status_kind     <= 1'b1;
      result_kind     <= 1'b0;
      train_count     <= '0;
      record_byte     <= '0;
      payload_shift   <= '0;
      sending_number  <= '0;
      record_flagged  <= 1'b0;
      retrain_pending <= 1'b0;
      frame_byte      <= '0;
      link_up         <= 1'b0;
    end else begin
      if (retrain)
        retrain_pending <= 1'b1;

      case (state)
        TRAIN: begin
          frame_byte  <= {2{training_nibble(train_count[3:0])}};
          train_count <= train_count + 11'd1;
          if (train_count == 11'(TRAINING_BYTES - 1))
            link_up <= 1'b1;
        end

        IDLE: begin
          frame_byte     <= 8'h00;
          record_byte    <= 5'd1;
          sending_number <= again_number;
          kind           <= next_kind;
          status_kind    <= next_status;
          result_kind    <= next_result;

          if (retrain_pending || retrain) begin
            train_count     <= '0;
            retrain_pending <= 1'b0;
            link_up         <= 1'b0;
          end
        end

        default: begin
          record_byte <= record_byte + 5'd1;
          if (byte_one && kind[SEND_FRESH]) sending_number <= fresh_number;
          if (byte_one) record_flagged <= fresh_first[23:16] != 8'd0;

          payload_shift <= payload_next;

          // type and payload, then the CRC, low byte first
          frame_byte <= check_bytes ? ~crc[7:0] : body;

          // A record counts as sent once its last byte has left here.
          if (record_end) begin
            if (kind[SEND_STATUS]) status_done <= 1'b1;
            status_sent <= status_kind;
            if (kind[SEND_FRESH]) begin
              result_sent  <= 1'b1;
              flagged_sent <= record_flagged;
            end
            if (kind[SEND_AGAIN])
              result_resent <= 1'b1;
          end
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  logic [15:0] live_distance;
  logic        live_replaying;

  assign live_distance  = next_number - again_number;
  assign live_replaying = again_number != again_last + 16'd1;

  always @(posedge clk) begin
    if (!board_rst && (fresh_waiting != (fresh_number != next_number) || replaying != live_replaying
                       || again_distance != live_distance[8:0] || oldest != next_number - 16'(held)
                       || oldest_after != next_after - (held[8] ? 16'd256 : 16'(held) + 16'd1)
                       || held_near_full != (held >= 9'd255)
                       || (replaying && again_distance[8]) != (live_replaying && live_distance >= 16'd256)))
      $error("link_tx: number flags out of date");
    if (!rst && (record_end != (state == RECORD && record_byte == 5'd23)
                 || (state == RECORD && (byte_one != (record_byte == 5'd1) || read_second != (record_byte == 5'd8)
                                         || byte_ten != (record_byte == 5'd10)
                                         || check_bytes != (record_byte >= 5'd20)))
                 || again_end != (record_end && kind[SEND_AGAIN])
                 || credit_end != (record_end && kind[SEND_CREDIT])))
      $error("link_tx: early byte flags out of date");
    if (!rst && state == IDLE && (start_status || start_repeat || start_refusal || start_again || start_fresh
                                  || start_queued)
        && next_kind != {start_again, start_fresh, start_queued, start_refusal, start_repeat, start_status})
      $error("link_tx: record name differs from the pick");
    if (record_valid && record_result != (record_type == REC_RESULT))
      $error("link_tx: result flag differs from the record type");
    if (!rst && (!$onehot(kind) || status_kind != (kind[SEND_STATUS] || kind[SEND_REPEAT] || kind[SEND_REFUSAL])
                 || result_kind != (kind[SEND_FRESH] || kind[SEND_AGAIN])))
      $error("link_tx: record kind not one-hot");
    if (!rst && state == RECORD && byte_one && kind[SEND_CREDIT] && credit_crc != crc_byte('1, record_type))
      $error("link_tx: type byte CRC out of date");
    if (!rst && record_end && kind[SEND_AGAIN]
        && (again_current != (again_number == sending_number) || again_final != (sending_number == again_last)
            || sending_after != sending_number + 16'd1))
      $error("link_tx: replay step flags out of date");
    if (!rst && replay_accept && !replay_judge)
      $error("link_tx: replay accepted outside a verdict");
    if (write_second && judge_after_write)
      $error("link_tx: results numbered in consecutive cycles");
    if (!rst && replay_judge && (replay_accept != (next_number - replay_target
                                                   <= 16'(held) - 16'(write_second && held[8]))
                                 || replay_ends != (replay_target == fresh_number || replay_target == next_number)))
      $error("link_tx: early replay verdict differs from the live one");
    if (!rst && take_result && replay_accept && held[8] && replay_target == oldest)
      $error("link_tx: new result taken into the slot of an accepted replay");
  end

  // check each half against the buffer where it is read
  logic [7:0] sent_slot;

  assign sent_slot = record_byte == 5'd1 && kind[SEND_FRESH] ? fresh_number[7:0] : sending_number[7:0];

  always @(posedge clk) begin
    if (!rst && state == RECORD && result_kind
        && ((record_byte == 5'd1 && payload_next != buffer.memory[{sent_slot, 1'b0}])
            || (record_byte == 5'd10 && payload_next != buffer.memory[{sent_slot, 1'b1}])))
      $error("link_tx: record half differs from the buffer");
  end
`endif

endmodule

// Read address of the replay buffer
// Synthesis maps this alone, so that the verdict reaches the block RAM's
// address through two LUTs whatever the depth around it.
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module link_tx_address (
  /* verilator lint_on DECLFILENAME */
  input  logic       read_second,
  input  logic       write_second,
  input  logic       accept_now,
  input  logic       accept_written,
  input  logic       accept_writing,
  input  logic       again_end,
  input  logic       again_current,
  input  logic [7:0] replay_target,
  input  logic [7:0] sending_after,
  input  logic [7:0] again_number,
  input  logic [7:0] sending_number,
  output logic [8:0] read_address
);

  logic       replay_accept;
  logic [7:0] again_following;

  // Form the verdict as the framer does, then the number that the replay
  // will stand at in the next cycle.
  assign replay_accept   = write_second ? accept_writing : accept_now || accept_written;
  assign again_following = replay_accept ? replay_target
                           : again_end && again_current ? sending_after : again_number;
  assign read_address    = read_second ? {sending_number, 1'b1} : {again_following, 1'b0};

endmodule

// Replay distance of the framer
// Synthesis maps this alone, so that the verdict and the step reach the
// distance's enables through two LUTs whatever the depth around it.
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module link_tx_distance (
  /* verilator lint_on DECLFILENAME */
  input  logic       clk,
  input  logic       rst,
  input  logic       board_rst,
  input  logic       write_second,
  input  logic       accept_now,
  input  logic       accept_written,
  input  logic       accept_writing,
  input  logic       again_end,
  input  logic       again_current,
  input  logic [8:0] judge_distance,
  output logic [8:0] again_distance
);

  // Step the distance in plain logic instead of carry chains, because
  // synthesis otherwise merges the steps and the verdict's load into one
  // adder whose operand waits on the verdict.
  function automatic logic [8:0] step(input logic [8:0] value, input logic down);
    logic carry;
    carry = 1'b1;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      step[bit_index] = value[bit_index] ^ carry;
      carry           = carry && (value[bit_index] ^ down);
    end
  endfunction

  logic load;
  logic fall;

  // The verdict as the framer forms it, and a step down at the end of a
  // replayed record that moved the replay. A step down never meets a
  // numbered result, which the pick ensures.
  assign load = !rst && (write_second ? accept_writing : accept_now || accept_written);
  assign fall = !rst && again_end && again_current;

  // The distance follows a numbered result even under a transmit reset.
  always_ff @(posedge clk) begin
    if (board_rst)         again_distance <= '0;
    else if (load)         again_distance <= write_second ? step(judge_distance, 1'b0) : judge_distance;
    else if (fall)         again_distance <= step(again_distance, 1'b1);
    else if (write_second) again_distance <= step(again_distance, 1'b0);
  end

endmodule

// Record pick of the framer
// Synthesis maps this alone, so that the pick is as shallow as its own
// inputs allow and shares no terms with the state decode around it.
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module link_tx_pick
  import bcw_pkg::*;
(
  /* verilator lint_on DECLFILENAME */
  input  logic       rst,
  input  logic       training,
  input  logic       retrain_pending,
  input  logic       retrain,
  input  logic       status_valid,
  input  logic       status_done,
  input  logic       repeat_due,
  input  logic       refusal_pending,
  input  logic       write_second,
  input  logic       fresh_waiting,
  input  logic       replaying,
  input  logic       distance_high,
  input  logic       replay_judge,
  input  logic       judge_oldest,
  input  logic       again_turn,
  input  logic       record_valid,
  input  logic       record_result,
  input  logic       recording,
  input  logic       record_end,
  output logic [5:0] next_kind,
  output logic       next_status,
  output logic       next_result,
  output logic       start_status,
  output logic       start_repeat,
  output logic       start_refusal,
  output logic       start_again,
  output logic       start_fresh,
  output logic       start_queued,
  output logic       take_result,
  output logic       recording_next
);

  logic slot_busy;
  logic new_record;

  // A new result overwrites the slot of the number 256 below it, so it may
  // not be taken while a replay still has to send that slot. A request for
  // the oldest held result judged in the cycle in which a new result would
  // be taken keeps its slot too, so the new result waits as it does for a
  // replay in progress.
  assign slot_busy     = (replaying && distance_high) || (replay_judge && judge_oldest);
  assign new_record    = !write_second && (fresh_waiting || (record_valid && (!slot_busy || !record_result)));

  // Name the record that a start in this cycle would send, one flag per
  // code of the framer's send_t. The name is read only during a record, so
  // the framer takes it in every IDLE cycle.
  always_comb begin
    logic status_first;
    logic record_first;
    logic again_first;
    status_first = status_valid && !status_done;
    record_first = !status_first && !repeat_due && !refusal_pending;
    again_first  = record_first && replaying && (again_turn || !new_record);
    next_kind    = {again_first, record_first && !again_first && fresh_waiting,
                    record_first && !again_first && !fresh_waiting, !status_first && !repeat_due && refusal_pending,
                    !status_first && repeat_due, status_first};
    next_status  = !record_first;
    next_result  = again_first || (record_first && fresh_waiting);
  end

  always_comb begin
    logic idle_free;
    logic record_free;
    logic new_free;
    logic record_start;
    idle_free     = !rst && !recording && !training && !retrain_pending && !retrain;
    start_status  = idle_free && status_valid && !status_done;
    start_repeat  = idle_free && !start_status && repeat_due;
    start_refusal = idle_free && !start_status && !repeat_due && refusal_pending;
    record_free   = idle_free && !start_status && !repeat_due && !refusal_pending;
    new_free      = record_free && new_record;
    start_again   = record_free && replaying && (again_turn || !new_free);
    start_fresh   = new_free && !start_again && fresh_waiting;
    start_queued  = new_free && !start_again && !fresh_waiting;
    take_result   = start_queued && record_result;
    record_start  = start_status || start_repeat || start_refusal || start_again || start_fresh
                    || (start_queued && !record_result);
    recording_next = record_start || (recording && !record_end && !rst);
  end

endmodule

// CRC step of the framer
// Synthesis maps this alone, so that area recovery around it cannot stretch
// the XOR trees to the depth of the framer's deepest cone.
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module link_tx_crc
  import bcw_pkg::*;
(
  /* verilator lint_on DECLFILENAME */
  input  logic        check_bytes,
  input  logic        byte_one,
  input  logic        credit,
  input  logic        fresh,
  input  logic        again,
  input  logic [31:0] credit_crc,
  input  logic [31:0] crc,
  input  logic [7:0]  data,
  output logic [31:0] crc_next
);

  localparam logic [31:0] CRC_RESULT = crc_byte('1, REC_RESULT);
  localparam logic [31:0] CRC_STATUS = crc_byte('1, REC_STATUS);

  logic [31:0] type_crc;

  // Start from the type byte's CRC at byte 1, then take the payload, then
  // shift the CRC out low byte first.
  assign type_crc = credit ? credit_crc : fresh || again ? CRC_RESULT : CRC_STATUS;
  assign crc_next = check_bytes ? {8'hFF, crc[31:8]} : byte_one ? type_crc : crc_byte(crc, data);

endmodule
