#!/usr/bin/env python3
"""Picture of a placed top by unit: each cell a dot in its unit's colour.

usage: unit_map.py DEF OUT.png [--width PIXELS]
"""

import re
import struct
import sys
import zlib

# unit, name prefixes, colour
UNITS = [
    ("adc_cdc", ["u_channelizer/u_adc_cdc/"], (230, 25, 75)),
    ("chan_mixer", ["u_channelizer/u_mixer/"], (245, 130, 48)),
    ("chan_cic", ["u_channelizer/u_cic/"], (255, 225, 25)),
    ("chan_fir", ["u_channelizer/u_fir/"], (60, 180, 75)),
    ("chan_out", ["u_channelizer/u_out/", "u_channelizer/"], (170, 110, 40)),
    ("result path", ["u_batch_seq/", "u_power_calc/", "u_map_writer/", "u_peak_refine/"], (0, 130, 200)),
    ("write stages", ["u_write_stage_"], (240, 50, 230)),
    ("control", ["u_csr/", "u_ahb_slave/", "u_ahb_bridge/", "u_jtag_tap/"], (145, 30, 180)),
    ("memory bist", ["u_mbist_ctrl/"], (70, 240, 240)),
    ("spares", ["spare_"], (128, 128, 128)),
]
OTHER = (90, 90, 90)
MACRO = (210, 210, 210)
BACKGROUND = (255, 255, 255)


def read_def(path):
    units_per_micron = 1000
    die = None
    cells = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    name, master, x, y = found.groups()
                    cells.append((name.replace("\\", ""), master, int(x), int(y)))
    if die is None or not cells:
        raise SystemExit(f"{path}: no die area or no placed components")
    return units_per_micron, die, cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(arguments):
    width = 1600
    if "--width" in arguments:
        position = arguments.index("--width")
        width = int(arguments[position + 1])
        del arguments[position:position + 2]
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    units_per_micron, die, cells = read_def(arguments[0])
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def dot(x, y, colour, size=1):
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        for dy in range(size):
            for dx in range(size):
                if 0 <= row - dy < height and 0 <= column + dx < width:
                    offset = 3 * (column + dx)
                    pixels[row - dy][offset:offset + 3] = bytes(colour)

    # macros as grey outlines of their lower left corner region; sizes are not in the DEF
    counts = {}
    for name, master, x, y in cells:
        if master.startswith(("sg13g2_fill", "sg13g2_decap")) or name.startswith("FILLER"):
            continue
        if master.startswith("RM_IHPSG13_") or master == "caf_slice":
            dot(x, y, MACRO, 6)
            continue
        colour = OTHER
        label = "other"
        for unit, prefixes, unit_colour in UNITS:
            if name.startswith(tuple(prefixes)):
                colour = unit_colour
                label = unit
                break
        counts[label] = counts.get(label, 0) + 1
        dot(x, y, colour, 2)
    write_png(arguments[1], width, height, pixels)
    for unit, _, colour in UNITS:
        print(f"{unit:14s} rgb{colour} {counts.get(unit, 0)} cells")
    print(f"{'other':14s} rgb{OTHER} {counts.get('other', 0)} cells")


if __name__ == "__main__":
    main(sys.argv[1:])
