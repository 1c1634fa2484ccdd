#!/usr/bin/env python3
"""Reach of the slices' result and write buses in a placed top: for each slice
pin, the Manhattan distance to the farthest pin of the top's logic on its
net, with the net followed through repair buffers.

usage: bus_wires.py DEF LEF...
"""

import collections
import re
import statistics
import sys

BUSES = {
    "result": re.compile(r"^(res_i|res_q|res_lane|res_valid|res_pop)(\[|$)"),
    "write": re.compile(r"^(cfg_we|cfg_addr|cfg_wdata|ref_we|ref_addr|ref_wdata)(\[|$)"),
}
REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|fanout|split|wire|hold)\d+$")


def lef_pins(paths):
    pins = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"MACRO (\S+)(.*?)END \1", text, re.S):
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                found = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin_body)
                if found:
                    x0, y0, x1, y1 = (float(value) for value in found.groups())
                    pins[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return pins


def read_def(path):
    scale = 1000
    cells = {}
    nets = []
    section = None
    current = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if found:
                    name, master, x, y, orient = found.groups()
                    cells[name] = (master, int(x) / scale, int(y) / scale, orient)
            elif section == "nets":
                if line.strip().startswith("- "):
                    current = []
                    nets.append(current)
                if current is not None:
                    current.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line))
    return cells, nets


def main(arguments):
    if len(arguments) < 2:
        raise SystemExit(__doc__)
    pins = lef_pins(arguments[1:])
    cells, nets = read_def(arguments[0])

    def position(cell, pin):
        master, x, y, orient = cells[cell]
        if orient not in ("N", "R0"):
            return x, y
        offset = pins.get((master, pin), (0.0, 0.0))
        return x + offset[0], y + offset[1]

    # nets joined through repair buffers
    parent = list(range(len(nets)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    buffer_nets = collections.defaultdict(list)
    for index, net in enumerate(nets):
        for cell, _ in net:
            if REPAIR.match(cell) and cell in cells:
                buffer_nets[cell].append(index)
    for indices in buffer_nets.values():
        for index in indices[1:]:
            parent[find(index)] = find(indices[0])
    groups = collections.defaultdict(list)
    for index, net in enumerate(nets):
        groups[find(index)].extend((cell, pin) for cell, pin in net if cell in cells and not REPAIR.match(cell))

    reach = collections.defaultdict(list)
    for members in groups.values():
        for cell, pin in members:
            if cells[cell][0] != "caf_slice":
                continue
            for bus, pattern in BUSES.items():
                if pattern.match(pin):
                    x, y = position(cell, pin)
                    far = max((abs(x - other_x) + abs(y - other_y)
                               for other_x, other_y in (position(c, p) for c, p in members if cells[c][0] != "caf_slice")),
                              default=0.0)
                    reach[(bus, cell.replace("\\", ""))].append(far)
    if not reach:
        raise SystemExit("no slice bus pin found")
    print(f"{'bus':8s} {'slice':8s} {'pins':>5s} {'median um':>10s} {'longest um':>11s}")
    for bus in BUSES:
        for key in sorted(key for key in reach if key[0] == bus):
            values = reach[key]
            print(f"{bus:8s} {key[1]:8s} {len(values):5d} {statistics.median(values):10.0f} {max(values):11.0f}")
        values = [value for key, found in reach.items() if key[0] == bus for value in found]
        print(f"{bus:8s} {'all':8s} {len(values):5d} {statistics.median(values):10.0f} {max(values):11.0f}")


if __name__ == "__main__":
    main(sys.argv[1:])
