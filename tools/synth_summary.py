#!/usr/bin/env python3
# Summarize a synth_ecp5 cell report

import re
import sys

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}
REQUIRED_LUTS = 50700


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: synth_summary.py STAT LOG")
    stat_path, log_path = sys.argv[1], sys.argv[2]
    text = open(stat_path).read()

    # take the top module's cell counts, the last stat block
    blocks = re.split(r"\n=== ", text)
    if len(blocks) < 2:
        sys.exit(f"synth_summary: no stat section in {stat_path}")
    last = blocks[-1]
    counts = {}
    for line in last.splitlines():
        match = re.match(r"\s+(\d+)\s+(?:[\d.]+\s+)?\$?(\w+)\s*$", line)
        if match:
            counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if "LUT4" not in counts:
        sys.exit(f"synth_summary: no LUT4 count in the last stat block of {stat_path}")

    # fold the pseudo dual port RAM into the EBR count
    ebr = counts.get("DP16KD", 0) + counts.get("PDPW16KD", 0)
    luts = counts["LUT4"] + 2 * counts.get("TRELLIS_DPR16X4", 0) + 2 * counts.get("CCU2C", 0)
    rows = [
        ("LUT4 (logic)", counts["LUT4"], DEVICE["LUT4"]),
        ("CCU2C (2 LUTs each)", counts.get("CCU2C", 0), None),
        ("LUTs incl. carry and RAM", luts, DEVICE["LUT4"]),
        ("TRELLIS_FF", counts.get("TRELLIS_FF", 0), DEVICE["TRELLIS_FF"]),
        ("EBR (DP16KD + PDPW16KD)", ebr, DEVICE["DP16KD"]),
        ("MULT18X18D", counts.get("MULT18X18D", 0), DEVICE["MULT18X18D"]),
    ]
    for name, value, limit in rows:
        share = f"{100.0 * value / limit:5.1f}%" if limit else ""
        print(f"{name:28s} {value:8d} {share}")
    print(f"{'requirement LUT target':28s} {REQUIRED_LUTS:8d}  {'met' if luts <= REQUIRED_LUTS else 'NOT MET'}")

    # catch elaboration problems that still give a netlist
    log = open(log_path).read()
    bad = []
    previous = ""
    for line in log.splitlines():
        # ABC's &mfs step fails on a module without boxes (no flip-flop,
        # carry or RAM inside, as in a kept register copy or a kept
        # combinational block), and the module keeps the mapping of &if.
        if "Abc_FrameUpdateGia(): Transformation has failed" in line \
                and "Timing manager is given but there is no GIA of boxes" in previous:
            previous = line
            continue
        if re.search(r"(?i)\berror\b", line):
            bad.append(line)
        previous = line
    if bad:
        print("\n".join(bad[:10]))
        sys.exit("synth_summary: errors in the synthesis log")
    # a listed miss is reported and tolerated, an unlisted one fails
    misses = []
    if luts > REQUIRED_LUTS:
        misses.append("lut-target")
    if ebr > DEVICE["DP16KD"] or luts > DEVICE["LUT4"] or counts.get("FF_total", counts.get("TRELLIS_FF", 0)) > DEVICE["TRELLIS_FF"] \
            or counts.get("MULT18X18D", 0) > DEVICE["MULT18X18D"]:
        misses.append("device-fit")
    listed = known_misses()
    for miss in misses:
        if miss in listed:
            print(f"XFAIL {miss}: listed miss ({listed[miss]})")
        else:
            sys.exit(f"synth_summary: {miss} missed and not listed in tests/known_misses.txt")
    for miss in listed:
        if miss in ("lut-target", "device-fit") and miss not in misses:
            sys.exit(f"synth_summary: {miss} is listed as a miss but now passes: update tests/known_misses.txt")


def known_misses():
    # identifier, failure-line pattern and reason, separated by tabs
    listed = {}
    for line in open("tests/known_misses.txt"):
        if line.strip() and not line.startswith("#"):
            fields = line.rstrip("\n").split("\t")
            listed[fields[0]] = fields[-1]
    return listed


if __name__ == "__main__":
    main()
