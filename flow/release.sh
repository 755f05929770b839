#!/usr/bin/env bash
# Full-size runs for a release: place and route on four seeds, pack, flash image
set -uo pipefail

seeds=("$@")
(( ${#seeds[@]} )) || seeds=(1 2 3 4)
committed=${seeds[0]}
log=build/release
mkdir -p "$log"

# synthesize once, from a clean build of the netlist
ROWS=${ROWS:-208} flow/synth.sh || { echo "release: synthesis failed" >&2; exit 1; }

# check every clock crossing in the netlist
ROWS=${ROWS:-208} flow/crossings.sh > "$log/cdc-check.txt" 2>&1 ||
  { echo "release: crossing check failed, see $log/cdc-check.txt"; failed_cdc=1; }

# place and route every seed side by side
for seed in "${seeds[@]}"; do
  flow/pnr.sh "$seed" > "$log/pnr-seed$seed.txt" 2>&1 &
done
wait

# report every seed, the committed one first
failed=${failed_cdc:-0}
met=()
for seed in "${seeds[@]}"; do
  echo "== seed $seed"
  cat "build/pnr/seed$seed/summary.txt" 2>/dev/null || echo "no summary"
  python3 tools/cdc_report.py build/synth/crossings.json "build/pnr/seed$seed/route.json" \
    "build/pnr/seed$seed/report.json" "build/pnr/seed$seed/nextpnr.log" > "$log/cdc-report-seed$seed.txt" 2>&1 \
    || { echo "release: routed crossing report failed for seed $seed"; failed=1; }
  python3 tools/hold_check.py "build/pnr/seed$seed/route.json" > "$log/hold-seed$seed.txt" 2>&1 \
    || { echo "release: hold unchecked or failed for seed $seed"; failed=1; }
  if grep -q "pnr: nextpnr exit 0" "$log/pnr-seed$seed.txt" && ! grep -q MISSED "build/pnr/seed$seed/summary.txt"; then
    met+=("$seed")
  fi
done
echo "release: seeds meeting every clock: ${met[*]:-none}"
[[ " ${met[*]:-} " == *" $committed "* ]] || { echo "release: committed seed $committed does not meet timing"; failed=1; }
(( ${#met[@]} >= 2 )) || { echo "release: no second seed meets timing"; failed=1; }

# pack the bitstream and assemble the flash image from the committed seed
if [[ -f build/pnr/seed$committed/bcw_top.config ]]; then
  ecppack --compress "build/pnr/seed$committed/bcw_top.config" build/pnr/bcw_top.bit && echo "release: bitstream packed" || failed=1
  if [[ -x tools/flash_image.sh ]]; then
    tools/flash_image.sh build/pnr/bcw_top.bit || failed=1
  else
    echo "release: no flash image script"; failed=1
  fi
else
  echo "release: no routed configuration to pack"; failed=1
fi
exit $failed
