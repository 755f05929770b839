// Weighted bilinear candidate tiles

(* keep_hierarchy *)
module bilinear_tile
  import group_pkg::*;
#(
  parameter int SAMPLE_BITS = 10,
  localparam int SB = SAMPLE_BITS,
  localparam int BB = SAMPLE_BITS + 2,
  localparam int PB = SAMPLE_BITS + 7
) (
  input  logic                        clk,

  input  logic [5:1][10:0][SB-1:0]    in_frame_a,
  input  logic [6:0][8:0][SB-1:0]     in_frame_b,
  input  logic [1:0]                  early_phase_a_x,
  input  logic [1:0]                  early_phase_a_y,
  input  logic [1:0]                  early_phase_b_x,
  input  logic [1:0]                  early_phase_b_y,
  input  logic signed [4:0]           early_weight,
  input  weight_terms_t               early_terms,

  output logic signed [3:0][9:0][PB-1:0] out_grid_a,
  output logic signed [5:0][7:0][PB-1:0] out_grid_b
);

  // Engine A filters frame rows 1 to 5 over every column into a 4 by 10
  // grid for the left, right and centre candidates. Engine B filters rows 0
  // to 6 over columns 1 to 9 into a 6 by 8 grid for up and down. Each engine
  // takes its own copy of the frame rows and columns that it reads, and each
  // works at one phase pair per cycle. Every grid point is weighted once,
  // and the sections pick their candidates from the weighted grids by
  // offset. The grid of engine A is weighted in multiplier blocks, which the
  // device has to spare, and the grid of engine B by shifts and one add.

  // Weight one grid point
  // The product is major + minor or major - minor, with the minor term's
  // inversion in the carry chain. Its +1 enters through an extra low bit,
  // which carries only when the minor term is inverted.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [PB-1:0] major_term(input logic [BB-1:0] value, input weight_terms_t terms);
    case (terms.major)
      2'd1:    return PB'(value) << 2;
      2'd2:    return PB'(value) << 3;
      default: return '0;
    endcase
  endfunction

  function automatic logic [PB-1:0] minor_term(input logic [BB-1:0] value, input weight_terms_t terms);
    if (!terms.minor_enable) return '0;
    return terms.minor_double ? PB'(value) << 1 : PB'(value);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Copy the controls per grid row
  // The controls arrive one cycle ahead of the frame. Each phase and weight
  // bit would otherwise drive several hundred loads spread over the stage,
  // so every row of filters takes its own register.
  logic [4:0][1:0]   phase_a_x0;
  logic [6:0][1:0]   phase_b_x0;
  logic [3:0][1:0]   phase_a_y1;
  logic [5:0][1:0]   phase_b_y1;
  logic [9:4][4:0]   terms3;

  logic [1:0]        phase_a_y0, phase_b_y0;
  weight_terms_t     terms0, terms1, terms2;
  logic signed [4:0] weight0, weight1, weight2;

  for (genvar r = 0; r < 5; r++) begin : g_copy_a_x
    register_copy #(.WIDTH(2)) copy (.clk, .d(early_phase_a_x), .q(phase_a_x0[r]));
  end

  for (genvar r = 0; r < 7; r++) begin : g_copy_b_x
    register_copy #(.WIDTH(2)) copy (.clk, .d(early_phase_b_x), .q(phase_b_x0[r]));
  end

  always_ff @(posedge clk) begin
    phase_a_y0 <= early_phase_a_y;
    phase_b_y0 <= early_phase_b_y;
    terms0     <= early_terms;
    terms1     <= terms0;
    terms2     <= terms1;
    weight0    <= early_weight;
    weight1    <= weight0;
    weight2    <= weight1;
  end

  for (genvar r = 0; r < 4; r++) begin : g_copy_a_y
    register_copy #(.WIDTH(2)) copy (.clk, .d(phase_a_y0), .q(phase_a_y1[r]));
  end

  for (genvar r = 0; r < 6; r++) begin : g_copy_b_y
    register_copy #(.WIDTH(2)) copy (.clk, .d(phase_b_y0), .q(phase_b_y1[r]));
  end

  for (genvar r = 4; r < 10; r++) begin : g_copy_terms
    register_copy #(.WIDTH(5)) copy (.clk, .d(terms2), .q(terms3[r]));
  end

  // Filter horizontally
  logic [4:0][9:0][BB-1:0] across_a;
  logic [6:0][7:0][BB-1:0] across_b;

  for (genvar r = 0; r < 5; r++) begin : g_across_a_row
    for (genvar c = 0; c < 10; c++) begin : g_across_a
      logic [BB-1:0] value;

      two_tap #(.SB(SB)) filter (
        .a(in_frame_a[r+1][c]), .b(in_frame_a[r+1][c+1]), .phase(phase_a_x0[r]), .value(value)
      );

      always_ff @(posedge clk) across_a[r][c] <= value;
    end
  end

  for (genvar r = 0; r < 7; r++) begin : g_across_b_row
    for (genvar c = 0; c < 8; c++) begin : g_across_b
      logic [BB-1:0] value;

      two_tap #(.SB(SB)) filter (
        .a(in_frame_b[r][c]), .b(in_frame_b[r][c+1]), .phase(phase_b_x0[r]), .value(value)
      );

      always_ff @(posedge clk) across_b[r][c] <= value;
    end
  end

  // Filter vertically, round and weight
  // Each filter is two carry chains. The rounded grid of engine A is
  // registered before the multipliers, because the route to a multiplier
  // block's input register left no time for the chains in front of it.
  // Engine B's grid waits one cycle to stay in step.
  logic [3:0][9:0][BB-1:0]        grid_a;
  logic [5:0][7:0][BB-1:0]        grid_b, grid_b_late;
  logic signed [3:0][9:0][PB-1:0] product_a;
  logic signed [5:0][7:0][PB-1:0] product_b;

  for (genvar r = 0; r < 4; r++) begin : g_weight_a_row
    for (genvar c = 0; c < 10; c++) begin : g_weight_a
      logic [BB-1:0]        rounded;
      /* verilator lint_off UNUSEDSIGNAL */
      // The top bit is the spare sign of the 18-bit product
      logic signed [BB+5:0] product;
      /* verilator lint_on UNUSEDSIGNAL */

      two_tap_round #(.BB(BB)) filter (
        .a(across_a[r][c]), .b(across_a[r+1][c]), .phase(phase_a_y1[r]), .value(rounded)
      );

      always_ff @(posedge clk) grid_a[r][c] <= rounded;

      registered_multiply #(.A_BITS(5), .B_BITS(BB+1)) multiplier (
        .clk, .a(weight2), .b(signed'({1'b0, grid_a[r][c]})), .product(product)
      );

      assign product_a[r][c] = PB'(product);
    end
  end

  for (genvar r = 0; r < 6; r++) begin : g_grid_b_row
    for (genvar c = 0; c < 8; c++) begin : g_grid_b
      logic [BB-1:0] value;

      two_tap_round #(.BB(BB)) filter (
        .a(across_b[r][c]), .b(across_b[r+1][c]), .phase(phase_b_y1[r]), .value(value)
      );

      always_ff @(posedge clk) begin
        grid_b[r][c]      <= value;
        grid_b_late[r][c] <= grid_b[r][c];
      end
    end
  end

  for (genvar r = 0; r < 6; r++) begin : g_weight_b_row
    for (genvar c = 0; c < 8; c++) begin : g_weight_b
      /* verilator lint_off UNUSEDSIGNAL */
      logic [PB:0] sum;
      /* verilator lint_on UNUSEDSIGNAL */
      weight_terms_t terms;

      assign terms = weight_terms_t'(terms3[4 + r]);

      invert_adder #(.WIDTH(PB+1), .INVERT_LOW(1'b0)) adder (
        .a({major_term(grid_b_late[r][c], terms), terms.minor_negate}),
        .b({minor_term(grid_b_late[r][c], terms), terms.minor_negate}),
        .invert(terms.minor_negate), .sum(sum)
      );

      always_ff @(posedge clk) product_b[r][c] <= signed'(sum[PB:1]);
    end
  end

  assign out_grid_a = product_a;
  assign out_grid_b = product_b;

endmodule
