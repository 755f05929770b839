// Board control, resets and crossings

module board_control
  import bcw_pkg::*;
#(
  parameter int COMMIT_TIMEOUT = 1024,
  parameter int RECORD_QUEUE_DEPTH_LOG2 = 4
) (
  input  logic         control_clk,
  input  logic         core_clk,
  input  logic         rx_word_clk,
  input  logic         tx_word_clk,
  input  logic         board_reset,
  input  logic         pll_locked,

  // register bus pins
  input  logic         spi_sclk,
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  output logic         spi_miso,
  output logic         spi_miso_enable,
  output logic         irq,

  // receiver
  output logic         rx_word_rst,
  output logic         rx_word_board_rst,
  output logic         rx_word_hold,
  output logic         rx_queue_rst,
  output logic         rx_control_rst,
  output logic         rx_control_board_rst,
  input  logic [2:0]   rx_status,
  output logic         rx_halt_request,
  input  logic         rx_event_valid,
  output logic         rx_event_ready,
  input  logic [7:0]   rx_event_cause,
  input  logic [15:0]  rx_event_last_job,
  input  logic [15:0]  rx_event_host_job,
  input  logic         rx_replay_valid,
  input  logic [15:0]  rx_replay_first,
  input  logic [15:0]  rx_last_job,
  input  logic [15:0]  rx_host_job,
  output logic         rx_delay_load,
  output logic [3:0]   rx_delay_lane,
  output logic [6:0]   rx_delay_value,
  input  logic         rx_delay_busy,
  input  logic         rx_delay_timed_out,
  input  logic [11:0][6:0] rx_lane_delay,
  input  logic [11:0][1:0] rx_lane_offset,
  input  logic [11:0][1:0] rx_lane_word_delay,

  // core
  output logic         core_rst,
  output logic         core_board_rst,
  output logic         param_valid,
  output logic [1:0]   param_index,
  output param_set_t   param_value,
  output logic         core_enable,
  input  logic [31:0]  count_jobs_received,
  input  logic [31:0]  count_port_busy,
  input  logic [31:0]  count_group_busy,
  input  logic [31:0]  count_core_cycles,
  input  logic         core_credit_violation,
  input  logic         recq_valid,
  output logic         recq_ready,
  input  logic [7:0]   recq_type,
  input  logic [143:0] recq_payload,

  // transmitter
  output logic         tx_clock_stop,
  output logic         tx_divider_reset,
  output logic [7:0]   tx_link_byte
);

  localparam int RX = 0;
  localparam int TX = 1;
  localparam int CORE = 2;

  // domain resets
  logic       control_rst;
  logic [2:0] domain_reset;
  logic [2:0] close;
  logic [2:0] hold;
  logic [2:0] resets_in_progress;
  logic [2:0] released;
  logic [2:0] reset_request;
  logic [2:0] register_reset_request;
  logic [2:0] timeout_reset_request;
  logic [2:0] running;
  logic       tx_board_rst;
  logic       tx_rst;

  reset_sync control_reset_sync (.clk(control_clk), .async_reset(board_reset), .reset(control_rst));

  reset_sequencer sequencer (
    .clk              (control_clk),
    .rst              (control_rst),
    .request          (reset_request),
    .running          (running),
    .domain_reset     (domain_reset),
    .close            (close),
    .hold             (hold),
    .in_progress      (resets_in_progress),
    .released         (released),
    .tx_clock_stop    (tx_clock_stop),
    .tx_divider_reset (tx_divider_reset)
  );

  // A core reset also resets the receiver, which empties the receive queue
  // on both sides and asks the host to retrain.
  assign reset_request = register_reset_request | timeout_reset_request
                       | {2'b00, register_reset_request[CORE] | timeout_reset_request[CORE]};

  // The receive word domain takes its reset asynchronously, because its
  // clock may be absent, and so does every domain with the board. The other
  // domain resets are asserted on their own clocks, so that handshakes out
  // of the domain read them as registers of that clock.
  logic rx_word_in_reset;
  logic rx_word_board_in_reset;
  logic tx_in_reset;
  logic core_in_reset;

  reset_sync rx_word_reset_sync (.clk(rx_word_clk), .async_reset(board_reset || domain_reset[RX]), .reset(rx_word_rst));
  reset_sync rx_word_board_sync (.clk(rx_word_clk), .async_reset(board_reset),                     .reset(rx_word_board_rst));
  reset_sync core_board_sync    (.clk(core_clk),    .async_reset(board_reset),                     .reset(core_board_rst));
  reset_sync tx_board_sync      (.clk(tx_word_clk), .async_reset(board_reset),                     .reset(tx_board_rst));

  domain_reset_sync core_reset_sync (.clk(core_clk),    .board_rst(core_board_rst), .request(domain_reset[CORE]), .reset(core_rst));
  domain_reset_sync tx_reset_sync   (.clk(tx_word_clk), .board_rst(tx_board_rst),   .request(domain_reset[TX]),   .reset(tx_rst));

  // The transmit reset comes with the close, which resets the control side's
  // receivers of pulses from the transmit domain, and the hold, which resets
  // the control side's handshake sources, follows two cycles later, so that
  // neither side of a crossing sees the other's toggle return to 0.

  // Close every far side of the receive word domain before its reset and
  // keep it closed until the word side has reported leaving reset: the
  // receive queue's read side and the word side's own writes into storage
  // that its reset does not clear from the close, and the snapshot, clock
  // loss and clock watch on the control side from the hold. The event
  // queue's read side and the lane delay crossing are cleared only with the
  // board, so they wait for the word side's board reset alone.
  domain_reset_sync rx_queue_reset_sync (.clk(core_clk), .board_rst(core_board_rst), .request(close[RX]), .reset(rx_queue_rst));

  sync_bit #(.RESET_VALUE(1'b1)) rx_word_hold_sync (.clk(rx_word_clk), .rst(rx_word_board_rst), .in(close[RX]), .out(rx_word_hold));

  assign rx_control_rst       = control_rst || hold[RX];
  assign rx_control_board_rst = control_rst || rx_word_board_in_reset;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_close;
  assign unused_close = close[CORE];
  /* verilator lint_on UNUSEDSIGNAL */

  // report each domain out of reset, one synchronizer per reset
  sync_bit #(.RESET_VALUE(1'b1)) rx_word_running_sync  (.clk(control_clk), .rst(control_rst), .in(rx_word_rst),       .out(rx_word_in_reset));
  sync_bit #(.RESET_VALUE(1'b1)) rx_board_running_sync (.clk(control_clk), .rst(control_rst), .in(rx_word_board_rst), .out(rx_word_board_in_reset));
  sync_bit #(.RESET_VALUE(1'b1)) tx_running_sync       (.clk(control_clk), .rst(control_rst), .in(tx_rst),            .out(tx_in_reset));
  sync_bit #(.RESET_VALUE(1'b1)) core_running_sync     (.clk(control_clk), .rst(control_rst), .in(core_rst),          .out(core_in_reset));

  assign running = {!core_in_reset, !tx_in_reset, !rx_word_in_reset};

  // register bus
  logic        read_valid;
  logic [13:0] read_word;
  logic [31:0] read_data;
  logic        write_valid;
  logic [13:0] write_word;
  logic [31:0] write_data;
  logic        spi_error;

  spi_slave spi (
    .clk             (control_clk),
    .rst             (control_rst),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_enable (spi_miso_enable),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .read_data       (read_data),
    .write_valid     (write_valid),
    .write_word      (write_word),
    .write_data      (write_data),
    .transfer_error  (spi_error)
  );

  logic [4:0]       status;
  logic [11:0][3:0] lane_monitor;
  logic [2:0]       rx_status_sync;
  logic             pll_locked_sync;
  logic             tx_up_sync;
  logic             tx_up;
  logic             retrain_request;
  logic             retrain_pending;
  logic [3:0]       commit_request;
  logic [3:0]       commits_pending;
  logic [11:0][31:0] counters;
  logic [3:0][31:0]  core_totals;
  logic             link_status_sent;
  logic             flagged_result_sent;
  logic             control_core_enable;
  logic             core_enable_source;
  logic             parameters_ready;
  logic [4:0]       parameter_word;
  logic [31:0]      parameter_data;

  register_file #(.FALLBACK(1'b0)) registers (
    .clk                  (control_clk),
    .rst                  (control_rst),
    .read_valid           (read_valid),
    .read_word            (read_word),
    .read_data            (read_data),
    .write_valid          (write_valid),
    .write_word           (write_word),
    .write_data           (write_data),
    .spi_error            (spi_error),
    .status               (status),
    .delay_load           (rx_delay_load),
    .delay_lane           (rx_delay_lane),
    .delay_value          (rx_delay_value),
    .delay_busy           (rx_delay_busy),
    .delay_timed_out      (rx_delay_timed_out),
    .lane_delay           (rx_lane_delay),
    .lane_monitor         (lane_monitor),
    .resets_in_progress   (resets_in_progress),
    .retrain_pending      (retrain_pending),
    .commits_pending      (commits_pending),
    .counters             (counters),
    .group_busy           (core_totals[3]),
    .link_status_sent     (link_status_sent),
    .flagged_result_sent  (flagged_result_sent),
    .irq                  (irq),
    .core_enable          (control_core_enable),
    .retrain_request      (retrain_request),
    .domain_reset_request (register_reset_request),
    .commit_request       (commit_request),
    .parameters_ready     (parameters_ready),
    .parameter_word       (parameter_word),
    .parameter_data       (parameter_data)
  );

  // status bits
  sync_bit #(.WIDTH(5)) status_sync (
    .clk (control_clk),
    .rst (control_rst),
    .in  ({tx_up, rx_status, pll_locked}),
    .out ({tx_up_sync, rx_status_sync, pll_locked_sync})
  );

  assign status = {tx_up_sync && !hold[TX], rx_status_sync, pll_locked_sync};

  for (genvar lane = 0; lane < 12; lane++) begin : monitor
    assign lane_monitor[lane] = {rx_lane_word_delay[lane], rx_lane_offset[lane]};
  end

  // Hold the core disabled after its reset until every parameter set has
  // been sent again, so that no job starts on a lost set.
  logic sets_loaded;

  always_ff @(posedge control_clk) begin
    if (control_rst) core_enable_source <= 1'b0;
    else             core_enable_source <= control_core_enable && sets_loaded;
  end

  sync_bit core_enable_sync (
    .clk (core_clk),
    .rst (core_rst),
    .in  (core_enable_source),
    .out (core_enable)
  );

  // receiver events and their counters
  logic [31:0] crc_errors;
  logic [31:0] framing_losses;
  logic [31:0] clock_losses;
  logic [31:0] relocks;
  logic [31:0] pictures_refused;
  logic        lost_since_up;
  logic        credit_violation;

  assign rx_event_ready = 1'b1;

  always_ff @(posedge control_clk) begin
    if (control_rst) begin
      crc_errors       <= '0;
      clock_losses     <= '0;
      relocks          <= '0;
      pictures_refused <= '0;
      lost_since_up    <= 1'b0;
    end else begin
      if (rx_event_valid) begin
        case (rx_event_cause)
          CAUSE_CRC_ERROR:    crc_errors <= crc_errors + 32'd1;
          CAUSE_PICTURE:      pictures_refused <= pictures_refused + 32'd1;
          CAUSE_FRAMING_LOST: lost_since_up <= 1'b1;
          CAUSE_CLOCK_LOST: begin
            clock_losses  <= clock_losses + 32'd1;
            lost_since_up <= 1'b1;
          end
          CAUSE_LINK_UP: begin
            if (lost_since_up)
              relocks <= relocks + 32'd1;
            lost_since_up <= 1'b0;
          end
          default: ;
        endcase
      end

      // count the relock after a CRC error, a refused picture or a packet
      // sent with no credit as well
      if ((rx_event_valid && (rx_event_cause == CAUSE_CRC_ERROR || rx_event_cause == CAUSE_PICTURE))
          || credit_violation)
        lost_since_up <= 1'b1;
    end
  end

  // The host trains after power-up without being asked, so only a later
  // receive reset asks it to retrain. The first release of the receiver can
  // come late, when the forwarded clock first appears.
  logic started;

  always_ff @(posedge control_clk) begin
    if (control_rst)
      started <= 1'b0;
    else if (released[RX])
      started <= 1'b1;
  end

  // Cross the core's credit violations on the board reset only, because a
  // core reset clearing a set toggle would raise a false one.
  sync_pulse violation_crossing (
    .source_clk        (core_clk),
    .source_rst        (core_board_rst),
    .source_pulse      (core_credit_violation),
    .destination_clk   (control_clk),
    .destination_rst   (control_rst),
    .destination_pulse (credit_violation)
  );

  // Take the receive lanes back to training after a retrain request or a
  // packet sent with no credit, as the receiver does itself after a CRC
  // error, so that the host's training never meets a framed receiver.
  assign rx_halt_request = retrain_request || credit_violation;

  // Count a packet sent with no credit as a framing loss. It can meet a
  // receiver event in one cycle, so both are added.
  always_ff @(posedge control_clk) begin
    if (control_rst)
      framing_losses <= '0;
    else
      framing_losses <= framing_losses + 32'(rx_event_valid && rx_event_cause == CAUSE_FRAMING_LOST)
                        + 32'(credit_violation);
  end

  // link status records
  logic        tx_status_valid;
  logic        tx_status_done;
  logic [7:0]  tx_status_cause;
  logic [15:0] tx_status_last_good_job;
  logic [15:0] tx_status_host_last_job;
  logic        tx_retrain;
  logic        tx_repeat_retrain;
  logic        status_timed_out;

  link_status status_records (
    .control_clk             (control_clk),
    .control_rst             (control_rst),
    .event_valid             (rx_event_valid),
    .event_cause             (rx_event_cause),
    .event_last_good_job     (rx_event_last_job),
    .event_host_last_job     (rx_event_host_job),
    .snapshot_last_good_job  (rx_last_job),
    .snapshot_host_last_job  (rx_host_job),
    .credit_violation        (credit_violation),
    .rx_aligned              (rx_status_sync[1]),
    .rx_framed               (rx_status_sync[2]),
    .rx_released             (released[RX] && started),
    .retrain_request         (retrain_request),
    .retrain_pending         (retrain_pending),
    .tx_timed_out            (status_timed_out),
    .tx_hold                 (hold[TX]),
    .tx_close                (close[TX]),
    .tx_clk                  (tx_word_clk),
    .tx_rst                  (tx_rst),
    .tx_status_valid         (tx_status_valid),
    .tx_status_done          (tx_status_done),
    .tx_status_cause         (tx_status_cause),
    .tx_status_last_good_job (tx_status_last_good_job),
    .tx_status_host_last_job (tx_status_host_last_job),
    .tx_retrain              (tx_retrain),
    .tx_repeat_retrain       (tx_repeat_retrain)
  );

  // record queue, core to transmitter
  // The queue is cleared only by the board reset. A core or transmit reset
  // holds its own end still, so no pointer restarts on one side alone.
  // Bytes 18 and 19 of a record are filled in by the transmitter, so the
  // queue leaves them out.
  logic         queue_valid;
  logic         queue_ready;
  logic         queue_result;
  logic [7:0]   queue_type;
  logic [127:0] queue_payload;
  logic         queue_write_ready;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  unused_record_bytes;
  assign unused_record_bytes = recq_payload[143:128];
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_off UNUSEDSIGNAL */
  logic [RECORD_QUEUE_DEPTH_LOG2:0] queue_level;
  /* verilator lint_on UNUSEDSIGNAL */

  // Compare the type here, so that the transmitter's pick reads one flag.
  async_fifo #(
    .WIDTH      (137),
    .DEPTH_LOG2 (RECORD_QUEUE_DEPTH_LOG2),
    .GROUP_BITS (35)
  ) record_queue (
    .write_clk   (core_clk),
    .write_rst   (core_board_rst),
    .write_valid (recq_valid && !core_rst),
    .write_ready (queue_write_ready),
    .write_data  ({recq_type == REC_RESULT, recq_type, recq_payload[127:0]}),
    .write_level (queue_level),
    .read_clk    (tx_word_clk),
    .read_rst    (tx_board_rst),
    .read_valid  (queue_valid),
    .read_ready  (queue_ready),
    .read_data   ({queue_result, queue_type, queue_payload})
  );

  assign recq_ready = queue_write_ready && !core_rst;

  // Replay requests. The latest request waits here while the transmitter
  // is held, and one cut off by a transmit reset is issued again.
  logic        replay_pending;
  logic        replay_in_flight;
  logic [15:0] replay_number;
  logic        replay_ready;
  logic        replay_done;
  logic        replay_issue;
  logic        tx_replay_valid;
  logic [15:0] tx_replay_first;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        replay_response;
  logic        replay_timed_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign replay_issue = replay_pending && replay_ready && !hold[TX];

  always_ff @(posedge control_clk) begin
    if (control_rst) begin
      replay_pending   <= 1'b0;
      replay_in_flight <= 1'b0;
      replay_number    <= '0;
    end else begin
      if (replay_issue) begin
        replay_pending   <= 1'b0;
        replay_in_flight <= 1'b1;
      end
      if (replay_done)
        replay_in_flight <= 1'b0;
      if (hold[TX] && replay_in_flight) begin
        replay_pending   <= 1'b1;
        replay_in_flight <= 1'b0;
      end
      if (rx_replay_valid) begin
        replay_pending <= 1'b1;
        replay_number  <= rx_replay_first;
      end
    end
  end

  toggle_handshake #(
    .REQUEST_WIDTH  (16),
    .RESPONSE_WIDTH (1)
  ) replay_crossing (
    .source_clk                (control_clk),
    .source_rst                (control_rst || hold[TX]),
    .source_request            (replay_issue),
    .source_request_data       (replay_number),
    .source_ready              (replay_ready),
    .source_done               (replay_done),
    .source_response_data      (replay_response),
    .source_timed_out          (replay_timed_out),
    .destination_clk           (tx_word_clk),
    .destination_rst           (tx_rst),
    .destination_request       (tx_replay_valid),
    .destination_request_data  (tx_replay_first),
    .destination_response_data (1'b0)
  );

  // framer
  logic result_sent;
  logic flagged_sent;
  logic result_resent;
  logic replay_refused;
  logic status_sent;

  link_tx framer (
    .clk                  (tx_word_clk),
    .rst                  (tx_rst),
    .board_rst            (tx_board_rst),
    .record_valid         (queue_valid),
    .record_ready         (queue_ready),
    .record_result        (queue_result),
    .record_type          (queue_type),
    .record_payload       (queue_payload),
    .status_valid         (tx_status_valid),
    .status_done          (tx_status_done),
    .status_cause         (tx_status_cause),
    .status_last_good_job (tx_status_last_good_job),
    .status_host_last_job (tx_status_host_last_job),
    .retrain              (tx_retrain),
    .repeat_retrain       (tx_repeat_retrain),
    .replay_valid         (tx_replay_valid),
    .replay_first         (tx_replay_first),
    .link_byte            (tx_link_byte),
    .link_up              (tx_up),
    .result_sent          (result_sent),
    .flagged_sent         (flagged_sent),
    .result_resent        (result_resent),
    .replay_refused       (replay_refused),
    .status_sent          (status_sent)
  );

  // The framer reports every status record that it sends, because it makes
  // the repeats and the refusals itself.
  sync_pulse status_crossing (
    .source_clk        (tx_word_clk),
    .source_rst        (tx_rst),
    .source_pulse      (status_sent),
    .destination_clk   (control_clk),
    .destination_rst   (control_rst || close[TX]),
    .destination_pulse (link_status_sent)
  );

  sync_pulse flagged_crossing (
    .source_clk        (tx_word_clk),
    .source_rst        (tx_rst),
    .source_pulse      (flagged_sent),
    .destination_clk   (control_clk),
    .destination_rst   (control_rst || close[TX]),
    .destination_pulse (flagged_result_sent)
  );

  // Transmit counters. They are cleared only with the board, so a count
  // made just before a transmit reset shows in the first sample after it.
  logic [31:0]      tx_results_sent;
  logic [31:0]      tx_results_flagged;
  logic [31:0]      tx_results_resent;
  logic [31:0]      tx_replays_refused;
  logic [3:0][31:0] tx_totals;
  logic             tx_counters_timed_out;

  always_ff @(posedge tx_word_clk) begin
    if (tx_board_rst) begin
      tx_results_sent    <= '0;
      tx_results_flagged <= '0;
      tx_results_resent  <= '0;
      tx_replays_refused <= '0;
    end else begin
      tx_results_sent    <= tx_results_sent + 32'(result_sent);
      tx_results_flagged <= tx_results_flagged + 32'(flagged_sent);
      tx_results_resent  <= tx_results_resent + 32'(result_resent);
      tx_replays_refused <= tx_replays_refused + 32'(replay_refused);
    end
  end

  counter_snapshot #(.COUNT(4), .ACCUMULATE(4'b0000), .SURVIVE(4'b1111)) tx_counters (
    .control_clk (control_clk),
    .control_rst (control_rst),
    .hold        (hold[TX]),
    .totals      (tx_totals),
    .timed_out   (tx_counters_timed_out),
    .domain_clk  (tx_word_clk),
    .domain_rst  (tx_rst),
    .counters    ({tx_replays_refused, tx_results_resent, tx_results_flagged, tx_results_sent})
  );

  // Core counters. The core keeps its job, port and group counts through a
  // core reset, and only the cycle count restarts with it.
  logic             core_counters_timed_out;

  counter_snapshot #(.COUNT(4), .ACCUMULATE(4'b0000), .SURVIVE(4'b1011)) core_counters (
    .control_clk (control_clk),
    .control_rst (control_rst),
    .hold        (hold[CORE]),
    .totals      (core_totals),
    .timed_out   (core_counters_timed_out),
    .domain_clk  (core_clk),
    .domain_rst  (core_rst),
    .counters    ({count_group_busy, count_core_cycles, count_port_busy, count_jobs_received})
  );

  assign counters = {tx_totals[3], tx_totals[2], pictures_refused, core_totals[2], core_totals[1], relocks,
                     clock_losses, framing_losses, crc_errors, tx_totals[1], tx_totals[0], core_totals[0]};

  // parameter commits
  // A set is gathered from the parameter RAM one word a cycle, then crosses
  // whole. A core reset loses the core's copies, so every set is sent again
  // when the core leaves reset.
  typedef enum logic [1:0] {COMMIT_IDLE, COMMIT_GATHER, COMMIT_ISSUE, COMMIT_WAIT} commit_state_t;

  commit_state_t commit_state;
  logic [3:0]    commit_waiting;
  logic [1:0]    commit_set;
  logic [1:0]    commit_next;
  logic [2:0]    commit_field;
  param_set_t    commit_staging;
  logic          commit_ready;
  logic          commit_done;
  logic          commit_timed_out;
  logic          commit_response;
  logic [$bits(param_set_t)+1:0] commit_data;

  always_comb begin
    commit_next = 2'd0;
    for (int set = 3; set >= 0; set--)
      if (commit_waiting[set])
        commit_next = 2'(set);
  end

  assign parameter_word = {commit_set, commit_field};

  always_ff @(posedge control_clk) begin
    if (control_rst) begin
      commit_state   <= COMMIT_IDLE;
      commit_waiting <= '0;
      commit_set     <= '0;
      commit_field   <= '0;
      commit_staging <= '0;
    end else begin
      commit_waiting <= commit_waiting | commit_request | (released[CORE] ? 4'hF : 4'h0);

      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_waiting != 0 && parameters_ready && commit_ready && !hold[CORE]) begin
            commit_state   <= COMMIT_GATHER;
            commit_set     <= commit_next;
            commit_field   <= '0;
            commit_waiting <= (commit_waiting & ~4'(1 << commit_next)) | commit_request
                            | (released[CORE] ? 4'hF : 4'h0);
          end
        end

        COMMIT_GATHER: begin
          case (commit_field)
            3'd0:    commit_staging.lambda            <= parameter_data[15:0];
            3'd1:    commit_staging.mvd_bits[3:0]     <= parameter_data;
            3'd2:    commit_staging.mvd_bits[7:4]     <= parameter_data;
            3'd3:    commit_staging.mvd_bits[11:8]    <= parameter_data;
            3'd4:    commit_staging.mvd_bits[15:12]   <= parameter_data;
            3'd5:    commit_staging.idx_bits[3:0]     <= parameter_data;
            default: commit_staging.idx_bits[4]       <= parameter_data[7:0];
          endcase
          commit_field <= commit_field + 3'd1;
          if (commit_field == 3'd6)
            commit_state <= COMMIT_ISSUE;
        end

        COMMIT_ISSUE: commit_state <= COMMIT_WAIT;

        default: if (commit_done) commit_state <= COMMIT_IDLE;
      endcase

      // a core reset drops the set in hand, all sets follow the reset
      if (hold[CORE])
        commit_state <= COMMIT_IDLE;
    end
  end

  // every set is sent again when the core leaves reset
  assign commits_pending = commit_waiting | (commit_state != COMMIT_IDLE ? 4'(1 << commit_set) : 4'd0)
                         | (hold[CORE] ? 4'hF : 4'd0);

  always_ff @(posedge control_clk) begin
    if (control_rst || hold[CORE] || released[CORE])
      sets_loaded <= 1'b0;
    else if (commits_pending == 4'd0)
      sets_loaded <= 1'b1;
  end

  toggle_handshake #(
    .REQUEST_WIDTH  ($bits(param_set_t) + 2),
    .RESPONSE_WIDTH (1),
    .TIMEOUT        (COMMIT_TIMEOUT)
  ) commit_crossing (
    .source_clk                (control_clk),
    .source_rst                (control_rst || hold[CORE]),
    .source_request            (commit_state == COMMIT_ISSUE),
    .source_request_data       ({commit_set, commit_staging}),
    .source_ready              (commit_ready),
    .source_done               (commit_done),
    .source_response_data      (commit_response),
    .source_timed_out          (commit_timed_out),
    .destination_clk           (core_clk),
    .destination_rst           (core_rst),
    .destination_request       (param_valid),
    .destination_request_data  (commit_data),
    .destination_response_data (1'b0)
  );

  assign {param_index, param_value} = commit_data;

  // Reset a domain whose crossing has waited too long, which clears both
  // ends of every crossing into it together.
  logic [2:0] timed_out;
  logic [2:0] timed_out_previous;

  assign timed_out = {commit_timed_out || core_counters_timed_out,
                      status_timed_out || tx_counters_timed_out,
                      1'b0};

  always_ff @(posedge control_clk) begin
    if (control_rst)
      timed_out_previous <= '0;
    else
      timed_out_previous <= timed_out;
  end

  assign timeout_reset_request = timed_out & ~timed_out_previous;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_response;
  assign unused_response = commit_response;
  /* verilator lint_on UNUSEDSIGNAL */

`ifndef SYNTHESIS
  // The transmit reset is asserted on the word clock, so it must have
  // arrived before the sequencer stops that clock.
  logic tx_clock_stop_previous;

  always_ff @(posedge control_clk) tx_clock_stop_previous <= tx_clock_stop;

  always @(posedge control_clk)
    if (tx_clock_stop && !tx_clock_stop_previous && !tx_rst)
      $error("board_control: transmit word clock stopped before the transmit reset arrived");
`endif

endmodule
