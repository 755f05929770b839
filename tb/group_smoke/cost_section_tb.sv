// Cost section smoke bench

module cost_section_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  logic                   in_valid = 1'b0, in_first = 1'b0, in_last = 1'b0;
  logic signed [4:0]      in_weight = '0;
  logic [15:0][17:0]      in_target = '0;
  logic [15:0][11:0]      in_pred = '0;
  logic                   out_valid;
  logic [31:0]            out_cost;

  cost_section dut (.*);

  localparam int LATENCY = 9;

  // Count the clock edges
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Expected totals and result cycles in order
  longint expected [$];
  longint due [$];
  int passed = 0, failed = 0;

  always @(posedge clk) begin
    if (!rst && out_valid) begin
      if (expected.size() == 0) begin
        $display("FAIL: result with nothing expected");
        failed++;
      end else begin
        automatic longint want = expected.pop_front();
        automatic longint want_cycle = due.pop_front();
        if (longint'(out_cost) == want && cycle == want_cycle) passed++;
        else begin
          $display("FAIL: cost %0d in cycle %0d, expected %0d in cycle %0d", out_cost, cycle, want, want_cycle);
          failed++;
        end
      end
    end
  end

  function automatic int pick_weight(int k);
    case (k % 5)
      0: return 4;
      1: return 5;
      2: return 3;
      3: return 10;
      default: return -2;
    endcase
  endfunction

  initial begin
    repeat (4) @(posedge clk);
    rst = 1'b0;

    // Drive CUs of random length with random gaps, a half tile per cycle
    for (int cu = 0; cu < 400; cu++) begin
      automatic int tiles = 1 + $urandom_range(0, 20);
      automatic int weight = pick_weight(cu);
      automatic longint total = 0;
      automatic int halves;
      if (cu == 3) tiles = 512;
      halves = 2 * tiles;
      for (int t = 0; t < halves; t++) begin
        while ($urandom_range(0, 3) == 0) begin
          @(negedge clk);
          in_valid = 1'b0;
        end
        @(negedge clk);
        in_valid  = 1'b1;
        in_first  = (t == 0);
        in_last   = (t == halves - 1);
        in_weight = 5'(weight);
        for (int lane = 0; lane < 16; lane++) begin
          int target, pred, mode;
          mode = (cu < 20) ? cu % 4 : 4;
          case (mode)
            0: begin target = 40920;  pred = 0;    end
            1: begin target = -40920; pred = 4092; end
            2: begin target = 40920;  pred = 4092; end
            3: begin target = -40920; pred = 0;    end
            default: begin
              target = $urandom_range(0, 81840) - 40920;
              pred   = $urandom_range(0, 4092);
            end
          endcase
          in_target[lane] = 18'(target);
          in_pred[lane]   = 12'(pred);
          total += (target - weight * pred) < 0 ? -(target - weight * pred) : (target - weight * pred);
        end
        if (t == halves - 1) begin
          expected.push_back(total);
          due.push_back(cycle + LATENCY);
        end
      end
      @(negedge clk);
      in_valid = 1'b0;
      if (cu % 100 == 99) $display("cost_section_tb: %0d CUs driven", cu + 1);
    end

    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $display("FAIL: %0d results missing", expected.size());
      failed += expected.size();
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "cost_section_tb: %0d checks failed", failed);
    $finish;
  end

endmodule
