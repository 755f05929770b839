// Cost section

// The controls (in_valid, in_first, in_last, in_pick) are registered at the
// section, and the data (in_target, in_grid) arrive one cycle after their
// controls, already registered once for all the sections of a group. Keep
// every section whole, so that its pick registers stay beside its lanes and
// are not merged with the copies of the other sections.
(* keep_hierarchy *)
module cost_section #(
  parameter int SAMPLE_BITS = 10,
  parameter bit PICK_DOWN   = 1'b0,
  localparam int ROWS    = PICK_DOWN ? 5 : 4,
  localparam int COLUMNS = PICK_DOWN ? 8 : 9,
  localparam int TB = SAMPLE_BITS + 7,
  localparam int PB = SAMPLE_BITS + 7
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic                        in_last,
  input  logic signed [31:0][TB-1:0]  in_target,
  input  logic signed [ROWS-1:0][COLUMNS-1:0][PB-1:0] in_grid,
  input  logic                        in_pick,

  output logic                        out_valid,
  output logic [31:0]                 out_cost
);

  // Cycles from a tile's controls at the inputs to its CU total at the outputs
  localparam int LATENCY = 9;

  localparam int LANES = 32;

  // Keep the lane difference as wide as the target
  // A context's two weights sum to 8 and B is at most 4 * (2^SAMPLE_BITS - 1),
  // so c * B - T = cf * Bf + cm * Bm - 32 * O stays within 10 times that
  // limit of zero (10,200 at 8 bits, 40,920 at 10 bits), the bound of T
  // itself. A target built for another weight pair can overflow the lane,
  // and the check below reports it in simulation.
  localparam int DB = TB;

  // Accumulate up to 512 tiles
  localparam int AB = DB + 13;

  // Register the control along the lanes and the tree
  logic [LATENCY-2:0] valid_pipe, first_pipe, last_pipe;

  always_ff @(posedge clk) begin
    if (rst) valid_pipe <= '0;
    else     valid_pipe <= {valid_pipe[LATENCY-3:0], in_valid};
    first_pipe <= {first_pipe[LATENCY-3:0], in_first};
    last_pipe  <= {last_pipe[LATENCY-3:0], in_last};
  end

  // Take the registered data and register the pick
  // The target and the grid arrive one cycle after the controls, from
  // registers that the sections of a group share, so that each section does
  // not keep a copy of its own. The section takes the part of the weighted
  // grid that its candidate may use, one column or one row more than the
  // tile, and lane (i, j) picks between grid point (i, j) and the next one
  // across or down.
  logic signed [TB-1:0] target_in [LANES];
  logic signed [PB-1:0] grid_in [ROWS][COLUMNS];
  logic [3:0]           pick_in;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) target_in[lane] = in_target[lane];
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_grid_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_grid
      assign grid_in[row][column] = in_grid[row][column];
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_copy_pick
    register_copy #(.WIDTH(1)) copy (.clk, .d(in_pick), .q(pick_in[row]));
  end

  // Subtract the target from the picked prediction
  // The magnitude does not depend on the order, and c * B - T lets the
  // target take the chain's inversion. The +1 of the negation enters through
  // an extra low bit.
  logic signed [DB-1:0] difference [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    /* verilator lint_off UNUSEDSIGNAL */
    // The low bit only carries the +1 of the negation
    logic [DB:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */

    localparam int I = lane / 8;
    localparam int J = lane % 8;
    logic signed [PB-1:0] next;

    if (PICK_DOWN) begin : g_down
      assign next = grid_in[I + 1][J];
    end else begin : g_across
      assign next = grid_in[I][J + 1];
    end

    select_adder #(.WIDTH(DB+1), .NEGATE_A(1'b1)) subtract (
      .a({DB'(target_in[lane]), 1'b0}), .b({DB'(next), 1'b1}), .d({DB'(grid_in[I][J]), 1'b1}),
      .select(pick_in[I]), .sum(sum)
    );

    always_ff @(posedge clk) difference[lane] <= signed'(sum[DB:1]);

`ifndef SYNTHESIS
    // Check that the difference fits the lane
    logic signed [DB+1:0] product, exact;

    assign product = pick_in[I] ? (DB+2)'(next) : (DB+2)'(grid_in[I][J]);
    assign exact   = product - (DB+2)'(target_in[lane]);

    always_ff @(posedge clk)
      if (!rst && valid_pipe[0] && (exact < -(2 ** (DB - 1)) || exact >= 2 ** (DB - 1)))
        $error("cost_section: lane %0d difference %0d does not fit %0d bits", lane, exact, DB);
`endif
  end

  // Take ones' complement magnitudes
  logic [DB-2:0]    magnitude [LANES];
  logic [LANES-1:0] negative;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      negative[lane]  = difference[lane][DB-1];
      magnitude[lane] = lane % 2 == 0 ? difference[lane][DB-2:0] ^ {(DB-1){negative[lane]}} : '0;
    end
  end

  // Add pairs of lanes
  // The second lane of a pair is inverted inside the carry chain. Its
  // difference keeps the sign as the top bit, which the inversion clears.
  // Both signs also enter an extra low bit, which carries one +1 when both
  // lanes are negative. The +1 that a pair still lacks when either lane is
  // negative is added back as a count at the root of the tree.
  logic [DB-1:0]   level1 [16];
  logic [15:0]     short_pair;
  logic [3:0][2:0] short_count1;

  for (genvar i = 0; i < 16; i++) begin : g_pair
    /* verilator lint_off UNUSEDSIGNAL */
    // The low bit only carries
    logic [DB:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */

    invert_adder #(.WIDTH(DB+1), .INVERT_LOW(1'b0)) adder (
      .a({DB'(magnitude[2*i]), negative[2*i]}), .b({difference[2*i+1], negative[2*i+1]}),
      .invert(negative[2*i+1]), .sum(sum)
    );

    assign short_pair[i] = negative[2*i] || negative[2*i+1];

    always_ff @(posedge clk) level1[i] <= sum[DB:1];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      short_count1[i] <= 3'($countones(short_pair[4*i +: 4]));
  end

  // Reduce the tree
  logic [DB:0]     level2 [8];
  logic [DB+1:0]   level3 [4];
  logic [DB+2:0]   level4 [2];
  logic [DB+3:0]   tile_sum;
  logic [1:0][3:0] short_count2;
  logic [4:0]      short_count3, short_count4, short_count5;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      level2[i] <= (DB+1)'(level1[2*i]) + (DB+1)'(level1[2*i+1]);
    for (int i = 0; i < 2; i++)
      short_count2[i] <= 4'(short_count1[2*i]) + 4'(short_count1[2*i+1]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      level3[i] <= (DB+2)'(level2[2*i]) + (DB+2)'(level2[2*i+1]);
    short_count3 <= 5'(short_count2[0]) + 5'(short_count2[1]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++)
      level4[i] <= (DB+3)'(level3[2*i]) + (DB+3)'(level3[2*i+1]);
    short_count4 <= short_count3;
  end

  always_ff @(posedge clk) begin
    tile_sum     <= (DB+4)'(level4[0]) + (DB+4)'(level4[1]);
    short_count5 <= short_count4;
  end

  // Close the tile sum
  logic [DB+3:0] tile_total;

  always_ff @(posedge clk) tile_total <= tile_sum + (DB+4)'(short_count5);

  // Accumulate over the tiles of the CU
  // The first tile of a CU takes zero in place of the running total inside
  // the carry chain.
  logic [AB-1:0] accumulator, running_sum;

  select_adder #(.WIDTH(AB)) accumulate (
    .a(AB'(tile_total)), .b('0), .d(accumulator), .select(first_pipe[LATENCY-2]), .sum(running_sum)
  );

  always_ff @(posedge clk)
    if (valid_pipe[LATENCY-2]) accumulator <= running_sum;

  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= valid_pipe[LATENCY-2] && last_pipe[LATENCY-2];
  end

  assign out_cost = 32'(accumulator);

endmodule
