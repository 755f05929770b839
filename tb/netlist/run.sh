#!/usr/bin/env bash
# Smoke test of the synthesized netlist
# usage: tb/netlist/run.sh [CASE_OR_SCENARIO] [SEED]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
case_name=${1:-crossfade_ra}
seed=${2:-1}
build=$root/build/tb/netlist
cells=$(yosys-config --datdir)/ecp5
mkdir -p "$build"

# reuse the flow's synthesis when it is newer than every source, or the one given in NETLIST_JSON
json=${NETLIST_JSON:-$root/build/synth/bcw_top.json}
stale=0
[[ -f $json ]] || stale=1
for file in $(grep -v '^\s*#' "$root/rtl/files.f" | sed '/^\s*$/d'); do
  [[ -z ${NETLIST_JSON:-} && $root/$file -nt $json ]] && stale=1
done
if [[ $stale == 1 ]]; then
  json=$build/synth/bcw_top.json
  echo "netlist: synthesizing into $build/synth"
  start=$(date +%s)
  rm -f "$json"
  # The flow's own checks on size may fail while a netlist is still written, which is enough to simulate.
  if ! (cd "$root" && OUT=$build/synth flow/synth.sh) >"$build/synth.out" 2>&1; then
    tail -5 "$build/synth.out"
    [[ -f $json ]] || { echo "FAIL netlist (synthesis)"; exit 1; }
    echo "netlist: flow/synth.sh failed its checks, simulating its netlist anyway"
  fi
  echo "netlist: synthesized in $(( $(date +%s) - start )) s"
fi

# write the netlist as Verilog
netlist=$build/bcw_top_netlist.v
if [[ ! -f $netlist || $json -nt $netlist ]]; then
  yosys -q -p "read_json $json; write_verilog -noattr $build/bcw_top_yosys.v" \
    || { echo "FAIL netlist (netlist writing)"; exit 1; }
  # The cell library's DP16KD has no behaviour, so the block RAMs are
  # renamed to the model in tb/netlist/dp16kd_sim.v, which starts empty:
  # stop on any initial contents, then drop the INITVAL parameters.
  if grep -qE "INITVAL_[0-9A-F]+\(320'h[0-9a-f]*[1-9a-f]" "$build/bcw_top_yosys.v"; then
    echo "FAIL netlist: a block RAM has initial contents, which the model does not hold"
    exit 1
  fi
  sed -e 's/\bDP16KD #(/BCW_DP16KD #(/' -e '/\.INITVAL_[0-9A-F]*(/d' "$build/bcw_top_yosys.v" > "$netlist"
fi

# primitives that the cell library leaves out
models=$(ls "$root"/rtl/sim/*.sv | tr '\n' ' ')
grep -q "MULT18X18D" "$netlist" && models+=" $root/tb/netlist/mult18x18d_sim.v"
grep -q "BCW_DP16KD" "$netlist" && models+=" $root/tb/netlist/dp16kd_sim.v"
grep -q '\$_TBUF_' "$netlist" && models+=" $(yosys-config --datdir)/simcells.v"

# run the top-level testbench on the netlist
export RTL_FILES="$netlist $cells/cells_sim.v $models"
export VERILATOR_EXTRA="-I$cells -Wno-UNOPTFLAT -Wno-COMBDLY -DBCW_NETLIST"

# Compile the flat netlist model without optimization, because at -O2 its C++ takes hours to build.
export CXX_OPT=${CXX_OPT:--O0}
# The expected results follow the netlist's sample width, 8 bits as the
# flow synthesizes it unless SAMPLE_BITS says otherwise.
exec env COVERAGE= NETLIST=1 SAMPLE_BITS="${SAMPLE_BITS:-8}" "$root/tb/top/run.sh" "$case_name" "$seed"
