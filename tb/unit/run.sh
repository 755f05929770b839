#!/usr/bin/env bash
# Unit testbenches of the cost section and window store
set -uo pipefail
cd "$(dirname "$0")/../.."

root=$PWD
build=$root/build/model/unit
rows=${ROWS:-208}
mkdir -p "$build"
benches=("$@")
(( ${#benches[@]} )) || benches=(cost_section window_store)

# list the RTL that each bench needs
sources_of() {
  case $1 in
    cost_section) echo rtl/core/registered_multiply.sv rtl/core/cost_section.sv ;;
    window_store) echo rtl/bcw_pkg.sv rtl/core/register_copy.sv rtl/core/group_bank.sv rtl/core/window_store.sv ;;
    *) return 1 ;;
  esac
}

make -s -C model || { echo "unit: model build failed"; echo "0 passed, 1 failed"; exit 1; }

total_passed=0
total_failed=0
for bench in "${benches[@]}"; do
  echo "unit: building $bench"
  sources=$(sources_of "$bench") || { echo "unit: no bench named $bench"; total_failed=$((total_failed + 1)); continue; }
  log=$build/$bench.build.log

  # a missing RTL file or a failed build counts as a failure
  missing=0
  for file in $sources; do
    [[ -f $file ]] || { echo "unit: $file is missing"; missing=1; }
  done
  if (( missing )) || ! verilator --cc --exe --build -j 4 -Wno-fatal --x-assign unique --x-initial unique \
      -CFLAGS "-O2 -std=c++17 -I$root/model -DWINDOW_ROWS=$rows" -DBCW_WINDOW_ROWS="$rows" -Mdir "$build/$bench" --top-module "$bench" -o "${bench}_tb" \
      $sources "tb/unit/${bench}_tb.cpp" "$root/model/bcw_model.cpp" > "$log" 2>&1; then
    (( missing )) || { tail -20 "$log"; echo "unit: $bench did not build, see $log"; }
    total_failed=$((total_failed + 1))
    continue
  fi

  # run it and take its closing count
  echo "unit: running $bench"
  start=$(date +%s)
  "$build/$bench/${bench}_tb" | tee "$build/$bench.log"
  status=${PIPESTATUS[0]}
  summary=$(tail -1 "$build/$bench.log")
  if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    total_passed=$((total_passed + BASH_REMATCH[1]))
    total_failed=$((total_failed + BASH_REMATCH[2]))
    (( status == 0 || BASH_REMATCH[2] > 0 )) || total_failed=$((total_failed + 1))
  else
    echo "unit: $bench ended without a count (exit $status)"
    total_failed=$((total_failed + 1))
  fi
  echo "unit: $bench took $(( $(date +%s) - start )) s"
done

echo "$total_passed passed, $total_failed failed"
(( total_failed == 0 ))
