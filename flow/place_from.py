# Placement taken from an earlier run

import json
import os

# Every cell not already placed by the packer is given the site that the
# dump of an earlier run of the same netlist names, so that the router can be tried again on a placement that
# is known to route well without placing it anew. The dump comes from
# flow/pre_route.py, and its path from the environment.
source = os.environ.get("PLACE_FROM")
if not source:
    raise SystemExit("place_from: set PLACE_FROM to a placement dump")
dump = json.load(open(source))["cells"]

placed = 0
missing = []
for item in ctx.cells:
    cell = item.second
    if cell.bel:
        continue
    entry = dump.get(cell.name)
    if entry is None or entry["bel"] is None:
        missing.append(cell.name)
        continue
    cell.setAttr("BEL", entry["bel"])
    placed += 1

if missing:
    raise SystemExit(f"place_from: {len(missing)} cells have no site in {source}, first {missing[0]}")
print(f"place_from: {placed} cells given their sites from {source}")
