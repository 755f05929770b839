#!/bin/sh
# Synthesize the link receiver alone and place it out of context
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/rx}
mkdir -p "$build"

# The top level builds the receiver with two words per queue entry. The
# hierarchy is read as the whole-design synthesis reads it, so that the
# keep_hierarchy modules are mapped on their own there and here alike.
words=${RXQ_WORDS:-1}
echo "link_rx: synthesis with $words word(s) per queue entry"
yosys -q -l "$build/synth.log" -p "
  read_slang -D SYNTHESIS --best-effort-hierarchy --top link_rx_unit -G RXQ_WORDS=$words \
    -v /usr/local/share/yosys/ecp5/cells_bb.v \
    $root/rtl/bcw_pkg.sv $root/rtl/common/sync_bit.sv $root/rtl/common/sync_pulse.sv \
    $root/rtl/common/toggle_handshake.sv $root/rtl/common/async_fifo.sv \
    $root/rtl/link/link_rx.sv $root/rtl/link/link_rx_lane.sv $root/rtl/link/link_rx_train.sv \
    $root/rtl/link/link_rx_framer.sv $root/rtl/link/link_rx_parser.sv \
    $root/rtl/link/link_rx_control.sv $root/rtl/common/reset_sync.sv \
    $root/tb/link_rx/link_rx_unit.sv
  synth_ecp5 -top link_rx_unit -json $build/link_rx.json
  tee -o $build/synth_stat.txt stat
"
grep -E 'LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C|PFUMX|L6MUX21|IDDRX2F|DELAYF' "$build/synth_stat.txt"

# Time the word clock at 200 MHz (150 MHz with a third of margin) and the
# core and control sides at their own 120 and 50 MHz, or the core side at
# CORE_MHZ (160 for a third of margin). The I/O primitives need placed pins,
# so the receive pins are placed and the few harness pins are left to the
# placer. This run is for the unit alone, not for sign-off.
core_mhz=${CORE_MHZ:-120}
echo "link_rx: place and route, core clock at $core_mhz MHz"
python3 "$root/tb/link_rx/pins_rx.py" "$build/link_rx.lpf"
cat > "$build/link_rx_clocks.py" <<PY
ctx.addClock("receiver.word_clk", 200)
ctx.addClock("core_clk", $core_mhz)
ctx.addClock("control_clk", 50)
PY
# The report also gives the arrival time at every register input, so that
# the paths behind the worst one can be read as well.
seed=${SEED:-1}
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$build/link_rx.json" \
  --lpf "$build/link_rx.lpf" --lpf-allow-unconstrained --pre-pack "$build/link_rx_clocks.py" \
  --seed "$seed" --report "$build/pnr_report.json" --detailed-timing-report \
  -l "$build/pnr.log" -q || status=$?
grep -E 'Total LUT4s|Total DFFs|DP16KD|Max frequency' "$build/pnr.log" | tail -6
exit $status
