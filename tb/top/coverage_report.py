#!/usr/bin/env python3
# RTL line coverage of a regression

import os
import subprocess
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: coverage_report.py ROOT COVERAGE.DAT...")
        return 2
    root = os.path.realpath(sys.argv[1])
    data = [path for path in sys.argv[2:] if os.path.isfile(path)]
    if not data:
        print("coverage: no coverage data written")
        return 1

    # merge the runs into one lcov file
    merged = os.path.join(root, "build/tb/top/coverage.info")
    subprocess.run(["verilator_coverage", "--write-info", merged] + data, check=True)

    # count lines of the synthesized RTL only
    lines = {}
    current = None
    with open(merged) as info:
        for line in info:
            line = line.strip()
            if line.startswith("SF:"):
                path = os.path.realpath(line[3:])
                relative = os.path.relpath(path, root)
                keep = relative.startswith("rtl/") and not relative.startswith("rtl/sim/")
                current = lines.setdefault(relative, {}) if keep else None
            elif line.startswith("DA:") and current is not None:
                number, count = line[3:].split(",")[:2]
                current[int(number)] = max(current.get(int(number), 0), int(count))
    if not lines:
        print("coverage: no RTL lines in the coverage data")
        return 1

    total = hit = 0
    print(f"{'file':50} {'lines':>7} {'hit':>7} {'cover':>7}")
    for path in sorted(lines):
        counts = lines[path]
        covered = sum(1 for count in counts.values() if count > 0)
        total += len(counts)
        hit += covered
        print(f"{path:50} {len(counts):7} {covered:7} {100.0 * covered / max(1, len(counts)):6.1f}%")
    print(f"RTL line coverage: {hit} of {total} lines, {100.0 * hit / total:.1f}% (release target 90%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
