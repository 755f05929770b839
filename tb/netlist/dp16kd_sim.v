// Block RAM model for netlist simulation
//
// The cell library's DP16KD has ports and parameters but no behaviour, so a
// netlist simulated on it reads zeros from every block RAM. The netlist
// scripts rename the instances to BCW_DP16KD and simulate them on this
// model. It models what the synthesized design uses: data widths 18 (both
// ports read and write), 36 (port A writes, port B reads) and 36 written on
// port A with 18 read on port B, byte enables on the low address bits, the
// chip-select decode, clock inversion, the write modes, the output register
// and a synchronous reset of the outputs. An 18-bit read of word 2k + h
// returns half h of the 36-bit word written at k, the half on DIA for h = 0
// and the half on DIB for h = 1.
// A read on one port in the cycle of a write on the other to the same
// address returns the old word. Initial contents are zero; the scripts stop
// on a netlist with any other INITVAL, and the model stops on any other
// data width.

module BCW_DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // the chip-select decode is the last three characters of "0bXYZ"
  wire [2:0] decode_a = {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
  wire [2:0] decode_b = {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};
  wire selected_a = CEA && {CSA2, CSA1, CSA0} == decode_a;
  wire selected_b = CEB && {CSB2, CSB1, CSB0} == decode_b;

  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

  // 1,024 words of two 9-bit bytes
  reg [17:0] words [0:1023];
  integer i;
  initial begin
    for (i = 0; i < 1024; i = i + 1) words[i] = 18'd0;
    if ((DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36) || (DATA_WIDTH_B != 18 && DATA_WIDTH_B != 36)
        || (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36))
      $fatal(1, "BCW_DP16KD %m: data widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
  end

  reg [17:0] latch_a = 18'd0, latch_b = 18'd0, register_a = 18'd0, register_b = 18'd0;
  reg [35:0] wide_latch = 36'd0, wide_register = 36'd0;
  wire wide_a = DATA_WIDTH_A == 36;
  wire wide_b = DATA_WIDTH_B == 36;

  // port A: reads and writes at width 18, writes only at width 36
  always @(posedge clock_a) begin
    if (selected_a) begin
      if (wide_a) begin
        if (WEA) begin
          if (ada[0]) words[{ada[13:5], 1'b0}][8:0]  <= dia[8:0];
          if (ada[1]) words[{ada[13:5], 1'b0}][17:9] <= dia[17:9];
          if (ada[2]) words[{ada[13:5], 1'b1}][8:0]  <= dib[8:0];
          if (ada[3]) words[{ada[13:5], 1'b1}][17:9] <= dib[17:9];
        end
      end else begin
        if (WEA) begin
          if (ada[0]) words[ada[13:4]][8:0]  <= dia[8:0];
          if (ada[1]) words[ada[13:4]][17:9] <= dia[17:9];
        end
        if (RSTA) latch_a <= 18'd0;
        else if (!WEA || WRITEMODE_A == "READBEFOREWRITE") latch_a <= words[ada[13:4]];
        else if (WRITEMODE_A == "WRITETHROUGH") latch_a <= dia;
      end
    end
    if (!wide_a) begin
      if (RSTA) register_a <= 18'd0;
      else if (OCEA) register_a <= latch_a;
    end
  end

  // port B: reads and writes at width 18, reads both halves at width 36
  always @(posedge clock_b) begin
    if (selected_b) begin
      if (wide_b) begin
        if (RSTB) wide_latch <= 36'd0;
        else wide_latch <= {words[{adb[13:5], 1'b1}], words[{adb[13:5], 1'b0}]};
      end else begin
        if (WEB) begin
          if (adb[0]) words[adb[13:4]][8:0]  <= dib[8:0];
          if (adb[1]) words[adb[13:4]][17:9] <= dib[17:9];
        end
        if (RSTB) latch_b <= 18'd0;
        else if (!WEB || WRITEMODE_B == "READBEFOREWRITE") latch_b <= words[adb[13:4]];
        else if (WRITEMODE_B == "WRITETHROUGH") latch_b <= dib;
      end
    end
    if (wide_b) begin
      if (RSTB) wide_register <= 36'd0;
      else if (OCEB) wide_register <= wide_latch;
    end else begin
      if (RSTB) register_b <= 18'd0;
      else if (OCEB) register_b <= latch_b;
    end
  end

  // At width 36 port B's register and output mode serve both halves. A
  // port A that only writes 36 bits beside an 18-bit read drives zeros.
  wire [35:0] wide_out = REGMODE_B == "OUTREG" ? wide_register : wide_latch;
  wire [17:0] out_a = wide_b ? wide_out[17:0] : wide_a ? 18'd0 : REGMODE_A == "OUTREG" ? register_a : latch_a;
  wire [17:0] out_b = wide_b ? wide_out[35:18] : REGMODE_B == "OUTREG" ? register_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
