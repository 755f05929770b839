#!/usr/bin/env bash
# Four-state run of the top level after reset
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tb/icarus
mkdir -p "$build"

# design sources from the file list, then the I/O primitive models
files=$(grep -v '^\s*#' "$root/rtl/files.f" | sed '/^\s*$/d; s#^#'"$root"'/#' | tr '\n' ' ')
files+=" $(ls "$root"/rtl/sim/*.sv | tr '\n' ' ')"

echo "icarus: compiling"
start=$(date +%s)
iverilog -g2012 -s tb_reset_x -I"$root/rtl" -o "$build/tb_reset_x.vvp" $files "$root/tb/icarus/tb_reset_x.sv" \
  >"$build/compile.log" 2>&1 || { tail -30 "$build/compile.log"; echo "FAIL icarus_reset_x (compile)"; exit 1; }
echo "icarus: running"
vvp -n "$build/tb_reset_x.vvp" "$@" | tee "$build/sim.log"
echo "icarus: $(( $(date +%s) - start )) s"
grep -q "^PASS icarus_reset_x" "$build/sim.log"
