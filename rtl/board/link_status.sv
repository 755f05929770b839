// Link status record requests

module link_status
  import bcw_pkg::*;
(
  input  logic        control_clk,
  input  logic        control_rst,

  // receiver events
  input  logic        event_valid,
  input  logic [7:0]  event_cause,
  input  logic [15:0] event_last_good_job,
  input  logic [15:0] event_host_last_job,
  input  logic [15:0] snapshot_last_good_job,
  input  logic [15:0] snapshot_host_last_job,
  input  logic        credit_violation,
  input  logic        rx_aligned,
  input  logic        rx_framed,
  input  logic        rx_released,

  // register bus
  input  logic        retrain_request,
  output logic        retrain_pending,
  output logic        tx_timed_out,

  // transmit domain, with the close of a transmit reset and its hold, which
  // follows two control cycles later
  input  logic        tx_hold,
  input  logic        tx_close,
  input  logic        tx_clk,
  input  logic        tx_rst,
  output logic        tx_status_valid,
  input  logic        tx_status_done,
  output logic [7:0]  tx_status_cause,
  output logic [15:0] tx_status_last_good_job,
  output logic [15:0] tx_status_host_last_job,
  output logic        tx_retrain,
  output logic        tx_repeat_retrain
);

  // The framer repeats the retrain request from a loss until link up. The
  // repeat is held while the lanes are aligned without framing, because the
  // host has then trained, and a repeat that reached it before link up would
  // make it train again and miss the second marker.
  logic retrain_wanted;
  logic repeat_wanted;
  logic retrain_set;

  assign retrain_set = (event_valid && (event_cause == CAUSE_CLOCK_LOST || event_cause == CAUSE_FRAMING_LOST ||
                                        event_cause == CAUSE_CRC_ERROR || event_cause == CAUSE_PICTURE))
                    || credit_violation || rx_released || retrain_request;

  always_ff @(posedge control_clk) begin
    if (control_rst || retrain_set)
      retrain_wanted <= 1'b1;
    else if (event_valid && event_cause == CAUSE_LINK_UP)
      retrain_wanted <= 1'b0;
  end

  always_ff @(posedge control_clk) begin
    if (control_rst) repeat_wanted <= 1'b1;
    else             repeat_wanted <= retrain_wanted && !(rx_aligned && !rx_framed);
  end

  sync_bit repeat_sync (
    .clk (tx_clk),
    .rst (tx_rst),
    .in  (repeat_wanted),
    .out (tx_repeat_retrain)
  );

  // Queue of causes, the newest dropped when full. A record carries the
  // latest job numbers when it is issued: those of the last receiver event,
  // or the receiver's own numbers from the moment a credit violation or a
  // retrain request arrived, whichever came last.
  logic [3:0][3:0] queue;
  logic [2:0]      queue_count;
  logic            push;
  logic [3:0]      push_entry;
  logic            pop;
  logic [15:0]     last_good_job;
  logic [15:0]     host_last_job;

  always_ff @(posedge control_clk) begin
    if (control_rst) begin
      last_good_job <= '0;
      host_last_job <= '0;
    end else if (event_valid) begin
      last_good_job <= event_last_good_job;
      host_last_job <= event_host_last_job;
    end else if (credit_violation || retrain_request || rx_released) begin
      last_good_job <= snapshot_last_good_job;
      host_last_job <= snapshot_host_last_job;
    end
  end

  // Keep a credit violation until it is queued. It is reported as a framing
  // loss, because the host must retrain before it sends again.
  logic violation_pending;

  always_ff @(posedge control_clk) begin
    if (control_rst)
      violation_pending <= 1'b0;
    else if (credit_violation)
      violation_pending <= 1'b1;
    else if (!event_valid && queue_count != 3'd4)
      violation_pending <= 1'b0;
  end

  // keep a register bus request until it is queued
  logic retrain_asked;

  always_ff @(posedge control_clk) begin
    if (control_rst)
      retrain_asked <= 1'b0;
    else if (retrain_request)
      retrain_asked <= 1'b1;
    else if (!event_valid && !violation_pending && queue_count != 3'd4)
      retrain_asked <= 1'b0;
  end

  always_comb begin
    push       = 1'b1;
    push_entry = {1'b0, event_cause[2:0]};
    if (event_valid)
      push_entry = {1'b0, event_cause[2:0]};
    else if (violation_pending)
      push_entry = {1'b0, CAUSE_FRAMING_LOST[2:0]};
    else if (retrain_asked)
      push_entry = {1'b1, CAUSE_RETRAIN[2:0]};
    else if (rx_released)
      push_entry = {1'b0, CAUSE_RETRAIN[2:0]};
    else
      push = 1'b0;
  end

  always_ff @(posedge control_clk) begin
    if (control_rst) begin
      queue       <= '0;
      queue_count <= '0;
    end else begin
      if (pop) begin
        queue <= {4'd0, queue[3:1]};
      end
      if (push && (queue_count != 3'd4 || pop))
        queue[pop ? queue_count - 3'd1 : queue_count] <= push_entry;
      queue_count <= queue_count + 3'(push && (queue_count != 3'd4 || pop)) - 3'(pop);
    end
  end

  // One record is in flight at a time. It is issued again after a
  // transmit reset, because the reset may have cut it off.
  logic       flight_valid;
  logic       flight_issued;
  logic [3:0] flight_entry;
  logic       issue;
  logic       ready;
  logic       sent;

  assign pop   = queue_count != 0 && !flight_valid;
  assign issue = flight_valid && !flight_issued && ready && !tx_hold;

  always_ff @(posedge control_clk) begin
    if (control_rst) begin
      flight_valid  <= 1'b0;
      flight_issued <= 1'b0;
      flight_entry  <= '0;
    end else if (pop) begin
      flight_valid  <= 1'b1;
      flight_issued <= 1'b0;
      flight_entry  <= queue[0];
    end else if (tx_hold) begin
      flight_issued <= 1'b0;
    end else if (sent) begin
      flight_valid  <= 1'b0;
    end else if (issue) begin
      flight_issued <= 1'b1;
    end
  end

  assign retrain_pending = retrain_asked || (flight_valid && flight_entry[3]) ||
                           queue[0][3] || queue[1][3] || queue[2][3] || queue[3][3];

  // cross to the transmit domain
  logic        tx_request;
  logic [35:0] tx_request_data;

  // the framer reports completion through the sent pulse instead
  /* verilator lint_off UNUSEDSIGNAL */
  logic        taken;
  logic        response;
  /* verilator lint_on UNUSEDSIGNAL */

  toggle_handshake #(
    .REQUEST_WIDTH  (36),
    .RESPONSE_WIDTH (1)
  ) request_crossing (
    .source_clk                (control_clk),
    .source_rst                (control_rst || tx_hold),
    .source_request            (issue),
    .source_request_data       ({flight_entry, host_last_job, last_good_job}),
    .source_ready              (ready),
    .source_done               (taken),
    .source_response_data      (response),
    .source_timed_out          (tx_timed_out),
    .destination_clk           (tx_clk),
    .destination_rst           (tx_rst),
    .destination_request       (tx_request),
    .destination_request_data  (tx_request_data),
    .destination_response_data (1'b0)
  );

  // hold the record until the framer has sent it, taking every field
  // under the request
  logic tx_sent;
  logic tx_status_retrain;

  always_ff @(posedge tx_clk) begin
    tx_retrain <= 1'b0;
    tx_sent    <= 1'b0;
    if (tx_rst) begin
      tx_status_valid         <= 1'b0;
      tx_status_retrain       <= 1'b0;
      tx_status_cause         <= '0;
      tx_status_last_good_job <= '0;
      tx_status_host_last_job <= '0;
    end else if (tx_request) begin
      tx_status_valid         <= 1'b1;
      tx_status_retrain       <= tx_request_data[35];
      tx_status_cause         <= {5'd0, tx_request_data[34:32]};
      tx_status_host_last_job <= tx_request_data[31:16];
      tx_status_last_good_job <= tx_request_data[15:0];
    end else if (tx_status_done) begin
      tx_status_valid <= 1'b0;
      tx_sent         <= 1'b1;
      tx_retrain      <= tx_status_retrain;
    end
  end

  sync_pulse sent_crossing (
    .source_clk        (tx_clk),
    .source_rst        (tx_rst),
    .source_pulse      (tx_sent),
    .destination_clk   (control_clk),
    .destination_rst   (control_rst || tx_close),
    .destination_pulse (sent)
  );

endmodule
