#!/usr/bin/env bash
# Pack the synthesized design for the device with its pin constraints
set -euo pipefail

top=${TOP:-bcw_top}
out=build/pack
mkdir -p "$out"

# pack only: checks cells, pins, I/O standards and banks without placing
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "build/synth/$top.placed.json" --lpf constraints/bcw_top.lpf \
  --pack-only > "$out/nextpnr.log" 2>&1 || { tail -20 "$out/nextpnr.log"; echo "pack: failed" >&2; exit 1; }
grep -A30 "Device utilisation" "$out/nextpnr.log" | grep -E "TRELLIS_(COMB|FF|IO)|DP16KD|MULT18X18D|EHXPLLL"

# The packer finishes even when a resource is over the device, so read the
# utilisation and fail on any cell type above its count.
python3 - "$out/nextpnr.log" <<'PYTHON'
import re
import sys

rows = re.findall(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", open(sys.argv[1]).read(), re.M)
if not any(name == "TRELLIS_COMB" for name, _, _ in rows):
    sys.exit("pack: no utilisation table in the log")
over = [(name, int(used), int(total)) for name, used, total in rows if int(used) > int(total)]
for name, used, total in over:
    print(f"pack: FAIL device-fit {name} {used} of {total} ({100.0 * used / total:.1f}%)")
sys.exit(1 if over else 0)
PYTHON
echo "pack: passed"
