#!/usr/bin/env python3
# Summarize a nextpnr-ecp5 run: utilization, Fmax per clock, failures

import json
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pnr_summary.py NEXTPNR_LOG REPORT_JSON")
    log_path, report_path = sys.argv[1], sys.argv[2]
    try:
        log = open(log_path).read()
    except OSError as error:
        sys.exit(f"pnr_summary: {error}")
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        print("\n".join(log.splitlines()[-15:]))
        sys.exit(f"pnr_summary: no usable report ({error})")

    # utilization of the main resources
    used = report.get("utilization", {})
    print("resource          used  available")
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL", "ECLKSYNCB", "CLKDIVF"):
        if name in used:
            entry = used[name]
            print(f"{name:14s} {entry['used']:7d} {entry['available']:10d}  {100.0 * entry['used'] / entry['available']:5.1f}%")

    # compare each clock's achieved frequency with its constraint
    fmax = report.get("fmax")
    if not fmax:
        sys.exit("pnr_summary: the report has no fmax section")
    failed = []
    print("clock                                      achieved  constraint")
    for clock, entry in sorted(fmax.items()):
        achieved, constraint = entry["achieved"], entry["constraint"]
        verdict = "met" if achieved >= constraint else "MISSED"
        if achieved < constraint:
            failed.append(clock)
        print(f"{clock:42s} {achieved:8.2f}  {constraint:8.2f}  {verdict}")

    # keep the tool's own errors visible
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    for line in errors:
        print(line)
    print("hold: not analysed by nextpnr-ecp5 (no hold report exists); counted as unchecked")
    if failed or errors:
        sys.exit(f"pnr_summary: {len(failed)} clock(s) missed, {len(errors)} error line(s)")


if __name__ == "__main__":
    main()
