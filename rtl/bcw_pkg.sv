// BCW board common definitions

`ifndef BCW_WINDOW_ROWS
`define BCW_WINDOW_ROWS 208
`endif

`ifndef BCW_SAMPLE_BITS
`define BCW_SAMPLE_BITS 10
`endif

package bcw_pkg;

  // window geometry
  localparam int WINDOW_ROWS   = `BCW_WINDOW_ROWS;
  localparam int VERTICAL_RANGE = WINDOW_ROWS / 2 - 72;
  localparam int RING_SLOTS    = 18;
  localparam int GROUP_COLUMNS = 24;
  localparam int RING_COLUMNS  = RING_SLOTS * GROUP_COLUMNS;
  // The behavioural group model of the core bench uses this; the RTL does not.
  /* verilator lint_off UNUSEDPARAM */
  localparam int RING_WORDS    = RING_COLUMNS / 3;
  /* verilator lint_on UNUSEDPARAM */

  // search sample width, 10 or 8
  localparam int SEARCH_SAMPLE_BITS = `BCW_SAMPLE_BITS;

  // core sizes
  localparam int CONTEXTS_PER_GROUP = 16;
  localparam int TARGET_PAGES       = 16;

  // link packet types
  localparam logic [3:0] PKT_IDLE    = 4'h0;
  localparam logic [3:0] PKT_PICTURE = 4'h1;
  localparam logic [3:0] PKT_CTU     = 4'h2;
  localparam logic [3:0] PKT_GROUP   = 4'h3;
  localparam logic [3:0] PKT_JOBS    = 4'h4;
  localparam logic [3:0] PKT_CTU_END = 4'h5;
  localparam logic [3:0] PKT_REPLAY  = 4'h6;

  // narrowest picture the window store can clamp at both edges
  localparam int MIN_PICTURE_WIDTH = 128;

  localparam logic [31:0] MARKER_PATTERN = 32'h5A3C96E1;

  // receive queue entry kinds
  localparam logic [1:0] RXQ_HEADER  = 2'd0;
  localparam logic [1:0] RXQ_PAYLOAD = 2'd1;
  localparam logic [1:0] RXQ_END     = 2'd2;
  localparam logic [1:0] RXQ_EVENT   = 2'd3;

  // link event causes
  localparam logic [7:0] CAUSE_CLOCK_LOST   = 8'd1;
  localparam logic [7:0] CAUSE_FRAMING_LOST = 8'd2;
  localparam logic [7:0] CAUSE_CRC_ERROR    = 8'd3;
  localparam logic [7:0] CAUSE_LINK_UP      = 8'd4;
  localparam logic [7:0] CAUSE_RETRAIN      = 8'd5;
  localparam logic [7:0] CAUSE_PICTURE      = 8'd6;
  localparam logic [7:0] CAUSE_REPLAY_LATE  = 8'd7;

  // A replay request rides the event crossing to the control domain with
  // this code, which no status record carries.
  localparam logic [7:0] EVENT_REPLAY       = 8'd8;

  // result record types and status flags
  localparam logic [7:0] REC_RESULT = 8'h01;
  localparam logic [7:0] REC_STATUS = 8'h02;
  localparam logic [7:0] REC_CREDIT = 8'h03;

  // one byte of the result link's reflected CRC-32
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

  localparam int FLAG_OUT_OF_WINDOW = 0;
  localparam int FLAG_LINK_LOSS     = 1;
  localparam int FLAG_CORE_RESET    = 2;

  typedef struct packed {
    logic signed [15:0] y;
    logic signed [15:0] x;
  } mv_t;

  typedef struct packed {
    mv_t         mvp1;
    mv_t         mvp0;
    mv_t         mv1;
    mv_t         mv0;
    logic [1:0]  param_set;
    logic [3:0]  log2_height;
    logic [3:0]  log2_width;
    logic [15:0] y;
    logic [15:0] x;
    logic [15:0] number;
  } job_t;

  typedef struct packed {
    logic [31:0] cost;
    mv_t         mv1;
    mv_t         mv0;
    logic [2:0]  index;
    logic [7:0]  status;
    logic [1:0]  param_set;
    logic [15:0] number;
  } result_t;

  typedef struct packed {
    logic [15:0] lambda;
    logic [15:0][7:0] mvd_bits;
    logic [4:0][7:0]  idx_bits;
  } param_set_t;

  // core step command, from the refinement control to a group
  localparam logic [1:0] STEP_SEARCH = 2'd0;
  localparam logic [1:0] STEP_BUILD  = 2'd1;

  typedef struct packed {
    logic [4:0]         context_id;
    logic [1:0]         kind;
    logic [15:0]        cu_x;
    logic [15:0]        cu_y;
    logic [3:0]         log2_width;
    logic [3:0]         log2_height;
    logic signed [15:0] window_top;
    logic [8:0]         ring_offset;
    mv_t                centre;
    logic [2:0]         step_size;
    logic signed [4:0]  weight;
    logic               with_centre;
    logic [3:0]         page;
    logic [3:0]         build_page;
    logic               ctu_buffer;
    // hand-over of a whole target buffer
    logic               last_read;
    logic               trail;
    logic [11:0]        trail_start;
  } step_cmd_t;

  typedef struct packed {
    logic [4:0]  context_id;
    logic [1:0]  kind;
    logic [31:0] centre_cost;
    logic [3:0][31:0] cost;
  } step_result_t;

  // list 1 weight of each index
  function automatic logic signed [4:0] bcw_weight(input logic [2:0] index);
    case (index)
      3'd0: return 5'sd4;
      3'd1: return 5'sd5;
      3'd2: return 5'sd3;
      3'd3: return 5'sd10;
      default: return -5'sd2;
    endcase
  endfunction

  // decode a job record from four link words
  function automatic job_t job_from_words(input logic [3:0][47:0] w);
    job_t j;
    j.number      = w[0][15:0];
    j.x           = w[0][31:16];
    j.y           = w[0][47:32];
    j.log2_width  = w[1][3:0];
    j.log2_height = w[1][7:4];
    j.param_set   = w[1][9:8];
    j.mv0.x       = w[1][31:16];
    j.mv0.y       = w[1][47:32];
    j.mv1.x       = w[2][15:0];
    j.mv1.y       = w[2][31:16];
    j.mvp0.x      = w[2][47:32];
    j.mvp0.y      = w[3][15:0];
    j.mvp1.x      = w[3][31:16];
    j.mvp1.y      = w[3][47:32];
    return j;
  endfunction

  // Result record payload, bytes 2 to 19 of the record. The transmitter
  // fills in the sequence number in bytes 18 and 19.
  function automatic logic [143:0] result_payload(input result_t r);
    logic [143:0] p;
    p = '0;
    p[15:0]    = r.number;
    p[23:16]   = r.status;
    p[31:24]   = {2'd0, r.param_set, 1'b0, r.index};
    p[47:32]   = r.mv0.x;
    p[63:48]   = r.mv0.y;
    p[79:64]   = r.mv1.x;
    p[95:80]   = r.mv1.y;
    p[127:96]  = r.cost;
    return p;
  endfunction

endpackage
