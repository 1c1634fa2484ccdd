"""Picture of the top's final layout: slices, SRAMs and the strip's units, each in its own colour.

usage: layout_picture.py DEF OUT.png LEF... [--width PIXELS]
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# unit, instance name prefixes, fill colour
UNITS = [
    ("channelizer", ["u_channelizer/", "u_channelizer_"], 0xF58231),
    ("result path", ["u_batch_seq/", "u_power_calc/", "u_map_writer/", "u_peak_refine/"], 0x4363D8),
    ("registers, bus and TAP", ["u_csr/", "u_ahb_slave/", "u_ahb_bridge/", "u_jtag_tap/"], 0x911EB4),
    ("memory BIST", ["u_mbist_ctrl/"], 0x3CB44B),
    ("write stages", ["u_write_stage_"], 0xF032E6),
]
OTHER = ("buffers, spares and other", 0x808080)
SLICE = 0xA9D3F5
SRAM = 0xFFE119
SKIP = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tielo", "sg13g2_tiehi")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    inside = False
    pattern = re.compile(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                found = pattern.match(line)
                if not found:
                    if "UNPLACED" in line:
                        continue
                    raise SystemExit(f"{path}: component line not understood: {line.strip()}")
                name, master, x, y, orient = found.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if die is None or not components:
        raise SystemExit(f"{path}: no die area or no placed components")
    return units, die, components


def main(arguments):
    width = 1000
    if "--width" in arguments:
        position = arguments.index("--width")
        width = int(arguments[position + 1])
        del arguments[position:position + 2]
    if len(arguments) < 3:
        raise SystemExit(__doc__)
    def_path, image, lefs = arguments[0], arguments[1], arguments[2:]
    sizes = read_sizes(lefs)
    units, die, components = read_def(def_path)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    def box(master, x, y, orient):
        if master not in sizes:
            raise SystemExit(f"{def_path}: no size for {master} in the LEF files given")
        w, h = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return db.Box(x, y, x + w, y + h)

    top.shapes(layer("die")).insert(db.Box(*die))
    counts = {}
    labels = []
    for name, master, x, y, orient in components:
        if master.startswith(SKIP) or name.startswith(("FILLER", "TAP", "PHY_")):
            continue
        if master == "caf_slice":
            shape = box(master, x, y, orient)
            top.shapes(layer("slice")).insert(shape)
            labels.append((name, shape.center()))
            continue
        if master.startswith("RM_IHPSG13_"):
            shape = box(master, x, y, orient)
            top.shapes(layer("sram")).insert(shape)
            labels.append((name.split("/")[0], shape.center()))
            continue
        key = OTHER[0]
        for unit, prefixes, _ in UNITS:
            if name.startswith(tuple(prefixes)):
                key = unit
                break
        counts[key] = counts.get(key, 0) + 1
        top.shapes(layer(key)).insert(box(master, x, y, orient))

    # legend under the die
    die_width = die[2] - die[0]
    swatch = die_width // 120
    entries = [("slices (caf_slice)", "slice"), ("SRAMs", "sram")] + [(unit, unit) for unit, _, _ in UNITS] + [OTHER[:1] * 2]
    for index, (text, key) in enumerate(entries):
        column, row = index % 4, index // 4
        x = die[0] + column * die_width // 4
        y = die[1] - (row + 1) * 3 * swatch
        top.shapes(layer(key)).insert(db.Box(x, y, x + swatch, y + swatch))
        labels.append((text, db.Point(x + 2 * swatch, y + swatch // 2)))
    for text, point in labels:
        top.shapes(layer("text")).insert(db.Text(text, db.Trans(point)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colours = {"die": 0x000000, "slice": SLICE, "sram": SRAM, "text": 0x000000, OTHER[0]: OTHER[1]}
    colours.update({unit: colour for unit, _, colour in UNITS})
    for key, layer_index in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_index).layer}/0@{index + 1}"
        properties.fill_color = colours[key]
        properties.frame_color = 0x000000 if key in ("die", "slice", "sram") else colours[key]
        properties.dither_pattern = 1 if key == "die" else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(layout.top_cell().dbbox().enlarged(die_width * layout.dbu / 100))
    bbox = layout.top_cell().dbbox()
    height = int(width * bbox.height() / bbox.width() * 1.02) + 10
    view.save_image(image, width, height)
    for text, _ in entries[2:]:
        print(f"{text}: {counts.get(text, 0)} cells")


if __name__ == "__main__":
    main(sys.argv[1:])
