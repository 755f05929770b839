#!/usr/bin/env python3
# Figures of an out-of-context run

import json
import sys
from pathlib import Path


def main():
    out = Path(sys.argv[1])
    report = json.loads((out / "report.json").read_text())

    # Read the cell use
    if "utilization" not in report:
        sys.exit(f"figures: no utilization section in {out}/report.json")
    used = report["utilization"]
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_RAMW"):
        if cell not in used:
            sys.exit(f"figures: no {cell} entry in {out}/report.json")
        print(f"{cell:14s} {used[cell]['used']:7d} of {used[cell]['available']}")

    # Read the clock figures
    clocks = report.get("fmax", {})
    if not clocks:
        sys.exit(f"figures: no clock in {out}/report.json")
    worst = None
    for clock, figures in clocks.items():
        achieved = figures["achieved"]
        constraint = figures["constraint"]
        print(f"clock {clock}: {achieved:.1f} MHz against {constraint:.1f} MHz")
        worst = achieved if worst is None else min(worst, achieved)

    # Show the worst path
    paths = report.get("critical_paths", [])
    for path in paths[:1]:
        steps = path["path"]
        print(f"worst path {path['from']} -> {path['to']}, {len(steps)} steps")
        for step in steps[-6:]:
            print(f"  {step['type']:8s} {step['delay']:6.3f} ns  {step.get('to', {}).get('cell', '')}")

    print(f"fmax {worst:.1f}")


main()
