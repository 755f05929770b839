// Exact evaluator, one list

// Kept whole so that the two lists keep their own copies of the control
// registers below.
(* keep_hierarchy *)
module exact_list #(
  parameter int DELAY = 0
) (
  input  logic                       clk,
  input  logic                       rst,

  // window responses, the two halves of a block in order
  input  logic                       response_valid,
  input  logic [3:0][10:0][9:0]      response_block,

  // row selection
  input  logic                       select_valid,
  input  logic [2:0]                 select_slot,
  input  logic [2:0]                 select_row,
  input  logic [1:0]                 fraction_x,

  // horizontal results, raw rows t-7 to t
  output logic [7:0][7:0][15:0]      column_window
);

  localparam int FILTER_LATENCY = 5;
  localparam int LANDING_DEPTH  = 16;
  localparam int CONTROL_BITS   = 9;

  // Delay the control of the later list. Its landing queue holds every
  // block until the evaluator releases the slot, so only the control waits.
  logic [CONTROL_BITS-1:0] control;

  if (DELAY == 0) begin : g_direct
    assign control = {select_valid, select_slot, select_row, fraction_x};
  end else begin : g_delay
    logic [DELAY-1:0][CONTROL_BITS-1:0] line;

    always_ff @(posedge clk) begin
      line[0] <= {select_valid && !rst, select_slot, select_row, fraction_x};
    end

    for (genvar stage = 1; stage < DELAY; stage++) begin : g_stage
      always_ff @(posedge clk)
        line[stage] <= {line[stage-1][CONTROL_BITS-1] && !rst, line[stage-1][CONTROL_BITS-2:0]};
    end

    assign control = line[DELAY-1];
  end

  // Copy the control once more, three copies per landing row (two for the
  // landing memory and one for the kept memory) and one per column of the
  // row select. The list therefore reads one cycle after its
  // control inputs. A landing entry is a half block, so a row's entry is
  // its slot and the top bit of its row number.
  logic [7:0][3:0]  landing_read;
  logic [3:0][3:0]  kept_read;
  logic [14:0][1:0] group_row;
  logic [1:0]       row_fraction;
  logic             row_valid;

  for (genvar row = 0; row < 4; row++) begin : g_slot_control
    register_copy #(.WIDTH(12)) u_copy (
      .clk(clk),
      .d  ({control[7:5], control[4], control[7:5], control[4], control[7:5] - 3'd2, control[4]}),
      .q  ({landing_read[2*row + 1], landing_read[2*row], kept_read[row]})
    );
  end

  for (genvar position = 0; position < 15; position++) begin : g_select_control
    register_copy #(.WIDTH(2)) u_copy (
      .clk(clk),
      .d  (control[3:2]),
      .q  (group_row[position])
    );
  end

  register_copy #(.WIDTH(3)) u_row_copy (
    .clk(clk),
    .d  ({control[CONTROL_BITS-1], control[1:0]}),
    .q  ({row_valid, row_fraction})
  );

  // Landing queue in distributed RAM, one memory per row of a half block,
  // sixteen half blocks deep. The kept memory repeats columns 4 to 7, which
  // the next step of the band reads two slots back as its first four raw
  // columns. Each row counts its own write entry, so that no one counter
  // drives the write address of every memory.
  logic [3:0][3:0]       landing_write;
  logic [3:0][10:0][9:0] landing_front;
  logic [3:0][3:0][9:0]  kept_front;

  for (genvar row = 0; row < 4; row++) begin : g_landing
    logic [5:0][9:0] landing_first [LANDING_DEPTH];
    logic [4:0][9:0] landing_second [LANDING_DEPTH];
    logic [3:0][9:0] kept [LANDING_DEPTH];

    register_copy #(.WIDTH(4)) u_write (
      .clk(clk),
      .d  (rst ? 4'd0 : landing_write[row] + 4'(response_valid)),
      .q  (landing_write[row])
    );

    // Keep columns 0 to 5 and 6 to 10 apart, each read through its own
    // address copy
    always_ff @(posedge clk) begin
      if (response_valid) begin
        landing_first[landing_write[row]]  <= response_block[row][5:0];
        landing_second[landing_write[row]] <= response_block[row][10:6];
        kept[landing_write[row]]           <= response_block[row][7:4];
      end
    end

    assign landing_front[row] = {landing_second[landing_read[2*row + 1]], landing_first[landing_read[2*row]]};
    assign kept_front[row]    = kept[kept_read[row]];
  end

  // Select one raw row. Copy each row out first, because Icarus takes a
  // variable index only in the last packed dimension.
  logic [14:0][9:0] raw_row;
  logic [1:0]       raw_fraction;
  logic             raw_valid;

  always_ff @(posedge clk) begin
    for (int position = 0; position < 15; position++) begin
      logic [10:0][9:0] current_row;
      logic [3:0][9:0]  kept_row;
      current_row = landing_front[group_row[position]];
      kept_row    = kept_front[group_row[position]];
      if (position < 4) raw_row[position] <= kept_row[position];
      else raw_row[position] <= current_row[position-4];
    end
    raw_fraction <= row_fraction;
  end

  always_ff @(posedge clk) begin
    if (rst) raw_valid <= 1'b0;
    else raw_valid <= row_valid;
  end

  // horizontal filters, one row of eight
  logic [7:0][15:0] horizontal;

  for (genvar column = 0; column < 8; column++) begin : g_column
    logic [7:0][10:0]   taps;
    logic signed [15:0] result;

    for (genvar k = 0; k < 8; k++) begin : g_tap
      assign taps[k] = {1'b0, raw_row[column+k]};
    end

    exact_filter #(
      .INPUT_BITS (11),
      .SHIFT      (2),
      .RESULT_BITS(16)
    ) u_filter (
      .clk     (clk),
      .fraction(raw_fraction),
      .sample  (taps),
      .result  (result)
    );

    assign horizontal[column] = result;
  end

  // track valid rows through the filters
  logic [FILTER_LATENCY-1:0] track_valid;

  always_ff @(posedge clk) begin
    if (rst) track_valid <= '0;
    else track_valid <= {track_valid[FILTER_LATENCY-2:0], raw_valid};
  end

  // shift one row per valid row
  logic [7:0][7:0][15:0] shift_rows;

  always_ff @(posedge clk) begin
    if (track_valid[FILTER_LATENCY-1]) begin
      for (int row = 0; row < 7; row++) shift_rows[row] <= shift_rows[row+1];
      shift_rows[7] <= horizontal;
    end
  end

  assign column_window = shift_rows;

endmodule
