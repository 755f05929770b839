// Receive control-domain side

module link_rx_control #(
  parameter int LANES         = 12,
  parameter int CLOCK_TIMEOUT = 500
) (
  input  logic                   clk,
  input  logic                   rst,

  // word clock activity
  input  logic                   activity,
  output logic                   clock_lost,

  // word-domain snapshot
  output logic                   snapshot_request,
  input  logic                   snapshot_ready,
  input  logic                   snapshot_done,
  input  logic [4*LANES+33:0]    snapshot_data,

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
  output logic [LANES-1:0][6:0]  lane_delay,
  output logic [LANES-1:0]       delay_loadn,
  output logic [LANES-1:0]       delay_move,

  // edge clock start
  output logic                   eclk_stop,
  output logic                   divider_reset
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

  typedef enum logic [1:0] {DELAY_IDLE, DELAY_LOAD, DELAY_MOVE} delay_state_t;

  delay_state_t delay_state;
  logic [3:0]   delay_target_lane;
  logic [6:0]   delay_target;
  logic [6:0]   delay_count;
  logic [1:0]   delay_phase;
  logic [4:0]   start_step;

  // watch the word clock
  sync_bit activity_sync (.clk(clk), .rst(rst), .in(activity), .out(activity_seen));

  always_ff @(posedge clk) begin
    if (rst) begin
      activity_previous     <= 1'b0;
      silence               <= TIMER_BITS'(CLOCK_TIMEOUT);
      clock_active_previous <= 1'b0;
    end else begin
      activity_previous     <= activity_seen;
      clock_active_previous <= clock_active;
      if (activity_seen != activity_previous)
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
      {lanes_aligned, framed, last_job, host_job, lane_offset, lane_word_delay} <= snapshot_data;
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

  assign event_valid      = lost_pending || word_event_valid;
  assign word_event_ready = event_ready && !lost_pending;
  assign event_cause      = lost_pending ? bcw_pkg::CAUSE_CLOCK_LOST : word_event_data[7:0];
  assign event_host_job   = lost_pending ? host_job : word_event_data[23:8];
  assign event_last_job   = lost_pending ? last_job : word_event_data[39:24];

  // Set a lane delay by reloading DEL_VALUE (zero) and stepping up. The
  // delay line is asynchronous, so LOADN and MOVE are held two cycles each.
  assign delay_busy = delay_state != DELAY_IDLE;

  always_ff @(posedge clk) begin
    delay_loadn <= '1;
    delay_move  <= '0;
    if (rst) begin
      delay_state       <= DELAY_IDLE;
      delay_target_lane <= '0;
      delay_target      <= '0;
      delay_count       <= '0;
      delay_phase       <= '0;
      lane_delay        <= '0;
    end else begin
      delay_phase <= delay_phase + 2'd1;
      case (delay_state)
        DELAY_IDLE: begin
          if (delay_load && delay_lane < 4'(LANES)) begin
            delay_state       <= DELAY_LOAD;
            delay_target_lane <= delay_lane;
            delay_target      <= delay_value;
            delay_phase       <= '0;
          end
        end

        DELAY_LOAD: begin
          delay_loadn[delay_target_lane] <= delay_phase[1];
          delay_count                    <= '0;
          if (delay_phase == 2'd3) begin
            lane_delay[delay_target_lane] <= '0;
            if (delay_target != '0) delay_state <= DELAY_MOVE;
            else                    delay_state <= DELAY_IDLE;
          end
        end

        default: begin
          delay_move[delay_target_lane] <= !delay_phase[1];
          if (delay_phase == 2'd3) begin
            delay_count                   <= delay_count + 7'd1;
            lane_delay[delay_target_lane] <= delay_count + 7'd1;
            if (delay_count + 7'd1 == delay_target) delay_state <= DELAY_IDLE;
          end
        end
      endcase
    end
  end

  // Restart the edge clock divider whenever the forwarded clock appears:
  // stop the edge clock, reset the divider, release it, then restart.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_step    <= '0;
      eclk_stop     <= 1'b0;
      divider_reset <= 1'b0;
    end else begin
      if (clock_active && !clock_active_previous)
        start_step <= 5'd1;
      else if (start_step != '0)
        start_step <= start_step + 5'd1;
      eclk_stop     <= start_step != '0;
      divider_reset <= start_step >= 5'd8 && start_step < 5'd16;
    end
  end

endmodule
