#!/usr/bin/env bash
# Prove the carry-chain adders equal to their behavioural form
# ADDER_SOURCES points at another folder holding select_adder.sv,
# invert_adder.sv and ring_first.sv, for planted faults.
set -uo pipefail
cd "$(dirname "$0")/../.."

sources=${ADDER_SOURCES:-rtl/core}
build=build/group_smoke/adder_equiv
mkdir -p "$build"

passed=0
failed=0
for check in select_adder:12:0 select_adder:13:0 select_adder:15:0 select_adder:16:1 select_adder:18:1 \
             select_adder:19:1 select_adder:20:1 select_adder:33:0 invert_adder:16: invert_adder:17: \
             invert_adder:18: invert_adder:19: invert_adder:20: ring_first:4: ring_first:32:; do
  IFS=: read -r module width negate <<< "$check"
  parameters="-G WIDTH=$width${negate:+ -G NEGATE_A=$negate}"
  log=$build/$module-$width${negate:+-$negate}.log

  # flatten the CCU2C chain into its simulation model and prove it on a miter
  echo "adder equiv: $module, $width bits${negate:+, negate $negate}"
  yosys -l "$log" -q -p "
    read_slang $parameters rtl/synth/ecp5_blackboxes.sv $sources/$module.sv --top $module
    rename $module gate
    read_verilog -overwrite +/ecp5/cells_sim.v
    hierarchy -top gate
    proc
    flatten -wb gate
    opt_clean
    read_slang --no-synthesis-define $parameters $sources/$module.sv --top $module
    rename $module gold
    miter -equiv -flatten -make_assert gold gate miter
    hierarchy -top miter
    sat -verify -prove-asserts miter
  " > /dev/null 2>&1
  if grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
    passed=$((passed + 1))
  else
    echo "adder equiv: $module at $width bits is not proved, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
