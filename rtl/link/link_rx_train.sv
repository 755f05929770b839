// Receive lane training

module link_rx_train #(
  parameter int LANES = 12
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               retrain,
  input  logic [LANES-1:0]   lane_locked,
  input  logic [LANES-1:0]   lane_mark_near,
  input  logic [4*LANES-1:0] word,

  output logic               lane_search,
  output logic               lane_advance,
  output logic               lane_capture,
  output logic               aligned,
  output logic               uniform
);

  typedef enum logic [1:0] {SEARCH, DESKEW, VERIFY, ALIGNED} state_t;

  state_t     state;
  logic       same;
  logic [LANES-1:1] differs;
  logic [4:0] dwell;
  logic [8:0] timer;
  logic [1:0] marks;
  logic       is_mark;

  // every lane carries the same training nibble, a cycle late
  for (genvar lane = 1; lane < LANES; lane++) begin : compare
    assign differs[lane] = word[4*lane +: 4] != word[3:0];
  end

  assign same = ~|differs;

  always_ff @(posedge clk) begin
    uniform <= same;
    is_mark <= same && word[3:0] == 4'hE;
  end

  // Lanes stay in search for 32 words at each bit offset, which holds a
  // whole 16-nibble period. The timeouts restart a search that cannot end.
  always_ff @(posedge clk) begin
    lane_search  <= 1'b0;
    lane_advance <= 1'b0;
    if (rst || retrain) begin
      state       <= SEARCH;
      dwell       <= '0;
      timer       <= '0;
      marks       <= '0;
      lane_search <= 1'b1;
    end else begin
      dwell <= dwell + 5'd1;
      timer <= timer + 9'd1;
      case (state)
        SEARCH: begin
          lane_advance <= dwell == 5'd31;
          if (&lane_locked) begin
            state <= DESKEW;
            timer <= '0;
          end else if (&timer) begin
            lane_search <= 1'b1;
          end
        end

        DESKEW: begin
          if (lane_capture) begin
            state        <= VERIFY;
            timer        <= '0;
            marks        <= '0;
          end else if (timer[6]) begin
            state       <= SEARCH;
            lane_search <= 1'b1;
          end
        end

        VERIFY: begin
          // skip the words still in the delay lines
          if (timer > 9'd4) begin
            if (!uniform || timer[6]) begin
              state       <= SEARCH;
              timer       <= '0;
              lane_search <= 1'b1;
            end else if (is_mark) begin
              marks <= marks + 2'd1;
              if (marks == 2'd2) state <= ALIGNED;
            end
          end
        end

        default: ;
      endcase
    end
  end

  assign aligned = state == ALIGNED;

  // Capture in the cycle that sees every mark, since the marks move on.
  assign lane_capture = state == DESKEW && &lane_mark_near && !rst && !retrain;

endmodule
