#!/usr/bin/env bash
# Build and run the refinement group smoke benches in Verilator
# Arguments: [--seed N] [bench ...]. SMOKE_BENCHES points at another folder
# of bench sources, for planted faults, and SMOKE_BUILD moves the build.
# LIST and SAMPLE_BITS set the group's parameters (default 1 and 10).
set -uo pipefail
cd "$(dirname "$0")/../.."

seed=1
if [ "${1:-}" = "--seed" ]; then
  seed=$2
  shift 2
fi
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(refine_group_tb)
fi
sources=${SMOKE_BENCHES:-tb/group_smoke}
list=${LIST:-1}
sample_bits=${SAMPLE_BITS:-10}
build_root=${SMOKE_BUILD:-build/group_smoke}/list$list-bits$sample_bits
mapfile -t rtl < <(grep -v '^\s*#' tb/group_smoke/files.f | sed '/^\s*$/d')

passed=0
failed=0
for bench in "${benches[@]}"; do
  build=$build_root/$bench
  mkdir -p "$build"

  # build the bench
  echo "group smoke: building $bench from $sources, list $list, $sample_bits-bit samples"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O1 -j 3 \
      --top-module "$bench" -Mdir "$build/obj" -o "$bench" \
      -GLIST="$list" -GSAMPLE_BITS="$sample_bits" -DBCW_SAMPLE_BITS="$sample_bits" \
      "${rtl[@]}" "$sources/$bench.sv" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "group smoke: $bench does not build"
    failed=$((failed + 1))
    continue
  fi

  # run it and require the closing count with no failure
  echo "group smoke: running $bench, seed $seed"
  "$build/obj/$bench" +verilator+seed+"$seed" 2>&1 | tee "$build/run.log" \
    | awk -v prefix="$bench: " 'index($0, prefix) == 1 || (/^FAIL/ && ++shown <= 5) || /%Error|%Fatal/'
  status=${PIPESTATUS[0]}
  if [ $status -ne 0 ]; then
    echo "group smoke: $bench exited with status $status"
    failed=$((failed + 1))
  elif ! grep -Eq "^[1-9][0-9]* passed, 0 failed$" "$build/run.log"; then
    echo "group smoke: $bench ended without a clean closing count"
    failed=$((failed + 1))
  else
    grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/run.log"
    passed=$((passed + 1))
  fi
done

echo "group smoke: $passed benches passed, $failed failed"
[ "$failed" -eq 0 ]
