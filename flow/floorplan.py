# Block RAM and multiplier floorplan

import os
import re

# The placer scatters the block RAMs of one memory over several block RAM
# rows, so each memory's address and data nets cross the die. Every memory
# is therefore given consecutive sites, and the receive queue takes the left
# end of the row beside the receive pins. Two plans are kept.
#
# columns: each row bank of a window store takes the left 32 sites of one
# block RAM row, so that the store sits in the left half of the die. The
# other memories and the cost sections take the right-hand sites, and no
# unit spans a whole row.
#
# rows: the window stores take the middle block RAM rows, next to the
# bilinear stages, and the target buffers and CTU buffers the top row, next
# to the cost sections, which take the two upper multiplier rows. Its long
# horizontal nets made it route worse than the columns plan.
PLAN = os.environ.get("FLOORPLAN", "columns")
if PLAN not in ("rows", "columns"):
    raise SystemExit(f"floorplan: unknown plan {PLAN}")
RECEIVE_ROWS = [70]
WINDOW_ROWS = [46, 70, 82]
WINDOW_COLUMN_ROWS = [22, 46, 70, 82]
OTHER_ROWS = [22, 82] if PLAN == "rows" else [22, 46, 82, 70]
DSP_ROWS = [58, 34, 10]
SECTION_DSP_ROWS = [34, 10] if PLAN == "rows" else [58, 34, 10]


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def site_position(bel):
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    return int(match.group(1)), int(match.group(2))


# list the block RAM and multiplier sites by row, left to right
sites = {"DP16KD": {}, "MULT18X18D": {}}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in sites:
        x, y = site_position(str(bel))
        sites[kind].setdefault(y, []).append((x, str(bel)))
for rows in sites.values():
    for row in rows.values():
        row.sort()
if sorted(sites["DP16KD"]) != sorted(set(WINDOW_ROWS + OTHER_ROWS)):
    raise SystemExit(f"floorplan: block RAM rows {sorted(sites['DP16KD'])} differ from the plan")
if sorted(sites["MULT18X18D"]) != sorted(DSP_ROWS):
    raise SystemExit(f"floorplan: multiplier rows {sorted(sites['MULT18X18D'])} differ from the plan")

# group the block RAM cells by memory and list the multipliers
memories = {}
multipliers = []
for item in ctx.cells:
    cell = item.second
    if cell.type in sites and "BEL" in cell.attrs:
        raise SystemExit(f"floorplan: {cell.name} is already placed")
    if cell.type == "DP16KD":
        memories.setdefault(cell.name.rsplit(".", 2)[0], []).append(cell)
    elif cell.type == "MULT18X18D":
        multipliers.append(cell)

window = sorted((name for name in memories if re.match(r"core\.refine[01]\.window\.", name)), key=natural_key)
targets = sorted((name for name in memories if re.match(r"core\.refine[01]\.targets\.", name)), key=natural_key)
receive = sorted((name for name in memories if name.startswith("receiver.")), key=natural_key)
rest = sorted((name for name in memories if name not in window + targets + receive), key=natural_key)

# hand out the sites, the cells of each group next to each other
free = {kind: {row: list(sites[kind][row]) for row in sites[kind]} for kind in sites}


def assign(kind, groups, rows, from_right=False, limit=None):
    count = 0
    taken = {}
    for name, cells in groups:
        room = [row for row in rows if len(free[kind][row]) >= len(cells)
                and (limit is None or taken.get(row, 0) + len(cells) <= limit)]
        if not room:
            room = [row for row in free[kind] if len(free[kind][row]) >= len(cells)]
        if not room:
            raise SystemExit(f"floorplan: no room for {name}")
        row = room[0]
        if from_right:
            chosen = free[kind][row][-len(cells):]
            del free[kind][row][-len(cells):]
        else:
            chosen = free[kind][row][:len(cells)]
            del free[kind][row][:len(cells)]
        for cell, (_, bel) in zip(sorted(cells, key=lambda cell: natural_key(cell.name)), chosen):
            cell.setAttr("BEL", bel)
        taken[row] = taken.get(row, 0) + len(cells)
        count += len(cells)
    return count


def row_bank(name):
    match = re.search(r"g_row_bank\[(\d+)\]", name)
    if not match:
        raise SystemExit(f"floorplan: no row bank in {name}")
    return int(match.group(1))


placed = assign("DP16KD", [(name, memories[name]) for name in receive], RECEIVE_ROWS)
if PLAN == "rows":
    placed += assign("DP16KD", [(name, memories[name]) for name in window], WINDOW_ROWS)
    placed += assign("DP16KD", [(name, memories[name]) for name in targets], OTHER_ROWS)
    placed += assign("DP16KD", [(name, memories[name]) for name in rest], OTHER_ROWS)
else:
    for bank in range(len(WINDOW_COLUMN_ROWS)):
        placed += assign("DP16KD", [(name, memories[name]) for name in window if row_bank(name) == bank],
                         [WINDOW_COLUMN_ROWS[bank]])
    placed += assign("DP16KD", [(name, memories[name]) for name in targets], OTHER_ROWS, from_right=True)
    placed += assign("DP16KD", [(name, memories[name]) for name in rest], OTHER_ROWS, from_right=True)
print(f"floorplan: plan {PLAN}, {placed} block RAMs of {len(memories)} memories given sites, "
      f"{len(window)} window banks")

# place the multipliers one by one in name order
multipliers.sort(key=lambda cell: natural_key(cell.name))
sections = [(cell.name, [cell]) for cell in multipliers if re.match(r"core\.refine[01]\.g_section", cell.name)]
others = [(cell.name, [cell]) for cell in multipliers if not re.match(r"core\.refine[01]\.g_section", cell.name)]
placed = assign("MULT18X18D", sections, SECTION_DSP_ROWS, from_right=PLAN == "columns")
placed += assign("MULT18X18D", others, SECTION_DSP_ROWS[::-1])
print(f"floorplan: {placed} multipliers given sites, {len(sections)} of the cost sections in rows "
      f"{SECTION_DSP_ROWS}")
