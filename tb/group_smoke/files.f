rtl/bcw_pkg.sv
rtl/core/group_pkg.sv
rtl/core/register_copy.sv
rtl/core/weight_multiply.sv
rtl/core/cost_section.sv
rtl/core/bilinear_tile.sv
rtl/core/target_buffer.sv
rtl/core/target_builder.sv
rtl/core/refine_group.sv
tb/group_smoke/window_store_model.sv
