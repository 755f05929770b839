// Result select copy

// Each instance forms the result select of one word from the queue flags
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
  input  logic step_single,
  input  logic build_single,
  input  logic distance_0,
  input  logic distance_1,
  input  logic write_zero,
  output logic take_read,
  output logic take_build
);

  logic emit_build, step_waiting_next, build_waiting_next, emit_build_next, bypass_next;

  // Form the waiting flags of the next cycle
  assign emit_build         = !step_waiting && build_waiting;
  assign step_waiting_next  = !rst && (step_finished == step_waiting ? step_waiting : step_finished || !step_single);
  assign build_waiting_next = !rst && (build_finished == emit_build ? build_waiting : build_finished || !build_single);

  // Select the next result's source
  assign emit_build_next = !step_waiting_next && build_waiting_next;
  assign bypass_next     = step_finished && (rst ? write_zero : step_waiting ? distance_1 : distance_0);

  always_ff @(posedge clk) begin
    take_read  <= !emit_build_next && !bypass_next;
    take_build <= emit_build_next;
  end

endmodule
