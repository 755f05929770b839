// Result select copy

// Each instance forms the build select of one word from the queue flags
// and registers it, so it can be placed beside that word. Held apart, its
// logic is not shared with the next state of the flags, which sits by the
// queues.
(* keep_hierarchy *)
module result_select (
  input  logic clk,
  input  logic rst,
  input  logic step_finished,
  input  logic build_finished,
  input  logic step_waiting,
  input  logic build_waiting,
  input  logic build_single,
  output logic take_build
);

  logic emit_build, step_waiting_next, build_waiting_next;

  // Form the waiting flags of the next cycle
  assign emit_build         = !step_waiting && build_waiting;
  assign step_waiting_next  = !rst && step_finished;
  assign build_waiting_next = !rst && (build_finished == emit_build ? build_waiting : build_finished || !build_single);

  always_ff @(posedge clk)
    take_build <= !step_waiting_next && build_waiting_next;

endmodule
