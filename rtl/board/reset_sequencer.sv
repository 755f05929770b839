// Domain reset sequencer

module reset_sequencer #(
  parameter int ASSERT_CYCLES  = 32,
  parameter int RELEASE_CYCLES = 16
) (
  input  logic       clk,
  input  logic       rst,

  // receive, transmit and core, bits 0 to 2
  input  logic [2:0] request,
  input  logic [2:0] running,
  output logic [2:0] domain_reset,
  output logic [2:0] hold,
  output logic [2:0] in_progress,
  output logic [2:0] released,

  // transmit gearing restart
  output logic       tx_clock_stop,
  output logic       tx_divider_reset
);

  localparam int TX = 1;

  typedef enum logic [1:0] {IDLE, ASSERT, RELEASE} state_t;

  state_t     state;
  logic [2:0] pending;
  logic [2:0] active;
  logic [2:0] waiting;
  logic [5:0] count;

  // The board reset starts a sequence on every domain, so all of them leave
  // reset together and the transmit gearing is restarted once.
  always_ff @(posedge clk) begin
    released <= '0;

    if (rst) begin
      state            <= IDLE;
      pending          <= '1;
      active           <= '0;
      waiting          <= '0;
      count            <= '0;
      domain_reset     <= '1;
      hold             <= '1;
      tx_clock_stop    <= 1'b0;
      tx_divider_reset <= 1'b1;
    end else begin
      pending <= pending | request;

      case (state)
        IDLE: begin
          if (pending != 0) begin
            state        <= ASSERT;
            active       <= pending;
            pending      <= request;
            count        <= '0;
            hold         <= hold | pending;
            domain_reset <= domain_reset | pending;
          end
        end

        // Stop the edge clock, restart the divider and the output gearing,
        // then run the edge clock again, so the word clock starts in step.
        ASSERT: begin
          count <= count + 6'd1;
          if (active[TX]) begin
            if (count == 6'd2)  tx_clock_stop    <= 1'b1;
            if (count == 6'd6)  tx_divider_reset <= 1'b1;
            if (count == 6'd10) tx_divider_reset <= 1'b0;
            if (count == 6'd14) tx_clock_stop    <= 1'b0;
          end
          if (count == 6'(ASSERT_CYCLES - 1)) begin
            state        <= RELEASE;
            count        <= '0;
            domain_reset <= domain_reset & ~active;
          end
        end

        // let every domain leave reset before its crossings restart
        RELEASE: begin
          count <= count + 6'd1;
          if (count == 6'(RELEASE_CYCLES - 1)) begin
            state   <= IDLE;
            waiting <= waiting | active;
            active  <= '0;
          end
        end

        default: state <= IDLE;
      endcase

      // A domain whose clock is absent has not left reset yet, so it stays
      // held until it reports, and the other domains go on meanwhile.
      for (int domain = 0; domain < 3; domain++) begin
        if (waiting[domain] && running[domain] && !active[domain]) begin
          waiting[domain]  <= 1'b0;
          hold[domain]     <= 1'b0;
          released[domain] <= 1'b1;
        end
      end
    end
  end

  assign in_progress = pending | active | waiting;

endmodule
