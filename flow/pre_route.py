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

with open(output, "w") as dump:
    json.dump({"cells": cells}, dump)
print(f"pre_route: {len(cells)} cells written to {output}")
