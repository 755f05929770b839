#!/usr/bin/env bash
# Top-level testbench run
# usage: tb/top/run.sh CASE_OR_SCENARIO [SEED] | ci | --build-only
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
name=${1:?usage: run.sh CASE_OR_SCENARIO [SEED]}
seed=${2:-1}
variant=${COVERAGE:+coverage}
variant=${variant:-plain}
[[ -n ${NETLIST:-} ]] && variant=netlist
scenarios="stalls crc_group lost_status lost_jobs clock_stop clock_stop_jobs drop_credit reset_receive reset_transmit reset_core param_commit credit_violation clock_loss_held reset_transmit_end result_replay replay_late reset_transmit_burst replay_draining ctu_overtake clock_stop_held reset_receive_clock_away reset_board_clock_stopped clock_watch_reset clock_watch_board relock_crc_error relock_marker_error relock_retrain_request reset_board_power_up"
scenarios+=" picture_start_crc picture_start_missed group_order status_interrupt credit_violation_held reset_board_training"
scenarios+=" reset_receive_training reset_receive_close"
scenarios+=" resume_without_picture_narrow resume_without_picture_wide resume_without_picture_long picture_switch_long"
scenarios+=" reset_receive_cut_jobs"
scenarios+=" reset_receive_cut_ctu reset_receive_cut_group"
scenarios+=" reset_receive_in_training"
scenarios+=" relock_drain_loss"

# The link scenarios run on cases that meet the 500 us limit, the credit violation and the overtake on the case whose
# host waits for a ring slot, the replay while draining on a case whose large CU outlasts the relock, and the receive
# reset with the clock away and the power-up reset on a short case whose host has sent every job while results are
# still owed and whose setup ends early.
scenario_case() {
  case $1 in
    credit_violation | ctu_overtake) echo ctu_order ;;
    replay_draining) echo page_contention ;;
    reset_receive_clock_away | reset_board_power_up) echo crossfade_ra ;;
    clock_loss_held | reset_transmit_end | reset_transmit_burst | result_replay | replay_late) echo small_nobcw_stream ;;
    picture_start_crc | picture_start_missed | group_order | status_interrupt) echo picture_switch_ra ;;
    credit_violation_held) echo ctu_order ;;
    resume_without_picture_narrow) echo picture_switch_ra_128 ;;
    resume_without_picture_wide) echo picture_switch_ra_384 ;;
    resume_without_picture_long | picture_switch_long) echo picture_switch_ra_640 ;;
    *) echo mixed_random_ra ;;
  esac
}

# A scenario of several pictures sends the later ones' cases after its own, in this order.
scenario_next_case() {
  case $1 in
    picture_start_crc | picture_start_missed) echo picture_switch_ld ;;
    resume_without_picture_narrow | resume_without_picture_wide) echo picture_switch_ld picture_switch_ra ;;
    resume_without_picture_long | picture_switch_long) echo picture_switch_ld picture_switch_ra_640 picture_switch_ra_640 ;;
  esac
}

# The power-up scenario starts every register and memory at all ones. The design's own simulation checks fire twice
# on that state before its resets take hold, so the run stops at the third error instead of the first.
if [[ $name == reset_board_power_up ]]; then
  PLUSARGS="+verilator+rand+reset+1 +verilator+error+limit+3 ${PLUSARGS:-}"
fi

# the CI entry runs the whole regression
if [[ $name == ci ]]; then
  exec "$root/tb/top/run_all.sh" "${PARALLEL:-4}"
fi

# resolve the test and its case
build_only=0
if [[ $name == --build-only ]]; then
  build_only=1
  test=none
elif [[ " $scenarios " == *" $name "* ]]; then
  test=$name
  case_file=${SCENARIO_CASE:-$root/tests/cases/$(scenario_case "$name").case}
elif [[ -f $name ]]; then
  test=case
  case_file=$(cd "$(dirname "$name")" && pwd)/$(basename "$name")
elif [[ -f $root/tests/cases/$name.case ]]; then
  test=case
  case_file=$root/tests/cases/$name.case
else
  echo "run.sh: no case or scenario named $name" >&2
  exit 2
fi

# window rows of the build follow the case, SAMPLE_BITS picks the search width
rows=${ROWS:-208}
if [[ $build_only == 0 ]]; then
  rows=$(awk '$1 == "picture" { print $5 }' "$case_file")
  [[ $rows == 208 || $rows == 224 ]] || { echo "run.sh: no window rows in $case_file" >&2; exit 2; }
fi
sample_bits=${SAMPLE_BITS:-10}
[[ $sample_bits == 10 || $sample_bits == 8 ]] || { echo "run.sh: SAMPLE_BITS must be 8 or 10" >&2; exit 2; }
build=$root/build/tb/top/$variant-$rows
[[ $sample_bits == 10 ]] || build+=-$sample_bits
mkdir -p "$build"

# build the model for scenarios that need other expected results
model=$root/build/tb/model/bcw_model
if [[ $test == param_commit || $build_only == 1 || $sample_bits != 10 ]]; then
  make -s -C "$root/model" BUILD="$root/build/tb/model" "$model" >/dev/null
fi

# design sources from the file list, then the I/O primitive models
if [[ -z ${RTL_FILES:-} ]]; then
  RTL_FILES=$(grep -v '^\s*#' "$root/rtl/files.f" | sed '/^\s*$/d; s#^#'"$root"'/#' | tr '\n' ' ')
  RTL_FILES+=" $(ls "$root"/rtl/sim/*.sv | tr '\n' ' ')"
fi
for file in $RTL_FILES; do
  [[ -f $file ]] || { echo "run.sh: missing RTL file $file" >&2; exit 2; }
done
tb_files="$root/tb/top/tb_top.sv"
cpp_files="$root/tb/top/tb_case.cpp $root/tb/top/tb_host.cpp $root/tb/top/tb_result.cpp $root/tb/top/tb_dpi.cpp"
cpp_files+=" $root/tb/top/tb_scenarios.cpp ${EXTRA_CPP:-}"

# rebuild when a source is newer than the binary, one build at a time
binary=$build/obj/Vtb_top
exec 9>"$build/build.lock"
flock 9
sources="$RTL_FILES $tb_files $cpp_files ${VERILATOR_EXTRA:-}"
stale=0
[[ -x $binary && -f $build/sources.txt && $(cat "$build/sources.txt") == "$sources" ]] || stale=1
for file in $RTL_FILES $tb_files $cpp_files "$root/tb/top/tb_bench.hpp" "$0"; do
  [[ $file -nt $binary ]] && stale=1
done

# A regression keeps the model it built, so that edits to the tree during the run do not mix two designs.
[[ -n ${KEEP_BUILD:-} && -x $binary && $build_only == 0 ]] && stale=0

# Remove the testbench objects when the shared header changes, because the generated makefile does not track it
# and objects of two layouts of Bench would be linked together.
if [[ $stale == 1 && $root/tb/top/tb_bench.hpp -nt $binary ]]; then
  rm -f "$build"/obj/tb_*.o
fi
if [[ $stale == 1 ]]; then
  echo "run.sh: building $variant testbench in $build"
  coverage_flags=()
  [[ $variant == coverage ]] && coverage_flags=(--coverage-line)
  start=$(date +%s)
  verilator --binary --timing -j "${BUILD_JOBS:-4}" -O3 --top-module tb_top --Mdir "$build/obj" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTITOP --timescale 1ps/1ps \
    -I"$root/rtl" -DBCW_WINDOW_ROWS=$rows -DBCW_SAMPLE_BITS=$sample_bits "${coverage_flags[@]}" ${VERILATOR_EXTRA:-} \
    -CFLAGS "${CXX_OPT:--O2} -std=c++17 -I$root/tb/top" \
    $RTL_FILES $tb_files $cpp_files >"$build/build.log" 2>&1 || {
      tail -40 "$build/build.log"
      echo "FAIL $name (build)"
      exit 1
    }
  echo "$sources" >"$build/sources.txt"
  echo "run.sh: built in $(( $(date +%s) - start )) s"
fi

flock -u 9
[[ $build_only == 1 ]] && exit 0

# run
[[ -f $case_file ]] || { echo "run.sh: missing case $case_file" >&2; exit 2; }
label=$(basename "$case_file" .case)
[[ $test == case ]] || label=$test
[[ $sample_bits == 10 ]] || label+=-$sample_bits-bit
work=$root/build/tb/top/runs/$label-$variant-$seed
mkdir -p "$work"

# Check a narrow build against the model's results at its width, because the
# committed expected results are for 10-bit samples.
if [[ $sample_bits != 10 ]]; then
  narrow=$work/$(basename "$case_file")
  sed "s#^samples \([^/]\)#samples $(dirname "$case_file")/\1#" "$case_file" >"$narrow"
  "$model" --sample-bits "$sample_bits" run "$narrow" >"${narrow%.case}.exp"
  printf '#!/bin/sh\nexec %s --sample-bits %s "$@"\n' "$model" "$sample_bits" >"$work/model.sh"
  chmod +x "$work/model.sh"
  case_file=$narrow
  model=$work/model.sh
fi

# narrow the later pictures' cases as the first
later_cases=()
[[ $test == case ]] || later_cases=($(scenario_next_case "$test"))
if (( ${#later_cases[@]} )); then
  next_cases=()
  for next_case in "${later_cases[@]}"; do
    next_case=$root/tests/cases/$next_case.case
    [[ -f $next_case ]] || { echo "run.sh: missing case $next_case" >&2; exit 2; }
    if [[ $sample_bits != 10 ]]; then
      narrow=$work/$(basename "$next_case")
      sed "s#^samples \([^/]\)#samples $(dirname "$next_case")/\1#" "$next_case" >"$narrow"
      "$root/build/tb/model/bcw_model" --sample-bits "$sample_bits" run "$narrow" >"${narrow%.case}.exp"
      next_case=$narrow
    fi
    next_cases+=("$next_case")
  done
  PLUSARGS="${PLUSARGS:-} +next_case=$(IFS=,; echo "${next_cases[*]}")"
fi
rm -f "$work/coverage.dat"
echo "run.sh: $test on $(basename "$case_file"), seed $seed"
start=$(date +%s)
log=$work/sim.log
set +e
(cd "$work" && "$binary" +test="$test" +case="$case_file" +seed="$seed" +model="$model" +work="$work" \
  ${TIMEOUT_US:+"+timeout_us=$TIMEOUT_US"} ${PLUSARGS:-}) 2>&1 | tee "$log"
set -e
elapsed=$(( $(date +%s) - start ))
if grep -q "^PASS $test\$" "$log"; then
  echo "PASS $label ($elapsed s)"
  exit 0
fi
echo "FAIL $label ($elapsed s, log $log)"
exit 1
