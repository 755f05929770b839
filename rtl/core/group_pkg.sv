// Refinement group definitions

package group_pkg;

  // pipeline latencies in cycles
  localparam int WINDOW_LATENCY   = 17;
  localparam int BILINEAR_LATENCY = 5;
  localparam int COST_LATENCY     = 10;
  localparam int TARGET_LATENCY   = 3;

  // stages counted from a slot's window request
  localparam int STAGE_BLOCK    = WINDOW_LATENCY;
  localparam int STAGE_LANES    = STAGE_BLOCK + 1 + BILINEAR_LATENCY;
  localparam int STAGE_TARGET   = STAGE_LANES - TARGET_LATENCY;
  localparam int STAGE_RESULT   = STAGE_LANES + COST_LATENCY + 1;

  // credit of original tiles held for builds
  localparam int ORIGINAL_DEPTH = 16;

  typedef struct packed {
    logic       valid;
    logic       has_read;
    logic       emit;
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
    logic [8:0] tile;
    logic [8:0] target_tile;
    logic [1:0] phase_a_x;
    logic [1:0] phase_a_y;
    logic [1:0] phase_b_x;
    logic [1:0] phase_b_y;
    logic [3:0] picks;
  } slot_tag_t;

endpackage
