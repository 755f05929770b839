// Four-state check of the outputs after reset
`timescale 1ps / 1ps

module tb_reset_x;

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

  // Pull the open-drain interrupt up as the board does, so a released line reads 1 and a driven X stays X.
  pullup (irq_n);

  integer errors = 0;
  integer checks = 0;
  integer tx_edges = 0;
  bit checking = 1'b0;
  longint settle_us = 5;
  longint watch_us = 30;

  // clocks and a training pattern from the host
  always #20000 osc_25m = ~osc_25m;
  always #1667 rx_clk = ~rx_clk;
  always @(rx_clk) rx_data <= {12{rx_data[0] ^ 1'b1}};

  task automatic report(input string what, input logic value);
    errors++;
    if (errors <= 20) $display("ERROR %0t ps: %s is %b", $time, what, value);
  endtask

  // watch the outputs once the reset sequence has ended
  always @(posedge tx_clk or negedge tx_clk) if (checking) tx_edges++;

  always #1000 if (checking) begin
    checks++;
    if ($isunknown(tx_clk)) report("tx_clk", tx_clk);
    if ($isunknown(tx_data[0])) report("tx_data[0]", tx_data[0]);
    if ($isunknown(tx_data[1])) report("tx_data[1]", tx_data[1]);
    if ($isunknown(irq_n)) report("irq_n", irq_n);
  end

  // SPI read, checking MISO while selected
  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [55:0] out_bits;
    out_bits = {8'h03, address, 32'h0};
    spi_cs_n = 1'b0;
    for (int i = 55; i >= 0; i--) begin
      spi_mosi = out_bits[i];
      #50000;
      spi_sclk = 1'b1;
      if (i < 32) begin
        data[i] = spi_miso;
        if (checking && $isunknown(spi_miso)) report("spi_miso", spi_miso);
      end
      #50000;
      spi_sclk = 1'b0;
    end
    #50000;
    spi_cs_n = 1'b1;
    #100000;
  endtask

  initial begin
    logic [31:0] data;
    void'($value$plusargs("settle_us=%d", settle_us));
    void'($value$plusargs("watch_us=%d", watch_us));
    $display("board reset for 2 us");
    #2000000;
    rst_n = 1'b1;

    // wait for the PLL and the reset sequence
    data = '0;
    for (int poll = 0; poll < 40 && !data[0]; poll++) spi_read(16'h010, data);
    if (!data[0]) begin
      $display("ERROR PLL lock never reported in STATUS (0x%08x)", data);
      errors++;
    end
    $display("STATUS 0x%08x at %0.1f us, settling %0d us", data, $realtime / 1.0e6, settle_us);
    #(settle_us * 1000000);

    checking = 1'b1;
    $display("watching the outputs for %0d us", watch_us);
    spi_read(16'h000, data);
    if (data !== 32'h42435701) begin
      $display("ERROR ID reads 0x%08x", data);
      errors++;
    end
    spi_read(16'h010, data);
    spi_read(16'h024, data);
    #(watch_us * 1000000);
    if (tx_edges == 0) begin
      $display("ERROR tx_clk never toggled");
      errors++;
    end
    $display("%0d samples, %0d tx_clk edges, %0d errors", checks, tx_edges, errors);
    $display("%s icarus_reset_x", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
