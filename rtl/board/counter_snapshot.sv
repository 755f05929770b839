// Counter snapshot crossing

module counter_snapshot #(
  parameter int       COUNT      = 1,
  parameter bit [COUNT-1:0] ACCUMULATE = '1,
  parameter bit [COUNT-1:0] SURVIVE    = '0,
  parameter int       PERIOD     = 32,
  parameter int       TIMEOUT    = 1024
) (
  input  logic                   control_clk,
  input  logic                   control_rst,
  input  logic                   hold,
  output logic [COUNT-1:0][31:0] totals,
  output logic                   timed_out,

  input  logic                   domain_clk,
  input  logic                   domain_rst,
  input  logic [COUNT-1:0][31:0] counters
);

  localparam int TIMER_BITS = $clog2(PERIOD);

  logic [TIMER_BITS-1:0]  timer;
  logic                   request;
  logic                   ready;
  logic                   done;
  logic [COUNT-1:0][31:0] sample;
  logic [COUNT-1:0][31:0] base;

  // the domain side only answers, it takes no request
  /* verilator lint_off UNUSEDSIGNAL */
  logic                   domain_request;
  logic                   domain_request_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // ask for a sample every PERIOD control cycles
  always_ff @(posedge control_clk) begin
    if (control_rst || hold)
      timer <= '0;
    else
      timer <= timer + 1'b1;
  end

  assign request = timer == '0 && ready;

  toggle_handshake #(
    .REQUEST_WIDTH  (1),
    .RESPONSE_WIDTH (COUNT * 32),
    .TIMEOUT        (TIMEOUT)
  ) handshake (
    .source_clk                (control_clk),
    .source_rst                (control_rst || hold),
    .source_request            (request),
    .source_request_data       (1'b0),
    .source_ready              (ready),
    .source_done               (done),
    .source_response_data      (sample),
    .source_timed_out          (timed_out),
    .destination_clk           (domain_clk),
    .destination_rst           (domain_rst),
    .destination_request       (domain_request),
    .destination_request_data  (domain_request_data),
    .destination_response_data (counters)
  );

  // A reset of the domain alone restarts its counters, so the total at
  // that moment becomes the base that later samples are added to. Counters
  // that the domain keeps through its reset are left as they are.
  always_ff @(posedge control_clk) begin
    if (control_rst) begin
      totals <= '0;
      base   <= '0;
    end else if (hold) begin
      for (int index = 0; index < COUNT; index++) begin
        if (!SURVIVE[index]) begin
          base[index] <= ACCUMULATE[index] ? totals[index] : 32'd0;
          if (!ACCUMULATE[index])
            totals[index] <= '0;
        end
      end
    end else if (done) begin
      for (int index = 0; index < COUNT; index++)
        totals[index] <= base[index] + sample[index];
    end
  end

endmodule
