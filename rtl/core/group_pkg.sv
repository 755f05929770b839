// Refinement group definitions

package group_pkg;

  // pipeline latencies in cycles
  localparam int WINDOW_LATENCY   = 18;
  localparam int BILINEAR_LATENCY = 4;
  localparam int TARGET_LATENCY   = 4;
  localparam int COST_LATENCY     = 9;

  // credit of original tiles held for builds
  localparam int ORIGINAL_DEPTH = 16;

  // Commands accepted and not yet answered
  // A step's result leaves about 34 cycles after its first read, so a
  // stream of 8 by 8 steps, two cycles each, keeps about 17 in flight.
  localparam int RESULT_DEPTH = 32;

  // Terms of c * B for the BCW weights
  // Each product is major + minor or major - minor, with major 0, 4B or 8B
  // and minor 0, B or 2B, so one adder forms it.
  typedef struct packed {
    logic [1:0] major;
    logic       minor_enable;
    logic       minor_double;
    logic       minor_negate;
  } weight_terms_t;

  function automatic weight_terms_t weight_terms(input logic signed [4:0] weight);
    weight_terms_t terms;
    terms.major        = 2'd1;
    terms.minor_enable = 1'b0;
    terms.minor_double = 1'b0;
    terms.minor_negate = 1'b0;
    case (weight)
      5'sd3: begin
        terms.minor_enable = 1'b1;
        terms.minor_negate = 1'b1;
      end
      5'sd5: terms.minor_enable = 1'b1;
      5'sd10: begin
        terms.major        = 2'd2;
        terms.minor_enable = 1'b1;
        terms.minor_double = 1'b1;
      end
      -5'sd2: begin
        terms.major        = 2'd0;
        terms.minor_enable = 1'b1;
        terms.minor_double = 1'b1;
        terms.minor_negate = 1'b1;
      end
      default: ;
    endcase
    return terms;
  endfunction

endpackage
