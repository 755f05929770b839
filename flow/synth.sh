#!/usr/bin/env bash
# Synthesize the whole design for the LFE5U-85F
set -euo pipefail

top=${TOP:-bcw_top}
rows=${ROWS:-208}
bits=${SAMPLE_BITS:-8}
out=${OUT:-build/synth}
mkdir -p "$out"

# collect sources in file-list order
mapfile -t sources < <(grep -v '^\s*#' rtl/files.f | sed '/^\s*$/d')
for source in "${sources[@]}"; do
  [[ -f $source ]] || { echo "synth: missing source $source" >&2; exit 1; }
done

# Read with the hierarchy, so that synth_ecp5 flattens every module except
# the keep_hierarchy ones and does not merge their register copies.
echo "synth: $top, window rows $rows, $bits-bit samples, ${#sources[@]} files"
yosys -l "$out/synth.log" -q -p "
  read_slang --best-effort-hierarchy --top $top -DBCW_WINDOW_ROWS=$rows -DBCW_SAMPLE_BITS=$bits rtl/synth/ecp5_blackboxes.sv ${sources[*]}
  synth_ecp5 -top $top ${SYNTH_OPTIONS:-} -json $out/$top.json
  tee -o $out/stat.txt stat
"

# fail on a design that lost its logic
python3 tools/synth_summary.py "$out/stat.txt" "$out/synth.log" | tee "$out/summary.txt"

# Free the carry chain ends for placement. The other tools read the
# netlist as Yosys wrote it, because the freed ends are left unconnected.
python3 flow/carry_trim.py "$out/$top.json" "$out/$top.placed.json"
