#!/usr/bin/env bash
# Core testbench: build and run on cases
set -euo pipefail
cd "$(dirname "$0")/../.."

# --behavioural-group replaces the refinement groups with the bench model
# (--behavioural is the same, since the groups are the only datapath units)
units=rtl
case "${1:-}" in
  --behavioural|--behavioural-group) units=behavioural; shift ;;
esac

# check the datapath units
mapfile -t core_sources < <(ls rtl/core/core_*.sv | grep -v core_pkg.sv)
if [ "$units" = rtl ] && [ ! -f rtl/core/refine_group.sv ]; then
  echo "core test: rtl/core/refine_group.sv is missing (--behavioural-group runs the bench model instead)"
  exit 1
fi
case "$units" in
  rtl) mapfile -t unit_sources < <(echo rtl/core/group_pkg.sv; ls rtl/core/*.sv | grep -v -e '/core_' -e '/bcw_core.sv' -e '/group_pkg.sv') ;;
  *) unit_sources=(rtl/core/invert_adder.sv rtl/core/register_copy.sv rtl/core/registered_multiply.sv rtl/core/ring_first.sv
                   rtl/core/select_adder.sv rtl/core/slice_select.sv tb/core/behavioural/refine_group.sv) ;;
esac
bench_flags=""
[ "$units" = behavioural ] && bench_flags="-DBEHAVIOURAL_GROUP"

# every case named, or every committed one and the fault scenarios
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(ls tests/cases/*.case 2>/dev/null)

  # the right-edge case must show a read that meets the next row's write in the RTL store
  for index in "${!runs[@]}"; do
    [ "$units" = rtl ] && [ "${runs[$index]}" = tests/cases/right_edge_next_row.case ] &&
      runs[index]+=" --want-right-meetings"
  done

  # two pictures of different widths in one stream, the second held back
  runs+=("tests/cases/narrow_picture.case tests/cases/right_edge_next_row.case --want-width-waits")

  # a link up before every CTU, the record queue released a cycle later each time
  runs+=("tests/cases/right_edge_next_row.case --aim-restart-credit")

  # a resume without the picture start, after a narrower and a wider picture,
  # and a window sent ahead of the epoch's picture start with or without it
  resumed="tests/cases/picture_switch_ld.case tests/cases/resume_after.case --want-all-freed"
  runs+=("tests/cases/resume_before_narrow.case $resumed --link-up 1 --resume-without-picture")
  runs+=("tests/cases/resume_before_wide.case $resumed --link-up 5 --resume-without-picture")
  runs+=("tests/cases/resume_before_narrow.case $resumed --link-up 1 --window-before-picture 9")
  runs+=("tests/cases/resume_before_narrow.case $resumed --link-up 1 --resume-without-picture --window-before-picture 9")

  scenario_case=tests/cases/picture_edges_rowchange.case
  for arguments in "--corrupt-group 4" "--corrupt-jobs 0" "--core-reset 60000" "--link-up 4" \
                   "--commit-every 997" "--rx-stall 60 --rec-stall 60 --seed 7" \
                   "--line-rate --rx-stall 0 --rec-stall 0"; do
    runs+=("$scenario_case $arguments")
  done
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "core test: no cases found"
  exit 1
fi

# CORE_BUILD moves the build folder, SAMPLE_BITS picks the search width
build_root=${CORE_BUILD:-build/core}
sample_bits=${SAMPLE_BITS:-10}

echo "core test: building the model library"
make -s -C model BUILD="$PWD/$build_root/model" "$PWD/$build_root/model/libbcw_model.a"

# build once per window height
build_bench() {
  local rows=$1 build=$build_root/$units-$1-$sample_bits
  mkdir -p "$build"
  echo "core test: building the bench with $units units, window rows $rows, $sample_bits-bit samples"
  verilator --cc --exe --build -j "${BUILD_JOBS:-4}" --assert -Wno-fatal -Wno-lint -Wno-style -DBCW_WINDOW_ROWS="$rows" \
    -DBCW_SAMPLE_BITS="$sample_bits" \
    --top-module bcw_core -Mdir "$build" -o core_bench \
    -CFLAGS "-O2 -std=c++17 -I$PWD/model $bench_flags" \
    rtl/bcw_pkg.sv rtl/core/core_pkg.sv "${core_sources[@]}" "${unit_sources[@]}" rtl/core/bcw_core.sv \
    tb/core/core_bench.cpp "$PWD/$build_root/model/libbcw_model.a" > "$build/build.log" 2>&1 || {
    tail -30 "$build/build.log"
    echo "core test: build failed"
    return 1
  }
}

passed=0
failed=0
built=""
for run in "${runs[@]}"; do
  read -r case_file arguments <<< "$run"
  if [ ! -f "$case_file" ]; then
    echo "core test: missing case $case_file"
    failed=$((failed + 1))
    continue
  fi
  rows=$(awk '$1 == "picture" {print $5}' "$case_file")
  if [ -z "$rows" ]; then
    echo "core test: no picture line in $case_file"
    failed=$((failed + 1))
    continue
  fi
  if [[ " $built " != *" $rows "* ]]; then
    build_bench "$rows"
    built="$built $rows"
  fi
  build=$build_root/$units-$rows-$sample_bits
  log="$build/$(basename "$case_file" .case)$(echo "$arguments" | sed 's#[^ ]*/##g; s/\.case//g' | tr -d ' -').log"
  # TRACE_DIR keeps a cycle trace of every run, named like its log
  trace_arguments=()
  if [ -n "${TRACE_DIR:-}" ]; then
    mkdir -p "$TRACE_DIR"
    trace_arguments=(--trace "$TRACE_DIR/$(basename "$log" .log).trace")
  fi
  echo "core test: $case_file $arguments"
  # shellcheck disable=SC2086
  if "$build/core_bench" "$case_file" $arguments --sample-bits "$sample_bits" "${trace_arguments[@]}" ${BENCH_ARGS:-} > "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -v "^core_bench: [0-9]* of" "$log" | tail -3
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
