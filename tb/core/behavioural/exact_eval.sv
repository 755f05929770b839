// Behavioural exact evaluator for the core testbench

module exact_eval
  import bcw_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic [15:0]                  pic_width,
  input  logic                         cmd_valid,
  output logic                         cmd_ready,
  input  exact_cmd_t                   cmd,
  output logic                         result_valid,
  output exact_result_t                result,
  output logic [1:0]                   win_req_valid,
  input  logic [1:0]                   win_req_ready,
  output logic signed [1:0][12:0]      win_req_x,
  output logic [1:0][7:0]              win_req_row,
  output logic [1:0][8:0]              win_req_ring_offset,
  input  logic [1:0]                   win_resp_valid,
  input  logic [1:0][3:0][10:0][9:0]   win_resp_block,
  output logic                         o_req_valid,
  input  logic                         o_req_ready,
  output logic                         o_req_buffer,
  output logic [6:0]                   o_req_x,
  output logic [6:0]                   o_req_y,
  output logic                         o_req_tall,
  input  logic                         o_resp_valid,
  input  logic [31:0][9:0]             o_resp_data,
  output logic                         busy
);

  // reference area of one list, relative to its top-left read
  localparam int AREA = 136;

  int reference [2][AREA][AREA];
  int original [128][128];

  typedef enum logic [2:0] {IDLE, WINDOW_REQUEST, WINDOW_RESPONSE, TILE_REQUEST, TILE_RESPONSE, DONE} state_t;
  state_t     state;
  logic       half;
  exact_cmd_t current;
  int         list;
  int         block_row;
  int         block_column;
  int         tile;

  function automatic int width();
    return 1 << int'(current.log2_width);
  endfunction

  function automatic int height();
    return 1 << int'(current.log2_height);
  endfunction

  function automatic mv_t vector(input int which);
    return which == 0 ? current.mv0 : current.mv1;
  endfunction

  function automatic int area_left(input int which);
    return int'(current.cu_x) + (int'(vector(which).x) >>> 2) - 3;
  endfunction

  function automatic int area_top(input int which);
    return int'(current.cu_y) + (int'(vector(which).y) >>> 2) - 3;
  endfunction

  function automatic int tap(input int fraction, input int k);
    int taps [4][8] = '{'{0, 0, 0, 64, 0, 0, 0, 0}, '{-1, 4, -10, 58, 17, -5, 1, 0},
                        '{-1, 4, -11, 40, 40, -11, 4, -1}, '{0, 1, -5, 17, 58, -10, 4, -1}};
    return taps[fraction][k];
  endfunction

  // eight-tap prediction at CU sample (i, j)
  function automatic int predict(input int which, input int i, input int j);
    int fx;
    int fy;
    int sum;
    int row_values [8];
    fx = int'(vector(which).x) & 3;
    fy = int'(vector(which).y) & 3;
    if (fx == 0 && fy == 0) return reference[which][j + 3][i + 3] << 4;
    if (fy == 0) begin
      sum = 0;
      for (int k = 0; k < 8; k++) sum += tap(fx, k) * reference[which][j + 3][i + k];
      return sum >>> 2;
    end
    if (fx == 0) begin
      sum = 0;
      for (int k = 0; k < 8; k++) sum += tap(fy, k) * reference[which][j + k][i + 3];
      return sum >>> 2;
    end
    for (int r = 0; r < 8; r++) begin
      sum = 0;
      for (int k = 0; k < 8; k++) sum += tap(fx, k) * reference[which][j + r][i + k];
      row_values[r] = sum >>> 2;
    end
    sum = 0;
    for (int k = 0; k < 8; k++) sum += tap(fy, k) * row_values[k];
    return sum >>> 6;
  endfunction

  function automatic int sad();
    int total;
    int w;
    total = 0;
    w = int'(current.weight);
    for (int j = 0; j < height(); j++) begin
      for (int i = 0; i < width(); i++) begin
        int weighted;
        int o;
        weighted = ((8 - w) * predict(0, i, j) + w * predict(1, i, j) + 64) >>> 7;
        weighted = weighted < 0 ? 0 : (weighted > 1023 ? 1023 : weighted);
        o = original[(int'(current.cu_y) & 127) + j][(int'(current.cu_x) & 127) + i];
        total += o > weighted ? o - weighted : weighted - o;
      end
    end
    return total;
  endfunction

  // tile origin inside the CU
  function automatic void tile_origin(input int t, output int x, output int y);
    if (width() >= 8) begin
      x = (t % (width() / 8)) * 8;
      y = (t / (width() / 8)) * 4;
    end else begin
      x = 0;
      y = t * 8;
    end
  endfunction

  assign cmd_ready = state == IDLE && !rst;
  assign busy      = state != IDLE;

  always_comb begin
    win_req_valid       = '0;
    win_req_x           = '0;
    win_req_row         = '0;
    win_req_ring_offset = '0;
    if (state == WINDOW_REQUEST) begin
      win_req_valid[list]       = 1'b1;
      win_req_x[list]           = 13'(area_left(list) + 11 * block_column);
      win_req_row[list]         = 8'(area_top(list) + 8 * block_row - int'(current.window_top));
      win_req_ring_offset[list] = current.ring_offset[list];
    end
  end

  always_comb begin
    int x;
    int y;
    tile_origin(tile, x, y);
    o_req_valid  = state == TILE_REQUEST;
    o_req_buffer = current.ctu_buffer;
    o_req_tall   = width() == 4;
    o_req_x      = 7'((int'(current.cu_x) & 127) + x);
    o_req_y      = 7'((int'(current.cu_y) & 127) + y);
  end

  always_ff @(posedge clk) begin
    result_valid <= 1'b0;
    if (rst) begin
      state <= IDLE;
      half  <= 1'b0;
    end
    else begin
      case (state)
        IDLE: if (cmd_valid) begin
          if ($test$plusargs("trace"))
            $display("%0t exact: context %0d mv0 %0d,%0d mv1 %0d,%0d", $time, cmd.context_id, cmd.mv0.x, cmd.mv0.y,
                     cmd.mv1.x, cmd.mv1.y);
          current      <= cmd;
          list         <= 0;
          block_row    <= 0;
          block_column <= 0;
          tile         <= 0;
          state        <= WINDOW_REQUEST;
        end
        WINDOW_REQUEST: if (win_req_ready[list]) state <= WINDOW_RESPONSE;
        WINDOW_RESPONSE: if (win_resp_valid[list]) begin
          for (int r = 0; r < 4; r++)
            for (int c = 0; c < 11; c++)
              if (8 * block_row + 4 * half + r < AREA && 11 * block_column + c < AREA)
                reference[list][8 * block_row + 4 * half + r][11 * block_column + c]
                  = int'(win_resp_block[list][r][c]);
          half <= !half;
          if (half) begin
            state <= WINDOW_REQUEST;
            if (11 * (block_column + 1) < width() + 7) block_column <= block_column + 1;
            else begin
              block_column <= 0;
              if (8 * (block_row + 1) < height() + 7) block_row <= block_row + 1;
              else begin
                block_row <= 0;
                if (list == 0) list <= 1;
                else state <= TILE_REQUEST;
              end
            end
          end
        end
        TILE_REQUEST: if (o_req_ready) state <= TILE_RESPONSE;
        TILE_RESPONSE: if (o_resp_valid) begin
          int x;
          int y;
          tile_origin(tile, x, y);
          for (int k = 0; k < 32; k++) begin
            if (width() >= 8) original[(int'(current.cu_y) & 127) + y + k / 8][(int'(current.cu_x) & 127) + x + k % 8] = int'(o_resp_data[k]);
            else original[(int'(current.cu_y) & 127) + y + k / 4][(int'(current.cu_x) & 127) + x + k % 4] = int'(o_resp_data[k]);
          end
          if (tile + 1 == (width() * height()) / 32) state <= DONE;
          else begin
            tile  <= tile + 1;
            state <= TILE_REQUEST;
          end
        end
        default: begin
          result.context_id <= current.context_id;
          result.sad        <= 24'(sad());
          result_valid      <= 1'b1;
          state             <= IDLE;
        end
      endcase
    end
  end

endmodule
