#!/bin/sh
# Build and run the link receiver and ECP5 model testbenches
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
build=${BUILD:-$root/build/rx}
mkdir -p "$build"

# receiver, two-state with Verilator
echo "link_rx: building the receiver testbench in $build"
verilator --binary --timing --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style -j 8 \
  --top-module link_rx_tb -Mdir "$build/obj_dir" \
  "$rtl/bcw_pkg.sv" "$rtl"/common/*.sv "$rtl"/sim/*.sv \
  "$rtl"/link/link_rx*.sv "$root/tb/link_rx/link_rx_tb.sv" \
  > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

echo "link_rx: running the receiver testbench"
"$build/obj_dir/Vlink_rx_tb" "$@" | tee "$build/link_rx_tb.log"

# models, four-state with Icarus
echo "link_rx: running the ECP5 model testbench"
iverilog -g2012 -o "$build/ecp5_models_tb.vvp" -s ecp5_models_tb \
  "$root/tb/link_rx/ecp5_models_tb.sv" "$rtl"/sim/*.sv
vvp -n "$build/ecp5_models_tb.vvp" | tee "$build/ecp5_models_tb.log"

# pass only on a summary line with no failure from each
receiver=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/link_rx_tb.log" || echo "missing")
models=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/ecp5_models_tb.log" || echo "missing")
echo "link_rx: receiver $receiver; models $models"
case "$receiver" in *" 0 failed") ;; *) exit 1 ;; esac
case "$models" in *" 0 failed") ;; *) exit 1 ;; esac
