// ECP5 primitive declarations for synthesis

// Declare only what the design instantiates. Read by read_slang ahead of the
// design so that parameters reach the netlist; synth_ecp5 maps the cells.

(* blackbox *)
module ECLKSYNCB (input ECLKI, input STOP, output ECLKO);
endmodule

(* blackbox *)
module CLKDIVF #(parameter GSR = "DISABLED", parameter DIV = "2.0")
  (input CLKI, input RST, input ALIGNWD, output CDIVX);
endmodule

(* blackbox *)
module DCCA (input CLKI, input CE, output CLKO);
endmodule

(* blackbox *)
module DELAYF #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0)
  (input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);
endmodule

(* blackbox *)
module IDDRX2F #(parameter GSR = "ENABLED")
  (input D, input SCLK, input ECLK, input RST, input ALIGNWD,
   output Q0, output Q1, output Q2, output Q3);
endmodule

(* blackbox *)
module ODDRX2F #(parameter GSR = "ENABLED")
  (input SCLK, input ECLK, input RST, input D0, input D1, input D2, input D3,
   output Q);
endmodule

(* blackbox *)
module EHXPLLL #(
  parameter CLKI_DIV = 1, parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8, parameter CLKOS_DIV = 8, parameter CLKOS2_DIV = 8, parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED", parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED", parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0, parameter CLKOS_CPHASE = 0, parameter CLKOS2_CPHASE = 0, parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0, parameter CLKOS_FPHASE = 0, parameter CLKOS2_FPHASE = 0, parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING", parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING", parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA", parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC", parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0, parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED", parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED", parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED", parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input CLKI, input CLKFB, input PHASESEL1, input PHASESEL0, input PHASEDIR,
  input PHASESTEP, input PHASELOADREG, input STDBY, input PLLWAKESYNC, input RST,
  input ENCLKOP, input ENCLKOS, input ENCLKOS2, input ENCLKOS3,
  output CLKOP, output CLKOS, output CLKOS2, output CLKOS3,
  output LOCK, output INTLOCK, output REFCLK, output CLKINTFB
);
endmodule
