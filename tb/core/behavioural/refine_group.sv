// Behavioural refinement group for the core testbench

module refine_group
  import bcw_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [15:0]             pic_width,
  input  logic                    win_wr_valid,
  input  logic [7:0]              win_wr_row,
  input  logic [4:0]              win_wr_slot,
  input  logic [7:0][29:0]        win_wr_data,
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  step_cmd_t               cmd,
  output logic                    result_valid,
  output step_result_t            result,
  output logic                    tgt_out_valid,
  output logic [8:0]              tgt_out_tile,
  output logic [31:0][17:0]       tgt_out_data,
  input  logic                    tgt_in_valid,
  input  logic [8:0]              tgt_in_tile,
  input  logic [31:0][17:0]       tgt_in_data,
  output logic                    o_req_valid,
  input  logic                    o_req_ready,
  output logic                    o_req_buffer,
  output logic [6:0]              o_req_x,
  output logic [6:0]              o_req_y,
  output logic                    o_req_tall,
  input  logic                    o_resp_valid,
  input  logic [31:0][9:0]        o_resp_data,
  input  logic                    ex_req_valid,
  output logic                    ex_req_ready,
  input  logic signed [12:0]      ex_req_x,
  input  logic [7:0]              ex_req_row,
  input  logic [8:0]              ex_req_ring_offset,
  output logic                    ex_resp_valid,
  output logic [7:0][10:0][9:0]   ex_resp_block,
  output logic                    port_busy
);

  localparam int LATENCY = 20;

  logic [29:0]        window [256][RING_WORDS];
  logic signed [17:0] target [512][32];

  // stores
  always_ff @(posedge clk) begin
    if (win_wr_valid)
      for (int k = 0; k < 8; k++) window[win_wr_row][8 * int'(win_wr_slot) + k] <= win_wr_data[k];
    if (tgt_in_valid)
      for (int k = 0; k < 32; k++) target[tgt_in_tile][k] <= tgt_in_data[k];
  end

  // read one sample of the window
  function automatic int sample(input int row, input int x, input int ring_offset);
    int clamped;
    int ring_column;
    logic [29:0] word;
    if (row < 0 || row >= WINDOW_ROWS) begin
      $error("refine_group %0d: window row %0d out of range", GROUP, row);
      return 0;
    end
    clamped = x < 0 ? 0 : (x > int'(pic_width) - 1 ? int'(pic_width) - 1 : x);
    ring_column = (clamped + ring_offset) % RING_COLUMNS;
    word = window[row][ring_column / 3];
    return int'(word[(ring_column % 3) * 10 +: 10]);
  endfunction

  function automatic int bilinear(input int x, input int y, input mv_t mv, input int window_top,
                                  input int ring_offset);
    int px;
    int py;
    int fx;
    int fy;
    int top;
    int bottom;
    px = x + (int'(mv.x) >>> 2);
    py = y + (int'(mv.y) >>> 2);
    fx = int'(mv.x) & 3;
    fy = int'(mv.y) & 3;
    top    = (4 - fx) * sample(py - window_top, px, ring_offset) + fx * sample(py - window_top, px + 1, ring_offset);
    bottom = (4 - fx) * sample(py + 1 - window_top, px, ring_offset)
             + fx * sample(py + 1 - window_top, px + 1, ring_offset);
    return ((4 - fy) * top + fy * bottom + 2) >>> 2;
  endfunction

  // position of sample k of tile t
  function automatic void tile_position(input int log2_width, input int t, input int k,
                                        output int x, output int y);
    int width;
    width = 1 << log2_width;
    if (width >= 8) begin
      x = (t % (width / 8)) * 8 + k % 8;
      y = (t / (width / 8)) * 4 + k / 8;
    end else begin
      x = k % 4;
      y = t * 8 + k / 4;
    end
  endfunction

  function automatic longint distortion(input step_cmd_t command, input mv_t mv);
    longint total;
    int tiles;
    int x;
    int y;
    int b;
    total = 0;
    tiles = 1 << (int'(command.log2_width) + int'(command.log2_height) - 5);
    for (int t = 0; t < tiles; t++) begin
      for (int k = 0; k < 32; k++) begin
        int difference;
        tile_position(int'(command.log2_width), t, k, x, y);
        b = bilinear(int'(command.cu_x) + x, int'(command.cu_y) + y, mv, int'(command.window_top),
                     int'(command.ring_offset));
        difference = int'(target[int'(command.page) * 32 + t][k]) - int'(command.weight) * b;
        total += longint'(difference < 0 ? -difference : difference);
      end
    end
    return total;
  endfunction

  // one command at a time
  typedef enum logic [2:0] {IDLE, WAIT, BUILD_REQUEST, BUILD_RESPONSE, DONE} state_t;
  state_t    state;
  step_cmd_t current;
  int        countdown;
  int        tile;
  int        tiles;

  assign cmd_ready   = state == IDLE && !rst;
  assign o_req_valid = state == BUILD_REQUEST;
  assign o_req_buffer = current.ctu_buffer;
  assign o_req_tall   = current.log2_width == 4'd2;

  always_comb begin
    int x;
    int y;
    tile_position(int'(current.log2_width), tile, 0, x, y);
    o_req_x = 7'((int'(current.cu_x) & 127) + x);
    o_req_y = 7'((int'(current.cu_y) & 127) + y);
  end

  always_ff @(posedge clk) begin
    result_valid  <= 1'b0;
    tgt_out_valid <= 1'b0;
    if (rst) state <= IDLE;
    else begin
      case (state)
        IDLE: if (cmd_valid) begin
          if ($test$plusargs("trace"))
            $display("%0t group %0d: context %0d %s centre %0d,%0d step %0d page %0d build page %0d", $time, GROUP,
                     cmd.context_id, cmd.kind == STEP_BUILD ? "build" : "search", cmd.centre.x, cmd.centre.y,
                     cmd.step_size, cmd.page, cmd.build_page);
          current <= cmd;
          tiles   = 1 << (int'(cmd.log2_width) + int'(cmd.log2_height) - 5);
          tile    <= 0;
          if (cmd.kind == STEP_SEARCH) begin
            mv_t candidate [4];
            int  step;
            step = int'(cmd.step_size);
            candidate[0] = '{x: cmd.centre.x - 16'(step), y: cmd.centre.y};
            candidate[1] = '{x: cmd.centre.x + 16'(step), y: cmd.centre.y};
            candidate[2] = '{x: cmd.centre.x, y: cmd.centre.y - 16'(step)};
            candidate[3] = '{x: cmd.centre.x, y: cmd.centre.y + 16'(step)};
            result.context_id  <= cmd.context_id;
            result.kind        <= cmd.kind;
            for (int k = 0; k < 4; k++) result.cost[k] <= 32'(distortion(cmd, candidate[k]));
            result.centre_cost <= (GROUP == 1 && cmd.with_centre) ? 32'(distortion(cmd, cmd.centre)) : 32'd0;
            countdown <= tiles + LATENCY;
            state     <= WAIT;
          end else begin
            result.context_id  <= cmd.context_id;
            result.kind        <= cmd.kind;
            result.cost        <= '0;
            result.centre_cost <= '0;
            state <= BUILD_REQUEST;
          end
        end
        WAIT: begin
          countdown <= countdown - 1;
          if (countdown <= 1) state <= DONE;
        end
        BUILD_REQUEST: if (o_req_ready) state <= BUILD_RESPONSE;
        BUILD_RESPONSE: if (o_resp_valid) begin
          for (int k = 0; k < 32; k++) begin
            int x;
            int y;
            int b;
            tile_position(int'(current.log2_width), tile, k, x, y);
            b = bilinear(int'(current.cu_x) + x, int'(current.cu_y) + y, current.centre,
                         int'(current.window_top), int'(current.ring_offset));
            tgt_out_data[k] <= 18'(32 * int'(o_resp_data[k]) - int'(current.weight) * b);
          end
          tgt_out_valid <= 1'b1;
          tgt_out_tile  <= 9'(int'(current.build_page) * 32 + tile);
          tiles = 1 << (int'(current.log2_width) + int'(current.log2_height) - 5);
          if (tile + 1 == tiles) state <= DONE;
          else begin
            tile  <= tile + 1;
            state <= BUILD_REQUEST;
          end
        end
        default: begin
          result_valid <= 1'b1;
          state        <= IDLE;
        end
      endcase
    end
  end

  // exact evaluator reads, two cycles
  logic                  ex_stage;
  logic [7:0][10:0][9:0] ex_block;

  assign ex_req_ready = !rst;
  assign port_busy    = ex_req_valid || state != IDLE;

  always_ff @(posedge clk) begin
    ex_stage      <= ex_req_valid && !rst;
    ex_resp_valid <= ex_stage;
    ex_resp_block <= ex_block;
    if (ex_req_valid)
      for (int r = 0; r < 8; r++)
        for (int c = 0; c < 11; c++)
          ex_block[r][c] <= int'(ex_req_row) + r < WINDOW_ROWS
              ? 10'(sample(int'(ex_req_row) + r, int'(ex_req_x) + c, int'(ex_req_ring_offset))) : 10'd0;
  end

endmodule
