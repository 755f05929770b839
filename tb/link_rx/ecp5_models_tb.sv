`timescale 1ps / 1ps
// ECP5 I/O model testbench

module ecp5_models_tb;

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

  // 25 MHz reference into the PLL, VCO at 600 MHz
  reg  reference = 1'b0;
  reg  reference_on = 1'b1;
  wire clock_300;
  wire clock_120;
  wire clock_50;
  wire lock;

  always #20000 if (reference_on) reference = ~reference;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOS_DIV(5), .CLKOS2_DIV(12),
    .CLKOP_CPHASE(1), .CLKOS_CPHASE(4), .CLKOS2_CPHASE(11),
    .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED")
  ) pll (
    .CLKI(reference), .CLKFB(clock_300), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0),
    .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1),
    .ENCLKOS3(1'b1), .CLKOP(clock_300), .CLKOS(clock_120), .CLKOS2(clock_50),
    .CLKOS3(), .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // measure a clock over 48 rising edges
  task automatic measure(input string name, input int which, input int expected_ps);
    realtime first;
    realtime last;
    case (which)
      0:       begin @(posedge clock_300); first = $realtime; repeat (48) @(posedge clock_300); end
      1:       begin @(posedge clock_120); first = $realtime; repeat (48) @(posedge clock_120); end
      default: begin @(posedge clock_50);  first = $realtime; repeat (48) @(posedge clock_50);  end
    endcase
    last = $realtime;
    check((last - first) / 48 > expected_ps - 2 && (last - first) / 48 < expected_ps + 2,
          $sformatf("%s period %0.1f ps, expected %0d", name, (last - first) / 48, expected_ps));
  endtask

  // edge and word clocks from CLKOP, with gearing in a loop
  reg        stop = 1'b0;
  reg        divider_reset = 1'b0;
  wire       edge_clock;
  wire       word_clock;
  reg  [3:0] sent = 4'd0;
  wire       line;
  wire       line_delayed;
  wire [3:0] received;
  reg        loadn = 1'b1;
  reg        move = 1'b0;
  wire       limit;

  ECLKSYNCB edge_sync (.ECLKI(clock_300), .STOP(stop), .ECLKO(edge_clock));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clock), .RST(divider_reset), .ALIGNWD(1'b0),
                                  .CDIVX(word_clock));

  ODDRX2F serializer (
    .SCLK(word_clock), .ECLK(edge_clock), .RST(divider_reset),
    .D3(sent[3]), .D2(sent[2]), .D1(sent[1]), .D0(sent[0]), .Q(line)
  );

  // a quarter bit of wire so that the receiver samples mid-bit
  wire line_wire;

  assign #416 line_wire = line;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(2)) input_delay (
    .A(line_wire), .LOADN(loadn), .MOVE(move), .DIRECTION(1'b0), .Z(line_delayed),
    .CFLAG(limit)
  );

  IDDRX2F deserializer (
    .D(line_delayed), .SCLK(word_clock), .ECLK(edge_clock), .RST(divider_reset),
    .ALIGNWD(1'b0), .Q3(received[3]), .Q2(received[2]), .Q1(received[1]), .Q0(received[0])
  );

  // record both bit streams, first bit lowest
  reg [1023:0] sent_bits = '0;
  reg [1023:0] received_bits = '0;
  reg          recording = 1'b0;

  always @(posedge word_clock) begin
    sent <= {sent[2:0], sent[3] ^ sent[2]} ^ {3'd0, sent == 4'd0};
    if (recording) begin
      sent_bits     <= {sent, sent_bits[1023:4]};
      received_bits <= {received, received_bits[1023:4]};
    end
  end

  initial begin
    int best;
    $display("ECP5 model testbench");

    // lock and frequencies
    wait (lock);
    check($realtime < 5_000_000, $sformatf("PLL locked after %0t ns", $time / 1000));
    measure("CLKOP", 0, 3333);
    measure("CLKOS", 1, 8333);
    measure("CLKOS2", 2, 20000);

    // Loop back through the gearing. The bits come back in order, a fixed
    // number of bits late, which the receiver's bit slip absorbs. Only the
    // last 192 words are compared, because simulators differ on whether the
    // edge that starts the recording is counted.
    repeat (20) @(posedge word_clock);
    recording = 1'b1;
    repeat (256) @(posedge word_clock);
    recording = 1'b0;
    best = -1;
    for (int late = 0; late < 32; late++)
      if (best < 0 && (received_bits & ({1024{1'b1}} << 256)) ==
                      (sent_bits << late & ({1024{1'b1}} << 256))) best = late;
    check(best >= 0, $sformatf("loop bits returned in order, %0d bits late", best));

    // delay steps
    check(input_delay.tap == 2, "DELAYF starts at DEL_VALUE");
    repeat (3) begin
      #1000 move = 1'b1;
      #1000 move = 1'b0;
    end
    check(input_delay.tap == 5, $sformatf("DELAYF at %0d after three steps", input_delay.tap));
    #1000 loadn = 1'b0;
    #1000 loadn = 1'b1;
    check(input_delay.tap == 2 && !limit, "DELAYF reloaded");

    // edge clock stop and divider reset
    @(negedge clock_300);
    stop = 1'b1;
    #20000;
    check(edge_clock == 1'b0, "edge clock held low while stopped");
    divider_reset = 1'b1;
    #5000;
    check(word_clock == 1'b0, "word clock low in divider reset");
    divider_reset = 1'b0;
    stop = 1'b0;

    // reference loss
    reference_on = 1'b0;
    #1_000_000;
    check(!lock, "PLL lock dropped without a reference");
    reference_on = 1'b1;
    wait (lock);
    check(1'b1, "PLL locked again");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(50_000_000);
    $display("FAIL time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
