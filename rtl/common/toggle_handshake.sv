// Toggle request and acknowledge

module toggle_handshake #(
  parameter int REQUEST_WIDTH  = 1,
  parameter int RESPONSE_WIDTH = 1,
  parameter int TIMEOUT        = 1024,
  parameter int STAGES         = 2
) (
  // source side
  input  logic                      source_clk,
  input  logic                      source_rst,
  input  logic                      source_request,
  input  logic [REQUEST_WIDTH-1:0]  source_request_data,
  output logic                      source_ready,
  output logic                      source_done,
  output logic [RESPONSE_WIDTH-1:0] source_response_data,
  output logic                      source_timed_out,

  // destination side
  input  logic                      destination_clk,
  input  logic                      destination_rst,
  output logic                      destination_request,
  output logic [REQUEST_WIDTH-1:0]  destination_request_data,
  input  logic [RESPONSE_WIDTH-1:0] destination_response_data
);

  localparam int TIMER_BITS = $clog2(TIMEOUT + 1);

  logic                      request_toggle;
  logic                      acknowledge_seen;
  logic                      acknowledge_previous;
  logic [REQUEST_WIDTH-1:0]  request_hold;
  logic [TIMER_BITS-1:0]     timer;

  logic                      request_seen;
  logic                      acknowledge_toggle;
  logic                      answer;
  logic [RESPONSE_WIDTH-1:0] response_hold;

  // issue a request
  assign source_ready = (request_toggle == acknowledge_seen) && !source_rst;

  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      request_toggle <= 1'b0;
      request_hold   <= '0;
    end else if (source_request && source_ready) begin
      request_toggle <= ~request_toggle;
      request_hold   <= source_request_data;
    end
  end

  sync_bit #(.STAGES(STAGES)) acknowledge_sync (
    .clk(source_clk), .rst(source_rst),
    .in(acknowledge_toggle), .out(acknowledge_seen)
  );

  // collect the answer
  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      acknowledge_previous <= 1'b0;
      source_done          <= 1'b0;
      source_response_data <= '0;
    end else begin
      acknowledge_previous <= acknowledge_seen;
      source_done          <= acknowledge_seen != acknowledge_previous;
      if (acknowledge_seen != acknowledge_previous)
        source_response_data <= response_hold;
    end
  end

  // Never withdraw a late request. The flag only reports the wait, and the
  // owner must reset both sides together if it gives the request up.
  always_ff @(posedge source_clk) begin
    if (source_rst || request_toggle == acknowledge_seen)
      timer <= '0;
    else if (timer != TIMER_BITS'(TIMEOUT))
      timer <= timer + 1'b1;
  end

  assign source_timed_out = timer == TIMER_BITS'(TIMEOUT);

  // answer in the destination
  sync_bit #(.STAGES(STAGES)) request_sync (
    .clk(destination_clk), .rst(destination_rst),
    .in(request_toggle), .out(request_seen)
  );

  // Answer a cycle after the request is seen, so that the wide capture
  // enable starts at a register.
  always_ff @(posedge destination_clk) begin
    if (destination_rst) begin
      answer             <= 1'b0;
      acknowledge_toggle <= 1'b0;
      response_hold      <= '0;
    end else begin
      answer <= request_seen != acknowledge_toggle && !answer;
      if (answer) begin
        acknowledge_toggle <= ~acknowledge_toggle;
        response_hold      <= destination_response_data;
      end
    end
  end

  assign destination_request = answer && !destination_rst;

  // The hold registers cross without synchronizers. Each is read only while
  // the toggle protocol keeps it still, so only its skew to the toggle path
  // must be bounded (one period of the faster clock).
  assign destination_request_data = request_hold;

endmodule
