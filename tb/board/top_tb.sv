`timescale 1ps / 1ps
// Board top level testbench with the receiver

module top_tb;
  import bcw_pkg::*;

  localparam int LANES       = 12;
  localparam int UNIT        = 1666;
  localparam int EDGE_PS     = 300;
  localparam int TRAIN_WORDS = 2100;
  localparam int MARKER_GAP  = 4096;
  localparam logic [15:0] HOST_JOB = 16'h1234;

  localparam logic [3:0] TRAINING [16] = '{4'h0, 4'hF, 4'h0, 4'hF, 4'h0, 4'hF, 4'h0, 4'hF,
                                           4'h0, 4'hF, 4'h0, 4'hF, 4'h1, 4'h3, 4'h7, 4'hE};

  // test bookkeeping
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("[%0t ns] PASS %s", $time / 1000, what);
    end else begin
      failed++;
      $display("[%0t ns] FAIL %s", $time / 1000, what);
    end
  endtask

  // device under test
  logic             osc_25m = 1'b0;
  logic             rst_n = 1'b0;
  logic             rx_clk = 1'b0;
  logic [LANES-1:0] rx_data = '0;
  logic             tx_clk;
  logic [1:0]       tx_data;
  logic             spi_sclk = 1'b0;
  logic             spi_cs_n = 1'b1;
  logic             spi_mosi = 1'b0;
  wire              spi_miso;
  wire              irq_n;

  always #20000 osc_25m = ~osc_25m;

  bcw_top dut (
    .osc_25m  (osc_25m),
    .rst_n    (rst_n),
    .rx_clk   (rx_clk),
    .rx_data  (rx_data),
    .tx_clk   (tx_clk),
    .tx_data  (tx_data),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq_n    (irq_n)
  );

  // host: training, then a marker every 4,096 words, queued packets and idle words between
  bit clock_running = 1'b1;
  int training_words = 0;
  int since_marker = 0;
  logic [47:0] packet_words [$];
  int packet_sequence = 0;
  int train_length = TRAIN_WORDS;

  function automatic logic [47:0] next_word();
    logic [47:0] word;
    if (training_words < train_length) begin
      word = {12{TRAINING[training_words % 16]}};
      training_words++;
      since_marker = 0;
      return word;
    end
    if (since_marker == 0) word = {HOST_JOB, MARKER_PATTERN};
    else if (packet_words.size() > 0) word = packet_words.pop_front();
    else word = 48'd0;
    since_marker = (since_marker + 1) % MARKER_GAP;
    return word;
  endfunction

  task automatic retrain_host();
    packet_words = {};
    packet_sequence = 0;
    training_words = 0;
  endtask

  // CRC-32 of the header and payload words, six bytes each, lowest first
  function automatic logic [31:0] packet_crc(input logic [47:0] words [$]);
    logic [31:0] crc;
    crc = '1;
    foreach (words[index])
      for (int part = 0; part < 6; part++) begin
        crc = crc ^ {24'd0, words[index][8 * part +: 8]};
        for (int step = 0; step < 8; step++)
          crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
      end
    return ~crc;
  endfunction

  // queue a picture start packet behind the words already waiting
  task automatic send_picture_start(input int width, input int height);
    logic [47:0] words [$];
    words.push_back({4'h1, 12'd0, 16'(packet_sequence), 16'd1});
    words.push_back({8'd0, 7'd0, 1'b0, 16'(height), 16'(width)});
    words.push_back({16'd0, packet_crc(words)});
    packet_sequence++;
    foreach (words[index]) packet_words.push_back(words[index]);
  endtask

  // serialize at 600 Mb/s, the clock edges in mid-bit
  logic [47:0]      word_out = '0;
  longint           unit_count = 0;
  logic [LANES-1:0] lane_value = '0;

  always @(lane_value) rx_data <= #(EDGE_PS) lane_value;

  initial begin
    forever begin
      if (!clock_running) wait (clock_running);
      if (unit_count % 4 == 0) word_out = next_word();
      for (int lane = 0; lane < LANES; lane++)
        lane_value[lane] = word_out[4 * lane + int'(unit_count % 4)];
      #(UNIT / 2);
      rx_clk = ~rx_clk;
      #(UNIT - UNIT / 2);
      unit_count++;
    end
  end

  // first receive queue entry after each reset of the queue
  bit          first_seen = 1'b0;
  logic [1:0]  first_kind;
  logic [47:0] first_data;
  int          entries = 0;

  always @(posedge dut.core_clk) begin
    if (dut.rx_queue_rst)
      first_seen <= 1'b0;
    else if (dut.rxq_valid && dut.rxq_ready) begin
      entries++;
      if (!first_seen) begin
        first_seen <= 1'b1;
        first_kind <= dut.rxq_kind[0];
        first_data <= dut.rxq_data[0];
      end
    end
  end

  // register bus master, mode 0 at 10 MHz
  localparam int SPI_HALF = 50000;

  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address,
                              input logic [31:0] data, output logic [31:0] read_data);
    logic [55:0] frame;
    frame     = {command, address, data};
    read_data = '0;
    spi_cs_n  = 1'b0;
    #SPI_HALF;
    for (int index = 55; index >= 0; index--) begin
      spi_mosi = frame[index];
      #SPI_HALF;
      spi_sclk = 1'b1;
      if (index < 32) read_data = {read_data[30:0], spi_miso};
      #SPI_HALF;
      spi_sclk = 1'b0;
    end
    #SPI_HALF;
    spi_cs_n = 1'b1;
    #SPI_HALF;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    spi_transfer(8'h02, address, value, ignored);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    spi_transfer(8'h03, address, 32'd0, value);
  endtask

  task automatic wait_status(input logic [31:0] wanted, input int limit_us, output logic [31:0] value);
    int polls;
    polls = 0;
    do begin
      read_register(16'h010, value);
      polls++;
    end while (value != wanted && polls < limit_us / 6);
  endtask

  // Decode the result lanes into link bytes on the training sequence's last nibbles, and keep the cause of every
  // status record whose CRC is good.
  localparam logic [15:0] TRAINING_TAIL = 16'hE731;
  logic [15:0] tx_history [2] = '{16'd0, 16'd0};
  int          tx_bits = 0;
  int          tx_phase = -1;
  logic [7:0]  tx_record [24];
  int          tx_record_length = 0;
  logic [7:0]  status_causes [$];
  int          bad_records = 0;

  function automatic logic [31:0] record_crc(input logic [7:0] record [24]);
    logic [31:0] crc;
    crc = '1;
    for (int index = 1; index < 20; index++) begin
      crc = crc ^ {24'd0, record[index]};
      for (int step = 0; step < 8; step++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  always @(posedge tx_clk or negedge tx_clk) begin
    logic [7:0] value;
    for (int lane = 0; lane < 2; lane++) tx_history[lane] = {tx_data[lane], tx_history[lane][15:1]};
    tx_bits++;
    if (tx_history[0] == TRAINING_TAIL && tx_history[1] == TRAINING_TAIL) begin
      tx_phase = tx_bits % 4;
      tx_record_length = 0;
    end else if (tx_phase >= 0 && tx_bits % 4 == tx_phase) begin
      value = {tx_history[1][15:12], tx_history[0][15:12]};
      if (tx_record_length > 0 || value == 8'hA5) begin
        tx_record[tx_record_length] = value;
        tx_record_length++;
        if (tx_record_length == 24) begin
          tx_record_length = 0;
          if (record_crc(tx_record) != {tx_record[23], tx_record[22], tx_record[21], tx_record[20]}) bad_records++;
          else if (tx_record[1] == 8'h02) status_causes.push_back(tx_record[2]);
        end
      end
    end
  end

  function automatic int causes_seen(input int first, input logic [7:0] cause);
    int count;
    count = 0;
    for (int index = first; index < status_causes.size(); index++)
      if (status_causes[index] == cause) count++;
    return count;
  endfunction

  int lane3_tap;

  always @(dut.receiver.lanes[3].input_delay.tap) lane3_tap = dut.receiver.lanes[3].input_delay.tap;

  // scenarios
  initial begin
    logic [31:0] value;
    logic [31:0] monitor [3];
    int          polls;
    bit          same;

    $display("top_tb: board top level with the receiver and a core stand-in");
    #1000000;
    rst_n = 1'b1;
    wait (dut.pll_locked);

    $display("-- power-up and first lock");
    wait_status(32'h1F, 400, value);
    check(value == 32'h1F, $sformatf("STATUS 0x%02x after the first lock, clock, lanes and framing up", value));
    check(first_seen && first_kind == RXQ_EVENT && first_data[39:0] == {16'hFFFF, 16'hFFFF, CAUSE_FRAMING_LOST},
          $sformatf("first queue entry after power-up is a framing loss (kind %0d data %h)", first_kind, first_data));

    $display("-- lane monitor");
    for (int index = 0; index < 3; index++)
      read_register(16'(16'h054 + 4 * index), monitor[index]);
    same = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (monitor[lane / 4][8 * (lane % 4) +: 8] != monitor[0][7:0]) same = 1'b0;
      if (monitor[lane / 4][8 * (lane % 4) +: 4] != {dut.rx_lane_word_delay[lane], dut.rx_lane_offset[lane]})
        same = 1'b0;
    end
    check(same && monitor[0][7:4] == 4'd0,
          $sformatf("LANE_MONITOR shows one offset and word delay on every unskewed lane (0x%08x)", monitor[0]));

    $display("-- lane delay load");
    write_register(16'h050, 32'h0000_030A);
    polls = 0;
    do begin
      read_register(16'h050, value);
      polls++;
    end while (value[16] && polls < 20);
    check(value == 32'h0000_030A && lane3_tap == 10,
          $sformatf("LANE_DELAY reads 0x%08x, lane 3 tap %0d", value, lane3_tap));
    read_register(16'h010, value);
    check(value == 32'h1F, $sformatf("STATUS 0x%02x, still framed after the load", value));

    $display("-- receive reset");
    write_register(16'h00C, 32'h1);
    read_register(16'h010, value);
    check(value[3:1] == 3'b000 || value[3:1] == 3'b001,
          $sformatf("STATUS 0x%02x, framing lost after the receive reset", value));
    retrain_host();
    wait_status(32'h1F, 400, value);
    check(value == 32'h1F, $sformatf("STATUS 0x%02x after the relock", value));
    check(first_seen && first_kind == RXQ_EVENT && first_data[39:0] == {16'hFFFF, HOST_JOB, CAUSE_FRAMING_LOST},
          $sformatf("first queue entry after the receive reset is a framing loss (kind %0d data %h)",
                    first_kind, first_data));
    read_register(16'h050, value);
    check(value == 32'h0000_030A && lane3_tap == 10,
          $sformatf("lane 3 delay kept through the receive reset (0x%08x, tap %0d)", value, lane3_tap));

    $display("-- forwarded clock stopped");
    clock_running = 1'b0;
    #30_000_000;
    read_register(16'h010, value);
    check(value == 32'h11, $sformatf("STATUS 0x%02x while the forwarded clock is stopped", value));
    retrain_host();
    clock_running = 1'b1;
    wait_status(32'h1F, 400, value);
    check(value == 32'h1F, $sformatf("STATUS 0x%02x after the clock returns", value));

    $display("-- picture start narrower than 128 columns");
    begin
      int first;
      logic [31:0] refused;
      logic [31:0] framing;
      logic [31:0] crc_errors;
      check(causes_seen(0, 8'd1) >= 1 && causes_seen(0, 8'd4) >= 1,
            $sformatf("result link decoder saw the clock loss and link up records (%0d status records)",
                      status_causes.size()));
      write_register(16'h014, 32'h1);
      read_register(16'h030, framing);
      read_register(16'h02C, crc_errors);
      first = status_causes.size();
      send_picture_start(64, 128);
      #20_000_000;
      read_register(16'h044, refused);
      check(refused == 32'd1, $sformatf("PICTURES_REFUSED reads %0d after a 64-column picture start", refused));
      check(causes_seen(first, 8'd6) == 1,
            $sformatf("one status record of cause 6 for the refused picture start (%0d)", causes_seen(first, 8'd6)));
      read_register(16'h014, value);
      check(value[0] == 1'b1, $sformatf("IRQ_STATUS 0x%0x shows the status record", value));
      write_register(16'h014, 32'h1);
      read_register(16'h010, value);
      check(value[3:2] == 2'b00, $sformatf("STATUS 0x%02x, lanes back in training before the host trains", value));

      // packets after the refusal are dropped until training, so a second narrow one is not counted
      first = status_causes.size();
      send_picture_start(96, 128);
      #20_000_000;
      read_register(16'h044, refused);
      check(refused == 32'd1, $sformatf("PICTURES_REFUSED reads %0d after a picture start before training", refused));
      check(causes_seen(first, 8'd5) >= 1 && causes_seen(first, 8'd6) == 0,
            $sformatf("retrain requests and no new cause 6 before training (%0d and %0d)", causes_seen(first, 8'd5),
                      causes_seen(first, 8'd6)));
      read_register(16'h030, value);
      check(value == framing, $sformatf("FRAMING_LOSSES went from %0d to %0d, a refusal is no framing loss", framing,
                                        value));

      // after training, 128 columns are taken and 127 are refused
      retrain_host();
      wait_status(32'h1F, 400, value);
      check(value == 32'h1F, $sformatf("STATUS 0x%02x after the retrain", value));
      first = status_causes.size();
      send_picture_start(128, 64);
      #20_000_000;
      read_register(16'h044, refused);
      check(refused == 32'd1 && causes_seen(first, 8'd6) == 0,
            $sformatf("a 128-column picture start is taken (PICTURES_REFUSED %0d, %0d records of cause 6)", refused,
                      causes_seen(first, 8'd6)));
      send_picture_start(127, 64);
      #20_000_000;
      read_register(16'h044, refused);
      check(refused == 32'd2 && causes_seen(first, 8'd6) == 1,
            $sformatf("a 127-column picture start is refused (PICTURES_REFUSED %0d, %0d records of cause 6)", refused,
                      causes_seen(first, 8'd6)));

      read_register(16'h02C, value);
      check(value == crc_errors, $sformatf("CRC_ERRORS went from %0d to %0d, so every picture start had a good CRC",
                                           crc_errors, value));
      check(bad_records == 0, $sformatf("%0d result link records with a bad CRC", bad_records));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
