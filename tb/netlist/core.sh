#!/usr/bin/env bash
# Core bench on the synthesized core netlist
# usage: tb/netlist/core.sh [CASE ...]
# Synthesizes bcw_core alone as the whole-design flow does (8-bit samples
# unless SAMPLE_BITS says otherwise), writes it as Verilog and runs the
# core bench on it against the model. This checks what synthesis made of
# the core, the block RAM read bypasses that it forms included, which the
# RTL benches cannot see.
set -euo pipefail
cd "$(dirname "$0")/../.."

bits=${SAMPLE_BITS:-8}
rows=208
build=${NETLIST_CORE_BUILD:-build/tb/netlist-core}
cells=$(yosys-config --datdir)/ecp5
mkdir -p "$build"

cases=("$@")
(( ${#cases[@]} )) || cases=(tests/cases/crossfade_ra.case tests/cases/mixed_random_ra.case)
for case_file in "${cases[@]}"; do
  [[ -f $case_file ]] || { echo "FAIL netlist core: missing case $case_file"; exit 1; }
done

# synthesize the core with the whole-design flow's options
mapfile -t sources < <(grep -v '^\s*#' rtl/files.f | sed '/^\s*$/d')
netlist=$build/bcw_core_netlist.v
echo "netlist core: synthesizing bcw_core, $bits-bit samples"
yosys -q -l "$build/synth.log" -p "
  read_slang --best-effort-hierarchy --top bcw_core -DBCW_WINDOW_ROWS=$rows -DBCW_SAMPLE_BITS=$bits rtl/synth/ecp5_blackboxes.sv ${sources[*]}
  synth_ecp5 -top bcw_core
  write_verilog -noattr $build/bcw_core_yosys.v
" || { echo "FAIL netlist core (synthesis, see $build/synth.log)"; exit 1; }

# The cell library's DP16KD has no behaviour, so the block RAMs are renamed
# to the model in tb/netlist/dp16kd_sim.v, which starts empty: stop on any
# initial contents, then drop the INITVAL parameters.
if grep -qE "INITVAL_[0-9A-F]+\(320'h[0-9a-f]*[1-9a-f]" "$build/bcw_core_yosys.v"; then
  echo "FAIL netlist core: a block RAM has initial contents, which the model does not hold"
  exit 1
fi
sed -e 's/\bDP16KD #(/BCW_DP16KD #(/' -e '/\.INITVAL_[0-9A-F]*(/d' "$build/bcw_core_yosys.v" > "$netlist"
grep -q "BCW_DP16KD" "$netlist" || { echo "FAIL netlist core: no block RAM renamed"; exit 1; }

# build the bench on the netlist, without optimization as the top-level smoke test does
echo "netlist core: building the bench"
make -s -C model BUILD="$PWD/$build/model" "$PWD/$build/model/libbcw_model.a"
verilator --cc --exe --build -j "${BUILD_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-COMBDLY \
  -I"$cells" --top-module bcw_core -Mdir "$build/obj" -o core_bench \
  -CFLAGS "${CXX_OPT:--O0} -std=c++17 -I$PWD/model -DNETLIST_CORE" \
  "$netlist" "$cells/cells_sim.v" tb/netlist/mult18x18d_sim.v tb/netlist/dp16kd_sim.v \
  tb/core/core_bench.cpp "$PWD/$build/model/libbcw_model.a" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "FAIL netlist core (bench build, see $build/build.log)"; exit 1; }

# run each case against the model at the same width
passed=0
failed=0
for case_file in "${cases[@]}"; do
  log=$build/$(basename "$case_file" .case).log
  echo "netlist core: $case_file"
  if "$build/obj/core_bench" "$case_file" --sample-bits "$bits" > "$log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL netlist core: $case_file (log $log)"
  fi
  tail -2 "$log"
done
echo "netlist core: $passed passed, $failed failed"
(( failed == 0 && passed > 0 ))
