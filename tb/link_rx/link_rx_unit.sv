// Link receiver timing harness

module link_rx_unit #(
  parameter int RXQ_WORDS = 1
) (
  input  logic        rx_clk,
  input  logic [11:0] rx_data,
  input  logic        core_clk,
  input  logic        control_clk,
  input  logic        reset_pin,
  input  logic        setting_pin,
  output logic        core_pin,
  output logic        control_pin
);

  logic        word_clk;
  logic        word_rst;
  logic        word_board_rst;
  logic        word_hold;
  logic        queue_rst;
  logic        control_rst;
  logic        control_board_rst;
  logic        rxq_valid;
  logic        rxq_ready;
  logic [51*RXQ_WORDS-2:0] rxq_entry;
  logic [2:0]  rx_status;
  logic        event_valid;
  logic [7:0]  event_cause;
  logic [15:0] event_last_job;
  logic [15:0] event_host_job;
  logic [15:0] last_job;
  logic [15:0] host_job;
  logic        snapshot_timed_out;
  logic [11:0][1:0] lane_offset;
  logic [11:0][1:0] lane_word_delay;
  logic [11:0][6:0] lane_delay;
  logic        delay_busy;
  logic        delay_timed_out;
  logic [11:0] settings;
  logic [51*RXQ_WORDS-2:0] core_sample;
  logic [255:0] control_sample;

  reset_sync word_reset (.clk(word_clk), .async_reset(reset_pin), .reset(word_rst));
  reset_sync queue_reset (.clk(core_clk), .async_reset(reset_pin), .reset(queue_rst));
  reset_sync control_reset (.clk(control_clk), .async_reset(reset_pin), .reset(control_rst));
  reset_sync word_board_reset (.clk(word_clk), .async_reset(reset_pin), .reset(word_board_rst));
  reset_sync control_board_reset (.clk(control_clk), .async_reset(reset_pin), .reset(control_board_rst));
  sync_bit #(.RESET_VALUE(1'b1)) word_hold_sync (.clk(word_clk), .rst(word_board_rst), .in(control_rst), .out(word_hold));

  // feed the delay settings from one pin
  always_ff @(posedge control_clk) settings <= {settings[10:0], setting_pin};

  link_rx #(.RXQ_WORDS(RXQ_WORDS)) receiver (
    .rx_clk(rx_clk), .rx_data(rx_data),
    .word_clk(word_clk), .word_rst(word_rst), .word_board_rst(word_board_rst), .word_hold(word_hold),
    .core_clk(core_clk), .queue_rst(queue_rst),
    .rxq_valid(rxq_valid), .rxq_ready(rxq_ready), .rxq_entry(rxq_entry),
    .control_clk(control_clk), .control_rst(control_rst), .control_board_rst(control_board_rst),
    .rx_status(rx_status), .halt_request(settings[3]), .event_valid(event_valid), .event_ready(settings[11]),
    .event_cause(event_cause), .event_last_job(event_last_job), .event_host_job(event_host_job),
    .last_job(last_job), .host_job(host_job), .snapshot_timed_out(snapshot_timed_out),
    .lane_offset(lane_offset), .lane_word_delay(lane_word_delay), .lane_delay(lane_delay),
    .delay_load(settings[0]), .delay_lane(settings[4:1]), .delay_value(settings[11:5]),
    .delay_busy(delay_busy), .delay_timed_out(delay_timed_out)
  );

  // fold the outputs into one register and pin per side
  always_ff @(posedge core_clk) begin
    rxq_ready   <= ~core_sample[0];
    core_sample <= rxq_entry ^ {core_sample[51*RXQ_WORDS-3:0], rxq_valid};
    core_pin    <= ^core_sample;
  end

  always_ff @(posedge control_clk) begin
    control_sample <= {rx_status, event_valid, event_cause, event_last_job, event_host_job,
                       last_job, host_job, snapshot_timed_out, lane_offset, lane_word_delay,
                       lane_delay, delay_busy, delay_timed_out, 45'd0} ^ {control_sample[254:0], 1'b0};
    control_pin    <= ^control_sample;
  end

endmodule
