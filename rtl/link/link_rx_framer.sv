// Receive marker framing

(* keep_hierarchy *)
module link_rx_framer (
  input  logic        clk,
  input  logic        rst,
  input  logic        board_rst,
  input  logic        hold,

  input  logic        aligned,
  input  logic        uniform,
  input  logic [47:0] word,
  input  logic [47:0] word_next,
  input  logic        header_error,
  input  logic        halt,
  input  logic        control_halt,
  input  logic        clock_lost,

  output logic        retrain,
  output logic        framed,
  output logic        out_valid,
  output logic [47:0] out_word,
  output logic [47:0] out_word_next,
  output logic        flush,
  output logic        flush_clock_lost,
  output logic        flush_quiet,
  output logic        link_up,
  output logic [15:0] host_job
);

  typedef enum logic [1:0] {HUNT, CHECK, FRAMED} state_t;

  state_t      state;
  logic [11:0] position;
  logic        position_zero;
  logic [47:0] word_late;
  logic        is_marker;
  logic [7:0]  marker_nibbles;
  logic        lanes_ready;

  // match the lateness of the uniform flag
  // The marker is matched nibble by nibble from the lanes' next nibbles,
  // which equal the nibbles while the lanes are aligned, the only time the
  // match is read.
  always_ff @(posedge clk) begin
    word_late <= word;
    for (int lane = 0; lane < 8; lane++)
      marker_nibbles[lane] <= word_next[4*lane +: 4] == bcw_pkg::MARKER_PATTERN[4*lane +: 4];
    is_marker <= &marker_nibbles;
  end

  assign out_word_next = word_late;

  // ignore the aligned flag in the cycle after a retrain, which still shows it
  assign lanes_ready = aligned && !retrain;

  // Framing is declared at the second marker 4,096 words after the first, and
  // the words between the two are dropped. Before framing, a word that is
  // neither uniform nor a marker, or a missing second marker, is a framing
  // loss, and so is a missing marker, a header that cannot be parsed or a
  // lost clock once framed. Each loss sends the lanes back to training with a
  // flush, which raises the event that asks the host to retrain. A packet
  // that the parser halts on has raised its own event, so the lanes go back
  // to training without a flush. A halt from the control domain (a retrain
  // request or a packet sent with no credit) has its status record there, so
  // its flush closes the open packet without an event. That halt is ignored
  // while the lanes wait for a marker, since the host trains then anyway,
  // and while the domain is held for its reset. The marker position is
  // flagged a cycle ahead (position_zero).
  always_ff @(posedge clk) begin
    retrain          <= 1'b0;
    out_valid        <= 1'b0;
    flush            <= 1'b0;
    flush_clock_lost <= clock_lost && !rst;
    flush_quiet      <= 1'b0;
    link_up          <= 1'b0;
    out_word         <= word_late;
    if (rst) begin
      state         <= HUNT;
      position      <= '0;
      position_zero <= 1'b1;
    end else if (clock_lost || (header_error && state == FRAMED)) begin
      state   <= HUNT;
      retrain <= 1'b1;
      flush   <= 1'b1;
    end else if (halt && state == FRAMED) begin
      state   <= HUNT;
      retrain <= 1'b1;
    end else if (control_halt && !hold && state != HUNT) begin
      state       <= HUNT;
      retrain     <= 1'b1;
      flush       <= 1'b1;
      flush_quiet <= 1'b1;
    end else begin
      position      <= position + 12'd1;
      position_zero <= &position;
      case (state)
        HUNT: begin
          if (!lanes_ready) begin
            position      <= '0;
            position_zero <= 1'b1;
          end else if (is_marker) begin
            state         <= CHECK;
            position      <= 12'd1;
            position_zero <= 1'b0;
          end else if (!uniform) begin
            retrain <= 1'b1;
            flush   <= 1'b1;
          end
        end

        CHECK: begin
          if (!lanes_ready) begin
            state <= HUNT;
          end else if (position_zero) begin
            if (is_marker) begin
              state   <= FRAMED;
              link_up <= 1'b1;
            end else begin
              state   <= HUNT;
              retrain <= 1'b1;
              flush   <= 1'b1;
            end
          end
        end

        default: begin
          if (position_zero) begin
            if (!is_marker) begin
              state   <= HUNT;
              retrain <= 1'b1;
              flush   <= 1'b1;
            end
          end else begin
            out_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  assign framed = state == FRAMED;

  // The host's job number survives a receive reset, so it is loaded apart
  // from that reset and never while the domain is held, which it is before
  // the reset arrives.
  logic host_load;

  assign host_load = !hold && !clock_lost && position_zero && is_marker
                  && ((state == CHECK && lanes_ready) || (state == FRAMED && !header_error && !halt));

  always_ff @(posedge clk) begin
    if (board_rst)
      host_job <= 16'hFFFF;
    else if (host_load)
      host_job <= word_late[47:32];
  end

`ifndef SYNTHESIS
  logic is_marker_live;

  always_ff @(posedge clk) is_marker_live <= word[31:0] == bcw_pkg::MARKER_PATTERN;

  always @(posedge clk) begin
    if (!rst && position_zero != (position == '0))
      $error("link_rx_framer: marker position flag out of date");
    if (!rst && (aligned || state == FRAMED) && is_marker != is_marker_live)
      $error("link_rx_framer: early marker match differs from the live one where it is read");
  end
`endif

endmodule
