`timescale 1ps / 1ps
// Transmitter and record queue against a reference copy

module compare_tb;
  import bcw_pkg::*;

  localparam int CYCLES_DEFAULT = 2_000_000;

  // word clock at 200 MHz, core clock near 160 MHz so that the phases drift
  logic clk = 1'b0;
  logic core_clk = 1'b0;
  always #2500 clk = ~clk;
  always #3111 core_clk = ~core_clk;

  logic         rst = 1'b1;
  logic         board_rst = 1'b1;
  logic         core_rst = 1'b1;
  logic         write_valid = 1'b0;
  logic [135:0] write_data = '0;
  logic         status_valid = 1'b0;
  logic [7:0]   status_cause = '0;
  logic [15:0]  status_last_good_job = '0;
  logic [15:0]  status_host_last_job = '0;
  logic         retrain = 1'b0;
  logic         repeat_retrain = 1'b0;
  logic         replay_valid = 1'b0;
  logic [15:0]  replay_first = '0;

  // outputs of both copies, in the same order
  typedef struct packed {
    logic         write_ready;
    logic         record_valid;
    logic [7:0]   record_type;
    logic [127:0] record_payload;
    logic         record_ready;
    logic         status_done;
    logic [7:0]   link_byte;
    logic         link_up;
    logic         result_sent;
    logic         flagged_sent;
    logic         result_resent;
    logic         replay_refused;
  } outputs_t;

  outputs_t transmitter_out;
  outputs_t reference_out;
  logic     transmitter_result;

  // every output but the queue head, for the mismatch report
  function automatic logic [8:0] flags(input outputs_t value);
    return {value.write_ready, value.record_valid, value.record_ready, value.status_done, value.link_up,
            value.result_sent, value.flagged_sent, value.result_resent, value.replay_refused};
  endfunction

  // The core side resets with the board, a core clock later.
  always @(posedge core_clk) core_rst <= board_rst;

  // Write both record queues alike from the core side. The transmitter's
  // queue carries the result flag that the board forms as well.
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(137), .DEPTH_LOG2(4), .GROUP_BITS(35)) queue (
    .write_clk(core_clk), .write_rst(core_rst),
    .write_valid(write_valid), .write_ready(transmitter_out.write_ready),
    .write_data({write_data[135:128] == REC_RESULT, write_data}), .write_level(),
    .read_clk(clk), .read_rst(board_rst),
    .read_valid(transmitter_out.record_valid), .read_ready(transmitter_out.record_ready),
    .read_data({transmitter_result, transmitter_out.record_type, transmitter_out.record_payload})
  );

  async_fifo_reference #(.WIDTH(136), .DEPTH_LOG2(4)) queue_reference (
    .write_clk(core_clk), .write_rst(core_rst),
    .write_valid(write_valid), .write_ready(reference_out.write_ready),
    .write_data(write_data), .write_level(),
    .read_clk(clk), .read_rst(board_rst),
    .read_valid(reference_out.record_valid), .read_ready(reference_out.record_ready),
    .read_data({reference_out.record_type, reference_out.record_payload})
  );
  /* verilator lint_on PINCONNECTEMPTY */

  link_tx transmitter (
    .clk(clk), .rst(rst), .board_rst(board_rst),
    .record_valid(transmitter_out.record_valid), .record_ready(transmitter_out.record_ready),
    .record_result(transmitter_result),
    .record_type(transmitter_out.record_type), .record_payload(transmitter_out.record_payload),
    .status_valid(status_valid), .status_done(transmitter_out.status_done),
    .status_cause(status_cause), .status_last_good_job(status_last_good_job),
    .status_host_last_job(status_host_last_job),
    .retrain(retrain), .repeat_retrain(repeat_retrain),
    .replay_valid(replay_valid), .replay_first(replay_first),
    .link_byte(transmitter_out.link_byte), .link_up(transmitter_out.link_up),
    .result_sent(transmitter_out.result_sent), .flagged_sent(transmitter_out.flagged_sent),
    .result_resent(transmitter_out.result_resent), .replay_refused(transmitter_out.replay_refused)
  );

  link_tx_reference reference (
    .clk(clk), .rst(rst), .board_rst(board_rst),
    .record_valid(reference_out.record_valid), .record_ready(reference_out.record_ready),
    .record_type(reference_out.record_type), .record_payload(reference_out.record_payload),
    .status_valid(status_valid), .status_done(reference_out.status_done),
    .status_cause(status_cause), .status_last_good_job(status_last_good_job),
    .status_host_last_job(status_host_last_job),
    .retrain(retrain), .repeat_retrain(repeat_retrain),
    .replay_valid(replay_valid), .replay_first(replay_first),
    .link_byte(reference_out.link_byte), .link_up(reference_out.link_up),
    .result_sent(reference_out.result_sent), .flagged_sent(reference_out.flagged_sent),
    .result_resent(reference_out.result_resent), .replay_refused(reference_out.replay_refused)
  );

  // stimulus settings, changed between phases
  int unsigned record_rate;
  int unsigned credit_share;
  int unsigned replay_rate;
  int unsigned status_rate;
  int unsigned reset_rate;

  // Offer a record in some core cycles and hold it until the queue takes it.
  logic offer_taken = 1'b0;

  always @(posedge core_clk) offer_taken <= write_valid && reference_out.write_ready;

  always @(negedge core_clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
    end else if (!write_valid || offer_taken) begin
      write_valid <= $urandom % record_rate == 0;
      write_data  <= {$urandom % 8 < credit_share ? REC_CREDIT : REC_RESULT, random_payload()};
    end
  end

  function automatic logic [127:0] random_payload();
    logic [127:0] value;
    for (int word = 0; word < 4; word++) value[32 * word +: 32] = $urandom;
    value[23:16] = ($urandom % 4 == 0) ? 8'($urandom) : 8'd0;
    return value;
  endfunction

  // Aim a request at the edges of the held range and of the new numbers,
  // which is where the verdict changes.
  function automatic logic [15:0] aimed_request();
    logic [15:0] next;
    logic [15:0] oldest;
    next   = reference.next_number;
    oldest = reference.oldest;
    case ($urandom % 8)
      0: return oldest - 16'($urandom % 3) + 16'($urandom % 3);
      1: return next - 16'($urandom % 3) + 16'($urandom % 3);
      2: return reference.fresh_number - 16'($urandom % 2);
      3: return next - 16'($urandom % 300);
      4: return next - 16'd256 - 16'($urandom % 3) + 16'($urandom % 3);
      5: return 16'($urandom);
      default: return reference.again_number + 16'($urandom % 4);
    endcase
  endfunction

  int unsigned cycles;
  int unsigned board_hold = 0;
  int unsigned mismatches = 0;
  int unsigned count_bytes = 0;
  int unsigned count_sent = 0;
  int unsigned count_resent = 0;
  int unsigned count_refused = 0;
  int unsigned count_status = 0;
  int unsigned count_repeats = 0;
  int unsigned count_credits = 0;
  int unsigned count_resets = 0;
  int unsigned count_board_resets = 0;
  int unsigned count_full = 0;
  int unsigned count_verdict_writing = 0;
  int unsigned count_verdict_written = 0;
  int unsigned count_late_verdict = 0;
  logic [3:0]  recent_verdicts = '0;
  logic        numbered_before = 1'b0;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = CYCLES_DEFAULT;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("compare: %0d cycles, seed %0d", cycles, seed);

    record_rate  = 1;
    credit_share = 0;
    repeat (8) @(posedge clk);
    board_rst <= 1'b0;
    repeat (2) @(posedge clk);
    rst <= 1'b0;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      // change the mix every 50,000 cycles
      if (cycle % 50_000 == 0) begin
        record_rate  = 1 + $urandom % 40;
        credit_share = $urandom % 4;
        replay_rate  = 20 + $urandom % 2000;
        status_rate  = 2000 + $urandom % 40_000;
        reset_rate   = 20_000 + $urandom % 200_000;
        repeat_retrain <= $urandom % 3 == 0;
        $display("compare: cycle %0d, %0d bytes and %0d results sent, %0d resent, %0d refused, %0d mismatches",
                 cycle, count_bytes, count_sent, count_resent, count_refused, mismatches);
      end

      @(negedge clk);

      // status record, its fields taken with the request as the control side does
      if (!status_valid && $urandom % status_rate == 0) begin
        status_valid         <= 1'b1;
        status_cause         <= 8'($urandom % 8);
        status_last_good_job <= 16'($urandom);
        status_host_last_job <= 16'($urandom);
      end else if (!status_valid && $urandom % 500 == 0) begin
        status_last_good_job <= 16'($urandom);
        status_host_last_job <= 16'($urandom);
      end

      retrain      <= $urandom % 30_000 == 0;
      replay_valid <= !board_rst && $urandom % replay_rate == 0;
      replay_first <= aimed_request();

      // Reset the transmitter alone, and now and then the board, which
      // resets the transmitter and empties the queue as well. A board reset
      // lasts eight cycles at least, so that both queue pointers clear.
      if (board_rst) begin
        board_hold++;
        if (board_hold >= 8) board_rst <= $urandom % 4 != 0;
      end else if ($urandom % 1_000_000 == 0) begin
        board_rst  <= 1'b1;
        rst        <= 1'b1;
        board_hold = 0;
        count_board_resets++;
      end else if (rst) begin
        rst <= $urandom % 4 != 0;
      end else if ($urandom % reset_rate == 0) begin
        rst <= 1'b1;
        count_resets++;
      end

      @(posedge clk);
      #1;

      // compare every output in every cycle
      if (transmitter_out !== reference_out) begin
        mismatches++;
        if (mismatches <= 10)
          $display("MISMATCH at cycle %0d: byte %02x against %02x, flags %b against %b, queue head %0s", cycle,
                   transmitter_out.link_byte, reference_out.link_byte, flags(transmitter_out), flags(reference_out),
                   {transmitter_out.record_type, transmitter_out.record_payload}
                       == {reference_out.record_type, reference_out.record_payload} ? "same" : "differs");
      end

      if (reference_out.status_done) begin
        status_valid <= 1'b0;
        count_status++;
      end
      if (reference_out.link_byte != 8'h00) count_bytes++;
      if (reference_out.result_sent) count_sent++;
      if (reference.record_end && reference.kind[1]) count_repeats++;  // the repeat flag of the kind
      if (reference_out.result_resent) count_resent++;
      if (reference_out.replay_refused) count_refused++;
      if (reference.held[8] && reference.write_second) count_full++;
      if (reference_out.record_ready && reference_out.record_type == REC_CREDIT) count_credits++;

      // Count the meetings that the verdict and the replay flags must handle:
      // a verdict in the cycle in which a result is numbered or the cycle
      // after, and a replayed record ending just after a verdict.
      begin
        logic verdict;
        logic numbered;
        verdict  = replay_valid && !rst;
        numbered = reference_out.record_ready && reference_out.record_type == REC_RESULT;
        if (verdict && numbered) count_verdict_writing++;
        if (verdict && numbered_before) count_verdict_written++;
        if (reference_out.result_resent && recent_verdicts != '0) count_late_verdict++;
        recent_verdicts = {recent_verdicts[2:0], verdict};
        numbered_before = numbered;
      end
    end

    $display("compare: %0d cycles, %0d results sent, %0d resent, %0d refused, %0d status records, %0d repeats, %0d credits",
             cycles, count_sent, count_resent, count_refused, count_status, count_repeats, count_credits);
    $display("compare: %0d transmit resets, %0d board resets, %0d results written into a full buffer", count_resets,
             count_board_resets, count_full);
    $display("compare: verdicts %0d in a numbering cycle and %0d after one, %0d replays ending within four cycles of one",
             count_verdict_writing, count_verdict_written, count_late_verdict);
    if (mismatches == 0 && count_sent > 0 && count_resent > 0 && count_refused > 0 && count_repeats > 0 && count_full > 0
        && count_verdict_writing > 0 && count_verdict_written > 0 && count_late_verdict > 0) begin
      $display("PASS compare");
    end else begin
      $display("FAIL compare: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
