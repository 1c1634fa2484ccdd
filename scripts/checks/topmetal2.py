#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# the kit's TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um
# and they run side by side for more than 50 um
SPACE = 5.0
WIDE = 5.0
RUN = 50.0
TOPMETAL2 = (134, 0)

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--none", action="store_true", help="the level may hold no TopMetal2 at all")
args = parser.parse_args()
failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"FAIL {message}")


layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    print(f"FAIL {args.gds} not read: {error}")
    sys.exit(1)
cell = layout.cell(args.top)
if cell is None:
    print(f"FAIL no cell {args.top} in {args.gds}")
    sys.exit(1)
um = 1.0 / layout.dbu

# every datatype of the layer: drawn, pins and fill
metal = db.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == TOPMETAL2[0]:
        metal += db.Region(cell.begin_shapes_rec(index))
metal.merge()

if args.none:
    if metal.is_empty():
        print(f"PASS {args.top}: no TopMetal2 in {args.gds}")
    else:
        box = metal.bbox()
        fail(f"{args.top}: {metal.count()} TopMetal2 polygons in {args.gds}, within {box.left / um:.2f} {box.bottom / um:.2f} {box.right / um:.2f} {box.top / um:.2f}")
    print("topmetal2: passed" if not failures else f"topmetal2: {failures} failures")
    sys.exit(1 if failures else 0)

if metal.is_empty():
    fail(f"{args.top}: no TopMetal2 in {args.gds}, where the grid and taps should be")
    sys.exit(1)

# parts wider than 5 um: what survives shrinking by half of it and growing back
half = int(round(WIDE / 2 * um))
wide = metal.sized(-half + 1).sized(half - 1) & metal

# facing edges closer than 5 um over more than 50 um of projection, of which one edge bounds a wide part
pairs = metal.space_check(int(round(SPACE * um)), False, db.Metrics.Projection, None, int(round(RUN * um)), None)
between = db.Region([pair.polygon(0) for pair in pairs.each()])
bad = between.interacting(wide) if not between.is_empty() else db.Region()
lines = metal.count()
print(f"{args.top}: {lines} TopMetal2 polygons, {wide.count()} parts wider than {WIDE:g} um, {pairs.count()} pairs closer than {SPACE:g} um over more than {RUN:g} um")
if bad.is_empty():
    nearest = metal.space_check(int(round(SPACE * um)) * 20, False, db.Metrics.Projection, None, int(round(RUN * um)), None)
    gaps = [pair.distance() / um for pair in nearest.each()]
    figure = f", nearest parallel lines {min(gaps):.2f} um apart" if gaps else ""
    print(f"PASS {args.top}: TM2.bR holds{figure}")
else:
    for polygon in list(bad.each())[:5]:
        box = polygon.bbox()
        fail(f"{args.top}: TopMetal2 lines {min(box.width(), box.height()) / um:.2f} um apart over {max(box.width(), box.height()) / um:.1f} um at {box.left / um:.2f} {box.bottom / um:.2f}")
    if bad.count() > 5:
        fail(f"{args.top}: {bad.count()} places in all")
print("topmetal2: passed" if not failures else f"topmetal2: {failures} failures")
sys.exit(1 if failures else 0)
