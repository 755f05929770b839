// Receive control-domain side

module link_rx_control #(
  parameter int LANES         = 12,
  parameter int CLOCK_TIMEOUT = 500,
  parameter int DELAY_TIMEOUT = 1000
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   board_rst,

  // word clock activity
  input  logic                   activity,
  output logic                   clock_lost,

  // word-domain snapshot
  output logic                   snapshot_request,
  input  logic                   snapshot_ready,
  input  logic                   snapshot_done,
  input  logic [4*LANES+34:0]    snapshot_data,

  // word-domain events
  input  logic                   word_event_valid,
  output logic                   word_event_ready,
  input  logic [39:0]            word_event_data,

  // events and status
  output logic                   event_valid,
  input  logic                   event_ready,
  output logic [7:0]             event_cause,
  output logic [15:0]            event_last_job,
  output logic [15:0]            event_host_job,
  output logic                   replay_valid,
  output logic [15:0]            replay_first,
  output logic [2:0]             rx_status,
  output logic [15:0]            last_job,
  output logic [15:0]            host_job,
  output logic [LANES-1:0][1:0]  lane_offset,
  output logic [LANES-1:0][1:0]  lane_word_delay,

  // lane delays
  input  logic                   delay_load,
  input  logic [3:0]             delay_lane,
  input  logic [6:0]             delay_value,
  output logic                   delay_busy,
  output logic                   delay_timed_out,
  output logic [LANES-1:0][6:0]  lane_delay,
  output logic                   delay_request,
  output logic [10:0]            delay_request_data,
  input  logic                   delay_ready,
  input  logic                   delay_request_timed_out,

  // edge clock start
  output logic                   eclk_stop,
  output logic                   divider_reset,
  output logic                   gearing_wait
);

  localparam int TIMER_BITS = $clog2(CLOCK_TIMEOUT + 1);

  logic                  clock_active;
  logic                  activity_seen;
  logic                  activity_previous;
  logic [TIMER_BITS-1:0] silence;
  logic                  clock_active_previous;
  logic                  lanes_aligned;
  logic                  framed;
  logic                  lost_pending;

  localparam int DELAY_TIMER_BITS = $clog2(DELAY_TIMEOUT + 1);

  logic                        delay_issued;
  logic                        delay_done_seen;
  logic [3:0]                  delay_target_lane;
  logic [6:0]                  delay_target;
  logic [DELAY_TIMER_BITS-1:0] delay_timer;
  logic [5:0]                  start_step;

  // watch the word clock
  sync_bit activity_sync (.clk(clk), .rst(rst), .in(activity), .out(activity_seen));

  // Count a change as an edge only between two samples of the input, so
  // that the synchronizer's reset value against a stopped counter is not
  // taken for one.
  logic [1:0] activity_samples;

  always_ff @(posedge clk) begin
    if (rst) begin
      activity_samples      <= '0;
      activity_previous     <= 1'b0;
      silence               <= TIMER_BITS'(CLOCK_TIMEOUT);
      clock_active_previous <= 1'b0;
    end else begin
      if (activity_samples != 2'd3)
        activity_samples <= activity_samples + 2'd1;
      activity_previous     <= activity_seen;
      clock_active_previous <= clock_active;
      if (activity_seen != activity_previous && activity_samples == 2'd3)
        silence <= '0;
      else if (silence != TIMER_BITS'(CLOCK_TIMEOUT))
        silence <= silence + 1'b1;
    end
  end

  assign clock_active = silence != TIMER_BITS'(CLOCK_TIMEOUT);
  assign clock_lost   = clock_active_previous && !clock_active;

  // keep a copy of the word-domain state
  assign snapshot_request = snapshot_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_aligned   <= 1'b0;
      framed          <= 1'b0;
      last_job        <= 16'hFFFF;
      host_job        <= 16'hFFFF;
      lane_offset     <= '0;
      lane_word_delay <= '0;
    end else if (snapshot_done) begin
      {lanes_aligned, framed, last_job, host_job, lane_offset, lane_word_delay}
        <= snapshot_data[4*LANES+33:0];
    end
  end

  // The copy freezes when the clock stops, so show it only while it runs.
  assign rx_status = {framed && clock_active, lanes_aligned && clock_active, clock_active};

  // report clock loss here, ahead of queued events
  always_ff @(posedge clk) begin
    if (rst)                              lost_pending <= 1'b0;
    else if (clock_lost)                  lost_pending <= 1'b1;
    else if (event_ready)                 lost_pending <= 1'b0;
  end

  // hand replay requests on at once, apart from the link events
  logic word_replay;

  assign word_replay  = word_event_valid && word_event_data[7:0] == bcw_pkg::EVENT_REPLAY;
  assign replay_valid = word_replay;
  assign replay_first = word_event_data[23:8];

  assign event_valid      = lost_pending || (word_event_valid && !word_replay);
  assign word_event_ready = word_replay || (event_ready && !lost_pending);
  assign event_cause      = lost_pending ? bcw_pkg::CAUSE_CLOCK_LOST : word_event_data[7:0];
  assign event_host_job   = lost_pending ? host_job : word_event_data[23:8];
  assign event_last_job   = lost_pending ? last_job : word_event_data[39:24];

  // Hand a lane delay to the word domain, which steps the delay line there.
  // The request is complete when a snapshot shows the word side's done
  // toggle equal to the issue toggle, so a snapshot taken before the word
  // side saw the request cannot end it early. The taps survive a receive
  // reset, so this side is cleared only by the board reset.
  assign delay_busy    = delay_issued != delay_done_seen || !delay_ready;
  assign delay_request = delay_load && delay_lane < 4'(LANES) && !delay_busy;
  assign delay_request_data = {delay_lane, delay_value};

  always_ff @(posedge clk) begin
    if (board_rst)          delay_done_seen <= 1'b0;
    else if (snapshot_done) delay_done_seen <= snapshot_data[4*LANES+34];
  end

  always_ff @(posedge clk) begin
    if (board_rst) begin
      delay_issued      <= 1'b0;
      delay_target_lane <= '0;
      delay_target      <= '0;
      lane_delay        <= '0;
    end else if (delay_request) begin
      delay_issued      <= !delay_issued;
      delay_target_lane <= delay_lane;
      delay_target      <= delay_value;
    end else if (snapshot_done && delay_issued != delay_done_seen
                 && snapshot_data[4*LANES+34] == delay_issued) begin
      lane_delay[delay_target_lane] <= delay_target;
    end
  end

  // A request that the word side has not finished in time is reported. It
  // stays busy until the word clock returns, or until a board reset.
  always_ff @(posedge clk) begin
    if (board_rst || delay_request) begin
      delay_timer     <= '0;
      delay_timed_out <= 1'b0;
    end else if (delay_busy) begin
      if (delay_timer != DELAY_TIMER_BITS'(DELAY_TIMEOUT))
        delay_timer <= delay_timer + 1'b1;
      else
        delay_timed_out <= 1'b1;
      if (delay_request_timed_out)
        delay_timed_out <= 1'b1;
    end
  end

  // Restart the edge clock divider whenever the forwarded clock appears:
  // stop the edge clock, reset the divider, release it, then restart.
  // The restart moves every lane's word boundary, so the lanes wait in
  // search from this side's reset or the clock's loss until 32 cycles after
  // the edge clock runs again. The wait is a level, because the word clock
  // is stopped for most of the restart and would miss a pulse.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_step    <= '0;
      eclk_stop     <= 1'b0;
      divider_reset <= 1'b0;
      gearing_wait  <= 1'b1;
    end else begin
      if (clock_active && !clock_active_previous)
        start_step <= 6'd1;
      else if (start_step != '0)
        start_step <= start_step + 6'd1;
      eclk_stop     <= start_step != '0 && !start_step[5];
      divider_reset <= start_step >= 6'd8 && start_step < 6'd16;
      gearing_wait  <= !clock_active_previous || start_step != '0;
    end
  end

endmodule
