// BCW search board top level

module bcw_top
  import bcw_pkg::*;
(
  input  logic        osc_25m,
  input  logic        rst_n,

  input  logic        rx_clk,
  input  logic [11:0] rx_data,

  output logic        tx_clk,
  output logic [1:0]  tx_data,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  output wire         irq_n
);

  // clocks
  logic tx_edge_source;
  logic tx_clock_edge_source;
  logic core_clk;
  logic control_clk;
  logic rx_word_clk;
  logic tx_word_clk;
  logic pll_locked;
  logic board_reset;

  board_pll pll (
    .osc_25m              (osc_25m),
    .tx_edge_source       (tx_edge_source),
    .tx_clock_edge_source (tx_clock_edge_source),
    .core_clk             (core_clk),
    .control_clk          (control_clk),
    .locked               (pll_locked)
  );

  assign board_reset = !rst_n || !pll_locked;

  // control, resets and crossings
  logic         spi_miso_bit;
  logic         spi_miso_enable;
  logic         irq;

  logic         rx_word_rst;
  logic         rx_word_board_rst;
  logic         rx_word_hold;
  logic         rx_queue_rst;
  logic         rx_control_rst;
  logic         rx_control_board_rst;
  logic [2:0]   rx_status;
  logic         rx_halt_request;
  logic         rx_event_valid;
  logic         rx_event_ready;
  logic [7:0]   rx_event_cause;
  logic [15:0]  rx_event_last_job;
  logic [15:0]  rx_event_host_job;
  logic         rx_replay_valid;
  logic [15:0]  rx_replay_first;
  logic [15:0]  rx_last_job;
  logic [15:0]  rx_host_job;
  logic             rx_delay_load;
  logic [3:0]       rx_delay_lane;
  logic [6:0]       rx_delay_value;
  logic             rx_delay_busy;
  logic             rx_delay_timed_out;
  logic [11:0][6:0] rx_lane_delay;
  logic [11:0][1:0] rx_lane_offset;
  logic [11:0][1:0] rx_lane_word_delay;

  logic         core_rst;
  logic         core_board_rst;
  logic         param_valid;
  logic [1:0]   param_index;
  param_set_t   param_value;
  logic         core_enable;
  logic [31:0]  count_jobs_received;
  logic [31:0]  count_results_sent;
  logic [31:0]  count_results_flagged;
  logic [31:0]  count_port_busy;
  logic [31:0]  count_group_busy;
  logic [31:0]  count_core_cycles;
  logic         core_credit_violation;

  logic             rxq_valid;
  logic             rxq_ready;
  logic [1:0][1:0]  rxq_kind;
  logic [1:0][47:0] rxq_data;
  logic             rxq_second;
  logic         recq_valid;
  logic         recq_ready;
  logic [7:0]   recq_type;
  logic [143:0] recq_payload;

  logic         tx_clock_stop;
  logic         tx_divider_reset;
  logic [7:0]   tx_link_byte;

  board_control control (
    .control_clk         (control_clk),
    .core_clk            (core_clk),
    .rx_word_clk         (rx_word_clk),
    .tx_word_clk         (tx_word_clk),
    .board_reset         (board_reset),
    .pll_locked          (pll_locked),
    .spi_sclk            (spi_sclk),
    .spi_cs_n            (spi_cs_n),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso_bit),
    .spi_miso_enable     (spi_miso_enable),
    .irq                 (irq),
    .rx_word_rst         (rx_word_rst),
    .rx_word_board_rst   (rx_word_board_rst),
    .rx_word_hold        (rx_word_hold),
    .rx_queue_rst        (rx_queue_rst),
    .rx_control_rst      (rx_control_rst),
    .rx_control_board_rst(rx_control_board_rst),
    .rx_status           (rx_status),
    .rx_halt_request     (rx_halt_request),
    .rx_event_valid      (rx_event_valid),
    .rx_event_ready      (rx_event_ready),
    .rx_event_cause      (rx_event_cause),
    .rx_event_last_job   (rx_event_last_job),
    .rx_event_host_job   (rx_event_host_job),
    .rx_replay_valid     (rx_replay_valid),
    .rx_replay_first     (rx_replay_first),
    .rx_last_job         (rx_last_job),
    .rx_host_job         (rx_host_job),
    .rx_delay_load       (rx_delay_load),
    .rx_delay_lane       (rx_delay_lane),
    .rx_delay_value      (rx_delay_value),
    .rx_delay_busy       (rx_delay_busy),
    .rx_delay_timed_out  (rx_delay_timed_out),
    .rx_lane_delay       (rx_lane_delay),
    .rx_lane_offset      (rx_lane_offset),
    .rx_lane_word_delay  (rx_lane_word_delay),
    .core_rst            (core_rst),
    .core_board_rst      (core_board_rst),
    .param_valid         (param_valid),
    .param_index         (param_index),
    .param_value         (param_value),
    .core_enable         (core_enable),
    .count_jobs_received (count_jobs_received),
    .count_port_busy     (count_port_busy),
    .count_group_busy    (count_group_busy),
    .count_core_cycles   (count_core_cycles),
    .core_credit_violation (core_credit_violation),
    .recq_valid          (recq_valid),
    .recq_ready          (recq_ready),
    .recq_type           (recq_type),
    .recq_payload        (recq_payload),
    .tx_clock_stop       (tx_clock_stop),
    .tx_divider_reset    (tx_divider_reset),
    .tx_link_byte        (tx_link_byte)
  );

  // open-drain interrupt and tri-stated MISO
  assign spi_miso = spi_miso_enable ? spi_miso_bit : 1'bz;
  assign irq_n    = irq ? 1'b0 : 1'bz;

  // receiver, with the snapshot time-out left open because a stopped
  // clock is already reported as a clock loss
  /* verilator lint_off UNUSEDSIGNAL */
  logic             rx_snapshot_timed_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Pair the link words, because the core clock is below the word rate.
  link_rx #(.RXQ_WORDS(2)) receiver (
    .rx_clk             (rx_clk),
    .rx_data            (rx_data),
    .word_clk           (rx_word_clk),
    .word_rst           (rx_word_rst),
    .word_board_rst     (rx_word_board_rst),
    .word_hold          (rx_word_hold),
    .core_clk           (core_clk),
    .queue_rst          (rx_queue_rst),
    .rxq_valid          (rxq_valid),
    .rxq_ready          (rxq_ready),
    .rxq_entry          ({rxq_kind[1], rxq_data[1], rxq_second, rxq_kind[0], rxq_data[0]}),
    .control_clk        (control_clk),
    .control_rst        (rx_control_rst),
    .control_board_rst  (rx_control_board_rst),
    .rx_status          (rx_status),
    .halt_request       (rx_halt_request),
    .event_valid        (rx_event_valid),
    .event_ready        (rx_event_ready),
    .event_cause        (rx_event_cause),
    .event_last_job     (rx_event_last_job),
    .event_host_job     (rx_event_host_job),
    .replay_valid       (rx_replay_valid),
    .replay_first       (rx_replay_first),
    .last_job           (rx_last_job),
    .host_job           (rx_host_job),
    .snapshot_timed_out (rx_snapshot_timed_out),
    .lane_offset        (rx_lane_offset),
    .lane_word_delay    (rx_lane_word_delay),
    .lane_delay         (rx_lane_delay),
    .delay_load         (rx_delay_load),
    .delay_lane         (rx_delay_lane),
    .delay_value        (rx_delay_value),
    .delay_busy         (rx_delay_busy),
    .delay_timed_out    (rx_delay_timed_out)
  );

  // search core
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unused_core_counts;
  assign unused_core_counts = count_results_sent ^ count_results_flagged;
  /* verilator lint_on UNUSEDSIGNAL */

  bcw_core core (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .board_rst             (core_board_rst),
    .rxq_valid             (rxq_valid),
    .rxq_ready             (rxq_ready),
    .rxq_kind              (rxq_kind),
    .rxq_data              (rxq_data),
    .rxq_second            (rxq_second),
    .rxq_reset             (rx_queue_rst),
    .recq_valid            (recq_valid),
    .recq_ready            (recq_ready),
    .recq_type             (recq_type),
    .recq_payload          (recq_payload),
    .param_valid           (param_valid),
    .param_index           (param_index),
    .param_value           (param_value),
    .core_enable           (core_enable),
    .count_jobs_received   (count_jobs_received),
    .count_results_sent    (count_results_sent),
    .count_results_flagged (count_results_flagged),
    .count_port_busy       (count_port_busy),
    .count_group_busy      (count_group_busy),
    .count_core_cycles     (count_core_cycles),
    .credit_violation      (core_credit_violation)
  );

  // transmitter
  link_tx_phy transmitter (
    .tx_edge_source       (tx_edge_source),
    .tx_clock_edge_source (tx_clock_edge_source),
    .clock_stop           (tx_clock_stop),
    .divider_reset        (tx_divider_reset),
    .tx_word_clk          (tx_word_clk),
    .link_byte            (tx_link_byte),
    .tx_clk               (tx_clk),
    .tx_data              (tx_data)
  );

endmodule
