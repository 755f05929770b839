// Fallback image top level

module fallback_top
  import bcw_pkg::*;
(
  input  logic        osc_25m,
  input  logic        rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rx_clk,
  input  logic [11:0] rx_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        tx_clk,
  output logic [1:0]  tx_data,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n
);

  // control clock only
  /* verilator lint_off UNUSEDSIGNAL */
  logic tx_edge_source;
  logic tx_clock_edge_source;
  logic core_clk;
  /* verilator lint_on UNUSEDSIGNAL */
  logic control_clk;
  logic pll_locked;
  logic control_rst;

  board_pll pll (
    .osc_25m              (osc_25m),
    .tx_edge_source       (tx_edge_source),
    .tx_clock_edge_source (tx_clock_edge_source),
    .core_clk             (core_clk),
    .control_clk          (control_clk),
    .locked               (pll_locked)
  );

  reset_sync control_reset_sync (
    .clk         (control_clk),
    .async_reset (!rst_n || !pll_locked),
    .reset       (control_rst)
  );

  // register bus
  logic        read_valid;
  logic [13:0] read_word;
  logic [31:0] read_data;
  logic        write_valid;
  logic [13:0] write_word;
  logic [31:0] write_data;
  logic        spi_error;
  logic        spi_miso_bit;
  logic        spi_miso_enable;
  logic        irq;

  spi_slave spi (
    .clk             (control_clk),
    .rst             (control_rst),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso_bit),
    .spi_miso_enable (spi_miso_enable),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .read_data       (read_data),
    .write_valid     (write_valid),
    .write_word      (write_word),
    .write_data      (write_data),
    .transfer_error  (spi_error)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic       core_enable;
  logic       retrain_request;
  logic [2:0] domain_reset_request;
  logic [3:0] commit_request;
  logic       parameters_ready;
  logic [31:0] parameter_data;
  logic       delay_load;
  logic [3:0] delay_lane;
  logic [6:0] delay_value;
  /* verilator lint_on UNUSEDSIGNAL */

  // Only the IMAGE register differs from the production image. Status bits
  // other than the PLL lock, the lane registers and every counter except
  // SPI_ERRORS read zero.
  register_file #(.FALLBACK(1'b1)) registers (
    .clk                  (control_clk),
    .rst                  (control_rst),
    .read_valid           (read_valid),
    .read_word            (read_word),
    .read_data            (read_data),
    .write_valid          (write_valid),
    .write_word           (write_word),
    .write_data           (write_data),
    .spi_error            (spi_error),
    .status               ({4'd0, !control_rst}),
    .delay_load           (delay_load),
    .delay_lane           (delay_lane),
    .delay_value          (delay_value),
    .delay_busy           (1'b0),
    .delay_timed_out      (1'b0),
    .lane_delay           ('0),
    .lane_monitor         ('0),
    .resets_in_progress   (3'd0),
    .retrain_pending      (1'b0),
    .commits_pending      (4'd0),
    .counters             ('0),
    .group_busy           ('0),
    .link_status_sent     (1'b0),
    .flagged_result_sent  (1'b0),
    .irq                  (irq),
    .core_enable          (core_enable),
    .retrain_request      (retrain_request),
    .domain_reset_request (domain_reset_request),
    .commit_request       (commit_request),
    .parameters_ready     (parameters_ready),
    .parameter_word       (5'd0),
    .parameter_data       (parameter_data)
  );

  assign spi_miso = spi_miso_enable ? spi_miso_bit : 1'bz;
  assign irq_n    = irq ? 1'b0 : 1'bz;

  // idle transmit pairs
  assign tx_clk  = 1'b0;
  assign tx_data = 2'b00;

endmodule
