#!/usr/bin/env python3
# Draw a small picture of a placement from the post-route dump

import json
import re
import struct
import sys
import zlib

# colour by the first level of the instance name
COLOURS = {
    "receiver": (220, 60, 50),
    "transmitter": (40, 120, 220),
    "control": (40, 170, 80),
    "core": (230, 160, 30),
}
OTHER = (150, 150, 150)
SCALE = 3


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(sum((pixels[y][x] for x in range(width)), ())) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_picture.py ROUTE_JSON OUT_PNG")
    cells = json.load(open(sys.argv[1]))["cells"]
    if not cells:
        sys.exit("placement_picture: no cells in the dump")

    # count the cells of each unit per tile
    tiles = {}
    for name, cell in cells.items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("bel") or "")
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        unit = name.split(".")[0] if "." in name else ""
        tiles.setdefault((x, y), {}).setdefault(unit, 0)
        tiles[(x, y)][unit] += 1
    if not tiles:
        sys.exit("placement_picture: no placed cells")
    width = (max(x for x, _ in tiles) + 2) * SCALE
    height = (max(y for _, y in tiles) + 2) * SCALE

    # paint each tile in its dominant unit's colour
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for (x, y), units in tiles.items():
        unit = max(units, key=units.get)
        colour = COLOURS.get(unit, OTHER)
        for dy in range(SCALE):
            for dx in range(SCALE):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(sys.argv[2], width, height, pixels)
    print(f"placement_picture: {len(tiles)} tiles, {width} by {height} pixels, "
          f"red receiver, blue transmitter, green control, orange core, grey other")


if __name__ == "__main__":
    main()
