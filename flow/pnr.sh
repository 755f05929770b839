#!/usr/bin/env bash
# Place and route the whole design on one seed
set -uo pipefail

seed=${1:?usage: pnr.sh SEED}
top=${TOP:-bcw_top}
netlist=${NETLIST:-build/synth/$top.placed.json}
out=${OUT:-build/pnr/seed$seed}
mkdir -p "$out"
[[ -f $netlist ]] || { echo "pnr: missing netlist $netlist" >&2; exit 1; }

# Place and route with every clock constrained by the LPF. The floorplan
# gives the block RAMs and multipliers their sites before placement. The
# heap placer's density cap must stay above the design's logic cell share,
# or its spreading never settles: at 0.75 a netlist with 93% of the logic
# cells did not finish one placer iteration in an hour.
# The heap placer's limit of tries per cell is lifted. nextpnr squares the
# cell count in a 32-bit int, which wraps above 46,340 cells and leaves the
# limit at 10,000, too few to legalise 1e64216 (runs/pnr-full-12.md).
# router1 is the default, because router2 never finished the whole design:
# it comes within a few dozen overused wires and then diverges.
echo "pnr: seed $seed, log in $out/nextpnr.log"
start=$(date +%s)
export ROUTE_DUMP=$out/route.json
export PLACE_DUMP=$out/placement.json
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$netlist" --lpf constraints/bcw_top.lpf \
  --placer "${PLACER:-heap}" --placer-heap-beta "${HEAP_BETA:-0.97}" \
  --placer-heap-cell-placement-timeout 0 --pre-place flow/floorplan.py \
  --router "${ROUTER:-router1}" --seed "$seed" --threads "${THREADS:-4}" \
  --report "$out/report.json" --placed-svg "$out/placed.svg" \
  --textcfg "$out/$top.config" --pre-route flow/pre_route.py --post-route flow/post_route.py \
  ${PNR_OPTIONS:-} > "$out/nextpnr.log" 2>&1
status=$?
echo "pnr: nextpnr exit $status after $(( $(date +%s) - start )) s"

# summarize timing and utilization whatever the exit status
python3 tools/pnr_summary.py "$out/nextpnr.log" "$out/report.json" | tee "$out/summary.txt"
summary=${PIPESTATUS[0]}
[[ $status -eq 0 && $summary -eq 0 ]]
