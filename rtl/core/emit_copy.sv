// Emit copy

// Forms the emit of the next cycle from the queue flags and registers it,
// so it can be placed beside the counts. Held apart, its logic is not
// shared with the next state of the flags, which sits by the queues.
(* keep_hierarchy *)
module emit_copy (
  input  logic clk,
  input  logic rst,
  input  logic step_finished,
  input  logic build_finished,
  input  logic step_waiting,
  input  logic build_waiting,
  input  logic build_single,
  output logic emit
);

  logic emit_build, step_waiting_next, build_waiting_next;

  assign emit_build         = !step_waiting && build_waiting;
  assign step_waiting_next  = !rst && step_finished;
  assign build_waiting_next = !rst && (build_finished == emit_build ? build_waiting : build_finished || !build_single);

  always_ff @(posedge clk)
    emit <= step_waiting_next || build_waiting_next;

endmodule
