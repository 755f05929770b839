# Design sources for synthesis and lint, packages first
rtl/bcw_pkg.sv
rtl/core/core_pkg.sv
rtl/core/group_pkg.sv
rtl/board/board_control.sv
rtl/board/board_pll.sv
rtl/board/counter_snapshot.sv
rtl/board/link_status.sv
rtl/board/register_file.sv
rtl/board/reset_sequencer.sv
rtl/board/spi_slave.sv
rtl/common/async_fifo.sv
rtl/common/domain_reset_sync.sv
rtl/common/reset_sync.sv
rtl/common/sync_bit.sv
rtl/common/sync_pulse.sv
rtl/common/toggle_handshake.sv
rtl/core/bcw_core.sv
rtl/core/bilinear_tile.sv
rtl/core/capture_copy.sv
rtl/core/core_ctu_buffer.sv
rtl/core/core_engine.sv
rtl/core/core_fifo.sv
rtl/core/core_ids.sv
rtl/core/core_index.sv
rtl/core/core_job_store.sv
rtl/core/core_launcher.sv
rtl/core/core_pages.sv
rtl/core/core_params.sv
rtl/core/core_records.sv
rtl/core/core_rx.sv
rtl/core/cost_section.sv
rtl/core/register_copy.sv
rtl/core/result_select.sv
rtl/core/emit_copy.sv
rtl/core/registered_multiply.sv
rtl/core/ring_first.sv
rtl/core/slice_select.sv
rtl/core/late_select.sv
rtl/core/lut_cell.sv
rtl/core/select_adder.sv
rtl/core/invert_adder.sv
rtl/core/two_tap.sv
rtl/core/two_tap_round.sv
rtl/core/group_bank.sv
rtl/core/refine_group.sv
rtl/core/target_buffer.sv
rtl/core/target_builder.sv
rtl/core/window_store.sv
rtl/link/link_rx.sv
rtl/link/link_rx_control.sv
rtl/link/link_rx_framer.sv
rtl/link/link_rx_lane.sv
rtl/link/link_rx_parser.sv
rtl/link/link_rx_train.sv
rtl/link/link_tx.sv
rtl/link/link_tx_replay.sv
rtl/link/link_tx_phy.sv
rtl/bcw_top.sv
