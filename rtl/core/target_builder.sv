// Target builder

(* keep_hierarchy *)
module target_builder
  import group_pkg::*;
#(
  parameter int SAMPLE_BITS = 10,
  localparam int SB = SAMPLE_BITS,
  localparam int BB = SAMPLE_BITS + 2,
  localparam int PB = SAMPLE_BITS + 7,
  localparam int TB = SAMPLE_BITS + 7
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      in_valid,
  input  logic                      in_last,
  input  logic [4:0]                in_context,
  input  logic                      in_tall,
  input  logic [8:0]                in_tile,
  input  logic signed [4:0]         early_weight,
  input  logic [1:0]                early_phase_x,
  input  logic [1:0]                early_phase_y,
  input  logic [4:0][8:0][SB-1:0]   in_frame,
  output logic                      original_take,
  input  logic [31:0][SB-1:0]       original_in,

  output logic                      out_valid,
  output logic                      out_last,
  output logic                      out_done,
  output logic [4:0]                out_context,
  output logic [8:0]                out_tile,
  output logic [31:0][17:0]         out_data
);

  // The frame is rows 1 to 5 and columns 1 to 9 of the step frame, so the
  // prediction at the vector itself is filtered from it with no offset.

  // Carry the tile controls along the stage
  localparam int STAGES = 5;

  logic [STAGES-1:0] valid_pipe, last_pipe;
  logic [4:0]        context_pipe [STAGES];
  logic [8:0]        tile_pipe [STAGES];

  always_ff @(posedge clk) begin
    if (rst) valid_pipe <= '0;
    else     valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
    last_pipe       <= {last_pipe[STAGES-2:0], in_last};
    context_pipe[0] <= in_context;
    tile_pipe[0]    <= in_tile;
    for (int stage = 1; stage < STAGES; stage++) begin
      context_pipe[stage] <= context_pipe[stage-1];
      tile_pipe[stage]    <= tile_pipe[stage-1];
    end
  end

  // Copy the phases per row
  // The phases and the weight arrive one cycle ahead of the frame.
  logic [4:0][1:0]   phase_x0;
  logic [3:0][1:0]   phase_y1;
  logic [1:0]        phase_y0;
  logic signed [4:0] weight0, weight1, weight2;

  for (genvar r = 0; r < 5; r++) begin : g_copy_x
    register_copy #(.WIDTH(2)) copy (.clk, .d(early_phase_x), .q(phase_x0[r]));
  end

  always_ff @(posedge clk) begin
    phase_y0 <= early_phase_y;
    weight0  <= -early_weight;
    weight1  <= weight0;
    weight2  <= weight1;
  end

  for (genvar r = 0; r < 4; r++) begin : g_copy_y
    register_copy #(.WIDTH(2)) copy (.clk, .d(phase_y0), .q(phase_y1[r]));
  end

  // Take the original tile when the prediction is weighted
  // The tile is read from the queue three cycles after the frame, which
  // saves a delay line of 320 bits.
  logic [2:0] tall_pipe;

  always_ff @(posedge clk) tall_pipe <= {tall_pipe[1:0], in_tall};

  assign original_take = valid_pipe[2];

  // Filter horizontally
  logic [4:0][7:0][BB-1:0] across;

  for (genvar r = 0; r < 5; r++) begin : g_across_row
    for (genvar c = 0; c < 8; c++) begin : g_across
      logic [BB-1:0] value;

      two_tap #(.SB(SB)) filter (
        .a(in_frame[r][c]), .b(in_frame[r][c+1]), .phase(phase_x0[r]), .value(value)
      );

      always_ff @(posedge clk) across[r][c] <= value;
    end
  end

  // Filter vertically, round and weight
  // The rounded grid is registered before the multipliers, because the
  // route to a multiplier block's input register left no time for the two
  // carry chains in front of it. The multipliers take the negated weight,
  // so that they give -c * B and the target needs no negation.
  logic signed [31:0][PB-1:0] product;
  logic [3:0][7:0][BB-1:0]    grid;
  logic [31:0][SB-1:0]        original4;
  logic [3:0]                 tall4;

  always_ff @(posedge clk) original4 <= original_in;

  for (genvar row = 0; row < 4; row++) begin : g_copy_tall
    register_copy #(.WIDTH(1)) copy (.clk, .d(tall_pipe[2]), .q(tall4[row]));
  end

  for (genvar r = 0; r < 4; r++) begin : g_weight_row
    for (genvar c = 0; c < 8; c++) begin : g_weight
      logic [BB-1:0]        rounded;
      /* verilator lint_off UNUSEDSIGNAL */
      // The top bit is the spare sign of the 18-bit product
      logic signed [BB+5:0] full_product;
      /* verilator lint_on UNUSEDSIGNAL */

      two_tap_round #(.BB(BB)) filter (
        .a(across[r][c]), .b(across[r+1][c]), .phase(phase_y1[r]), .value(rounded)
      );

      always_ff @(posedge clk) grid[r][c] <= rounded;

      registered_multiply #(.A_BITS(5), .B_BITS(BB+1)) multiplier (
        .clk, .a(weight2), .b(signed'({1'b0, grid[r][c]})), .product(full_product)
      );

      assign product[8*r + c] = PB'(full_product);
    end
  end

  // Add 32 * O
  // A tall tile is filtered transposed, so frame row i, column j takes
  // picture sample 4j + i of the 4 by 8 original tile, and the choice
  // between the two orders sits in the carry chain. The five low bits of
  // 32 * O are zero, so the chain starts at bit 5. T lies within plus or
  // minus 40,920 at 10 bits, so it fits TB bits.
  for (genvar i = 0; i < 4; i++) begin : g_target_row
    for (genvar j = 0; j < 8; j++) begin : g_target
      logic [TB-6:0] high;

      select_adder #(.WIDTH(TB-5)) adder (
        .a((TB-5)'(signed'(product[8*i + j][PB-1:5]))),
        .b((TB-5)'(original4[4*j + i])), .d((TB-5)'(original4[8*i + j])),
        .select(tall4[i]), .sum(high)
      );

      always_ff @(posedge clk) out_data[8*i + j] <= 18'(signed'({high, product[8*i + j][4:0]}));
    end
  end

  // Flag the last tile of a build in a register of its own
  always_ff @(posedge clk) out_done <= !rst && valid_pipe[STAGES-2] && last_pipe[STAGES-2];

  assign out_valid   = valid_pipe[STAGES-1];
  assign out_last    = last_pipe[STAGES-1];
  assign out_context = context_pipe[STAGES-1];
  assign out_tile    = tile_pipe[STAGES-1];

endmodule
