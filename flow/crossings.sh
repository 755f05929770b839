#!/usr/bin/env bash
# Clock crossing check of the synthesized design
set -euo pipefail

netlist=${NETLIST:-build/synth/bcw_top.json}
out=$(dirname "$netlist")
[[ -f $netlist ]] || { echo "crossings: missing netlist $netlist" >&2; exit 1; }

# The checker reads single cells, so the modules that synthesis kept whole
# are flattened first.
echo "crossings: flattening $netlist"
yosys -q -p "read_json $netlist; hierarchy -top bcw_top; setattr -mod -unset keep_hierarchy; setattr -unset keep_hierarchy *
  flatten -noscopeinfo; write_json $out/bcw_top_flat.json"

python3 tools/cdc_check.py "$out/bcw_top_flat.json" -D BCW_WINDOW_ROWS="${ROWS:-208}" --json "$out/crossings.json"
