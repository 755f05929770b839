// MULT18X18D declaration for synthesis

// Read by read_slang ahead of the design so that the instance parameters
// reach the netlist. Only the ports and parameters that exact_multiply uses
// are declared.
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
