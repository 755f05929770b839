// Window bank

// One 512 by 36 block RAM with its own read address register. The read
// takes two cycles past that register, one for the array and one for the
// output register. With READ_BITS = 18 the block RAM is read as 1,024 words
// of 18 bits, and word 2k + h returns bits 18h + 17 to 18h of the word
// written at k.
(* keep_hierarchy *)
module group_bank #(
  parameter int READ_BITS = 36
) (
  input  logic                                clk,

  input  logic                                wr_enable,
  input  logic [8:0]                          wr_address,
  input  logic [35:0]                         wr_data,

  input  logic [$clog2(18432 / READ_BITS)-1:0] rd_address,
  output logic [READ_BITS-1:0]                rd_data
);

  localparam int ADDRESS_BITS = $clog2(18432 / READ_BITS);

  if (READ_BITS != 36 && READ_BITS != 18) begin : g_width_check
    $error("group_bank: READ_BITS must be 36 or 18");
  end

  // Register the read address at the bank
  logic [ADDRESS_BITS-1:0] read_address;

  always_ff @(posedge clk) read_address <= rd_address;

`ifdef SYNTHESIS
  // Instantiate the block RAM, because yosys does not infer its output
  // register and a read without it leaves about 2 ns at 160 MHz. Reads and
  // writes of one address never meet in use, since a column group is
  // written only into a free ring slot. An 18-bit read is the mixed-width
  // pseudo dual port that yosys maps from PDPW16KD, with its word address on
  // ADB13 to ADB4 and its data on DOB.
  logic [35:0] read_word;
  logic [13:0] read_pins;

  assign read_pins = 14'(read_address) << (READ_BITS == 36 ? 5 : 4);

  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(READ_BITS),
    .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
    .GSR("DISABLED")
  ) u_ram (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(wr_address[8]), .ADA12(wr_address[7]), .ADA11(wr_address[6]), .ADA10(wr_address[5]),
    .ADA9(wr_address[4]), .ADA8(wr_address[3]), .ADA7(wr_address[2]), .ADA6(wr_address[1]),
    .ADA5(wr_address[0]), .ADA4(1'b0),
    .ADA3(wr_enable), .ADA2(wr_enable), .ADA1(wr_enable), .ADA0(wr_enable),
    .DIA17(wr_data[17]), .DIA16(wr_data[16]), .DIA15(wr_data[15]), .DIA14(wr_data[14]),
    .DIA13(wr_data[13]), .DIA12(wr_data[12]), .DIA11(wr_data[11]), .DIA10(wr_data[10]),
    .DIA9(wr_data[9]), .DIA8(wr_data[8]), .DIA7(wr_data[7]), .DIA6(wr_data[6]),
    .DIA5(wr_data[5]), .DIA4(wr_data[4]), .DIA3(wr_data[3]), .DIA2(wr_data[2]),
    .DIA1(wr_data[1]), .DIA0(wr_data[0]),
    .DIB17(wr_data[35]), .DIB16(wr_data[34]), .DIB15(wr_data[33]), .DIB14(wr_data[32]),
    .DIB13(wr_data[31]), .DIB12(wr_data[30]), .DIB11(wr_data[29]), .DIB10(wr_data[28]),
    .DIB9(wr_data[27]), .DIB8(wr_data[26]), .DIB7(wr_data[25]), .DIB6(wr_data[24]),
    .DIB5(wr_data[23]), .DIB4(wr_data[22]), .DIB3(wr_data[21]), .DIB2(wr_data[20]),
    .DIB1(wr_data[19]), .DIB0(wr_data[18]),
    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(read_pins[13]), .ADB12(read_pins[12]), .ADB11(read_pins[11]), .ADB10(read_pins[10]),
    .ADB9(read_pins[9]), .ADB8(read_pins[8]), .ADB7(read_pins[7]), .ADB6(read_pins[6]),
    .ADB5(read_pins[5]), .ADB4(read_pins[4]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .DOA17(read_word[17]), .DOA16(read_word[16]), .DOA15(read_word[15]), .DOA14(read_word[14]),
    .DOA13(read_word[13]), .DOA12(read_word[12]), .DOA11(read_word[11]), .DOA10(read_word[10]),
    .DOA9(read_word[9]), .DOA8(read_word[8]), .DOA7(read_word[7]), .DOA6(read_word[6]),
    .DOA5(read_word[5]), .DOA4(read_word[4]), .DOA3(read_word[3]), .DOA2(read_word[2]),
    .DOA1(read_word[1]), .DOA0(read_word[0]),
    .DOB17(read_word[35]), .DOB16(read_word[34]), .DOB15(read_word[33]), .DOB14(read_word[32]),
    .DOB13(read_word[31]), .DOB12(read_word[30]), .DOB11(read_word[29]), .DOB10(read_word[28]),
    .DOB9(read_word[27]), .DOB8(read_word[26]), .DOB7(read_word[25]), .DOB6(read_word[24]),
    .DOB5(read_word[23]), .DOB4(read_word[22]), .DOB3(read_word[21]), .DOB2(read_word[20]),
    .DOB1(read_word[19]), .DOB0(read_word[18])
  );

  assign rd_data = read_word[35 -: READ_BITS];
`else
  // Model the block RAM and its output register
  logic [35:0]          memory [512];
  logic [READ_BITS-1:0] read_word;

  always_ff @(posedge clk) begin
    if (wr_enable) memory[wr_address] <= wr_data;
  end

  if (READ_BITS == 36) begin : g_full_read
    always_ff @(posedge clk) read_word <= memory[read_address];
  end else begin : g_half_read
    logic [35:0] word;

    assign word = memory[read_address[ADDRESS_BITS-1:1]];

    always_ff @(posedge clk) read_word <= read_address[0] ? word[35:18] : word[17:0];
  end

  always_ff @(posedge clk) rd_data <= read_word;
`endif

endmodule
