// Receive marker framing

module link_rx_framer (
  input  logic        clk,
  input  logic        rst,
  input  logic        board_rst,

  input  logic        aligned,
  input  logic        uniform,
  input  logic [47:0] word,
  input  logic        header_error,
  input  logic        clock_lost,

  output logic        retrain,
  output logic        framed,
  output logic        out_valid,
  output logic [47:0] out_word,
  output logic        flush,
  output logic        flush_clock_lost,
  output logic        link_up,
  output logic [15:0] host_job
);

  typedef enum logic [1:0] {HUNT, CHECK, FRAMED} state_t;

  state_t      state;
  logic [11:0] position;
  logic [47:0] word_late;
  logic        is_marker;

  // match the lateness of the uniform flag
  always_ff @(posedge clk) begin
    word_late <= word;
    is_marker <= word[31:0] == bcw_pkg::MARKER_PATTERN;
  end

  // Framing is declared at the second marker 4,096 words after the first, and
  // the words between the two are dropped. A missing marker, a header that
  // cannot be parsed or a lost clock sends the lanes back to training.
  always_ff @(posedge clk) begin
    retrain          <= 1'b0;
    out_valid        <= 1'b0;
    flush            <= 1'b0;
    flush_clock_lost <= clock_lost && !rst;
    link_up          <= 1'b0;
    out_word         <= word_late;
    if (board_rst)
      host_job <= 16'hFFFF;
    if (rst) begin
      state    <= HUNT;
      position <= '0;
    end else if (clock_lost || (header_error && state == FRAMED)) begin
      state   <= HUNT;
      retrain <= 1'b1;
      flush   <= 1'b1;
    end else begin
      position <= position + 12'd1;
      case (state)
        HUNT: begin
          if (!aligned) begin
            position <= '0;
          end else if (is_marker) begin
            state    <= CHECK;
            position <= 12'd1;
          end else if (!uniform) begin
            retrain <= 1'b1;
          end
        end

        CHECK: begin
          if (!aligned) begin
            state <= HUNT;
          end else if (position == '0) begin
            if (is_marker) begin
              state    <= FRAMED;
              link_up  <= 1'b1;
              host_job <= word_late[47:32];
            end else begin
              state   <= HUNT;
              retrain <= 1'b1;
            end
          end
        end

        default: begin
          if (position == '0) begin
            if (is_marker) begin
              host_job <= word_late[47:32];
            end else begin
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

endmodule
