#!/usr/bin/env bash
# Top-level testbench regression
# usage: tb/top/run_all.sh [PARALLEL]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
parallel=${1:-4}
variant=${COVERAGE:+coverage}
variant=${variant:-plain}
scenarios="stalls crc_group lost_status lost_jobs clock_stop clock_stop_jobs drop_credit reset_receive reset_transmit reset_core param_commit credit_violation clock_loss_held reset_transmit_end result_replay replay_late reset_transmit_burst replay_draining ctu_overtake clock_stop_held reset_receive_clock_away reset_board_clock_stopped clock_watch_reset clock_watch_board relock_crc_error relock_marker_error relock_retrain_request reset_board_power_up"
scenarios+=" picture_start_crc picture_start_missed group_order status_interrupt credit_violation_held reset_board_training"
scenarios+=" reset_receive_training reset_receive_close"
scenarios+=" resume_without_picture_narrow resume_without_picture_wide resume_without_picture_long picture_switch_long"
scenarios+=" reset_receive_cut_jobs"
scenarios+=" reset_receive_cut_ctu reset_receive_cut_group"
scenarios+=" reset_receive_in_training"
scenarios+=" relock_drain_loss"
results=$root/build/tb/top/regression-$variant
rm -rf "$results"
mkdir -p "$results"

# Leave out the cases that only continue a core bench stream. Their jobs are
# numbered on from an earlier picture, and after the board reset the first
# job must be number 0.
stream_tails=" resume_after "

tests=()
for file in "$root"/tests/cases/*.case; do
  case_name=$(basename "$file" .case)
  [[ -e $file && $stream_tails != *" $case_name "* ]] && tests+=("$case_name")
done
if [[ ${#tests[@]} == 0 ]]; then
  echo "run_all.sh: no cases in tests/cases"
  echo "0 passed, 1 failed"
  exit 1
fi
tests+=($scenarios)

# build once, then run the tests side by side
echo "run_all.sh: building"
for rows in 208 224; do
  if ! ROWS=$rows "$root/tb/top/run.sh" --build-only >"$results/build-$rows.log" 2>&1; then
    tail -20 "$results/build-$rows.log"
    echo "0 passed, ${#tests[@]} failed"
    exit 1
  fi
done
[[ $variant == coverage ]] && rm -f "$root"/build/tb/top/runs/*-coverage-*/coverage.dat

start=$(date +%s)
# Give each test its own seed for skew and drift.
export KEEP_BUILD=1
for index in "${!tests[@]}"; do
  seed=$((index + 1))
  echo "${tests[$index]} $seed"
done | xargs -P "$parallel" -L1 sh -c \
  '"$1/tb/top/run.sh" "$3" "$4" >"$2/$3.log" 2>&1; tail -1 "$2/$3.log"' sh "$root" "$results"

# count outcomes from each log's last line
passed=0
failed=0
for test in "${tests[@]}"; do
  if tail -1 "$results/$test.log" | grep -q "^PASS "; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $test ($results/$test.log)"
  fi
done
echo "run_all.sh: $(( $(date +%s) - start )) s of simulation"

if [[ $variant == coverage ]]; then
  if ! python3 "$root/tb/top/coverage_report.py" "$root" "$root"/build/tb/top/runs/*-coverage-*/coverage.dat; then
    failed=$((failed + 1))
  fi
fi
echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
