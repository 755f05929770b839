// Search core stand-in for the top-level board testbench

module bcw_core
  import bcw_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          board_rst,
  input  logic          rxq_valid,
  input  logic [1:0][1:0]  rxq_kind,
  input  logic [1:0][47:0] rxq_data,
  input  logic          rxq_second,
  input  logic          rxq_reset,
  input  logic          recq_ready,
  input  logic          param_valid,
  input  logic [1:0]    param_index,
  input  param_set_t    param_value,
  input  logic          core_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          rxq_ready,
  output logic          recq_valid,
  output logic [7:0]    recq_type,
  output logic [143:0]  recq_payload,
  output logic [31:0]   count_jobs_received,
  output logic [31:0]   count_results_sent,
  output logic [31:0]   count_results_flagged,
  output logic [31:0]   count_port_busy,
  output logic [31:0]   count_group_busy,
  output logic [31:0]   count_core_cycles,
  output logic          credit_violation
);

  // take every queue entry, send no records
  assign rxq_ready             = !rst;
  assign recq_valid            = 1'b0;
  assign recq_type             = '0;
  assign recq_payload          = '0;
  assign count_jobs_received   = '0;
  assign count_results_sent    = '0;
  assign count_results_flagged = '0;
  assign count_port_busy       = '0;
  assign count_group_busy      = '0;
  assign credit_violation      = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) count_core_cycles <= '0;
    else     count_core_cycles <= count_core_cycles + 32'd1;
  end

endmodule
