#!/usr/bin/env python3
# Router1 arcs left at fixed marks of routing time
import re
import sys

ROW = re.compile(r"^Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+-?\d+\s+-?\d+ \|\s+(\d+)\|\s+([\d.]+)\s+([\d.]+)\|")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: route_progress.py NEXTPNR_LOG [MARK_MINUTES]")
    mark = float(sys.argv[2]) if len(sys.argv) > 2 else 30.0

    # read the router1 table, whose last column is the routing time in seconds
    rows = []
    total_arcs = None
    with open(sys.argv[1], errors="replace") as log:
        for line in log:
            found = re.match(r"^Info: Routing (\d+) arcs\.", line)
            if found:
                total_arcs = int(found.group(1))
                rows = []
                continue
            found = ROW.match(line)
            if found and total_arcs is not None:
                rows.append((float(found.group(4)), int(found.group(2))))
    if total_arcs is None or not rows:
        sys.exit("route_progress: no router1 table in the log")

    # print the last row before each mark, then the last row
    print(f"route_progress: {total_arcs} arcs")
    next_mark = mark
    previous = None
    for seconds, remaining in rows:
        while seconds >= next_mark * 60:
            if previous is not None:
                print(f"{next_mark:6.0f} min  {previous[1]:7d} arcs left")
            next_mark += mark
        previous = (seconds, remaining)
    print(f"  last  {rows[-1][1]:7d} arcs left at {rows[-1][0] / 60:.1f} min")


if __name__ == "__main__":
    main()
