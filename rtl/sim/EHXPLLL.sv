`timescale 1ps / 1ps
// EHXPLLL simulation model

// The whole interface of the primitive is kept so that any instance builds,
// though the model uses only the divider, phase and enable parameters.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED",
  parameter LOCK_CYCLES      = 32
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output reg  LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

  // The outputs follow the parameters, not CLKFB, and the dynamic phase
  // controls, standby and the output enables are not modelled. Lock is
  // declared after LOCK_CYCLES steady input periods to keep benches short.

  // Parameters are untyped strings of different widths, as in the primitive.
  /* verilator lint_off WIDTHEXPAND */
  localparam integer FEEDBACK_DIV =
      FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS"  ? CLKOS_DIV  :
      FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2" ? CLKOS2_DIV :
      FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3" ? CLKOS3_DIV : CLKOP_DIV;
  /* verilator lint_on WIDTHEXPAND */

  realtime input_edge;
  realtime input_period;
  realtime vco_period;
  realtime start_time;
  integer  steady_cycles;
  reg      running;
  reg      reference_stopped;

  initial begin
    {CLKOP, CLKOS, CLKOS2, CLKOS3} = 4'd0;
    input_edge        = 0;
    input_period      = 0;
    vco_period        = 0;
    start_time        = 0;
    steady_cycles     = 0;
    running           = 1'b0;
    reference_stopped = 1'b0;
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // Measure the reference with blocking steps, as a testbench process would.
  /* verilator lint_off BLKSEQ */
  always @(posedge CLKI or posedge RST) begin
    if (RST || reference_stopped) begin
      steady_cycles = 0;
      running       = 1'b0;
      LOCK          <= 1'b0;
    end else begin
      if (input_edge > 0 && input_period > 0 &&
          ($realtime - input_edge) > 0.99 * input_period &&
          ($realtime - input_edge) < 1.01 * input_period)
        steady_cycles = steady_cycles + 1;
      else
        steady_cycles = 0;
      input_period = $realtime - input_edge;
      input_edge   = $realtime;
      if (steady_cycles == 4 && !running) begin
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
        start_time = $realtime;
        running    = 1'b1;
      end
      LOCK <= steady_cycles >= LOCK_CYCLES;
    end
  end
  /* verilator lint_on BLKSEQ */

  // drop lock when the reference stops
  always begin
    #1000;
    reference_stopped = running && $realtime - input_edge > 4 * input_period;
    if (reference_stopped) begin
      running = 1'b0;
      LOCK    = 1'b0;
    end
  end

  // Phase in VCO periods, with CPHASE = DIV - 1 as zero phase.
  function automatic realtime phase_delay(input integer divider, input integer coarse,
                                          input integer fine);
    realtime delay;
    delay = ((coarse - (divider - 1)) + fine / 8.0) * vco_period;
    while (delay < 0) delay = delay + divider * vco_period;
    return delay;
  endfunction

  // generate one output
  task automatic run_output(input integer divider, input integer coarse, input integer fine,
                            input integer which);
    realtime half;
    realtime next_edge;
    integer  edge_count;
    forever begin
      wait (running);
      half       = divider * vco_period / 2.0;
      next_edge  = start_time + phase_delay(divider, coarse, fine);
      edge_count = 0;
      while (running) begin
        // a zero wait is harmless here
        /* verilator lint_off ZERODLY */
        if (next_edge > $realtime) #(next_edge - $realtime);
        /* verilator lint_on ZERODLY */
        if (running) begin
          case (which)
            0: CLKOP  = ~edge_count[0];
            1: CLKOS  = ~edge_count[0];
            2: CLKOS2 = ~edge_count[0];
            default: CLKOS3 = ~edge_count[0];
          endcase
        end
        edge_count = edge_count + 1;
        next_edge  = next_edge + half;
      end
      case (which)
        0: CLKOP  = 1'b0;
        1: CLKOS  = 1'b0;
        2: CLKOS2 = 1'b0;
        default: CLKOS3 = 1'b0;
      endcase
    end
  endtask

  initial if (CLKOP_ENABLE  == "ENABLED") run_output(CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE,  0);
  initial if (CLKOS_ENABLE  == "ENABLED") run_output(CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE,  1);
  initial if (CLKOS2_ENABLE == "ENABLED") run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
  initial if (CLKOS3_ENABLE == "ENABLED") run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);

endmodule
