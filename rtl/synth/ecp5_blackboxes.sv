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
(* blackbox *)
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter RESETMODE        = "SYNC",
  parameter GSR              = "ENABLED"
) (
  input A17, input A16, input A15, input A14, input A13, input A12, input A11, input A10, input A9,
  input A8, input A7, input A6, input A5, input A4, input A3, input A2, input A1, input A0,
  input B17, input B16, input B15, input B14, input B13, input B12, input B11, input B10, input B9,
  input B8, input B7, input B6, input B5, input B4, input B3, input B2, input B1, input B0,
  input C17, input C16, input C15, input C14, input C13, input C12, input C11, input C10, input C9,
  input C8, input C7, input C6, input C5, input C4, input C3, input C2, input C1, input C0,
  input SIGNEDA, input SIGNEDB, input SOURCEA, input SOURCEB, input CLK0, input CLK1, input CLK2,
  input CLK3, input CE0, input CE1, input CE2, input CE3, input RST0, input RST1, input RST2,
  input RST3, output P35, output P34, output P33, output P32, output P31, output P30, output P29,
  output P28, output P27, output P26, output P25, output P24, output P23, output P22, output P21,
  output P20, output P19, output P18, output P17, output P16, output P15, output P14, output P13,
  output P12, output P11, output P10, output P9, output P8, output P7, output P6, output P5,
  output P4, output P3, output P2, output P1, output P0
);
endmodule

(* blackbox *)
module LUT4 #(parameter [15:0] INIT = 16'h0000) (input A, input B, input C, input D, output Z);
endmodule

(* blackbox *)
module CCU2C #(
  parameter [15:0] INIT0 = 16'h0000,
  parameter [15:0] INIT1 = 16'h0000,
  parameter INJECT1_0 = "YES",
  parameter INJECT1_1 = "YES"
) (
  input CIN, input A0, input B0, input C0, input D0, input A1, input B1, input C1, input D1,
  output S0, output S1, output COUT
);
endmodule

(* blackbox *)
module PFUMX (input ALUT, input BLUT, input C0, output Z);
endmodule

(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A = 18, parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG", parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC", parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000", parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL", parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED"
) (
  input DIA17, input DIA16, input DIA15, input DIA14, input DIA13, input DIA12, input DIA11, input DIA10, input DIA9,
  input DIA8, input DIA7, input DIA6, input DIA5, input DIA4, input DIA3, input DIA2, input DIA1, input DIA0,
  input ADA13, input ADA12, input ADA11, input ADA10, input ADA9, input ADA8, input ADA7, input ADA6, input ADA5,
  input ADA4, input ADA3, input ADA2, input ADA1, input ADA0,
  input CEA, input OCEA, input CLKA, input WEA, input RSTA, input CSA2, input CSA1, input CSA0,
  output DOA17, output DOA16, output DOA15, output DOA14, output DOA13, output DOA12, output DOA11, output DOA10, output DOA9,
  output DOA8, output DOA7, output DOA6, output DOA5, output DOA4, output DOA3, output DOA2, output DOA1, output DOA0,
  input DIB17, input DIB16, input DIB15, input DIB14, input DIB13, input DIB12, input DIB11, input DIB10, input DIB9,
  input DIB8, input DIB7, input DIB6, input DIB5, input DIB4, input DIB3, input DIB2, input DIB1, input DIB0,
  input ADB13, input ADB12, input ADB11, input ADB10, input ADB9, input ADB8, input ADB7, input ADB6, input ADB5,
  input ADB4, input ADB3, input ADB2, input ADB1, input ADB0,
  input CEB, input OCEB, input CLKB, input WEB, input RSTB, input CSB2, input CSB1, input CSB0,
  output DOB17, output DOB16, output DOB15, output DOB14, output DOB13, output DOB12, output DOB11, output DOB10, output DOB9,
  output DOB8, output DOB7, output DOB6, output DOB5, output DOB4, output DOB3, output DOB2, output DOB1, output DOB0
);
endmodule
