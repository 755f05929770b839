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
  input  logic [143:0] record_payload,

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

  typedef enum logic [1:0] {TRAIN, IDLE, FETCH, RECORD} state_t;

  state_t       state;
  logic [10:0]  train_count;
  logic [4:0]   record_byte;
  logic [151:0] record_shift;
  logic [31:0]  crc;
  logic         sending_status;
  logic         sending_result;
  logic         sending_refusal;
  logic [15:0]  sending_number;
  logic         record_flagged;
  logic         retrain_pending;
  logic [12:0]  repeat_count;
  logic         repeat_due;
  logic         fetch_second;
  logic [71:0]  fetch_low;
  logic         record_end;

  // Sequence numbers and the replay buffer state live under the board reset
  // alone, so that a transmit reset neither loses nor repeats a result.
  logic [15:0]  next_number;
  logic [15:0]  send_number;
  logic [15:0]  fresh_number;
  logic [8:0]   held;
  logic         writing;
  logic         write_second;
  logic [7:0]   write_slot;
  logic [143:0] write_record;
  logic         refusal_pending;
  logic         refusal_again;
  logic [15:0]  refusal_first;
  logic [15:0]  refusal_oldest;

  logic         start_status;
  logic         start_repeat;
  logic         start_refusal;
  logic         start_fetch;
  logic         take_queued;
  logic [15:0]  replay_distance;
  logic         replay_held;
  logic         first_send;

  // pick the next record in IDLE, status ahead of the replay buffer and the
  // replay buffer ahead of the queue
  always_comb begin
    logic idle_free;
    idle_free     = !rst && state == IDLE && !retrain_pending && !retrain;
    start_status  = idle_free && status_valid && !status_done;
    start_repeat  = idle_free && !start_status && repeat_due;
    start_refusal = idle_free && !start_status && !repeat_due && refusal_pending;
    start_fetch   = idle_free && !start_status && !repeat_due && !refusal_pending && !writing
                    && send_number != next_number;
    take_queued   = idle_free && !start_status && !repeat_due && !refusal_pending && !writing
                    && send_number == next_number && record_valid;
  end

  // The queue entry leaves in the cycle the framer takes it, so a reset can
  // never part the two.
  assign record_ready = take_queued;

  // judge a replay request against the results held
  assign replay_distance = next_number - replay_first;
  assign replay_held     = replay_distance <= 16'(held);

  // A result is sent for the first time unless its number lies below the
  // first one never sent, in serial number order. A request may skip
  // numbers, which are then never counted as sent.
  logic signed [15:0] fresh_distance;

  assign fresh_distance = sending_number - fresh_number;
  assign first_send     = fresh_distance >= 0;

  // buffer and numbers
  logic [8:0]  read_address;
  logic [71:0] read_data;

  assign read_address = {state == FETCH ? sending_number[7:0] : send_number[7:0], state == FETCH};

  link_tx_replay buffer (
    .clk           (clk),
    .write_enable  (writing),
    .write_address ({write_slot, write_second}),
    .write_data    (write_second ? write_record[143:72] : write_record[71:0]),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Number a result as it leaves the queue and write it in two halves. The
  // write finishes even under a transmit reset, because the queue has
  // already given the record up.
  always_ff @(posedge clk) begin
    if (board_rst) begin
      next_number  <= '0;
      held         <= '0;
      writing      <= 1'b0;
      write_second <= 1'b0;
      write_slot   <= '0;
      write_record <= '0;
    end else begin
      if (take_queued && record_type == REC_RESULT) begin
        next_number  <= next_number + 16'd1;
        held         <= held == 9'(REPLAY_RESULTS) ? held : held + 9'd1;
        writing      <= 1'b1;
        write_second <= 1'b0;
        write_slot   <= next_number[7:0];
        write_record <= {next_number, record_payload[127:0]};
      end else if (writing) begin
        write_second <= 1'b1;
        if (write_second) writing <= 1'b0;
      end
    end
  end

  // follow what has been sent, and move back on a replay request
  always_ff @(posedge clk) begin
    replay_refused <= 1'b0;
    if (board_rst) begin
      send_number     <= '0;
      fresh_number    <= '0;
      refusal_pending <= 1'b0;
      refusal_again   <= 1'b0;
      refusal_first   <= '0;
      refusal_oldest  <= '0;
    end else if (!rst) begin
      if (record_end && sending_result) begin
        if (send_number == sending_number) send_number <= sending_number + 16'd1;
        if (first_send) fresh_number <= sending_number + 16'd1;
      end
      if (record_end && sending_refusal) begin
        refusal_again <= 1'b0;
        if (!refusal_again) refusal_pending <= 1'b0;
      end

      // A later request replaces a replay in progress.
      if (replay_valid) begin
        if (replay_held) begin
          send_number <= replay_first;
        end else begin
          replay_refused  <= 1'b1;
          refusal_pending <= 1'b1;
          refusal_again   <= sending_refusal && state == RECORD && !record_end;
          refusal_first   <= replay_first;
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

  assign record_end = state == RECORD && record_byte == 5'd23;

  // frame the records
  always_ff @(posedge clk) begin
    status_done   <= 1'b0;
    result_sent   <= 1'b0;
    flagged_sent  <= 1'b0;
    result_resent <= 1'b0;

    if (rst) begin
      state           <= TRAIN;
      train_count     <= '0;
      record_byte     <= '0;
      record_shift    <= '0;
      crc             <= '1;
      sending_status  <= 1'b0;
      sending_result  <= 1'b0;
      sending_refusal <= 1'b0;
      sending_number  <= '0;
      record_flagged  <= 1'b0;
      retrain_pending <= 1'b0;
      fetch_second    <= 1'b0;
      fetch_low       <= '0;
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
          link_byte       <= 8'h00;
          crc             <= '1;
          record_byte     <= 5'd1;
          sending_status  <= start_status;
          sending_result  <= 1'b0;
          sending_refusal <= start_refusal;
          record_flagged  <= 1'b0;

          if (retrain_pending || retrain) begin
            state           <= TRAIN;
            train_count     <= '0;
            retrain_pending <= 1'b0;
            link_up         <= 1'b0;
          end else if (start_status) begin
            state        <= RECORD;
            record_shift <= {104'd0, status_host_last_job, status_last_good_job, status_cause, REC_STATUS};
            link_byte    <= 8'hA5;
          end else if (start_repeat) begin
            state        <= RECORD;
            record_shift <= {104'd0, status_host_last_job, status_last_good_job, CAUSE_RETRAIN, REC_STATUS};
            link_byte    <= 8'hA5;
          end else if (start_refusal) begin
            state        <= RECORD;
            record_shift <= {72'd0, refusal_oldest, refusal_first, status_host_last_job, status_last_good_job,
                             CAUSE_REPLAY_LATE, REC_STATUS};
            link_byte    <= 8'hA5;
          end else if (start_fetch) begin
            state          <= FETCH;
            fetch_second   <= 1'b0;
            sending_number <= send_number;
          end else if (take_queued && record_type != REC_RESULT) begin
            // a credit record carries the number of the next new result
            state        <= RECORD;
            record_shift <= record_type == REC_CREDIT
                            ? {record_payload[143:88], next_number, record_payload[71:0], record_type}
                            : {record_payload, record_type};
            link_byte    <= 8'hA5;
          end
        end

        // read a result's two halves from the replay buffer
        FETCH: begin
          fetch_second <= 1'b1;
          fetch_low    <= read_data;
          if (fetch_second) begin
            state          <= RECORD;
            record_shift   <= {read_data, fetch_low, REC_RESULT};
            sending_result <= 1'b1;
            record_flagged <= fetch_low[23:16] != 8'd0;
            link_byte      <= 8'hA5;
          end
        end

        default: begin
          record_byte <= record_byte + 5'd1;

          // type and payload, then the CRC, low byte first
          if (record_byte <= 5'd19) begin
            link_byte    <= record_shift[7:0];
            record_shift <= record_shift >> 8;
            crc          <= crc_byte(crc, record_shift[7:0]);
          end else begin
            link_byte <= ~crc[7:0];
            crc       <= {8'hFF, crc[31:8]};
          end

          // A record counts as sent once its last byte has left here.
          if (record_end) begin
            state <= IDLE;
            if (sending_status) status_done <= 1'b1;
            if (sending_result && first_send) begin
              result_sent  <= 1'b1;
              flagged_sent <= record_flagged;
            end
            if (sending_result && !first_send)
              result_resent <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
