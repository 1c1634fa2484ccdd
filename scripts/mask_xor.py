"""Per-layer XOR of two merged layouts, hierarchically: the masks that differ."""
import argparse
import csv
import sys
from xml.etree import ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyp", required=True, help="the kit's layer properties, for the layer names")
parser.add_argument("--out", required=True)
args = parser.parse_args()

names = {}
for properties in ElementTree.parse(args.lyp).getroot().iter("properties"):
    name = properties.findtext("name")
    source = properties.findtext("source")
    if name and source and "/" in source:
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name

layouts = []
for path in (args.before, args.after):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

store = db.DeepShapeStore()
rows = []
for key in sorted(keys):
    regions = []
    for layout in layouts:
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"mask_xor: no cell {args.top}")
        index = layout.find_layer(key[0], key[1])
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    count = difference.count()
    area = difference.area() * layouts[0].dbu ** 2
    rows.append((names.get(key, "unnamed"), key[0], key[1], count, area))
    print(f"{names.get(key, 'unnamed'):20s} {key[0]:3d}/{key[1]:<3d} {'changed' if count else 'same':8s} {count:8d} polygons {area:12.3f} um2", flush=True)

with open(args.out, "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["layer", "gds_layer", "datatype", "xor_polygons", "xor_area_um2"])
    writer.writerows(rows)
changed = [row[0] for row in rows if row[3]]
print(f"mask_xor: {len(changed)} of {len(rows)} layers differ: {' '.join(changed)}")
