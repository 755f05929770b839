// Behavioural refinement group for the core testbench

module refine_group
  import bcw_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [15:0]                pic_width,
  input  logic [1:0]                 win_wr_valid,
  input  logic [7:0]                 win_wr_row,
  input  logic [4:0]                 win_wr_slot,
  input  logic [7:0][29:0]           win_wr_data,
  input  logic [1:0]                 cmd_valid,
  output logic [1:0]                 cmd_ready,
  input  step_cmd_t [1:0]            cmd,
  output logic [1:0]                 result_valid,
  output step_result_t [1:0]         result,
  output logic                       o_req_valid,
  input  logic                       o_req_ready,
  output logic                       o_req_buffer,
  output logic [6:0]                 o_req_x,
  output logic [6:0]                 o_req_y,
  output logic                       o_req_tall,
  input  logic                       o_resp_valid,
  input  logic [31:0][9:0]           o_resp_data,
  input  logic [1:0]                 ex_req_valid,
  output logic [1:0]                 ex_req_ready,
  input  logic signed [1:0][12:0]    ex_req_x,
  input  logic [1:0][7:0]            ex_req_row,
  input  logic [1:0][8:0]            ex_req_ring_offset,
  output logic [1:0]                 ex_resp_valid,
  output logic [1:0][3:0][10:0][9:0] ex_resp_block,
  output logic                       port_busy
);

  localparam int LATENCY = 20;

  logic [29:0]        window [2][256][RING_WORDS];
  logic signed [17:0] target [2][512][32];

  // windows of both lists
  always_ff @(posedge clk) begin
    for (int list = 0; list < 2; list++)
      if (win_wr_valid[list])
        for (int k = 0; k < 8; k++) window[list][win_wr_row][8 * int'(win_wr_slot) + k] <= win_wr_data[k];
  end

  // read one sample of a list's window
  function automatic int sample(input int list, input int row, input int x, input int ring_offset);
    int clamped;
    int ring_column;
    logic [29:0] word;
    if (row < 0 || row >= WINDOW_ROWS) begin
      $error("refine_group: list %0d window row %0d out of range", list, row);
      return 0;
    end
    clamped = x < 0 ? 0 : (x > int'(pic_width) - 1 ? int'(pic_width) - 1 : x);
    ring_column = (clamped + ring_offset) % RING_COLUMNS;
    word = window[list][row][ring_column / 3];
    return int'(word[(ring_column % 3) * 10 +: 10]);
  endfunction

  function automatic int bilinear(input int list, input int x, input int y, input mv_t mv,
                                  input int window_top, input int ring_offset);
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
    top    = (4 - fx) * sample(list, py - window_top, px, ring_offset)
             + fx * sample(list, py - window_top, px + 1, ring_offset);
    bottom = (4 - fx) * sample(list, py + 1 - window_top, px, ring_offset)
             + fx * sample(list, py + 1 - window_top, px + 1, ring_offset);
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

  // a search of list l reads target buffer l
  function automatic longint distortion(input int list, input step_cmd_t command, input mv_t mv);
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
        b = bilinear(list, int'(command.cu_x) + x, int'(command.cu_y) + y, mv, int'(command.window_top),
                     int'(command.ring_offset));
        difference = int'(target[list][int'(command.page) * 32 + t][k]) - int'(command.weight) * b;
        total += longint'(difference < 0 ? -difference : difference);
      end
    end
    return total;
  endfunction

  // one command at a time, from the two sides in turn
  // Side l moves list l, and a build of list l writes target buffer 1 - l.
  typedef enum logic [2:0] {IDLE, WAIT, BUILD_REQUEST, BUILD_RESPONSE, DONE} state_t;
  state_t       state;
  step_cmd_t    current;
  logic         list, prefer_list;
  step_result_t step_result;
  int           countdown;
  int           tile;
  int           tiles;

  wire take_list = cmd_valid[prefer_list] ? prefer_list : !prefer_list;

  assign cmd_ready   = {2{state == IDLE && !rst}} & {take_list, !take_list};
  assign result[0]   = step_result;
  assign result[1]   = step_result;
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
    result_valid <= '0;
    if (rst) begin
      state       <= IDLE;
      prefer_list <= 1'b0;
    end else begin
      case (state)
        IDLE: if (cmd_valid[take_list]) begin
          step_cmd_t command;
          command = cmd[take_list];
          if ($test$plusargs("trace"))
            $display("%0t group %0d: context %0d %s centre %0d,%0d step %0d page %0d build page %0d", $time,
                     take_list, command.context_id, command.kind == STEP_BUILD ? "build" : "search",
                     command.centre.x, command.centre.y, command.step_size, command.page, command.build_page);
          current     <= command;
          list        <= take_list;
          prefer_list <= !take_list;
          tiles   = 1 << (int'(command.log2_width) + int'(command.log2_height) - 5);
          tile    <= 0;
          if (command.kind == STEP_SEARCH) begin
            mv_t candidate [4];
            int  step;
            step = int'(command.step_size);
            candidate[0] = '{x: command.centre.x - 16'(step), y: command.centre.y};
            candidate[1] = '{x: command.centre.x + 16'(step), y: command.centre.y};
            candidate[2] = '{x: command.centre.x, y: command.centre.y - 16'(step)};
            candidate[3] = '{x: command.centre.x, y: command.centre.y + 16'(step)};
            step_result.context_id <= command.context_id;
            step_result.kind       <= command.kind;
            for (int k = 0; k < 4; k++)
              step_result.cost[k] <= 32'(distortion(int'(take_list), command, candidate[k]));
            step_result.centre_cost <= (take_list && command.with_centre)
                                       ? 32'(distortion(1, command, command.centre)) : 32'd0;
            countdown <= tiles + LATENCY;
            state     <= WAIT;
          end else begin
            step_result.context_id  <= command.context_id;
            step_result.kind        <= command.kind;
            step_result.cost        <= '0;
            step_result.centre_cost <= '0;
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
            b = bilinear(int'(list), int'(current.cu_x) + x, int'(current.cu_y) + y, current.centre,
                         int'(current.window_top), int'(current.ring_offset));
            target[!list][int'(current.build_page) * 32 + tile][k]
              <= 18'(32 * int'(o_resp_data[k]) - int'(current.weight) * b);
          end
          tiles = 1 << (int'(current.log2_width) + int'(current.log2_height) - 5);
          if (tile + 1 == tiles) state <= DONE;
          else begin
            tile  <= tile + 1;
            state <= BUILD_REQUEST;
          end
        end
        default: begin
          result_valid <= {list, !list};
          state        <= IDLE;
        end
      endcase
    end
  end

  // Exact evaluator reads of both lists. A block returns as two halves in
  // the second and third cycles after its request, so a list is not ready
  // again in the cycle after a grant.
  logic [1:0]                 ex_granted;
  logic [1:0]                 ex_half2;
  logic [1:0][7:0][10:0][9:0] ex_block;

  assign ex_req_ready = {2{!rst}} & ~ex_granted;
  assign port_busy    = |ex_req_valid || state != IDLE;

  always_ff @(posedge clk) begin
    ex_granted    <= rst ? 2'b00 : ex_req_valid & ex_req_ready;
    ex_half2      <= rst ? 2'b00 : ex_granted;
    ex_resp_valid <= rst ? 2'b00 : ex_granted | ex_half2;
    for (int l = 0; l < 2; l++) begin
      logic [7:0][10:0][9:0] held;
      held = ex_block[l];
      ex_resp_block[l] <= ex_granted[l] ? held[3:0] : held[7:4];
    end
    for (int l = 0; l < 2; l++)
      if (ex_req_valid[l] && ex_req_ready[l])
        for (int r = 0; r < 8; r++)
          for (int c = 0; c < 11; c++)
            ex_block[l][r][c] <= int'(ex_req_row[l]) + r < WINDOW_ROWS
                ? 10'(sample(l, int'(ex_req_row[l]) + r, int'($signed(ex_req_x[l])) + c,
                             int'(ex_req_ring_offset[l])))
                : 10'd0;
  end

endmodule
