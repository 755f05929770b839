// BCW board top-level testbench

module tb_top;
  timeunit 1ps;
  timeprecision 1ps;

  import "DPI-C" function int tb_init(input string case_path, input string test, input int seed, input string model,
                                      input string folder);
  import "DPI-C" function longint tb_host_word(input longint now);
  import "DPI-C" function void tb_tx_bits(input longint now, input int bits);
  import "DPI-C" function int tb_done();
  import "DPI-C" function longint tb_jobs_issued();
  import "DPI-C" function int tb_job_count();
  import "DPI-C" function int tb_results();
  import "DPI-C" function int tb_link_up_count();
  import "DPI-C" function int tb_status_count();
  import "DPI-C" function int tb_result_link_trainings();
  import "DPI-C" function int tb_window_rows();
  import "DPI-C" function int tb_setup_count();
  import "DPI-C" function longint tb_setup_write(input int i);
  import "DPI-C" function int tb_commit_count();
  import "DPI-C" function longint tb_commit_write(input int i);
  import "DPI-C" function void tb_commit_times(input longint start, input longint finish);
  import "DPI-C" function void tb_hold_traffic(input int hold);
  import "DPI-C" function void tb_pace(input int percent);
  import "DPI-C" function void tb_verbose(input int on);
  import "DPI-C" function void tb_check_credits();
  import "DPI-C" function void tb_fault_open(input int kind, input longint now);
  import "DPI-C" function void tb_fault_close(input int kind, input longint now);
  import "DPI-C" function int tb_in_last_job_packet();
  import "DPI-C" function int tb_stop_clock_request();
  import "DPI-C" function int tb_late_replay(input longint now);
  import "DPI-C" function int tb_result_start_count();
  import "DPI-C" function longint tb_result_start_time(input int index);
  import "DPI-C" function int tb_result_start_bytes(input int index);
  import "DPI-C" function int tb_result_start_good(input int index);
  import "DPI-C" function void tb_aimed_reset(input int index, input longint sclk, input longint stop);
  import "DPI-C" function void tb_clock_times(input longint stop, input longint restart);
  import "DPI-C" function int tb_host_finished();
  import "DPI-C" function int tb_resumes();
  import "DPI-C" function longint tb_link_fault_time();
  import "DPI-C" function void tb_set_link_fault_time(input longint now);
  import "DPI-C" function void tb_board_reset(input longint start, input longint release_time);
  import "DPI-C" function void tb_restart_stream(input int seed);
  import "DPI-C" function void tb_training_reset(input longint start, input longint release_time,
                                                 input longint training_start);
  import "DPI-C" function void tb_training_relocked(input int framing_losses);
  import "DPI-C" function void tb_host_retrain();
  import "DPI-C" function void tb_fail(input string message);
  import "DPI-C" function void tb_note(input string message);
  import "DPI-C" function void tb_check_counters(input int jobs_received, input int results_sent,
                                                 input int results_flagged, input int crc_errors,
                                                 input int framing_losses, input int clock_losses, input int relocks,
                                                 input int port_busy, input int core_cycles);
  import "DPI-C" function void tb_check_link_counters(input int pictures_refused, input int results_resent,
                                                      input int replays_refused);
  import "DPI-C" function int tb_finish(input longint now);

  // picture start and link reporting scenarios
  import "DPI-C" function int tb_add_picture(input string path);
  import "DPI-C" function int tb_stream_done();
  import "DPI-C" function int tb_status_total(input int cause);
  import "DPI-C" function longint tb_status_time(input int cause, input int index);
  import "DPI-C" function void tb_hold_retraining(input int on);
  import "DPI-C" function void tb_request_replay_ahead(input int ahead);
  import "DPI-C" function void tb_register_checked();
  import "DPI-C" function void tb_scenario_done();

  // receive reset inside a packet
  import "DPI-C" function int tb_mark_cut_packet(input int number, input int position, input int least_jobs);
  import "DPI-C" function void tb_mark_cut_time(input longint now);
  import "DPI-C" function int tb_cut_packet_job(input int number);
  import "DPI-C" function int tb_cut_packet_first();
  import "DPI-C" function void tb_cut_seen();

  // receive resets timed against the host's relock
  import "DPI-C" function int tb_host_stage();
  import "DPI-C" function longint tb_host_training_words();
  import "DPI-C" function longint tb_host_words_since_marker();
  import "DPI-C" function longint tb_host_training_start();
  import "DPI-C" function longint tb_relock_time(input longint after);
  import "DPI-C" function void tb_spoil_next_jobs();
  import "DPI-C" function void tb_timed_reset(input string moment, input longint now);

  localparam int FAULT_CLOCK_STOP = 4;
  localparam int FAULT_RESET_RECEIVE = 5;
  localparam int FAULT_RESET_TRANSMIT = 6;
  localparam int FAULT_RESET_CORE = 7;
  localparam int FAULT_PARAM_COMMIT = 8;
  localparam int FAULT_RESET_TRANSMIT_AIMED = 10;
  localparam int FAULT_RETRAIN_REQUEST = 11;
  localparam int FAULT_BOARD_RESET = 12;

  // register addresses
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_IMAGE = 16'h004;
  localparam logic [15:0] REG_CONTROL = 16'h008;
  localparam logic [15:0] REG_DOMAIN_RESET = 16'h00C;
  localparam logic [15:0] REG_STATUS = 16'h010;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h014;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h018;
  localparam logic [15:0] REG_JOBS_RECEIVED = 16'h020;
  localparam logic [15:0] REG_FRAMING_LOSSES = 16'h030;
  localparam logic [15:0] REG_CLOCK_LOSSES = 16'h034;
  localparam logic [15:0] REG_CORE_CYCLES = 16'h040;
  localparam logic [15:0] REG_SPI_ERRORS = 16'h064;
  localparam logic [15:0] REG_PARAM_COMMIT = 16'h0F0;

  // board pins
  logic rx_clk = 1'b0;
  logic [11:0] rx_data = '0;
  wire tx_clk;
  wire [1:0] tx_data;
  logic osc_25m = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq_n;
  logic rst_n = 1'b0;

  bcw_top dut (
    .rx_clk  (rx_clk),
    .rx_data (rx_data),
    .tx_clk  (tx_clk),
    .tx_data (tx_data),
    .osc_25m (osc_25m),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq_n   (irq_n),
    .rst_n   (rst_n)
  );

  // Model the board's pull-up on the open-drain interrupt line.
  pullup (irq_n);

  string test_name = "case";
  string case_path = "";
  string model_path = "";
  string work_folder = ".";
  string next_case = "";
  int seed = 1;
  longint timeout_us = 20000;
  longint spi_half = 50000;
  bit verbose = 1'b0;

  // Board and receive resets of the training scenarios
  // At 25 ppm the forwarded clock slips three edge clock periods against the board's clocks in 400 us, so a gearing
  // restart that follows a reset starts the word clock an odd number of edge clock periods from the one before it
  // and moves every lane's word boundary by two bits. The training start steps by one link word. The host's stream
  // goes on through a receive reset and ends after a few of them, so the receive scenario takes only 8 resets.
  localparam int TRAINING_RESETS = 16;
  localparam int RECEIVE_RESETS = 8;
  localparam longint TRAINING_SPACING = 400000000;
  localparam longint TRAINING_STEP = 6667;
  localparam real TRAINING_PPM = 25.0;
  longint power_up_release = 0;

  // board oscillator
  always #20000 osc_25m = ~osc_25m;

  // Lane skew and clock drift
  // The host clock wanders within +-100 ppm of nominal around a random offset. Each lane gets a whole-bit skew
  // (up to two words and two bits) and a fraction of up to 180 ps. The forwarded clock edge sits in the middle
  // of the bit after the median lane.
  localparam real UNIT_INTERVAL = 1666.6667;
  real ppm_offset = 0.0;
  real ppm_wander = 0.0;
  real wander_period = 300.0e6;
  int whole_skew[12];
  int fraction_skew[12];
  logic [15:0] lane_history[12];
  bit clock_run = 1'b1;
  bit stop_in_jobs = 1'b0;
  bit stop_on_request = 1'b0;
  bit clock_stopped = 1'b0;
  real host_time = 2000.0;

  task automatic wait_until(input real t);
    longint target;
    target = longint'(t);
    if (target > $time) #(target - $time);
  endtask

  // serialize host words onto the lanes
  initial begin : serializer
    longint word;
    real ppm;
    real period;
    #1;
    forever begin
      if (!clock_run) begin
        clock_stopped = 1'b1;
        wait (clock_run);
        clock_stopped = 1'b0;
        host_time = $realtime + 100.0;
      end
      word = tb_host_word($time);
      if (stop_in_jobs && tb_in_last_job_packet()) begin
        stop_in_jobs = 1'b0;
        clock_run = 1'b0;
      end
      if (stop_on_request && tb_stop_clock_request()) begin
        stop_on_request = 1'b0;
        clock_run = 1'b0;
      end
      ppm = ppm_offset + ppm_wander * $sin(6.2831853 * host_time / wander_period);
      period = UNIT_INTERVAL * (1.0 + ppm * 1.0e-6);
      for (int b = 0; b < 4; b++) begin
        for (int lane = 0; lane < 12; lane++) lane_history[lane] = {lane_history[lane][14:0], word[4*lane+b]};
        for (int f = 0; f <= 180; f += 60) begin
          wait_until(host_time + real'(f));
          for (int lane = 0; lane < 12; lane++)
            if (fraction_skew[lane] == f) rx_data[lane] = lane_history[lane][whole_skew[lane]];
        end
        wait_until(host_time + 90.0 + period / 2.0);
        rx_clk = ~rx_clk;
        host_time = host_time + period;
      end
    end
  end

  // deserialize the result lanes and check the eye
  longint last_data_change = 0;
  longint last_clock_edge = 0;
  int eye_violations = 0;

  always @(tx_data) begin
    if ($time - last_clock_edge < 300 && tb_result_link_trainings() > 0) eye_violations++;
    last_data_change = $time;
  end

  // last transmit clock edge before the first pause after an aimed reset
  bit watch_clock_pause = 1'b0;
  longint clock_pause_edge = -1;

  always @(posedge tx_clk or negedge tx_clk) begin
    if (watch_clock_pause && clock_pause_edge < 0 && $time - last_clock_edge > 20000)
      clock_pause_edge = last_clock_edge;
    if ($time - last_data_change < 300 && tb_result_link_trainings() > 0) eye_violations++;
    last_clock_edge = $time;
    tb_tx_bits($time, int'(tx_data));
  end

  // SPI master, mode 0, most significant bit first
  bit spi_busy = 1'b0;
  longint spi_last_end = 0;
  int spi_cut_transfers = 0;

  // check the master's own clock phases
  // The board sees an SCLK edge only when each phase lasts 2 control periods, so a shorter phase would drop a bit of
  // the transfer and blame the board for the master's fault.
  localparam longint SPI_MIN_PHASE = 40000;
  longint spi_sclk_edge = 0;

  always @(spi_sclk) begin
    if (!spi_cs_n && $time - spi_sclk_edge < SPI_MIN_PHASE)
      tb_fail($sformatf("SPI clock %0s for only %0d ps before the edge at %0.3f us", spi_sclk ? "low" : "high",
                        $time - spi_sclk_edge, $realtime / 1.0e6));
    spi_sclk_edge = $time;
  end

  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    logic [55:0] out_bits;
    logic [55:0] in_bits;
    while (spi_busy) #(spi_half);
    spi_busy = 1'b1;
    out_bits = {command, address, data};
    spi_cs_n = 1'b0;
    for (int i = 55; i >= 0; i--) begin
      spi_mosi = out_bits[i];
      #(spi_half);
      spi_sclk = 1'b1;
      in_bits[i] = spi_miso;
      #(spi_half);
      spi_sclk = 1'b0;
    end
    #(spi_half);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_last_end = $time;
    #(2 * spi_half);
    read_data = in_bits[31:0];
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_transfer(8'h02, address, data, unused);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    spi_transfer(8'h03, address, 32'h0, data);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    spi_read(address, data);
    if ((data & mask) !== value) tb_fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                                                   address, data, value, mask));
  endtask

  task automatic wait_jobs(input longint count);
    while (tb_jobs_issued() < count && !tb_done()) #1000000;
  endtask

  task automatic note(input string message);
    tb_note($sformatf("%0.1f us: %s", $realtime / 1.0e6, message));
  endtask

  // Domain reset in mid-traffic
  // The reset is requested through DOMAIN_RESET and the register is polled until the domain is out of reset.
  // Reads of JOBS_RECEIVED and CORE_CYCLES keep the SPI bus and the counter crossings busy across the release,
  // and the host link sends a word in every cycle, so both see the first cycle after the reset ends.
  task automatic domain_reset(input int bit_index, input int fault);
    logic [31:0] data;
    longint start;
    longint polls;
    int links;
    links = tb_link_up_count();

    // vary the phase of the polls against the release from seed to seed
    #($urandom_range(5000000, 0));
    start = $time;
    tb_fault_open(fault, $time);
    note($sformatf("resetting domain %0d", bit_index));
    spi_write(REG_DOMAIN_RESET, 32'h1 << bit_index);
    polls = 0;
    do begin
      spi_read(REG_DOMAIN_RESET, data);
      spi_read(bit_index == 2 ? REG_CORE_CYCLES : REG_JOBS_RECEIVED, data);
      spi_read(REG_DOMAIN_RESET, data);
      polls++;
    end while (data[bit_index] && polls < 200);
    if (polls >= 200) tb_fail("domain reset did not end within 200 polls");
    note($sformatf("domain %0d out of reset after %0.1f us", bit_index, ($time - start) / 1.0e6));
    spi_read(REG_CORE_CYCLES, data);
    if (bit_index == 0) begin
      while (tb_link_up_count() == links && $time - start < 2000000000) #1000000;
      if (tb_link_up_count() == links) tb_fail("no link up record within 2 ms of a receive reset");
    end
    tb_fault_close(fault, $time + 5000000);
  endtask

  // Split transfer
  // A write can be shifted up to its last bit and held there with SCLK low, so that the board takes it on a later
  // event. The board has no timeout on a transfer held this way.
  task automatic spi_shift_leading(input logic [55:0] out_bits);
    while (spi_busy) #(spi_half);
    spi_busy = 1'b1;
    spi_cs_n = 1'b0;
    for (int i = 55; i >= 1; i--) begin
      spi_mosi = out_bits[i];
      #(spi_half);
      spi_sclk = 1'b1;
      #(spi_half);
      spi_sclk = 1'b0;
    end
    spi_mosi = out_bits[0];
  endtask

  // clock in the last bit and end the transfer
  task automatic spi_take_last();
    spi_sclk = 1'b1;
    #(spi_half);
    spi_sclk = 1'b0;
    #(spi_half);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * spi_half);
    spi_busy = 1'b0;
  endtask

  // end the transfer before its last bit
  task automatic spi_cut_short();
    spi_cut_transfers++;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * spi_half);
    spi_busy = 1'b0;
  endtask

  // Transmit reset aimed at a record's end
  // The write to DOMAIN_RESET is shifted up to its last bit. The last rising SCLK edge, on which the board takes
  // the write, is then placed a set delay after the first byte of the next result record on the result lanes. A
  // record that would bring that edge less than half an SPI period after the falling one is passed over, because
  // the board misses a shorter low phase and the write with it.
  // Returns the index of that record, or -1 when none started within 100 us and the write was cut short.
  task automatic aimed_transmit_reset(input longint delay, output int index);
    int starts;
    longint began;
    longint sclk;
    logic [31:0] data;
    int trainings;
    spi_shift_leading({8'h02, REG_DOMAIN_RESET, 32'h2});

    // wait for a result record to start late enough
    starts = tb_result_start_count();
    began = $time;
    index = -1;
    while (index < 0 && $time - began < 100000000) begin
      #1000;
      for (int next = starts; next < tb_result_start_count(); next++)
        if (index < 0 && tb_result_start_time(next) + delay >= began + spi_half) index = next;
      starts = tb_result_start_count();
    end
    if (index < 0) begin
      spi_cut_short();
      return;
    end
    sclk = tb_result_start_time(index) + delay;
    if (sclk > $time) #(sclk - $time);
    sclk = $time;

    // take the write and watch for the transmit clock pause
    trainings = tb_result_link_trainings();
    clock_pause_edge = -1;
    watch_clock_pause = 1'b1;
    tb_fault_open(FAULT_RESET_TRANSMIT_AIMED, $time);
    spi_take_last();

    // wait for the reset to end and the result link to train
    do spi_read(REG_DOMAIN_RESET, data); while (data[1]);
    began = $time;
    while (tb_result_link_trainings() == trainings && $time - began < 100000000) #1000000;
    if (tb_result_link_trainings() == trainings) tb_fail("result link not trained within 100 us of a transmit reset");
    watch_clock_pause = 1'b0;
    tb_aimed_reset(index, sclk, clock_pause_edge);
    tb_fault_close(FAULT_RESET_TRANSMIT_AIMED, $time);
  endtask

  // board controller setup
  task automatic board_setup();
    longint write_value;
    int release_number;
    expect_register(REG_ID, 32'hFFFFFFFF, 32'h42435701);
    release_number = tb_window_rows() == 224 ? 2 : 1;
    expect_register(REG_IMAGE, 32'h0000FF01, release_number << 8);
    expect_register(REG_STATUS, 32'h1, 32'h1);
    for (int i = 0; i < tb_setup_count(); i++) begin
      write_value = tb_setup_write(i);
      spi_write(write_value[47:32], write_value[31:0]);
    end
    spi_write(REG_PARAM_COMMIT, 32'hF);
    spi_write(REG_IRQ_ENABLE, 32'h3);
    spi_write(REG_CONTROL, 32'h5);
    note($sformatf("%0d parameter registers written and committed", tb_setup_count()));
    tb_hold_traffic(0);
  endtask

  // stop and restart the forwarded clock between host words
  task automatic stop_clock(output longint stop);
    clock_run = 1'b0;
    wait (clock_stopped);
    stop = $time;
    tb_fault_open(FAULT_CLOCK_STOP, $time);
    tb_clock_times(stop, -1);
  endtask

  task automatic restart_clock(input longint stop, output longint start);
    clock_run = 1'b1;
    start = $time;
    tb_clock_times(stop, start);
    note("forwarded clock restarted");
  endtask

  // Wait up to 2 ms from a link fault for link up and the first credit of a new epoch.
  task automatic wait_relock(input longint start, input int links, input int resumes, input string fault);
    logic [31:0] data;
    string missing;
    while ((tb_link_up_count() == links || tb_resumes() == resumes) && $time - start < 2000000000) #1000000;
    if (tb_link_up_count() != links && tb_resumes() != resumes) begin
      note($sformatf("link up and a new credit epoch %0.1f us after %s", ($time - start) / 1.0e6, fault));
      return;
    end
    spi_read(REG_STATUS, data);
    missing = tb_link_up_count() == links ? "link up" : "new credit epoch";
    tb_fail($sformatf("no %s within 2 ms of %s (STATUS 0x%02x)", missing, fault, data[4:0]));
  endtask

  // After a board reset and until the host has trained, every counter but CORE_CYCLES and every lane monitor
  // reads 0.
  task automatic expect_counters_clear();
    logic [31:0] data;
    for (logic [15:0] address = 16'h020; address <= 16'h064; address += 16'h4) begin
      if (address == REG_CORE_CYCLES || address == 16'h050) continue;
      spi_read(address, data);
      if (data == 0) continue;
      if (address >= 16'h054 && address <= 16'h05C)
        tb_fail($sformatf("LANE_MONITOR at 0x%03x reads 0x%08x after the board reset, before the host trained",
                          address, data));
      else
        tb_fail($sformatf("counter 0x%03x reads %0d after the board reset, before the host trained", address, data));
    end
  endtask

  // Board reset with the forwarded clock stopped
  // The host restarts its stream from job 0 behind the reset. The controller sets the board up again while the
  // clock is still away and reads every counter first.
  task automatic board_reset_clock_away(input longint stop, input longint away);
    longint start;
    longint release_time;
    start = $time;
    tb_fault_open(FAULT_BOARD_RESET, $time);
    note("board reset asserted with the forwarded clock stopped");
    rst_n = 1'b0;
    #2000000;
    release_time = $time;
    tb_board_reset(start, release_time);
    tb_restart_stream(seed + 1000);
    rst_n = 1'b1;
    note("board reset released, the host starts again from job 0");
    fork
      begin
        #(start + away - $time);
        clock_run = 1'b1;
        tb_clock_times(stop, $time);
        tb_fault_close(FAULT_BOARD_RESET, $time);
        note("forwarded clock restarted");
      end
    join_none
    #20000000;
    expect_counters_clear();
    board_setup();
    wait (clock_run);
  endtask

  // Board reset with the forwarded clock running
  // The host goes on with its stream through the reset and starts again from job 0 a set delay after rst_n rises,
  // training at once. The controller sets the board up again while the host trains.
  task automatic board_reset_clock_running(input int index, input longint training_delay,
                                          output longint release_time);
    longint start;
    start = $time;
    tb_fault_open(FAULT_BOARD_RESET, $time);
    note($sformatf("board reset %0d asserted with the forwarded clock running, %0d jobs sent", index,
                   tb_jobs_issued()));
    rst_n = 1'b0;
    zero_lane_offsets(index % 2 == 1);
    #2000000;
    rst_n = 1'b1;
    release_time = $time;
    tb_board_reset(start, release_time);
    if (training_delay > 0) #(training_delay);
    tb_training_reset(start, release_time, $time);
    tb_restart_stream(seed + 1000 * (index + 1));
    note($sformatf("board reset %0d released, the host trains from job 0 %0d ps later", index, training_delay));
    #20000000;
    board_setup();
  endtask

  // Receive reset with the forwarded clock running
  // The host retrains a set delay after the write to DOMAIN_RESET has ended, as it would on the status record that
  // the reset draws, but before the word side leaves its reset. The word reset is asserted only about 10 ns before
  // the write ends, so the lanes are delayed 100 ns after it, to keep the change away from a framed receiver.
  task automatic receive_reset_training(input int index, input longint training_delay, output longint write_end);
    longint start;
    start = $time;
    tb_fault_open(FAULT_RESET_RECEIVE, $time);
    note($sformatf("receive reset %0d written with the forwarded clock running, %0d jobs sent", index,
                   tb_jobs_issued()));
    spi_write(REG_DOMAIN_RESET, 32'h1);
    write_end = $time;
    #100000;
    zero_lane_offsets(index % 2 == 1);
    if (training_delay > 0) #(training_delay);
    tb_training_reset(start, write_end, $time);
    tb_host_retrain();
    note($sformatf("receive reset %0d written, the host trains %0d ps after the write", index, $time - write_end));
  endtask

  // lane bit offsets from LANE_MONITOR
  int lane_offsets[12];

  task automatic read_lane_offsets();
    logic [31:0] data;
    string offsets;
    offsets = "";
    for (int r = 0; r < 3; r++) begin
      spi_read(16'h054 + 16'(4 * r), data);
      for (int k = 0; k < 4; k++) begin
        lane_offsets[4 * r + k] = int'(data[8 * k +: 2]);
        offsets = {offsets, $sformatf(" %0d", data[8 * k +: 2])};
      end
    end
    note($sformatf("lane bit offsets%s", offsets));
  endtask

  // Delay each lane by whole bits so that it needs bit offset 0 on the present gearing. Every lane then locks
  // within one training sequence of the word side leaving reset, early enough to align before the gearing restart.
  // The new skew stays within three bits of the seed's and between 0 and 10 bits, so that it does not walk from
  // reset to reset. With same_skew every lane takes lane 0's skew and the lanes arrive in step.
  int seed_skew[12];

  task automatic zero_lane_offsets(input bit same_skew);
    int lowest;
    for (int lane = 0; lane < 12; lane++) begin
      lowest = seed_skew[lane] < 2 ? 0 : seed_skew[lane] > 9 ? 7 : seed_skew[lane] - 2;
      whole_skew[lane] = lowest + (((whole_skew[lane] - lane_offsets[lane] - lowest) % 4) + 4) % 4;
    end
    if (same_skew)
      for (int lane = 1; lane < 12; lane++) whole_skew[lane] = whole_skew[0];
  endtask

  // Receive reset into a packet
  // The DOMAIN_RESET write waits on its last bit until core control is four steps into the packet that it aims at:
  // the fourth job of a job packet of at least 32 jobs, the fourth CTU buffer write of a CTU samples packet, or the
  // fourth window row of a column group. A CTU or group is aimed at only while a CTU of the epoch has at least 16
  // jobs outstanding, so that the cut meets jobs in flight. Core control takes about four more jobs, or some twenty
  // more words, before the reset closes the receive queue. From that step to the new credit epoch the packet's jobs
  // or writes, every commit to the job store and the entry that closed the packet are counted, so that a reset that
  // missed the packet shows.
  localparam int CUT_JOBS = 0;
  localparam int CUT_CTU = 1;
  localparam int CUT_GROUP = 2;
  localparam int CUT_AFTER = 4;
  localparam int CUT_PACKET_JOBS = 32;
  localparam int CUT_CTU_WRITES = 2048;
  localparam int CUT_OUTSTANDING = 16;
  localparam longint CUT_WAIT_LIMIT = 2000000000;
  int cut_kind = CUT_JOBS;
  bit cut_armed = 1'b0;
  bit cut_counting = 1'b0;
  int cut_size = 0;
  int cut_taken = 0;
  int cut_commits = 0;
  int cut_first_job = -1;
  int cut_trigger_job = -1;
  int cut_buffer = 0;
  int cut_list = 0;
  int cut_slot = 0;
  int cut_column = 0;
  int cut_row = 0;
  int cut_group = 0;
  string cut_closed = "";

  // count the pushes, writes and commits of core control
  // A netlist keeps no core_rx, so its build leaves the watch out.
`ifndef BCW_NETLIST
  always @(posedge dut.core.receiver.clk) begin : cut_monitor
    int number;
    int other;
    if (!dut.core.receiver.rst && cut_kind == CUT_JOBS && dut.core.receiver.push_valid
        && dut.core.receiver.push_ready) begin
      number = int'(dut.core.receiver.push_job.number);
      if (cut_counting && tb_cut_packet_job(number)) cut_taken++;
      if (cut_armed) begin
        cut_size = tb_mark_cut_packet(number, CUT_AFTER - 1, CUT_PACKET_JOBS);
        if (cut_size > 0) begin
          cut_armed = 1'b0;
          cut_counting = 1'b1;
          cut_taken = CUT_AFTER;
          cut_first_job = tb_cut_packet_first();
          cut_trigger_job = number;
        end
      end
    end
    if (cut_counting && !dut.core.receiver.rst && dut.core.receiver.commit) cut_commits++;

    // CTU buffer writes, eight samples each
    if (!dut.core.receiver.rst && cut_kind == CUT_CTU && dut.core.receiver.ctu_write_valid) begin
      if (cut_counting && int'(dut.core.receiver.ctu_write_buffer) == cut_buffer) cut_taken++;
      other = 1 - int'(dut.core.receiver.ctu_write_buffer);
      if (cut_armed && dut.core.receiver.ctu_write_y == 0 && dut.core.receiver.ctu_write_x8 == CUT_AFTER - 1
          && dut.core.receiver.ctu[other].held
          && dut.core.receiver.ctu[other].outstanding >= CUT_OUTSTANDING) begin
        cut_armed = 1'b0;
        cut_counting = 1'b1;
        cut_taken = CUT_AFTER;
        cut_size = CUT_CTU_WRITES;
        cut_buffer = int'(dut.core.receiver.ctu_write_buffer);
        cut_column = int'(dut.core.receiver.ctu[cut_buffer].column);
        cut_row = int'(dut.core.receiver.ctu[cut_buffer].row);
      end
    end

    // window rows of a group, one write each, told from later groups by the ring slot
    if (!dut.core.receiver.rst && cut_kind == CUT_GROUP && dut.core.receiver.win_wr_valid != '0) begin
      if (cut_counting && dut.core.receiver.win_wr_valid[cut_list] && int'(dut.core.receiver.win_wr_slot) == cut_slot)
        cut_taken++;
      if (cut_armed && dut.core.receiver.win_wr_row == CUT_AFTER - 1
          && ((dut.core.receiver.ctu[0].held && dut.core.receiver.ctu[0].outstanding >= CUT_OUTSTANDING)
              || (dut.core.receiver.ctu[1].held && dut.core.receiver.ctu[1].outstanding >= CUT_OUTSTANDING))) begin
        cut_armed = 1'b0;
        cut_counting = 1'b1;
        cut_taken = CUT_AFTER;
        cut_size = tb_window_rows();
        cut_list = int'(dut.core.receiver.win_wr_valid[1]);
        cut_slot = int'(dut.core.receiver.win_wr_slot);
        cut_group = int'(dut.core.receiver.group_number);
        cut_row = int'(dut.core.receiver.group_row);
      end
    end

    // note the entry that closes the aimed CTU or group packet
    if (cut_counting && cut_closed == "" && cut_kind != CUT_JOBS && !dut.core.receiver.rst
        && dut.core.receiver.take && dut.core.receiver.in_packet
        && (cut_kind == CUT_CTU ? dut.core.receiver.in_ctu : dut.core.receiver.in_group)) begin
      if (dut.core.receiver.link_event) cut_closed = "a link event";
      else if (dut.core.receiver.ending) cut_closed = "its end";
    end
  end
`endif

  // name the aimed CTU or group for the messages
  function automatic string cut_packet_name(input int kind);
    if (kind == CUT_CTU) return $sformatf("CTU (%0d, %0d)", cut_column, cut_row);
    return $sformatf("list %0d group %0d of CTU row %0d", cut_list, cut_group, cut_row);
  endfunction

  task automatic cut_receive_reset(input int kind);
    logic [31:0] data;
    longint start;
    int links;
    int resumes;
    int polls;
    string packet;
    string unit;
    packet = kind == CUT_CTU ? "CTU samples packet" : kind == CUT_GROUP ? "column group packet" : "job packet";
`ifdef BCW_NETLIST
    tb_fail($sformatf("the cut of a %0s is watched inside core control, which the netlist does not keep", packet));
    return;
`endif
    unit = kind == CUT_CTU ? "sample writes" : "rows";
    links = tb_link_up_count();
    resumes = tb_resumes();
    cut_kind = kind;
    spi_shift_leading({8'h02, REG_DOMAIN_RESET, 32'h1});
    note($sformatf("DOMAIN_RESET write held on its last bit, waiting for a %0s", packet));

    // take the write at the fourth step into the packet
    cut_armed = 1'b1;
    start = $time;
    while (cut_armed && $time - start < CUT_WAIT_LIMIT) #1000;
    if (cut_armed) begin
      cut_armed = 1'b0;
      spi_cut_short();
      if (kind == CUT_JOBS)
        tb_fail($sformatf("no job packet of %0d jobs or more reached core control within 2 ms", CUT_PACKET_JOBS));
      else
        tb_fail($sformatf("no %0s reached core control within 2 ms while a CTU had %0d jobs outstanding", packet,
                          CUT_OUTSTANDING));
      return;
    end
    start = $time;
    tb_mark_cut_time($time);
    tb_fault_open(FAULT_RESET_RECEIVE, $time);
    spi_take_last();
    if (kind == CUT_JOBS)
      note($sformatf("receive reset taken at the push of job %0d, the fourth of the packet of %0d jobs from job %0d",
                     cut_trigger_job, cut_size, cut_first_job));
    else
      note($sformatf("receive reset taken at the fourth of the %0d %0s of %0s", cut_size, unit,
                     cut_packet_name(kind)));

    // wait for the reset to end and for the new epoch
    polls = 0;
    do begin
      spi_read(REG_DOMAIN_RESET, data);
      polls++;
    end while (data[0] && polls < 200);
    if (data[0]) tb_fail("receive reset did not end within 200 polls");
    while (tb_resumes() == resumes && $time - start < 2000000000) #100000;
    cut_counting = 1'b0;
    wait_relock(start, links, resumes, "the receive reset");

    // the reset must have cut the packet after some of it was taken
    if (kind == CUT_JOBS) begin
      note($sformatf("core control took %0d of the %0d jobs of the packet from job %0d, %0d commits to the new epoch",
                     cut_taken, cut_size, cut_first_job, cut_commits));
      if (cut_commits > 0 || cut_taken >= cut_size)
        tb_fail($sformatf("receive reset cut no job packet: %0d of the %0d jobs from job %0d taken, %0d commits",
                          cut_taken, cut_size, cut_first_job, cut_commits));
      else
        tb_cut_seen();
    end else begin
      if (cut_closed == "") cut_closed = "no entry";
      note($sformatf("core control took %0d of the %0d %0s of %0s and closed the packet at %0s", cut_taken, cut_size,
                     unit, cut_packet_name(kind), cut_closed));
      if (cut_closed != "a link event" || cut_taken >= cut_size)
        tb_fail($sformatf("receive reset cut no %0s: %0d of the %0d %0s of %0s taken, closed at %0s", packet,
                          cut_taken, cut_size, unit, cut_packet_name(kind), cut_closed));
      else
        tb_cut_seen();
    end
    tb_fault_close(FAULT_RESET_RECEIVE, $time + 5000000);
  endtask

  // Receive resets timed against the host's relock
  // The DOMAIN_RESET write is shifted up to its last bit ahead of the moment, because the whole write takes 5.6 us,
  // and its last SCLK edge comes once the host reaches the moment in a relock that began after a given time.
  localparam int STAGE_TRAINING = 0;
  localparam int STAGE_BEFORE_LINK_UP = 1;
  localparam int STAGE_DRAINING = 2;
  localparam int STAGE_RUNNING = 4;
  localparam int AT_TRAINING_WORD = 0;
  localparam int AT_MARKER_WORDS = 1;
  localparam int AT_DRAIN = 2;
  localparam int AT_LINK_UP = 3;
  localparam int AT_JOBS = 4;
  localparam int RESET_SWEEP_FIRST = 1502;
  localparam int RESET_SWEEP_LAST = 1517;
  localparam int RESET_SWEEP_STEP = 1;
  localparam int MARKER_SWEEP_FIRST = -16;
  localparam int MARKER_SWEEP_LAST = 0;
  localparam int MARKER_SWEEP_STEP = 1;

  task automatic hold_receive_reset();
    spi_shift_leading({8'h02, REG_DOMAIN_RESET, 32'h1});
  endtask

  // Returns the time of the last SCLK edge, or -1 when the moment did not come within 2 ms.
  task automatic take_receive_reset(input int moment, input longint value, input longint after, input string label,
                                    output longint taken);
    longint began;
    longint link_up;
    bit reached;
    bit missed;

    // keep SCLK low for half a period before the last edge, or the board misses it
    #(spi_half);
    began = $time;
    reached = 1'b0;
    missed = 1'b0;
    while (!reached && !missed && $time - began < 2000000000) begin
      link_up = tb_relock_time(after);
      case (moment)
        AT_TRAINING_WORD:
          reached = tb_host_stage() == STAGE_TRAINING && tb_host_training_start() > after &&
                    tb_host_training_words() >= value;
        AT_MARKER_WORDS:
          reached = tb_host_stage() == STAGE_BEFORE_LINK_UP && tb_host_training_start() > after &&
                    tb_host_words_since_marker() >= value;
        AT_DRAIN, AT_LINK_UP: reached = link_up >= 0 && $time >= link_up + value;
        default: reached = tb_host_stage() == STAGE_RUNNING && tb_jobs_issued() >= value;
      endcase

      // a drain that ends before the moment misses it
      if (moment == AT_DRAIN && link_up >= 0 && tb_host_stage() != STAGE_DRAINING) missed = 1'b1;
      if (!reached && !missed) #1000;
    end
    if (!reached) begin
      spi_cut_short();
      tb_fail($sformatf("receive reset %0s not taken: the host %0s", label, missed ?
                        "resumed before the moment" : "did not reach the moment within 2 ms"));
      taken = -1;
      return;
    end
    taken = $time;
    tb_timed_reset(label, taken);
    spi_take_last();
  endtask

  // take the next reset of a chain, timed from the one before
  task automatic chain_receive_reset(input int moment, input longint value, input string label, inout longint taken);
    if (taken < 0) return;
    hold_receive_reset();
    take_receive_reset(moment, value, taken, label, taken);
  endtask

  // Once the host runs and has sent the first CTU's job, hold a DOMAIN_RESET write on its last bit and spoil the
  // CRC of the next job packet.
  task automatic spoil_jobs_with_reset_held(output longint start);
    while ((tb_link_up_count() == 0 || tb_resumes() == 0) && !tb_done()) #1000000;
    wait_jobs(1);
    hold_receive_reset();
    start = $time;
    tb_spoil_next_jobs();
    note("DOMAIN_RESET write held on its last bit, the next job packet goes out with a bad CRC");
  endtask

  // Wait up to 2 ms for the link up that follows a reset's own status record and for the host to run again. A link up
  // reported just after the reset can still stem from framing found before it.
  task automatic wait_timed_relock(input longint taken);
    logic [31:0] data;
    while ((tb_relock_time(taken) < 0 || tb_host_stage() != STAGE_RUNNING) && $time - taken < 2000000000) #1000000;
    if (tb_relock_time(taken) >= 0 && tb_host_stage() == STAGE_RUNNING) begin
      note($sformatf("link up %0.1f us after the last receive reset, the host runs again",
                     (tb_relock_time(taken) - taken) / 1.0e6));
      return;
    end
    spi_read(REG_STATUS, data);
    tb_fail($sformatf("no relock and resume within 2 ms of the last receive reset (STATUS 0x%02x)", data[4:0]));
  endtask

  // The link and reset scenarios below keep the run going until their own checks end.
  bit scenario_open = 1'b0;

  // scenario actions in mid-traffic
  task automatic run_scenario();
    logic [31:0] data;
    longint third;
    longint start;
    int links;
    third = longint'(tb_job_count() / 3);
    case (test_name)
      "stalls": begin
        for (int i = 1; i <= 2; i++) begin
          wait_jobs(third * i);
          note("core disabled for 30 us");
          spi_write(REG_CONTROL, 32'h4);
          #30000000;
          spi_write(REG_CONTROL, 32'h5);
        end
      end

      // The drain scenario stops the clock for 15 us, just past the 10 us in which the board notices, so that the
      // relock ends while the large CU of the CTU before still runs and the drain lasts.
      "clock_stop", "clock_stop_jobs", "replay_draining": begin
        longint stop;
        wait_jobs(test_name == "replay_draining" ? 1 : third);
        links = tb_link_up_count();
        if (test_name == "clock_stop") begin
          clock_run = 1'b0;
        end else begin
          stop_in_jobs = 1'b1;
          wait (!clock_run);
        end
        wait (clock_stopped);
        stop = $time;
        tb_fault_open(FAULT_CLOCK_STOP, $time);
        tb_clock_times(stop, -1);
        note($sformatf("forwarded clock stopped%s", test_name == "clock_stop" ? "" : " inside a CTU's last job packet"));
        if (test_name == "clock_stop") #100000000;
        else if (test_name == "clock_stop_jobs") #50000000;
        else #15000000;
        clock_run = 1'b1;
        start = $time;
        tb_clock_times(stop, start);
        note("forwarded clock restarted");
        while (tb_link_up_count() == links && $time - start < 2000000000) #1000000;
        if (tb_link_up_count() == links) tb_fail("no relock within 2 ms of the clock restart");
        else note($sformatf("relocked %0.1f us after the clock restart", ($time - start) / 1.0e6));
        tb_fault_close(FAULT_CLOCK_STOP, $time + 5000000);
      end

      // Keep the clock away longer than the 2 ms in which the jobs lost before it must come back flagged. The held
      // packet's stop comes from the host, a few idle words behind the CRC word of a job packet.
      "clock_loss_held", "clock_stop_held": begin
        longint stop;
        stop_on_request = 1'b1;
        wait (!clock_run);
        wait (clock_stopped);
        links = tb_link_up_count();
        stop = $time;
        tb_fault_open(FAULT_CLOCK_STOP, $time);
        tb_clock_times(stop, -1);
        if (test_name == "clock_loss_held") begin
          note("forwarded clock stopped behind the marker that follows the dropped job packet");
          #2500000000;
        end else begin
          note("forwarded clock stopped behind a job packet");
          #50000000;
        end
        clock_run = 1'b1;
        start = $time;
        tb_clock_times(stop, start);
        note($sformatf("forwarded clock restarted after %0.0f us", (start - stop) / 1.0e6));
        while (tb_link_up_count() == links && $time - start < 2000000000) #1000000;
        if (tb_link_up_count() == links) tb_fail("no relock within 2 ms of the clock restart");
        else note($sformatf("relocked %0.1f us after the clock restart", ($time - start) / 1.0e6));
        tb_fault_close(FAULT_CLOCK_STOP, $time + 5000000);
      end

      // Calibrate the delay from the SCLK edge to the cut on one record, then step the reset one word clock later
      // after a cut record and one earlier after a whole one, so that it dithers about the record's end.
      "reset_transmit_end": begin
        int index;
        longint delay;
        wait_jobs(16);
        aimed_transmit_reset(0, index);
        if (index < 0) begin
          tb_fail("no result record to aim the calibrating transmit reset at");
        end else begin
          delay = longint'(24 - tb_result_start_bytes(index) - 3) * 6667;
          note($sformatf("calibrating reset cut the record after %0d bytes, starting %0d ps after a record starts",
                         tb_result_start_bytes(index), delay));
          for (int attempt = 1; attempt <= 10; attempt++) begin
            // wait up to 3 us after training
            #($urandom_range(3000000, 0));
            aimed_transmit_reset(delay < 0 ? 0 : delay, index);
            if (index < 0) begin
              tb_fail($sformatf("no result record to aim transmit reset %0d at", attempt));
              break;
            end
            delay += tb_result_start_good(index) ? -6667 : 6667;
          end
        end
      end

      // Reset the transmit domain again as soon as each reset ends, so that results pile up in the record queue.
      "reset_transmit_burst": begin
        logic [31:0] data;
        wait_jobs(16);
        tb_fault_open(FAULT_RESET_TRANSMIT_AIMED, $time);
        for (int burst = 1; burst <= 4; burst++) begin
          note($sformatf("transmit reset %0d of 4", burst));
          spi_write(REG_DOMAIN_RESET, 32'h2);
          do spi_read(REG_DOMAIN_RESET, data); while (data[1]);
          #($urandom_range(3000000, 0));
        end
        tb_fault_close(FAULT_RESET_TRANSMIT_AIMED, $time + 20000000);
      end

      // The host's clock stays idle from power-up until 200 us after the reset.
      "reset_board_power_up": begin
        scenario_open = 1'b1;
        wait (clock_stopped);
        expect_counters_clear();
        if ($time < 202000000) #(202000000 - $time);
        restart_clock(0, start);
        while (tb_link_up_count() == 0 && $time - start < 2000000000) #1000000;
        if (tb_link_up_count() == 0) tb_fail("no link up within 2 ms of the host's first clock");
      end

      // Board or receive resets in mid-stream with the forwarded clock running, one every 400 us from the power-up
      // release. The host's training start moves one link word further behind the reset at each one, so that the
      // time at which the lanes align moves across the gearing restart. The lanes keep the seed's skews at even
      // resets and take one skew for all at odd ones. FRAMING_LOSSES survives a receive reset, so it is read before
      // each one as well. reset_receive_close takes 16 receive resets 200 us apart from 400 us on, and takes a
      // reset late, once the relock before it has ended, rather than failing on its slot.
      "reset_board_training", "reset_receive_training", "reset_receive_close": begin
        longint release_time;
        longint slot;
        logic [31:0] losses;
        int resumes;
        bit receive;
        string kind;
        bit close;
        receive = test_name != "reset_board_training";
        close = test_name == "reset_receive_close";
        kind = receive ? "receive" : "board";
        scenario_open = 1'b1;
        while ((tb_link_up_count() == 0 || tb_resumes() == 0) && !tb_done()) #1000000;
        read_lane_offsets();
        for (int index = 0; index < (close ? TRAINING_RESETS : receive ? RECEIVE_RESETS : TRAINING_RESETS); index++) begin
          slot = power_up_release + longint'(index + 1) * TRAINING_SPACING - 2000000;
          if (close) slot = power_up_release + TRAINING_SPACING + longint'(index) * (TRAINING_SPACING / 2) - 2000000;
          if (close && $time > slot - 10000000) begin
            note($sformatf("receive reset %0d taken %0.1f us after its slot, once the relock before it ended",
                           index, ($time + 10000000 - slot) / 1.0e6));
            slot = $time + 10000000;
          end
          if ($time > slot - (receive ? 10000000 : 0)) begin
            tb_fail($sformatf("%s reset %0d missed its slot at %0.1f us, the relock before it ended at %0.1f us",
                              kind, index, slot / 1.0e6, $realtime / 1.0e6));
            break;
          end
          losses = 0;
          if (receive) begin
            #(slot - 10000000 - $time);
            spi_read(REG_FRAMING_LOSSES, losses);
          end
          #(slot - $time);
          links = tb_link_up_count();
          resumes = tb_resumes();
          if (receive) begin
            if (tb_host_finished()) note($sformatf("receive reset %0d taken after the host sent its last job", index));
            receive_reset_training(index, longint'(index) * TRAINING_STEP, release_time);
            wait_relock(release_time, links, resumes, "the receive reset");
          end else begin
            if (tb_resumes() == 0 || tb_host_finished())
              tb_fail($sformatf("board reset %0d taken while the host sent no traffic", index));
            board_reset_clock_running(index, longint'(index) * TRAINING_STEP, release_time);
            wait_relock(release_time, 0, 0, "the board reset");
          end
          spi_read(REG_FRAMING_LOSSES, data);
          if (receive)
            note($sformatf("FRAMING_LOSSES reads %0d after receive reset %0d, %0d before it", data, index, losses));
          else
            note($sformatf("FRAMING_LOSSES reads %0d after board reset %0d", data, index));
          tb_training_relocked(int'(data - losses));
          read_lane_offsets();
          tb_fault_close(receive ? FAULT_RESET_RECEIVE : FAULT_BOARD_RESET, $time + 5000000);
        end
      end

      "replay_late": begin
        while (!tb_late_replay($time) && !tb_done()) #1000000;
      end

      "reset_receive": begin
        wait_jobs(third);
        domain_reset(0, FAULT_RESET_RECEIVE);
      end

      // One receive reset taken inside a job, CTU samples or column group packet once the first credit epoch has
      // begun, with the forwarded clock running. The host sends on until the status record, then relocks and resumes.
      "reset_receive_cut_jobs", "reset_receive_cut_ctu", "reset_receive_cut_group": begin
        scenario_open = 1'b1;
        while ((tb_link_up_count() == 0 || tb_resumes() == 0) && !tb_done()) #1000000;
        cut_receive_reset(test_name == "reset_receive_cut_ctu" ? CUT_CTU
                          : test_name == "reset_receive_cut_group" ? CUT_GROUP : CUT_JOBS);
      end

      // Receive resets in the host's relocks. A CRC error in the job packet behind the first CTU's one 128 by 128 job
      // starts a relock whose drain lasts while that job runs. It takes a reset early in the training, one after
      // link up while the board drains and one more 1 us after the next link up, whose training takes a reset
      // late in it. Once the host runs again, a reset in mid-traffic starts a training that takes a reset at its
      // very end, and the training after that takes one between the first marker and link up. Two sweeps of
      // relocks follow once every job is sent, one word apart from relock to relock.
      "reset_receive_in_training": begin
        longint taken;
        scenario_open = 1'b1;

        // relock after the CRC error
        spoil_jobs_with_reset_held(start);
        take_receive_reset(AT_TRAINING_WORD, 256, start, "early in the training", taken);
        if (taken >= 0) tb_fault_open(FAULT_RESET_RECEIVE, taken);
        chain_receive_reset(AT_DRAIN, 1000000, "after link up while the board drains", taken);
        chain_receive_reset(AT_LINK_UP, 1000000, "1 us after link up, starting a training", taken);
        chain_receive_reset(AT_TRAINING_WORD, 1792, "late in the training", taken);
        if (taken >= 0) wait_timed_relock(taken);
        tb_fault_close(FAULT_RESET_RECEIVE, $time + 5000000);

        // relock after a reset in mid-traffic
        chain_receive_reset(AT_JOBS, tb_jobs_issued() + 32, "in mid-traffic, starting a training", taken);
        if (taken >= 0) tb_fault_open(FAULT_RESET_RECEIVE, taken);
        chain_receive_reset(AT_TRAINING_WORD, 2000, "at the very end of the training", taken);
        chain_receive_reset(AT_MARKER_WORDS, 2048, "between the first marker and link up", taken);
        if (taken >= 0) wait_timed_relock(taken);
        tb_fault_close(FAULT_RESET_RECEIVE, $time + 5000000);

        // Once the host has sent its last job, relocks with a reset in the training one word later each time,
        // across the last word at which the lanes can still align before the training ends.
        start = $time;
        while (taken >= 0 && !tb_host_finished() && $time - start < 2000000000) #1000000;
        if (taken >= 0 && !tb_host_finished())
          tb_fail("the host did not send its last job within 2 ms of the second relock");
        for (int word = RESET_SWEEP_FIRST; word <= RESET_SWEEP_LAST; word += RESET_SWEEP_STEP) begin
          chain_receive_reset(AT_LINK_UP, 1000000, "after link up, starting a training", taken);
          if (word == RESET_SWEEP_FIRST && taken >= 0) tb_fault_open(FAULT_RESET_RECEIVE, taken);
          chain_receive_reset(AT_TRAINING_WORD, word, "in the training, near the last aligning word", taken);
        end

        // relocks with a reset in the 16 words up to the host's second marker, before the link up record
        for (int word = MARKER_SWEEP_FIRST; word <= MARKER_SWEEP_LAST; word += MARKER_SWEEP_STEP) begin
          chain_receive_reset(AT_LINK_UP, 1000000, "after link up, starting a training", taken);
          chain_receive_reset(AT_MARKER_WORDS, 4096 + word, "near the second marker, before link up", taken);
        end
        if (taken >= 0) wait_timed_relock(taken);
        tb_fault_close(FAULT_RESET_RECEIVE, $time + 5000000);
      end

      // One receive reset 1 us after the link up of the relock that the CRC error starts, while the board drains
      // the first CTU's 128 by 128 job. The host's next training and link up then end before the drain, and no
      // fault follows.
      "relock_drain_loss": begin
        longint taken;
        scenario_open = 1'b1;

        // spoil the job packet behind the 128 by 128 job
        spoil_jobs_with_reset_held(start);
        take_receive_reset(AT_DRAIN, 1000000, start, "after link up while the board drains", taken);
        if (taken >= 0) begin
          tb_fault_open(FAULT_RESET_RECEIVE, taken);
          wait_timed_relock(taken);
        end
        tb_fault_close(FAULT_RESET_RECEIVE, $time + 5000000);
      end

      // Receive reset 25 us into a stop of the forwarded clock, which returns 30 us after the write. The first
      // scenario stops the clock once the whole stream is sent and two results are back, the second in mid-stream.
      "reset_receive_clock_away", "clock_watch_reset": begin
        longint stop;
        int resumes;
        scenario_open = 1'b1;
        if (test_name == "reset_receive_clock_away") begin
          while (!(tb_host_finished() && tb_results() >= 2) && !tb_done()) #100000;
        end else begin
          wait_jobs(third);
        end
        links = tb_link_up_count();
        resumes = tb_resumes();
        stop_clock(stop);
        note($sformatf("forwarded clock stopped with %0d results back", tb_results()));
        #25000000;
        tb_fault_open(FAULT_RESET_RECEIVE, $time);
        note("resetting the receive domain with the forwarded clock away");
        spi_write(REG_DOMAIN_RESET, 32'h1);
        #30000000;

        // the receive side stays held in reset while its clock is away
        spi_read(REG_DOMAIN_RESET, data);
        if (!data[0]) tb_fail("DOMAIN_RESET shows the receive reset ended while the forwarded clock is away");
        spi_read(REG_CLOCK_LOSSES, data);
        note($sformatf("CLOCK_LOSSES reads %0d before the clock returns", data));
        if (test_name == "clock_watch_reset" && data != 1)
          tb_fail($sformatf("CLOCK_LOSSES reads %0d for one loss of the forwarded clock, before it returned", data));
        restart_clock(stop, start);
        wait_relock(start, links, resumes, "the clock restart");
        spi_read(REG_DOMAIN_RESET, data);
        if (data[0]) tb_fail("DOMAIN_RESET still shows the receive reset after the relock");
        tb_fault_close(FAULT_RESET_RECEIVE, $time + 5000000);
        tb_fault_close(FAULT_CLOCK_STOP, $time + 5000000);
      end

      // The host reboots: its clock stops in mid-stream, rst_n is pulled low 1 to 30 us later, and the clock
      // returns 150 us after that. The clock watch scenario resets 15 us into the stop, after the loss was
      // reported, and stops the clock once more in the new stream.
      "reset_board_clock_stopped", "clock_watch_board": begin
        longint stop;
        int resumes;
        scenario_open = 1'b1;
        wait_jobs(third);
        stop_clock(stop);
        note("forwarded clock stopped, the host reboots");
        if (test_name == "clock_watch_board") #15000000;
        else #(longint'($urandom_range(30, 1)) * 1000000);
        tb_fault_close(FAULT_CLOCK_STOP, $time);
        board_reset_clock_away(stop, 150000000);
        if (test_name == "clock_watch_board") begin
          third = longint'(tb_job_count() / 3);
          wait_jobs(third);
          links = tb_link_up_count();
          resumes = tb_resumes();
          stop_clock(stop);
          note("forwarded clock stopped again in the new stream");
          #50000000;
          restart_clock(stop, start);
          wait_relock(start, links, resumes, "the clock restart");
          tb_fault_close(FAULT_CLOCK_STOP, $time + 5000000);
        end
      end

      // The host spoils a jobs packet's CRC or leaves a marker out and follows the status records.
      "relock_crc_error", "relock_marker_error": begin
        int resumes;
        string fault;
        scenario_open = 1'b1;
        fault = "the missing marker";
        if (test_name == "relock_crc_error") fault = "the CRC error";
        while (tb_link_fault_time() < 0 && !tb_done()) #1000000;
        links = tb_link_up_count();
        resumes = tb_resumes();
        if (tb_link_fault_time() < 0) tb_fail("the host link fault was never made");
        else wait_relock(tb_link_fault_time(), links, resumes, fault);
      end

      // Request a retrain through CONTROL once every job is sent, so that the host is between packets when it
      // trains and its training reaches a framed receiver as packet headers.
      "relock_retrain_request": begin
        int resumes;
        scenario_open = 1'b1;
        while (!tb_host_finished() && !tb_done()) #100000;
        links = tb_link_up_count();
        resumes = tb_resumes();
        tb_fault_open(FAULT_RETRAIN_REQUEST, $time);
        note("requesting a retrain through CONTROL");
        spi_write(REG_CONTROL, 32'h7);
        start = $time;
        tb_set_link_fault_time(start);
        wait_relock(start, links, resumes, "the retrain request");
        tb_fault_close(FAULT_RETRAIN_REQUEST, $time + 5000000);
      end

      "reset_transmit": begin
        wait_jobs(third);
        domain_reset(1, FAULT_RESET_TRANSMIT);
      end

      "reset_core": begin
        wait_jobs(third);
        domain_reset(2, FAULT_RESET_CORE);
      end

      "param_commit": begin
        longint commit_start;
        longint write_value;
        wait_jobs(third);
        note("changing a parameter set in use");
        for (int i = 0; i < tb_commit_count() - 1; i++) begin
          write_value = tb_commit_write(i);
          spi_write(write_value[47:32], write_value[31:0]);
        end
        commit_start = $time;
        write_value = tb_commit_write(tb_commit_count() - 1);
        spi_write(write_value[47:32], write_value[31:0]);
        tb_commit_times(commit_start, $time + 2000000);
        note("PARAM_COMMIT written");
      end

      default: ;
    endcase
    scenario_open = 1'b0;
  endtask

  // Picture start and link reporting scenarios

  // wait for the next status record of a cause, up to a limit in ps; its time, or -1
  task automatic wait_status(input int cause, input longint limit, output longint time_seen);
    int count;
    longint start;
    count = tb_status_total(cause);
    start = $time;
    while (tb_status_total(cause) == count && $time - start < limit) #100000;
    time_seen = tb_status_total(cause) > count ? tb_status_time(cause, count) : -1;
  endtask

  // read IRQ_STATUS 3 us after a status record and expect bit 0
  task automatic expect_link_interrupt(input longint record_time, input string record);
    logic [31:0] data;
    if (record_time + 3000000 > $time) #(record_time + 3000000 - $time);
    spi_read(REG_IRQ_STATUS, data);
    tb_register_checked();
    note($sformatf("IRQ_STATUS reads 0x%08x 3 us after %0s", data, record));
    if (!data[0]) tb_fail($sformatf("IRQ_STATUS reads 0x%08x 3 us after %0s, bit 0 clear", data, record));
  endtask

  // clear IRQ_STATUS and see it clear
  task automatic clear_interrupts(input string coming);
    logic [31:0] data;
    spi_write(REG_IRQ_STATUS, 32'h3);
    spi_read(REG_IRQ_STATUS, data);
    if (data[0]) tb_fail($sformatf("IRQ_STATUS reads 0x%08x after it was cleared, before %0s", data, coming));
  endtask

  task automatic run_report_scenario();
    logic [31:0] data;
    longint seen;
    int links;
    int resumes;
    case (test_name)
      // A refused replay request, then the repeats of the retrain request while the forwarded clock is away.
      "status_interrupt": begin
        longint stop;
        while (!tb_stream_done()) #1000000;
        #5000000;
        clear_interrupts("the replay request");
        tb_request_replay_ahead(9);
        wait_status(7, 20000000, seen);
        if (seen < 0) tb_fail("no status record of cause 7 within 20 us of the replay request");
        else expect_link_interrupt(seen, "the cause-7 record");

        links = tb_link_up_count();
        resumes = tb_resumes();
        clock_run = 1'b0;
        wait (clock_stopped);
        stop = $time;
        tb_fault_open(FAULT_CLOCK_STOP, $time);
        tb_clock_times(stop, -1);
        note("forwarded clock stopped");
        wait_status(1, 40000000, seen);
        if (seen < 0) tb_fail("no status record of cause 1 within 40 us of the clock stop");
        else expect_link_interrupt(seen, "the cause-1 record");
        clear_interrupts("the repeat of the retrain request");
        wait_status(5, 80000000, seen);
        if (seen < 0) tb_fail("no repeated status record of cause 5 within 80 us");
        else expect_link_interrupt(seen, "a repeated cause-5 record");
        clock_run = 1'b1;
        tb_clock_times(stop, $time);
        note("forwarded clock restarted");

        // let the link come back before the final checks
        seen = $time;
        while ((tb_link_up_count() == links || tb_resumes() == resumes) && $time - seen < 2000000000) #1000000;
        if (tb_resumes() == resumes) tb_fail("no new credit epoch within 2 ms of the clock restart");
        tb_fault_close(FAULT_CLOCK_STOP, $time + 5000000);
        tb_scenario_done();
      end

      // The host holds its retraining after the cause-2 record and reads FRAMING_LOSSES 4 us after it.
      "credit_violation_held": begin
        wait_status(2, 64'd20000000000, seen);
        if (seen < 0) begin
          tb_fail("no status record of cause 2");
        end else begin
          if (seen + 4000000 > $time) #(seen + 4000000 - $time);
          spi_read(REG_FRAMING_LOSSES, data);
          tb_register_checked();
          note($sformatf("FRAMING_LOSSES reads %0d 4 us after the cause-2 record", data));
          if (data != 1)
            tb_fail($sformatf("FRAMING_LOSSES reads %0d 4 us after the cause-2 record, expected 1", data));
        end
        tb_hold_retraining(0);
      end

      default: ;
    endcase
  endtask

  // main sequence
  initial begin : main
    logic [31:0] data;
    logic [31:0] counters[9];
    longint limit;
    int failures;
    int pace;
    logic [95:0] progress;
    longint progress_time;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_path));
    void'($value$plusargs("model=%s", model_path));
    void'($value$plusargs("work=%s", work_folder));
    void'($value$plusargs("next_case=%s", next_case));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("spi_half_ps=%d", spi_half));
    pace = 100;
    void'($value$plusargs("pace=%d", pace));
    verbose = $test$plusargs("verbose");

    // draw skew and drift from the seed
    void'($urandom(seed));
    for (int lane = 0; lane < 12; lane++) begin
      whole_skew[lane] = $urandom_range(10, 0);
      fraction_skew[lane] = 60 * $urandom_range(3, 0);
      lane_history[lane] = '0;
    end

    // The CRC scenario runs without lane skew, where a retrain in the middle of the host's training can align
    // the lanes on a misread training sequence.
    if (test_name == "relock_crc_error")
      for (int lane = 0; lane < 12; lane++) begin
        whole_skew[lane] = 0;
        fraction_skew[lane] = 0;
      end
    ppm_offset = real'($urandom_range(160, 0)) - 80.0;
    ppm_wander = 20.0;
    wander_period = 200.0e6 + real'($urandom_range(200, 0)) * 1.0e6;

    // The training scenarios need a steady slip of the forwarded clock, fast or slow by the seed.
    if (test_name == "reset_board_training" || test_name == "reset_receive_training" ||
        test_name == "reset_receive_close") begin
      ppm_offset = seed % 2 == 1 ? TRAINING_PPM : -TRAINING_PPM;
      ppm_wander = 0.0;
      seed_skew = whole_skew;
    end

    if (tb_init(case_path, test_name, seed, model_path, work_folder) != 0) begin
      void'(tb_finish($time));
      $display("FAIL %s", test_name);
      $finish;
    end
    if (next_case != "" && tb_add_picture(next_case) != 0) begin
      void'(tb_finish($time));
      $display("FAIL %s", test_name);
      $finish;
    end
    tb_pace(pace);
    tb_verbose(verbose);
    if ($test$plusargs("check_credits")) tb_check_credits();
    note($sformatf("test %s, seed %0d, host clock %0.1f ppm +- %0.1f, packets on %0d%% of link words", test_name,
                   seed, ppm_offset, ppm_wander, pace));

    // power-up reset, with the host's clock idle in the power-up scenario
    if (test_name == "reset_board_power_up") clock_run = 1'b0;
    #2000000;
    rst_n = 1'b1;
    power_up_release = $time;
    note("board reset released");
    if (test_name == "reset_board_power_up") tb_board_reset(0, $time);

    // board controller setup
    #20000000;
    board_setup();

    fork
      run_scenario();
      run_report_scenario();
    join_none

    // wait for every result
    // Give up early when neither a job nor a result has moved for 3 ms, which is longer than any relock.
    limit = timeout_us * 1000000;
    progress = {tb_jobs_issued(), 32'(tb_results())};
    progress_time = $time;
    while ((!tb_done() || scenario_open) && $time < limit && $time - progress_time < 3000000000) begin
      #1000000;
      if ($time % 200000000 < 1000000)
        note($sformatf("%0d of %0d jobs sent, %0d results", tb_jobs_issued(), tb_job_count(), tb_results()));
      if ({tb_jobs_issued(), 32'(tb_results())} != progress) begin
        progress = {tb_jobs_issued(), 32'(tb_results())};
        progress_time = $time;
      end
    end
    if (scenario_open) tb_fail("stopped before the scenario's own checks had ended");
    if (!tb_done()) tb_fail($sformatf("stopped at %0.1f us with %0d of %0d jobs sent and %0d results", $realtime / 1.0e6,
                                      tb_jobs_issued(), tb_job_count(), tb_results()));
    #20000000;

    // final register checks
    expect_register(REG_STATUS, 32'h1F, 32'h1F);
    spi_read(REG_IRQ_STATUS, data);
    if (!data[0]) tb_fail("IRQ_STATUS shows no link status record");
    if (irq_n !== 1'b0) tb_fail("irq_n is not asserted with IRQ_STATUS set");
    spi_write(REG_IRQ_STATUS, 32'h3);
    #1000000;
    if (irq_n !== 1'b1) tb_fail("irq_n stays asserted after IRQ_STATUS is cleared");
    for (int i = 0; i < 9; i++) spi_read(16'h020 + 16'(4 * i), counters[i]);
    tb_check_counters(counters[0], counters[1], counters[2], counters[3], counters[4], counters[5], counters[6],
                      counters[7], counters[8]);
    for (int i = 0; i < 3; i++) spi_read(16'h044 + 16'(4 * i), counters[i]);
    tb_check_link_counters(counters[0], counters[1], counters[2]);
    spi_read(REG_SPI_ERRORS, data);
    note($sformatf("SPI error count %0d, transfers cut short by the master %0d", data, spi_cut_transfers));
    if (data !== 32'(spi_cut_transfers))
      tb_fail($sformatf("SPI_ERRORS reads %0d, but the master cut %0d transfers short", data, spi_cut_transfers));
    if (eye_violations > 0)
      tb_fail($sformatf("%0d transmit data edges within 300 ps of a clock edge", eye_violations));

    failures = tb_finish($time);
    $display("%s %s", failures == 0 ? "PASS" : "FAIL", test_name);
    $finish;
  end

endmodule
