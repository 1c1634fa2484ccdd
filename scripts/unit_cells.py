#!/usr/bin/env python3
"""Cells and area of each unit of the top, from a flat netlist whose cell names
begin with the path of their unit.

usage: unit_cells.py NETLIST LIBERTY...
"""

import re
import sys

# unit, instance paths; the first unit whose path prefixes a cell's name takes it
UNITS = [
    ("adc_cdc", ["u_channelizer/u_adc_cdc/"]),
    ("chan_mixer", ["u_channelizer/u_mixer/"]),
    ("chan_cic", ["u_channelizer/u_cic/"]),
    ("chan_fir", ["u_channelizer/u_fir/"]),
    ("chan_out", ["u_channelizer/u_out/"]),
    ("channelizer control", ["u_channelizer/"]),
    ("csr", ["u_csr/"]),
    ("ahb_slave", ["u_ahb_slave/"]),
    ("ahb_bridge", ["u_ahb_bridge/"]),
    ("batch_seq", ["u_batch_seq/"]),
    ("power_calc", ["u_power_calc/"]),
    ("map_writer", ["u_map_writer/"]),
    ("peak_refine", ["u_peak_refine/"]),
    ("slice_write_stage (2)", ["u_write_stage_west/", "u_write_stage_east/"]),
    ("jtag_tap", ["u_jtag_tap/"]),
    ("mbist_ctrl", ["u_mbist_ctrl/"]),
    ("reset and synchronizer wrappers", ["u_rst_"]),
    ("memory wrappers", ["u_map0/", "u_map1/", "u_fir_hist/"]),
    ("top-level glue", [""]),
]

MACROS = re.compile(r"^(RM_IHPSG13_|caf_slice$)")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def netlist_cells(path, areas):
    cells = []
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    with open(path) as text:
        for line in text:
            found = instance.match(line)
            if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name = found.groups()
            if master not in areas and not MACROS.match(master):
                raise SystemExit(f"unknown cell {master} of {name}")
            cells.append((master, name.lstrip("\\")))
    return cells


def main(arguments):
    if len(arguments) < 2:
        raise SystemExit(__doc__)
    areas = liberty_areas(arguments[1:])
    cells = netlist_cells(arguments[0], areas)

    counts = {unit: [0, 0.0, 0] for unit, _ in UNITS}
    macros = 0
    for master, name in cells:
        if MACROS.match(master):
            macros += 1
            continue
        for unit, prefixes in UNITS:
            if any(name.startswith(prefix) for prefix in prefixes):
                counts[unit][0] += 1
                counts[unit][1] += areas[master]
                if master.startswith("sg13g2_df") or master.startswith("sg13g2_sdf"):
                    counts[unit][2] += 1
                break

    total_cells = sum(count[0] for count in counts.values())
    total_area = sum(count[1] for count in counts.values())
    header = ["unit", "cells", "registers", "area (um2)", "share"]
    rows = []
    for unit, _ in UNITS:
        count, area, registers = counts[unit]
        rows.append([unit, f"{count:,}", f"{registers:,}", f"{area:,.0f}", f"{100 * count / total_cells:.1f}%"])
    rows.append(["total", f"{total_cells:,}", f"{sum(c[2] for c in counts.values()):,}", f"{total_area:,.0f}", "100.0%"])

    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header[column].ljust(widths[column]) for column in range(len(header))))
    print(rule)
    for row in rows:
        if row[0] == "total":
            print(rule)
        print("  ".join(row[column].ljust(widths[column]) for column in range(len(header))))
    print(rule)
    print(f"\n{macros} macros and slices not counted")


if __name__ == "__main__":
    main(sys.argv[1:])
