rtl/bcw_pkg.sv
rtl/core/group_pkg.sv
rtl/core/registered_multiply.sv
rtl/core/select_adder.sv
rtl/core/invert_adder.sv
rtl/core/two_tap.sv
rtl/core/two_tap_round.sv
rtl/core/cost_section.sv
rtl/core/register_copy.sv
rtl/core/capture_copy.sv
rtl/core/result_select.sv
rtl/core/emit_copy.sv
rtl/core/slice_select.sv
rtl/core/late_select.sv
rtl/core/lut_cell.sv
rtl/core/group_bank.sv
rtl/core/window_store.sv
rtl/core/bilinear_tile.sv
rtl/core/target_buffer.sv
rtl/core/target_builder.sv
rtl/core/refine_group.sv
