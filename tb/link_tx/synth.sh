#!/bin/sh
# Synthesize the link transmitter alone and place it out of context
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/tx}
mkdir -p "$build"

echo "link_tx: synthesis"
yosys -q -l "$build/synth.log" -p "
  read_slang -D SYNTHESIS --best-effort-hierarchy --top link_tx_unit $root/rtl/synth/ecp5_blackboxes.sv \
    $root/rtl/bcw_pkg.sv $root/rtl/common/sync_bit.sv $root/rtl/common/async_fifo.sv \
    $root/rtl/common/reset_sync.sv $root/rtl/link/link_tx_replay.sv $root/rtl/link/link_tx.sv \
    $root/tb/link_tx/link_tx_unit.sv
  synth_ecp5 -top link_tx_unit -json $build/link_tx.json
  tee -o $build/synth_stat.txt stat
"
grep -E 'LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C|PFUMX|L6MUX21' "$build/synth_stat.txt"

# Time the word clock at 200 MHz (150 MHz with a third of margin) and the
# record queue's write side at 160 MHz. The word clock comes from a pin
# here, without the edge clock and the output gearing, and the pins are
# left to the placer. This run is for the unit alone, not for sign-off.
echo "link_tx: place and route"
cat > "$build/link_tx_clocks.py" <<PY
ctx.addClock("tx_word_clk", 200)
ctx.addClock("core_clk", 160)
PY
seed=${SEED:-1}
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$build/link_tx.json" \
  --lpf-allow-unconstrained --pre-pack "$build/link_tx_clocks.py" \
  --seed "$seed" --report "$build/pnr_report.json" --detailed-timing-report \
  -l "$build/pnr.log" -q || status=$?
grep -E 'Total LUT4s|Total DFFs|DP16KD|Max frequency' "$build/pnr.log" | tail -6
exit $status
