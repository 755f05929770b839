// Receive lane training

(* keep_hierarchy *)
module link_rx_train #(
  parameter int LANES = 12
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               retrain,
  input  logic               gearing_wait,
  input  logic [LANES-1:0]   lane_locked,
  input  logic [LANES-1:0]   lane_mark_next,
  input  logic [4*LANES-1:0] word,
  input  logic [4*LANES-1:0] word_next,

  output logic               lane_search,
  output logic               lane_advance,
  output logic               lane_capture,
  output logic               aligned,
  output logic               uniform
);

  typedef enum logic [1:0] {SEARCH, DESKEW, VERIFY, ALIGNED} state_t;

  state_t     state;
  logic [LANES-1:1] neighbours_equal;
  logic       first_mark;
  logic [4:0] dwell;
  logic [8:0] timer;
  logic [1:0] marks;
  logic       is_mark;
  logic       marks_near;
  logic       locked;
  logic       settled;

  // every lane carries the same training nibble, a cycle late
  // Each lane is compared with its neighbour from the lanes' next nibbles,
  // and the flags are combined a cycle later. The next nibbles equal the
  // nibbles whenever the result is read, which is only once the word delays
  // have held for five words (see the check below).
  always_ff @(posedge clk) begin
    for (int lane = 1; lane < LANES; lane++)
      neighbours_equal[lane] <= word_next[4*lane +: 4] == word_next[4*(lane-1) +: 4];
    first_mark <= word_next[3:0] == 4'hE;
  end

  always_ff @(posedge clk) begin
    uniform <= &neighbours_equal;
    is_mark <= &neighbours_equal && first_mark;
  end

  // Gather the lane locks through a register, because the lanes sit far
  // apart along the pins. Search therefore ends a word after the last lane
  // locks, and a lane that locks ignores the advance steps meanwhile. The
  // lanes clear their locks a cycle after the search pulse, so the register
  // is cleared by the pulse and not read in its cycle, or a search would end
  // on the locks from before it.
  always_ff @(posedge clk) locked <= &lane_locked && !lane_search;

  // Skip the words still in the delay lines, which is a timer above 4,
  // flagged a cycle ahead. VERIFY starts with the timer at 0 and leaves
  // before it wraps, so the flag is exact there, where alone it is read.
  always_ff @(posedge clk) settled <= |timer[8:2] && !lane_capture;

  // Lanes stay in search for 32 words at each bit offset, which holds a
  // whole 16-nibble period. The timeouts restart a search that cannot end.
  // The gearing wait starts the search as a retrain does, in every cycle.
  always_ff @(posedge clk) begin
    lane_search  <= 1'b0;
    lane_advance <= 1'b0;
    if (rst || retrain || gearing_wait) begin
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
          if (locked && !lane_search) begin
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
          if (settled) begin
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

`ifndef SYNTHESIS
  logic [LANES-1:1] differs;
  logic             uniform_live;
  logic             is_mark_live;

  for (genvar lane = 1; lane < LANES; lane++) begin : compare
    assign differs[lane] = word[4*lane +: 4] != word[3:0];
  end

  always_ff @(posedge clk) begin
    uniform_live <= ~|differs;
    is_mark_live <= ~|differs && word[3:0] == 4'hE;
  end

  always @(posedge clk)
    if (!rst && state == VERIFY && settled != (timer > 9'd4))
      $error("link_rx_train: early timer flag out of date");

  always @(posedge clk)
    if (!rst && ((state == VERIFY && settled) || state == ALIGNED)
        && (uniform != uniform_live || is_mark != is_mark_live))
      $error("link_rx_train: early lane compare differs from the live one where it is read");

  // check that search ends only on locks taken after its pulse
  logic   locks_cleared;
  state_t state_previous;

  always_ff @(posedge clk) begin
    state_previous <= state;
    if (rst || lane_search) locks_cleared <= 1'b0;
    else if (~|lane_locked) locks_cleared <= 1'b1;
  end

  always @(posedge clk)
    if (!rst && state == DESKEW && state_previous == SEARCH && !locks_cleared)
      $error("link_rx_train: search ended on lane locks from before its pulse");
`endif

  // Capture in the cycle that sees every mark, since the marks move on. The
  // lanes flag their marks a cycle ahead, so that the flags from lanes far
  // apart meet in a register.
  always_ff @(posedge clk) marks_near <= &lane_mark_next;

  // Leave the reset and the gearing wait out. The reset overrides the
  // capture wherever the capture is used, and the wait's search pulse
  // clears the lanes' word delays a cycle later.
  assign lane_capture = state == DESKEW && marks_near && !retrain;

endmodule
