#!/usr/bin/env bash
# Pack the synthesized design for the device with its pin constraints
set -euo pipefail

top=${TOP:-bcw_top}
out=build/pack
mkdir -p "$out"

# pack only: checks cells, pins, I/O standards and banks without placing
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "build/synth/$top.json" --lpf constraints/bcw_top.lpf \
  --pack-only > "$out/nextpnr.log" 2>&1 || { tail -20 "$out/nextpnr.log"; echo "pack: failed" >&2; exit 1; }
grep -A12 "Device utilisation" "$out/nextpnr.log" | head -14
echo "pack: passed"
