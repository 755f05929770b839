#!/usr/bin/env python3
# Carry chain ends for nextpnr-ecp5
"""Rewrite the ends of CCU2C carry chains in a Yosys JSON netlist so that
nextpnr-ecp5 adds no feed-in or feed-out cell to them.

nextpnr gives every chain whose first CIN is connected (a constant too) a
feed-in CCU2C, and every chain whose last COUT is connected (even to a net
that nothing reads) a feed-out CCU2C. Each costs two logic cells. Three
rewrites remove them without changing any value that a load sees:

  tail   A last COUT that nothing reads is disconnected.
  head   A first half whose LUT4 is 0 for every value of its inputs gives
         its carry from its LUT2 alone, so its CIN is disconnected when its
         sum is unread.
  shift  A chain with a constant CIN and a dead top half (sum and COUT
         unread) moves every half up by one, and a new bottom half makes
         the constant carry. Each half keeps its own table and inputs.
  absorb A chain with a constant CIN whose first half has constant C and D
         inputs gets the carry out of that half as a table of A and B, and
         the half's sum, when it is read, moves to a LUT4 of its own.

A disconnected CIN reads the carry of whatever slice is placed below it,
which a generating half ignores. Halves with INJECT1 set are left alone.
"""

import argparse
import json
import sys
from collections import defaultdict

CONSTANTS = ("0", "1")


def half_inputs(cell, half):
    conn = cell["connections"]
    return [conn[f"{pin}{half}"][0] for pin in "ABCD"]


def table(cell, half):
    value = cell["parameters"][f"INIT{half}"]
    if isinstance(value, int):
        return value & 0xFFFF
    value = value.strip()
    if len(value) != 16 or set(value) - set("01"):
        raise ValueError(f"unparsed INIT{half} '{value}'")
    return int(value, 2)


def set_table(cell, half, value):
    cell["parameters"][f"INIT{half}"] = format(value, "016b")


def injected(cell, half):
    return cell["parameters"].get(f"INJECT1_{half}", "YES").strip() != "NO"


def lut4_always_zero(cell, half):
    """True when the half's LUT4 is 0 for every value of its free inputs."""
    init = table(cell, half)
    inputs = half_inputs(cell, half)
    if any(isinstance(i, str) and i not in CONSTANTS for i in inputs):
        return False
    for index in range(16):
        bits = [(index >> k) & 1 for k in range(4)]
        if any(isinstance(i, str) and int(i) != b for i, b in zip(inputs, bits)):
            continue
        if (init >> index) & 1:
            return False
    return True


def absorb_first_half(module, name, cell, carry_in, s0_unread):
    """Make the first half give its carry out from A and B alone."""
    if injected(cell, 0):
        return False
    pins = half_inputs(cell, 0)
    if any(bit not in CONSTANTS for bit in pins[2:]):
        return False
    init = table(cell, 0)
    high = int(pins[2]) << 2 | int(pins[3]) << 3
    carry_table = 0
    sum_table = 0
    for low in range(4):
        propagate = init >> (low | high) & 1
        generate = init >> low & 1
        carry_table |= (carry_in if propagate else generate) << low
        sum_table |= (propagate ^ carry_in) << low

    # read the sum from a LUT4 of its own
    if not s0_unread:
        module["cells"][f"{name}$carry_trim_sum"] = {
            "hide_name": 1,
            "type": "LUT4",
            "parameters": {"INIT": format(sum_table, "016b")},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {"A": [pins[0]], "B": [pins[1]], "C": ["0"], "D": ["0"],
                            "Z": cell["connections"]["S0"]},
        }
    set_table(cell, 0, carry_table)
    cell["connections"]["C0"] = ["0"]
    cell["connections"]["D0"] = ["1"]
    cell["connections"]["S0"] = ["x"]
    cell["connections"]["CIN"] = ["x"]
    return True


def trim_module(module):
    cells = module["cells"]
    users = defaultdict(int)
    for cell in cells.values():
        directions = cell.get("port_directions")
        if directions is None:
            raise ValueError(f"cell of type {cell['type']} has no port directions")
        for port, bits in cell["connections"].items():
            if directions[port] != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        users[bit] += 1
    for port in module["ports"].values():
        if port["direction"] != "input":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    users[bit] += 1

    carry = {name: cell for name, cell in cells.items() if cell["type"] == "CCU2C"}
    by_cin = {}
    for name, cell in carry.items():
        bit = cell["connections"]["CIN"][0]
        if isinstance(bit, int):
            by_cin[bit] = name
    driven = {cell["connections"]["COUT"][0] for cell in carry.values()}

    counts = {"chains": 0, "tail": 0, "head": 0, "shift": 0, "absorb": 0}
    for name, cell in sorted(carry.items()):
        cin = cell["connections"]["CIN"][0]
        if isinstance(cin, int) and cin in driven:
            continue
        chain = [name]
        while True:
            cout = carry[chain[-1]]["connections"]["COUT"][0]
            follower = by_cin.get(cout) if isinstance(cout, int) else None
            if follower is None:
                break
            chain.append(follower)
        counts["chains"] += 1
        first, last = carry[chain[0]], carry[chain[-1]]

        # disconnect an unread last carry
        cout = last["connections"]["COUT"][0]
        if isinstance(cout, int) and users[cout] == 0:
            last["connections"]["COUT"] = ["x"]
            counts["tail"] += 1
        tail_dead = last["connections"]["COUT"][0] == "x"

        # free the CIN of a generating first half
        s0 = first["connections"]["S0"][0]
        s0_unread = not isinstance(s0, int) or users[s0] == 0
        if cin != "x" and not injected(first, 0) and lut4_always_zero(first, 0) and s0_unread:
            first["connections"]["CIN"] = ["x"]
            counts["head"] += 1
            continue

        if cin not in CONSTANTS:
            continue

        # move the halves up over a dead top half
        # A carry read in mid-chain would change its bit when shifted.
        s1 = last["connections"]["S1"][0]
        top_dead = tail_dead and (not isinstance(s1, int) or users[s1] == 0)
        shiftable = (top_dead
                     and all(users[carry[n]["connections"]["COUT"][0]] == 1 for n in chain[:-1])
                     and not any(injected(carry[n], h) for n in chain for h in (0, 1)))
        if not shiftable:
            if absorb_first_half(module, chain[0], first, int(cin), s0_unread):
                counts["absorb"] += 1
            continue
        halves = []
        for n in chain:
            for h in (0, 1):
                c = carry[n]
                halves.append((table(c, h), half_inputs(c, h), c["connections"][f"S{h}"][0]))
        generator = (1 if cin == "1" else 0, ["0", "0", "0", "1"], "x")
        halves = [generator] + halves[:-1]
        for position, (init, inputs, out) in enumerate(halves):
            c = carry[chain[position // 2]]
            h = position % 2
            set_table(c, h, init)
            for pin, bit in zip("ABCD", inputs):
                c["connections"][f"{pin}{h}"] = [bit]
            c["connections"][f"S{h}"] = [out]
        first["connections"]["CIN"] = ["x"]
        counts["shift"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    total = defaultdict(int)
    for module_name, module in design["modules"].items():
        if module.get("attributes", {}).get("blackbox"):
            continue
        try:
            counts = trim_module(module)
        except (KeyError, ValueError) as error:
            sys.exit(f"carry_trim: module {module_name}: {error}")
        for key, value in counts.items():
            total[key] += value
    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"carry_trim: {total['chains']} chain definitions, {total['tail']} tails freed, "
          f"{total['head']} generating heads freed, {total['shift']} chains shifted, "
          f"{total['absorb']} first halves absorbed")


if __name__ == "__main__":
    main()
