// Domain reset sequencer

module reset_sequencer #(
  parameter int CLOSE_CYCLES   = 2,
  parameter int HOLD_CYCLES    = 2,
  parameter int ASSERT_CYCLES  = 32,
  parameter int RELEASE_CYCLES = 16
) (
  input  logic       clk,
  input  logic       rst,

  // receive, transmit and core, bits 0 to 2
  input  logic [2:0] request,
  input  logic [2:0] running,
  output logic [2:0] domain_reset,
  output logic [2:0] close,
  output logic [2:0] hold,
  output logic [2:0] in_progress,
  output logic [2:0] released,

  // transmit gearing restart
  output logic       tx_clock_stop,
  output logic       tx_divider_reset
);

  localparam int TX = 1;

  // The receive word domain takes its reset asynchronously, because its
  // clock may be absent. The transmit and core domains take theirs on their
  // own clocks.
  localparam logic [2:0] ASYNCHRONOUS = 3'b001;

  typedef enum logic [1:0] {IDLE, HOLD, ASSERT, RELEASE} state_t;

  state_t     state;
  logic [2:0] pending;
  logic [2:0] active;
  logic [2:0] waiting;
  logic [2:0] entered;
  logic [5:0] count;

  // The board reset starts a sequence on every domain, so all of them leave
  // reset together and the transmit gearing is restarted once. The transmit
  // divider runs meanwhile, so that the transmit reset, which is asserted on
  // the word clock, takes effect.
  always_ff @(posedge clk) begin
    released <= '0;

    if (rst) begin
      state            <= IDLE;
      pending          <= '1;
      active           <= '0;
      waiting          <= '0;
      entered          <= '0;
      count            <= '0;
      domain_reset     <= '1;
      close            <= '1;
      hold             <= '1;
      tx_clock_stop    <= 1'b0;
      tx_divider_reset <= 1'b0;
    end else begin
      pending <= pending | request;
      entered <= (entered | (domain_reset & ~running)) & ~(state == IDLE ? pending : 3'b000);

      case (state)
        // A synchronous domain reset comes first, so that the domain side of
        // every handshake is in reset before the control side is, and sees
        // no toggle of its reset. The receive word domain's far sides close
        // first instead, and the hold follows on the control side.
        IDLE: begin
          if (pending != 0) begin
            state        <= HOLD;
            active       <= pending;
            pending      <= request;
            count        <= '0;
            close        <= close | pending;
            domain_reset <= domain_reset | (pending & ~ASYNCHRONOUS);
          end
        end

        // Let the close, and then the hold, pass their synchronizers in every
        // domain that reads them before the asynchronous reset arrives.
        HOLD: begin
          count <= count + 6'd1;
          if (count == 6'(CLOSE_CYCLES - 1))
            hold <= hold | active;
          if (count == 6'(CLOSE_CYCLES + HOLD_CYCLES - 1)) begin
            state        <= ASSERT;
            count        <= '0;
            domain_reset <= domain_reset | (active & ASYNCHRONOUS);
          end
        end

        // Stop the edge clock, restart the divider and the output gearing,
        // then run the edge clock again, so the word clock starts in step.
        // A domain that has not reported its reset keeps it asserted.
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
            domain_reset <= domain_reset & ~(active & entered);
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

      // A domain whose clock is absent reports neither its reset nor its
      // release, so it stays held, with a synchronous reset still asserted,
      // until the clock returns. The other domains go on meanwhile.
      for (int domain = 0; domain < 3; domain++) begin
        if (waiting[domain] && !active[domain]) begin
          if (domain_reset[domain] && entered[domain])
            domain_reset[domain] <= 1'b0;
          if (!domain_reset[domain] && running[domain]) begin
            waiting[domain]  <= 1'b0;
            close[domain]    <= 1'b0;
            hold[domain]     <= 1'b0;
            released[domain] <= 1'b1;
          end
        end
      end
    end
  end

  assign in_progress = pending | active | waiting;

endmodule
