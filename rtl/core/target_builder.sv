// Target builder

(* keep_hierarchy *)
module target_builder (
  input  logic              clk,
  input  logic              rst,

  input  logic              in_valid,
  input  logic              in_tall,
  input  logic signed [4:0] in_weight,
  input  logic [8:0]        in_tile,
  input  logic [31:0][11:0] in_pred,
  input  logic [31:0][9:0]  in_original,

  output logic              out_valid,
  output logic [8:0]        out_tile,
  output logic [31:0][17:0] out_data
);

  // Register the inputs at the builder
  logic              valid_in, tall_in;
  logic signed [4:0] weight_in;
  logic [8:0]        tile_in;
  logic [31:0][11:0] pred_in;
  logic [31:0][9:0]  original_in;

  always_ff @(posedge clk) begin
    if (rst) valid_in <= 1'b0;
    else     valid_in <= in_valid;
    tall_in     <= in_tall;
    weight_in   <= in_weight;
    tile_in     <= in_tile;
    pred_in     <= in_pred;
    original_in <= in_original;
  end

  // Put a tall tile back in picture order
  // The prediction of a tall tile arrives transposed, lane 8i + j holding
  // sample 4j + i.
  logic [31:0][11:0] pred;

  always_comb begin
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 8; j++)
        pred[8*i + j] = pred_in[8*i + j];
    if (tall_in)
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 8; j++)
          pred[4*j + i] = pred_in[8*i + j];
  end

  // Decode the weight as in the cost lanes
  logic [1:0] major_select;
  logic       minor_enable, minor_double, minor_negate;

  always_comb begin
    major_select = 2'd1;
    minor_enable = 1'b0;
    minor_double = 1'b0;
    minor_negate = 1'b0;
    case (weight_in)
      5'sd3:   begin major_select = 2'd1; minor_enable = 1'b1; end
      5'sd4:   begin major_select = 2'd1; end
      5'sd5:   begin major_select = 2'd1; minor_enable = 1'b1; minor_negate = 1'b1; end
      5'sd10:  begin major_select = 2'd2; minor_enable = 1'b1; minor_double = 1'b1; minor_negate = 1'b1; end
      -5'sd2:  begin major_select = 2'd0; minor_enable = 1'b1; minor_double = 1'b1; end
      default: ;
    endcase
  end

  // Subtract the major term from 32 * O
  logic              valid1;
  logic [8:0]        tile1;
  logic signed [17:0] partial [32];
  logic [11:0]       pred_hold [32];
  logic              minor_enable1, minor_double1, minor_negate1;

  always_ff @(posedge clk) begin
    if (rst) valid1 <= 1'b0;
    else     valid1 <= valid_in;
    tile1 <= tile_in;
    for (int lane = 0; lane < 32; lane++) begin
      logic [17:0] major;
      case (major_select)
        2'd1:    major = 18'(pred[lane]) << 2;
        2'd2:    major = 18'(pred[lane]) << 3;
        default: major = '0;
      endcase
      partial[lane]   <= signed'(18'(original_in[lane]) << 5) - signed'(major);
      pred_hold[lane] <= pred[lane];
    end
    minor_enable1 <= minor_enable;
    minor_double1 <= minor_double;
    minor_negate1 <= minor_negate;
  end

  // Add the minor term
  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= valid1;
    out_tile <= tile1;
    for (int lane = 0; lane < 32; lane++) begin
      logic [17:0] minor;
      /* verilator lint_off UNUSEDSIGNAL */
      // The low bit only carries the negation into the sum
      logic [18:0] sum;
      /* verilator lint_on UNUSEDSIGNAL */
      minor = minor_double1 ? 18'(pred_hold[lane]) << 1 : 18'(pred_hold[lane]);
      if (!minor_enable1) minor = '0;
      if (minor_negate1)  minor = ~minor;
      sum = {partial[lane], 1'b1} + {minor, minor_negate1};
      out_data[lane] <= sum[18:1];
    end
  end

endmodule
