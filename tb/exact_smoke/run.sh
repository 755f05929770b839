#!/bin/sh
# Build and run the exact evaluator smoke bench. Arguments are plusargs.
# EXACT_RTL points the build at another copy of rtl/, for fault injection.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${EXACT_RTL:-$root/rtl}
build=${EXACT_BUILD:-$root/build/exact/smoke}
mkdir -p "$build"

echo "building exact_smoke from $rtl in $build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O1 \
  -I"$rtl" --top-module exact_smoke -Mdir "$build" -o exact_smoke \
  "$rtl/bcw_pkg.sv" "$rtl/core/register_copy.sv" "$rtl/core/exact_multiply.sv" "$rtl/core/exact_filter.sv" "$rtl/core/exact_list.sv" \
  "$rtl/core/exact_eval.sv" "$root/tb/exact_smoke/exact_smoke.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

echo "running exact_smoke $*"
"$build/exact_smoke" "$@" | tee "$build/run.log"
grep -Eq "^[1-9][0-9]* passed, 0 failed$" "$build/run.log"
