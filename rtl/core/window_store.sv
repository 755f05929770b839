// Reference window store of one list

module window_store
  import bcw_pkg::*;
  import group_pkg::*;
#(
  parameter int SAMPLE_BITS = 10
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic [15:0]                        pic_width,
  input  logic [15:0]                        wr_width,

  input  logic                               wr_valid,
  input  logic [7:0]                         wr_row,
  input  logic [4:0]                         wr_slot,
  input  logic [7:0][29:0]                   wr_data,

  input  logic                               rd_valid,
  input  logic signed [12:0]                 rd_x,
  input  logic [7:0]                         rd_row,
  input  logic [8:0]                         rd_ring_offset,

  output logic                               rd_resp_valid,
  output logic [7:0][10:0][SAMPLE_BITS-1:0]  rd_block
);

  localparam int SB         = SAMPLE_BITS;
  localparam int SPARE_BITS = 36 - 3 * SB;

  // Cycles from the read request to the bank address register, and from
  // that register to the block. The 8-bit layout rotates in two data stages
  // instead of three and spends the cycle in its address pipeline.
  localparam int ADDRESS_STAGES = SB == 8 ? 10 : 9;
  localparam int DATA_STAGES    = SB == 8 ? 6 : 7;


  if (SB != 10 && SB != 8) begin : g_width_check
    $error("window_store: SAMPLE_BITS must be 10 or 8");
  end
  if (WINDOW_ROWS % 8 != 0 || WINDOW_ROWS > 224) begin : g_rows_check
    $error("window_store: WINDOW_ROWS must be a multiple of 8 up to 224");
  end
  if (WINDOW_LATENCY != ADDRESS_STAGES + DATA_STAGES) begin : g_latency_check
    $error("window_store: WINDOW_LATENCY does not match the pipeline");
  end

  // Place a row and slot in a bank
  // Slots 0 to 15 of bank row i sit at 16 * i + slot, and slots 16 and 17 in
  // the top 64 words, so the address needs no adder. 28 bank rows of 224
  // window rows reach word 503.
  function automatic logic [8:0] bank_address(input logic [4:0] bank_row, input logic [4:0] slot);
    return slot[4] ? {3'b111, bank_row, slot[0]} : {bank_row, slot[3:0]};
  endfunction

  // Register the picture's last column
  logic signed [16:0] last_column, last_start;

  always_ff @(posedge clk) begin
    last_column <= 17'(pic_width) - 17'sd1;
    last_start  <= 17'(pic_width) - 17'sd11;
  end

  // Find the right edge column within its group
  // A group takes the edge column of the picture being received, which can
  // differ from the width of the jobs being searched while a picture starts.
  // The last column sits at (pic_width - 1) mod 24 of its group, which is
  // 8 * ((last >> 3) mod 3) + last[2:0]. The base-4 digits of last >> 3 sum
  // to the same value mod 3.
  logic [4:0] digit_sum;
  logic [2:0] last_low;
  logic [4:0] edge_position;
  logic [1:0] digit_remainder;

  // Take the remainder from a table, because the remainder operator maps to
  // a divider of several carry chains.
  always_comb begin
    digit_remainder = 2'd0;
    for (int value = 0; value < 32; value++)
      if (digit_sum == 5'(value)) digit_remainder = 2'(value % 3);
  end

  logic [15:0] write_last;

  always_ff @(posedge clk) begin
    logic [13:0] eighths;
    write_last <= wr_width - 16'd1;
    eighths   = 14'(write_last[15:3]);
    digit_sum <= 5'(eighths[1:0]) + 5'(eighths[3:2]) + 5'(eighths[5:4]) + 5'(eighths[7:6])
               + 5'(eighths[9:8]) + 5'(eighths[11:10]) + 5'(eighths[13:12]);
    last_low  <= write_last[2:0];
    edge_position <= {digit_remainder, last_low};
  end

`ifndef SYNTHESIS
  // Check the settling of the receive width
  // The edge position takes three registers from wr_width and is used in
  // the cycle after the write, so a write sooner than WIDTH_SETTLE cycles
  // after a change of wr_width keeps the previous width's edge column.
  localparam int WIDTH_SETTLE = 2;

  logic [15:0] width_seen;
  logic [3:0]  width_age;

  always_ff @(posedge clk) begin
    width_seen <= wr_width;
    if (rst)                          width_age <= 4'd15;
    else if (wr_width != width_seen)  width_age <= 4'd1;
    else if (width_age != 4'd15)      width_age <= width_age + 4'd1;
    if (!rst && wr_valid)
      assert (wr_width == width_seen && int'(width_age) >= WIDTH_SETTLE)
        else $error("window_store: row %0d, slot %0d written %0d cycles after the receive width changed to %0d",
                    wr_row, wr_slot, wr_width != width_seen ? 0 : int'(width_age), wr_width);
  end
`endif

  // Register the write
  logic             write_valid;
  logic [7:0]       write_row;
  logic [4:0]       write_slot;
  logic [7:0][29:0] write_data;

  always_ff @(posedge clk) begin
    write_valid <= wr_valid && !rst;
    write_row   <= wr_row;
    write_slot  <= wr_slot;
    write_data  <= wr_data;
  end

  // Take the received samples at the store's width
  logic [23:0][9:0] write_samples;

  assign write_samples = write_data;


  // Narrow each sample by a constant index, because Icarus takes no part
  // select after a variable index.
  logic [23:0][SB-1:0] narrow_samples;

  for (genvar q = 0; q < 24; q++) begin : g_narrow
    assign narrow_samples[q] = write_samples[q][9 -: SB];
  end

  // Decode the write address and enable into each row bank's copy
  logic [7:0][8:0] write_address_row;
  logic [7:0]      write_enable_row;

  for (genvar b = 0; b < 8; b++) begin : g_write_copy
    register_copy #(.WIDTH(10)) u_copy (
      .clk(clk),
      .d  ({write_valid && !rst && write_row[2:0] == 3'(b), bank_address(write_row[7:3], write_slot)}),
      .q  ({write_enable_row[b], write_address_row[b]})
    );
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && rd_valid)
      assert (rd_ring_offset % 9'd24 == 9'd0)
        else $error("window_store: ring offset %0d is not a multiple of 24", rd_ring_offset);
`endif

  // Hold the read request one cycle at 8 bits, whose data path is a stage
  // shorter
  logic               read_valid;
  logic signed [12:0] read_x;
  logic [7:0]         read_row;
  logic [8:0]         read_ring_offset;

  if (SB == 8) begin : g_read_hold
    always_ff @(posedge clk) begin
      read_valid       <= rd_valid && !rst;
      read_x           <= rd_x;
      read_row         <= rd_row;
      read_ring_offset <= rd_ring_offset;
    end
  end else begin : g_read_direct
    assign read_valid       = rd_valid;
    assign read_x           = rd_x;
    assign read_row         = rd_row;
    assign read_ring_offset = rd_ring_offset;
  end

  // Register the read request
  logic               request_valid;
  logic signed [12:0] request_x;
  logic [7:0]         request_row;
  logic [9:0]         request_base;

  always_ff @(posedge clk) begin
    request_valid <= read_valid && !rst;
    request_x     <= read_x;
    request_row   <= read_row;
    request_base  <= 10'(read_ring_offset) + 10'd432;
  end

  // Clamp the block start to the picture
  // A block that starts left of column -10 or right of the last column reads
  // the edge sample only, so its start is moved to those limits.
  logic               clamp_valid;
  logic signed [13:0] clamp_start;
  logic [7:0]         clamp_row;
  logic [9:0]         clamp_base;

  always_ff @(posedge clk) begin
    logic below, above;
    below = 17'(request_x) < -17'sd10;
    above = 17'(request_x) > last_column;
    clamp_valid <= request_valid && !rst;
    clamp_start <= below ? -14'sd10 : above ? 14'(last_column) : 14'(request_x);
    clamp_row   <= request_row;
    clamp_base  <= request_base;
  end

  // Measure the edge columns and move the start into the ring
  // The ring offset is a multiple of 24, so picture column 0 is sample 0 of
  // word bank 0 in its slot. Adding 432 keeps the ring column positive.
  logic        place_valid;
  logic [7:0]  place_row;
  logic        place_left, place_right;
  logic [3:0]  place_pad, place_keep;
  logic [12:0] place_value;

  always_ff @(posedge clk) begin
    place_valid <= clamp_valid && !rst;
    place_row   <= clamp_row;
    place_left  <= clamp_start < 0;
    place_pad   <= 4'(-clamp_start);
    place_right <= 17'(clamp_start) > last_start;
    place_keep  <= last_column[3:0] - clamp_start[3:0];
    place_value <= 13'(clamp_start + 14'(clamp_base));
  end

  // Reduce the ring column modulo 432
  // 432 is 27 * 16, so the sixteens are taken modulo 27 by comparing with
  // every multiple at once, then subtracting the largest one in the next
  // cycle. The remainder is below 27, so the subtraction is done on the low
  // five bits only, with the multiple taken modulo 32.
  typedef struct packed {
    logic       valid;
    logic [7:0] row;
    logic       left;
    logic       right;
    logic [3:0] pad;
    logic [3:0] keep;
    logic [4:0] sixteens;
    logic [3:0] low;
    logic [3:0] multiple;
  } ring_state_t;

  ring_state_t compare_state;
  /* verilator lint_off UNUSEDSIGNAL */
  ring_state_t reduce_state;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    ring_state_t next;
    next.valid    = place_valid && !rst;
    next.row      = place_row;
    next.left     = place_left;
    next.right    = place_right;
    next.pad      = place_pad;
    next.keep     = place_keep;
    next.sixteens = place_value[8:4];
    next.low      = place_value[3:0];
    next.multiple = '0;
    for (int k = 1; k <= 11; k++)
      if (place_value[12:4] >= 9'(27 * k)) next.multiple = 4'(k);
    compare_state <= next;
  end

  always_ff @(posedge clk) begin
    ring_state_t next;
    logic [4:0]  removed;
    removed = '0;
    for (int k = 1; k <= 11; k++)
      if (compare_state.multiple == 4'(k)) removed = 5'((27 * k) % 32);
    next = compare_state;
    next.valid    = compare_state.valid && !rst;
    next.sixteens = compare_state.sixteens - removed;
    reduce_state <= next;
  end

  // Split the ring column into slot and rotation
  // The ring column is 8 * eighths + low[2:0] with eighths below 54, so a
  // lookup of the eighths gives the slot and the group's third.
  logic       split_valid;
  logic [7:0] split_row;
  logic       split_left, split_right;
  logic [3:0] split_pad, split_keep;
  logic [4:0] split_slot;
  logic [4:0] split_rotation;

  always_ff @(posedge clk) begin
    logic [5:0] eighths;
    logic [4:0] slot;
    logic [1:0] third;
    eighths = {reduce_state.sixteens, reduce_state.low[3]};
    slot  = '0;
    third = '0;
    for (int e = 0; e < 54; e++)
      if (eighths == 6'(e)) begin
        slot  = 5'(e / 3);
        third = 2'(e % 3);
      end
    split_valid    <= reduce_state.valid && !rst;
    split_row      <= reduce_state.row;
    split_left     <= reduce_state.left;
    split_right    <= reduce_state.right;
    split_pad      <= reduce_state.pad;
    split_keep     <= reduce_state.keep;
    split_slot     <= slot;
    split_rotation <= {third, reduce_state.low[2:0]};
  end

  // Pick the sample of the group's right edge column
  logic [SB-1:0] right_sample;

  always_comb begin
    right_sample = '0;
    for (int q = 0; q < 24; q++)
      if (edge_position == 5'(q)) right_sample = narrow_samples[q];
  end

  // Set the bank rows
  // Bank row b reads window row row + ((b - row) mod 8). The rows and slots
  // of the banks are set a stage before the select stage, which holds a
  // copy of them beside each bank. One register had driven the addresses of
  // banks 50 to 75 columns apart.
  logic            derive_valid;
  logic [2:0]      derive_row_phase;
  logic [7:0][4:0] derive_bank_row;
  logic [4:0]      split_next_slot;

  assign split_next_slot = split_slot == 5'd17 ? 5'd0 : split_slot + 5'd1;

  always_ff @(posedge clk) begin
    derive_valid     <= split_valid && !rst;
    derive_row_phase <= split_row[2:0];
    for (int b = 0; b < 8; b++)
      derive_bank_row[b] <= split_row[7:3] + 5'(b < int'(split_row[2:0]));
  end

  logic       select_valid;
  logic [2:0] select_row_phase;

  always_ff @(posedge clk) begin
    select_valid     <= derive_valid && !rst;
    select_row_phase <= derive_row_phase;
  end

`ifndef SYNTHESIS
  // Find the words that give each read a sample
  // Each layout passes on its select stage. Column k of the block leaves
  // node k + one of the first rotation step, which takes the edge sample
  // (select 3) or ring position base + node + NODE_STEP * select. Word
  // CHECK_WORDS - 1 is the edge bank at 8 bits.
  localparam int CHECK_WORDS  = SB == 8 ? 7 : 8;
  localparam int RING_SAMPLES = SB == 8 ? 12 : 24;
  localparam int NODE_STEP    = SB == 8 ? 4 : 2;
  localparam int WORD_SAMPLES = SB == 8 ? 2 : 3;

  logic [13:0][1:0]                 check_select;
  logic [1:0]                       check_one;
  logic [4:0]                       check_base;
  logic [CHECK_WORDS-1:0]           check_edge_words;
  logic [7:0][CHECK_WORDS-1:0][8:0] check_word;
  logic                             check_left;
  logic [CHECK_WORDS-1:0]           check_taken;
  logic                             check_edge;

  always_comb begin
    check_taken = '0;
    check_edge  = 1'b0;
    for (int k = 0; k < 11; k++) begin
      int node, position;
      node     = k + int'(check_one);
      position = (int'(check_base) + node + NODE_STEP * int'(check_select[node])) % RING_SAMPLES;
      if (check_select[node] == 2'd3) check_edge = 1'b1;
      else check_taken[position / WORD_SAMPLES] = 1'b1;
    end
    if (check_edge) check_taken = check_taken | check_edge_words;
  end
`endif

  // Rotate each row bank into the block's columns
  logic [7:0][10:0][SB-1:0] aligned;

  if (SB == 10) begin : g_full_read
    // Form the bank words
    // Each word keeps its three samples in the low bits. The spare bits of
    // word banks 0 and 1 carry the sample of the group's right edge column, so
    // that a read at the right picture edge finds it without a select.
    logic [7:0][35:0] write_words;

    always_ff @(posedge clk) begin
      logic [2*SPARE_BITS-1:0] edge_field;
      edge_field = (2*SPARE_BITS)'(right_sample);
      for (int j = 0; j < 8; j++) begin
        logic [SPARE_BITS-1:0] spare;
        spare = j < 2 ? edge_field[j * SPARE_BITS +: SPARE_BITS] : '0;
        write_words[j] <= {spare, narrow_samples[3*j + 2], narrow_samples[3*j + 1], narrow_samples[3*j]};
      end
    end

    // Derive the rotation steps and the clamped columns
    // The rotation is 6 * six + 2 * two + one samples, and the block's first
    // ring word lies in word bank rotation / 3. A right edge in the first slot
    // makes word banks 0 to 3 read that slot.
    logic [1:0]      derive_six, derive_two;
    logic            derive_one;
    logic            derive_left;
    logic [10:0]     derive_clamped;
    logic [7:0][4:0] derive_bank_slot;

    always_ff @(posedge clk) begin
      derive_six         <= 2'(split_rotation / 5'd6);
      derive_two         <= 2'((split_rotation % 5'd6) / 5'd2);
      derive_one         <= split_rotation[0];
      derive_left        <= split_left;
      for (int j = 0; j < 8; j++) begin
        logic next, right_first;
        right_first = split_right && 6'(split_rotation) + 6'(split_keep) < 6'd24;
        next        = j < int'(3'(split_rotation / 5'd3)) && !(j < 4 && right_first);
        derive_bank_slot[j] <= next ? split_next_slot : split_slot;
      end
      for (int k = 0; k < 11; k++)
        derive_clamped[k] <= (split_left && k < int'(split_pad)) || (split_right && k > int'(split_keep));
    end

    // Set the bank slots and the two-sample step
    // Each node of the two-sample step takes the edge sample where its
    // column lies outside the picture, so clamping costs no select of its own.
    logic [1:0]       select_six;
    logic             select_one, select_left;
    logic [11:0][1:0] select_two;

    always_ff @(posedge clk) begin
      for (int n = 0; n < 12; n++) begin
        logic edge_node;
        edge_node = derive_one ? n >= 1 && derive_clamped[n >= 1 ? n - 1 : 0] : n <= 10 && derive_clamped[n <= 10 ? n : 10];
        select_two[n] <= edge_node ? 2'd3 : derive_two;
      end
      select_six       <= derive_six;
      select_one       <= derive_one;
      select_left      <= derive_left;
    end

    // Form each bank's read address from its own copy of the selects
    logic [7:0][7:0][8:0] read_address;

    for (genvar b = 0; b < 8; b++) begin : g_address_row
      for (genvar j = 0; j < 8; j++) begin : g_address
        logic [4:0] bank_row, bank_slot;

        register_copy #(.WIDTH(10)) u_copy (
          .clk(clk), .d({derive_bank_row[b], derive_bank_slot[j]}), .q({bank_row, bank_slot})
        );
        assign read_address[b][j] = bank_address(bank_row, bank_slot);
      end
    end

`ifndef SYNTHESIS
    // Pass the select stage to the check
    // The edge sample comes from position 0 at the left edge and from the
    // spare bits of word banks 0 and 1 at the right.
    assign check_select     = {4'd0, select_two};
    assign check_one        = {1'b0, select_one};
    assign check_base       = 5'd6 * 5'(select_six);
    assign check_edge_words = select_left ? 8'b01 : 8'b11;
    assign check_left       = select_left;
    assign check_word       = read_address;
`endif

    // Bank memories
    logic [7:0][7:0][35:0] bank_data;

    for (genvar b = 0; b < 8; b++) begin : g_row_bank
      for (genvar j = 0; j < 8; j++) begin : g_word_bank
        group_bank bank (
          .clk,
          .wr_enable(write_enable_row[b]), .wr_address(write_address_row[b]), .wr_data(write_words[j]),
          .rd_address(read_address[b][j]), .rd_data(bank_data[b][j])
        );
      end
    end

    // Carry the data controls past the memories
    // Each control runs down a delay line and leaves it through register
    // copies beside its loads, timed for the stage that uses it. The wide
    // steps take a copy per row and then one per node, so that no select
    // register drives more than about twenty LUTs.
    localparam int SIX_LINE = DATA_STAGES - 6;
    localparam int TWO_LINE = DATA_STAGES - 4;
    localparam int ONE_LINE = DATA_STAGES - 4;

    logic [2:0]  six_line [SIX_LINE];
    logic [23:0] two_line [TWO_LINE];
    logic        one_line [ONE_LINE];

    always_ff @(posedge clk) begin
      six_line[0] <= {select_left, select_six};
      two_line[0] <= select_two;
      one_line[0] <= select_one;
      for (int i = 1; i < SIX_LINE; i++) six_line[i] <= six_line[i - 1];
      for (int i = 1; i < TWO_LINE; i++) two_line[i] <= two_line[i - 1];
      for (int i = 1; i < ONE_LINE; i++) one_line[i] <= one_line[i - 1];
    end

    // Split each row bank into 24 samples
    logic [7:0][23:0][SB-1:0] ring;
    logic [7:0][SB-1:0]       right_edge;

    for (genvar b = 0; b < 8; b++) begin : g_ring_row
      for (genvar q = 0; q < 24; q++) begin : g_ring
        assign ring[b][q] = bank_data[b][q / 3][(q % 3) * SB +: SB];
      end
      /* verilator lint_off UNUSEDSIGNAL */
      logic [2*SPARE_BITS-1:0] edge_field;
      /* verilator lint_on UNUSEDSIGNAL */
      assign edge_field    = {bank_data[b][1][35 -: SPARE_BITS], bank_data[b][0][35 -: SPARE_BITS]};
      assign right_edge[b] = edge_field[SB-1:0];
    end

    // Rotate each row bank by 0, 6, 12 or 18 samples and pick its edge sample
    logic [7:0][15:0][SB-1:0] by_six;
    logic [7:0][SB-1:0]       edge_sample;

    for (genvar b = 0; b < 8; b++) begin : g_six_row
      logic [1:0] six_row;
      logic       left;

      register_copy #(.WIDTH(3)) u_copy (
        .clk(clk),
        .d  (six_line[SIX_LINE-1]),
        .q  ({left, six_row})
      );

      for (genvar i = 0; i < 16; i++) begin : g_node
        logic [1:0]    six;
        logic [SB-1:0] node;

        register_copy #(.WIDTH(2)) u_copy (.clk(clk), .d(six_row), .q(six));

        slice_select #(.WIDTH(SB)) u_select (
          .d0(ring[b][i]), .d1(ring[b][(i + 6) % 24]), .d2(ring[b][(i + 12) % 24]), .d3(ring[b][(i + 18) % 24]),
          .sel(six), .y(node)
        );
        always_ff @(posedge clk) by_six[b][i] <= node;
      end

      // Hold the edge flag one more cycle to meet the samples
      logic left_late;

      always_ff @(posedge clk) left_late <= left;
      always_ff @(posedge clk) edge_sample[b] <= left_late ? ring[b][0] : right_edge[b];
    end

    // Rotate by 0, 2 or 4 samples or take the edge sample
    logic [7:0][11:0][SB-1:0] by_two;

    for (genvar b = 0; b < 8; b++) begin : g_two_row
      logic [11:0][1:0] two;

      register_copy #(.WIDTH(24)) u_copy (
        .clk(clk),
        .d  (two_line[TWO_LINE-1]),
        .q  (two)
      );

      for (genvar n = 0; n < 12; n++) begin : g_node
        logic [SB-1:0] node;
        slice_select #(.WIDTH(SB)) u_select (
          .d0(by_six[b][n]), .d1(by_six[b][n + 2]), .d2(by_six[b][n + 4]), .d3(edge_sample[b]),
          .sel(two[n]), .y(node)
        );
        always_ff @(posedge clk) by_two[b][n] <= node;
      end
    end

    // Rotate by one sample
    logic [7:0][10:0][SB-1:0] by_one;

    for (genvar b = 0; b < 8; b++) begin : g_one_row
      logic one_row;

      register_copy #(.WIDTH(1)) u_copy (.clk(clk), .d(one_line[ONE_LINE-1]), .q(one_row));

      for (genvar k = 0; k < 11; k++) begin : g_node
        logic one;

        register_copy #(.WIDTH(1)) u_copy (.clk(clk), .d(one_row), .q(one));

        always_ff @(posedge clk) by_one[b][k] <= one ? by_two[b][k + 1] : by_two[b][k];
      end
    end

    assign aligned = by_one;
  end else begin : g_narrow_read
    // Form the bank words
    // Word bank j holds positions 2j and 2j + 1 of each half slot, one 18-bit
    // word per half, and takes both halves of the slot in one 36-bit write.
    // The edge bank takes the sample of the group's right edge column over
    // the sample at its column 0.
    logic [5:0][35:0] write_words;
    logic [35:0]      write_edge_word;

    always_ff @(posedge clk) begin
      for (int j = 0; j < 6; j++)
        write_words[j] <= {18'({narrow_samples[2*j + 13], narrow_samples[2*j + 12]}),
                           18'({narrow_samples[2*j + 1], narrow_samples[2*j]})};
      write_edge_word <= {18'(right_sample), 18'(narrow_samples[0])};
    end

    // Derive the rotation steps and the edge nodes
    // The block starts at offset o = position mod 12 of the slot's upper
    // half when position >= 12, else of its lower half. Stage A rotates by
    // 4 * (o / 4) and stage B by o mod 4, and a clamped column k takes the
    // edge sample at node k + o mod 4 of stage A. The edge bank is read in
    // the slot of picture column 0 for a left edge and in the slot of the
    // last column for a right one.
    logic [1:0]      derive_fours, derive_ones;
    logic            derive_right;
    logic [10:0]     derive_clamped;
    logic [5:0][4:0] derive_bank_slot;
    logic [5:0]      derive_bank_upper;
    logic [4:0]      derive_edge_slot;

    always_ff @(posedge clk) begin
      logic [3:0] offset;
      offset = split_rotation >= 5'd12 ? 4'(split_rotation - 5'd12) : 4'(split_rotation);
      derive_fours     <= offset[3:2];
      derive_ones      <= offset[1:0];
      derive_right     <= split_right;
      for (int j = 0; j < 6; j++) begin
        logic upper, next;
        upper = split_rotation >= 5'd12;
        next  = j < int'(offset[3:1]);
        derive_bank_slot[j]  <= next && upper ? split_next_slot : split_slot;
        derive_bank_upper[j] <= upper ^ next;
      end
      derive_edge_slot <= split_left || 6'(split_rotation) + 6'(split_keep) >= 6'd24 ? split_next_slot : split_slot;
      for (int k = 0; k < 11; k++)
        derive_clamped[k] <= (split_left && k < int'(split_pad)) || (split_right && k > int'(split_keep));
    end

    // Set the bank halves and both rotation steps
    // Word banks below o / 2 read the next half, which is the upper half of
    // the same slot or the lower half of the next one.
    logic [13:0][1:0] select_four;
    logic [1:0]       select_one;

    always_ff @(posedge clk) begin
      for (int i = 0; i < 14; i++) begin
        logic edge_node;
        edge_node = 1'b0;
        for (int m = 0; m < 4; m++)
          if (derive_ones == 2'(m) && i >= m && i - m <= 10) edge_node = derive_clamped[i - m <= 10 ? i - m : 0];
        select_four[i] <= edge_node ? 2'd3 : derive_fours;
      end
      select_one <= derive_ones;
    end

    // Form each bank's read address from its own copy of the selects
    logic [7:0][5:0][9:0] read_address;
    logic [7:0][9:0]      edge_address;
    logic [7:0]           edge_upper;

    for (genvar b = 0; b < 8; b++) begin : g_address_row
      for (genvar j = 0; j < 6; j++) begin : g_address
        logic [4:0] bank_row, bank_slot;
        logic       bank_upper;

        register_copy #(.WIDTH(11)) u_copy (
          .clk(clk), .d({derive_bank_row[b], derive_bank_slot[j], derive_bank_upper[j]}),
          .q({bank_row, bank_slot, bank_upper})
        );
        assign read_address[b][j] = {bank_address(bank_row, bank_slot), bank_upper};
      end

      logic [4:0] edge_row, edge_slot;

      register_copy #(.WIDTH(11)) u_edge_copy (
        .clk(clk), .d({derive_bank_row[b], derive_edge_slot, derive_right}), .q({edge_row, edge_slot, edge_upper[b]})
      );
      assign edge_address[b] = {bank_address(edge_row, edge_slot), edge_upper[b]};
    end

`ifndef SYNTHESIS
    // Pass the select stage to the check
    // An 18-bit read shares its word with the other half, which the same
    // write fills, so the word address drops the half.
    assign check_select     = select_four;
    assign check_one        = select_one;
    assign check_base       = '0;
    assign check_edge_words = 7'b1000000;
    assign check_left       = !edge_upper[0];

    for (genvar b = 0; b < 8; b++) begin : g_check_row
      for (genvar j = 0; j < 6; j++) begin : g_check_word
        assign check_word[b][j] = read_address[b][j][9:1];
      end
      assign check_word[b][6] = edge_address[b][9:1];
    end
`endif

    // Bank memories
    logic [7:0][5:0][17:0] bank_data;
    logic [7:0][17:0]      edge_data;

    for (genvar b = 0; b < 8; b++) begin : g_row_bank
      for (genvar j = 0; j < 6; j++) begin : g_word_bank
        group_bank #(.READ_BITS(18)) bank (
          .clk,
          .wr_enable(write_enable_row[b]), .wr_address(write_address_row[b]), .wr_data(write_words[j]),
          .rd_address(read_address[b][j]), .rd_data(bank_data[b][j])
        );
      end
      group_bank #(.READ_BITS(18)) edge_bank (
        .clk,
        .wr_enable(write_enable_row[b]), .wr_address(write_address_row[b]), .wr_data(write_edge_word),
        .rd_address(edge_address[b]), .rd_data(edge_data[b])
      );
    end

    // Carry the data controls past the memories
    // Stage A takes a copy per row bank, and stage B one per row bank and
    // then one per node, so that no select register drives more than about
    // twenty LUTs.
    localparam int FOUR_LINE = DATA_STAGES - 4;
    localparam int ONE_LINE  = DATA_STAGES - 4;

    logic [27:0] four_line [FOUR_LINE];
    logic [1:0]  one_line [ONE_LINE];

    always_ff @(posedge clk) begin
      four_line[0] <= select_four;
      one_line[0]  <= select_one;
      for (int i = 1; i < FOUR_LINE; i++) four_line[i] <= four_line[i - 1];
      for (int i = 1; i < ONE_LINE; i++) one_line[i] <= one_line[i - 1];
    end

    // Split each row bank into a ring of 12 samples
    logic [7:0][11:0][SB-1:0] ring;
    logic [7:0][SB-1:0]       edge_sample;

    for (genvar b = 0; b < 8; b++) begin : g_ring_row
      for (genvar q = 0; q < 12; q++) begin : g_ring
        assign ring[b][q] = bank_data[b][q / 2][(q % 2) * SB +: SB];
      end
      assign edge_sample[b] = edge_data[b][SB-1:0];
    end

    // Rotate each ring by 0, 4 or 8 samples or take the edge sample
    logic [7:0][13:0][SB-1:0] by_four;

    for (genvar b = 0; b < 8; b++) begin : g_four_row
      logic [13:0][1:0] four;

      register_copy #(.WIDTH(28)) u_copy (.clk(clk), .d(four_line[FOUR_LINE-1]), .q(four));

      for (genvar i = 0; i < 14; i++) begin : g_node
        logic [SB-1:0] node;
        slice_select #(.WIDTH(SB)) u_select (
          .d0(ring[b][i % 12]), .d1(ring[b][(i + 4) % 12]), .d2(ring[b][(i + 8) % 12]), .d3(edge_sample[b]),
          .sel(four[i]), .y(node)
        );
        always_ff @(posedge clk) by_four[b][i] <= node;
      end
    end

    // Rotate by 0 to 3 samples
    logic [7:0][10:0][SB-1:0] by_one;

    for (genvar b = 0; b < 8; b++) begin : g_one_row
      logic [1:0] one_row;

      register_copy #(.WIDTH(2)) u_copy (.clk(clk), .d(one_line[ONE_LINE-1]), .q(one_row));

      for (genvar k = 0; k < 11; k++) begin : g_node
        logic [1:0]    one;
        logic [SB-1:0] node;

        register_copy #(.WIDTH(2)) u_copy (.clk(clk), .d(one_row), .q(one));

        slice_select #(.WIDTH(SB)) u_select (
          .d0(by_four[b][k]), .d1(by_four[b][k + 1]), .d2(by_four[b][k + 2]), .d3(by_four[b][k + 3]),
          .sel(one), .y(node)
        );
        always_ff @(posedge clk) by_one[b][k] <= node;
      end
    end

    assign aligned = by_one;
  end

`ifndef SYNTHESIS
  // Check reads that meet a write
  // The probes follow the select stage by a cycle, as each bank's address
  // register does, so a write of the same address in the probe's cycle
  // lands at the edge at which the block RAM reads it. The word read is
  // then undefined, and a read may meet a write only where the edge sample
  // replaces every sample that it takes from the word. The word addresses
  // are kept flat, because Icarus takes no variable index into the first
  // of three packed dimensions. The benches read the counts.
  logic                             probe_valid;
  logic [CHECK_WORDS-1:0]           probe_taken;
  logic [8*CHECK_WORDS-1:0][8:0]    probe_word;
  logic                             probe_edge, probe_left;
  logic [31:0] meetings       /* verilator public_flat_rd */;
  logic [31:0] right_meetings /* verilator public_flat_rd */;
  logic [31:0] left_meetings  /* verilator public_flat_rd */;

  always_ff @(posedge clk) begin
    probe_valid <= select_valid && !rst;
    probe_taken <= check_taken;
    probe_word  <= check_word;
    probe_edge  <= check_edge;
    probe_left  <= check_left;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      meetings       <= '0;
      right_meetings <= '0;
      left_meetings  <= '0;
    end else if (probe_valid) begin
      logic met;
      met = 1'b0;
      for (int bank = 0; bank < 8; bank++)
        for (int word = 0; word < CHECK_WORDS; word++)
          if (write_enable_row[bank] && write_address_row[bank] == probe_word[CHECK_WORDS * bank + word]) begin
            met = 1'b1;
            if (probe_taken[word])
              $error("window_store: read takes a sample of word %0d, row bank %0d, address %0d in its write cycle",
                     word, bank, probe_word[CHECK_WORDS * bank + word]);
          end
      if (met) meetings <= meetings + 32'd1;
      if (met && probe_edge && !probe_left) right_meetings <= right_meetings + 32'd1;
      if (met && probe_edge && probe_left) left_meetings <= left_meetings + 32'd1;
    end
  end
`endif

  // Carry the valid flag and the row phase past the memories
  localparam int ROW_LINE = DATA_STAGES - 3;

  logic [DATA_STAGES:0] valid_line;
  logic [2:0]           row_line [ROW_LINE];

  always_ff @(posedge clk) begin
    if (rst) valid_line <= '0;
    else     valid_line <= {valid_line[DATA_STAGES-1:0], select_valid};
    row_line[0] <= select_row_phase;
    for (int i = 1; i < ROW_LINE; i++) row_line[i] <= row_line[i - 1];
  end

  assign rd_resp_valid = valid_line[DATA_STAGES];

  // Rotate the rows by 0, 2, 4 or 6 banks
  logic [7:0][10:0][SB-1:0] by_rows;
  logic [7:0][10:0]         odd_row;

  for (genvar r = 0; r < 8; r++) begin : g_rows
    logic [2:0] phase_row;

    register_copy #(.WIDTH(3)) u_copy (.clk(clk), .d(row_line[ROW_LINE-1]), .q(phase_row));

    for (genvar k = 0; k < 11; k++) begin : g_node
      logic [1:0]    pair;
      logic [SB-1:0] node;

      register_copy #(.WIDTH(3)) u_copy (.clk(clk), .d(phase_row), .q({pair, odd_row[r][k]}));

      slice_select #(.WIDTH(SB)) u_select (
        .d0(aligned[r][k]), .d1(aligned[(r + 2) % 8][k]), .d2(aligned[(r + 4) % 8][k]), .d3(aligned[(r + 6) % 8][k]),
        .sel(pair), .y(node)
      );
      always_ff @(posedge clk) by_rows[r][k] <= node;
    end
  end

  // Rotate the rows by one bank into block order
  logic [7:0][10:0] odd_late;

  always_ff @(posedge clk) odd_late <= odd_row;

  for (genvar r = 0; r < 8; r++) begin : g_block
    for (genvar k = 0; k < 11; k++) begin : g_node
      always_ff @(posedge clk) rd_block[r][k] <= odd_late[r][k] ? by_rows[(r + 1) % 8][k] : by_rows[r][k];
    end
  end

endmodule
