# Placement dump for the placement picture

import json
import os
import sys

# nextpnr passes no arguments to a hook script, so the path comes from the
# environment. The dump is written before routing, so that a run whose
# routing does not finish still leaves its placement.
output = os.environ.get("PLACE_DUMP")
if not output:
    sys.exit("pre_route: set PLACE_DUMP to the output file")

cells = {}
for item in ctx.cells:
    cells[item.first] = {"bel": str(item.second.bel) if item.second.bel else None}

# List each net's driver and users by packed cell name, for the wire
# estimates. The user vector's iterator is walked by hand, because the
# binding does not make it iterable.
nets = {}
for item in ctx.nets:
    net = item.second
    users = []
    walker = iter(net.users)
    while True:
        try:
            user = next(walker)
        except StopIteration:
            break
        if user.cell:
            users.append(user.cell.name)
    nets[item.first] = {"driver": net.driver.cell.name if net.driver.cell else None, "users": users}

with open(output, "w") as dump:
    json.dump({"cells": cells, "nets": nets}, dump)
print(f"pre_route: {len(cells)} cells and {len(nets)} nets written to {output}")
