#!/usr/bin/env python3
# Reset nets on global networks
"""Give chosen reset nets of a flattened Yosys JSON netlist a DCCA each, so
that nextpnr-ecp5 routes their flip-flop LSR loads on a global network.

Only TRELLIS_FF LSR pins move to the buffered net. Every other load (LUT
inputs, clock enables, data inputs) stays on the original net in the
fabric, because a global reaches no such pin of a logic tile. With
--open-outputs the script instead gives every unconnected ("x") output bit
a net of its own, which Yosys needs before it can flatten the netlist that
flow/carry_trim.py wrote.
"""

import argparse
import json
import sys


def next_bit(module):
    bits = [b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)]
    for cell in module["cells"].values():
        for conn in cell["connections"].values():
            bits += [b for b in conn if isinstance(b, int)]
    return max(bits, default=0) + 1


def open_outputs(design):
    count = 0
    for module in design["modules"].values():
        if "cells" not in module:
            continue
        bit = next_bit(module)
        for cell in module["cells"].values():
            for port, conn in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) != "output":
                    continue
                for index, value in enumerate(conn):
                    if value == "x":
                        conn[index] = bit
                        bit += 1
                        count += 1
    print(f"global_resets: {count} unconnected output bits given nets")


def buffer_resets(design, top, names):
    module = design["modules"][top]
    cells, nets = module["cells"], module["netnames"]
    bit = next_bit(module)
    for name in names:
        if name not in nets or len(nets[name]["bits"]) != 1:
            sys.exit(f"global_resets: no one-bit net '{name}' in {top}")
        source = nets[name]["bits"][0]
        moved, kept = 0, 0
        for cell in cells.values():
            for port, conn in cell["connections"].items():
                if cell["port_directions"].get(port) != "input":
                    continue
                for index, value in enumerate(conn):
                    if value != source:
                        continue
                    if cell["type"] == "TRELLIS_FF" and port == "LSR":
                        conn[index] = bit
                        moved += 1
                    else:
                        kept += 1
        if moved == 0:
            sys.exit(f"global_resets: net '{name}' drives no flip-flop LSR pin")
        cells[f"$global${name}"] = {
            "hide_name": 0, "type": "DCCA", "parameters": {}, "attributes": {},
            "port_directions": {"CLKI": "input", "CLKO": "output"},
            "connections": {"CLKI": [source], "CLKO": [bit]},
        }
        nets[f"{name}$global"] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        print(f"global_resets: {name}: {moved} LSR loads on the global, {kept} loads left in the fabric")
        bit += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--open-outputs", action="store_true")
    parser.add_argument("--top", default="bcw_top")
    parser.add_argument("--nets", default="")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    if args.open_outputs:
        open_outputs(design)
    else:
        names = [n for n in args.nets.split(",") if n]
        if not names:
            sys.exit("global_resets: give --nets")
        buffer_resets(design, args.top, names)
    with open(args.output, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
