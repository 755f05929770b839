#!/usr/bin/env python3
# Wire estimate of a placement, by unit

import argparse
import collections
import json
import re
import sys

# units by the longest matching prefix of the driver's cell name
UNITS = [
    f"core.refine{group}.{part}" for group in range(2)
    for part in ("window", "bilinear", "g_section", "builder", "targets")
] + [
    "core.refine0", "core.refine1", "core.engine", "core.receiver",
    "core.ctu_buffer", "core.store", "core.index_decision", "core.records", "core.launcher",
    "core.g_pages", "core", "receiver", "control", "transmitter",
]


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit):
            return unit
    return "other"


def tree_length(points):
    # Prim's spanning tree over the distinct tiles, rectilinear; it is at
    # most 1.5 times the Steiner tree, and close to it for scattered loads
    points = list(points)
    if len(points) < 2:
        return 0
    best = {p: abs(p[0] - points[0][0]) + abs(p[1] - points[0][1]) for p in points[1:]}
    total = 0
    while best:
        point = min(best, key=best.get)
        total += best.pop(point)
        for other in best:
            distance = abs(other[0] - point[0]) + abs(other[1] - point[1])
            if distance < best[other]:
                best[other] = distance
    return total


def main():
    parser = argparse.ArgumentParser(description="Estimate the wire of each unit from a placement dump")
    parser.add_argument("placement", help="placement.json written by flow/pre_route.py")
    parser.add_argument("--top", type=int, default=15, help="longest nets to list")
    args = parser.parse_args()

    dump = json.load(open(args.placement))
    if "nets" not in dump:
        sys.exit("wire_estimate: the dump has no nets; it was written before flow/pre_route.py listed them")

    # tile of every placed cell
    tiles = {}
    for name, cell in dump["cells"].items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell["bel"] or "")
        if match:
            tiles[name] = (int(match.group(1)), int(match.group(2)))

    # sum each net's spanning tree, leaving out the global clock networks
    wire = collections.Counter()
    bounds = collections.Counter()
    nets = collections.Counter()
    long_nets = collections.Counter()
    listed = []
    unplaced = 0
    for name, net in dump["nets"].items():
        if name.startswith("$glbnet$"):
            continue
        ends = [net["driver"]] + net["users"] if net["driver"] else net["users"]
        points = {tiles[cell] for cell in ends if cell in tiles}
        unplaced += sum(1 for cell in ends if cell not in tiles)
        if len(points) < 2:
            continue
        length = tree_length(points)
        unit = unit_of(net["driver"] or name)
        wire[unit] += length
        bounds[unit] += (max(x for x, _ in points) - min(x for x, _ in points)
                         + max(y for _, y in points) - min(y for _, y in points))
        nets[unit] += 1
        if length > 100:
            long_nets[unit] += 1
        listed.append((length, len(points), name))

    total = sum(wire.values())
    if total == 0:
        sys.exit("wire_estimate: no placed net found")
    print(f"wire_estimate: {len(dump['nets'])} nets, {unplaced} unplaced ends, spanning trees {total} tiles, "
          f"bounding boxes {sum(bounds.values())} tiles")
    print(f"{'unit':26} {'tiles':>9} {'share':>6} {'boxes':>9} {'nets':>7} {'over 100':>8}")
    for unit, length in wire.most_common():
        print(f"{unit:26} {length:9d} {100 * length / total:5.1f}% {bounds[unit]:9d} {nets[unit]:7d} "
              f"{long_nets[unit]:8d}")

    # each group against the rest, by the driver of each net
    print(f"{'driven by':26} {'tiles':>9} {'share':>6} {'boxes':>9}")
    for group in ("core.refine0", "core.refine1", None):
        units = [unit for unit in wire if (unit.startswith(group) if group else
                                           not unit.startswith("core.refine"))]
        length = sum(wire[unit] for unit in units)
        print(f"{group or 'rest of the design':26} {length:9d} {100 * length / total:5.1f}% "
              f"{sum(bounds[unit] for unit in units):9d}")
    print("longest nets (tiles, distinct tiles, name):")
    for length, count, name in sorted(listed, reverse=True)[:args.top]:
        print(f"  {length:6d} {count:6d} {name}")


if __name__ == "__main__":
    main()
