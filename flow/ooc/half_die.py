# Half-die region for a group out of context

import os
import re

# Keep every cell of the unit in one half of the die, split at the middle
# block RAM column as flow/floorplan.py splits it for the whole design, so
# that the unit has the routing of the half it gets there.
half = os.environ.get("HALF_DIE", "right")
if half not in ("left", "right"):
    raise SystemExit(f"half_die: HALF_DIE must be left or right, not {half}")

columns = []
width, height = 0, 0
for bel in ctx.getBels():
    x, y = (int(value) for value in re.match(r"X(\d+)/Y(\d+)/", str(bel)).groups())
    width, height = max(width, x), max(height, y)
    if ctx.getBelType(bel) == "DP16KD":
        columns.append(x)
columns.sort()
middle = columns[len(columns) // 2]

# HALF_DIE_TOP keeps the unit above that row as well, to leave the rest of
# the half to core control as the whole design's placement does.
top = int(os.environ.get("HALF_DIE_TOP", height))
if half == "left":
    ctx.createRectangularRegion("half", 0, 0, middle - 1, top)
else:
    ctx.createRectangularRegion("half", middle, 0, width, top)
count = 0
for item in ctx.cells:
    ctx.constrainCellToRegion(item.second.name, "half")
    count += 1
print(f"half_die: {count} cells kept in the {half} half, split at X {middle}, rows 0 to {top}")
