#!/usr/bin/env bash
# Out-of-context timing of one core control unit
# usage: flow/ooc/unit.sh TOP [SEED]
set -uo pipefail

top=${1:?usage: unit.sh TOP [SEED]}
seed=${2:-1}
out=build/ooc-core/$top/seed-$seed
mkdir -p "$out"

# synthesize from the whole file list, keeping the hierarchy
mapfile -t sources < <(grep -v '^\s*#' rtl/files.f | sed '/^\s*$/d')
echo "unit: synthesizing $top into $out"
yosys -q -l "$out/synth.log" -p "
  read_slang --best-effort-hierarchy -DBCW_WINDOW_ROWS=208 rtl/synth/ecp5_blackboxes.sv ${sources[*]} --top $top
  synth_ecp5 -top $top -nowidelut -json $out/$top.json
  tee -o $out/stat.txt stat
" > /dev/null || { echo "unit: synthesis of $top failed, see $out/synth.log"; exit 1; }

# place and route at 160 MHz, a third above the core clock
# router1 is the router of the whole-design flow. router2 clears the
# overused wires of a dense unit by detouring its critical nets, and gave
# figures up to 30 MHz below router1 on the same placements.
# The detailed report gives the arrival time at every register input, not
# only on the worst path.
echo "unit: placing and routing $top, seed $seed"
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 160 \
  --placer heap --router "${ROUTER:-router1}" --seed "$seed" \
  --json "$out/$top.json" --report "$out/report.json" --detailed-timing-report \
  --log "$out/pnr.log" --quiet || status=$?

python3 flow/ooc/figures.py "$out" | tee "$out/figures.txt"
exit "$status"
