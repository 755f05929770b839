// Result link record framer

module link_tx
  import bcw_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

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

  output logic [7:0]   link_byte,
  output logic         link_up,
  output logic         result_sent,
  output logic         flagged_sent
);

  localparam int TRAINING_BYTES  = 2048;
  localparam int REPEAT_INTERVAL = 8192;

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

  state_t       state;
  logic [10:0]  train_count;
  logic [4:0]   record_byte;
  logic [151:0] record_shift;
  logic [31:0]  crc;
  logic         sending_status;
  logic         sending_queued;
  logic         retrain_pending;
  logic         record_result;
  logic         record_flagged;
  logic [12:0]  repeat_count;
  logic         repeat_due;

  // time the repeated retrain request from the last status record
  always_ff @(posedge clk) begin
    if (rst || !repeat_retrain || (state == IDLE && !retrain_pending && !retrain &&
                                   ((status_valid && !status_done) || repeat_due))) begin
      repeat_count <= '0;
      repeat_due   <= 1'b0;
    end else begin
      repeat_count <= repeat_count + 13'd1;
      if (repeat_count == 13'(REPEAT_INTERVAL - 1))
        repeat_due <= 1'b1;
    end
  end

  // A queued record leaves the queue only after its last byte, so a
  // transmit reset in mid-record sends the whole record again.
  always_ff @(posedge clk) begin
    record_ready <= 1'b0;
    status_done  <= 1'b0;
    result_sent  <= 1'b0;
    flagged_sent <= 1'b0;

    if (rst) begin
      state           <= TRAIN;
      train_count     <= '0;
      record_byte     <= '0;
      record_shift    <= '0;
      crc             <= '1;
      sending_status  <= 1'b0;
      sending_queued  <= 1'b0;
      retrain_pending <= 1'b0;
      record_result   <= 1'b0;
      record_flagged  <= 1'b0;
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
          link_byte <= 8'h00;
          crc       <= '1;

          // start a record, link status ahead of the queue
          if (retrain_pending || retrain) begin
            state           <= TRAIN;
            train_count     <= '0;
            retrain_pending <= 1'b0;
            link_up         <= 1'b0;
          end else if (status_valid && !status_done) begin
            state          <= RECORD;
            record_byte    <= 5'd1;
            sending_status <= 1'b1;
            sending_queued <= 1'b0;
            record_result  <= 1'b0;
            record_flagged <= 1'b0;
            record_shift   <= {104'd0, status_host_last_job, status_last_good_job, status_cause, REC_STATUS};
            link_byte      <= 8'hA5;
          end else if (repeat_due) begin
            state          <= RECORD;
            record_byte    <= 5'd1;
            sending_status <= 1'b0;
            sending_queued <= 1'b0;
            record_result  <= 1'b0;
            record_flagged <= 1'b0;
            record_shift   <= {104'd0, status_host_last_job, status_last_good_job, CAUSE_RETRAIN, REC_STATUS};
            link_byte      <= 8'hA5;
          end else if (record_valid && !record_ready) begin
            state          <= RECORD;
            record_byte    <= 5'd1;
            sending_status <= 1'b0;
            sending_queued <= 1'b1;
            record_result  <= record_type == REC_RESULT;
            record_flagged <= record_type == REC_RESULT && record_payload[23:16] != 8'd0;
            record_shift   <= {record_payload, record_type};
            link_byte      <= 8'hA5;
          end
        end

        RECORD: begin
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

          if (record_byte == 5'd23) begin
            state <= IDLE;
            if (sending_status) begin
              status_done <= 1'b1;
            end else if (sending_queued) begin
              record_ready <= 1'b1;
              result_sent  <= record_result;
              flagged_sent <= record_flagged;
            end
          end
        end

        default: state <= TRAIN;
      endcase
    end
  end

endmodule
