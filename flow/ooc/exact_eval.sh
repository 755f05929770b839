#!/bin/sh
# Out-of-context synthesis and place and route of the exact evaluator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${EXACT_BUILD:-$root/build/exact/ooc}
seed=${1:-1}
mkdir -p "$build"

# Synthesis keeps the hierarchy so that the keep_hierarchy modules (lists and
# register copies) are not flattened and merged.
echo "synthesizing exact_eval into $build"
sources="$root/rtl/synth/ecp5_blackboxes.sv $root/rtl/bcw_pkg.sv $root/rtl/core/register_copy.sv $root/rtl/core/exact_multiply.sv $root/rtl/core/exact_filter.sv $root/rtl/core/exact_list.sv $root/rtl/core/exact_eval.sv"
yosys -q -l "$build/synth.log" -p "read_slang --best-effort-hierarchy -I $root/rtl $sources --top exact_eval; \
  synth_ecp5 -top exact_eval -json $build/exact_eval.json; tee -o $build/synth_stat.txt stat"

# place and route at 160 MHz, a third above the core clock
echo "placing and routing exact_eval, seed $seed"
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 160 --seed "$seed" \
  --json "$build/exact_eval.json" --report "$build/report_$seed.json" --log "$build/pnr_$seed.log" \
  > /dev/null 2>&1 || status=$?

# summarize, and fail when nextpnr failed or timing was missed
grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|MULT18X18D|DP16KD|TRELLIS_RAMW):" "$build/pnr_$seed.log"
grep "Max frequency" "$build/pnr_$seed.log" | tail -1 || status=1
echo "nextpnr exit status $status"
exit $status
