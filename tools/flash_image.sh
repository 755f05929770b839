#!/usr/bin/env bash
# Assemble the configuration flash image from the production and fallback bitstreams
set -euo pipefail
cd "$(dirname "$0")/.."

production=${1:?usage: flash_image.sh PRODUCTION_BIT [OUTPUT]}
output=${2:-build/flash/bcw_flash.bin}
out=build/flash
mkdir -p "$out" "$(dirname "$output")"
[[ -f $production ]] || { echo "flash: missing production bitstream $production" >&2; exit 1; }

# 128 Mbit flash, 64 KiB sectors
flash_mbit=128
golden_address=0x400000
spare_address=0x800000

# synthesize the fallback image, the register bus alone
echo "flash: synthesizing the fallback image"
sources=(rtl/synth/ecp5_blackboxes.sv rtl/bcw_pkg.sv rtl/common/reset_sync.sv rtl/board/board_pll.sv
         rtl/board/spi_slave.sv rtl/board/register_file.sv rtl/board/fallback_top.sv)
yosys -l "$out/fallback_synth.log" -q -p "
  read_slang --top fallback_top ${sources[*]}
  synth_ecp5 -top fallback_top -json $out/fallback_top.json
"

# The fallback shares the pins of the production image. Clock nets that only
# the production image has are reported as missing and skipped.
echo "flash: placing and routing the fallback image"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$out/fallback_top.json" --lpf constraints/bcw_top.lpf \
  --seed 1 --textcfg "$out/fallback_top.config" > "$out/fallback_pnr.log" 2>&1 \
  || { tail -20 "$out/fallback_pnr.log"; echo "flash: fallback place and route failed" >&2; exit 1; }
grep "Max frequency for clock" "$out/fallback_pnr.log" | tail -1
ecppack "$out/fallback_top.config" "$out/fallback_top.bit"

# The installed ecpmulti reads --address even when --golden is given, and
# wants one address per input after the first, so a spare copy of the
# fallback image follows the golden one. The production image boots at 0
# and the jump in the last page points at the golden image.
echo "flash: assembling $output"
ecpmulti --flashsize "$flash_mbit" \
  --input "$production" --input "$out/fallback_top.bit" --address "$spare_address" \
  --golden "$out/fallback_top.bit" --goldenaddr "$golden_address" \
  --output "$output" > "$out/ecpmulti.log" 2>&1 \
  || { tail -20 "$out/ecpmulti.log"; echo "flash: ecpmulti failed" >&2; exit 1; }

# check what was written
python3 tools/check_flash.py "$output" --flash-mbit "$flash_mbit" \
  --golden "$golden_address" --spare "$spare_address"
echo "flash: image written to $output"
