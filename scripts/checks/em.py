#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import pathlib
import re
import sys

# current at 1.25 times the workload's, against 35% of the DC density of the technology LEF
MARGIN = 1.25
SHARE = 0.35
BUCKET = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--shapes", required=True)
parser.add_argument("--ir", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--feeds", help="the via arrays of the level above at the run's power.sources")
args = parser.parse_args()
failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"FAIL {message}")


def finish():
    print(f"em: {failures} failures" if failures else "em: passed")
    sys.exit(1 if failures else 0)


# mA per um of width on routing layers, per cut on cut layers
density = {}
layer = None
for line in pathlib.Path(args.lef).read_text().splitlines():
    if match := re.match(r"\s*LAYER\s+(\S+)\s*$", line):
        layer = match[1]
    elif match := re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)", line):
        density[layer] = float(match[1])

# wires and pins by net and layer in buckets, vias by net and layer pair
wires = collections.defaultdict(list)
vias = collections.defaultdict(list)
units = None
for row in csv.reader(open(args.shapes), delimiter="\t"):
    if row[0] == "units":
        units = int(row[1])
    elif row[0] in ("wire", "pin", "cell"):
        kind, net, layer, *box = row
        box = tuple(map(float, box))
        for ix in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for iy in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                wires[net, layer, ix, iy].append((box, kind))
    elif row[0] == "via":
        _, net, bottom, top, cut, cuts, *box = row
        vias[net, bottom, top].append((tuple(map(float, box)), cut, int(cuts)))
    else:
        fail(f"unread line in {args.shapes}: {row}")
if not wires:
    fail(f"no supply wires in {args.shapes}")
    finish()


def inside(point, box, slack=0.005):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def wire_width(net, layer, start, end):
    """Width across the current of the widest shape that holds the segment."""
    middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
    best = None
    for box, kind in wires.get((net, layer, int(middle[0] // BUCKET), int(middle[1] // BUCKET)), []):
        if inside(start, box) and inside(end, box) and (kind != "cell" or best is None):
            across = box[3] - box[1] if abs(end[0] - start[0]) >= abs(end[1] - start[1]) else box[2] - box[0]
            if best is None or best[1] == "cell" or across > best[0]:
                best = (across, kind)
    return best


def via_cuts(net, lower, upper, points):
    """Cuts of the via arrays that hold one end of the connection, else of the nearest within 2 um, else of the one between its ends."""
    candidates = vias.get((net, lower, upper), [])
    for point in points:
        held = [(cut, cuts) for box, cut, cuts in candidates if inside(point, box)]
        if held:
            return held[0][0], sum(cuts for _, cuts in held)
    near = [(math.dist(point, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)), cut, cuts) for box, cut, cuts in candidates for point in points]
    near = [item for item in near if item[0] <= 2.0]
    if near:
        _, cut, cuts = min(near)
        return cut, cuts
    # the solver may place both nodes off a via under a narrow strap; the via then lies between them
    span = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))
    between = [(cut, cuts) for box, cut, cuts in candidates
               if box[0] <= span[2] + 0.005 and span[0] <= box[2] + 0.005 and box[1] <= span[3] + 0.005 and span[1] <= box[3] + 0.005]
    if len(between) == 1:
        return between[0]
    return None


# a top whose run lacked a block's own power leaves that block's current out of its grid
run_report = pathlib.Path(args.ir).parent / "report.json"
if not run_report.exists():
    fail(f"no report.json beside {args.ir}")
elif match := re.search(r"the power of ([^\"]*?) is only what Liberty", run_report.read_text()):
    fail(f"the run in {run_report.parent} has no power of its own for {match[1]}, so its currents leave that out")

# a net fed at power.sources takes its current through the via arrays above them, one per source
feeds = collections.defaultdict(list)
if args.feeds:
    for row in csv.reader(open(args.feeds), delimiter="\t"):
        try:
            feeds[row[1]].append((row[2], int(row[3]), tuple(map(float, row[4:8]))))
        except (ValueError, IndexError):
            fail(f"unread line in {args.feeds}: {row}")
fed = {}
if run_report.exists():
    notes = json.loads(run_report.read_text())["checks"].get("ir", {}).get("notes", [])
    supplies = next((note.split(": ", 1)[1] for note in notes if note.startswith("static, with ideal supplies: ")), "")
    for part in supplies.split("; ") if supplies else []:
        if match := re.fullmatch(r"(\S+) at the (\d+) points of power.sources", part):
            fed[match[1]] = int(match[2])
        elif match := re.fullmatch(r"(\S+) over its \d+ pin shapes on \S+.*", part):
            fed[match[1]] = 0
        else:
            fail(f"unread note on the feed of the ir run in {run_report}: {part}")


def sources_of(net):
    """The boxes in um at which the run held the net at its supply, from the run's own script."""
    script = pathlib.Path(args.ir) / f"{net}.tcl"
    line = next((line for line in script.read_text().splitlines() if line.startswith("set ::so::sources ")), None) if script.exists() else None
    if line is None or units is None:
        fail(f"{net}: no sources in {script}, or no units in {args.shapes}")
        return []
    return [(layer, tuple(int(value) / units for value in box))
            for layer, *box in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)]


order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
files = sorted(pathlib.Path(args.ir).glob("*.current.csv"))
nets = sorted({key[0] for key in wires})
if not files:
    fail(f"no current files in {args.ir}")
    finish()
for net in nets:
    if not (pathlib.Path(args.ir) / f"{net}.current.csv").exists():
        fail(f"no currents for {net} in {args.ir}")

report = open(args.report, "w")
report.write("net\tlayer\tkind\tx0\ty0\tx1\ty1\tcurrent_mA\tlimit_mA\tshare_pct\n")
for path in files:
    net = path.name.split(".")[0]
    worst = {}
    unmatched = []
    segments = 0
    inside_cells = 0
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            fail(f"{path} has no header of seven columns ending in Current")
            continue
        for row in rows:
            try:
                lower, x0, y0, upper, x1, y1, amps = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
            except (ValueError, IndexError):
                fail(f"unread line in {path}: {row}")
                continue
            segments += 1
            current = abs(amps) * 1e3 * MARGIN
            if lower == upper:
                found = wire_width(net, lower, (x0, y0), (x1, y1))
                # a branch from a rail into a cell's own pin is held to the rail it leaves
                if found is None:
                    found = wire_width(net, lower, (x0, y0), (x0, y0)) or wire_width(net, lower, (x1, y1), (x1, y1))
                    if found is not None:
                        found = (found[0], "branch off")
                if found is None:
                    unmatched.append(row)
                    continue
                width, kind = found
                # inside a cell's own supply pin: the cell's metal, not the grid's
                if kind == "cell":
                    inside_cells += 1
                    continue
                layer, limit = lower, density.get(lower, 0.0) * width * SHARE
                kind = f"{kind} {width:g} um"
            else:
                if order.index(lower) > order.index(upper):
                    lower, upper, x0, y0, x1, y1 = upper, lower, x1, y1, x0, y0
                found = via_cuts(net, lower, upper, [(x1, y1), (x0, y0)])
                if found is None:
                    unmatched.append(row)
                    continue
                layer, cuts = found
                limit = density.get(layer, 0.0) * cuts * SHARE
                kind = f"via {cuts} cuts"
            if limit <= 0:
                fail(f"{net}: no DC current density for {layer} in {args.lef}")
                continue
            share = 100.0 * SHARE * current / limit
            if current > limit:
                report.write(f"{net}\t{layer}\t{kind}\t{x0:g}\t{y0:g}\t{x1:g}\t{y1:g}\t{current:.4g}\t{limit:.4g}\t{share:.2f}\n")
            if layer not in worst or share > worst[layer][0]:
                worst[layer] = (share, current, limit, kind, x0, y0, x1, y1)
    if unmatched:
        fail(f"{net}: {len(unmatched)} of {segments} segments match no supply wire or via of the layout, first {unmatched[0]}")

    # the current through each source leaves over the segments with one end on it
    if net not in fed:
        fail(f"{net}: the ir run in {run_report.parent} does not say how it fed the net")
    elif fed[net] and not feeds[net]:
        fail(f"{net}: fed at {fed[net]} points of power.sources, and no via arrays were given for them, so their current is not judged")
    elif feeds[net] and not fed[net]:
        fail(f"{net}: the run fed the net over its pins, not at the {len(feeds[net])} via arrays of {args.feeds}")
    elif fed[net]:
        sources = sources_of(net)
        if len(sources) != fed[net]:
            fail(f"{net}: the run's script holds {len(sources)} sources, its report {fed[net]}")
        leaving = [0.0] * len(sources)
        near = collections.defaultdict(list)
        for index, (layer, box) in enumerate(sources):
            for ix in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                for iy in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                    near[layer, ix, iy].append(index)
        with open(path) as stream:
            rows = csv.reader(stream)
            next(rows)
            for row in rows:
                ends = ((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])))
                held = [{index for index in near.get((layer, int(x // BUCKET), int(y // BUCKET)), []) if inside((x, y), sources[index][1])}
                        for layer, x, y in ends]
                for index in held[0] ^ held[1]:
                    leaving[index] += abs(float(row[6])) * 1e3
        total = 0.0
        for (layer, box), current in zip(sources, leaving):
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            held = [(cut, cuts, array) for cut, cuts, array in feeds[net] if inside(((array[0] + array[2]) / 2, (array[1] + array[3]) / 2), box, 0.5)]
            if len(held) != 1:
                fail(f"{net}: the source at {middle[0]:g} {middle[1]:g} holds {len(held)} via arrays of {args.feeds}, not one")
                continue
            if current <= 0:
                fail(f"{net}: no current leaves the source at {middle[0]:g} {middle[1]:g}")
                continue
            total += current
            cut, cuts, array = held[0]
            current *= MARGIN
            limit = density.get(cut, 0.0) * cuts * SHARE
            if limit <= 0:
                fail(f"{net}: no DC current density for {cut} in {args.lef}")
                continue
            share = 100.0 * SHARE * current / limit
            if current > limit:
                report.write(f"{net}\t{cut}\tfeed\t{array[0]:g}\t{array[1]:g}\t{array[2]:g}\t{array[3]:g}\t{current:.4g}\t{limit:.4g}\t{share:.2f}\n")
            if cut not in worst or share > worst[cut][0]:
                worst[cut] = (share, current, limit, f"feed via {cuts} cuts", *array)
        if len(feeds[net]) != len(sources):
            fail(f"{net}: {len(feeds[net])} via arrays in {args.feeds}, {len(sources)} sources in the run")
        print(f"{args.level} {net}: {len(sources)} sources carry {total:.3g} mA at the workload's power")
    print(f"{args.level} {net}: {segments} segments, {inside_cells} inside cells' own pins left out")
    for layer in sorted(worst, key=order.index):
        share, current, limit, kind, x0, y0, x1, y1 = worst[layer]
        text = (f"{args.level} {net} {layer}: worst {share:.1f}% of the LEF limit at 1.25 times the workload "
                f"({current:.3g} mA on {kind}, at {x0:g} {y0:g} to {x1:g} {y1:g}), bound {100 * SHARE:.0f}%")
        if current > limit:
            fail(text)
        else:
            print(f"PASS {text}")
report.close()
finish()
