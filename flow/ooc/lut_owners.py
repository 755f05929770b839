#!/usr/bin/env python3
# Count mapped cells by the name of the net they drive

import collections
import json
import re
import sys

design = json.load(open(sys.argv[1]))
top = sys.argv[2]
module = design["modules"][top]

names = {}
for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
    for bit in net["bits"]:
        names.setdefault(bit, name)

counts = collections.Counter()
for cell in module["cells"].values():
    if cell["type"] not in ("LUT4", "CCU2C", "PFUMX", "L6MUX21"):
        continue
    output = cell["connections"].get("Z") or cell["connections"].get("S0")
    name = names.get(output[0], "?")
    name = re.sub(r"\[.*", "", name).split("_TRELLIS")[0].split("_LUT4")[0].split("_CCU2C")[0]
    counts[(cell["type"], name[:60])] += 1

for (kind, name), count in counts.most_common(int(sys.argv[3]) if len(sys.argv) > 3 else 25):
    print(f"{count:7d} {kind:8s} {name}")
