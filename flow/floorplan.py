# Block RAM and multiplier floorplan

import re

# Group 0 with its window store takes the left half of the die, near the
# receive bank, and group 1 the right half, near the transmit bank. The
# placer scatters the block RAMs of one memory bank set over every row, so
# each store is given two row banks in each block RAM row of its own half,
# from the outer edge inwards, and its target buffer the sites next to them.
# A row bank is 8 block RAMs at 10-bit samples, and 6 word banks with the
# edge bank at their outer end at 8 bits.
# The receive queue keeps the left end of the row beside the receive pins.
# The other memories and the multipliers fill the middle.
RECEIVE_ROWS = [70]
BLOCK_RAM_ROWS = [22, 46, 70, 82]
MULTIPLIER_ROWS = [34, 58, 10]
ROW_BANKS_PER_ROW = 2
WINDOW_BANKS = {64: "8 by 8", 56: "8 by 7"}


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def site_position(bel):
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    return int(match.group(1)), int(match.group(2))


# list the block RAM and multiplier sites by row, left to right
sites = {"DP16KD": {}, "MULT18X18D": {}}
grid_x, grid_y = 0, 0
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind == "TRELLIS_COMB":
        x, y = site_position(str(bel))
        grid_x, grid_y = max(grid_x, x), max(grid_y, y)
    if kind in sites:
        x, y = site_position(str(bel))
        sites[kind].setdefault(y, []).append((x, str(bel)))
for rows in sites.values():
    for row in rows.values():
        row.sort()
if sorted(sites["DP16KD"]) != sorted(BLOCK_RAM_ROWS):
    raise SystemExit(f"floorplan: block RAM rows {sorted(sites['DP16KD'])} differ from the plan")
if sorted(sites["MULT18X18D"]) != sorted(MULTIPLIER_ROWS):
    raise SystemExit(f"floorplan: multiplier rows {sorted(sites['MULT18X18D'])} differ from the plan")

# split every row into halves at the middle of the die
middle = sorted(x for row in sites["DP16KD"].values() for x, _ in row)
middle = middle[len(middle) // 2]
free = {}
for kind in sites:
    free[kind] = {}
    for row, entries in sites[kind].items():
        free[kind][(row, 0)] = [entry for entry in entries if entry[0] < middle]
        free[kind][(row, 1)] = [entry for entry in entries if entry[0] >= middle][::-1]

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


def prefixed(prefix):
    return sorted((name for name in memories if name.startswith(prefix)), key=natural_key)


windows = [prefixed(f"core.refine{group}.window.") for group in range(2)]
targets = [prefixed(f"core.refine{group}.targets.") for group in range(2)]
receive = prefixed("receiver.")
listed = set(receive).union(*windows, *targets)
rest = sorted((name for name in memories if name not in listed), key=natural_key)
for group in range(2):
    if not windows[group]:
        raise SystemExit(f"floorplan: no window banks found for group {group}")
    banks = sum(len(memories[name]) for name in windows[group])
    if banks not in WINDOW_BANKS:
        raise SystemExit(f"floorplan: group {group} has {banks} window banks, not 64 or 56")


# Hand out sites from the outer end of a half, or from its middle end
def assign(kind, names, groups, places, inner=False):
    count = 0
    for name in names:
        cells = groups[name]
        room = [place for place in places if len(free[kind][place]) >= len(cells)]
        if not room:
            room = [place for place in free[kind] if len(free[kind][place]) >= len(cells)]
        if not room and sum(len(sites) for sites in free[kind].values()) >= len(cells):
            # split a memory over several rows only when no row has room for all of it
            spill = [place for place in places if free[kind][place]] + list(free[kind])
            for cell in sorted(cells, key=lambda cell: natural_key(cell.name)):
                place = next(place for place in spill if free[kind][place])
                _, bel = free[kind][place].pop(-1 if inner else 0)
                cell.setAttr("BEL", bel)
            count += len(cells)
            continue
        if not room:
            raise SystemExit(f"floorplan: no room for {name}")
        place = room[0]
        if inner:
            chosen = free[kind][place][-len(cells):]
            del free[kind][place][-len(cells):]
        else:
            chosen = free[kind][place][:len(cells)]
            del free[kind][place][:len(cells)]
        for cell, (_, bel) in zip(sorted(cells, key=lambda cell: natural_key(cell.name)), chosen):
            cell.setAttr("BEL", bel)
        count += len(cells)
    return count


def row_bank(name):
    match = re.search(r"g_row_bank\[(\d+)\]", name)
    if not match:
        raise SystemExit(f"floorplan: no row bank in {name}")
    return int(match.group(1))


# STORE_ROWS keeps each store's word banks in fewer block RAM rows, row
# banks 0 to 3 in the first and 4 to 7 in the second, with the edge banks
# in EDGE_ROWS, so that the row rotation gathers its inputs from two rows
# instead of all four. RECEIVE_ROWS can then move the receive queue.
import os

if os.environ.get("RECEIVE_ROWS"):
    RECEIVE_ROWS = [int(row) for row in os.environ["RECEIVE_ROWS"].split(",")]
store_rows = [int(row) for row in os.environ.get("STORE_ROWS", "").split(",") if row]
edge_rows = [int(row) for row in os.environ.get("EDGE_ROWS", "").split(",") if row]
if store_rows and not edge_rows:
    raise SystemExit("floorplan: STORE_ROWS needs EDGE_ROWS")

placed = assign("DP16KD", receive, memories, [(row, 0) for row in RECEIVE_ROWS])
for group in range(2):
    for name in windows[group]:
        if not store_rows:
            places = [(BLOCK_RAM_ROWS[row_bank(name) // ROW_BANKS_PER_ROW % len(BLOCK_RAM_ROWS)], group)]
        elif any(".edge_bank" in cell.name for cell in memories[name]):
            places = [(row, group) for row in edge_rows]
        else:
            places = [(store_rows[row_bank(name) * len(store_rows) // 8], group)]
        placed += assign("DP16KD", [name], memories, places)
    placed += assign("DP16KD", targets[group], memories, [(row, group) for row in BLOCK_RAM_ROWS])
# Any other memory of a group stays in its own half
for group in range(2):
    own = [name for name in rest if name.startswith(f"core.refine{group}.")]
    placed += assign("DP16KD", own, memories, [(row, group) for row in BLOCK_RAM_ROWS], inner=True)
rest = [name for name in rest if not name.startswith("core.refine")]
placed += assign("DP16KD", rest, memories, [(row, half) for row in BLOCK_RAM_ROWS for half in (1, 0)],
                 inner=True)
print(f"floorplan: {placed} block RAMs of {len(memories)} memories given sites, "
      f"{len(windows[0])} and {len(windows[1])} window banks "
      f"({WINDOW_BANKS[len(windows[0])]} and {WINDOW_BANKS[len(windows[1])]}), middle at X {middle}")

# place each group's multipliers in its own half
multipliers.sort(key=lambda cell: natural_key(cell.name))
by_group = [[cell for cell in multipliers if cell.name.startswith(f"core.refine{group}.")] for group in range(2)]
others = [cell for cell in multipliers if cell not in by_group[0] and cell not in by_group[1]]
# MULTIPLIER_ORDER fills the groups' multiplier rows in another order
multiplier_order = [int(row) for row in os.environ.get("MULTIPLIER_ORDER", "").split(",") if row]
if multiplier_order:
    MULTIPLIER_ROWS = multiplier_order
# Core control's multipliers take the middle of the lowest multiplier row
# first, next to core control in the lower third. Placed after the groups
# they got the top row's last sites, and the engine's rate nets crossed
# the die.
placed = 0
if os.environ.get("CONTROL_MULTIPLIERS_LAST"):
    control_places = [(row, half) for row in MULTIPLIER_ROWS for half in (0, 1)]
else:
    lowest = max(MULTIPLIER_ROWS)
    control_places = [(lowest, half) for half in (0, 1)]
    for cell in others:
        place = max(control_places, key=lambda place: len(free["MULT18X18D"][place]))
        placed += assign("MULT18X18D", [cell.name], {cell.name: [cell]}, [place], inner=True)
    others = []
for group in range(2):
    placed += assign("MULT18X18D", [cell.name for cell in by_group[group]],
                     {cell.name: [cell] for cell in by_group[group]},
                     [(row, group) for row in MULTIPLIER_ROWS], inner=True)
placed += assign("MULT18X18D", [cell.name for cell in others], {cell.name: [cell] for cell in others},
                 control_places, inner=True)
print(f"floorplan: {placed} multipliers given sites, {len(by_group[0])} and {len(by_group[1])} "
      f"in the groups' halves")

# Keep each group's logic in its own half when FLOORPLAN_REGIONS is set.
# The placement of netlist ad4c7ea without it mixed the two groups' cost
# sections in the middle of the die, between both window stores.

if os.environ.get("FLOORPLAN_REGIONS"):
    width, height = grid_x, grid_y
    ctx.createRectangularRegion("group0", 0, 0, middle - 1, height)
    ctx.createRectangularRegion("group1", middle, 0, width, height)
    constrained = [0, 0]
    for item in ctx.cells:
        cell = item.second
        for group in range(2):
            if cell.name.startswith(f"core.refine{group}.") and cell.type not in sites:
                ctx.constrainCellToRegion(cell.name, f"group{group}")
                constrained[group] += 1
    print(f"floorplan: regions split at X {middle}, {constrained[0]} and {constrained[1]} cells constrained")
