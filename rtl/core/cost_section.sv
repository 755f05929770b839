// Cost section

// Keep every section whole, because merging the weight decode of all
// sections and the builder gives one net with thousands of loads.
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
  logic [15:0][11:0] pred_in;

  always_ff @(posedge clk) begin
    target_in <= in_target;
    pred_in   <= in_pred;
  end

  // Decode the weight into two shifted terms
  // The product c*B is split as major - minor with major in {0, 4B, 8B} and
  // minor in {-2B, -B, 0, B, 2B}, so that each operand select needs one LUT
  // per bit.
  // The decode is registered with the inputs, because it drives every lane.
  logic [1:0] major_select, major_select_next;
  logic       minor_enable, minor_double, minor_negate;
  logic       minor_enable_next, minor_double_next, minor_negate_next;

  always_comb begin
    major_select_next = 2'd1;
    minor_enable_next = 1'b0;
    minor_double_next = 1'b0;
    minor_negate_next = 1'b0;
    case (in_weight)
      5'sd3:   begin major_select_next = 2'd1; minor_enable_next = 1'b1; end
      5'sd4:   begin major_select_next = 2'd1; end
      5'sd5:   begin major_select_next = 2'd1; minor_enable_next = 1'b1; minor_negate_next = 1'b1; end
      5'sd10:  begin major_select_next = 2'd2; minor_enable_next = 1'b1; minor_double_next = 1'b1; minor_negate_next = 1'b1; end
      -5'sd2:  begin major_select_next = 2'd0; minor_enable_next = 1'b1; minor_double_next = 1'b1; end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    major_select <= major_select_next;
    minor_enable <= minor_enable_next;
    minor_double <= minor_double_next;
    minor_negate <= minor_negate_next;
  end

  // Subtract the major term
  logic signed [17:0] partial [LANES];
  logic [11:0]        pred_hold [LANES];
  logic               minor_enable1, minor_double1, minor_negate1;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [17:0] major;
      case (major_select)
        2'd1:    major = 18'(pred_in[lane]) << 2;
        2'd2:    major = 18'(pred_in[lane]) << 3;
        default: major = '0;
      endcase
      partial[lane]   <= signed'(target_in[lane]) - signed'(major);
      pred_hold[lane] <= pred_in[lane];
    end
    minor_enable1 <= minor_enable;
    minor_double1 <= minor_double;
    minor_negate1 <= minor_negate;
  end

  // Add the minor term
  // The negation of the minor term enters as the carry of a widened add.
  // The target lies within +-40,920 and c*B within -8,184 and 40,920, so the
  // difference fits 18 bits.
  logic signed [17:0] difference [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [17:0] minor;
      /* verilator lint_off UNUSEDSIGNAL */
      // The low bit only carries the negation into the sum
      logic [18:0] sum;
      /* verilator lint_on UNUSEDSIGNAL */
      minor = minor_double1 ? 18'(pred_hold[lane]) << 1 : 18'(pred_hold[lane]);
      if (!minor_enable1) minor = '0;
      if (minor_negate1)  minor = ~minor;
      sum = {partial[lane], 1'b1} + {minor, minor_negate1};
      difference[lane] <= signed'(sum[18:1]);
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
