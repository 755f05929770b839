`timescale 1ps / 1ps
// Board control testbench

module board_tb;
  import bcw_pkg::*;

  // test bookkeeping
  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // board clocks and reset
  logic osc_25m = 1'b0;
  logic rst_n = 1'b0;
  logic rx_word_clk = 1'b0;

  always #20000 osc_25m = ~osc_25m;
  bit rx_clock_running = 1'b1;

  always #3333 if (rx_clock_running) rx_word_clk = ~rx_word_clk;

  logic tx_edge_source;
  logic tx_clock_edge_source;
  logic core_clk;
  logic control_clk;
  logic pll_locked;
  logic tx_word_clk;

  board_pll pll (
    .osc_25m              (osc_25m),
    .tx_edge_source       (tx_edge_source),
    .tx_clock_edge_source (tx_clock_edge_source),
    .core_clk             (core_clk),
    .control_clk          (control_clk),
    .locked               (pll_locked)
  );

  // register bus pins
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic spi_miso_enable;
  logic irq;

  // receiver stand-in
  logic         rx_word_rst;
  logic         rx_word_board_rst;
  logic         rx_word_hold;
  logic         rx_queue_rst;
  logic         rx_control_rst;
  logic         rx_control_board_rst;
  logic [2:0]   rx_status = 3'b000;
  logic         rx_halt_request;
  logic         rx_event_valid = 1'b0;
  logic         rx_event_ready;
  logic [7:0]   rx_event_cause = '0;
  logic [15:0]  rx_event_last_job = '0;
  logic [15:0]  rx_event_host_job = '0;
  logic         rx_replay_valid = 1'b0;
  logic [15:0]  rx_replay_first = '0;
  logic [15:0]  rx_last_job = '0;
  logic [15:0]  rx_host_job = '0;
  logic         rx_delay_load;
  logic [3:0]   rx_delay_lane;
  logic [6:0]   rx_delay_value;
  logic         rx_delay_busy = 1'b0;
  logic         rx_delay_timed_out = 1'b0;
  logic [11:0][6:0] rx_lane_delay = '0;
  logic [11:0][1:0] rx_lane_offset = '0;
  logic [11:0][1:0] rx_lane_word_delay = '0;

  // core stand-in
  logic         core_rst;
  logic         core_board_rst;
  logic         param_valid;
  logic [1:0]   param_index;
  param_set_t   param_value;
  logic         core_enable;
  logic         core_credit_violation = 1'b0;
  logic [31:0]  count_jobs_received;
  logic [31:0]  count_port_busy;
  logic [31:0]  count_group_busy;
  logic [31:0]  count_core_cycles;
  logic         recq_valid;
  logic         recq_ready;
  logic [7:0]   recq_type;
  logic [143:0] recq_payload;

  logic         tx_clock_stop;
  logic         tx_divider_reset;
  logic [7:0]   tx_link_byte;
  logic         tx_clk;
  logic [1:0]   tx_data;

  board_control dut (
    .control_clk         (control_clk),
    .core_clk            (core_clk),
    .rx_word_clk         (rx_word_clk),
    .tx_word_clk         (tx_word_clk),
    .board_reset         (!rst_n || !pll_locked),
    .pll_locked          (pll_locked),
    .spi_sclk            (spi_sclk),
    .spi_cs_n            (spi_cs_n),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso),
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

  link_tx_phy phy (
    .tx_edge_source       (tx_edge_source),
    .tx_clock_edge_source (tx_clock_edge_source),
    .clock_stop           (tx_clock_stop),
    .divider_reset        (tx_divider_reset),
    .tx_word_clk          (tx_word_clk),
    .link_byte            (tx_link_byte),
    .tx_clk               (tx_clk),
    .tx_data              (tx_data)
  );

  // fallback image on the same bus, with its own chip select
  logic fallback_cs_n = 1'b1;
  wire  fallback_miso;
  wire  fallback_irq_n;
  logic fallback_tx_clk;
  logic [1:0] fallback_tx_data;
  bit   to_fallback = 1'b0;

  fallback_top fallback (
    .osc_25m  (osc_25m),
    .rst_n    (rst_n),
    .rx_clk   (1'b0),
    .rx_data  (12'd0),
    .tx_clk   (fallback_tx_clk),
    .tx_data  (fallback_tx_data),
    .spi_sclk (spi_sclk),
    .spi_cs_n (fallback_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (fallback_miso),
    .irq_n    (fallback_irq_n)
  );

  // ------------------------------------------------------------------
  // receiver stand-in for lane delay loads: busy for 1,000 control cycles,
  // longer than two register transfers

  int         delay_loads_taken = 0;
  int         delay_loads_refused = 0;
  int         delay_countdown = 0;
  logic [3:0] delay_taken_lane;
  logic [6:0] delay_taken_value;

  always @(posedge control_clk) begin
    if (rx_delay_load && !rx_delay_busy && rx_delay_lane < 4'd12) begin
      delay_loads_taken++;
      delay_countdown   <= 1000;
      delay_taken_lane  <= rx_delay_lane;
      delay_taken_value <= rx_delay_value;
      rx_delay_busy     <= 1'b1;
    end else begin
      if (rx_delay_load) delay_loads_refused++;
      if (delay_countdown == 1) begin
        rx_lane_delay[delay_taken_lane] <= delay_taken_value;
        rx_delay_busy <= 1'b0;
      end
      if (delay_countdown > 0) delay_countdown <= delay_countdown - 1;
    end
  end

  // ------------------------------------------------------------------
  // core stand-in: counters, parameter copies and the record queue

  int          jobs_to_add = 0;
  logic [31:0] jobs_counter;
  logic [31:0] busy_counter;
  logic [31:0] cycle_counter;
  int          param_pulses [4];
  param_set_t  core_parameters [4];
  int          param_pulses_in_reset = 0;
  int          ready_in_reset = 0;
  int          param_unstable = 0;
  logic        param_valid_previous = 1'b0;

  // The core keeps its job and port counts through a core reset, as the
  // real core does, and restarts only the cycle count.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cycle_counter <= '0;
    end else begin
      cycle_counter <= cycle_counter + 1;
    end
    if (core_board_rst) begin
      jobs_counter <= '0;
      busy_counter <= '0;
    end else if (!core_rst) begin
      busy_counter <= busy_counter + {31'd0, cycle_counter[0]};
      if (jobs_to_add > 0) begin
        jobs_counter <= jobs_counter + 1;
        jobs_to_add  <= jobs_to_add - 1;
      end
    end
  end

  assign count_jobs_received = jobs_counter;
  assign count_port_busy     = busy_counter;
  assign count_group_busy    = busy_counter >> 1;
  assign count_core_cycles   = cycle_counter;

  // the core must stay disabled until all four sets have arrived again
  logic [3:0] sets_since_reset = 4'hF;
  int         enabled_without_sets = 0;

  always @(posedge core_clk) begin
    if (core_rst)
      sets_since_reset <= 4'h0;
    else if (param_valid)
      sets_since_reset[param_index] <= 1'b1;
    if (!core_rst && core_enable && sets_since_reset != 4'hF)
      enabled_without_sets++;
  end

  // take each parameter pulse and check the set stays still around it
  param_set_t param_previous;

  always @(posedge core_clk) begin
    if (param_valid && core_rst)
      param_pulses_in_reset++;
    if (param_valid) begin
      param_pulses[param_index]++;
      core_parameters[param_index] = param_value;
      param_previous = param_value;
    end
    if (param_valid_previous && param_value != param_previous)
      param_unstable++;
    param_valid_previous <= param_valid;
    if (core_rst && recq_ready)
      ready_in_reset++;
  end

  // records offered to the queue, in order
  typedef struct packed {
    logic [7:0]   kind;
    logic [143:0] payload;
  } record_t;

  record_t offered [$];
  record_t accepted [$];
  logic    first_access_armed = 1'b0;
  int      first_access_cycles = -1;
  int      cycles_since_release = 0;
  logic    core_rst_previous = 1'b1;

  // Offer the head of the list from the clock, like a registered source. An
  // armed record waits for a core reset and is offered in the first cycle
  // after it.
  logic    offer_valid = 1'b0;
  record_t offer_record;
  logic    reset_seen = 1'b0;

  assign recq_valid   = offer_valid && !core_rst;
  assign recq_type    = offer_record.kind;
  assign recq_payload = offer_record.payload;

  always @(posedge core_clk) begin
    cycles_since_release = (core_rst_previous && !core_rst) ? 0 : cycles_since_release + 1;
    if (core_rst)
      reset_seen = 1'b1;
    if (recq_valid && recq_ready) begin
      if (first_access_armed) begin
        first_access_cycles = cycles_since_release;
        first_access_armed  = 1'b0;
      end
      accepted.push_back(offered.pop_front());
      offer_valid <= 1'b0;
    end
    if ((!offer_valid || (recq_valid && recq_ready)) && offered.size() > 0
        && (!first_access_armed || reset_seen)) begin
      offer_valid  <= 1'b1;
      offer_record <= offered[0];
    end
    core_rst_previous = core_rst;
  end

  function automatic record_t result_record(input int number, input logic [7:0] flags);
    result_t result;
    result        = '0;
    result.number = 16'(number);
    result.status = flags;
    result.index  = 3'(number % 5);
    result.mv0.x  = 16'(number * 3);
    result.mv0.y  = -16'sd5;
    result.mv1.x  = 16'(number * 7);
    result.mv1.y  = 16'sd9;
    result.cost   = 32'h1000 + 32'(number);
    return '{kind: REC_RESULT, payload: result_payload(result)};
  endfunction

  // ------------------------------------------------------------------
  // result link receiver: both lanes sampled on both clock edges

  logic [15:0] lane_history [2];
  int          bit_count = 0;
  int          nibble_phase = -1;
  int          training_run = 0;
  int          training_runs [$];
  logic [7:0]  link_bytes [$];
  int          byte_count = 0;

  // Training ends with the nibbles 1 3 7 E, sent lowest bit first.
  localparam logic [15:0] TRAINING_TAIL = 16'hE731;

  logic [7:0] assembled;
  logic       in_training = 1'b0;
  bit         tail_seen;

  task automatic take_bit;
    for (int lane = 0; lane < 2; lane++)
      lane_history[lane] = {tx_data[lane], lane_history[lane][15:1]};
    bit_count++;

    tail_seen = lane_history[0] == TRAINING_TAIL && lane_history[1] == TRAINING_TAIL;
    if (tail_seen) begin
      if (nibble_phase != bit_count % 4 && nibble_phase >= 0)
        $display("  link: nibble phase moved from %0d to %0d", nibble_phase, bit_count % 4);
      nibble_phase = bit_count % 4;
    end

    if (nibble_phase >= 0 && bit_count % 4 == nibble_phase) begin
      assembled = {lane_history[1][15:12], lane_history[0][15:12]};
      take_byte(assembled, tail_seen);
    end
  endtask

  // Count training in whole sequences. Bytes after the last 1 3 7 E are
  // held back until the next sequence is due, because idle zero bytes look
  // like the start of another one.
  logic [7:0] held [$];

  task automatic take_byte(input logic [7:0] value, input bit tail);
    byte_count++;
    if (tail) begin
      if (!in_training) begin
        in_training  = 1'b1;
        training_run = 0;
        foreach (held[index])
          if (index < held.size() - 15)
            link_bytes.push_back(held[index]);
      end
      held = {};
      training_run += 16;
      return;
    end
    if (in_training) begin
      held.push_back(value);
      if (held.size() == 16) begin
        training_runs.push_back(training_run);
        in_training = 1'b0;
        foreach (held[index])
          link_bytes.push_back(held[index]);
        held = {};
      end
      return;
    end
    held.push_back(value);
    if (held.size() > 15)
      link_bytes.push_back(held.pop_front());
  endtask

  always @(posedge tx_clk or negedge tx_clk) take_bit();

  // optional trace of the first link bytes
  initial begin
    if ($test$plusargs("trace_link")) begin
      #8000000;
      repeat (40) begin
        @(posedge tx_word_clk);
        $display("%0t byte %02x data %b clock %b bits %0d phase %0d", $time, tx_link_byte, tx_data, tx_clk,
                 bit_count, nibble_phase);
      end
    end
  end

  // records found on the link
  typedef struct {
    logic [7:0]   kind;
    logic [143:0] payload;
    bit           crc_good;
    int           at_byte;
  } link_record_t;

  link_record_t records [$];
  logic [15:0]  next_sequence = '0;
  int           tx_sent_pulses = 0;
  int           pulses_at_reset = -1;

  always @(posedge tx_word_clk)
    if (dut.result_sent) tx_sent_pulses++;
  logic [31:0]  sent_before_replay = '0;
  int           record_scan = 0;

  function automatic logic [31:0] crc32(input logic [7:0] data [$]);
    logic [31:0] crc;
    crc = '1;
    foreach (data[index]) begin
      crc = crc ^ {24'd0, data[index]};
      for (int step = 0; step < 8; step++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic scan_records;
    logic [7:0]  body [$];
    logic [31:0] crc;
    link_record_t found;
    while (record_scan + 24 <= link_bytes.size()) begin
      if (link_bytes[record_scan] != 8'hA5) begin
        if (link_bytes[record_scan] != 8'h00)
          $display("  link: stray byte %02x at %0d", link_bytes[record_scan], record_scan);
        record_scan++;
        continue;
      end
      body = {};
      for (int index = 1; index < 20; index++)
        body.push_back(link_bytes[record_scan + index]);
      crc = {link_bytes[record_scan + 23], link_bytes[record_scan + 22],
             link_bytes[record_scan + 21], link_bytes[record_scan + 20]};
      found.kind     = body[0];
      found.payload  = '0;
      for (int index = 0; index < 18; index++)
        found.payload[8 * index +: 8] = body[index + 1];
      found.crc_good = crc == crc32(body);
      found.at_byte  = record_scan;
      records.push_back(found);
      record_scan += 24;
    end
  endtask

  always begin
    #200000;
    scan_records();
  end

  // ------------------------------------------------------------------
  // register bus master, mode 0 at 10 MHz

  localparam int SPI_HALF = 50000;

  // A phase under 2 control periods can hide an edge from the board, so
  // only a transfer that means to lose an edge may make one.
  localparam int SPI_MIN_PHASE = 40000;
  localparam int SPI_SHORT_HIGH = 10000;

  bit  short_phase_allowed = 1'b0;
  int  short_phases = 0;
  time spi_sclk_edge = 0;

  always @(spi_sclk) begin
    if ((!spi_cs_n || !fallback_cs_n) && $time - spi_sclk_edge < SPI_MIN_PHASE) begin
      short_phases++;
      check(short_phase_allowed, $sformatf("SPI clock %0s for only %0d ps before the edge at %0t ps",
                                           spi_sclk ? "low" : "high", $time - spi_sclk_edge, $time));
    end
    spi_sclk_edge = $time;
  end

  // transfers that each image should count in SPI_ERRORS
  int spi_errors_expected [2] = '{0, 0};

  // Shift out a frame of any length. The SCLK high phase of bit short_high
  // falls between two control clock edges, so the board misses that edge.
  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address,
                              input logic [31:0] data, output logic [31:0] read_data,
                              input int bits = 56, input int short_high = -1);
    logic [55:0] frame;
    int          seen;
    frame     = {command, address, data};
    read_data = '0;

    // note the outcome that the board should see
    seen = (short_high >= 0 && short_high > 55 - bits) ? bits - 1 : bits;
    if (seen > 0 && (seen != 56 || !(command inside {8'h02, 8'h03})))
      spi_errors_expected[to_fallback]++;

    if (to_fallback) fallback_cs_n = 1'b0;
    else             spi_cs_n = 1'b0;
    #SPI_HALF;
    for (int index = 55; index > 55 - bits; index--) begin
      spi_mosi = index >= 0 ? frame[index] : 1'b0;
      #SPI_HALF;
      if (short_high >= 0 && index == short_high) begin
        short_phase_allowed = 1'b1;
        @(posedge control_clk);
        #1000;
        spi_sclk = 1'b1;
        #SPI_SHORT_HIGH;
        spi_sclk = 1'b0;
        #SPI_HALF;
        short_phase_allowed = 1'b0;
      end else begin
        spi_sclk = 1'b1;
        if (index < 32)
          read_data = {read_data[30:0], to_fallback ? fallback_miso : spi_miso};
        #SPI_HALF;
        spi_sclk = 1'b0;
      end
    end
    #SPI_HALF;
    spi_cs_n      = 1'b1;
    fallback_cs_n = 1'b1;
    #SPI_HALF;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    spi_transfer(8'h02, address, value, ignored);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    spi_transfer(8'h03, address, 32'd0, value);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input string name);
    logic [31:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("%s at 0x%03x reads 0x%08x, expected 0x%08x",
                                        name, address, value, expected));
  endtask

  task automatic wait_resets_done(output int polls);
    logic [31:0] value;
    polls = 0;
    do begin
      read_register(16'h00C, value);
      polls++;
    end while (value[2:0] != 3'b000 && polls < 200);
  endtask

  task automatic wait_time(input int microseconds);
    repeat (microseconds) #1000000;
  endtask

  // ------------------------------------------------------------------
  // scenarios

  localparam logic [31:0] IMAGE_VALUE = (WINDOW_ROWS == 224) ? 32'h200 : 32'h100;
  localparam logic [31:0] PARAMETER_RESETS [7] = '{32'h40, 32'h07050301, 32'h0F0D0B09,
                                                  32'h17151311, 32'h1F1D1B19, 32'h04030201, 32'h4};
  localparam logic [31:0] PARAMETER_MASKS [7] = '{32'hFFFF, '1, '1, '1, '1, '1, 32'hFF};

  task automatic scenario_reset_values;
    $display("scenario: register reset values");
    expect_register(16'h000, 32'h42435701, "ID");
    expect_register(16'h004, IMAGE_VALUE, "IMAGE");
    expect_register(16'h008, 32'h00000001, "CONTROL");
    expect_register(16'h00C, 32'h00000000, "DOMAIN_RESET");
    expect_register(16'h014, 32'h00000000, "IRQ_STATUS");
    expect_register(16'h018, 32'h00000000, "IRQ_ENABLE");
    expect_register(16'h0F0, 32'h00000000, "PARAM_COMMIT");
    expect_register(16'h050, 32'h00000000, "LANE_DELAY");
    for (int index = 0; index < 3; index++)
      expect_register(16'(16'h054 + 4 * index), 32'h00000000, $sformatf("LANE_MONITOR%0d", index));
    expect_register(16'h064, 32'h0, "SPI_ERRORS");
    expect_register(16'h068, 32'h0, "unused 0x068");
    for (int set = 0; set < 4; set++)
      for (int field = 0; field < 7; field++)
        expect_register(16'(16'h100 + 32 * set + 4 * field), PARAMETER_RESETS[field],
                        $sformatf("set %0d field %0d", set, field));
    expect_register(16'h01C, 32'h0, "unused 0x01C");
    expect_register(16'h11C, 32'h0, "unused 0x11C");
    expect_register(16'h800, 32'h0, "unused 0x800");
    expect_register(16'h001, 32'h0, "unaligned ID");
  endtask

  task automatic scenario_status;
    logic [31:0] value;
    $display("scenario: status bits");
    read_register(16'h010, value);
    check(value[0] === 1'b1, "STATUS PLL locked");
    check(value[4] === 1'b1, "STATUS transmitter up");
    check(value[3:1] === 3'b000, "STATUS receiver bits clear");
    rx_status = 3'b111;
    wait_time(1);
    read_register(16'h010, value);
    check(value[3:1] === 3'b111, "STATUS follows the receiver");
  endtask

  task automatic scenario_access_types;
    logic [31:0] value;
    $display("scenario: register access types");

    // read-only registers ignore writes
    write_register(16'h000, 32'hFFFFFFFF);
    expect_register(16'h000, 32'h42435701, "ID after write");
    write_register(16'h004, 32'hFFFFFFFF);
    expect_register(16'h004, IMAGE_VALUE, "IMAGE after write");
    read_register(16'h010, value);
    write_register(16'h010, 32'h0);
    expect_register(16'h010, value, "STATUS after write");
    write_register(16'h020, 32'h12345678);
    read_register(16'h020, value);
    check(value != 32'h12345678, "JOBS_RECEIVED ignores writes");

    // read-write registers keep their fields
    write_register(16'h018, 32'hFFFFFFFF);
    expect_register(16'h018, 32'h3, "IRQ_ENABLE fields");
    write_register(16'h018, 32'h0);
    write_register(16'h008, 32'h00000005);
    expect_register(16'h008, 32'h5, "CONTROL bits 0 and 2");
    write_register(16'h008, 32'h00000001);
    for (int set = 0; set < 4; set++)
      for (int field = 0; field < 7; field++) begin
        logic [15:0] address;
        address = 16'(16'h100 + 32 * set + 4 * field);
        write_register(address, 32'hA5C3_9600 + 32'(16 * set + field));
        expect_register(address, (32'hA5C3_9600 + 32'(16 * set + field)) & PARAMETER_MASKS[field],
                        $sformatf("set %0d field %0d written", set, field));
      end

    // writes to unused and unaligned addresses change nothing
    write_register(16'h01C, 32'hFFFFFFFF);
    expect_register(16'h01C, 32'h0, "unused after write");
    write_register(16'h101, 32'h0);
    expect_register(16'h100, (32'hA5C3_9600) & 32'hFFFF, "unaligned write ignored");

    // a write cut short is ignored
    begin
      logic [31:0] ignored;
      spi_transfer(8'h02, 16'h018, 32'h00000003, ignored, 55);
    end
    expect_register(16'h018, 32'h0, "write of 55 bits ignored");
  endtask

  task automatic scenario_spi_errors;
    logic [31:0] count;
    logic [31:0] ignored;
    $display("scenario: SPI transfers not taken whole");
    read_register(16'h064, count);
    check(count == 32'(spi_errors_expected[0]), $sformatf("SPI_ERRORS counts the write of 55 bits (%0d)", count));

    // good transfers add none
    write_register(16'h018, 32'h0);
    expect_register(16'h000, 32'h42435701, "ID");
    expect_register(16'h064, count, "SPI_ERRORS after good reads and writes");

    // a read cut short
    spi_transfer(8'h03, 16'h000, 32'd0, ignored, 30);
    expect_register(16'h064, count + 1, "SPI_ERRORS after a read of 30 bits");

    // a write whose SCLK high phase at data bit 10 is too short to be seen
    spi_transfer(8'h02, 16'h018, 32'h00000003, ignored, 56, 10);
    expect_register(16'h018, 32'h0, "write with a missed edge ignored");
    expect_register(16'h064, count + 2, "SPI_ERRORS after a missed edge");

    // too many clocks
    spi_transfer(8'h03, 16'h000, 32'd0, ignored, 60);
    expect_register(16'h064, count + 3, "SPI_ERRORS after a read of 60 bits");

    // unknown command
    spi_transfer(8'h05, 16'h018, 32'h00000003, ignored);
    expect_register(16'h018, 32'h0, "unknown command changes nothing");
    expect_register(16'h064, count + 4, "SPI_ERRORS after command 0x05");

    // chip select without a clock, and a write to the counter
    spi_transfer(8'h02, 16'h018, 32'h00000003, ignored, 0);
    write_register(16'h064, 32'h0);
    expect_register(16'h064, count + 4, "SPI_ERRORS after a select without clock and a write to it");
    check(short_phases == 1, $sformatf("one short SCLK phase, the deliberate one (%0d)", short_phases));
  endtask

  task automatic scenario_lane_registers;
    logic [31:0] value;
    int taken;
    $display("scenario: lane delay and lane monitor registers");

    // one load, then one refused while busy, then an invalid lane
    taken = delay_loads_taken;
    write_register(16'h050, 32'h0000_052A);
    read_register(16'h050, value);
    check(value == 32'h0001_0500, $sformatf("LANE_DELAY busy with lane 5 (0x%08x)", value));
    write_register(16'h050, 32'h0000_0711);
    wait_time(20);
    expect_register(16'h050, 32'h0000_052A, "LANE_DELAY lane 5 set to 42");
    check(delay_loads_taken == taken + 1 && delay_loads_refused == 1,
          $sformatf("one load taken, one refused while busy (%0d, %0d)",
                    delay_loads_taken - taken, delay_loads_refused));
    check(rx_lane_delay[7] == 7'd0, "load refused while busy leaves lane 7 alone");
    write_register(16'h050, 32'h0000_0C11);
    wait_time(1);
    expect_register(16'h050, 32'h0000_052A, "LANE_DELAY ignores lane 12");
    write_register(16'h050, 32'hFFFF_F0FF);
    wait_time(25);
    expect_register(16'h050, 32'h0000_007F, "LANE_DELAY lane 0 set to 127, other bits ignored");
    rx_delay_timed_out = 1'b1;
    expect_register(16'h050, 32'h0002_007F, "LANE_DELAY time-out bit");
    rx_delay_timed_out = 1'b0;

    // monitor packing, one byte per lane
    for (int lane = 0; lane < 12; lane++) begin
      rx_lane_offset[lane]     = 2'(lane);
      rx_lane_word_delay[lane] = 2'(lane / 4 + lane);
    end
    for (int index = 0; index < 3; index++) begin
      logic [31:0] expected;
      expected = '0;
      for (int lane = 0; lane < 4; lane++)
        expected[8 * lane +: 4] = {rx_lane_word_delay[4 * index + lane], rx_lane_offset[4 * index + lane]};
      expect_register(16'(16'h054 + 4 * index), expected, $sformatf("LANE_MONITOR%0d packing", index));
    end
    write_register(16'h054, 32'hFFFF_FFFF);
    read_register(16'h054, value);
    check(value == 32'h0F0A_0500, $sformatf("LANE_MONITOR0 ignores writes (0x%08x)", value));
  endtask

  task automatic scenario_commit;
    int pulses_before [4];
    param_set_t expected;
    logic [31:0] value;
    $display("scenario: parameter commit crossing");
    for (int set = 0; set < 4; set++)
      pulses_before[set] = param_pulses[set];

    write_register(16'h0F0, 32'h4);
    wait_time(2);
    check(param_pulses[2] == pulses_before[2] + 1, "one pulse for set 2");
    check(param_pulses[0] == pulses_before[0] && param_pulses[1] == pulses_before[1] && param_pulses[3] == pulses_before[3],
          "no pulse for other sets");
    expected.lambda   = 16'h9620;
    expected.mvd_bits = {32'hA5C3_9600 + 32'd36, 32'hA5C3_9600 + 32'd35,
                         32'hA5C3_9600 + 32'd34, 32'hA5C3_9600 + 32'd33};
    expected.idx_bits = {8'h26, 32'hA5C3_9600 + 32'd37};
    check(core_parameters[2] == expected, "set 2 reaches the core intact");
    read_register(16'h0F0, value);
    check(value == 32'h0, "PARAM_COMMIT clears when done");

    // commit all sets at once
    write_register(16'h0F0, 32'hF);
    wait_time(2);
    for (int set = 0; set < 4; set++)
      check(param_pulses[set] == pulses_before[set] + 1 + (set == 2 ? 1 : 0),
            $sformatf("one pulse for set %0d of four", set));
    check(param_unstable == 0, "parameter value still while valid");
  endtask

  task automatic scenario_counters;
    logic [31:0] value;
    logic [31:0] first;
    $display("scenario: counters");
    jobs_to_add = 37;
    wait_time(3);
    expect_register(16'h020, 32'd37, "JOBS_RECEIVED");
    read_register(16'h040, first);
    read_register(16'h040, value);
    check(value > first, "CORE_CYCLES advances");
    read_register(16'h03C, value);
    check(value > 32'd100, "PORT_BUSY advances");
    read_register(16'h060, value);
    check(value > 32'd50, "GROUP_BUSY advances");
  endtask

  task automatic scenario_transmit;
    int start;
    int results;
    logic [31:0] value;
    link_record_t found;
    $display("scenario: transmit byte stream");
    check(training_runs.size() >= 1 && training_runs[0] == 2048,
          $sformatf("first training run of 2,048 bytes (%0d)", training_runs.size() ? training_runs[0] : -1));

    // results, one of them flagged, numbered from 0 after the board reset
    start = records.size();
    for (int number = 0; number < 6; number++)
      offered.push_back(result_record(100 + number, number == 3 ? 8'h02 : 8'h00));
    wait_time(4);
    scan_records();
    results = 0;
    for (int index = start; index < records.size(); index++) begin
      found = records[index];
      if (found.kind == REC_RESULT) begin
        $display("  link: result %0d flags %02x sequence %0d", found.payload[15:0], found.payload[23:16],
                 found.payload[143:128]);
        check(found.crc_good, "result record CRC");
        check(found.payload[127:0] == result_record(100 + results, results == 3 ? 8'h02 : 8'h00).payload[127:0],
              $sformatf("result record %0d payload", results));
        check(found.payload[143:128] == 16'(results), $sformatf("result record %0d sequence number", results));
        results++;
      end
    end
    check(results == 6, $sformatf("six result records sent (%0d)", results));
    next_sequence = 16'(results);
    expect_register(16'h024, 32'd6, "RESULTS_SENT");
    expect_register(16'h028, 32'd1, "RESULTS_FLAGGED");

    // Bit 0 may be set as well, by the retrain requests that repeat until
    // the host first trains.
    read_register(16'h014, value);
    check(value[1] === 1'b1, $sformatf("IRQ_STATUS flagged result (0x%08x)", value));
    check(irq === 1'b0, "no interrupt while disabled");
    write_register(16'h018, 32'h2);
    wait_time(1);
    check(irq === 1'b1, "interrupt when enabled");
    write_register(16'h014, 32'h2);
    wait_time(1);
    check(irq === 1'b0, "interrupt cleared by W1C");
    read_register(16'h014, value);
    check(value[1] === 1'b0, $sformatf("IRQ_STATUS flagged result cleared (0x%08x)", value));
    write_register(16'h018, 32'h0);
  endtask

  task automatic send_event(input logic [7:0] cause, input logic [15:0] last, input logic [15:0] host);
    @(posedge control_clk);
    rx_event_valid    <= 1'b1;
    rx_event_cause    <= cause;
    rx_event_last_job <= last;
    rx_event_host_job <= host;
    @(posedge control_clk);
    while (!rx_event_ready) @(posedge control_clk);
    rx_event_valid <= 1'b0;
  endtask

  // the host trains: aligned lanes without framing, then link up
  task automatic host_trains;
    rx_status = 3'b011;
    wait_time(30);
    rx_status = 3'b111;
    send_event(CAUSE_LINK_UP, 16'h1234, 16'h1240);
    wait_time(2);
  endtask

  task automatic scenario_status_record;
    int start;
    int status_at;
    int results_before;
    link_record_t found;
    $display("scenario: link status record ahead of queued results");
    start = records.size();

    // queue more results than can leave before the event arrives
    for (int number = 0; number < 12; number++)
      offered.push_back(result_record(200 + number, 8'h00));
    #300000;
    send_event(CAUSE_CRC_ERROR, 16'h1234, 16'h1240);
    wait_time(6);
    scan_records();

    status_at = -1;
    results_before = 0;
    for (int index = start; index < records.size(); index++) begin
      found = records[index];
      if (found.kind == REC_STATUS && status_at < 0) begin
        status_at = index;
        check(found.crc_good, "status record CRC");
        check(found.payload[7:0] == CAUSE_CRC_ERROR, "status cause");
        check(found.payload[23:8] == 16'h1234, "status last good job");
        check(found.payload[39:24] == 16'h1240, "status host last job");
        check(found.payload[143:40] == '0, "status reserved bytes zero");
      end else if (found.kind == REC_RESULT && status_at < 0) begin
        results_before++;
      end
    end
    check(status_at >= 0, "status record sent");
    check(results_before < 12, $sformatf("status record ahead of queued results (%0d before it)", results_before));

    // clear the first record's interrupt, which the repeats must set again
    write_register(16'h014, 32'h1);
    expect_register(16'h014, 32'd0, "IRQ_STATUS cleared before the first repeat");

    // retrain requests repeat every 8,192 bytes until the host trains
    wait_time(120);
    scan_records();
    begin
      int repeats [$];
      for (int index = status_at + 1; index < records.size(); index++)
        if (records[index].kind == REC_STATUS && records[index].payload[7:0] == CAUSE_RETRAIN)
          repeats.push_back(records[index].at_byte);
      check(repeats.size() >= 2, $sformatf("retrain request repeated (%0d)", repeats.size()));
      if (repeats.size() >= 2) begin
        check(repeats[0] - records[status_at].at_byte >= 8192 && repeats[0] - records[status_at].at_byte <= 8192 + 25,
              $sformatf("first repeat %0d bytes after the status record", repeats[0] - records[status_at].at_byte));
        check(repeats[1] - repeats[0] >= 8192 && repeats[1] - repeats[0] <= 8192 + 25,
              $sformatf("repeats %0d bytes apart", repeats[1] - repeats[0]));
      end
    end
    expect_register(16'h014, 32'd1, "IRQ_STATUS set by the repeated retrain requests");

    // the repeat holds while the lanes are aligned and comes back when they drop without link up
    begin
      int count_before;
      bit seen;
      rx_status = 3'b011;
      wait_time(2);
      scan_records();
      count_before = records.size();
      wait_time(70);
      retrain_record_since(count_before, seen);
      check(!seen, "no retrain request while the lanes are aligned");
      rx_status = 3'b001;
      count_before = records.size();
      wait_time(70);
      retrain_record_since(count_before, seen);
      check(seen, "retrain request again once the lanes drop without link up");
    end
    host_trains();
    begin
      int count_before;
      count_before = records.size();
      wait_time(120);
      scan_records();
      for (int index = count_before; index < records.size(); index++)
        check(!(records[index].kind == REC_STATUS && records[index].payload[7:0] == CAUSE_RETRAIN),
              "no retrain request once the host trains");
    end
    expect_register(16'h02C, 32'd1, "CRC_ERRORS");
    expect_register(16'h014, 32'd1, "IRQ_STATUS link status");
    write_register(16'h014, 32'h1);
  endtask

  // halt requests to the receiver, one per retrain request or credit violation
  int halt_requests = 0;

  always @(posedge control_clk)
    if (rx_halt_request) halt_requests++;

  task automatic scenario_retrain;
    int runs_before;
    int start;
    int halts_before;
    logic [31:0] value;
    bit seen;
    $display("scenario: retrain request");
    runs_before = training_runs.size();
    start = records.size();
    halts_before = halt_requests;
    write_register(16'h008, 32'h3);
    read_register(16'h008, value);
    wait_time(30);
    scan_records();
    seen = 0;
    for (int index = start; index < records.size(); index++)
      if (records[index].kind == REC_STATUS && records[index].payload[7:0] == CAUSE_RETRAIN)
        seen = 1;
    check(seen, "retrain request record sent");
    check(training_runs.size() == runs_before + 1 && training_runs[$] == 2048,
          "transmitter trains 2,048 bytes after the request");
    expect_register(16'h008, 32'h1, "CONTROL retrain bit clears");
    check(halt_requests == halts_before + 1,
          $sformatf("one halt request to the receiver for the retrain request (%0d)", halt_requests - halts_before));
    write_register(16'h014, 32'h1);
    host_trains();
  endtask

  task automatic scenario_core_reset;
    int polls;
    int pulses_before [4];
    logic [31:0] jobs;
    logic [31:0] cycles;
    int rx_resets_before;
    int records_before;
    bit seen;
    $display("scenario: core domain reset");
    for (int set = 0; set < 4; set++)
      pulses_before[set] = param_pulses[set];
    read_register(16'h020, jobs);

    first_access_armed = 1'b1;
    reset_seen = 1'b0;
    offered.push_back(result_record(300, 8'h04));
    rx_resets_before = rx_word_resets;
    records_before = records.size();
    write_register(16'h00C, 32'h4);
    wait_resets_done(polls);
    check(reset_seen, "core reset asserted");
    check(polls < 200, "core reset ends");
    check(rx_word_resets == rx_resets_before + 1, "core reset also resets the receiver");

    // first register access after the reset
    read_register(16'h040, cycles);
    check(cycles < 32'd2000, $sformatf("CORE_CYCLES restarted (%0d)", cycles));
    check(first_access_cycles == 0, $sformatf("record taken in the first cycle after reset (%0d)", first_access_cycles));
    wait_time(2);
    for (int set = 0; set < 4; set++)
      check(param_pulses[set] == pulses_before[set] + 1, $sformatf("set %0d sent again after the reset", set));
    jobs_to_add = 5;
    wait_time(3);
    expect_register(16'h020, jobs + 5, "JOBS_RECEIVED survives the core reset");
    check(ready_in_reset == 0, "queue refuses records during the core reset");
    check(enabled_without_sets == 0, "core stays disabled until every set is sent again");
    check(core_enable === 1'b1, "core enabled after the sets arrive");
    write_register(16'h008, 32'h0);
    wait_time(1);
    check(core_enable === 1'b0, "CONTROL bit 0 disables the core");
    write_register(16'h008, 32'h1);
    check(param_pulses_in_reset == 0, "no parameter pulse during the core reset");
    retrain_record_since(records_before, seen);
    check(seen, "retrain request after the core reset");
    write_register(16'h014, 32'h1);
    host_trains();
  endtask

  task automatic scenario_transmit_reset;
    int polls;
    int runs_before;
    int start;
    int count;
    logic [31:0] sent_before;
    $display("scenario: transmit domain reset");
    read_register(16'h024, sent_before);
    next_sequence = 16'(sent_before);
    runs_before = training_runs.size();
    start = records.size();
    pulses_at_reset = -1;
    tx_sent_pulses = 0;

    // Offer the results so that they leave while the reset request is
    // written, which puts counts within one snapshot period of the reset.
    fork
      write_register(16'h00C, 32'h2);
      begin
        #4600000;
        for (int number = 0; number < 8; number++)
          offered.push_back(result_record(400 + number, 8'h00));
        wait (dut.domain_reset[1]);
        pulses_at_reset = tx_sent_pulses;
      end
    join
    $display("  %0d of 8 results sent before the transmit reset", pulses_at_reset);
    wait_resets_done(polls);
    check(polls < 200, "transmit reset ends");
    expect_register(16'h000, 32'h42435701, "first access after the transmit reset");
    wait_time(30);
    scan_records();
    check(training_runs.size() == runs_before + 1 && training_runs[$] == 2048,
          "transmitter trains 2,048 bytes after its reset");

    // every queued record arrives whole and once, the cut one again
    count = 0;
    for (int number = 0; number < 8; number++) begin
      int seen;
      seen = 0;
      for (int index = start; index < records.size(); index++)
        if (records[index].crc_good && records[index].kind == REC_RESULT &&
            records[index].payload[127:0] == result_record(400 + number, 8'h00).payload[127:0]) begin
          seen++;
          check(records[index].payload[143:128] == next_sequence + 16'(number),
                $sformatf("result %0d keeps sequence number %0d", 400 + number, next_sequence + 16'(number)));
        end
      check(seen <= 1, $sformatf("result %0d sent %0d times", 400 + number, seen));
      count += seen != 0;
    end
    check(count == 8, $sformatf("all eight queued results sent after the reset (%0d)", count));
    check(pulses_at_reset > 0 && pulses_at_reset < 8,
          $sformatf("the reset came while results were sent (%0d before it)", pulses_at_reset));
    expect_register(16'h024, sent_before + 32'd8, "RESULTS_SENT counts each record once");
    expect_register(16'h048, 32'd0, "RESULTS_RESENT after the transmit reset");
    next_sequence = next_sequence + 16'd8;
    sent_before_replay = sent_before + 32'd8;
  endtask

  task automatic replay_request(input logic [15:0] first);
    @(posedge control_clk);
    rx_replay_valid <= 1'b1;
    rx_replay_first <= first;
    @(posedge control_clk);
    rx_replay_valid <= 1'b0;
  endtask

  task automatic scenario_replay;
    int start;
    int resent;
    int refusals;
    logic [15:0] first;
    link_record_t found;
    $display("scenario: result replay");

    // results from the named one to the newest come again, with their numbers
    start = records.size();
    first = next_sequence - 16'd5;
    replay_request(first);
    wait_time(4);
    scan_records();
    resent = 0;
    for (int index = start; index < records.size(); index++) begin
      found = records[index];
      if (found.kind == REC_RESULT) begin
        check(found.crc_good && found.payload[143:128] == first + 16'(resent)
              && found.payload[127:0] == result_record(403 + resent, 8'h00).payload[127:0],
              $sformatf("replayed result %0d is number %0d", resent, first + 16'(resent)));
        resent++;
      end
    end
    check(resent == 5, $sformatf("five results sent again (%0d)", resent));
    expect_register(16'h048, 32'd5, "RESULTS_RESENT");
    expect_register(16'h024, sent_before_replay, "RESULTS_SENT unchanged by a replay");

    // the next new number sends nothing
    start = records.size();
    replay_request(next_sequence);
    wait_time(4);
    scan_records();
    check(records.size() == start, "a request for the next new number sends nothing");

    // a number not held is refused with its own status record
    write_register(16'h014, 32'h3);
    expect_register(16'h014, 32'd0, "IRQ_STATUS clear before the refused request");
    start = records.size();
    replay_request(next_sequence + 16'd300);
    wait_time(4);
    scan_records();
    refusals = 0;
    for (int index = start; index < records.size(); index++) begin
      found = records[index];
      if (found.kind == REC_STATUS && found.payload[7:0] == CAUSE_REPLAY_LATE) begin
        refusals++;
        check(found.crc_good && found.payload[55:40] == next_sequence + 16'd300 && found.payload[71:56] == 16'd0
              && found.payload[143:72] == '0,
              $sformatf("refusal names %0d and the oldest held %0d", found.payload[55:40], found.payload[71:56]));
      end
      check(found.kind != REC_RESULT, "nothing sent again on a refused request");
    end
    check(refusals == 1, $sformatf("one refusal record (%0d)", refusals));
    expect_register(16'h04C, 32'd1, "REPLAYS_REFUSED");
    expect_register(16'h014, 32'd1, "IRQ_STATUS set by the refusal record");

    // a credit record carries the next new number
    start = records.size();
    offered.push_back('{kind: REC_CREDIT, payload: 144'h0102});
    wait_time(2);
    scan_records();
    for (int index = start; index < records.size(); index++)
      if (records[index].kind == REC_CREDIT)
        check(records[index].payload[87:72] == next_sequence && records[index].payload[15:0] == 16'h0102,
              $sformatf("credit record names the next number %0d", records[index].payload[87:72]));
  endtask

  // Requests that meet the overwrite of their slot. The transmit word clock
  // counts cycles, and each attempt keeps the cycle in which the new result
  // reached an idle transmitter (its take) and the cycle of the verdict.
  logic [127:0] offered_result [int];
  int           tx_cycle = 0;
  bit           overwrite_watch = 1'b0;
  logic [15:0]  overwrite_target;
  int           arrival_cycle;
  bit           arrival_idle;
  int           verdict_cycle;
  bit           verdict_take;
  bit           verdict_pop;

  always @(posedge tx_word_clk) begin
    tx_cycle++;
    if (overwrite_watch && dut.queue_valid && arrival_cycle < 0) begin
      arrival_cycle = tx_cycle;
      arrival_idle  = dut.framer.state == 2'b00 && !dut.framer.fresh_waiting && !dut.framer.write_second
                      && !dut.framer.refusal_pending && !dut.framer.repeat_due
                      && !(dut.framer.status_valid && !dut.framer.status_done);
    end
    if (overwrite_watch && dut.framer.replay_judge && dut.framer.replay_target == overwrite_target
        && verdict_cycle < 0) begin
      verdict_cycle = tx_cycle;
      verdict_take  = dut.framer.take_result;
      verdict_pop   = dut.framer.write_second;
    end
  end

  // name the offered result whose half a record carries
  function automatic string half_owner(input logic [71:0] half, input bit second);
    foreach (offered_result[number])
      if ((second ? offered_result[number][127:72] == half[55:0] : offered_result[number][71:0] == half))
        return $sformatf("result %0d", number);
    return "no offered result";
  endfunction

  task automatic offer_numbered(input int tag);
    record_t record;
    record = result_record(tag, 8'h00);
    offered_result[int'(next_sequence)] = record.payload[127:0];
    offered.push_back(record);
    next_sequence = next_sequence + 16'd1;
  endtask

  task automatic scenario_replay_overwrite;
    localparam int ATTEMPTS = 60;
    int          start;
    int          offset;
    int          refusals;
    int          resent;
    int          refusals_total;
    int          shift;
    string       seen;
    int          hits [int];
    logic [15:0] oldest;
    logic [15:0] number;
    logic [31:0] refused_before;
    link_record_t found;
    $display("scenario: replay request as its slot is overwritten");
    read_register(16'h04C, refused_before);
    scan_records();
    start = records.size();

    // fill the replay buffer
    for (int index = 0; index < 260; index++)
      offer_numbered(2000 + index);
    wait_time(60);
    check(dut.framer.held == 9'd256 && dut.framer.next_number == next_sequence,
          $sformatf("replay buffer full after 260 results (held %0d, next number %0d)",
                    dut.framer.held, dut.framer.next_number));

    // Name the oldest held result while one new result arrives, the arrival
    // moved from 25 ns before the request to 34 ns after it in steps of 1 ns.
    refusals_total = 0;
    for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
      scan_records();
      start = records.size();
      oldest = next_sequence - 16'd256;
      overwrite_target = oldest;
      arrival_cycle = -1;
      arrival_idle = 1'b0;
      verdict_cycle = -1;
      verdict_take = 1'b0;
      verdict_pop = 1'b0;
      overwrite_watch = 1'b1;
      shift = 1000 * attempt - 25000;
      fork
        begin
          if (shift < 0) #(-shift);
          replay_request(oldest);
        end
        begin
          if (shift > 0) #(shift);
          offer_numbered(2260 + attempt);
        end
      join
      wait_time(3);

      // stop an honoured replay with a request for the next new number
      replay_request(next_sequence);
      wait_time(2);
      overwrite_watch = 1'b0;
      scan_records();

      offset = verdict_cycle - arrival_cycle;
      if (arrival_idle) hits[offset]++;
      seen = "";
      if (verdict_take) seen = ", take in the verdict cycle";
      if (verdict_pop)  seen = ", pop in the verdict cycle";
      if (!arrival_idle) seen = {seen, ", transmitter busy at the arrival"};
      $display("  try %0d: verdict %0d cycles after the take%s", attempt, offset, seen);

      // every result record carries the result of its own number
      refusals = 0;
      resent = 0;
      for (int index = start; index < records.size(); index++) begin
        found = records[index];
        if (found.kind == REC_RESULT && found.crc_good) begin
          number = found.payload[143:128];
          check(offered_result.exists(int'(number)) && found.payload[127:0] == offered_result[int'(number)],
                $sformatf("try %0d: result record numbered %0d carries the first half of %s and the second half of %s",
                          attempt, number, half_owner(found.payload[71:0], 1'b0),
                          half_owner(found.payload[143:72], 1'b1)));
          if (number == oldest) resent++;
        end
        if (found.kind == REC_STATUS && found.payload[7:0] == CAUSE_REPLAY_LATE) begin
          refusals++;
          check(found.payload[55:40] == oldest && found.payload[71:56] == oldest + 16'd1,
                $sformatf("try %0d: refusal names %0d and the oldest held %0d, expected %0d and %0d", attempt,
                          found.payload[55:40], found.payload[71:56], oldest, oldest + 16'd1));
        end
      end
      refusals_total += refusals;

      // Honour the request before the new result leaves the record queue and
      // refuse it from the cycle in which it leaves.
      check(refusals + resent == 1, $sformatf("try %0d: %0d refusals and %0d sends of result %0d", attempt,
                                              refusals, resent, oldest));
      if (arrival_idle && offset <= 0)
        check(resent == 1, $sformatf("try %0d: request judged %0d cycles after the take not honoured", attempt,
                                     offset));
      if (arrival_idle && offset >= 1)
        check(refusals == 1, $sformatf("try %0d: request judged %0d cycles after the take not refused", attempt,
                                       offset));
    end

    // the sweep must reach the take and the pop of the new result
    check(hits.exists(0) && hits.exists(1),
          $sformatf("verdicts in the take cycle (%0d) and in the pop cycle (%0d)",
                    hits.exists(0) ? hits[0] : 0, hits.exists(1) ? hits[1] : 0));
    expect_register(16'h04C, refused_before + 32'(refusals_total), "REPLAYS_REFUSED after the overwrite tries");
  endtask

  task automatic scenario_refusals;
    int start;
    int found_picture;
    int found_violation;
    logic [31:0] framing_before;
    int halts_before;
    bit met;
    $display("scenario: refused picture and credit violation");
    start = records.size();
    send_event(CAUSE_PICTURE, 16'h2001, 16'h2005);
    wait_time(3);

    // the receiver has moved on by the time core control finds the violation
    rx_last_job = 16'h2101;
    rx_host_job = 16'h2140;
    read_register(16'h030, framing_before);
    halts_before = halt_requests;
    wait_time(2);
    @(posedge core_clk);
    core_credit_violation <= 1'b1;
    @(posedge core_clk);
    core_credit_violation <= 1'b0;
    wait_time(3);
    scan_records();
    found_picture = 0;
    found_violation = 0;
    for (int index = start; index < records.size(); index++) begin
      if (records[index].kind != REC_STATUS) continue;
      if (records[index].payload[7:0] == CAUSE_PICTURE) begin
        found_picture++;
        check(records[index].payload[39:8] == {16'h2005, 16'h2001}, "picture refusal carries its event's numbers");
      end
      if (records[index].payload[7:0] == CAUSE_FRAMING_LOST) begin
        found_violation++;
        check(records[index].payload[39:8] == {16'h2140, 16'h2101},
              $sformatf("credit violation carries the receiver's numbers (%h)", records[index].payload[39:8]));
      end
    end
    check(found_picture == 1, $sformatf("one status record of cause 6 (%0d)", found_picture));
    check(found_violation == 1, $sformatf("one status record of cause 2 (%0d)", found_violation));
    expect_register(16'h044, 32'd1, "PICTURES_REFUSED");
    expect_register(16'h030, framing_before + 32'd1, "FRAMING_LOSSES counts the credit violation");
    check(halt_requests == halts_before + 1,
          $sformatf("one halt request to the receiver for the credit violation (%0d)", halt_requests - halts_before));

    // A receiver framing loss in the control cycle that takes a violation
    // is counted as well, so both events add one.
    read_register(16'h030, framing_before);
    met = 1'b0;
    fork
      begin
        @(posedge core_clk);
        core_credit_violation <= 1'b1;
        @(posedge core_clk);
        core_credit_violation <= 1'b0;
      end
      begin
        for (int cycle = 0; cycle < 1000 && !met; cycle++) begin
          @(negedge control_clk);
          met = dut.credit_violation;
        end
        if (met) begin
          rx_event_valid    = 1'b1;
          rx_event_cause    = CAUSE_FRAMING_LOST;
          rx_event_last_job = 16'h2101;
          rx_event_host_job = 16'h2140;
          @(negedge control_clk);
          rx_event_valid = 1'b0;
        end
      end
    join
    check(met, "receiver framing loss raised in the cycle of the credit violation");
    wait_time(3);
    expect_register(16'h030, framing_before + 32'd2, "FRAMING_LOSSES counts a violation and a framing loss in one cycle");
    write_register(16'h014, 32'h1);
    host_trains();
  endtask

  // release times of the receive resets: control, word, queue
  longint rx_release_time [3] = '{0, 0, 0};
  int     rx_word_resets = 0;

  always @(negedge rx_control_rst) rx_release_time[0] = $time;
  always @(negedge rx_word_rst)    rx_release_time[1] = $time;
  always @(negedge rx_queue_rst)   rx_release_time[2] = $time;
  always @(posedge rx_word_rst)    rx_word_resets++;

  task automatic retrain_record_since(input int start, output bit seen);
    scan_records();
    seen = 0;
    for (int index = start; index < records.size(); index++)
      if (records[index].kind == REC_STATUS && records[index].payload[7:0] == CAUSE_RETRAIN)
        seen = 1;
  endtask

  task automatic scenario_receive_clock_absent;
    int polls;
    int start;
    bit seen;
    logic [31:0] value;
    $display("scenario: receive reset without the receive clock");
    rx_status = 3'b000;
    start = records.size();
    rx_clock_running = 1'b0;
    write_register(16'h00C, 32'h1);
    wait_time(20);
    read_register(16'h00C, value);
    check(value[0] === 1'b1, "receive reset in progress while its clock is stopped");
    check(rx_word_rst === 1'b1 && rx_control_rst === 1'b1 && rx_queue_rst === 1'b1,
          "word end and its far sides held in reset while its clock is stopped");
    expect_register(16'h000, 32'h42435701, "register bus answers without the receive clock");
    rx_clock_running = 1'b1;
    wait_resets_done(polls);
    check(polls < 200, "receive reset ends when the clock returns");
    wait_time(4);
    retrain_record_since(start, seen);
    check(seen, "retrain request once the receiver leaves reset");
    host_trains();
  endtask

  task automatic scenario_receive_reset;
    int polls;
    int start;
    bit seen;
    bit together;
    $display("scenario: receive domain reset");
    rx_status = 3'b000;
    start = records.size();
    write_register(16'h00C, 32'h1);
    fork
      begin
        wait (rx_word_rst && rx_queue_rst && rx_control_rst);
        together = 1;
      end
      begin
        #2000000;
      end
    join_any
    disable fork;
    check(together, "receive word, queue and control ends reset together");
    wait_resets_done(polls);
    check(polls < 200, "receive reset ends");
    check(!rx_word_rst && !rx_queue_rst && !rx_control_rst, "receive ends released");
    check(rx_release_time[1] > 0 && rx_release_time[0] > rx_release_time[1]
          && rx_release_time[2] > rx_release_time[1] && rx_release_time[0] - rx_release_time[1] < 1000000,
          $sformatf("control and queue ends released after the word end (%0d ps, %0d ps)",
                    rx_release_time[0] - rx_release_time[1], rx_release_time[2] - rx_release_time[1]));
    check(!rx_word_board_rst && !rx_control_board_rst, "receive board resets untouched");
    expect_register(16'h000, 32'h42435701, "first access after the receive reset");
    wait_time(4);
    scan_records();
    seen = 0;
    for (int index = start; index < records.size(); index++)
      if (records[index].kind == REC_STATUS && records[index].payload[7:0] == CAUSE_RETRAIN)
        seen = 1;
    check(seen, "retrain request after the receive reset");
    host_trains();
  endtask

  int core_sequences = 0;

  logic core_domain_reset_previous = 1'b0;

  always @(posedge control_clk) begin
    if (dut.domain_reset[2] && !core_domain_reset_previous)
      core_sequences++;
    core_domain_reset_previous <= dut.domain_reset[2];
  end

  task automatic scenario_core_clock_stop;
    int sequences_before;
    int pulses_before [4];
    int polls;
    logic [31:0] value;
    $display("scenario: core clock stopped during a commit");
    for (int set = 0; set < 4; set++)
      pulses_before[set] = param_pulses[set];
    sequences_before = core_sequences;
    force core_clk = 1'b0;
    write_register(16'h0F0, 32'h1);
    wait_time(30);
    check(core_sequences == sequences_before + 1,
          $sformatf("time-out resets the core domain once (%0d)", core_sequences - sequences_before));
    expect_register(16'h000, 32'h42435701, "register bus answers while the core clock is stopped");
    read_register(16'h00C, value);
    check(value[2] === 1'b1, "core reset shown in progress while its clock is stopped");
    read_register(16'h0F0, value);
    check(value[0] === 1'b1, "commit still pending without a core clock");
    check(param_pulses[0] == pulses_before[0], "no parameter pulse without a core clock");
    release core_clk;
    wait_time(30);
    wait_resets_done(polls);
    wait_time(5);
    read_register(16'h0F0, value);
    check(value == 32'h0, $sformatf("commits complete after the clock returns (0x%0x)", value));
    for (int set = 0; set < 4; set++)
      check(param_pulses[set] >= pulses_before[set] + 1, $sformatf("set %0d reaches the core after the clock returns", set));
    check(param_pulses_in_reset == 0, "no parameter pulse during the core reset");
    check(enabled_without_sets == 0, "core stays disabled until every set is sent again");
  endtask

  task automatic scenario_fallback;
    $display("scenario: fallback image registers");
    to_fallback = 1'b1;
    expect_register(16'h000, 32'h42435701, "fallback ID");
    expect_register(16'h004, IMAGE_VALUE | 32'h1, "fallback IMAGE");
    expect_register(16'h010, 32'h00000001, "fallback STATUS");
    expect_register(16'h020, 32'h00000000, "fallback JOBS_RECEIVED");
    expect_register(16'h064, 32'h00000000, "fallback SPI_ERRORS");
    begin
      logic [31:0] ignored;
      spi_transfer(8'h03, 16'h000, 32'd0, ignored, 12);
    end
    expect_register(16'h064, 32'h00000001, "fallback SPI_ERRORS after a read of 12 bits");
    write_register(16'h108, 32'h12345678);
    expect_register(16'h108, 32'h12345678, "fallback parameter word");
    check(fallback.spi_miso_enable === 1'b0, "fallback MISO released between transfers");
    check(fallback.irq === 1'b0, "fallback interrupt not asserted");
    check(fallback_tx_clk === 1'b0 && fallback_tx_data === 2'b00, "fallback transmit pairs idle");
    to_fallback = 1'b0;
  endtask

  // ------------------------------------------------------------------

  initial begin
    int polls;
    lane_history[0] = '0;
    lane_history[1] = '0;
    $display("board: reset");
    #1000000;
    rst_n = 1'b1;
    wait (pll_locked);
    $display("board: PLL locked at %0t ps", $time);
    wait_resets_done(polls);
    wait_time(20);

    scenario_reset_values();
    scenario_status();
    scenario_access_types();
    scenario_spi_errors();
    scenario_lane_registers();
    scenario_commit();
    scenario_counters();
    scenario_transmit();
    scenario_status_record();
    scenario_retrain();
    scenario_core_reset();
    scenario_transmit_reset();
    scenario_replay();
    scenario_replay_overwrite();
    scenario_refusals();
    scenario_receive_reset();
    scenario_receive_clock_absent();
    scenario_core_clock_stop();
    scenario_fallback();

    // count over the whole run
    expect_register(16'h064, 32'(spi_errors_expected[0]), "SPI_ERRORS over the whole run");

    scan_records();
    for (int index = 0; index < records.size(); index++)
      if (!records[index].crc_good)
        $display("  link: record at byte %0d has a bad CRC (cut by a reset)", records[index].at_byte);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100000000000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
