// Control register file

module register_file
  import bcw_pkg::*;
#(
  parameter bit FALLBACK = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  // register bus
  input  logic        read_valid,
  input  logic [13:0] read_word,
  output logic [31:0] read_data,
  input  logic        write_valid,
  input  logic [13:0] write_word,
  input  logic [31:0] write_data,
  input  logic        spi_error,

  // status and counters
  input  logic [4:0]  status,
  input  logic [2:0]  resets_in_progress,
  input  logic        retrain_pending,
  input  logic [3:0]  commits_pending,
  input  logic [11:0][31:0] counters,
  input  logic [31:0] group_busy,

  // receive lanes
  output logic        delay_load,
  output logic [3:0]  delay_lane,
  output logic [6:0]  delay_value,
  input  logic        delay_busy,
  input  logic        delay_timed_out,
  input  logic [11:0][6:0] lane_delay,
  input  logic [11:0][3:0] lane_monitor,

  // interrupt sources
  input  logic        link_status_sent,
  input  logic        flagged_result_sent,
  output logic        irq,

  // controls
  output logic        core_enable,
  output logic        retrain_request,
  output logic [2:0]  domain_reset_request,
  output logic [3:0]  commit_request,

  // parameter words for the commit, set in bits 4:3 and field in 2:0
  output logic        parameters_ready,
  input  logic [4:0]  parameter_word,
  output logic [31:0] parameter_data
);

  localparam logic [31:0] DESIGN_ID = 32'h42435701;
  localparam logic [7:0]  RELEASE   = (WINDOW_ROWS == 224) ? 8'd2 : 8'd1;

  // word addresses
  localparam logic [13:0] ADDRESS_ID           = 14'h000;
  localparam logic [13:0] ADDRESS_IMAGE        = 14'h001;
  localparam logic [13:0] ADDRESS_CONTROL      = 14'h002;
  localparam logic [13:0] ADDRESS_DOMAIN_RESET = 14'h003;
  localparam logic [13:0] ADDRESS_STATUS       = 14'h004;
  localparam logic [13:0] ADDRESS_IRQ_STATUS   = 14'h005;
  localparam logic [13:0] ADDRESS_IRQ_ENABLE   = 14'h006;
  localparam logic [13:0] ADDRESS_COUNTERS     = 14'h008;
  localparam logic [13:0] ADDRESS_LANE_DELAY   = 14'h014;
  localparam logic [13:0] ADDRESS_LANE_MONITOR = 14'h015;
  localparam logic [13:0] ADDRESS_GROUP_BUSY   = 14'h018;
  localparam logic [13:0] ADDRESS_SPI_ERRORS   = 14'h019;
  localparam logic [13:0] ADDRESS_PARAM_COMMIT = 14'h03C;
  localparam logic [13:0] ADDRESS_PARAMETERS   = 14'h040;

  // reset value and writable bits of each parameter field
  function automatic logic [31:0] field_reset(input logic [2:0] field);
    case (field)
      3'd0:    return 32'h00000040;
      3'd1:    return 32'h07050301;
      3'd2:    return 32'h0F0D0B09;
      3'd3:    return 32'h17151311;
      3'd4:    return 32'h1F1D1B19;
      3'd5:    return 32'h04030201;
      3'd6:    return 32'h00000004;
      default: return 32'h00000000;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input logic [2:0] field);
    case (field)
      3'd0:    return 32'h0000FFFF;
      3'd6:    return 32'h000000FF;
      3'd7:    return 32'h00000000;
      default: return 32'hFFFFFFFF;
    endcase
  endfunction

  logic [1:0]  control;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_clear;
  logic [3:0]  shown_lane;

  assign irq_clear = (write_valid && write_word == ADDRESS_IRQ_STATUS) ? write_data[1:0] : 2'b00;

  // control registers
  always_ff @(posedge clk) begin
    retrain_request      <= 1'b0;
    domain_reset_request <= '0;
    commit_request       <= '0;
    delay_load           <= 1'b0;

    if (rst) begin
      control     <= 2'b01;
      irq_status  <= '0;
      irq_enable  <= '0;
      delay_lane  <= '0;
      delay_value <= '0;
      shown_lane  <= '0;
    end else begin
      // show the lane of the last load that the receiver took
      if (delay_load && !delay_busy && delay_lane < 4'd12)
        shown_lane <= delay_lane;

      if (write_valid) begin
        case (write_word)
          ADDRESS_LANE_DELAY: begin
            delay_load  <= 1'b1;
            delay_lane  <= write_data[11:8];
            delay_value <= write_data[6:0];
          end
          ADDRESS_CONTROL: begin
            control         <= {write_data[2], write_data[0]};
            retrain_request <= write_data[1];
          end
          ADDRESS_DOMAIN_RESET: domain_reset_request <= write_data[2:0];
          ADDRESS_IRQ_ENABLE:   irq_enable <= write_data[1:0];
          ADDRESS_PARAM_COMMIT: commit_request <= write_data[3:0];
          default: ;
        endcase
      end

      // set interrupt events ahead of a clear
      irq_status <= (irq_status & ~irq_clear) | {flagged_result_sent, link_status_sent};
    end
  end

  // Bit 2 of CONTROL also enables the link status interrupt, as an
  // alternative to bit 0 of IRQ_ENABLE.
  assign irq         = |(irq_status & (irq_enable | {1'b0, control[1]}));
  assign core_enable = control[0];

  // count transfers that the bus could not take whole
  logic [31:0] spi_errors;

  always_ff @(posedge clk) begin
    if (rst)
      spi_errors <= '0;
    else if (spi_error)
      spi_errors <= spi_errors + 32'd1;
  end

  // Parameter sets live in a small RAM, which has no reset, so the reset
  // values are written into it during the first 32 cycles after reset.
  logic [31:0] parameter_words [32];
  logic [5:0]  fill;
  logic        fill_active;
  logic        store_write;
  logic [4:0]  store_word;
  logic [31:0] store_data;

  assign fill_active = !fill[5];

  always_ff @(posedge clk) begin
    if (rst)
      fill <= '0;
    else if (fill_active)
      fill <= fill + 6'd1;
  end

  always_comb begin
    store_write = fill_active;
    store_word  = fill[4:0];
    store_data  = field_reset(fill[2:0]);
    if (!fill_active) begin
      store_write = write_valid && write_word[13:5] == ADDRESS_PARAMETERS[13:5];
      store_word  = write_word[4:0];
      store_data  = write_data & field_mask(write_word[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (store_write)
      parameter_words[store_word] <= store_data;
  end

  assign parameters_ready = !fill_active && !rst;
  assign parameter_data   = parameter_words[parameter_word];

  // Reads, held until the next read. The first 32 words are selected by a
  // tree of two-way multiplexers on the low address bits, because indexed
  // reads of the counter array build wide shifters.
  logic [31:0] read_value;
  logic [31:0][31:0] low_words;
  logic [15:0][31:0] tree_1;
  logic [7:0][31:0]  tree_2;
  logic [3:0][31:0]  tree_3;
  logic [1:0][31:0]  tree_4;
  logic [31:0]       low_value;
  logic [95:0]       monitor_bits;

  always_comb begin
    low_words = '0;
    low_words[ADDRESS_ID]           = DESIGN_ID;
    low_words[ADDRESS_IMAGE]        = {16'd0, RELEASE, 7'd0, FALLBACK};
    low_words[ADDRESS_CONTROL]      = {29'd0, control[1], retrain_pending, control[0]};
    low_words[ADDRESS_DOMAIN_RESET] = {29'd0, resets_in_progress};
    low_words[ADDRESS_STATUS]       = {27'd0, status};
    low_words[ADDRESS_IRQ_STATUS]   = {30'd0, irq_status};
    low_words[ADDRESS_IRQ_ENABLE]   = {30'd0, irq_enable};
    for (int index = 0; index < 12; index++)
      low_words[int'(ADDRESS_COUNTERS) + index] = counters[index];
    low_words[ADDRESS_LANE_DELAY]   = {14'd0, delay_timed_out, delay_busy, 4'd0, shown_lane, 1'b0,
                                       lane_delay[shown_lane]};
    monitor_bits = '0;
    for (int lane = 0; lane < 12; lane++)
      monitor_bits[8 * lane +: 4] = lane_monitor[lane];
    for (int word = 0; word < 3; word++)
      low_words[int'(ADDRESS_LANE_MONITOR) + word] = monitor_bits[32 * word +: 32];
    low_words[ADDRESS_GROUP_BUSY]   = group_busy;
    low_words[ADDRESS_SPI_ERRORS]   = spi_errors;

    for (int index = 0; index < 16; index++)
      tree_1[index] = read_word[0] ? low_words[2 * index + 1] : low_words[2 * index];
    for (int index = 0; index < 8; index++)
      tree_2[index] = read_word[1] ? tree_1[2 * index + 1] : tree_1[2 * index];
    for (int index = 0; index < 4; index++)
      tree_3[index] = read_word[2] ? tree_2[2 * index + 1] : tree_2[2 * index];
    for (int index = 0; index < 2; index++)
      tree_4[index] = read_word[3] ? tree_3[2 * index + 1] : tree_3[2 * index];
    low_value = read_word[4] ? tree_4[1] : tree_4[0];
  end

  always_comb begin
    read_value = '0;
    if (read_word[13:5] == ADDRESS_PARAMETERS[13:5])
      read_value = parameter_words[read_word[4:0]];
    else if (read_word == ADDRESS_PARAM_COMMIT)
      read_value = {28'd0, commits_pending};
    else if (read_word[13:5] == '0)
      read_value = low_value;
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_data <= '0;
    else if (read_valid)
      read_data <= read_value;
  end

endmodule
