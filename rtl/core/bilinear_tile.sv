// Bilinear candidate tiles

module bilinear_tile (
  input  logic                  clk,

  input  logic [4:0][10:0][9:0] in_block,
  input  logic [1:0]            in_phase_a_x,
  input  logic [1:0]            in_phase_a_y,
  input  logic [1:0]            in_phase_b_x,
  input  logic [1:0]            in_phase_b_y,
  input  logic                  in_pick_left,
  input  logic                  in_pick_right,
  input  logic                  in_pick_up,
  input  logic                  in_pick_down,

  output logic [15:0][11:0]     out_left,
  output logic [15:0][11:0]     out_right,
  output logic [15:0][11:0]     out_up,
  output logic [15:0][11:0]     out_down,
  output logic [15:0][11:0]     out_centre
);

  // The block is the five frame rows of one half tile (two tile rows).
  // Engine A filters block rows 1 to 3 over every column for the left and
  // right candidates. Engine B filters rows 0 to 4 over columns 1 to 9 for
  // the up, down and centre candidates. Each engine works at one phase pair,
  // and the candidates are picked from its output grid by offset.

  // Two-tap filter
  // (4 - f) * a + f * b is formed as one sum of two selected terms, with the
  // pair sum a + b shared by every filter of the pair.
  function automatic logic [13:0] two_tap(input logic [11:0] a, input logic [11:0] b,
                                          input logic [12:0] pair_sum, input logic [1:0] phase);
    logic [13:0] first_term, second_term;
    first_term  = phase[1] ? 14'(b) << 1 : 14'(a) << 1;
    second_term = phase[0] ? 14'(pair_sum) : 14'(a) << 1;
    return first_term + second_term;
  endfunction

  // The stages below form their sums in generate loops and register them
  // whole, because Icarus takes a variable index only in the last packed
  // dimension.

  // Add the horizontal pairs
  logic [4:0][10:0][9:0] raw;
  logic [4:0][9:0][10:0] raw_sum, horizontal_pairs;
  logic [1:0]            phase_a_x1, phase_a_y1, phase_b_x1, phase_b_y1;
  logic [3:0]            picks1;

  for (genvar r = 0; r < 5; r++) begin : g_pair_row
    for (genvar c = 0; c < 10; c++) begin : g_pair
      assign horizontal_pairs[r][c] = 11'(in_block[r][c]) + 11'(in_block[r][c+1]);
    end
  end

  always_ff @(posedge clk) begin
    raw     <= in_block;
    raw_sum <= horizontal_pairs;
    phase_a_x1 <= in_phase_a_x;
    phase_a_y1 <= in_phase_a_y;
    phase_b_x1 <= in_phase_b_x;
    phase_b_y1 <= in_phase_b_y;
    picks1     <= {in_pick_down, in_pick_up, in_pick_right, in_pick_left};
  end

  // Filter horizontally
  logic [2:0][9:0][11:0] across_a, filter_a;
  logic [4:0][7:0][11:0] across_b, filter_b;
  logic [1:0]            phase_a_y2, phase_b_y2;
  logic [3:0]            picks2;

  for (genvar r = 0; r < 3; r++) begin : g_across_a_row
    for (genvar c = 0; c < 10; c++) begin : g_across_a
      assign filter_a[r][c] = 12'(two_tap(12'(raw[r+1][c]), 12'(raw[r+1][c+1]),
                                          13'(raw_sum[r+1][c]), phase_a_x1));
    end
  end

  for (genvar r = 0; r < 5; r++) begin : g_across_b_row
    for (genvar c = 0; c < 8; c++) begin : g_across_b
      assign filter_b[r][c] = 12'(two_tap(12'(raw[r][c+1]), 12'(raw[r][c+2]),
                                          13'(raw_sum[r][c+1]), phase_b_x1));
    end
  end

  always_ff @(posedge clk) begin
    across_a   <= filter_a;
    across_b   <= filter_b;
    phase_a_y2 <= phase_a_y1;
    phase_b_y2 <= phase_b_y1;
    picks2     <= picks1;
  end

  // Add the vertical pairs
  logic [2:0][9:0][11:0] across_a3;
  logic [4:0][7:0][11:0] across_b3;
  logic [1:0][9:0][12:0] down_sum_a, down_pair_a;
  logic [3:0][7:0][12:0] down_sum_b, down_pair_b;
  logic [1:0]            phase_a_y3, phase_b_y3;
  logic [3:0]            picks3;

  for (genvar r = 0; r < 2; r++) begin : g_down_a_row
    for (genvar c = 0; c < 10; c++) begin : g_down_a
      assign down_pair_a[r][c] = 13'(across_a[r][c]) + 13'(across_a[r+1][c]);
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_down_b_row
    for (genvar c = 0; c < 8; c++) begin : g_down_b
      assign down_pair_b[r][c] = 13'(across_b[r][c]) + 13'(across_b[r+1][c]);
    end
  end

  always_ff @(posedge clk) begin
    across_a3  <= across_a;
    across_b3  <= across_b;
    down_sum_a <= down_pair_a;
    down_sum_b <= down_pair_b;
    phase_a_y3 <= phase_a_y2;
    phase_b_y3 <= phase_b_y2;
    picks3     <= picks2;
  end

  // Filter vertically and round
  // The rounding constant rides in a widened add, since the first term is
  // even: (first | 1) + second + 1 gives first + second + 2 in one carry chain.
  function automatic logic [11:0] two_tap_round(input logic [11:0] a, input logic [11:0] b,
                                                input logic [12:0] pair_sum, input logic [1:0] phase);
    logic [12:0] first_half;
    logic [13:0] second_term;
    /* verilator lint_off UNUSEDSIGNAL */
    // The low bits only carry the rounding
    logic [14:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    first_half  = phase[1] ? 13'(b) : 13'(a);
    second_term = phase[0] ? 14'(pair_sum) : 14'(a) << 1;
    sum = 15'({first_half, 2'b11}) + 15'({second_term, 1'b1});
    return sum[14:3];
  endfunction

  logic [1:0][9:0][11:0] grid_a, rounded_a;
  logic [3:0][7:0][11:0] grid_b, rounded_b;
  logic [3:0]            picks4;

  for (genvar r = 0; r < 2; r++) begin : g_grid_a_row
    for (genvar c = 0; c < 10; c++) begin : g_grid_a
      assign rounded_a[r][c] = two_tap_round(across_a3[r][c], across_a3[r+1][c], down_sum_a[r][c],
                                             phase_a_y3);
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_grid_b_row
    for (genvar c = 0; c < 8; c++) begin : g_grid_b
      assign rounded_b[r][c] = two_tap_round(across_b3[r][c], across_b3[r+1][c], down_sum_b[r][c],
                                             phase_b_y3);
    end
  end

  always_ff @(posedge clk) begin
    grid_a <= rounded_a;
    grid_b <= rounded_b;
    picks4 <= picks3;
  end

  // Pick the candidate tiles
  logic [15:0][11:0] left_tile, right_tile, up_tile, down_tile, centre_tile;

  for (genvar i = 0; i < 2; i++) begin : g_pick_row
    for (genvar j = 0; j < 8; j++) begin : g_pick
      assign left_tile[8*i + j]   = picks4[0] ? grid_a[i][j + 1] : grid_a[i][j];
      assign right_tile[8*i + j]  = picks4[1] ? grid_a[i][j + 2] : grid_a[i][j + 1];
      assign up_tile[8*i + j]     = picks4[2] ? grid_b[i + 1][j] : grid_b[i][j];
      assign down_tile[8*i + j]   = picks4[3] ? grid_b[i + 2][j] : grid_b[i + 1][j];
      assign centre_tile[8*i + j] = grid_b[i + 1][j];
    end
  end

  always_ff @(posedge clk) begin
    out_left   <= left_tile;
    out_right  <= right_tile;
    out_up     <= up_tile;
    out_down   <= down_tile;
    out_centre <= centre_tile;
  end

endmodule
