// Cost section

// Keep every section whole, because merging the weight registers of all
// sections gives one net with thousands of loads across the die.
(* keep_hierarchy *)
module cost_section (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic signed [4:0]      in_weight,
  input  logic [15:0][17:0]      in_target,
  input  logic [15:0][11:0]      in_pred,

  output logic                   out_valid,
  output logic [31:0]            out_cost
);

  // Cycles from a half tile at the inputs to its CU total at the outputs
  localparam int LATENCY = 9;

  localparam int LANES = 16;

  // Register the control along the lanes and the tree
  logic [LATENCY-2:0] valid_pipe, first_pipe, last_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-3:0], in_valid};
    end
    first_pipe <= {first_pipe[LATENCY-3:0], in_first};
    last_pipe  <= {last_pipe[LATENCY-3:0], in_last};
  end

  // Register the inputs at the section
  // The target reaches every section of the group, so each section takes its
  // own copy before the lanes.
  logic [15:0][17:0] target_in;

  always_ff @(posedge clk) target_in <= in_target;

  // Form T - c*B in two stages
  // Each lane has a multiplier block with registered inputs and output,
  // which take the place of the input and product registers and fewer
  // logic cells than shifted terms and adders. The weight lies within -2
  // and 10 and B below 4,096, so the product fits 18 bits, and with the
  // target within +-40,920 so does the difference.
  logic signed [17:0] product [LANES];
  logic signed [17:0] target_hold [LANES];
  logic signed [17:0] difference [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    registered_multiply #(.A_BITS(5), .B_BITS(13)) multiplier (
      .clk, .a(in_weight), .b(signed'({1'b0, in_pred[lane]})), .product(product[lane])
    );
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      target_hold[lane] <= signed'(target_in[lane]);
      difference[lane]  <= target_hold[lane] - product[lane];
    end
  end

  // Take ones' complement magnitudes
  // The missing +1 of each negative lane is added back as a count of the
  // sign bits at the root of the tree.
  logic [16:0] magnitude [LANES];
  logic [LANES-1:0] negative;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      negative[lane]  = difference[lane][17];
      magnitude[lane] = difference[lane][16:0] ^ {17{negative[lane]}};
    end
  end

  // Add pairs of lanes
  logic [17:0] level1 [8];
  logic [1:0][3:0] sign_count1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      level1[i] <= 18'(magnitude[2*i]) + 18'(magnitude[2*i+1]);
    for (int i = 0; i < 2; i++)
      sign_count1[i] <= 4'($countones(negative[8*i +: 8]));
  end

  // Reduce the tree
  logic [18:0] level2 [4];
  logic [19:0] level3 [2];
  logic [4:0]  sign_count2, sign_count3;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      level2[i] <= 19'(level1[2*i]) + 19'(level1[2*i+1]);
    sign_count2 <= 5'(sign_count1[0]) + 5'(sign_count1[1]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++)
      level3[i] <= 20'(level2[2*i]) + 20'(level2[2*i+1]);
    sign_count3 <= sign_count2;
  end

  // Close the tile sum
  logic [20:0] tile_sum;
  logic [4:0]  sign_count4;
  logic [20:0] tile_total;

  always_ff @(posedge clk) begin
    tile_sum    <= 21'(level3[0]) + 21'(level3[1]);
    sign_count4 <= sign_count3;
  end

  always_ff @(posedge clk) begin
    tile_total <= tile_sum + 21'(sign_count4);
  end

  // Accumulate over the tiles of the CU
  logic [31:0] accumulator;

  always_ff @(posedge clk) begin
    if (valid_pipe[LATENCY-2]) begin
      if (first_pipe[LATENCY-2]) accumulator <= 32'(tile_total);
      else                       accumulator <= accumulator + 32'(tile_total);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= valid_pipe[LATENCY-2] && last_pipe[LATENCY-2];
  end

  assign out_cost = accumulator;

endmodule
