// Target builder

(* keep_hierarchy *)
module target_builder (
  input  logic              clk,
  input  logic              rst,

  input  logic              in_valid,
  input  logic              in_half,
  input  logic              in_tall,
  input  logic signed [4:0] in_weight,
  input  logic [8:0]        in_tile,
  input  logic              in_buffer,
  input  logic [15:0][11:0] in_pred,
  input  logic [31:0][9:0]  in_original,

  output logic              out_valid,
  output logic [8:0]        out_tile,
  output logic              out_buffer,
  output logic [31:0][17:0] out_data
);

  // Decode the weight as in the cost lanes
  // The decode is registered with the inputs, because its outputs fan out to
  // every lane of the builder, which is spread over many rows of the die.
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

  // Register the inputs at the builder
  logic              valid_in, half_in, tall_in;
  logic [8:0]        tile_in;
  logic              buffer_in;
  logic [15:0][11:0] pred_in;
  logic [31:0][9:0]  original_in;

  always_ff @(posedge clk) begin
    if (rst) valid_in <= 1'b0;
    else     valid_in <= in_valid;
    half_in     <= in_half;
    tall_in     <= in_tall;
    tile_in     <= in_tile;
    buffer_in   <= in_buffer;
    pred_in     <= in_pred;
    original_in <= in_original;
  end

  // Pick the original sample of each lane
  // Lane 8i + j of half h is filter row 2h + i, column j. The filter frame
  // is the picture for a wide tile and its transpose for a tall one, so the
  // lane holds sample 16h + 8i + j or sample 4j + 2h + i.
  logic [15:0][9:0] original;

  always_comb begin
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 8; j++)
        if (tall_in) original[8*i + j] = half_in ? original_in[4*j + i + 2] : original_in[4*j + i];
        else         original[8*i + j] = half_in ? original_in[8*i + j + 16] : original_in[8*i + j];
  end

  // Subtract the major term from 32 * O
  logic               valid1, half1, tall1;
  logic [8:0]         tile1;
  logic               buffer1;
  logic signed [17:0] partial [16];
  logic [11:0]        pred_hold [16];
  logic               minor_enable1, minor_double1, minor_negate1;

  always_ff @(posedge clk) begin
    if (rst) valid1 <= 1'b0;
    else     valid1 <= valid_in;
    half1 <= half_in;
    tall1 <= tall_in;
    tile1 <= tile_in;
    buffer1 <= buffer_in;
    for (int lane = 0; lane < 16; lane++) begin
      logic [17:0] major;
      case (major_select)
        2'd1:    major = 18'(pred_in[lane]) << 2;
        2'd2:    major = 18'(pred_in[lane]) << 3;
        default: major = '0;
      endcase
      partial[lane]   <= signed'(18'(original[lane]) << 5) - signed'(major);
      pred_hold[lane] <= pred_in[lane];
    end
    minor_enable1 <= minor_enable;
    minor_double1 <= minor_double;
    minor_negate1 <= minor_negate;
  end

  // Add the minor term
  logic [15:0][17:0] target;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [17:0] minor;
      /* verilator lint_off UNUSEDSIGNAL */
      // The low bit only carries the negation into the sum
      logic [18:0] sum;
      /* verilator lint_on UNUSEDSIGNAL */
      minor = minor_double1 ? 18'(pred_hold[lane]) << 1 : 18'(pred_hold[lane]);
      if (!minor_enable1) minor = '0;
      if (minor_negate1)  minor = ~minor;
      sum = {partial[lane], 1'b1} + {minor, minor_negate1};
      target[lane] = sum[18:1];
    end
  end

  // Put each half back in picture order
  // The first half is kept in the tile register, and the tile leaves with
  // its second half, which always follows in the next cycle.
  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= valid1 && half1;
    out_tile   <= tile1;
    out_buffer <= buffer1;
    if (valid1)
      for (int i = 0; i < 2; i++)
        for (int j = 0; j < 8; j++)
          if (tall1 && half1)       out_data[4*j + i + 2] <= target[8*i + j];
          else if (tall1)           out_data[4*j + i]     <= target[8*i + j];
          else if (half1)           out_data[8*i + j + 16] <= target[8*i + j];
          else                      out_data[8*i + j]     <= target[8*i + j];
  end

endmodule
