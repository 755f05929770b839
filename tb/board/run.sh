#!/usr/bin/env bash
# Build and run the board control testbench
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build/board}/tb
mkdir -p "$out"
rows=${ROWS:-208}
rtl=${RTL:-rtl}

sources=(
  $rtl/bcw_pkg.sv
  $rtl/common/sync_bit.sv $rtl/common/sync_pulse.sv $rtl/common/reset_sync.sv $rtl/common/domain_reset_sync.sv
  $rtl/common/toggle_handshake.sv $rtl/common/async_fifo.sv
  $rtl/board/board_pll.sv $rtl/board/spi_slave.sv $rtl/board/register_file.sv
  $rtl/board/reset_sequencer.sv $rtl/board/counter_snapshot.sv $rtl/board/link_status.sv
  $rtl/board/board_control.sv $rtl/board/fallback_top.sv
  $rtl/link/link_tx.sv $rtl/link/link_tx_replay.sv $rtl/link/link_tx_phy.sv
  $rtl/sim/EHXPLLL.sv $rtl/sim/ECLKSYNCB.sv $rtl/sim/CLKDIVF.sv $rtl/sim/ODDRX2F.sv
  tb/board/board_tb.sv
)

# Keep each process in one C++ function. Verilator 5.046 otherwise splits the
# long main initial block away from the join state of its fork, and the C++
# does not compile.
echo "board-test: building in $out"
verilator --binary --timing --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style -DBCW_WINDOW_ROWS="$rows" \
  --top-module board_tb -Mdir "$out" -o board_tb "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "board-test: build failed" >&2; exit 1; }

echo "board-test: running"
"$out/board_tb" | tee "$out/run.log"

# top level with the receiver and a core stand-in
top_sources=(
  $rtl/bcw_pkg.sv $rtl/common/*.sv $rtl/board/*.sv $rtl/link/*.sv $rtl/sim/*.sv $rtl/bcw_top.sv
  tb/board/core_stub.sv tb/board/top_tb.sv
)

echo "board-test: building the top-level testbench in $out"
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -DBCW_WINDOW_ROWS="$rows" \
  --top-module top_tb -Mdir "$out/top" -o top_tb "${top_sources[@]}" > "$out/top_build.log" 2>&1 \
  || { tail -30 "$out/top_build.log"; echo "board-test: top-level build failed" >&2; exit 1; }

echo "board-test: running the top-level testbench"
"$out/top/top_tb" | tee "$out/top_run.log"

# pass only on a clean summary line from each
for log in run top_run; do
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$log.log" | tail -1)
  [[ -n $summary ]] || { echo "board-test: no summary line in $log.log" >&2; exit 1; }
  [[ $summary == *" 0 failed" ]] || { echo "board-test: failures in $log.log" >&2; exit 1; }
done
echo "board-test: passed"
