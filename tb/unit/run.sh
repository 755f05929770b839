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
    cost_section) echo rtl/core/register_copy.sv rtl/core/select_adder.sv rtl/core/invert_adder.sv rtl/core/cost_section.sv ;;
    window_store) echo rtl/bcw_pkg.sv rtl/core/group_pkg.sv rtl/core/register_copy.sv rtl/core/slice_select.sv \
                       rtl/core/group_bank.sv rtl/core/window_store.sv ;;
    *) return 1 ;;
  esac
}

# build variants of a bench: sample bits and window rows for the store, sample bits for the cost section
variants_of() {
  case $1 in
    window_store) echo "10:208 10:224 8:208 8:224" ;;
    cost_section) echo "10:$rows 8:$rows" ;;
    *) echo "10:$rows" ;;
  esac
}

# the store's read latency, which its bench checks
latency=$(sed -n 's/^ *localparam int WINDOW_LATENCY *= *\([0-9][0-9]*\);.*/\1/p' rtl/core/group_pkg.sv)
[[ -n $latency ]] || { echo "unit: no WINDOW_LATENCY in rtl/core/group_pkg.sv"; echo "0 passed, 1 failed"; exit 1; }

make -s -C model || { echo "unit: model build failed"; echo "0 passed, 1 failed"; exit 1; }

total_passed=0
total_failed=0
for bench in "${benches[@]}"; do
  sources=$(sources_of "$bench") || { echo "unit: no bench named $bench"; total_failed=$((total_failed + 1)); continue; }
  for variant in $(variants_of "$bench"); do
    bits=${variant%%:*}
    variant_rows=${variant##*:}
    name=$bench
    [[ $bench == window_store ]] && name=${bench}_${bits}_${variant_rows}
    [[ $bench == cost_section ]] && name=${bench}_${bits}
    echo "unit: building $name"
    log=$build/$name.build.log
    overrides=(-GSAMPLE_BITS="$bits")

    # a missing RTL file or a failed build counts as a failure
    missing=0
    for file in $sources; do
      [[ -f $file ]] || { echo "unit: $file is missing"; missing=1; }
    done
    if (( missing )) || ! verilator --cc --exe --build -j 3 -Wno-fatal --x-assign unique --x-initial unique \
        -CFLAGS "-O2 -std=c++17 -I$root/model -DWINDOW_ROWS=$variant_rows -DSAMPLE_BITS=$bits -DWINDOW_LATENCY=$latency" \
        -DBCW_WINDOW_ROWS="$variant_rows" "${overrides[@]}" -Mdir "$build/$name" --top-module "$bench" -o "${bench}_tb" \
        $sources "tb/unit/${bench}_tb.cpp" "$root/model/bcw_model.cpp" > "$log" 2>&1; then
      (( missing )) || { tail -20 "$log"; echo "unit: $name did not build, see $log"; }
      total_failed=$((total_failed + 1))
      continue
    fi

    # run it and take its closing count
    echo "unit: running $name"
    start=$(date +%s)
    "$build/$name/${bench}_tb" | tee "$build/$name.log"
    status=${PIPESTATUS[0]}
    summary=$(tail -1 "$build/$name.log")
    if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
      total_passed=$((total_passed + BASH_REMATCH[1]))
      total_failed=$((total_failed + BASH_REMATCH[2]))
      (( status == 0 || BASH_REMATCH[2] > 0 )) || total_failed=$((total_failed + 1))
    else
      echo "unit: $name ended without a count (exit $status)"
      total_failed=$((total_failed + 1))
    fi
    echo "unit: $name took $(( $(date +%s) - start )) s"
  done
done

echo "$total_passed passed, $total_failed failed"
(( total_failed == 0 ))
