#!/usr/bin/env python3
# Free carry inputs for the proof
"""Give every disconnected CIN of the rewritten netlist its own top-level
input, and the original netlist the same unused input, so that the proof
covers every carry that the slice below a chain can hand it."""

import json
import sys

gold_path, gate_path, top = sys.argv[1:4]
gold = json.load(open(gold_path))
gate = json.load(open(gate_path))

# number the free carries past every bit in use
module = gate["modules"][top]
highest = 1
for cell in module["cells"].values():
    for bits in cell["connections"].values():
        highest = max([highest] + [b for b in bits if isinstance(b, int)])
for port in module["ports"].values():
    highest = max([highest] + [b for b in port["bits"] if isinstance(b, int)])

free = []
for cell in module["cells"].values():
    if cell["type"] != "CCU2C":
        continue
    if cell["connections"]["CIN"] == ["x"]:
        highest += 1
        cell["connections"]["CIN"] = [highest]
        free.append(highest)

    # give disconnected outputs a wire of their own
    for port in ("S0", "S1", "COUT"):
        if cell["connections"][port] == ["x"]:
            highest += 1
            cell["connections"][port] = [highest]

if free:
    module["ports"]["free_carry"] = {"direction": "input", "bits": free}
    gold_module = gold["modules"][top]
    base = 10**7
    gold_module["ports"]["free_carry"] = {"direction": "input", "bits": list(range(base, base + len(free)))}
# keep the top only, so that the cell library comes from the simulation models
gold["modules"] = {top: gold["modules"][top]}
gate["modules"] = {top: gate["modules"][top]}
json.dump(gold, open(gold_path, "w"))
json.dump(gate, open(gate_path, "w"))
print(f"free carry: {len(free)} inputs")
