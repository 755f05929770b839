// Result replay buffer

// Two block RAMs of 512 by 36, side by side. A read returns its word two
// cycles after the address, through the block RAM's output register.
module link_tx_replay (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [71:0] write_data,

  input  logic [8:0]  read_address,
  output logic [71:0] read_data
);

`ifdef SYNTHESIS
  // Instantiate the block RAMs, because yosys does not infer the output
  // register, and a read without it takes 4.26 ns of the 5 ns left at 200 MHz.
  for (genvar half = 0; half < 2; half++) begin : rams
    logic [35:0] word_in;
    logic [35:0] word_out;

    assign word_in = write_data[36 * half +: 36];
    assign read_data[36 * half +: 36] = word_out;

    DP16KD #(
      .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
      .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .GSR("DISABLED")
    ) ram (
      .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(write_address[8]), .ADA12(write_address[7]), .ADA11(write_address[6]), .ADA10(write_address[5]),
      .ADA9(write_address[4]), .ADA8(write_address[3]), .ADA7(write_address[2]), .ADA6(write_address[1]),
      .ADA5(write_address[0]), .ADA4(1'b0),
      .ADA3(write_enable), .ADA2(write_enable), .ADA1(write_enable), .ADA0(write_enable),
      .DIA17(word_in[17]), .DIA16(word_in[16]), .DIA15(word_in[15]), .DIA14(word_in[14]), .DIA13(word_in[13]),
      .DIA12(word_in[12]), .DIA11(word_in[11]), .DIA10(word_in[10]), .DIA9(word_in[9]), .DIA8(word_in[8]),
      .DIA7(word_in[7]), .DIA6(word_in[6]), .DIA5(word_in[5]), .DIA4(word_in[4]), .DIA3(word_in[3]),
      .DIA2(word_in[2]), .DIA1(word_in[1]), .DIA0(word_in[0]),
      .DIB17(word_in[35]), .DIB16(word_in[34]), .DIB15(word_in[33]), .DIB14(word_in[32]), .DIB13(word_in[31]),
      .DIB12(word_in[30]), .DIB11(word_in[29]), .DIB10(word_in[28]), .DIB9(word_in[27]), .DIB8(word_in[26]),
      .DIB7(word_in[25]), .DIB6(word_in[24]), .DIB5(word_in[23]), .DIB4(word_in[22]), .DIB3(word_in[21]),
      .DIB2(word_in[20]), .DIB1(word_in[19]), .DIB0(word_in[18]),
      .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(read_address[8]), .ADB12(read_address[7]), .ADB11(read_address[6]), .ADB10(read_address[5]),
      .ADB9(read_address[4]), .ADB8(read_address[3]), .ADB7(read_address[2]), .ADB6(read_address[1]),
      .ADB5(read_address[0]), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
      .DOA17(word_out[17]), .DOA16(word_out[16]), .DOA15(word_out[15]), .DOA14(word_out[14]), .DOA13(word_out[13]),
      .DOA12(word_out[12]), .DOA11(word_out[11]), .DOA10(word_out[10]), .DOA9(word_out[9]), .DOA8(word_out[8]),
      .DOA7(word_out[7]), .DOA6(word_out[6]), .DOA5(word_out[5]), .DOA4(word_out[4]), .DOA3(word_out[3]),
      .DOA2(word_out[2]), .DOA1(word_out[1]), .DOA0(word_out[0]),
      .DOB17(word_out[35]), .DOB16(word_out[34]), .DOB15(word_out[33]), .DOB14(word_out[32]), .DOB13(word_out[31]),
      .DOB12(word_out[30]), .DOB11(word_out[29]), .DOB10(word_out[28]), .DOB9(word_out[27]), .DOB8(word_out[26]),
      .DOB7(word_out[25]), .DOB6(word_out[24]), .DOB5(word_out[23]), .DOB4(word_out[22]), .DOB3(word_out[21]),
      .DOB2(word_out[20]), .DOB1(word_out[19]), .DOB0(word_out[18])
    );
  end
`else
  // Model the block RAMs and their output register
  (* no_rw_check *) logic [71:0] memory [512];
  logic [71:0] read_word;

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    read_word <= memory[read_address];
    read_data <= read_word;
  end
`endif

endmodule
