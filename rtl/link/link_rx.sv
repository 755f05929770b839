// Link receiver

module link_rx #(
  parameter int LANES            = 12,
  parameter int RXQ_WORDS        = 1,
  parameter int QUEUE_DEPTH_LOG2 = 10,
  parameter int CLOCK_TIMEOUT    = 500,
  parameter int SNAPSHOT_TIMEOUT = 1000,
  parameter int DELAY_TIMEOUT    = 1000
) (
  // pins
  input  logic                  rx_clk,
  input  logic [LANES-1:0]      rx_data,

  // receive word domain, with the domain reset, the board reset and the
  // domain's hold, which is seen before the domain reset asserts
  output logic                  word_clk,
  input  logic                  word_rst,
  input  logic                  word_board_rst,
  input  logic                  word_hold,

  // receive queue, core domain
  input  logic                  core_clk,
  input  logic                  queue_rst,
  output logic                  rxq_valid,
  input  logic                  rxq_ready,
  output logic [51*RXQ_WORDS-2:0] rxq_entry,

  // control domain
  input  logic                  control_clk,
  input  logic                  control_rst,
  input  logic                  control_board_rst,
  output logic [2:0]            rx_status,
  input  logic                  halt_request,
  output logic                  event_valid,
  input  logic                  event_ready,
  output logic [7:0]            event_cause,
  output logic [15:0]           event_last_job,
  output logic [15:0]           event_host_job,
  output logic                  replay_valid,
  output logic [15:0]           replay_first,
  output logic [15:0]           last_job,
  output logic [15:0]           host_job,
  output logic                  snapshot_timed_out,
  output logic [LANES-1:0][1:0] lane_offset,
  output logic [LANES-1:0][1:0] lane_word_delay,
  output logic [LANES-1:0][6:0] lane_delay,
  input  logic                  delay_load,
  input  logic [3:0]            delay_lane,
  input  logic [6:0]            delay_value,
  output logic                  delay_busy,
  output logic                  delay_timed_out
);

  // The queue holds the same number of words either way.
  localparam int ENTRY_BITS        = 51 * RXQ_WORDS - 1;
  localparam int STORED_BITS       = ENTRY_BITS + 2;
  localparam int ENTRY_DEPTH_LOG2  = QUEUE_DEPTH_LOG2 - (RXQ_WORDS - 1);
  localparam int QUEUE_DEPTH       = 1 << ENTRY_DEPTH_LOG2;
  localparam int SNAPSHOT_BITS     = 4 * LANES + 35;

  logic                   edge_clk;
  logic                   eclk_stop;
  logic                   divider_reset;
  logic                   gearing_wait;
  logic                   word_gearing_wait;
  logic [LANES-1:0]       delayed;
  logic [LANES-1:0]       delay_loadn;
  logic [LANES-1:0]       delay_move;
  logic                   delay_direction;
  logic                   delay_done_toggle;
  logic                   control_delay_request;
  logic [10:0]            control_delay_data;
  logic                   control_delay_ready;
  logic                   control_delay_timed_out;
  logic                   word_delay_request;
  logic [10:0]            word_delay_data;
  logic                   delay_done;
  logic                   delay_response;
  logic [LANES-1:0][3:0]  raw;

  logic                   lane_search;
  logic                   lane_advance;
  logic                   lane_capture;
  logic [LANES-1:0]       lane_locked;
  logic [LANES-1:0]       lane_mark_next;
  logic [4*LANES-1:0]     lane_word;
  logic [4*LANES-1:0]     lane_word_next;
  logic [LANES-1:0][1:0]  word_lane_offset;
  logic [LANES-1:0][1:0]  word_lane_delay;
  logic                   aligned;
  logic                   uniform;

  logic                   retrain;
  logic                   framed;
  logic                   framed_valid;
  logic [47:0]            framed_word;
  logic [47:0]            framed_word_next;
  logic                   flush;
  logic                   flush_clock_lost;
  logic                   link_up;
  logic [15:0]            word_host_job;
  logic                   header_error;
  logic                   halt;
  logic                   word_clock_lost;
  logic                   halt_waiting;
  logic                   halt_ready;
  logic                   word_halt;
  logic                   framer_halt;
  logic                   flush_quiet;

  logic                   queue_valid;
  logic [1:0]             queue_kind;
  logic [47:0]            queue_data;
  logic [ENTRY_DEPTH_LOG2:0] queue_level;
  logic                   entry_valid;
  logic                   entry_ready;
  logic [ENTRY_BITS-1:0]  entry;
  logic                   word_event_push;
  logic [39:0]            word_event_record;
  logic                   word_event_space;
  logic [15:0]            word_last_job;
  logic [3:0]             activity_count;

  logic                   control_clock_lost;
  logic                   snapshot_request;
  logic                   snapshot_ready;
  logic                   snapshot_done;
  logic [SNAPSHOT_BITS-1:0] snapshot_data;
  logic [SNAPSHOT_BITS-1:0] snapshot_source;
  logic [LANES-1:0]       delay_limit;
  logic [3:0]             event_queue_level;
  logic                   snapshot_seen;
  logic                   snapshot_seen_data;
  logic                   control_event_valid;
  logic                   control_event_ready;
  logic [39:0]            control_event_record;

  // clocks
  ECLKSYNCB edge_sync (.ECLKI(rx_clk), .STOP(eclk_stop), .ECLKO(edge_clk));

  CLKDIVF #(.DIV("2.0")) word_divider (
    .CLKI(edge_clk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(word_clk)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) input_delay (
      .A(rx_data[lane]), .LOADN(delay_loadn[lane]), .MOVE(delay_move[lane]),
      .DIRECTION(delay_direction), .Z(delayed[lane]), .CFLAG(delay_limit[lane])
    );

    IDDRX2F deserializer (
      .D(delayed[lane]), .SCLK(word_clk), .ECLK(edge_clk), .RST(divider_reset),
      .ALIGNWD(1'b0),
      .Q3(raw[lane][3]), .Q2(raw[lane][2]), .Q1(raw[lane][1]), .Q0(raw[lane][0])
    );

    link_rx_lane alignment (
      .clk(word_clk), .rst(word_rst),
      .raw(raw[lane]), .search(lane_search), .advance(lane_advance), .capture(lane_capture),
      .locked(lane_locked[lane]), .mark_next(lane_mark_next[lane]),
      .nibble(lane_word[4*lane +: 4]), .nibble_next(lane_word_next[4*lane +: 4]),
      .offset(word_lane_offset[lane]),
      .word_delay(word_lane_delay[lane])
    );
  end

  // Keep the lanes in search until the gearing has restarted. The reset
  // value keeps them there from the word side's reset, before the control
  // side has left its own.
  sync_bit #(.RESET_VALUE(1'b1)) gearing_wait_sync (
    .clk(word_clk), .rst(word_rst), .in(gearing_wait), .out(word_gearing_wait)
  );

  link_rx_train #(.LANES(LANES)) train (
    .clk(word_clk), .rst(word_rst),
    .retrain(retrain), .gearing_wait(word_gearing_wait),
    .lane_locked(lane_locked), .lane_mark_next(lane_mark_next),
    .word(lane_word), .word_next(lane_word_next),
    .lane_search(lane_search), .lane_advance(lane_advance), .lane_capture(lane_capture),
    .aligned(aligned), .uniform(uniform)
  );

  // framing and packets
  link_rx_framer framer (
    .clk(word_clk), .rst(word_rst), .board_rst(word_board_rst), .hold(word_hold),
    .aligned(aligned), .uniform(uniform), .word(lane_word), .word_next(lane_word_next),
    .header_error(header_error), .halt(halt), .control_halt(framer_halt), .clock_lost(word_clock_lost),
    .retrain(retrain), .framed(framed), .out_valid(framed_valid), .out_word(framed_word),
    .out_word_next(framed_word_next),
    .flush(flush), .flush_clock_lost(flush_clock_lost), .flush_quiet(flush_quiet), .link_up(link_up),
    .host_job(word_host_job)
  );

  link_rx_parser #(.LEVEL_BITS(ENTRY_DEPTH_LOG2 + 1), .DEPTH(QUEUE_DEPTH)) parser (
    .clk(word_clk), .rst(word_rst), .board_rst(word_board_rst), .hold(word_hold),
    .in_valid(framed_valid), .in_word(framed_word), .in_word_next(framed_word_next), .flush(flush),
    .link_up(link_up), .clock_lost(flush_clock_lost), .quiet(flush_quiet), .host_job(word_host_job),
    .header_error(header_error), .halt(halt),
    .queue_valid(queue_valid), .queue_kind(queue_kind), .queue_data(queue_data),
    .queue_level(queue_level),
    .event_valid(word_event_push), .event_data(word_event_record),
    .last_good_job(word_last_job)
  );

  // Pair the words for a two-word queue. A word waits at most one cycle for
  // a partner, so the second word of an entry is optional and the first
  // never is. Entries then arrive at half the word rate at most.
  if (RXQ_WORDS == 2) begin : pairs
    logic        held_valid;
    logic [49:0] held;

    always_ff @(posedge word_clk) begin
      if (word_rst)        held_valid <= 1'b0;
      else if (held_valid) held_valid <= 1'b0;
      else                 held_valid <= queue_valid;
      if (!held_valid) held <= {queue_kind, queue_data};
    end

    assign entry_valid = held_valid;
    assign entry       = {queue_kind, queue_data, queue_valid, held};
  end else begin : singles
    assign entry_valid = queue_valid;
    assign entry       = {queue_kind, queue_data};
  end

  // Mark the entries that hold a link event, in the first word or in
  // either word, as they are written. The marks fill spare bits of the
  // queue's block RAMs, and the clock-loss logic reads them instead of
  // decoding the kinds behind the block RAM output.
  logic [1:0] entry_event;

  if (RXQ_WORDS == 2) begin : event_pair
    assign entry_event[1] = entry[49:48] == bcw_pkg::RXQ_EVENT;
    assign entry_event[0] = entry_event[1] || (entry[50] && entry[100:99] == bcw_pkg::RXQ_EVENT);
  end else begin : event_single
    assign entry_event = {2{entry[49:48] == bcw_pkg::RXQ_EVENT}};
  end

  // receive queue
  logic                   fifo_valid;
  logic                   fifo_ready;
  logic [STORED_BITS-1:0] fifo_stored;
  logic                   front_full;
  logic                   front_valid;
  logic                   front_take;
  logic [STORED_BITS-1:0] front_stored;
  logic [ENTRY_BITS-1:0]  front_entry;
  logic                   event_first;
  logic                   event_held;

  async_fifo #(.WIDTH(STORED_BITS), .DEPTH_LOG2(ENTRY_DEPTH_LOG2)) queue (
    .write_clk(word_clk), .write_rst(word_rst),
    .write_valid(entry_valid), .write_ready(entry_ready),
    .write_data({entry_event, entry}), .write_level(queue_level),
    .read_clk(core_clk), .read_rst(queue_rst),
    .read_valid(fifo_valid), .read_ready(fifo_ready), .read_data(fifo_stored)
  );

  // Register the block RAM output once more, in the fabric, before the
  // clock-loss logic and core control read it. The block RAM's clock-to-output
  // leaves no time for logic behind it at the core clock, so the entry takes
  // a cycle longer to reach core control.
  assign fifo_ready = !front_full || front_take;

  always_ff @(posedge core_clk) begin
    if (queue_rst)       front_full <= 1'b0;
    else if (fifo_ready) front_full <= fifo_valid;
    if (fifo_ready) front_stored <= fifo_stored;
  end

  assign front_valid = front_full && !queue_rst;
  assign {event_first, event_held, front_entry} = front_stored;

  // Tell core control of a lost clock from the control domain, because the
  // receiver can report it only once the clock returns. The job numbers are
  // the control side's latest copy of the receiver's.
  logic        loss_request;
  logic [31:0] loss_data;
  logic        loss_ready;
  logic        loss_waiting;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        loss_done;
  logic        loss_response;
  logic        loss_timed_out;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge control_clk) begin
    if (control_rst)                     loss_waiting <= 1'b0;
    else if (control_clock_lost)         loss_waiting <= 1'b1;
    else if (loss_ready)                 loss_waiting <= 1'b0;
  end

  toggle_handshake #(
    .REQUEST_WIDTH(32), .RESPONSE_WIDTH(1)
  ) loss_crossing (
    .source_clk(control_clk), .source_rst(control_rst),
    .source_request(loss_waiting), .source_request_data({last_job, host_job}),
    .source_ready(loss_ready), .source_done(loss_done),
    .source_response_data(loss_response), .source_timed_out(loss_timed_out),
    .destination_clk(core_clk), .destination_rst(queue_rst),
    .destination_request(loss_request), .destination_request_data(loss_data),
    .destination_response_data(1'b0)
  );

  // Once the entries that arrived before the loss are taken, close any open
  // packet with a bad end and follow it with a clock-loss event, as the
  // receiver does when the clock returns.
  // Then drop every entry up to the receiver's next event. When the clock
  // returns, the receiver first parses the words that the stopped clock left
  // in its input stages, and it can finish a packet with a good end that core
  // control must not take, such as the CTU end of a CTU whose jobs were cut.
  typedef enum logic [2:0] {LOSS_IDLE, LOSS_WAIT, LOSS_END, LOSS_EVENT, LOSS_DROP} loss_state_t;

  loss_state_t           loss_state;
  logic [31:0]           loss_jobs;
  logic                  injecting;
  logic                  dropping;

  always_ff @(posedge core_clk) begin
    if (queue_rst) begin
      loss_state <= LOSS_IDLE;
      loss_jobs  <= '0;
    end else begin
      if (loss_request) loss_jobs <= loss_data;
      case (loss_state)
        LOSS_IDLE:  if (loss_request) loss_state <= LOSS_WAIT;
        LOSS_WAIT:  if (!front_valid && !fifo_valid) loss_state <= LOSS_END;
        LOSS_END:   if (rxq_ready) loss_state <= LOSS_EVENT;
        LOSS_EVENT: if (rxq_ready) loss_state <= LOSS_DROP;
        default: begin
          if (loss_request)                               loss_state <= LOSS_END;
          else if (front_valid && event_held && rxq_ready) loss_state <= LOSS_IDLE;
        end
      endcase
    end
  end

  // Replace only the first word and the pairing flag, because core control
  // reads nothing else of a one-word entry.
  assign injecting = loss_state == LOSS_END || loss_state == LOSS_EVENT;

  logic [49:0] loss_word;

  assign loss_word = loss_state == LOSS_END ? {bcw_pkg::RXQ_END, 48'd0}
                                            : {bcw_pkg::RXQ_EVENT, 8'd0, loss_jobs, bcw_pkg::CAUSE_CLOCK_LOST};

  // drop the entries that hold no event
  assign dropping = loss_state == LOSS_DROP && front_valid && !event_held;

  // An event that is the second word of a pair is passed alone, in the place
  // of the first.
  if (RXQ_WORDS == 2) begin : inject_pair
    always_comb begin
      rxq_entry = front_entry;
      if (injecting) rxq_entry[50:0] = {1'b0, loss_word};
      else if (loss_state == LOSS_DROP && !event_first) rxq_entry[50:0] = {1'b0, front_entry[100:51]};
    end
  end else begin : inject_single
    assign rxq_entry = injecting ? loss_word : front_entry;
  end

  assign rxq_valid  = injecting || (front_valid && !dropping);
  assign front_take = (rxq_ready && !injecting) || dropping;

  // The parser keeps entries in reserve, so a refused write is a design error.
`ifndef SYNTHESIS
  initial
    if (RXQ_WORDS != 1 && RXQ_WORDS != 2)
      $fatal(1, "link_rx: RXQ_WORDS must be 1 or 2");

  // check the event marks against the kinds that they stand for
  logic event_second_live;

  if (RXQ_WORDS == 2) begin : second_live
    assign event_second_live = front_entry[50] && front_entry[100:99] == bcw_pkg::RXQ_EVENT;
  end else begin : single_live
    assign event_second_live = 1'b0;
  end

  always @(posedge core_clk)
    if (!queue_rst && front_valid
        && (event_first != (front_entry[49:48] == bcw_pkg::RXQ_EVENT)
            || event_held != (front_entry[49:48] == bcw_pkg::RXQ_EVENT || event_second_live)))
      $error("link_rx: event marks of a queue entry differ from its kinds");

  // While the domain is held the read side is in reset, and its pointer's
  // return to 0 can show the word side a full queue until its own reset.
  always @(posedge word_clk) begin
    if (!word_rst && !word_hold && entry_valid && !entry_ready)
      $error("link_rx: receive queue write refused");
    if (!word_board_rst && word_event_push && !word_event_space)
      $warning("link_rx: event crossing full, event dropped");
  end

  // A receive reset alone finds every far side of the word domain closed:
  // the queue's read side and the control side in reset, and the word
  // side's own hold seen, unless its clock is stopped. Each far side leaves
  // reset only after the word side has.
  logic    word_clock_started;
  realtime word_edge_time;

  always @(posedge word_clk) begin
    word_clock_started <= 1'b1;
    word_edge_time     <= $realtime;
  end

  always @(posedge word_rst)
    if (!word_board_rst && (!queue_rst || !control_rst
                            || (!word_hold && word_clock_started && $realtime - word_edge_time < 20ns)))
      $error("link_rx: receive reset asserted before its far sides were held");

  always @(negedge queue_rst)
    if (word_rst) $error("link_rx: queue read side released before the word side");

  always @(negedge control_rst)
    if (word_rst) $error("link_rx: control side released before the word side");

  always @(negedge control_board_rst)
    if (word_board_rst) $error("link_rx: event queue read side released before the word side's board reset");

  // A halt request reaches the word side within a few of its cycles once the
  // clock runs, long before the lanes can align on new training, so it never
  // meets lanes that aligned after it was made. The time kept is that of the
  // latest request that the crossing carries.
  realtime halt_asked_time;
  realtime halt_sent_time;
  realtime aligned_time;
  logic    aligned_previous;

  always @(posedge control_clk) begin
    if (halt_request)                halt_asked_time <= $realtime;
    if (halt_waiting && halt_ready) halt_sent_time  <= halt_asked_time;
  end

  always @(posedge word_clk) begin
    aligned_previous <= aligned;
    if (aligned && !aligned_previous) aligned_time <= $realtime;
    if (!word_rst && !word_hold && framer_halt && aligned && aligned_time > halt_sent_time)
      $error("link_rx: halt request reached lanes that aligned after it was made");
  end

  // A gearing restart moves every word boundary, so lanes that aligned
  // before it must not stay aligned after it. The alignment's time is read
  // from its second cycle, once it has been stored.
  realtime restart_end_time;

  always @(negedge eclk_stop) restart_end_time <= $realtime;

  always @(posedge word_clk)
    if (!word_rst && aligned && aligned_previous && aligned_time < restart_end_time)
      $error("link_rx: lanes aligned before a gearing restart are still aligned after it");
`endif

  // Leave these outputs open. The delay limit flag is not needed because
  // the delay steps keep their own copy of every tap.
  logic unused;
  assign unused = &{1'b0, delay_limit, event_queue_level, snapshot_seen, snapshot_seen_data,
                    delay_done, delay_response};

  // events to the control domain
  // Events beyond eight waiting in the control crossing are lost there, and
  // the receive queue still carries the latest one. The crossing is cleared
  // only with the board, so an event raised before a receive reset is still
  // counted. It takes nothing while the domain is held, which covers the
  // assertion of the receive reset, so that reset cannot write part of an
  // event.
  async_fifo #(.WIDTH(40), .DEPTH_LOG2(3)) event_queue (
    .write_clk(word_clk), .write_rst(word_board_rst),
    .write_valid(word_event_push && !word_hold), .write_ready(word_event_space),
    .write_data(word_event_record), .write_level(event_queue_level),
    .read_clk(control_clk), .read_rst(control_board_rst),
    .read_valid(control_event_valid), .read_ready(control_event_ready),
    .read_data(control_event_record)
  );

  // clock activity and clock loss
  always_ff @(posedge word_clk) begin
    if (word_rst) activity_count <= '0;
    else          activity_count <= activity_count + 4'd1;
  end

  sync_pulse clock_lost_sync (
    .source_clk(control_clk), .source_rst(control_rst), .source_pulse(control_clock_lost),
    .destination_clk(word_clk), .destination_rst(word_rst),
    .destination_pulse(word_clock_lost)
  );

  // Send a retrain request or a packet sent with no credit to the framer,
  // which takes the lanes back to training. The request waits while the word
  // clock is absent, so a second one is kept here instead of toggling it
  // back. The hold clears both, so no request crosses a receive reset.
  /* verilator lint_off UNUSEDSIGNAL */
  logic halt_done;
  logic halt_response;
  logic halt_timed_out;
  logic halt_seen_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge control_clk) begin
    if (control_rst)       halt_waiting <= 1'b0;
    else if (halt_request) halt_waiting <= 1'b1;
    else if (halt_ready)   halt_waiting <= 1'b0;
  end

  toggle_handshake #(
    .REQUEST_WIDTH(1), .RESPONSE_WIDTH(1)
  ) halt_crossing (
    .source_clk(control_clk), .source_rst(control_rst),
    .source_request(halt_waiting), .source_request_data(1'b0),
    .source_ready(halt_ready), .source_done(halt_done),
    .source_response_data(halt_response), .source_timed_out(halt_timed_out),
    .destination_clk(word_clk), .destination_rst(word_rst),
    .destination_request(word_halt), .destination_request_data(halt_seen_data),
    .destination_response_data(1'b0)
  );

  // Register the request once more, so that the framer reads it from a flop
  // and not behind the word reset's gate.
  always_ff @(posedge word_clk) framer_halt <= word_halt;

  // Gather the snapshot a cycle early, so that the lanes, framer and parser
  // need not sit next to the crossing.
  always_ff @(posedge word_clk) begin
    snapshot_source <= {delay_done_toggle, aligned, framed, word_last_job, word_host_job,
                        word_lane_offset, word_lane_delay};
  end

  // status snapshot
  toggle_handshake #(
    .REQUEST_WIDTH(1), .RESPONSE_WIDTH(SNAPSHOT_BITS), .TIMEOUT(SNAPSHOT_TIMEOUT)
  ) snapshot (
    .source_clk(control_clk), .source_rst(control_rst),
    .source_request(snapshot_request), .source_request_data(1'b0),
    .source_ready(snapshot_ready), .source_done(snapshot_done),
    .source_response_data(snapshot_data), .source_timed_out(snapshot_timed_out),
    .destination_clk(word_clk), .destination_rst(word_rst),
    .destination_request(snapshot_seen), .destination_request_data(snapshot_seen_data),
    .destination_response_data(snapshot_source)
  );

  // Lane delay requests. The delay lines keep their taps through a receive
  // reset, so both ends of this crossing are cleared only by the board reset.
  toggle_handshake #(
    .REQUEST_WIDTH(11), .RESPONSE_WIDTH(1), .TIMEOUT(DELAY_TIMEOUT)
  ) delay_crossing (
    .source_clk(control_clk), .source_rst(control_board_rst),
    .source_request(control_delay_request), .source_request_data(control_delay_data),
    .source_ready(control_delay_ready), .source_done(delay_done),
    .source_response_data(delay_response), .source_timed_out(control_delay_timed_out),
    .destination_clk(word_clk), .destination_rst(word_board_rst),
    .destination_request(word_delay_request), .destination_request_data(word_delay_data),
    .destination_response_data(1'b0)
  );

  link_rx_delay #(.LANES(LANES)) delay_steps (
    .clk(word_clk), .rst(word_board_rst),
    .request(word_delay_request), .request_lane(word_delay_data[10:7]),
    .request_value(word_delay_data[6:0]), .done_toggle(delay_done_toggle),
    .loadn(delay_loadn), .move(delay_move), .direction(delay_direction)
  );

  link_rx_control #(
    .LANES(LANES), .CLOCK_TIMEOUT(CLOCK_TIMEOUT), .DELAY_TIMEOUT(DELAY_TIMEOUT)
  ) control (
    .clk(control_clk), .rst(control_rst), .board_rst(control_board_rst),
    .activity(activity_count[3]), .clock_lost(control_clock_lost),
    .snapshot_request(snapshot_request), .snapshot_ready(snapshot_ready),
    .snapshot_done(snapshot_done), .snapshot_data(snapshot_data),
    .word_event_valid(control_event_valid), .word_event_ready(control_event_ready),
    .word_event_data(control_event_record),
    .event_valid(event_valid), .event_ready(event_ready), .event_cause(event_cause),
    .event_last_job(event_last_job), .event_host_job(event_host_job),
    .replay_valid(replay_valid), .replay_first(replay_first),
    .rx_status(rx_status), .last_job(last_job), .host_job(host_job),
    .lane_offset(lane_offset), .lane_word_delay(lane_word_delay),
    .delay_load(delay_load), .delay_lane(delay_lane), .delay_value(delay_value),
    .delay_busy(delay_busy), .delay_timed_out(delay_timed_out), .lane_delay(lane_delay),
    .delay_request(control_delay_request), .delay_request_data(control_delay_data),
    .delay_ready(control_delay_ready), .delay_request_timed_out(control_delay_timed_out),
    .eclk_stop(eclk_stop), .divider_reset(divider_reset), .gearing_wait(gearing_wait)
  );

endmodule

// Lane delay steps in the receive word domain
// The delay steps serve only the receiver above, so they share its file.
/* verilator lint_off DECLFILENAME */
module link_rx_delay #(
  parameter int LANES        = 12,
  parameter int PHASE_CYCLES = 4,
  parameter int LOAD_CYCLES  = 8
) (
  /* verilator lint_on DECLFILENAME */
  input  logic                  clk,
  input  logic                  rst,

  // request from the control domain, one at a time
  input  logic                  request,
  input  logic [3:0]            request_lane,
  input  logic [6:0]            request_value,
  output logic                  done_toggle,

  // delay lines
  output logic [LANES-1:0]      loadn,
  output logic [LANES-1:0]      move,
  output logic                  direction
);

  typedef enum logic [2:0] {LOAD, IDLE, SELECT, HIGH, LOW} state_t;

  state_t                state;
  logic [3:0]            phase;
  logic                  phase_last;
  logic                  waiting;
  logic [3:0]            waiting_lane;
  logic [6:0]            waiting_value;
  logic [LANES-1:0]      lane_select;
  logic                  working;
  logic [6:0]            target;
  logic [6:0]            current;
  logic                  at_target;
  logic [LANES-1:0][6:0] tap;

  // keep a request that arrives during the reset load
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting       <= 1'b0;
      waiting_lane  <= '0;
      waiting_value <= '0;
    end else if (request) begin
      waiting       <= 1'b1;
      waiting_lane  <= request_lane;
      waiting_value <= request_value;
    end else if (state == IDLE) begin
      waiting <= 1'b0;
    end
  end

  // Compare the tap with its target a cycle ahead. The tap changes only at
  // the end of a phase, and the compare is read only at the end of the next
  // one, so the registered result is always up to date when it is read.
  always_ff @(posedge clk) at_target <= current == target;

  // A reset pulls every LOADN low, which returns each tap to DEL_VALUE (0),
  // so the taps and their copies here agree from the start. A lane then
  // moves one step per MOVE pulse, with DIRECTION settled a phase before
  // the pulse. The moving lane's tap is worked on in its own register.
  always_ff @(posedge clk) begin
    loadn <= '1;
    move  <= '0;
    if (rst) begin
      state       <= LOAD;
      phase       <= '0;
      phase_last  <= PHASE_CYCLES == 1;
      lane_select <= '0;
      working     <= 1'b0;
      target      <= '0;
      current     <= '0;
      direction   <= 1'b0;
      done_toggle <= 1'b0;
      loadn       <= '0;
    end else begin
      phase      <= phase + 4'd1;
      phase_last <= phase == 4'(PHASE_CYCLES - 2);
      case (state)
        LOAD: begin
          loadn <= '0;
          if (phase == 4'(LOAD_CYCLES - 1)) state <= IDLE;
        end

        IDLE: begin
          if (waiting) begin
            lane_select <= LANES'(1) << waiting_lane;
            working     <= 1'b1;
            target      <= waiting_value;
            current     <= tap[waiting_lane];
            state       <= SELECT;
          end
        end

        SELECT: begin
          direction  <= target < current;
          phase      <= '0;
          phase_last <= PHASE_CYCLES == 1;
          state      <= LOW;
        end

        HIGH: begin
          move <= lane_select;
          if (phase_last) begin
            phase      <= '0;
            phase_last <= PHASE_CYCLES == 1;
            state      <= LOW;
          end
        end

        default: begin
          if (phase_last) begin
            phase      <= '0;
            phase_last <= PHASE_CYCLES == 1;
            if (at_target) begin
              state       <= IDLE;
              working     <= 1'b0;
              done_toggle <= !done_toggle;
            end else begin
              state   <= HIGH;
              current <= direction ? current - 7'd1 : current + 7'd1;
            end
          end
        end
      endcase
    end
  end

  // Copy the moving lane's tap in every cycle of its move. IDLE alone reads
  // the copies, and the move ends with the tap at its target, so every copy
  // that IDLE reads is the one that the move left.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++)
      if (rst)                           tap[i] <= '0;
      else if (working && lane_select[i]) tap[i] <= current;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && state == LOW && phase_last
        && (at_target != (current == target) || phase != 4'(PHASE_CYCLES - 1)))
      $error("link_rx_delay: early tap compare or phase flag out of date");
`endif

endmodule
