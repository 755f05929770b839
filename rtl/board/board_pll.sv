// Board clock PLL

module board_pll (
  input  logic osc_25m,
  output logic tx_edge_source,
  output logic tx_clock_edge_source,
  output logic core_clk,
  output logic control_clk,
  output logic locked
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic internal_lock;
  logic reference;
  logic internal_feedback;
  /* verilator lint_on UNUSEDSIGNAL */

  // VCO 600 MHz = 25 MHz x 12 x CLKOP_DIV 2. CLKOS repeats CLKOP half a VCO
  // period (FPHASE 4 of 8) later, a quarter of the 300 MHz period, so the
  // forwarded clock lands in the middle of the data eye. Only CLKOP and CLKOS
  // have dedicated routes to the edge clocks, so the core clock is on CLKOS3.
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (12),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (2),
    .CLKOP_CPHASE  (1),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (2),
    .CLKOS_CPHASE  (1),
    .CLKOS_FPHASE  (4),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (12),
    .CLKOS2_CPHASE (1),
    .CLKOS2_FPHASE (0),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (5),
    .CLKOS3_CPHASE (1),
    .CLKOS3_FPHASE (0)
  ) pll (
    .CLKI         (osc_25m),
    .CLKFB        (tx_edge_source),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_edge_source),
    .CLKOS        (tx_clock_edge_source),
    .CLKOS2       (control_clk),
    .CLKOS3       (core_clk),
    .LOCK         (locked),
    .INTLOCK      (internal_lock),
    .REFCLK       (reference),
    .CLKINTFB     (internal_feedback)
  );

endmodule
