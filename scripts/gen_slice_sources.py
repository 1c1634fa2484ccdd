#!/usr/bin/env python3
"""Write the slice's [power] sources at the TopVia2 crossings that the top's grid makes over it, in the slice's own coordinates."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="top_def", required=True, help="the top's DEF after the grid")
parser.add_argument("--lef", required=True, help="the slice's abstract")
parser.add_argument("--cell", required=True)
parser.add_argument("--toml", required=True, help="the [power] sources to write")
parser.add_argument("--vias", help="a table of the via arrays at the sources, for the current density check")
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def records(text, start):
    """The statements between the section's header and END line, each from '- ' to ';'."""
    match = re.search(rf"^{start}\s+\d+\s*;(.*?)^END {start}\b", text, re.S | re.M)
    if not match:
        fail(f"{args.top_def} has no {start} section")
    return [record.strip() for record in re.split(r";\s*$", match[1], flags=re.M) if record.strip()]


# slice size and supply pins, in um
lef = open(args.lef).read()
macro = re.search(rf"^MACRO {re.escape(args.cell)}\s*$(.*?)^END {re.escape(args.cell)}\s*$", lef, re.S | re.M)
if not macro:
    fail(f"{args.lef} has no MACRO {args.cell}")
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro[1], re.M)
if not size:
    fail(f"{args.lef}: {args.cell} has no SIZE")
pins = collections.defaultdict(list)
for pin, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro[1], re.S | re.M):
    if not re.search(r"USE\s+(POWER|GROUND)\s*;", body):
        continue
    layer = None
    for line in body.splitlines():
        if match := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
            layer = match[1]
        elif match := re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line):
            pins[pin].append((layer, tuple(map(float, match.groups()))))
if not pins:
    fail(f"{args.lef}: {args.cell} has no supply pins")
pin_layers = {layer for shapes in pins.values() for layer, _ in shapes}
if len(pin_layers) != 1:
    fail(f"{args.lef}: the supply pins of {args.cell} lie on {sorted(pin_layers)}, not on one layer")
pin_layer = pin_layers.pop()

text = open(args.top_def).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
if not units:
    fail(f"{args.top_def} has no UNITS")
dbu = int(units[1])
width, height = (round(float(value) * dbu) for value in size.groups())

def pair(key, record, default=None):
    match = re.search(rf"\+ {key} (-?\d+) (-?\d+)", record)
    if match:
        return int(match[1]), int(match[2])
    if default is None:
        fail(f"{args.top_def}: via {record.split()[1]} has no {key}")
    return default


# cut arrays of the generated vias from the pin layer up
vias = {}
for record in records(text, "VIAS"):
    name = record.split()[1]
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", record)
    if not layers:
        if re.search(rf"\+ RECT {pin_layer}\b", record):
            fail(f"{args.top_def}: via {name} is drawn from rectangles, which this script does not read")
        continue
    if layers[1] != pin_layer:
        continue
    if "+ PATTERN" in record:
        fail(f"{args.top_def}: via {name} has a cut pattern, which this script does not read")
    cut_x, cut_y = pair("CUTSIZE", record)
    space_x, space_y = pair("CUTSPACING", record)
    rows, columns = pair("ROWCOL", record, (1, 1))
    origin = pair("ORIGIN", record, (0, 0))
    span_x, span_y = columns * cut_x + (columns - 1) * space_x, rows * cut_y + (rows - 1) * space_y
    vias[name] = (layers[2], rows * columns, (origin[0] - span_x // 2, origin[1] - span_y // 2,
                                              origin[0] + span_x - span_x // 2, origin[1] + span_y - span_y // 2))
if not vias:
    fail(f"{args.top_def} defines no via from {pin_layer} up")

# slice instances
slices = {}
for record in records(text, "COMPONENTS"):
    fields = record.split()
    if len(fields) < 3 or fields[2] != args.cell:
        continue
    place = re.search(r"\+ (?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", record)
    if not place:
        fail(f"{args.top_def}: {fields[1]} is not placed")
    slices[fields[1]] = (int(place[1]), int(place[2]), place[3])
if not slices:
    fail(f"{args.top_def} places no {args.cell}")


def um(value):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def centre(box):
    return (box[0] + box[2]) // 2, (box[1] + box[3]) // 2


def to_slice(point, place):
    """A point of the top in the slice's own coordinates."""
    x, y = point[0] - place[0], point[1] - place[1]
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (y, height - x), "E": (width - y, x), "FW": (y, x), "FE": (width - y, height - x),
    }[place[2]]


def footprint(place):
    across, up = (height, width) if place[2] in ("W", "E", "FW", "FE") else (width, height)
    return place[0], place[1], place[0] + across, place[1] + up


def overlap(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def within(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


# vias of each supply net's routing, from the pin layer up, at each point that a via name follows
crossings = {name: collections.defaultdict(set) for name in slices}
for record in records(text, "SPECIALNETS"):
    fields = record.split()
    net = fields[1]
    if "+ USE POWER" not in record and "+ USE GROUND" not in record:
        continue
    if net in pins and not all(re.search(rf"\( (\*|{re.escape(name)}) {re.escape(net)} \)", record) for name in slices):
        fail(f"{args.top_def}: the net {net} does not join the {net} pins of every {args.cell}")
    tokens = re.findall(r"\(|\)|[^\s()]+", record)
    last = None
    for index, token in enumerate(tokens):
        if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
            x, y = tokens[index + 1], tokens[index + 2]
            if re.fullmatch(r"-?\d+|\*", x) and re.fullmatch(r"-?\d+|\*", y):
                last = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
        elif token in vias and tokens[index - 1] == ")":
            if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                fail(f"{args.top_def}: {net} repeats via {token} with DO, which this script does not read")
            cut, cuts, box = vias[token]
            box = (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])
            for name, place in slices.items():
                outline = footprint(place)
                if overlap(box, outline) and not within(box, outline):
                    fail(f"{args.top_def}: a {cut} array of {net} at {um(centre(box)[0])} {um(centre(box)[1])} stands over the edge of {name}")
                if within(box, outline):
                    corners = [to_slice(box[:2], place), to_slice(box[2:], place)]
                    local = (min(p[0] for p in corners), min(p[1] for p in corners), max(p[0] for p in corners), max(p[1] for p in corners))
                    crossings[name][net].add((local, cut, cuts))

# each crossing on a pin of its own net
for name, nets in crossings.items():
    if not nets:
        fail(f"{name}: the top's grid makes no via onto {pin_layer} over it")
    for net, found in nets.items():
        shapes = [tuple(round(value * dbu) for value in rect) for layer, rect in pins.get(net, [])]
        for box, cut, cuts in sorted(found):
            if not any(within(box, shape) for shape in shapes):
                fail(f"{name}: a {cut} array of {net} at {um(centre(box)[0])} {um(centre(box)[1])} in the slice lies on no {pin_layer} pin of {net}")

# the same crossings on every instance
names = sorted(slices)
first = crossings[names[0]]
for name in names[1:]:
    for net in sorted(set(first) | set(crossings[name])):
        missing, extra = first[net] - crossings[name][net], crossings[name][net] - first[net]
        if missing or extra:
            sample = centre(sorted(missing or extra)[0][0])
            fail(f"{name} differs from {names[0]} on {net}: of {len(first[net])} crossings {len(missing)} missing and {len(extra)} added, "
                 f"the first at {um(sample[0])} {um(sample[1])} in the slice")
for net in sorted(pins):
    if net not in first:
        fail(f"{names[0]}: the top's grid makes no via onto the {net} pins")


def pitches(values):
    steps = sorted({b - a for a, b in zip(values, values[1:])})
    return ", ".join(um(step) for step in steps) or "none"


lines = [f"# generated by scripts/gen_slice_sources.py from {args.top_def} and {args.lef}: the top's TopVia2 crossings over each {args.cell}, "
         f"in the {args.cell}'s coordinates; do not edit", "[power]"]
table = []
for net in sorted(first):
    points = sorted(first[net], key=lambda entry: (centre(entry[0])[0], centre(entry[0])[1]))
    lines.append(f"sources.{net} = [")
    lines += [f'  ["{pin_layer}", {um(centre(box)[0])}, {um(centre(box)[1])}],' for box, _, _ in points]
    lines.append("]")
    table += [f"feed\t{net}\t{cut}\t{cuts}\t" + "\t".join(um(value) for value in box) for box, cut, cuts in points]
    xs = sorted({centre(box)[0] for box, _, _ in points})
    ys = sorted({centre(box)[1] for box, _, _ in points})
    arrays = collections.Counter(f"{cuts} cuts" for _, _, cuts in points)
    print(f"{net}: {len(points)} crossings on each of {len(names)} {args.cell} ({', '.join(names)}), "
          f"{len(xs)} straps at pitch {pitches(xs)} um, {len(ys)} rows at pitch {pitches(ys)} um, arrays {dict(arrays)}")
with open(args.toml, "w") as out:
    out.write("\n".join(lines) + "\n")
if args.vias:
    with open(args.vias, "w") as out:
        out.write("\n".join(table) + "\n")
print(f"sources written to {args.toml}")
