#!/bin/sh
# Build and run the link receiver and ECP5 model testbenches
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
build=${BUILD:-$root/build/rx}
mkdir -p "$build"

# receiver, two-state with Verilator, with one and two words per queue entry
for words in 1 2; do
  echo "link_rx: building the receiver testbench with $words word(s) per queue entry in $build"
  verilator --binary --timing --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style -j 8 \
    --top-module link_rx_tb -GRXQ_WORDS=$words -Mdir "$build/obj_dir_$words" \
    "$rtl/bcw_pkg.sv" "$rtl"/common/*.sv "$rtl"/sim/*.sv \
    "$rtl"/link/link_rx*.sv "$root/tb/link_rx/link_rx_tb.sv" \
    > "$build/verilator_$words.log" 2>&1 || { cat "$build/verilator_$words.log"; exit 1; }

  echo "link_rx: running the receiver testbench with $words word(s) per queue entry"
  "$build/obj_dir_$words/Vlink_rx_tb" "$@" | tee "$build/link_rx_tb_$words.log"
done

# models, four-state with Icarus
echo "link_rx: running the ECP5 model testbench"
iverilog -g2012 -o "$build/ecp5_models_tb.vvp" -s ecp5_models_tb \
  "$root/tb/link_rx/ecp5_models_tb.sv" "$rtl"/sim/*.sv
vvp -n "$build/ecp5_models_tb.vvp" | tee "$build/ecp5_models_tb.log"

# pass only on a summary line with no failure from each
status=0
for log in link_rx_tb_1 link_rx_tb_2 ecp5_models_tb; do
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$log.log" || echo "missing")
  echo "link_rx: $log $summary"
  case "$summary" in *" 0 failed") ;; *) status=1 ;; esac
done
exit $status
