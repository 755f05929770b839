// Parameter sets

module core_params
  import bcw_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                board_rst,

  // committed sets from the control domain
  input  logic                param_valid,
  input  logic [1:0]          param_index,
  input  param_set_t          param_value,

  // jobs that use each set
  input  logic                job_start,
  input  logic [1:0]          job_start_set,
  input  logic                job_finish,
  input  logic [1:0]          job_finish_set,

  output param_set_t [3:0]    active,
  output logic [3:0]          pending
);

  // take the register reset values
  function automatic param_set_t reset_set();
    param_set_t value;
    logic [15:0][7:0] class_bits;
    value.lambda = 16'h0040;
    for (int class_index = 0; class_index < 16; class_index++)
      class_bits[class_index] = 8'(2 * class_index + 1);
    value.mvd_bits = class_bits;
    value.idx_bits = {8'd4, 8'd4, 8'd3, 8'd2, 8'd1};
    return value;
  endfunction

  param_set_t [3:0] waiting;
  logic [3:0][5:0]  in_flight;
  logic [3:0]       idle;

  // count jobs in flight per set
  // Register as well whether a set will have none, because the compare
  // drove the enables of every parameter register behind it.
  always_ff @(posedge clk) begin
    for (int set = 0; set < 4; set++) begin
      logic       started;
      logic       finished;
      logic [5:0] count;
      started  = job_start && job_start_set == 2'(set);
      finished = job_finish && job_finish_set == 2'(set);
      count    = in_flight[set] + {{5{finished && !started}}, started != finished};
      if (rst) count = '0;
      in_flight[set] <= count;
      idle[set]      <= count == '0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int set = 0; set < 4; set++)
      if (!rst && idle[set] != (in_flight[set] == '0)) $error("core_params: idle flag of set %0d out of date", set);
`endif

  // Decide a commit a cycle before it is made, so that the enables of the
  // parameter registers come straight from a flip-flop. The set stays
  // pending until then, and the launcher reports a start a cycle after it
  // decided on a set that was not pending, so a commit is not decided in
  // the cycle of a start. A set written again meanwhile is committed anew.
  logic [3:0] commit;

  always_ff @(posedge clk) begin
    for (int set = 0; set < 4; set++)
      commit[set] <= !board_rst && pending[set] && !(param_valid && param_index == 2'(set))
                     && (rst || (idle[set] && !(job_start && job_start_set == 2'(set))));
  end

  // Sets live on board_rst. After a core reset the control domain commits
  // all four again and keeps the core disabled until they have arrived. A
  // commit waits until no job uses the set.
  always_ff @(posedge clk) begin
    if (board_rst) begin
      for (int set = 0; set < 4; set++) begin
        active[set]  <= reset_set();
        waiting[set] <= reset_set();
      end
      pending <= '0;
    end else begin
      for (int set = 0; set < 4; set++) begin
        if (commit[set]) active[set] <= waiting[set];
        if (param_valid && param_index == 2'(set)) begin
          waiting[set] <= param_value;
          pending[set] <= 1'b1;
        end else if (commit[set]) begin
          pending[set] <= 1'b0;
        end
      end
    end
  end

endmodule
