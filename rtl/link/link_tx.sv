// Result link record framer

module link_tx
  import bcw_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         board_rst,

  // queued records from the core
  input  logic         record_valid,
  output logic         record_ready,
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
  output logic         replay_refused
);

  localparam int TRAINING_BYTES  = 2048;
  localparam int REPEAT_INTERVAL = 8192;

  localparam int REPLAY_RESULTS  = 256;

  // one byte of the reflected CRC-32
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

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

  typedef enum logic [1:0] {TRAIN, IDLE, RECORD} state_t;
  typedef enum logic [2:0] {SEND_STATUS, SEND_REPEAT, SEND_REFUSAL, SEND_CREDIT, SEND_FRESH, SEND_AGAIN} send_t;

  state_t       state;
  send_t        sending;
  logic [10:0]  train_count;
  logic [4:0]   record_byte;
  logic [7:0]   type_byte;
  logic [31:0]  crc;
  logic [15:0]  sending_number;
  logic         record_flagged;
  logic         retrain_pending;
  logic [12:0]  repeat_count;
  logic         repeat_due;
  logic         record_end;

  // Sequence numbers and the replay buffer state live under the board reset
  // alone, so that a transmit reset neither loses nor repeats a result. New
  // results are sent in order from fresh_number, and a replay resends from
  // again_number up to again_end.
  logic [15:0]  next_number;
  logic [15:0]  fresh_number;
  logic [15:0]  again_number;
  logic [15:0]  again_end;
  logic [8:0]   held;
  logic         write_second;
  logic         refusal_pending;
  logic         refusal_again;
  logic [15:0]  refusal_first;
  logic [15:0]  refusal_oldest;
  logic         again_turn;

  logic         start_status;
  logic         start_repeat;
  logic         start_refusal;
  logic         start_again;
  logic         start_fresh;
  logic         start_queued;
  logic         replaying;
  logic         buffer_room;

  // A new result overwrites the slot of the number 256 below it, so it may
  // not be taken while a replay still has to send that slot.
  logic [15:0] again_distance;

  assign replaying      = again_number != again_end;
  assign again_distance = next_number - again_number;
  assign buffer_room    = !replaying || again_distance < 16'(REPLAY_RESULTS);

  // Pick the next record in IDLE: status first, then the replay and the new
  // records in turn, so that the record queue drains during a replay.
  always_comb begin
    logic idle_free;
    logic new_free;
    idle_free     = !rst && state == IDLE && !retrain_pending && !retrain;
    start_status  = idle_free && status_valid && !status_done;
    start_repeat  = idle_free && !start_status && repeat_due;
    start_refusal = idle_free && !start_status && !repeat_due && refusal_pending;
    new_free      = idle_free && !start_status && !repeat_due && !refusal_pending && !write_second
                    && (fresh_number != next_number || (record_valid && (buffer_room || record_type != REC_RESULT)));
    start_again   = idle_free && !start_status && !repeat_due && !refusal_pending && replaying
                    && (again_turn || !new_free);
    start_fresh   = new_free && !start_again && fresh_number != next_number;
    start_queued  = new_free && !start_again && fresh_number == next_number;
  end

  // A result leaves the queue as its second half is written, which finishes
  // even under a transmit reset, so no slot is ever left half written. A
  // credit leaves once it has been sent, so a cut one is sent again, which
  // its running totals allow.
  assign record_end   = state == RECORD && record_byte == 5'd23;
  assign record_ready = write_second || (!rst && record_end && sending == SEND_CREDIT);

  // Take a replay request under its own strobe and judge it a cycle later.
  logic        replay_judge;
  logic [15:0] replay_target;
  logic [15:0] replay_distance;

  always_ff @(posedge clk) begin
    if (replay_valid) replay_target <= replay_first;
    replay_judge <= replay_valid && !rst;
  end

  assign replay_distance = next_number - replay_target;

  // replay buffer, a result in two halves at the low bits of its number
  logic        write_enable;
  logic [8:0]  write_address;
  logic [71:0] write_data;
  logic [8:0]  read_address;
  logic [71:0] read_data;

  assign write_enable  = (start_queued && record_type == REC_RESULT) || write_second;
  assign write_address = {next_number[7:0], write_second};
  assign write_data    = write_second ? {next_number, record_payload[127:72]} : record_payload[71:0];

  // The second half is read from byte 9 on, so it shows from byte 11.
  assign read_address  = state == RECORD ? {sending_number[7:0], record_byte >= 5'd9}
                                         : {start_again ? again_number[7:0] : fresh_number[7:0], 1'b0};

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
      held         <= '0;
      write_second <= 1'b0;
    end else begin
      write_second <= start_queued && record_type == REC_RESULT;
      if (write_second) begin
        next_number <= next_number + 16'd1;
        if (held != 9'(REPLAY_RESULTS)) held <= held + 9'd1;
      end
    end
  end

  // follow what has been sent and answer replay requests
  always_ff @(posedge clk) begin
    replay_refused <= 1'b0;
    if (board_rst) begin
      fresh_number    <= '0;
      again_number    <= '0;
      again_end       <= '0;
      again_turn      <= 1'b0;
      refusal_pending <= 1'b0;
      refusal_again   <= 1'b0;
      refusal_first   <= '0;
      refusal_oldest  <= '0;
    end else if (!rst) begin
      if (record_end && sending == SEND_FRESH) begin
        fresh_number <= sending_number + 16'd1;
        again_turn   <= 1'b1;
      end
      if (record_end && sending == SEND_AGAIN) begin
        if (again_number == sending_number) again_number <= sending_number + 16'd1;
        again_turn <= 1'b0;
      end
      if (record_end && sending == SEND_REFUSAL) begin
        refusal_again <= 1'b0;
        if (!refusal_again) refusal_pending <= 1'b0;
      end

      // A later request replaces a replay in progress. It resends up to the
      // results sent so far, and the rest go out as new ones.
      if (replay_judge) begin
        if (replay_distance <= 16'(held)) begin
          // At most the newest result waits for its first send, so a
          // request names a result already sent unless it names that one
          // or the next new number.
          again_number <= replay_target;
          again_end    <= replay_target == fresh_number || replay_target == next_number ? replay_target
                                                                                          : fresh_number;
        end else begin
          replay_refused  <= 1'b1;
          refusal_pending <= 1'b1;
          refusal_again   <= sending == SEND_REFUSAL && state == RECORD && !record_end;
          refusal_first   <= replay_target;
          refusal_oldest  <= next_number - 16'(held);
        end
      end
    end
  end

  // time the repeated retrain request from the last status record
  always_ff @(posedge clk) begin
    if (rst || !repeat_retrain || start_status || start_repeat) begin
      repeat_count <= '0;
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
  logic [71:0] payload_low;
  logic [71:0] payload_high;

  always_comb begin
    case (sending)
      SEND_FRESH, SEND_AGAIN: begin
        payload_low  = read_data;
        payload_high = read_data;
      end
      SEND_CREDIT: begin
        payload_low  = record_payload[71:0];
        payload_high = {56'd0, next_number};
      end
      default: begin
        payload_low  = {refusal_oldest, refusal_first, status_host_last_job, status_last_good_job,
                        sending == SEND_STATUS ? status_cause : sending == SEND_REPEAT ? CAUSE_RETRAIN
                                                                                    : CAUSE_REPLAY_LATE};
        if (sending != SEND_REFUSAL) payload_low[71:40] = '0;
        payload_high = '0;
      end
    endcase
  end

  logic [7:0] body;

  assign body = record_byte == 5'd1 ? type_byte : payload_shift[7:0];

  // frame the records
  always_ff @(posedge clk) begin
    status_done   <= 1'b0;
    result_sent   <= 1'b0;
    flagged_sent  <= 1'b0;
    result_resent <= 1'b0;

    if (rst) begin
      state           <= TRAIN;
      sending         <= SEND_STATUS;
      train_count     <= '0;
      record_byte     <= '0;
      type_byte       <= '0;
      payload_shift   <= '0;
      crc             <= '1;
      sending_number  <= '0;
      record_flagged  <= 1'b0;
      retrain_pending <= 1'b0;
      link_byte       <= '0;
      link_up         <= 1'b0;
    end else begin
      if (retrain)
        retrain_pending <= 1'b1;

      case (state)
        TRAIN: begin
          link_byte   <= {2{training_nibble(train_count[3:0])}};
          train_count <= train_count + 11'd1;
          if (train_count == 11'(TRAINING_BYTES - 1)) begin
            state   <= IDLE;
            link_up <= 1'b1;
          end
        end

        IDLE: begin
          link_byte      <= 8'h00;
          crc            <= '1;
          record_byte    <= 5'd1;
          sending_number <= start_again ? again_number : fresh_number;

          if (retrain_pending || retrain) begin
            state           <= TRAIN;
            train_count     <= '0;
            retrain_pending <= 1'b0;
            link_up         <= 1'b0;
          end else if (start_queued && record_type == REC_RESULT) begin
            state <= IDLE;
          end else if (start_status || start_repeat || start_refusal || start_again || start_fresh
                       || start_queued) begin
            state     <= RECORD;
            link_byte <= 8'hA5;
            type_byte <= start_again || start_fresh ? REC_RESULT : start_queued ? record_type : REC_STATUS;
            if (start_status)       sending <= SEND_STATUS;
            else if (start_repeat)  sending <= SEND_REPEAT;
            else if (start_refusal) sending <= SEND_REFUSAL;
            else if (start_again)   sending <= SEND_AGAIN;
            else if (start_fresh)   sending <= SEND_FRESH;
            else                    sending <= SEND_CREDIT;
          end
        end

        default: begin
          record_byte <= record_byte + 5'd1;
          if (record_byte == 5'd1) record_flagged <= read_data[23:16] != 8'd0;

          if (record_byte == 5'd1)       payload_shift <= payload_low;
          else if (record_byte == 5'd10) payload_shift <= payload_high;
          else                           payload_shift <= payload_shift >> 8;

          // type and payload, then the CRC, low byte first
          if (record_byte <= 5'd19) begin
            link_byte <= body;
            crc       <= crc_byte(crc, body);
          end else begin
            link_byte <= ~crc[7:0];
            crc       <= {8'hFF, crc[31:8]};
          end

          // A record counts as sent once its last byte has left here.
          if (record_end) begin
            state <= IDLE;
            if (sending == SEND_STATUS) status_done <= 1'b1;
            if (sending == SEND_FRESH) begin
              result_sent  <= 1'b1;
              flagged_sent <= record_flagged;
            end
            if (sending == SEND_AGAIN)
              result_resent <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
