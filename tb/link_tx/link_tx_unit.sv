// Link transmitter timing harness

module link_tx_unit
  import bcw_pkg::*;
(
  input  logic tx_word_clk,
  input  logic core_clk,
  input  logic reset_pin,
  input  logic record_pin,
  input  logic setting_pin,
  output logic word_pin
);

  logic         word_rst;
  logic         word_board_rst;
  logic         core_rst;
  logic [135:0] records;
  logic [55:0]  settings;
  logic         queue_valid;
  logic         queue_ready;
  logic         queue_result;
  logic [7:0]   queue_type;
  logic [127:0] queue_payload;
  logic         status_done;
  logic [7:0]   link_byte;
  logic         link_up;
  logic         result_sent;
  logic         flagged_sent;
  logic         result_resent;
  logic         replay_refused;
  logic         status_sent;
  logic [15:0]  word_sample;

  /* verilator lint_off UNUSEDSIGNAL */
  logic         write_ready;
  logic [4:0]   write_level;
  /* verilator lint_on UNUSEDSIGNAL */

  reset_sync word_reset (.clk(tx_word_clk), .async_reset(reset_pin), .reset(word_rst));
  reset_sync word_board_reset (.clk(tx_word_clk), .async_reset(reset_pin), .reset(word_board_rst));
  reset_sync core_reset (.clk(core_clk), .async_reset(reset_pin), .reset(core_rst));

  // feed the records and the settings from one pin each
  always_ff @(posedge core_clk) records <= {records[134:0], record_pin};
  always_ff @(posedge tx_word_clk) settings <= {settings[54:0], setting_pin};

  // record queue, as the board builds it
  async_fifo #(.WIDTH(137), .DEPTH_LOG2(4), .GROUP_BITS(35)) record_queue (
    .write_clk(core_clk), .write_rst(core_rst),
    .write_valid(records[135]), .write_ready(write_ready),
    .write_data({records[135:128] == REC_RESULT, records}), .write_level(write_level),
    .read_clk(tx_word_clk), .read_rst(word_board_rst),
    .read_valid(queue_valid), .read_ready(queue_ready),
    .read_data({queue_result, queue_type, queue_payload})
  );

  link_tx transmitter (
    .clk(tx_word_clk), .rst(word_rst), .board_rst(word_board_rst),
    .record_valid(queue_valid), .record_ready(queue_ready), .record_result(queue_result),
    .record_type(queue_type), .record_payload(queue_payload),
    .status_valid(settings[0]), .status_done(status_done),
    .status_cause(settings[8:1]), .status_last_good_job(settings[24:9]),
    .status_host_last_job(settings[40:25]),
    .retrain(settings[41]), .repeat_retrain(settings[42]),
    .replay_valid(settings[43]), .replay_first({settings[55:44], settings[3:0]}),
    .link_byte(link_byte), .link_up(link_up), .result_sent(result_sent),
    .flagged_sent(flagged_sent), .result_resent(result_resent),
    .replay_refused(replay_refused), .status_sent(status_sent)
  );

  // fold the outputs into one register and pin
  always_ff @(posedge tx_word_clk) begin
    word_sample <= {status_done, link_up, result_sent, flagged_sent, result_resent, replay_refused,
                    link_byte, status_sent, 1'b0} ^ {word_sample[14:0], 1'b0};
    word_pin    <= ^word_sample;
  end

endmodule
