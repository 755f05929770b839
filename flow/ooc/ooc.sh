#!/bin/sh
# Out-of-context synthesis and timing of a core unit
#
# Usage: flow/ooc/ooc.sh TOP [SEED] [NAME]
# Environment: SYNTH_OPTIONS (extra synth_ecp5 options), PLACER (heap or
# static), FREQ (MHz, default 160), DEFINES (extra read_slang options).
set -eu

top=$1
seed=${2:-1}
name=${3:-$top}
out=build/group/$name
mkdir -p "$out"

sources=$(grep -v '^#' flow/ooc/group.f | tr '\n' ' ')

echo "ooc: synthesizing $top into $out"
yosys -q -l "$out/synth.log" -p "
  read_slang --best-effort-hierarchy ${DEFINES:-} rtl/synth/ecp5_blackboxes.sv $sources --top $top
  synth_ecp5 -top $top ${SYNTH_OPTIONS:-} -json $out/$top.json
  tee -o $out/stat.txt stat
"

# Keep the figures of a run that misses the clock, then fail
echo "ooc: placing and routing $top, seed $seed"
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --freq "${FREQ:-160}" --placer "${PLACER:-heap}" --seed "$seed" \
  --json "$out/$top.json" --report "$out/report.json" \
  --log "$out/pnr.log" --quiet ${PNR_OPTIONS:-} || status=$?

echo "ooc: figures for $name"
python3 flow/ooc/figures.py "$out"
if [ "$status" -ne 0 ]; then
  echo "ooc: nextpnr failed with status $status, see $out/pnr.log"
  exit "$status"
fi
