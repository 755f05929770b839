rtl/bcw_pkg.sv
rtl/core/group_pkg.sv
rtl/core/register_copy.sv
rtl/core/slice_select.sv
rtl/core/group_bank.sv
rtl/core/window_store.sv
