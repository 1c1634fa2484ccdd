#!/usr/bin/env python3
"""Picture of a level's crowded gcells from a global route congestion report,
drawn over the placed cells of its DEF, with the count of gcells by 250 um column.

usage: congestion_map.py DEF CONGESTION.rpt OUT.png [--width PIXELS] [--lef LEF ...]
"""

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from unit_map import BACKGROUND, MACRO, UNITS, read_def, write_png  # noqa: E402

CELL = (200, 200, 200)
COLUMN = 250.0


def read_report(path):
    edges = []
    entry = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if line.startswith("violation type:"):
                entry = {"kind": line.split(":", 1)[1].strip()}
            elif line.startswith("srcs:"):
                continue
            elif line.startswith("comment:"):
                found = re.fullmatch(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
                if not found:
                    raise SystemExit(f"{path}:{number}: unread line {line!r}")
                entry["capacity"], entry["usage"], entry["over"] = (int(value) for value in found.groups())
            elif line.startswith("bbox"):
                found = re.fullmatch(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer .*", line)
                if not found or "over" not in entry:
                    raise SystemExit(f"{path}:{number}: unread line {line!r}")
                entry["box"] = tuple(float(value) for value in found.groups())
                edges.append(entry)
                entry = {}
            elif line:
                raise SystemExit(f"{path}:{number}: unread line {line!r}")
    return edges


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    name = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main(arguments):
    width = 1600
    if "--width" in arguments:
        position = arguments.index("--width")
        width = int(arguments[position + 1])
        del arguments[position:position + 2]
    lefs = []
    if "--lef" in arguments:
        position = arguments.index("--lef")
        lefs = arguments[position + 1:]
        del arguments[position:]
    sizes = read_sizes(lefs)
    if len(arguments) != 3:
        raise SystemExit(__doc__)
    units_per_micron, die, cells = read_def(arguments[0])
    edges = read_report(arguments[1])
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width - 1, max(left, int((x1 - die[0]) * scale)))
        top = max(0, height - 1 - int((y1 - die[1]) * scale))
        bottom = min(height - 1, max(top, height - 1 - int((y0 - die[1]) * scale)))
        for row in range(top, bottom + 1):
            pixels[row][3 * left:3 * (right + 1)] = bytes(colour) * (right + 1 - left)

    # macro outlines where a LEF gives their size, then cells light and units tinted
    for name, master, x, y in cells:
        if master in sizes:
            size_x, size_y = (value * units_per_micron for value in sizes[master])
            fill(x, y, x + size_x, y + size_y, MACRO)
    for name, master, x, y in cells:
        if master.startswith(("sg13g2_fill", "sg13g2_decap")) or master in sizes:
            continue
        colour = MACRO if master.startswith("RM_IHPSG13_") or master == "caf_slice" else CELL
        for _, prefixes, unit_colour in UNITS:
            if name.startswith(tuple(prefixes)):
                colour = tuple(255 - (255 - part) // 3 for part in unit_colour)
                break
        fill(x, y, x + 2 / scale, y + 2 / scale, colour)

    # crowded gcells, darker red for more tracks over
    worst = max((edge["over"] for edge in edges), default=1)
    columns = {}
    for edge in edges:
        x0, y0, x1, y1 = edge["box"]
        shade = int(200 * (1 - edge["over"] / worst))
        fill(x0 * units_per_micron, y0 * units_per_micron, x1 * units_per_micron, y1 * units_per_micron,
             (220, shade // 2, shade // 2))
        column = int(x0 // COLUMN * COLUMN)
        columns[column] = columns.get(column, 0) + 1
    write_png(arguments[2], width, height, pixels)
    print(f"{len(edges)} crowded gcells listed, {sum(edge['over'] for edge in edges)} tracks over, worst {worst}")
    for column in sorted(columns):
        print(f"x {column:7.0f} to {column + COLUMN:7.0f} um: {columns[column]} gcells")


if __name__ == "__main__":
    main(sys.argv[1:])
