`timescale 1ps / 1ps
// Link receiver testbench

module link_rx_tb #(
  parameter int RXQ_WORDS = 1
);

  import bcw_pkg::*;

  localparam int LANES       = 12;
  localparam int UNIT        = 1666;
  localparam int CONTROL_HALF = 10000;
  localparam int CORE_HALF   = 4167;
  localparam int TRAIN_WORDS = 2100;
  localparam int MARKER_GAP  = 4096;
  localparam int END_LENGTHS [2] = '{1, 4};

  localparam logic [3:0] TRAINING [16] = '{4'h0, 4'hF, 4'h0, 4'hF, 4'h0, 4'hF, 4'h0, 4'hF,
                                           4'h0, 4'hF, 4'h0, 4'hF, 4'h1, 4'h3, 4'h7, 4'hE};

  // Lane skew in bit times (up to 2 bits plus up to 2 words) and the edge
  // offset of each lane inside its bit, in picoseconds.
  localparam int SKEW_BITS [LANES] = '{0, 5, 10, 2, 9, 4, 1, 8, 6, 3, 7, 10};
  localparam int EDGE_PS   [LANES] = '{300, 420, 180, 500, 100, 350, 250, 450, 150, 300, 400, 200};

  // device under test
  logic                  rx_clk = 1'b0;
  logic [LANES-1:0]      rx_data = '0;
  logic                  word_clk;
  logic                  word_rst;
  logic                  core_clk = 1'b0;
  logic                  queue_rst;
  logic                  rxq_valid;
  logic                  rxq_ready;
  logic [51*RXQ_WORDS-2:0] rxq_entry;
  logic [1:0]            rxq_kind;
  logic [47:0]           rxq_data;
  logic                  rxq_second;
  logic [1:0]            rxq_kind1;
  logic [47:0]           rxq_data1;
  logic                  control_clk = 1'b0;
  logic                  control_rst;
  logic [2:0]            rx_status;
  logic                  halt_request = 1'b0;
  logic                  event_valid;
  logic [7:0]            event_cause;
  logic [15:0]           event_last_job;
  logic [15:0]           event_host_job;
  logic [15:0]           last_job;
  logic                  replay_valid;
  logic [15:0]           replay_first;
  logic [15:0]           host_job;
  logic                  snapshot_timed_out;
  logic [LANES-1:0][1:0] lane_offset;
  logic [LANES-1:0][1:0] lane_word_delay;
  logic [LANES-1:0][6:0] lane_delay;
  logic                  delay_load = 1'b0;
  logic [3:0]            delay_lane = '0;
  logic [6:0]            delay_value = '0;
  logic                  delay_busy;
  logic                  delay_timed_out;
  logic                  reset_request = 1'b1;
  logic                  board_request = 1'b1;
  logic                  hold_request = 1'b1;
  logic                  close = 1'b1;
  logic [2:0]            hold_delay = '1;
  logic                  hold;
  logic                  word_board_rst;
  logic                  word_hold;
  logic                  core_board_rst;
  logic                  control_chain;
  logic                  word_board_in_reset;
  logic                  control_board_rst;

  link_rx #(.RXQ_WORDS(RXQ_WORDS)) dut (
    .rx_clk(rx_clk), .rx_data(rx_data),
    .word_clk(word_clk), .word_rst(word_rst), .word_board_rst(word_board_rst), .word_hold(word_hold),
    .core_clk(core_clk), .queue_rst(queue_rst),
    .rxq_valid(rxq_valid), .rxq_ready(rxq_ready), .rxq_entry(rxq_entry),
    .control_clk(control_clk), .control_rst(control_rst),
    .control_board_rst(control_board_rst), .rx_status(rx_status), .halt_request(halt_request),
    .event_valid(event_valid), .event_ready(1'b1),
    .event_cause(event_cause), .event_last_job(event_last_job), .event_host_job(event_host_job),
    .replay_valid(replay_valid), .replay_first(replay_first), .last_job(last_job), .host_job(host_job), .snapshot_timed_out(snapshot_timed_out),
    .lane_offset(lane_offset), .lane_word_delay(lane_word_delay), .lane_delay(lane_delay),
    .delay_load(delay_load), .delay_lane(delay_lane), .delay_value(delay_value),
    .delay_busy(delay_busy), .delay_timed_out(delay_timed_out)
  );

  // Resets as the sequencer gives them: the close, a control register,
  // first closes the queue's read side and the word side's outputs, the hold
  // then closes the control side, and only then does the domain reset reach
  // the word side. Both are released once the word side has left reset. The
  // board reset asserts everything at once.
  always @(posedge control_clk) begin
    close      <= hold_request;
    hold_delay <= {hold_delay[1:0], hold_request};
  end

  assign hold = close && hold_delay[2];

  reset_sync word_reset (.clk(word_clk), .async_reset(reset_request || board_request), .reset(word_rst));
  reset_sync word_board_reset (.clk(word_clk), .async_reset(board_request), .reset(word_board_rst));
  reset_sync core_board_reset (.clk(core_clk), .async_reset(board_request), .reset(core_board_rst));
  reset_sync control_reset (.clk(control_clk), .async_reset(board_request), .reset(control_chain));

  domain_reset_sync queue_reset (.clk(core_clk), .board_rst(core_board_rst), .request(close), .reset(queue_rst));
  sync_bit #(.RESET_VALUE(1'b1)) word_hold_sync (.clk(word_clk), .rst(word_board_rst), .in(close), .out(word_hold));
  sync_bit #(.RESET_VALUE(1'b1)) word_board_seen (.clk(control_clk), .rst(control_chain), .in(word_board_rst),
                                                   .out(word_board_in_reset));

  assign control_rst       = control_chain || hold;
  assign control_board_rst = control_chain || word_board_in_reset;

  task automatic receive_reset_assert();
    hold_request = 1'b1;
    repeat (5) @(posedge control_clk);
    reset_request = 1'b1;
  endtask

  task automatic receive_reset_release();
    reset_request = 1'b0;
    board_request = 1'b0;
    wait (!word_rst);
    repeat (3) @(posedge control_clk);
    hold_request = 1'b0;
  endtask

  always #(CONTROL_HALF) control_clk = ~control_clk;
  always #(CORE_HALF) core_clk = ~core_clk;

  // model taps
  int taps [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : tap_copy
    always @(dut.lanes[lane].input_delay.tap) taps[lane] = dut.lanes[lane].input_delay.tap;
  end

  function automatic int tap_of(input int lane);
    return taps[lane];
  endfunction

  // results
  int passed = 0;
  int failed = 0;
  int entry_errors = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("[%0t ns] PASS %s", $time / 1000, what);
    end else begin
      failed++;
      $display("[%0t ns] FAIL %s", $time / 1000, what);
    end
  endtask

  // reference CRC, bytewise
  function automatic logic [31:0] crc_bytes(input logic [31:0] crc, input logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [31:0] crc_link_word(input logic [31:0] crc, input logic [47:0] word);
    for (int b = 0; b < 6; b++)
      crc = crc_bytes(crc, word[8*b +: 8]);
    return crc;
  endfunction

  // host model
  typedef enum int {SEND_HEADER, SEND_PAYLOAD, SEND_CRC, SEND_IDLE} send_kind_t;

  typedef struct {
    send_kind_t  kind;
    logic [47:0] word;
    bit          good;
    bit          jobs;
    logic [15:0] last_job;
    logic [3:0]  packet;
  } send_t;

  typedef enum int {HOST_TRAINING, HOST_FRAMED} host_mode_t;
  typedef enum int {RX_HUNT, RX_CHECK, RX_FRAMED, RX_LOST} receiver_t;

  send_t       pending [$];
  host_mode_t  host_mode = HOST_TRAINING;
  receiver_t   receiver = RX_LOST;
  int          training_words = 0;
  int          since_marker = 0;
  bit          drop_marker = 1'b0;
  bit          spoil_marker = 1'b0;
  bit          clock_running = 1'b1;
  bit          in_packet = 1'b0;
  logic [15:0] sequence_number = '0;
  logic [15:0] next_job = '0;
  logic [15:0] issued_job = 16'hFFFF;
  logic [15:0] expected_last_good = 16'hFFFF;
  logic [15:0] expected_marker_job = 16'hFFFF;
  longint      words_sent = 0;

  // expected receive queue
  typedef struct {
    logic [1:0]  kind;
    logic [47:0] data;
    bit          optional;
    bit          any_value;
    bit          repeated;
  } expect_t;

  expect_t     expected [$];
  logic [15:0] expected_replays [$];
  logic [15:0] seen_replays [$];
  logic [39:0] expected_events [$];
  logic [39:0] expected_control [$];
  logic [39:0] seen_control [$];

  function automatic void expect_entry(input logic [1:0] kind, input logic [47:0] data);
    expected.push_back('{kind, data, 1'b0, 1'b0, 1'b0});
  endfunction

  function automatic void expect_event(input logic [7:0] cause, input bit to_control);
    logic [39:0] record;
    record = {expected_last_good, expected_marker_job, cause};
    expected_events.push_back(record);
    if (to_control) expected_control.push_back(record);
  endfunction

  // next link word, with markers every 4,096 words once framed
  function automatic logic [47:0] next_word();
    logic [47:0] word;
    send_t       item;
    words_sent++;
    if (host_mode == HOST_TRAINING) begin
      word = {12{TRAINING[training_words % 16]}};
      training_words++;
      if (training_words >= TRAIN_WORDS) begin
        host_mode    = HOST_FRAMED;
        since_marker = 0;
        receiver     = RX_HUNT;
      end
      return word;
    end

    if (since_marker == 0) begin
      if (drop_marker) begin
        drop_marker = 1'b0;
        word        = '0;
        if (receiver == RX_FRAMED) begin
          if (in_packet) expect_entry(RXQ_END, 48'd0);
          expect_event(CAUSE_FRAMING_LOST, 1'b1);
        end
        receiver = RX_LOST;
      end else if (spoil_marker) begin
        // one bit wrong, so that the word is neither a marker nor uniform
        spoil_marker = 1'b0;
        word         = {issued_job, MARKER_PATTERN ^ 32'h0000_0100};
        if (receiver != RX_LOST) begin
          if (in_packet && receiver == RX_FRAMED) expect_entry(RXQ_END, 48'd0);
          expect_event(CAUSE_FRAMING_LOST, 1'b1);
        end
        receiver = RX_LOST;
      end else begin
        word = {issued_job, MARKER_PATTERN};
        if (receiver == RX_HUNT) begin
          receiver = RX_CHECK;
        end else if (receiver == RX_CHECK) begin
          receiver            = RX_FRAMED;
          expected_marker_job = issued_job;
          expect_event(CAUSE_LINK_UP, 1'b1);
        end else if (receiver == RX_FRAMED) begin
          expected_marker_job = issued_job;
        end
      end
    end else if (pending.size() != 0) begin
      item = pending.pop_front();
      word = item.word;
      if (receiver == RX_FRAMED && item.packet == PKT_REPLAY) begin
        // a replay request goes to the control side alone
        if (item.kind == SEND_CRC && item.good) expected_replays.push_back(item.last_job);
        if (item.kind == SEND_CRC && !item.good) begin
          expect_event(CAUSE_CRC_ERROR, 1'b1);
          receiver = RX_LOST;
        end
      end else if (receiver == RX_FRAMED) begin
        case (item.kind)
          SEND_HEADER: begin
            expect_entry(RXQ_HEADER, word);
            in_packet = 1'b1;
          end
          SEND_PAYLOAD: expect_entry(RXQ_PAYLOAD, word);
          SEND_IDLE: ;
          default: begin
            // a picture too narrow for the window store is refused
            bit narrow;
            narrow = item.good && item.packet == PKT_PICTURE && item.last_job < 16'd128;
            expect_entry(RXQ_END, {47'd0, item.good && !narrow});
            in_packet = 1'b0;
            if (item.good && item.jobs) expected_last_good = item.last_job;
            // the receiver drops framing at a bad packet and waits for training
            if (!item.good) begin
              expect_event(CAUSE_CRC_ERROR, 1'b1);
              receiver = RX_LOST;
            end else if (narrow) begin
              expect_event(CAUSE_PICTURE, 1'b1);
              receiver = RX_LOST;
            end
          end
        endcase
      end
    end else begin
      word = '0;
    end
    since_marker = (since_marker + 1) % MARKER_GAP;
    return word;
  endfunction

  // serialize at 600 Mb/s with the lane skews, clock edges in mid-bit
  logic [47:0]      history [16];
  longint           unit_count = 0;
  logic [LANES-1:0] lane_value = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : drivers
    always @(lane_value[lane]) rx_data[lane] <= #(EDGE_PS[lane]) lane_value[lane];
  end

  initial begin
    forever begin
      if (!clock_running) wait (clock_running);
      if (unit_count % 4 == 0)
        history[(unit_count / 4) % 16] = next_word();
      for (int lane = 0; lane < LANES; lane++) begin
        longint bit_index;
        logic   value;
        bit_index = unit_count - SKEW_BITS[lane];
        value = bit_index < 0 ? 1'b0 : history[(bit_index / 4) % 16][4 * lane + int'(bit_index % 4)];
        lane_value[lane] = value;
      end
      #(UNIT / 2);
      rx_clk = ~rx_clk;
      #(UNIT - UNIT / 2);
      unit_count++;
    end
  end

  // packets
  task automatic send_packet(input logic [3:0] kind, input logic [47:0] payload [$],
                             input bit corrupt);
    logic [47:0] header;
    logic [31:0] crc;
    logic [15:0] last_in_packet;
    header = {kind, 12'd0, sequence_number, 16'(payload.size())};
    sequence_number++;
    crc = crc_link_word(32'hFFFFFFFF, header);
    foreach (payload[i]) crc = crc_link_word(crc, payload[i]);
    last_in_packet = kind == PKT_JOBS ? payload[payload.size() - 4][15:0] : payload[0][15:0];
    if (corrupt) payload[payload.size() > 1 ? 1 : 0] = payload[payload.size() > 1 ? 1 : 0] ^ 48'h000100000000;
    pending.push_back('{SEND_HEADER, header, 1'b0, 1'b0, 16'd0, kind});
    foreach (payload[i]) pending.push_back('{SEND_PAYLOAD, payload[i], 1'b0, 1'b0, 16'd0, kind});
    pending.push_back('{SEND_CRC, {16'd0, ~crc}, !corrupt, kind == PKT_JOBS, last_in_packet, kind});
  endtask

  function automatic logic [47:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  task automatic send_random(input logic [3:0] kind, input int length, input bit corrupt);
    logic [47:0] payload [$];
    for (int i = 0; i < length; i++) payload.push_back(random_word());
    send_packet(kind, payload, corrupt);
  endtask

  // A refused group keeps its header in the queue and writes none of its
  // payload, and its end is bad.
  task automatic send_group(input bit list, input logic [7:0] group, input logic [7:0] row, input bit refused);
    logic [47:0] payload [$];
    logic [47:0] header;
    logic [31:0] crc;
    payload.push_back({24'd0, row, group, 7'd0, list});
    for (int i = 0; i < 5 * WINDOW_ROWS; i++) payload.push_back(random_word());
    if (!refused) begin
      send_packet(PKT_GROUP, payload, 1'b0);
      return;
    end
    header = {PKT_GROUP, 12'd0, sequence_number, 16'(payload.size())};
    sequence_number++;
    crc = crc_link_word(32'hFFFFFFFF, header);
    foreach (payload[i]) crc = crc_link_word(crc, payload[i]);
    pending.push_back('{SEND_HEADER, header, 1'b0, 1'b0, 16'd0, PKT_GROUP});
    foreach (payload[i]) pending.push_back('{SEND_IDLE, payload[i], 1'b0, 1'b0, 16'd0, PKT_GROUP});
    pending.push_back('{SEND_CRC, {16'd0, ~crc}, 1'b0, 1'b0, 16'd0, PKT_GROUP});
  endtask

  task automatic send_jobs(input int records, input bit corrupt);
    logic [47:0] payload [$];
    for (int r = 0; r < records; r++) begin
      payload.push_back({random_word()} & 48'hFFFF_FFFF_0000 | {32'd0, next_job});
      payload.push_back(random_word());
      payload.push_back(random_word());
      payload.push_back(random_word());
      issued_job = next_job;
      next_job++;
    end
    send_packet(PKT_JOBS, payload, corrupt);
  endtask

  task automatic send_gap(input int words);
    repeat (words) pending.push_back('{SEND_IDLE, 48'd0, 1'b0, 1'b0, 16'd0, PKT_IDLE});
  endtask

  task automatic wait_sent();
    wait (pending.size() == 0);
    #(200 * UNIT);
  endtask

  task automatic retrain_host();
    pending.delete();
    in_packet       = 1'b0;
    training_words  = 0;
    sequence_number = '0;
    host_mode      = HOST_TRAINING;
    receiver       = RX_LOST;
  endtask

  // let the last words expected and any words after them arrive or not,
  // then a bad end
  function automatic void expect_cut_packet(input int in_flight);
    for (int i = 0; i < in_flight && i < expected.size(); i++) begin
      expected[expected.size() - 1 - i].optional = 1'b1;
      expected[expected.size() - 1 - i].any_value = 1'b1;
    end
    expected.push_back('{RXQ_PAYLOAD, 48'd0, 1'b1, 1'b1, 1'b1});
    expect_entry(RXQ_END, 48'd0);
  endfunction

  // one control cycle of a retrain request or a credit violation
  task automatic pulse_halt();
    @(posedge control_clk) halt_request <= 1'b1;
    @(posedge control_clk) halt_request <= 1'b0;
  endtask

  task automatic wait_framed(input string what);
    longint limit;
    limit = words_sent + 3 * MARKER_GAP;
    wait (receiver == RX_FRAMED || words_sent > limit);
    #(400 * UNIT);
    check(receiver == RX_FRAMED && rx_status == 3'b111, {what, ": framed, status 111"});
  endtask

  // receive queue checker
  bit stall_core = 1'b0;

  always_ff @(posedge core_clk) rxq_ready <= !stall_core && ($urandom_range(99) < 97);

  function automatic string kind_name(input logic [1:0] kind);
    case (kind)
      RXQ_HEADER:  return "HEADER";
      RXQ_PAYLOAD: return "PAYLOAD";
      RXQ_END:     return "END";
      default:     return "EVENT";
    endcase
  endfunction

  function automatic void entry_error(input string message);
    entry_errors++;
    if (entry_errors <= 20) $display("[%0t ns] queue: %s", $time / 1000, message);
  endfunction

  // unpack the entry: {kind1, word1, valid1, kind0, word0} or {kind0, word0}
  assign {rxq_kind, rxq_data} = rxq_entry[49:0];

  if (RXQ_WORDS == 2) begin : second_word
    assign {rxq_kind1, rxq_data1, rxq_second} = rxq_entry[100:50];
  end else begin : one_word
    assign {rxq_kind1, rxq_data1, rxq_second} = '0;
  end

  task automatic take_word(input logic [1:0] kind, input logic [47:0] data);
    if (kind == RXQ_EVENT) begin
      if (expected_events.size() == 0)
        entry_error($sformatf("unexpected event %h", data[39:0]));
      else if (expected_events[0] != data[39:0])
        entry_error($sformatf("event %h, expected %h", data[39:0], expected_events.pop_front()));
      else
        void'(expected_events.pop_front());
    end else begin
      bit done;
      done = 1'b0;
      while (!done) begin
        if (expected.size() == 0) begin
          entry_error($sformatf("unexpected %s %h", kind_name(kind), data));
          done = 1'b1;
        end else if (expected[0].optional) begin
          if (kind == RXQ_PAYLOAD && (expected[0].any_value || expected[0].data == data)) begin
            if (!expected[0].repeated) void'(expected.pop_front());
            done = 1'b1;
          end else begin
            void'(expected.pop_front());
          end
        end else begin
          if (expected[0].kind != kind || expected[0].data != data)
            entry_error($sformatf("%s %h, expected %s %h", kind_name(kind), data,
                                  kind_name(expected[0].kind), expected[0].data));
          void'(expected.pop_front());
          done = 1'b1;
        end
      end
    end
  endtask

  longint entries_taken = 0;
  longint words_taken = 0;

  always @(posedge core_clk) begin
    if (queue_rst && rxq_valid) entry_error("valid during reset");
    if (!queue_rst && rxq_valid && rxq_ready) begin
      entries_taken++;
      words_taken += 1 + int'(rxq_second);
      take_word(rxq_kind, rxq_data);
      if (rxq_second) take_word(rxq_kind1, rxq_data1);
    end
  end

  // queue level peak, in entries
  int level_peak = 0;

  always @(posedge word_clk)
    if (!word_rst && int'(dut.queue_level) > level_peak) level_peak = int'(dut.queue_level);

  // first entry after each reset of the queue
  bit          first_seen = 1'b0;
  logic [1:0]  first_kind;
  logic [47:0] first_data;

  always @(posedge core_clk) begin
    if (queue_rst)
      first_seen <= 1'b0;
    else if (!first_seen && rxq_valid && rxq_ready) begin
      first_seen <= 1'b1;
      first_kind <= rxq_kind;
      first_data <= rxq_data;
    end
  end

  // control-domain events
  longint control_event_time [$];

  always @(posedge control_clk)
    if (replay_valid) begin
      seen_replays.push_back(replay_first);
      $display("[%0t ns] replay request from %0d", $time / 1000, replay_first);
    end

  always @(posedge control_clk) begin
    if (!control_rst && event_valid) begin
      seen_control.push_back({event_last_job, event_host_job, event_cause});
      control_event_time.push_back($time);
      $display("[%0t ns] control event cause %0d last job %h host job %h", $time / 1000,
               event_cause, event_last_job, event_host_job);
    end
  end

  // end of a scenario
  int errors_before = 0;

  task automatic finish_scenario(input string what);
    longint limit;
    limit = $time + 40_000_000;
    wait ((expected.size() == 0 && expected_events.size() == 0) || $time > limit);
    #(2000 * UNIT);
    while (expected.size() != 0 && expected[0].optional) void'(expected.pop_front());
    check(entry_errors == errors_before && expected.size() == 0 && expected_events.size() == 0,
          $sformatf("%s: queue contents (%0d left, %0d events left, %0d errors)", what,
                    expected.size(), expected_events.size(), entry_errors - errors_before));
    check(seen_control == expected_control,
          $sformatf("%s: control events (%0d seen, %0d expected)", what, seen_control.size(),
                    expected_control.size()));
    if (seen_control != expected_control) begin
      foreach (seen_control[i]) $display("  seen %h", seen_control[i]);
      foreach (expected_control[i]) $display("  expected %h", expected_control[i]);
    end
    check(seen_replays == expected_replays,
          $sformatf("%s: replay requests (%0d seen, %0d expected)", what, seen_replays.size(),
                    expected_replays.size()));
    seen_replays.delete();
    expected_replays.delete();
    errors_before = entry_errors;
    expected.delete();
    expected_events.delete();
    seen_control.delete();
    expected_control.delete();
  endtask

  // training monitor: skew - offset + 4 * delay is the same on every lane
  task automatic check_monitor(input string what);
    int reference;
    bit same;
    reference = SKEW_BITS[0] - int'(lane_offset[0]) + 4 * int'(lane_word_delay[0]);
    same = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("  lane %2d skew %2d offset %0d word delay %0d", lane, SKEW_BITS[lane],
               lane_offset[lane], lane_word_delay[lane]);
      if (SKEW_BITS[lane] - int'(lane_offset[lane]) + 4 * int'(lane_word_delay[lane]) != reference)
        same = 1'b0;
    end
    check(same, {what, ": lane offsets and word delays match the skew"});
  endtask

  // traffic mix
  task automatic send_mix(input int jobs_packets);
    send_random(PKT_PICTURE, 1, 1'b0);
    send_gap(5);
    send_random(PKT_GROUP, 1 + 5 * WINDOW_ROWS, 1'b0);
    send_gap(300);
    send_random(PKT_CTU, 3416, 1'b0);
    send_gap(900);
    for (int i = 0; i < jobs_packets; i++) begin
      send_jobs(1 + i % 64, 1'b0);
      send_gap(20);
    end
    send_random(PKT_CTU_END, 1, 1'b0);
    send_gap(5);
  endtask

  // lane delay loads
  task automatic load_delay(input int lane, input int value);
    @(posedge control_clk);
    delay_lane  <= 4'(lane);
    delay_value <= 7'(value);
    delay_load  <= 1'b1;
    @(posedge control_clk);
    delay_load  <= 1'b0;
    @(posedge control_clk);
  endtask

  function automatic bit taps_are(input int lane, input int value);
    for (int other = 0; other < LANES; other++)
      if (tap_of(other) != (other == lane ? value : 0)) return 1'b0;
    return 1'b1;
  endfunction

  // The delay line controls must change only on the receive word clock,
  // whose I/O logic samples them.
  logic [2*LANES:0] delay_controls;
  longint           word_edge_time = -1;
  int               control_edge_errors = 0;
  int               control_edges = 0;

  assign delay_controls = {dut.delay_direction, dut.delay_move, dut.delay_loadn};

  always @(posedge word_clk) word_edge_time = $time;

  always @(delay_controls) if (word_edge_time >= 0) begin
    control_edges++;
    if ($time != word_edge_time) begin
      control_edge_errors++;
      if (control_edge_errors <= 5)
        $display("[%0t ns] delay control changed away from a word clock edge", $time / 1000);
    end
  end

  // run beside the traffic
  event delay_test;
  bit   delay_test_done = 1'b0;

  initial begin
    @(delay_test);
    #(3000 * UNIT);
    load_delay(5, 8);
    check(delay_busy, "delay load busy");
    wait (!delay_busy);
    @(posedge control_clk);
    check(lane_delay[5] == 7'd8 && taps_are(5, 8),
          $sformatf("lane 5 delay %0d, model tap %0d", lane_delay[5], tap_of(5)));
    load_delay(5, 3);
    wait (!delay_busy);
    @(posedge control_clk);
    check(lane_delay[5] == 7'd3 && taps_are(5, 3),
          $sformatf("lane 5 stepped down to %0d, model tap %0d", lane_delay[5], tap_of(5)));
    load_delay(12, 9);
    check(!delay_busy && taps_are(5, 3), "load of lane 12 ignored");
    check(!delay_timed_out, "no delay time-out with the clock running");
    delay_test_done = 1'b1;
  end

  // scenarios
  initial begin
    longint stop_time;
    longint event_time;
    bit     refused;

    $display("link_rx testbench: %0d lanes, %0d ps bit time", LANES, UNIT);
    check(crc_bytes(crc_bytes(crc_bytes(crc_bytes(crc_bytes(crc_bytes(crc_bytes(crc_bytes(
            crc_bytes(32'hFFFFFFFF, "1"), "2"), "3"), "4"), "5"), "6"), "7"), "8"), "9")
          == ~32'hCBF43926, "reference CRC-32 of \"123456789\"");

    // start
    $display("-- training and link up");
    expect_event(CAUSE_FRAMING_LOST, 1'b0);
    #(100 * UNIT);
    receive_reset_release();
    retrain_host();
    wait (first_seen);
    check(first_kind == RXQ_EVENT && first_data[39:0] == {16'hFFFF, 16'hFFFF, CAUSE_FRAMING_LOST},
          $sformatf("first entry after power-up is a framing loss with no job numbers (%s %h)",
                    kind_name(first_kind), first_data));
    wait_framed("first lock");
    check_monitor("first lock");
    finish_scenario("first lock");

    $display("-- packets of every type");
    send_mix(6);
    wait_sent();
    finish_scenario("packets");
    check(last_job == issued_job, $sformatf("last intact job %h is the last issued", last_job));

    // A marker just before the CRC word keeps the parser in CHECK for a
    // cycle, and one just before the last payload word holds the CRC there.
    $display("-- markers before the last words of a packet");
    foreach (END_LENGTHS[i]) begin
      for (int before_last = 0; before_last < 2; before_last++) begin
        wait_sent();
        wait (since_marker == MARKER_GAP - END_LENGTHS[i] - 1 + before_last);
        if (END_LENGTHS[i] == 1) send_random(PKT_CTU_END, 1, 1'b0);
        else send_jobs(END_LENGTHS[i] / 4, 1'b0);
      end
    end
    wait_sent();
    finish_scenario("markers before the last words");

    for (int before_last = 0; before_last < 2; before_last++) begin
      wait (since_marker == MARKER_GAP - 5 + before_last);
      send_jobs(1, 1'b1);
      wait_sent();
      finish_scenario(before_last == 0 ? "CRC error with a marker before the CRC word"
                                      : "CRC error with a marker before the last payload word");
      retrain_host();
      wait_framed("relock after a CRC error beside a marker");
    end

    $display("-- CRC error in a job packet");
    send_jobs(3, 1'b0);
    send_gap(10);
    send_jobs(2, 1'b1);
    send_gap(10);
    send_random(PKT_PICTURE, 1, 1'b0);
    wait_sent();
    finish_scenario("CRC error");
    check(last_job == issued_job - 16'd2, $sformatf("last intact job %h skips the bad packet", last_job));
    check(rx_status == 3'b001, $sformatf("status %b, lanes back in training before the host trains", rx_status));
    retrain_host();
    wait_framed("relock after CRC error");

    // A one-word queue drains about 3 entries for every 4 link words, so
    // each group is followed by a gap that lets the queue empty.
    $display("-- column groups out of order");
    send_packet(PKT_PICTURE, '{48'h010438000080}, 1'b0);
    send_group(1'b0, 8'd0, 8'd0, 1'b0);
    send_gap(400);
    send_group(1'b0, 8'd1, 8'd0, 1'b0);
    send_gap(400);
    send_group(1'b1, 8'd5, 8'd0, 1'b0);
    send_gap(400);
    send_group(1'b0, 8'd0, 8'd1, 1'b0);
    send_gap(400);
    send_group(1'b1, 8'd6, 8'd0, 1'b0);
    send_gap(400);
    send_jobs(1, 1'b0);
    send_group(1'b0, 8'd3, 8'd1, 1'b1);
    send_jobs(2, 1'b0);
    wait_sent();
    finish_scenario("group skipped in its row");
    check(last_job == issued_job - 16'd2, $sformatf("last intact job %h is the one sent before the refused group", last_job));
    wait (since_marker == MARKER_GAP - 300);
    retrain_host();
    wait_framed("relock after a group out of order");
    send_group(1'b0, 8'd7, 8'd2, 1'b0);
    send_gap(400);
    send_packet(PKT_PICTURE, '{48'h010438000080}, 1'b0);
    send_group(1'b0, 8'd1, 8'd0, 1'b1);
    wait_sent();
    finish_scenario("picture start not followed by group 0");
    wait (since_marker == MARKER_GAP - 300);
    retrain_host();
    wait_framed("relock after a group out of order");

    // The words in flight may still arrive, then the packet ends bad, and
    // no event follows, because the control side reports the halt itself.
    $display("-- halt request from the control domain in mid-packet");
    wait (since_marker == 200);
    send_random(PKT_CTU, 3416, 1'b0);
    wait (pending.size() < 2000);
    pulse_halt();
    receiver = RX_LOST;
    expect_cut_packet(40);
    in_packet = 1'b0;
    #(400 * UNIT);
    check(rx_status == 3'b001, $sformatf("status %b, lanes back in training after a halt request", rx_status));
    wait_sent();
    finish_scenario("halt request");
    pulse_halt();
    #(400 * UNIT);
    check(rx_status == 3'b001, $sformatf("status %b, a halt request ignored while the lanes train", rx_status));
    retrain_host();
    wait_framed("relock after a halt request");

    $display("-- lane delay load during traffic");
    send_mix(2);
    -> delay_test;
    wait_sent();
    wait (delay_test_done);
    finish_scenario("delay load");

    $display("-- queue overflow while the core stalls");
    stall_core = 1'b1;
    begin
      logic [47:0] payload [$];
      for (int i = 0; i < 3416; i++) payload.push_back(random_word());
      send_packet(PKT_CTU, payload, 1'b0);
      // Rewrite the expectations once the packet has been sent: a prefix of
      // the payload, then a bad END and a CRC error event.
      wait_sent();
      expected.delete();
      expected_events.delete();
      expected_control.delete();
      expected.push_back('{RXQ_HEADER, {PKT_CTU, 12'd0, sequence_number - 16'd1, 16'd3416}, 1'b0, 1'b0, 1'b0});
      foreach (payload[i]) expected.push_back('{RXQ_PAYLOAD, payload[i], 1'b1, 1'b0, 1'b0});
      expect_entry(RXQ_END, 48'd0);
      expect_event(CAUSE_CRC_ERROR, 1'b1);
      receiver = RX_LOST;
    end
    stall_core = 1'b0;
    #(4000 * UNIT);
    send_jobs(4, 1'b0);
    wait_sent();
    finish_scenario("overflow");
    retrain_host();
    wait_framed("relock after overflow");

    $display("-- lost marker inside a packet");
    wait (since_marker == 2000);
    send_random(PKT_CTU, 3416, 1'b0);
    drop_marker = 1'b1;
    wait (receiver == RX_LOST);
    #(3000 * UNIT);
    check(rx_status[2] == 1'b0, "framing lost shown in status");
    retrain_host();
    wait_framed("relock after lost marker");
    send_jobs(5, 1'b0);
    wait_sent();
    finish_scenario("lost marker");

    $display("-- marker with a bit error before framing");
    drop_marker = 1'b1;
    wait (receiver == RX_LOST);
    retrain_host();
    spoil_marker = 1'b1;
    wait (!spoil_marker);
    finish_scenario("bit error in the first marker");
    retrain_host();
    wait (receiver == RX_CHECK);
    spoil_marker = 1'b1;
    wait (!spoil_marker);
    finish_scenario("bit error in the second marker");
    retrain_host();
    wait_framed("relock after marker bit errors");

    $display("-- replay requests and a picture narrower than 128 columns");
    send_packet(PKT_REPLAY, '{48'h000000001234}, 1'b0);
    send_jobs(2, 1'b0);
    send_packet(PKT_PICTURE, '{48'h010438000080}, 1'b0);
    send_packet(PKT_REPLAY, '{48'h00000000FFF0}, 1'b0);
    send_packet(PKT_PICTURE, '{48'h01043800007F}, 1'b0);
    send_jobs(2, 1'b0);
    send_packet(PKT_REPLAY, '{48'h000000000007}, 1'b0);
    wait_sent();
    finish_scenario("refusals");

    retrain_host();
    wait_framed("relock after a refused picture");
    send_jobs(1, 1'b0);
    send_packet(PKT_REPLAY, '{48'h000000000042}, 1'b1);
    wait_sent();
    finish_scenario("bad replay request");
    retrain_host();
    wait_framed("relock after a bad replay request");

    $display("-- forwarded clock stopped for 30 us");
    wait (since_marker == 200);
    send_random(PKT_CTU, 3416, 1'b0);
    wait (since_marker == 1200);
    clock_running = 1'b0;
    stop_time = $time;
    // The words still in flight may arrive before the packet ends bad. The
    // control side closes the packet in the queue 10 us into the silence.
    // The words held in the stopped receiver and the receiver's own end are
    // dropped when the clock returns, and only its event follows.
    expect_cut_packet(24);
    expect_event(CAUSE_CLOCK_LOST, 1'b1);
    expect_event(CAUSE_CLOCK_LOST, 1'b0);
    #(2_000_000);
    load_delay(2, 5);
    // Two halt requests while the clock is away end nothing new when it returns.
    pulse_halt();
    pulse_halt();
    #(22_000_000);
    check(delay_busy && delay_timed_out, "delay load waits and times out without the word clock");
    check(taps_are(5, 3), "no tap moves without the word clock");
    #(6_000_000);
    check(control_event_time.size() != 0 && control_event_time[$] - stop_time <= 20_000_000,
          $sformatf("clock loss reported %0d ns after the stop",
                    (control_event_time[$] - stop_time) / 1000));
    check(rx_status == 3'b000, $sformatf("status %b while the clock is stopped", rx_status));
    check(expected_events.size() == 1, "clock loss in the queue while the clock is stopped");
    event_time = control_event_time[$];
    retrain_host();
    clock_running = 1'b1;
    wait_framed("relock after clock stop");
    send_jobs(2, 1'b0);
    wait_sent();
    finish_scenario("clock stop");
    check(!snapshot_timed_out, "snapshot crossing recovered");
    check(!delay_busy && lane_delay[2] == 7'd5 && tap_of(2) == 5 && tap_of(5) == 3,
          $sformatf("delay load completes when the clock returns (lane 2 tap %0d)", tap_of(2)));

    // The core reads about 116 M entries/s here against 150 M words/s on
    // the link, which only a two-word queue keeps up with.
    $display("-- back-to-back packets at the line rate");
    if (RXQ_WORDS == 2 || $test$plusargs("line_rate")) begin
      longint entries_before;
      longint words_before;
      entries_before = entries_taken;
      words_before   = words_taken;
      level_peak     = 0;
      wait (since_marker == 100);
      for (int i = 0; i < 4; i++) send_random(PKT_CTU, 3416, 1'b0);
      wait_sent();
      finish_scenario("line rate");
      $display("  %0d words in %0d entries, queue peak %0d entries", words_taken - words_before,
               entries_taken - entries_before, level_peak);
      check(level_peak <= 16, $sformatf("queue peak %0d entries at the line rate", level_peak));
    end else begin
      $display("  skipped with one word per entry, which cannot keep up");
    end

    $display("-- receive reset in mid-packet");
    send_random(PKT_CTU, 3416, 1'b0);
    wait (pending.size() < 2000);
    stall_core = 1'b1;
    #(20 * UNIT);
    receive_reset_assert();
    #(200 * UNIT);
    expected.delete();
    expected_events.delete();
    expected_control.delete();
    retrain_host();
    expect_event(CAUSE_FRAMING_LOST, 1'b0);
    stall_core = 1'b0;
    receive_reset_release();
    wait (!queue_rst);
    @(posedge core_clk);
    check(!rxq_valid, "queue empty in the first cycle after reset");
    wait (first_seen);
    check(first_kind == RXQ_EVENT && first_data[39:0] == {expected_last_good, expected_marker_job, CAUSE_FRAMING_LOST},
          $sformatf("first entry after the receive reset is a framing loss with the kept job numbers (%s %h)",
                    kind_name(first_kind), first_data));
    #(200 * UNIT);
    check(tap_of(2) == 5 && tap_of(5) == 3 && lane_delay[2] == 7'd5 && lane_delay[5] == 7'd3,
          "lane delays kept through the receive reset");
    check(control_edges > 0 && control_edge_errors == 0,
          $sformatf("delay controls change only on word clock edges (%0d changes, %0d off edge)",
                    control_edges, control_edge_errors));
    wait_framed("relock after receive reset");
    send_jobs(3, 1'b0);
    wait_sent();
    finish_scenario("receive reset");

    $display("-- board reset");
    load_delay(7, 20);
    #(100 * UNIT);
    check(delay_busy, "delay load busy before the board reset");
    board_request = 1'b1;
    hold_request  = 1'b1;
    #(200 * UNIT);
    retrain_host();
    expected_last_good  = 16'hFFFF;
    expected_marker_job = 16'hFFFF;
    expect_event(CAUSE_FRAMING_LOST, 1'b0);
    receive_reset_release();
    #(400 * UNIT);
    wait (first_seen);
    check(first_kind == RXQ_EVENT && first_data[39:0] == {16'hFFFF, 16'hFFFF, CAUSE_FRAMING_LOST},
          $sformatf("first entry after the board reset is a framing loss with no job numbers (%s %h)",
                    kind_name(first_kind), first_data));
    check(taps_are(0, 0) && lane_delay == '0 && !delay_busy, "board reset loads every tap with 0");
    load_delay(7, 2);
    wait (!delay_busy);
    @(posedge control_clk);
    check(tap_of(7) == 2 && lane_delay[7] == 7'd2, "first delay load after the board reset");
    finish_scenario("board reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // time limit
  initial begin
    #(2_000_000_000);
    $display("FAIL time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
