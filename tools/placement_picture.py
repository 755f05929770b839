#!/usr/bin/env python3
# Draw a small picture of a placement from the post-route dump

import json
import re
import struct
import sys
import zlib

# colour by the longest matching prefix of the instance name
COLOURS = [
    ("core.refine0.window", (120, 60, 200), "purple window stores"),
    ("core.refine1.window", (120, 60, 200), None),
    ("core.refine0.bilinear", (230, 100, 180), "pink bilinear stages"),
    ("core.refine1.bilinear", (230, 100, 180), None),
    ("core.refine0.g_section", (250, 200, 40), "yellow cost sections"),
    ("core.refine1.g_section", (250, 200, 40), None),
    ("core.refine0", (160, 110, 40), "brown rest of the groups"),
    ("core.refine1", (160, 110, 40), None),
    ("core", (240, 130, 30), "orange core control"),
    ("receiver", (220, 60, 50), "red receiver"),
    ("transmitter", (40, 120, 220), "blue transmitter"),
    ("control", (40, 170, 80), "green board control"),
]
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


def from_svg(svg_path, png_path):
    # nextpnr's placement drawing marks each used bel in red, on a 50-unit
    # grid of tiles, so shade each tile by its count of used bels
    counts = {}
    for match in re.finditer(r'<rect x="([\d.]+)" y="([\d.]+)"[^>]*fill="#FF8080"', open(svg_path).read()):
        tile = (int(float(match.group(1)) // 50), int(float(match.group(2)) // 50))
        counts[tile] = counts.get(tile, 0) + 1
    if not counts:
        sys.exit("placement_picture: no used bels in the drawing")
    width = (max(x for x, _ in counts) + 2) * SCALE
    height = (max(y for _, y in counts) + 2) * SCALE
    most = max(counts.values())
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for (x, y), count in counts.items():
        level = 230 - int(200 * count / most)
        for dy in range(SCALE):
            for dx in range(SCALE):
                pixels[y * SCALE + dy][x * SCALE + dx] = (level, level, level)
    write_png(png_path, width, height, pixels)
    print(f"placement_picture: {len(counts)} tiles, {width} by {height} pixels, darker tiles hold more used bels")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_picture.py ROUTE_JSON|PLACED_SVG OUT_PNG")
    if sys.argv[1].endswith(".svg"):
        from_svg(sys.argv[1], sys.argv[2])
        return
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
        unit = next((prefix for prefix, _, _ in COLOURS if name == prefix or name.startswith(prefix + ".")
                     or name.startswith(prefix + "[")), "")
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
        colour = next((colour for prefix, colour, _ in COLOURS if prefix == unit), OTHER)
        for dy in range(SCALE):
            for dx in range(SCALE):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(sys.argv[2], width, height, pixels)
    legend = ", ".join(text for _, _, text in COLOURS if text)
    print(f"placement_picture: {len(tiles)} tiles, {width} by {height} pixels, {legend}, grey other")


if __name__ == "__main__":
    main()
