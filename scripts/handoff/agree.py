import argparse
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "bist")
BOUNDARY = (189, 4)

failures = 0


def passed(message):
    print("PASS " + message)


def failed(message):
    global failures
    failures += 1
    print("FAIL " + message)


class Unreadable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable("no file " + path)
    with open(path, errors="replace") as file:
        return file.read()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# lef: size and pins with direction, use and rectangles by layer
def read_lef(path, macro):
    text = read_text(path)
    lines = text.splitlines()
    size = None
    pins = {}
    pin = None
    layer = None
    inside = False
    depth = []
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if key == "END" and len(words) > 1 and words[1] == macro:
            inside = False
        elif key == "SIZE" and not depth:
            if len(words) < 4 or words[2] != "BY":
                raise Unreadable("%s:%d: SIZE not read" % (path, number))
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            pins[words[1]] = pin
            depth.append(("PIN", words[1]))
        elif key == "OBS":
            depth.append(("OBS", None))
            pin = None
        elif key == "PORT":
            depth.append(("PORT", None))
        elif key == "END":
            if not depth:
                continue
            kind, name = depth.pop()
            if kind == "PIN" and len(words) > 1 and words[1] != name:
                raise Unreadable("%s:%d: END %s closes PIN %s" % (path, number, words[1], name))
            if kind in ("PIN", "OBS"):
                pin = None
            layer = None
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and key == "USE":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and pin is not None and depth and depth[-1][0] == "PORT":
            if layer is None or len(words) < 5:
                raise Unreadable("%s:%d: RECT not read" % (path, number))
            pin["rects"].append((layer, tuple(float(value) for value in words[1:5])))
        elif pin is not None and depth and depth[-1][0] == "PORT" and key != "CLASS":
            # a pin shape that is no rectangle would go unchecked
            raise Unreadable("%s:%d: %s in a pin port not read" % (path, number, key))
    if size is None:
        raise Unreadable("%s: no SIZE for macro %s" % (path, macro))
    if not pins:
        raise Unreadable("%s: no pins for macro %s" % (path, macro))
    return size, pins


# verilog: ports with direction, and each instance with its pins
def read_verilog(path, module):
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+%s\s*\(([^;]*)\)\s*;" % re.escape(module), text)
    if not header:
        raise Unreadable("%s: no module %s" % (path, module))
    listed = [unescape(name) for name in header.group(1).split(",") if name.strip()]
    body = text[header.end():]
    end = body.find("endmodule")
    if end < 0:
        raise Unreadable("%s: module %s has no end" % (path, module))
    body = body[:end]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declaration:
            direction, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                base = unescape(name)
                wide = (int(msb), int(lsb)) if msb is not None else (None, None)
                for bit in bits(base, *wide):
                    ports[bit] = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[direction]
                ports.setdefault("#" + base, wide)
            continue
        if re.match(r"(wire|assign|supply0|supply1)\b", statement):
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise Unreadable("%s: statement not read: %s" % (path, statement[:80]))
        master, name, connections = instance.groups()
        instances[unescape(name)] = (master, set(re.findall(r"\.(\w+)\s*\(", connections)))
    for name in listed:
        if "#" + name not in ports:
            raise Unreadable("%s: port %s has no direction" % (path, name))
    found = {name: direction for name, direction in ports.items() if not name.startswith("#")}
    if not found:
        raise Unreadable("%s: module %s has no ports" % (path, module))
    return found, instances


# liberty: the cell's pins and bus bits with direction, and its supply pins
def read_liberty(path, cell):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;|(\}))')
    stack = []
    pins = {}
    supplies = set()
    found = False
    position = 0
    length = len(text)
    while position < length:
        if text[position:].strip() == "":
            break
        match = token.match(text, position)
        if not match:
            raise Unreadable("%s: not read at %r" % (path, text[position:position + 60].strip()))
        position = match.end()
        if match.group(1):
            group = match.group(1)
            name = match.group(2).strip().strip('"')
            stack.append([group, name, None])
            if group == "cell" and name == cell:
                found = True
            continue
        if match.group(7):
            if not stack:
                raise Unreadable("%s: unbalanced braces" % path)
            group, name, direction = stack.pop()
            in_cell = any(level[0] == "cell" and level[1] == cell for level in stack)
            if in_cell and group == "pin" and direction:
                pins[name] = direction
            if in_cell and group == "pg_pin":
                supplies.add(name)
            continue
        if match.group(3) == "direction" and stack:
            stack[-1][2] = match.group(4).strip().strip('"').upper()
    if stack:
        raise Unreadable("%s: unbalanced braces" % path)
    if not found:
        raise Unreadable("%s: no cell %s" % (path, cell))
    if not pins:
        raise Unreadable("%s: cell %s has no pins" % (path, cell))
    return pins, supplies


# gds: the die from the boundary layer and each pin label with its layer name
def read_gds(path, cell, map_path):
    if not os.path.isfile(path):
        raise Unreadable("no file " + path)
    import klayout.db as db
    names = {}
    for line in read_text(map_path).splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            names[(int(words[2]), int(words[3]))] = words[1][:-4]
    if not names:
        raise Unreadable("%s: no label layers" % map_path)
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(cell)
    if top is None:
        raise Unreadable("%s: no cell %s" % (path, cell))
    die = None
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for shape in top.shapes(index).each():
            if key == BOUNDARY and (shape.is_box() or shape.is_polygon()):
                box = shape.bbox()
                die = (box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu)
            if shape.is_text() and key in names:
                text = shape.text
                labels.append((text.string, names[key], text.x * layout.dbu, text.y * layout.dbu))
    if die is None:
        raise Unreadable("%s: no boundary shape on %d/%d" % (path, *BOUNDARY))
    if not labels:
        raise Unreadable("%s: no pin labels" % path)
    return die, labels


def read_def_die(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable("%s: no DIEAREA or UNITS" % path)
    scale = float(units.group(1))
    return tuple(int(value) / scale for value in die.groups())


# sdc: every object named in a query
def sdc_objects(path):
    text = read_text(path).replace("\\\n", " ")
    objects = []
    for kind, argument in re.findall(r"get_(ports|pins|cells|nets|clocks)\s+(?:-\S+\s+)*(\{[^}]*\}|[^\s\]]+)", text):
        names = argument[1:-1].split() if argument.startswith("{") else [argument]
        objects.extend((kind, name) for name in names)
    if not objects:
        raise Unreadable("%s: names no object" % path)
    return objects


def compare(what, reference, other, label):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    if missing or extra:
        failed("%s: not in the %s %s, only in the %s %s" % (what, label, " ".join(missing[:8]) or "none", label, " ".join(extra[:8]) or "none"))
        return False
    return True


def check(args):
    level = args.level
    folder = args.dir
    lef = args.lef or os.path.join(folder, level + ".lef")
    size, lef_pins = read_lef(lef, level)
    signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    if not supplies:
        failed("%s LEF has no supply pins" % level)

    # ports of every view
    ports, instances = read_verilog(os.path.join(folder, level + ".v"), level)
    if compare("%s ports" % level, signals, ports, "netlist") and all(signals[name] == ports[name] for name in signals):
        passed("%s netlist: %d ports, names and directions as in the LEF" % (level, len(ports)))
    elif set(signals) == set(ports):
        wrong = sorted(name for name in signals if signals[name] != ports[name])
        failed("%s netlist: directions differ from the LEF at %s" % (level, " ".join(wrong[:8])))

    pg_ports, pg_instances = read_verilog(os.path.join(folder, level + "_pg.v"), level)
    expected = dict(signals)
    expected.update({name: "INOUT" for name in supplies})
    if compare("%s ports" % level, expected, pg_ports, "supply netlist") and all(expected[name] == pg_ports[name] for name in expected):
        passed("%s supply netlist: %d ports, the LEF signal pins and %s" % (level, len(pg_ports), " ".join(sorted(supplies))))
    elif set(expected) == set(pg_ports):
        failed("%s supply netlist: directions differ from the LEF" % level)
    if set(pg_instances) != set(instances):
        failed("%s supply netlist: %d instances against %d in the netlist" % (level, len(pg_instances), len(instances)))

    for corner in CORNERS:
        path = os.path.join(folder, "%s_%s.lib" % (level, corner))
        pins, lib_supplies = read_liberty(path, level)
        same = compare("%s ports" % level, signals, pins, "%s Liberty" % corner)
        wrong = sorted(name for name in signals if name in pins and signals[name] != pins[name])
        if wrong:
            failed("%s %s Liberty: directions differ from the LEF at %s" % (level, corner, " ".join(wrong[:8])))
        elif same:
            passed("%s %s Liberty: %d pins, names and directions as in the LEF" % (level, corner, len(pins)))
        if lib_supplies != set(supplies):
            failed("%s %s Liberty: supply pins %s, LEF %s" % (level, corner, " ".join(sorted(lib_supplies)) or "none", " ".join(sorted(supplies))))

    gds_die, labels = read_gds(args.gds or os.path.join(folder, level + ".gds"), level, args.map)
    named = {}
    for text, layer, x, y in labels:
        named.setdefault(text, []).append((layer, x, y))
    if compare("%s ports" % level, lef_pins, named, "GDS labels"):
        passed("%s GDS: %d pin labels, one name for each LEF pin" % (level, len(named)))

    # every label on a shape of its pin in the LEF
    astray = []
    for text, places in named.items():
        if text not in lef_pins:
            continue
        for layer, x, y in places:
            if not any(rect_layer == layer and rect[0] - 1e-3 <= x <= rect[2] + 1e-3 and rect[1] - 1e-3 <= y <= rect[3] + 1e-3
                       for rect_layer, rect in lef_pins[text]["rects"]):
                astray.append("%s(%s %.3f %.3f)" % (text, layer, x, y))
    if astray:
        failed("%s GDS: %d labels off their LEF pin shape: %s" % (level, len(astray), " ".join(astray[:6])))
    else:
        passed("%s GDS: every pin label lies on its LEF pin shape and layer" % level)

    # one die
    def_die = read_def_die(args.def_file)
    sizes = {
        "LEF": size,
        "DEF": (def_die[2] - def_die[0], def_die[3] - def_die[1]),
        "GDS": (gds_die[2] - gds_die[0], gds_die[3] - gds_die[1]),
    }
    origins = {"DEF": def_die[:2], "GDS": gds_die[:2]}
    text = ", ".join("%s %.3f x %.3f" % (name, *value) for name, value in sizes.items())
    if all(abs(value[0] - size[0]) < 1e-3 and abs(value[1] - size[1]) < 1e-3 for value in sizes.values()) \
            and all(abs(value[0]) < 1e-3 and abs(value[1]) < 1e-3 for value in origins.values()):
        passed("%s die: %s" % (level, text))
    else:
        failed("%s die: %s, origin DEF %.3f %.3f, GDS %.3f %.3f" % (level, text, *origins["DEF"], *origins["GDS"]))

    # supply pins on the top layer
    for name, pin in sorted(supplies.items()):
        layers = sorted({layer for layer, rect in pin["rects"]})
        label_layers = sorted({layer for layer, x, y in named.get(name, [])})
        if layers == [args.supply_layer] and label_layers == [args.supply_layer]:
            passed("%s %s: %d shapes in the LEF and %d labels in the GDS, all on %s" % (level, name, len(pin["rects"]), len(named[name]), args.supply_layer))
        else:
            failed("%s %s: LEF layers %s, GDS label layers %s, not %s alone" % (level, name, " ".join(layers) or "none", " ".join(label_layers) or "none", args.supply_layer))

    # constraints name ports and leaf pins of the netlist only
    for mode in MODES:
        path = os.path.join(folder, "%s_%s.sdc" % (level, mode))
        unknown = []
        counts = {}
        clocks = set(re.findall(r"create_clock\s+-name\s+(\S+)", read_text(path)))
        for kind, name in sdc_objects(path):
            counts[kind] = counts.get(kind, 0) + 1
            plain = unescape(name)
            if kind == "ports" and plain not in ports:
                unknown.append("port " + name)
            elif kind == "pins":
                instance, _, pin = plain.rpartition("/")
                if instance not in instances or pin not in instances[instance][1]:
                    unknown.append("pin " + name)
            elif kind == "cells" and plain not in instances:
                unknown.append("cell " + name)
            elif kind == "nets":
                unknown.append("net " + name)
            elif kind == "clocks" and plain not in clocks:
                unknown.append("clock " + name)
        if unknown:
            failed("%s %s SDC: %d names that are no port or leaf pin of the netlist, nor one of its clocks: %s" % (level, mode, len(unknown), " ".join(unknown[:6])))
        else:
            passed("%s %s SDC: %s, only ports and leaf pins of the netlist and its own clocks" % (level, mode, ", ".join("%d %s" % (count, kind) for kind, count in sorted(counts.items()))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    args = parser.parse_args()
    try:
        check(args)
    except (Unreadable, OSError, ValueError) as error:
        failed("%s: %s" % (args.level, error))
    except ImportError as error:
        failed("%s: GDS reader missing (%s)" % (args.level, error))
    print("%s views: %s" % (args.level, "%d failures" % failures if failures else "agree"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
