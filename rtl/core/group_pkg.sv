// Refinement group definitions

package group_pkg;

  // pipeline latencies in cycles
  localparam int WINDOW_LATENCY   = 18;
  localparam int BILINEAR_LATENCY = 5;
  localparam int COST_LATENCY     = 9;
  localparam int TARGET_LATENCY   = 3;

  // slot stage at which a block arrives, counted from its window request
  localparam int STAGE_BLOCK = WINDOW_LATENCY;

  // half-tile stages, counted from the cycle in which a half tile leaves
  // the filter frame
  localparam int HALF_LANES  = BILINEAR_LATENCY;
  localparam int HALF_TARGET = HALF_LANES - TARGET_LATENCY;
  localparam int HALF_RESULT = HALF_LANES + COST_LATENCY + 1;

  // credit of original tiles held for builds
  localparam int ORIGINAL_DEPTH = 16;

  typedef struct packed {
    logic       valid;
    logic       list;
    logic       has_read;
    logic       completes;
    logic       repeats;
    logic       half;
    logic       pass;
    logic       two_pass;
    logic       build;
    logic       tall;
    logic       first;
    logic       last;
    logic       final_slot;
    logic       with_centre;
    logic [4:0] context_id;
    logic signed [4:0] weight;
    logic [8:0] target_tile;
    logic [1:0] phase_a_x;
    logic [1:0] phase_a_y;
    logic [1:0] phase_b_x;
    logic [1:0] phase_b_y;
    logic [3:0] picks;
  } slot_tag_t;

endpackage
