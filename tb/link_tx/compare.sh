#!/usr/bin/env bash
# Run the transmitter and its record queue cycle by cycle against their RTL at an earlier commit
# usage: tb/link_tx/compare.sh COMMIT [SEED] [CYCLES]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
commit=${1:?usage: compare.sh COMMIT [SEED] [CYCLES]}
seed=${2:-1}
cycles=${3:-2000000}
out=${BUILD:-$root/build/tx-compare}
rtl=${RTL:-$root/rtl}
mkdir -p "$out"

# rename the reference's modules so that both copies elaborate together
echo "compare: reference from $commit"
for file in link/link_tx link/link_tx_replay common/async_fifo; do
  git -C "$root" show "$commit:rtl/$file.sv" \
    | sed -E 's/\b(link_tx[a-z_]*|async_fifo[a-z_]*)\b/\1_reference/g' > "$out/$(basename "$file")_reference.sv"
done

echo "compare: building in $out"
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module compare_tb -Mdir "$out/obj" \
  -o compare_tb "$rtl/bcw_pkg.sv" "$rtl/common/sync_bit.sv" "$rtl/common/async_fifo.sv" "$rtl/link/link_tx.sv" \
  "$rtl/link/link_tx_replay.sv" "$out/async_fifo_reference.sv" "$out/link_tx_reference.sv" \
  "$out/link_tx_replay_reference.sv" "$root/tb/link_tx/compare_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "compare: build failed" >&2; exit 1; }

echo "compare: running seed $seed"
"$out/obj/compare_tb" +seed="$seed" +cycles="$cycles" | tee "$out/run-$seed.log"
grep -q "^PASS compare$" "$out/run-$seed.log"
