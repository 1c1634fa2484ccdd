#!/usr/bin/env python3
"""Placed cells of a level by class, from its DEF.

usage: cell_classes.py --lef CELLS.lef DEF [DEF...]
"""

import re
import sys

# class, test on (instance name, master); the first that fits takes the cell
CLASSES = [
    ("physical only (fill, decap, tap)", lambda name, master: re.match(r"sg13g2_(fill|decap|tap)", master) or name.startswith(("FILLER", "TAP", "PHY_"))),
    ("antenna diodes", lambda name, master: master.startswith("sg13g2_antenna")),
    ("macros and slices", lambda name, master: master.startswith("RM_IHPSG13_") or master == "caf_slice"),
    ("spares and their ties", lambda name, master: name.startswith("spare_")),
    ("ties", lambda name, master: master in ("sg13g2_tiehi", "sg13g2_tielo")),
    ("clock tree", lambda name, master: name.startswith(("clkbuf_", "clkload", "cts_")) or "_CLK_tap" in name or "_clk_core_delay" in name),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("reset and scan-enable trees", lambda name, master: re.search(r"_tree_\d+$", name) or re.match(r"(scan_en|rst_\w+)_port\d+$", name)),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d+$", name) or re.match(r"scan_out_\d+__buffer$", name)
     or (re.search(r"_out\d*$", name) and master.startswith("sg13g2_buf"))),
    ("repair buffers", lambda name, master: re.match(r"(rebuffer|load_slew|max_length|max_cap|fanout|split|wire)\d+$", name)),
    ("logic restructured by repair", lambda name, master: re.match(r"remap\d+$", name)),
    ("logic from synthesis", lambda name, master: True),
]


def cell_sizes(path):
    sizes = {}
    macro = None
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
                continue
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = float(found.group(1)) * float(found.group(2))
    return sizes


def components(path):
    cells = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    cells.append((found.group(1).replace("\\", ""), found.group(2)))
    if not cells:
        raise SystemExit(f"no components in {path}")
    return cells


def classify(cells, sizes):
    counts = {name: [0, 0.0] for name, _ in CLASSES}
    for name, master in cells:
        for label, test in CLASSES:
            if test(name, master):
                counts[label][0] += 1
                counts[label][1] += sizes.get(master, 0.0)
                break
    return counts


def main(arguments):
    if len(arguments) < 3 or arguments[0] != "--lef":
        raise SystemExit(__doc__)
    sizes = cell_sizes(arguments[1])
    arguments = arguments[2:]
    tables = [classify(components(path), sizes) for path in arguments]
    header = ["class"]
    for index in range(len(tables)):
        header += [f"cells ({index + 1})", f"area um2 ({index + 1})"]
    rows = []
    for label, _ in CLASSES:
        row = [label]
        for table in tables:
            row += [f"{table[label][0]:,}", "" if label.startswith("macros") else f"{table[label][1]:,.0f}"]
        rows.append(row)
    # placed cells as the sign-off command counts them: all but physical cells and macros
    row = ["placed cells"]
    for table in tables:
        placed = [value for label, value in table.items() if not label.startswith(("physical", "macros"))]
        row += [f"{sum(value[0] for value in placed):,}", f"{sum(value[1] for value in placed):,.0f}"]
    rows.append(row)
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header[column].ljust(widths[column]) for column in range(len(header))))
    print(rule)
    for row in rows:
        print("  ".join(row[column].ljust(widths[column]) for column in range(len(header))))
    print(rule)
    for index, path in enumerate(arguments):
        print(f"({index + 1}) {path}")


if __name__ == "__main__":
    main(sys.argv[1:])
