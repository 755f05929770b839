// Core control types

package core_pkg;

  import bcw_pkg::*;

  localparam int JOB_SLOTS      = 512;
  localparam int SLOT_BITS      = 9;
  localparam int CONTEXTS       = 2 * CONTEXTS_PER_GROUP;
  localparam int JOBS_IN_FLIGHT = 32;
  localparam int RESULT_QUEUE_DEPTH = 32;
  localparam int CREDIT_PERIOD  = 768;
  localparam int CTU_WORDS      = 3415;

  // job as kept in the job store
  typedef struct packed {
    logic [15:0] number;
    logic [6:0]  x;
    logic [6:0]  y;
    logic [3:0]  log2_width;
    logic [3:0]  log2_height;
    logic [1:0]  param_set;
    mv_t         mv0;
    mv_t         mv1;
    mv_t         mvp0;
    mv_t         mvp1;
    logic        ctu_buffer;
    logic        low_delay;
    logic        misplaced;
  } stored_job_t;

  // CTU buffer record
  typedef struct packed {
    logic              held;
    logic              checked;
    logic              usable;
    logic              ended;
    logic [7:0]        column;
    logic [7:0]        row;
    logic [15:0]       width;
    logic [8:0]        outstanding;
    logic [1:0][8:0]   ring_offset;
    logic [8:0]        freed_upto;
    logic              row_end;
    logic [8:0]        early_upto;
    logic              early_known;
    logic              early_done;
  } ctu_record_t;

  // job as seen by the context engine
  typedef struct packed {
    logic [15:0]        cu_x;
    logic [15:0]        cu_y;
    logic [3:0]         log2_width;
    logic [3:0]         log2_height;
    logic [1:0]         param_set;
    mv_t                mv0;
    mv_t                mv1;
    mv_t                mvp0;
    mv_t                mvp1;
    logic signed [15:0] window_top;
    logic [1:0][8:0]    ring_offset;
    logic               ctu_buffer;
  } job_info_t;

  // job bookkeeping for the index decision
  typedef struct packed {
    logic [15:0]          number;
    logic [1:0]           param_set;
    logic [SLOT_BITS-1:0] slot;
    logic                 ctu_buffer;
    logic [2:0]           contexts;
  } job_meta_t;

  // result on its way to the record queue
  typedef struct packed {
    result_t              result;
    logic                 accounted;
    logic [SLOT_BITS-1:0] slot;
    logic                 ctu_buffer;
    logic                 searched;
  } result_entry_t;

  // context engine events
  typedef enum logic [1:0] {
    EVENT_NEW   = 2'd0,
    EVENT_GRANT = 2'd1,
    EVENT_BUILD = 2'd2,
    EVENT_STEP  = 2'd3
  } event_kind_t;

  // page requests and releases
  typedef struct packed {
    logic [4:0] context_id;
    logic [2:0] size_log2;
  } page_request_t;

  // finished context for the index decision
  typedef struct packed {
    logic [4:0]  job_id;
    logic [2:0]  index;
    logic [31:0] cost;
    mv_t         mv0;
    mv_t         mv1;
  } context_outcome_t;

  // gap of job numbers to report
  typedef struct packed {
    logic [15:0] first;
    logic [15:0] last;
    logic        core_reset;
  } job_gap_t;

  // MVD class of a - b: bit length of |a - b|, at most 15
  function automatic logic [3:0] mvd_class(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [16:0] forward;
    logic signed [16:0] backward;
    logic [16:0]        magnitude;
    logic [3:0]         length;
    forward   = 17'(a) - 17'(b);
    backward  = 17'(b) - 17'(a);
    magnitude = forward[16] ? backward : forward;
    length = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++)
      if (magnitude[bit_index]) length = 4'(bit_index + 1);
    if (magnitude[16:15] != 2'b00) length = 4'd15;
    return length;
  endfunction

  // floor(value / 24) for value below 65536
  function automatic logic [11:0] divide_by_24(input logic [15:0] value);
    logic [12:0] eighths;
    logic [29:0] product;
    eighths = 13'(value >> 3);
    product = 30'(eighths) * 30'd43691;
    return 12'(product >> 17);
  endfunction

  // group number mod 18, as a table so that it maps to logic, not a divider
  function automatic logic [1279:0] mod18_table();
    logic [1279:0] entries;
    for (int k = 0; k < 256; k++) entries[5*k +: 5] = 5'(k % 18);
    return entries;
  endfunction

  // Keep the table flat, five bits an entry, because Icarus takes no packed array parameter.
  localparam logic [1279:0] MOD18 = mod18_table();

  function automatic logic [4:0] mod18(input logic [7:0] group);
    return MOD18[5*group +: 5];
  endfunction

  // (base + group) mod 18, base below 18
  function automatic logic [4:0] ring_slot(input logic [4:0] base, input logic [7:0] group);
    logic [5:0] sum;
    sum = 6'(base) + 6'(mod18(group));
    return sum >= 6'd18 ? 5'(sum - 6'd18) : 5'(sum);
  endfunction

  // list 0 weight is 8 - w
  function automatic logic signed [4:0] list_weight(input logic list, input logic [2:0] index);
    logic signed [4:0] weight;
    weight = bcw_weight(index);
    return list ? weight : 5'sd8 - weight;
  endfunction

endpackage
