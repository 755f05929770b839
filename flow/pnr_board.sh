#!/usr/bin/env bash
# Place and route the board level with the core replaced by a stand-in
set -uo pipefail

# The search core does not fit the device, so this run checks the real I/O
# cells, pins, clocks and crossings of everything around it.
out=build/pnr-board
mkdir -p "$out"
mapfile -t sources < <(grep -v '^\s*#' rtl/files.f | sed '/^\s*$/d' | grep -v -e '^rtl/core/')
sources=(rtl/core/core_pkg.sv tb/board/core_stub.sv "${sources[@]}")

echo "pnr-board: synthesizing with the core stand-in"
yosys -l "$out/synth.log" -q -p "
  read_slang --top bcw_top -DBCW_WINDOW_ROWS=${ROWS:-208} rtl/synth/ecp5_blackboxes.sv ${sources[*]}
  synth_ecp5 -top bcw_top -json $out/bcw_top.json
" || { echo "pnr-board: synthesis failed"; exit 1; }

# place and route every seed side by side
seeds=("$@")
(( ${#seeds[@]} )) || seeds=(1 2 3 4)
for seed in "${seeds[@]}"; do
  NETLIST=$out/bcw_top.json OUT=$out/seed$seed THREADS=1 flow/pnr.sh "$seed" > "$out/seed$seed.txt" 2>&1 &
done
wait

status=0
for seed in "${seeds[@]}"; do
  echo "== seed $seed"
  grep -E "pnr:|MISSED|met$|TRELLIS|ERROR|hold" "$out/seed$seed.txt"
  grep -q "nextpnr exit 0" "$out/seed$seed.txt" || status=1
done
exit $status
