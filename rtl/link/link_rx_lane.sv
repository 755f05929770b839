// Receive lane alignment

module link_rx_lane (
  input  logic       clk,
  input  logic       rst,

  input  logic [3:0] raw,
  input  logic       search,
  input  logic       advance,
  input  logic       capture,

  output logic       locked,
  output logic       mark_next,
  output logic [3:0] nibble,
  output logic [3:0] nibble_next,
  output logic [1:0] offset,
  output logic [1:0] word_delay
);

  localparam logic [3:0] MARK_NIBBLE = 4'hE;

  logic [3:0] current;
  logic [3:0] previous;
  logic [3:0] aligned;
  logic [3:0] aligned_previous;
  logic [2:0] run;
  logic       alternates;
  logic [3:0] tap1;
  logic [3:0] tap2;
  logic [3:0] tap3;
  logic [7:0] window;
  logic [1:0] mark_position;

  // keep the previous word for the bit slip
  always_ff @(posedge clk) begin
    current  <= raw;
    previous <= current;
  end

  // slip by offset bits, oldest bit lowest
  assign window = {current, previous};

  always_ff @(posedge clk) begin
    aligned          <= window[{1'b0, offset} +: 4];
    aligned_previous <= aligned;
  end

  // lock on eight alternations of 0 and F
  assign alternates = (aligned == 4'h0 && aligned_previous == 4'hF) ||
                      (aligned == 4'hF && aligned_previous == 4'h0);

  always_ff @(posedge clk) begin
    if (rst || search) begin
      offset <= 2'd0;
      run    <= 3'd0;
      locked <= 1'b0;
    end else if (!locked) begin
      if (advance) begin
        offset <= offset + 2'd1;
        run    <= 3'd0;
      end else if (alternates) begin
        run <= run + 3'd1;
        if (run == 3'd7) locked <= 1'b1;
      end else begin
        run <= 3'd0;
      end
    end
  end

  // word delay line
  always_ff @(posedge clk) begin
    tap1 <= aligned;
    tap2 <= tap1;
    tap3 <= tap2;
  end

  // Find the mark nibble in the delay line. The position is a cycle old when
  // it is used, which is harmless because every lane is a cycle old. The
  // flag that training combines over the lanes is found a cycle earlier
  // still, from the nibble entering the delay line, so that the lanes' flags
  // can be gathered through a register.
  always_ff @(posedge clk) begin
    mark_next <= window[{1'b0, offset} +: 4] == MARK_NIBBLE || aligned == MARK_NIBBLE ||
                 tap1 == MARK_NIBBLE || tap2 == MARK_NIBBLE;
    mark_position <= aligned == MARK_NIBBLE ? 2'd0 :
                     tap1    == MARK_NIBBLE ? 2'd1 :
                     tap2    == MARK_NIBBLE ? 2'd2 : 2'd3;
  end

`ifndef SYNTHESIS
  logic mark_near;
  logic mark_next_late;

  always_ff @(posedge clk) begin
    mark_near      <= aligned == MARK_NIBBLE || tap1 == MARK_NIBBLE ||
                      tap2 == MARK_NIBBLE || tap3 == MARK_NIBBLE;
    mark_next_late <= mark_next;
  end

  always @(posedge clk)
    if (!rst && mark_next_late != mark_near)
      $error("link_rx_lane: early mark flag out of date");
`endif

  // delay so that the mark nibble leaves with the other lanes
  always_ff @(posedge clk) begin
    if (rst || search)
      word_delay <= 2'd0;
    else if (capture)
      word_delay <= mark_position;
  end

  always_ff @(posedge clk) begin
    case (word_delay)
      2'd0:    nibble <= aligned;
      2'd1:    nibble <= tap1;
      2'd2:    nibble <= tap2;
      default: nibble <= tap3;
    endcase
  end

  // Form the next nibble as well, from the delay line one step earlier, so
  // that the checks made across the lanes can start a cycle ahead. It
  // equals the nibble of the next cycle while the word delay holds, which
  // it does from a capture until the next search.
  always_ff @(posedge clk) begin
    case (word_delay)
      2'd0:    nibble_next <= window[{1'b0, offset} +: 4];
      2'd1:    nibble_next <= aligned;
      2'd2:    nibble_next <= tap1;
      default: nibble_next <= tap2;
    endcase
  end

endmodule
