// Exact evaluator, one list

// Kept whole so that the two lists keep their own copies of the control
// registers below.
(* keep_hierarchy *)
module exact_list #(
  parameter int DELAY = 0
) (
  input  logic                       clk,
  input  logic                       rst,

  // window responses
  input  logic                       response_valid,
  input  logic [7:0][10:0][9:0]      response_block,

  // column loads
  input  logic                       load_first,
  input  logic                       load_second,
  input  logic                       second_tall,

  // row pair selection
  input  logic                       select_valid,
  input  logic [2:0]                 select_pair,
  input  logic [1:0]                 fraction_x,

  // horizontal results, rows 2q to 2q+8
  output logic [8:0][7:0][15:0]      column_window
);

  localparam int FILTER_LATENCY = 5;
  localparam int LANDING_DEPTH  = 16;

  // Copy the control inputs once more, a copy per group of loads. The list
  // therefore runs one cycle behind its control inputs.
  logic [14:0] first_row;
  logic [14:0] second_row;
  logic [14:0] tall_row;
  logic [3:0][2:0] select_group_pair;
  logic [1:0][1:0] half_fraction;
  logic        queue_first;
  logic        queue_second;
  logic        track_select;

  for (genvar row = 0; row < 15; row++) begin : g_row_control
    exact_copy #(.WIDTH(3)) u_copy (
      .clk(clk),
      .d  ({load_first, load_second, second_tall}),
      .q  ({first_row[row], second_row[row], tall_row[row]})
    );
  end

  for (genvar group = 0; group < 4; group++) begin : g_select_control
    exact_copy #(.WIDTH(3)) u_copy (
      .clk(clk),
      .d  (select_pair),
      .q  (select_group_pair[group])
    );
  end

  for (genvar half = 0; half < 2; half++) begin : g_fraction_control
    exact_copy #(.WIDTH(2)) u_copy (
      .clk(clk),
      .d  (fraction_x),
      .q  (half_fraction[half])
    );
  end

  exact_copy #(.WIDTH(3)) u_queue_copy (
    .clk(clk),
    .d  ({load_first, load_second, select_valid}),
    .q  ({queue_first, queue_second, track_select})
  );

  // Landing queue in distributed RAM. Reads take 15 cycles in the window
  // store, so several columns must be in flight to keep the filters busy.
  logic [7:0][10:0][9:0] landing [LANDING_DEPTH];
  logic [3:0]            landing_write;
  logic [3:0]            landing_read;
  logic [7:0][10:0][9:0] landing_front;

  always_ff @(posedge clk) begin
    if (response_valid) landing[landing_write] <= response_block;
  end

  assign landing_front = landing[landing_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      landing_write <= '0;
      landing_read  <= '0;
    end else begin
      if (response_valid) landing_write <= landing_write + 4'd1;
      if (queue_first || queue_second) landing_read <= landing_read + 4'd1;
    end
  end

  // Column registers. Raw position 0 to 3 comes from columns 4 to 7 of the
  // previous read, position 4 to 14 from the current read. The second read
  // of a column holds rows 8 to 14 of a band of 8 in its rows 1 to 7, or rows
  // 8 to 10 of a band of 4 in its rows 5 to 7.
  logic [14:0][10:0][9:0] current;
  logic [14:0][3:0][9:0]  history;

  always_ff @(posedge clk) begin
    // Copy each row out, because Icarus takes a variable index only in the
    // last packed dimension. Only its columns 4 to 7 are kept.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [10:0][9:0] kept;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int row = 0; row < 8; row++) begin
      kept = current[row];
      if (first_row[row]) begin
        history[row] <= kept[7:4];
        current[row] <= landing_front[row];
      end
    end
    for (int row = 8; row < 15; row++) begin
      kept = current[row];
      if (second_row[row]) begin
        history[row] <= kept[7:4];
        if (tall_row[row]) current[row] <= landing_front[row-7];
        else if (row < 11) current[row] <= landing_front[row-3];
      end
    end
  end

  // row 15 is never used by a valid output
  logic [15:0][14:0][9:0] raw_rows;

  always_comb begin
    raw_rows[15] = '0;
    for (int row = 0; row < 15; row++) raw_rows[row] = {current[row], history[row]};
  end

  // select a row pair
  logic [1:0][14:0][9:0] pair_rows;

  always_ff @(posedge clk) begin
    for (int position = 0; position < 15; position++) begin
      logic [14:0][9:0] even_row;
      logic [14:0][9:0] odd_row;
      even_row = raw_rows[{select_group_pair[position/4], 1'b0}];
      odd_row  = raw_rows[{select_group_pair[position/4], 1'b1}];
      pair_rows[0][position] <= even_row[position];
      pair_rows[1][position] <= odd_row[position];
    end
  end

  // horizontal filters, two rows of eight
  logic [1:0][7:0][15:0] horizontal;

  for (genvar half = 0; half < 2; half++) begin : g_row
    for (genvar column = 0; column < 8; column++) begin : g_column
      logic [7:0][10:0]   taps;
      logic signed [15:0] result;

      for (genvar k = 0; k < 8; k++) begin : g_tap
        assign taps[k] = {1'b0, pair_rows[half][column+k]};
      end

      exact_filter #(
        .INPUT_BITS (11),
        .SHIFT      (2),
        .RESULT_BITS(16)
      ) u_filter (
        .clk     (clk),
        .fraction(half_fraction[half]),
        .sample  (taps),
        .result  (result)
      );

      assign horizontal[half][column] = result;
    end
  end

  // track valid pairs through the filters and the list delay
  localparam int TRACK = 1 + FILTER_LATENCY + DELAY;

  logic [TRACK-1:0] track_valid;

  always_ff @(posedge clk) begin
    if (rst) track_valid <= '0;
    else track_valid <= {track_valid[TRACK-2:0], track_select};
  end

  // delay the results of the later list
  logic [1:0][7:0][15:0] delayed;

  if (DELAY == 0) begin : g_direct
    assign delayed = horizontal;
  end else begin : g_delay
    logic [DELAY-1:0][1:0][7:0][15:0] line;

    always_ff @(posedge clk) begin
      line[0] <= horizontal;
      for (int stage = 1; stage < DELAY; stage++) line[stage] <= line[stage-1];
    end

    assign delayed = line[DELAY-1];
  end

  // shift two rows per valid pair
  logic [9:0][7:0][15:0] shift_rows;

  always_ff @(posedge clk) begin
    if (track_valid[TRACK-1]) begin
      for (int row = 0; row < 8; row++) shift_rows[row] <= shift_rows[row+2];
      shift_rows[8] <= delayed[0];
      shift_rows[9] <= delayed[1];
    end
  end

  assign column_window = shift_rows[8:0];

endmodule
