#!/usr/bin/env bash
# Refinement group smoke benches
# Arguments: [--seed N] [--standin] [bench ...]. --standin builds against the
# behavioural stand-ins in tb/group_smoke/standin instead of the RTL.
# SMOKE_BENCHES points at another folder of bench sources, for planted
# faults, SMOKE_FILES at another file list, SMOKE_BUILD moves the build and
# SMOKE_JOBS sets the compile jobs (default 3).
set -uo pipefail
cd "$(dirname "$0")/../.."

seed=1
files=${SMOKE_FILES:-tb/group_smoke/files.f}
label=${SMOKE_FILES:+$(basename "$files" .f)}
label=${label:-rtl}
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    --standin) files=tb/group_smoke/standin.f; label=standin; shift ;;
    *) break ;;
  esac
done
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(window_store_tb refine_group_tb refine_group_directed_tb)
fi
sources=${SMOKE_BENCHES:-tb/group_smoke}
build_root=${SMOKE_BUILD:-build/group_smoke}
mapfile -t rtl < <(grep -v '^\s*#' "$files" | sed '/^\s*$/d')

# sample widths, window rows and, for the directed bench, the list of each bench
configurations() {
  case "$1" in
    window_store_tb) echo "10:208 8:208 10:224 8:224" ;;
    refine_group_tb) echo "10:208 8:208" ;;
    refine_group_directed_tb) echo "10:208:1 10:208:0 8:208:1 8:208:0" ;;
    *) echo "10:208" ;;
  esac
}

passed=0
failed=0
for bench in "${benches[@]}"; do
  for configuration in $(configurations "$bench"); do
    IFS=: read -r bits rows list <<< "$configuration"
    name="$bench, $bits-bit samples, $rows rows${list:+, list $list}, $label"
    build=$build_root/${bench}_${bits}_${rows}${list:+_$list}_$label
    mkdir -p "$build"

    # build the bench
    echo "group smoke: building $name"
    if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O1 -j "${SMOKE_JOBS:-3}" \
        --top-module "$bench" -Mdir "$build/obj" -o "$bench" \
        -GSAMPLE_BITS="$bits" ${list:+-GLIST="$list"} +define+BCW_SAMPLE_BITS="$bits" +define+BCW_WINDOW_ROWS="$rows" \
        "${rtl[@]}" "$sources/group_bench_pkg.sv" "$sources/$bench.sv" > "$build/build.log" 2>&1; then
      tail -20 "$build/build.log"
      echo "group smoke: $name does not build"
      failed=$((failed + 1))
      continue
    fi

    # run it and require the closing count with no failure
    echo "group smoke: running $name, seed $seed"
    "$build/obj/$bench" +verilator+seed+"$seed" 2>&1 | tee "$build/run.log" \
      | awk -v prefix="$bench: " 'index($0, prefix) == 1 || (/^FAIL/ && ++shown <= 8) || /%Error|%Fatal/'
    status=${PIPESTATUS[0]}
    if [ "$status" -ne 0 ]; then
      echo "group smoke: $name exited with status $status"
      failed=$((failed + 1))
    elif ! grep -Eq "^[1-9][0-9]* passed, 0 failed$" "$build/run.log"; then
      echo "group smoke: $name ended without a clean closing count"
      failed=$((failed + 1))
    else
      grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/run.log"
      passed=$((passed + 1))
    fi

    # write too soon after a width change, which the store's check must stop
    if [ "$bench" = window_store_tb ] && [ "$label" = rtl ]; then
      echo "group smoke: running $name, early write"
      "$build/obj/$bench" +verilator+seed+"$seed" +early_write > "$build/early.log" 2>&1
      status=$?
      if [ "$status" -ne 0 ] && grep -q "cycles after the receive width changed" "$build/early.log"; then
        grep -m1 "cycles after the receive width changed" "$build/early.log"
        passed=$((passed + 1))
      else
        tail -5 "$build/early.log"
        echo "group smoke: $name, early write not reported (exit $status)"
        failed=$((failed + 1))
      fi
    fi
  done
done

echo "group smoke: $passed runs passed, $failed failed"
[ "$failed" -eq 0 ]
