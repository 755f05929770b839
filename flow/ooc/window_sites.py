# Block RAM sites of a window store placed alone

import re

# The placer spreads the 64 banks along whole block RAM rows, so the
# alignment network's inputs and the write words cross the die. Each row
# bank's 8 block RAMs are therefore given consecutive sites, row banks 0 to
# 3 in the middle of one block RAM row and 4 to 7 in the row above it.
ROWS = [70, 82]
BANKS_PER_ROW = 4


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# list the block RAM sites by row, left to right
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        x, y = map(int, re.match(r"X(\d+)/Y(\d+)/", str(bel)).groups())
        sites.setdefault(y, []).append((x, str(bel)))
for row in ROWS:
    if row not in sites:
        raise SystemExit(f"window_sites: no block RAM row {row}")
    sites[row].sort()

# group the banks by row bank
banks = {}
for item in ctx.cells:
    cell = item.second
    if cell.type != "DP16KD":
        continue
    match = re.search(r"g_row_bank\[(\d+)\]\.g_word_bank\[(\d+)\]", cell.name)
    if not match:
        raise SystemExit(f"window_sites: {cell.name} is not a window bank")
    banks.setdefault(int(match.group(1)), []).append(cell)
if sorted(banks) != list(range(8)) or any(len(cells) != 8 for cells in banks.values()):
    raise SystemExit("window_sites: expected 8 row banks of 8 block RAMs")

# give each row bank 8 consecutive sites, centred in its row
for bank, cells in sorted(banks.items()):
    row = sites[ROWS[bank // BANKS_PER_ROW]]
    first = (len(row) - 8 * BANKS_PER_ROW) // 2 + 8 * (bank % BANKS_PER_ROW)
    for cell, (_, bel) in zip(sorted(cells, key=lambda cell: natural_key(cell.name)), row[first:first + 8]):
        cell.setAttr("BEL", bel)
print(f"window_sites: 64 banks placed in block RAM rows {ROWS}")
