// SPI register bus slave

module spi_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,

  output logic        read_valid,
  output logic [13:0] read_word,
  input  logic [31:0] read_data,

  output logic        write_valid,
  output logic [13:0] write_word,
  output logic [31:0] write_data,

  output logic        transfer_error
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  // synchronize the pins
  logic sclk_synced;
  logic sclk_previous;
  logic cs_n_synced;
  logic mosi_synced;

  sync_bit sclk_sync (.clk(clk), .rst(rst), .in(spi_sclk), .out(sclk_synced));
  sync_bit #(.RESET_VALUE(1'b1)) cs_sync (.clk(clk), .rst(rst), .in(spi_cs_n), .out(cs_n_synced));
  sync_bit mosi_sync (.clk(clk), .rst(rst), .in(spi_mosi), .out(mosi_synced));

  always_ff @(posedge clk) begin
    if (rst) sclk_previous <= 1'b0;
    else     sclk_previous <= sclk_synced;
  end

  logic selected;
  logic sclk_rise;

  assign selected  = !cs_n_synced;
  assign sclk_rise = sclk_synced && !sclk_previous;

  // shift in command, address and data
  logic [5:0]  bit_count;
  logic [54:0] shift_in;
  logic [55:0] shift_next;
  logic [30:0] shift_out;
  logic [31:0] load_data;
  logic        is_read;
  logic        command_known;
  logic        overrun;

  assign shift_next = {shift_in, mosi_synced};
  assign load_data  = (is_read && shift_next[1:0] == 2'b00) ? read_data : 32'd0;

  always_ff @(posedge clk) begin
    read_valid     <= 1'b0;
    write_valid    <= 1'b0;
    transfer_error <= 1'b0;

    if (rst || !selected) begin
      // Flag a transfer that ends with any other length than 56 bits or with
      // an unknown command. The first deselected cycle still holds its count.
      transfer_error <= !rst && bit_count != 6'd0 && (bit_count != 6'd56 || overrun || !command_known);

      bit_count     <= '0;
      shift_in      <= '0;
      shift_out     <= '0;
      is_read       <= 1'b0;
      command_known <= 1'b0;
      overrun       <= 1'b0;
      spi_miso      <= 1'b0;
    end else if (sclk_rise && bit_count == 6'd56) begin
      overrun <= 1'b1;
    end else if (sclk_rise) begin
      shift_in  <= shift_next[54:0];
      bit_count <= bit_count + 6'd1;

      // check the command
      if (bit_count == 6'd7)
        command_known <= shift_next[7:0] == COMMAND_READ || shift_next[7:0] == COMMAND_WRITE;

      // Fetch the register once address bit 2 is in, two SCLK periods
      // before the first data bit must be on the pin.
      if (bit_count == 6'd21) begin
        read_valid <= shift_next[21:14] == COMMAND_READ;
        read_word  <= shift_next[13:0];
        is_read    <= shift_next[21:14] == COMMAND_READ;
      end

      // load read data, unaligned addresses read zero
      if (bit_count == 6'd23) begin
        shift_out <= load_data[30:0];
        spi_miso  <= load_data[31];
      end else if (bit_count >= 6'd24) begin
        shift_out <= {shift_out[29:0], 1'b0};
        spi_miso  <= shift_out[30];
      end

      // write on the last data bit
      if (bit_count == 6'd55 && shift_next[55:48] == COMMAND_WRITE && shift_next[33:32] == 2'b00) begin
        write_valid <= 1'b1;
        write_word  <= shift_next[47:34];
        write_data  <= shift_next[31:0];
      end
    end
  end

  assign spi_miso_enable = selected;

endmodule
