#!/usr/bin/env python3
# Count the mapped cells of each part of a unit synthesized with its hierarchy

import collections
import json
import re
import sys

# Name the parts by instance path, first match wins
PARTS = [
    (r"^window$", "Window store"),
    (r"^bilinear$", "Bilinear stage"),
    (r"^g_section\[\d\]", "Cost sections"),
    (r"^builder$", "Target builder"),
    (r"^targets", "Target buffer"),
]


def is_unit(design, kind):
    # A module of the design, not a primitive that yosys declares as a black box
    module = design["modules"].get(kind)
    if module is None:
        return False
    flag = module.get("attributes", {}).get("blackbox", "0")
    return int(flag, 2) == 0


def cell_counts(design, module, cache):
    # Sum the cells of a module and everything below it
    if module in cache:
        return cache[module]
    counts = collections.Counter()
    for cell in design["modules"][module]["cells"].values():
        kind = cell["type"]
        if is_unit(design, kind):
            counts.update(cell_counts(design, kind, cache))
        else:
            counts[kind] += 1
    cache[module] = counts
    return counts


def luts(counts):
    return counts["LUT4"] + 2 * counts["CCU2C"] + 2 * counts["TRELLIS_DPR16X4"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: parts.py NETLIST TOP")
    design = json.load(open(sys.argv[1]))
    top = sys.argv[2]
    if top not in design["modules"]:
        sys.exit(f"parts: no module {top} in {sys.argv[1]}")
    cache = {}

    # Put each cell of the top module, or the subtree under it, in its part
    parts = collections.OrderedDict((name, collections.Counter()) for _, name in PARTS)
    parts["Sequencer, tags and queues"] = collections.Counter()
    sections = 0
    for name, cell in design["modules"][top]["cells"].items():
        kind = cell["type"]
        path = cell.get("attributes", {}).get("hdlname", name).replace(" ", ".")
        counts = cell_counts(design, kind, cache) if is_unit(design, kind) else collections.Counter({kind: 1})
        part = next((label for pattern, label in PARTS if re.match(pattern, path)), "Sequencer, tags and queues")
        if part == "Cost sections" and is_unit(design, kind):
            sections += 1
        parts[part].update(counts)

    # Report LUTs with carry and RAM, flip-flops, block RAM and multipliers
    total = collections.Counter()
    print(f"{'Part':32s} {'LUTs':>7s} {'FFs':>7s} {'EBR':>4s} {'MULT':>5s}")
    for label, counts in parts.items():
        shown = f"{label} ({sections})" if label == "Cost sections" else label
        print(f"{shown:32s} {luts(counts):7d} {counts['TRELLIS_FF']:7d} {counts['DP16KD']:4d} "
              f"{counts['MULT18X18D']:5d}")
        total.update(counts)
    print(f"{'Total':32s} {luts(total):7d} {total['TRELLIS_FF']:7d} {total['DP16KD']:4d} "
          f"{total['MULT18X18D']:5d}")
    if sections == 0:
        sys.exit("parts: no cost section found")


main()
