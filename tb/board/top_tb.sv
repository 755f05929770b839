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

  // host: training, then a marker every 4,096 words and idle words between
  bit clock_running = 1'b1;
  int training_words = 0;
  int since_marker = 0;

  function automatic logic [47:0] next_word();
    logic [47:0] word;
    if (training_words < TRAIN_WORDS) begin
      word = {12{TRAINING[training_words % 16]}};
      training_words++;
      since_marker = 0;
      return word;
    end
    word = since_marker == 0 ? {HOST_JOB, MARKER_PATTERN} : 48'd0;
    since_marker = (since_marker + 1) % MARKER_GAP;
    return word;
  endfunction

  task automatic retrain_host();
    training_words = 0;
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
