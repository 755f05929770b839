#!/usr/bin/env bash
# Prove the carry chain rewrite and measure what it saves
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/carry_trim
mkdir -p "$build"
sources="rtl/synth/ecp5_blackboxes.sv rtl/core/select_adder.sv rtl/core/invert_adder.sv tests/cases/carry_trim/arithmetic.sv"
top=arithmetic
failed=0

# Derive the cell parameters under the miter before flattening the
# whitebox cell models, or every LUT takes its default table and any
# two netlists prove equal.
prove() {
  local gold=$1 gate=$2 log=$3
  yosys -l "$log" -q -p "
    read_verilog -overwrite +/ecp5/cells_sim.v
    read_json $gold
    rename $top gold
    read_json $gate
    rename $top gate
    miter -equiv -make_assert gold gate miter
    hierarchy -top miter
    flatten -wb miter
    select -assert-none miter/t:CCU2C miter/t:LUT4 miter/t:gold miter/t:gate
    sat -verify -prove-asserts miter
  " > /dev/null 2>&1
  grep -q "SAT proof finished - no model found: SUCCESS" "$log"
}

combs() {
  nextpnr-ecp5 --85k --package CABGA756 --json "$1" --pack-only 2>&1 \
    | sed -n 's/^Info:[[:space:]]*TRELLIS_COMB:[[:space:]]*\([0-9]*\)\/.*/\1/p'
}

# synthesize the chain shapes and rewrite them
echo "carry trim: synthesizing $top"
yosys -l "$build/synth.log" -q -p "
  read_slang $sources --top $top
  synth_ecp5 -top $top -json $build/gold.json
" > /dev/null 2>&1 || { echo "carry trim: FAIL synthesis, see $build/synth.log"; exit 1; }
summary=$(python3 flow/carry_trim.py "$build/gold.json" "$build/gate.json") || { echo "carry trim: FAIL rewrite"; exit 1; }
echo "$summary"

# need every rewrite kind, or the proof below is vacuous for it
for kind in "tails freed" "generating heads freed" "chains shifted" "first halves absorbed"; do
  count=$(grep -o "[0-9]* $kind" <<< "$summary" | cut -d' ' -f1)
  if [[ -z $count || $count -eq 0 ]]; then
    echo "carry trim: FAIL no chain exercised '$kind'"
    failed=$((failed + 1))
  fi
done

# prove the rewrite with every free carry as an input
cp "$build/gold.json" "$build/proof_gold.json"
cp "$build/gate.json" "$build/proof_gate.json"
python3 tb/carry_trim/free_carry.py "$build/proof_gold.json" "$build/proof_gate.json" $top
if prove "$build/proof_gold.json" "$build/proof_gate.json" "$build/proof.log"; then
  echo "carry trim: rewrite proved equal"
else
  echo "carry trim: FAIL rewrite not proved, see $build/proof.log"
  failed=$((failed + 1))
fi

# plant a wrong generator constant, then a wrong absorbed carry table, and
# expect the proof to fail on each
for plant in generator absorbed; do
  python3 - "$build/proof_gate.json" "$build/planted_gate.json" $top $plant <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
module = design["modules"][sys.argv[3]]
free = set(module["ports"]["free_carry"]["bits"])
sums = {name.split("$carry_trim_sum")[0] for name in module["cells"] if name.endswith("$carry_trim_sum")}
for name, cell in module["cells"].items():
    if cell["type"] != "CCU2C" or cell["connections"]["CIN"][0] not in free:
        continue
    init = cell["parameters"]["INIT0"].strip()
    if sys.argv[4] == "generator" and init in ("0000000000000000", "0000000000000001"):
        cell["parameters"]["INIT0"] = init[:-1] + ("1" if init[-1] == "0" else "0")
        break
    if sys.argv[4] == "absorbed" and name in sums:
        cell["parameters"]["INIT0"] = init[:-2] + ("1" if init[-2] == "0" else "0") + init[-1]
        break
else:
    sys.exit(f"carry trim: no {sys.argv[4]} half to plant a fault in")
json.dump(design, open(sys.argv[2], "w"))
PYTHON
  if [[ $? -ne 0 ]]; then
    echo "carry trim: FAIL could not plant the $plant fault"
    failed=$((failed + 1))
  elif prove "$build/proof_gold.json" "$build/planted_gate.json" "$build/planted-$plant.log"; then
    echo "carry trim: FAIL planted $plant fault was proved equal"
    failed=$((failed + 1))
  else
    echo "carry trim: planted $plant fault caught"
  fi
done

# pack both and expect fewer logic cells
before=$(combs "$build/gold.json")
after=$(combs "$build/gate.json")
if [[ -z $before || -z $after ]]; then
  echo "carry trim: FAIL no logic cell count from the packer"
  failed=$((failed + 1))
else
  echo "carry trim: logic cells $before before, $after after"
  [[ $after -lt $before ]] || { echo "carry trim: FAIL no logic cells saved"; failed=$((failed + 1)); }
fi

echo "carry trim: $failed failed"
[[ $failed -eq 0 ]]
