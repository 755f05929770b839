# behavioural stand-ins of the window store and the refinement group
rtl/bcw_pkg.sv
rtl/core/group_pkg.sv
tb/group_smoke/standin/window_store.sv
tb/group_smoke/standin/refine_group.sv
