#!/usr/bin/env bash
# Flattened netlist with reset nets on globals
# usage: flow/global_resets.sh NETLIST OUT [NETS]
set -euo pipefail

netlist=${1:?usage: global_resets.sh NETLIST OUT [NETS]}
out=${2:?usage: global_resets.sh NETLIST OUT [NETS]}
nets=${3:-core_rst,core_board_rst,control.control_rst}
work=$(dirname "$out")
mkdir -p "$work"

# open the freed carry ends, flatten, and free them again
python3 flow/global_resets.py --open-outputs "$netlist" "$work/open.json"
yosys -q -p "
  read_json $work/open.json
  hierarchy -top bcw_top
  setattr -mod -unset keep_hierarchy
  setattr -unset keep_hierarchy */*
  flatten -noscopeinfo
  delete t:\$scopeinfo
  write_json $work/flat.json
"
python3 flow/carry_trim.py "$work/flat.json" "$work/flat.trim.json"

# buffer the resets
python3 flow/global_resets.py --nets "$nets" "$work/flat.trim.json" "$out"
