// Reference window store

module window_store
  import bcw_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [15:0]              pic_width,

  input  logic [1:0]               wr_valid,
  input  logic [7:0]               wr_row,
  input  logic [4:0]               wr_slot,
  input  logic [7:0][29:0]         wr_data,

  input  logic                     rd_valid,
  input  logic                     rd_list,
  input  logic signed [12:0]       rd_x,
  input  logic [7:0]               rd_row,
  input  logic [8:0]               rd_ring_offset,

  output logic                     rd_resp_valid,
  output logic [3:0][10:0][9:0]    rd_block
);

  // Register the write request
  logic [1:0]       write_valid;
  logic [7:0]       write_row;
  logic [4:0]       write_slot;
  logic [7:0][29:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) write_valid <= '0;
    else     write_valid <= wr_valid;
    write_row  <= wr_row;
    write_slot <= wr_slot;
    write_data <= wr_data;
  end

  // Decode the row bank and address. A group row is the eight ring words of
  // one slot, one in each word bank, so all eight banks are written together.
  // One list is written at a time, and its number is the top address bit.
  // Each row bank takes its own copy of the address.
  logic [3:0]       write_enable;
  logic [3:0][10:0] write_address;
  logic [7:0][29:0] write_word_data;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      write_enable[bank]  <= write_valid != '0 && !rst && write_row[1:0] == 2'(bank);
      write_address[bank] <= {write_valid[1],
                              (10'(write_row[7:2]) << 4) + (10'(write_row[7:2]) << 1) + 10'(write_slot)};
    end
    write_word_data <= write_data;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) assert (write_valid != 2'b11) else $error("window_store: both lists written in one cycle");
`endif

  // Register the read request
  logic                read_valid1;
  logic signed [13:0]  read_x1;
  logic [7:0]          read_row1;
  logic [8:0]          read_offset1;
  logic signed [16:0]  last_column, last_column_less10;

  always_ff @(posedge clk) begin
    if (rst) read_valid1 <= 1'b0;
    else     read_valid1 <= rd_valid;
    read_x1            <= 14'(rd_x);
    read_row1          <= rd_row;
    read_offset1       <= rd_ring_offset;
    last_column        <= 17'(pic_width) - 17'sd1;
    last_column_less10 <= 17'(pic_width) - 17'sd11;
  end

  // Clamp the block to the picture
  // A block left of column -10 or right of the last column reads the edge
  // sample only, so its start is clamped to those limits first. Every
  // comparison is made on the request itself to keep one carry chain per
  // cycle.
  logic                read_valid_clamp;
  logic [7:0]          read_row_clamp;
  logic [8:0]          read_offset_clamp;
  logic signed [16:0]  start_clamp;
  logic [3:0]          right_keep_clamp;

  always_ff @(posedge clk) begin
    logic [3:0]         room;
    logic               below, above, wide;
    below = 17'(read_x1) < -17'sd10;
    above = 17'(read_x1) > last_column;
    wide  = 17'(read_x1) < last_column_less10;
    room  = last_column[3:0] - read_x1[3:0];
    read_valid_clamp  <= read_valid1 && !rst;
    read_row_clamp    <= read_row1;
    read_offset_clamp <= read_offset1;
    start_clamp       <= below ? -17'sd10 : above ? last_column : 17'(read_x1);
    right_keep_clamp  <= below || wide ? 4'd10 : above ? 4'd0 : room;
  end

  // Measure the padding on each side
  logic                read_valid2;
  logic [7:0]          read_row2;
  logic [12:0]         first_column2;
  logic [8:0]          read_offset2;
  logic [3:0]          left_pad2;
  logic [3:0]          right_keep2;
  logic                left_edge2;

  always_ff @(posedge clk) begin
    read_valid2   <= read_valid_clamp && !rst;
    read_row2     <= read_row_clamp;
    read_offset2  <= read_offset_clamp;
    left_edge2    <= start_clamp < 0;
    left_pad2     <= start_clamp < 0 ? -4'(start_clamp) : 4'd0;
    right_keep2   <= right_keep_clamp;
    first_column2 <= start_clamp < 0 ? 13'd0 : 13'(start_clamp);
  end

  // Map the first column into the ring
  // The ring column is reduced modulo 432 and split into ring group and
  // slot, each by comparing against every multiple at once and subtracting
  // the largest one that fits in the next cycle.
  typedef struct packed {
    logic        valid;
    logic [7:0]  row;
    logic [3:0]  left_pad;
    logic [3:0]  right_keep;
    logic        left_edge;
    logic [12:0] value;
    logic [4:0]  multiple;
  } column_state_t;

  column_state_t column3, column4, column5, column6, column7;

  always_ff @(posedge clk) begin
    column3.valid      <= read_valid2 && !rst;
    column3.row        <= read_row2;
    column3.left_pad   <= left_pad2;
    column3.right_keep <= right_keep2;
    column3.left_edge  <= left_edge2;
    column3.value      <= first_column2 + 13'(read_offset2);
    column3.multiple   <= '0;
  end

  always_ff @(posedge clk) begin
    column_state_t next;
    next = column3;
    next.valid = column3.valid && !rst;
    for (int k = 1; k <= 10; k++)
      if (column3.value >= 13'(432 * k)) next.multiple = 5'(k);
    column4 <= next;
  end

  always_ff @(posedge clk) begin
    column_state_t next;
    next = column4;
    next.valid = column4.valid && !rst;
    for (int k = 1; k <= 10; k++)
      if (column4.multiple == 5'(k)) next.value = column4.value - 13'(432 * k);
    next.multiple = '0;
    column5 <= next;
  end

  always_ff @(posedge clk) begin
    column_state_t next;
    next = column5;
    next.valid = column5.valid && !rst;
    for (int k = 1; k <= 17; k++)
      if (column5.value >= 13'(24 * k)) next.multiple = 5'(k);
    column6 <= next;
  end

  always_ff @(posedge clk) begin
    column_state_t next;
    next = column6;
    next.valid = column6.valid && !rst;
    for (int k = 1; k <= 17; k++)
      if (column6.multiple == 5'(k)) next.value = column6.value - 13'(24 * k);
    column7 <= next;
  end

  // Divide a slot number by a small constant
  // The quotient and remainder are looked up, because a divider chains one
  // carry chain per quotient bit.
  function automatic logic [4:0] slot_quotient(input logic [4:0] slot, input int divisor);
    logic [4:0] quotient;
    quotient = '0;
    for (int value = 0; value < 24; value++)
      if (slot == 5'(value)) quotient = 5'(value / divisor);
    return quotient;
  endfunction

  function automatic logic [4:0] slot_remainder(input logic [4:0] slot, input int divisor);
    logic [4:0] remainder;
    remainder = '0;
    for (int value = 0; value < 24; value++)
      if (slot == 5'(value)) remainder = 5'(value % divisor);
    return remainder;
  endfunction

  function automatic logic [1:0] two_slot_shift(input logic [4:0] slot);
    logic [1:0] shift;
    shift = '0;
    for (int value = 0; value < 24; value++)
      if (slot == 5'(value)) shift = 2'((value % 6) / 2);
    return shift;
  endfunction

  // Derive the rotation, the edge slot and the address terms
  // The first ring word is 8 * group + slot / 3, so its word bank is slot / 3
  // and its address part is the group.
  logic       read_valid7;
  logic [1:0] row_phase7;
  logic [4:0] rotation7;
  logic [4:0] edge_slot7;
  logic [3:0] left_pad7, right_keep7;
  logic [2:0] first_bank7;
  logic [4:0] word_part7, word_next7;
  logic [9:0] row_base7 [2];

  always_ff @(posedge clk) begin
    logic [4:0] slot_first, rotation;
    logic [5:0] edge_sum;
    slot_first = 5'(column7.value);
    rotation   = slot_first >= 5'(column7.left_pad) ? slot_first - 5'(column7.left_pad)
                                                    : slot_first + 5'd24 - 5'(column7.left_pad);
    edge_sum   = 6'(rotation) + 6'(column7.left_edge ? column7.left_pad : column7.right_keep);

    read_valid7  <= column7.valid && !rst;
    row_phase7   <= column7.row[1:0];
    rotation7    <= rotation;
    edge_slot7   <= edge_sum >= 6'd24 ? 5'(edge_sum - 6'd24) : 5'(edge_sum);
    left_pad7    <= column7.left_pad;
    right_keep7  <= column7.right_keep;
    first_bank7  <= 3'(slot_quotient(slot_first, 3));
    word_part7   <= column7.multiple;
    word_next7   <= column7.multiple == 5'd17 ? 5'd0 : column7.multiple + 5'd1;
    row_base7[0] <= ((10'(column7.row[7:2]) << 4) + (10'(column7.row[7:2]) << 1));
    row_base7[1] <= ((10'(column7.row[7:2]) << 4) + (10'(column7.row[7:2]) << 1)) + 10'd18;
  end

  // Form the bank addresses and the alignment controls
  // Word bank j reads the ring word w with w mod 8 = j among the five words
  // from the first one, and row bank b the row with row mod 4 = b among the
  // four rows from the first one. The 24 samples of a row bank sit in slot
  // (ring column mod 24), and the block is rotated out of them in three steps
  // of 6, 2 and 1 slots. Columns outside the picture take the edge sample in
  // the last step.
  logic                 read_valid5;
  logic [3:0][7:0][9:0] bank_address;
  logic [1:0]           row_phase5;
  logic [1:0]           shift_six5;
  logic                 shift_one5;
  logic [1:0]           shift_two5;
  logic [10:0]          pad5;
  logic [2:0]           edge_word5;
  logic [1:0]           edge_sample5;

  for (genvar b = 0; b < 4; b++) begin : g_address_row
    for (genvar j = 0; j < 8; j++) begin : g_address
      assign bank_address[b][j] = row_base7[b < row_phase7 ? 1 : 0]
                                + 10'(j < first_bank7 ? word_next7 : word_part7);
    end
  end

  always_ff @(posedge clk) begin
    read_valid5  <= read_valid7 && !rst;
    row_phase5   <= row_phase7;
    shift_six5   <= 2'(slot_quotient(rotation7, 6));
    shift_one5   <= rotation7[0];
    edge_word5   <= 3'(slot_quotient(edge_slot7, 3));
    edge_sample5 <= 2'(slot_remainder(edge_slot7, 3));
    shift_two5   <= two_slot_shift(rotation7);
    for (int k = 0; k < 11; k++)
      pad5[k] <= k < int'(left_pad7) || k > int'(right_keep7);
  end

  // Carry the list of each read to the bank addresses
  logic [8:0] list_pipe;

  always_ff @(posedge clk) list_pipe <= {list_pipe[7:0], rd_list};

  // Bank memories
  // Each bank holds both lists, with the list in the top address bit, so
  // the list needs no select past the memories.
  logic [3:0][7:0][29:0] bank_data;

  for (genvar b = 0; b < 4; b++) begin : g_row_bank
    for (genvar j = 0; j < 8; j++) begin : g_word_bank
      group_bank bank (
        .clk,
        .wr_enable(write_enable[b]), .wr_address(write_address[b]),
        .wr_data(write_word_data[j]),
        .rd_address({list_pipe[8], bank_address[b][j]}), .rd_data(bank_data[b][j])
      );
    end
  end

  // Carry the controls past the memories
  logic [2:0]       read_valid_mem;
  logic [1:0]       row_phase_mem [3];
  logic [1:0]       shift_six_mem [2];
  logic             shift_one_mem [3];
  logic [1:0]       shift_two_mem [3];
  logic [10:0]      pad_mem [3];
  logic [2:0]       edge_word_mem [2];
  logic [1:0]       edge_sample_mem [3];

  always_ff @(posedge clk) begin
    if (rst) read_valid_mem <= '0;
    else     read_valid_mem <= {read_valid_mem[1:0], read_valid5};
    row_phase_mem[0]   <= row_phase5;
    shift_six_mem[0]   <= shift_six5;
    shift_one_mem[0]   <= shift_one5;
    shift_two_mem[0]   <= shift_two5;
    pad_mem[0]         <= pad5;
    edge_word_mem[0]   <= edge_word5;
    edge_sample_mem[0] <= edge_sample5;
    row_phase_mem[1]   <= row_phase_mem[0];
    shift_six_mem[1]   <= shift_six_mem[0];
    shift_one_mem[1]   <= shift_one_mem[0];
    shift_two_mem[1]   <= shift_two_mem[0];
    pad_mem[1]         <= pad_mem[0];
    edge_word_mem[1]   <= edge_word_mem[0];
    edge_sample_mem[1] <= edge_sample_mem[0];
    row_phase_mem[2]   <= row_phase_mem[1];
    shift_one_mem[2]   <= shift_one_mem[1];
    shift_two_mem[2]   <= shift_two_mem[1];
    pad_mem[2]         <= pad_mem[1];
    edge_sample_mem[2] <= edge_sample_mem[1];
  end

  // Register the bank outputs
  logic [3:0][7:0][29:0] words;

  always_ff @(posedge clk) words <= bank_data;

  // Copy the selects of each row bank
  // Every row bank takes its own registers of the rotation and edge
  // selects, because one register would drive hundreds of multiplexers
  // across the alignment network.
  logic [3:0][1:0]       shift_six_row;
  logic [3:0][2:0]       edge_word_row;

  for (genvar b = 0; b < 4; b++) begin : g_six_control
    register_copy #(.WIDTH(5)) u_copy (
      .clk(clk),
      .d  ({shift_six_mem[1], edge_word_mem[1]}),
      .q  ({shift_six_row[b], edge_word_row[b]})
    );
  end

  // Rotate by multiples of six slots and pick the edge word of each row
  logic                  valid_six;
  logic [3:0][15:0][9:0] by_six;
  logic [3:0][29:0]      edge_word;
  logic [3:0][1:0]       edge_sample_six;
  logic [1:0]            row_phase_six;
  logic                  shift_one_six;
  logic [3:0][1:0]       shift_two_six;
  logic [10:0]           pad_six;

  always_ff @(posedge clk) begin
    if (rst) valid_six <= 1'b0;
    else     valid_six <= read_valid_mem[2];
    for (int b = 0; b < 4; b++) begin
      // Copy each row to a local first, because Icarus takes a variable index only in the last packed dimension.
      logic [7:0][29:0] row_words;
      logic [23:0][9:0] slot;
      logic [15:0][9:0] rotated;
      row_words = words[b];
      slot = words[b];
      for (int m = 0; m < 16; m++)
        case (shift_six_row[b])
          2'd0:    rotated[m] = slot[m];
          2'd1:    rotated[m] = slot[(m + 6) % 24];
          2'd2:    rotated[m] = slot[(m + 12) % 24];
          default: rotated[m] = slot[(m + 18) % 24];
        endcase
      by_six[b] <= rotated;
      case (edge_word_row[b])
        3'd0:    edge_word[b] <= row_words[0];
        3'd1:    edge_word[b] <= row_words[1];
        3'd2:    edge_word[b] <= row_words[2];
        3'd3:    edge_word[b] <= row_words[3];
        3'd4:    edge_word[b] <= row_words[4];
        3'd5:    edge_word[b] <= row_words[5];
        3'd6:    edge_word[b] <= row_words[6];
        default: edge_word[b] <= row_words[7];
      endcase
    end
    row_phase_six   <= row_phase_mem[2];
    shift_one_six   <= shift_one_mem[2];
    pad_six         <= pad_mem[2];
  end

  for (genvar b = 0; b < 4; b++) begin : g_two_control
    register_copy #(.WIDTH(4)) u_copy (
      .clk(clk),
      .d  ({shift_two_mem[2], edge_sample_mem[2]}),
      .q  ({shift_two_six[b], edge_sample_six[b]})
    );
  end

  // Rotate by two or four slots and pick the edge sample
  logic                  valid_two;
  logic [3:0][11:0][9:0] by_two;
  logic [3:0][9:0]       edge_sample;
  logic [1:0]            row_phase_two;
  logic [3:0]            shift_one_two;
  logic [3:0][10:0]      pad_two;

  always_ff @(posedge clk) begin
    if (rst) valid_two <= 1'b0;
    else     valid_two <= valid_six;
    for (int b = 0; b < 4; b++) begin
      logic [15:0][9:0] six_row;
      logic [11:0][9:0] rotated;
      logic [29:0]      edge_bits;
      six_row   = by_six[b];
      edge_bits = edge_word[b];
      for (int m = 0; m < 12; m++)
        case (shift_two_six[b])
          2'd0:    rotated[m] = six_row[m];
          2'd1:    rotated[m] = six_row[m + 2];
          default: rotated[m] = six_row[m + 4];
        endcase
      by_two[b] <= rotated;
      case (edge_sample_six[b])
        2'd0:    edge_sample[b] <= edge_bits[9:0];
        2'd1:    edge_sample[b] <= edge_bits[19:10];
        default: edge_sample[b] <= edge_bits[29:20];
      endcase
    end
    row_phase_two <= row_phase_six;
  end

  for (genvar b = 0; b < 4; b++) begin : g_one_control
    register_copy #(.WIDTH(12)) u_copy (
      .clk(clk),
      .d  ({shift_one_six, pad_six}),
      .q  ({shift_one_two[b], pad_two[b]})
    );
  end

  // Rotate by one slot and replace columns beyond the picture
  logic                  valid_one;
  logic [3:0][10:0][9:0] by_one;
  logic [7:0][1:0]       row_phase_one;

  always_ff @(posedge clk) begin
    if (rst) valid_one <= 1'b0;
    else     valid_one <= valid_two;
    for (int b = 0; b < 4; b++) begin
      logic [11:0][9:0] two_row;
      logic [10:0][9:0] shifted;
      logic [10:0] pad_row;
      two_row = by_two[b];
      pad_row = pad_two[b];
      for (int k = 0; k < 11; k++)
        if (pad_row[k])            shifted[k] = edge_sample[b];
        else if (shift_one_two[b]) shifted[k] = two_row[k + 1];
        else                       shifted[k] = two_row[k];
      by_one[b] <= shifted;
    end
  end

  for (genvar copy = 0; copy < 8; copy++) begin : g_row_control
    register_copy #(.WIDTH(2)) u_copy (
      .clk(clk),
      .d  (row_phase_two),
      .q  (row_phase_one[copy])
    );
  end

  // Rotate the rows into block order, each half row by its own select copy
  always_ff @(posedge clk) begin
    if (rst) rd_resp_valid <= 1'b0;
    else     rd_resp_valid <= valid_one;
    for (int r = 0; r < 4; r++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      // Each copy selects a whole row and keeps its half
      logic [10:0][9:0] first_rows, second_rows;
      /* verilator lint_on UNUSEDSIGNAL */
      first_rows  = by_one[2'(r + int'(row_phase_one[2*r]))];
      second_rows = by_one[2'(r + int'(row_phase_one[2*r + 1]))];
      rd_block[r] <= {second_rows[10:6], first_rows[5:0]};
    end
  end

endmodule
