#!/usr/bin/env bash
# Lint the RTL with Verilator
set -euo pipefail

rows=${ROWS:-208}
mapfile -t sources < <(grep -v '^\s*#' rtl/files.f | sed '/^\s*$/d')
mapfile -t models < <(ls rtl/sim/*.sv)

echo "lint: ${#sources[@]} design files, ${#models[@]} primitive models, window rows $rows"
verilator --lint-only -Wall --timing -DBCW_WINDOW_ROWS="$rows" --top-module bcw_top \
  "${models[@]}" "${sources[@]}"
echo "lint: passed"
