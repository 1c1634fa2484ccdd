#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

# the router narrows a rule to the default width where a wire enters a pin;
# such a taper is allowed up to this length in um
TAPER_UM = 2.0
BUCKET = 10.0
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--clocks", required=True, nargs="+")
args = parser.parse_args()
failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"FAIL {message}")


def finish():
    print(f"clock trunks: {failures} failures" if failures else "clock trunks: passed")
    sys.exit(1 if failures else 0)


# minimum width and spacing of each routing layer
minimum = {}
layer = None
for line in pathlib.Path(args.lef).read_text().splitlines():
    if match := re.match(r"\s*LAYER\s+(\S+)\s*$", line):
        layer = match[1]
    elif layer and (match := re.match(r"\s*WIDTH\s+([0-9.]+)\s*;", line)):
        minimum.setdefault(layer, {})["width"] = float(match[1])
    elif layer and (match := re.match(r"\s*SPACING\s+([0-9.]+)\s*;", line)):
        minimum.setdefault(layer, {}).setdefault("spacing", float(match[1]))
    elif layer and (match := re.match(r"\s*WIDTH\s+0\.00\s+([0-9.]+)", line)):
        minimum.setdefault(layer, {}).setdefault("spacing", float(match[1]))

if not pathlib.Path(args.def_file).exists():
    fail(f"no layout {args.def_file}")
    finish()
text = pathlib.Path(args.def_file).read_text()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])


def section(name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"no {name} section in {args.def_file}")
        finish()
    return match[1]


rules = {}
for name, body in re.findall(r"^\s*- (\S+)\s*\n(.*?);", section("NONDEFAULTRULES") if "NONDEFAULTRULES" in text else "", re.M | re.S):
    rules[name] = {layer: (int(width) / units, int(spacing) / units)
                   for layer, width, spacing in re.findall(r"LAYER (\S+) WIDTH (\d+) SPACING (\d+)", body)}
masters = dict(re.findall(r"^\s*- (\S+) (\S+)", section("COMPONENTS"), re.M))


def wires(body, default_width, special):
    """(layer, x0, y0, x1, y1, taper) of each routed segment, in um."""
    found = []
    for path in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", path.split("+ USE")[0].split("+ NONDEFAULTRULE")[0])
        if not tokens:
            continue
        layer, tokens = tokens[0], tokens[1:]
        width, taper = None, False
        if tokens and tokens[0] == "TAPER":
            taper, tokens = True, tokens[1:]
        if tokens and re.fullmatch(r"\d+", tokens[0]):
            width, tokens = int(tokens[0]) / units, tokens[1:]
        if special:
            tokens = [token for token in tokens if token not in ("+", "SHAPE") and not token.isupper()]
        points, index = [], 0
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0]) / units
                y = points[-1][1] if values[1] == "*" else int(values[1]) / units
                points.append((x, y))
                index = close + 1
            elif tokens[index] == "RECT":
                break
            else:
                index += 1
        if width is None:
            width = default_width(layer, taper)
        half = width / 2
        extension = 0.0 if special else half
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 == y1:
                found.append((layer, min(x0, x1) - extension, y0 - half, max(x0, x1) + extension, y0 + half, taper, width))
            else:
                found.append((layer, x0 - half, min(y0, y1) - extension, x0 + half, max(y0, y1) + extension, taper, width))
    return found


# nets with their pins, rule and wires
nets = {}
for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)(.*?);\s*$", section("NETS"), re.M | re.S):
    name, pins, rest = match[1], re.findall(r"\( (\S+) (\S+) \)", match[2]), match[3]
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", rest)
    rule = rule[1] if rule else None

    def default_width(layer, taper, rule=rule):
        if rule and not taper and layer in rules.get(rule, {}):
            return rules[rule][layer][0]
        return minimum[layer]["width"]

    nets[name] = {"pins": pins, "rule": rule, "wires": wires(rest, default_width, False)}
specials = []
for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section("SPECIALNETS"), re.M | re.S):
    specials += [(match[1], wire) for wire in wires(match[2], lambda layer, taper: 0.0, True)]

# trunks: clock nets from each port down to the nets of the leaf drivers, which are left out
by_pin = collections.defaultdict(list)
for name, net in nets.items():
    for inst, pin in net["pins"]:
        by_pin[inst].append((pin, name))
trunks = {}
dangling = set()
for clock in args.clocks:
    start = [name for name, net in nets.items() if ("PIN", clock) in net["pins"]]
    if not start:
        fail(f"no net on the clock port {clock}")
        continue
    queue, seen = list(start), set()
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        leaf, following = False, []
        for inst, pin in nets[name]["pins"]:
            master = masters.get(inst, "")
            if inst == "PIN" or pin in OUTPUTS:
                continue
            if REGISTER.match(master) or master.startswith("RM_IHPSG13"):
                leaf = True
            elif "lgcp" in master and pin != "CLK":
                continue
            elif master != "caf_slice":
                following += [net for output, net in by_pin[inst] if output in OUTPUTS]
        loads = [pin for inst, pin in nets[name]["pins"] if inst != "PIN" and pin not in OUTPUTS]
        if not loads and name not in start:
            dangling.add(name)
        elif not leaf:
            trunks[name] = clock
            queue += following
if not trunks:
    fail("no trunk nets found")
    finish()

# width: the rule's and each segment's
unruled = []
for name, clock in sorted(trunks.items()):
    net = nets[name]
    layers = {wire[0] for wire in net["wires"]}
    if not net["wires"]:
        fail(f"{clock} trunk {name} has no wires")
    rule = rules.get(net["rule"], {})
    missing = sorted(layer for layer in layers if layer not in rule)
    if missing:
        unruled.append(name)
    for layer in layers:
        if layer in missing:
            continue
        elif rule[layer][0] < 2 * minimum[layer]["width"] - 1e-6 or rule[layer][1] < 2 * minimum[layer]["spacing"] - 1e-6:
            fail(f"{clock} trunk {name}: rule {net['rule']} on {layer} is {rule[layer]}, under twice {minimum[layer]}")

if unruled:
    fail(f"{len(unruled)} of {len(trunks)} trunk nets have no double-width rule, such as {', '.join(sorted(unruled)[:4])}")

narrow, tapers, longest_taper, over = [], 0, (0.0, None), []
for name in trunks:
    for wire in nets[name]["wires"]:
        layer, x0, y0, x1, y1, taper, width = wire
        length = max(x1 - x0, y1 - y0)
        if taper:
            tapers += 1
            if length > TAPER_UM:
                over.append(name)
            if length > longest_taper[0]:
                longest_taper = (length, name, wire)
        elif width < 2 * minimum[layer]["width"] - 1e-6:
            narrow.append((name, wire))
if narrow:
    name, wire = narrow[0]
    fail(f"{len(narrow)} trunk segments under twice the minimum width, first {name} {wire[0]} {wire[6]:g} um at {wire[1]:.2f} {wire[2]:.2f}")
if longest_taper[0] > TAPER_UM:
    name, wire = longest_taper[1], longest_taper[2]
    fail(f"{len(over)} tapers on {len(set(over))} trunk nets are longer than {TAPER_UM:g} um, the longest {name} over {longest_taper[0]:.2f} um on {wire[0]} at {wire[1]:.2f} {wire[2]:.2f}")

# spacing: from each full-width trunk segment to every other net's wire on its layer
mine = [(name, wire) for name in trunks for wire in nets[name]["wires"] if not wire[5]]
reach = max(2 * minimum[wire[0]]["spacing"] for _, wire in mine)
wanted = set()
for _, (layer, x0, y0, x1, y1, *_) in mine:
    for ix in range(int((x0 - reach) // BUCKET), int((x1 + reach) // BUCKET) + 1):
        for iy in range(int((y0 - reach) // BUCKET), int((y1 + reach) // BUCKET) + 1):
            wanted.add((layer, ix, iy))
index = collections.defaultdict(list)
for owner, wire in [(name, wire) for name, net in nets.items() for wire in net["wires"]] + specials:
    layer, x0, y0, x1, y1 = wire[:5]
    for ix in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
        for iy in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
            if (layer, ix, iy) in wanted:
                index[layer, ix, iy].append((owner, wire))
close = []
worst = {}
for name, wire in mine:
    layer, x0, y0, x1, y1 = wire[:5]
    need = 2 * minimum[layer]["spacing"]
    for ix in range(int((x0 - need) // BUCKET), int((x1 + need) // BUCKET) + 1):
        for iy in range(int((y0 - need) // BUCKET), int((y1 + need) // BUCKET) + 1):
            for owner, other in index.get((layer, ix, iy), []):
                if owner == name:
                    continue
                dx = max(other[1] - x1, x0 - other[3], 0.0)
                dy = max(other[2] - y1, y0 - other[4], 0.0)
                gap = (dx * dx + dy * dy) ** 0.5
                if gap < need - 1e-6:
                    close.append((gap, name, owner, layer, x0, y0))
                if layer not in worst or gap < worst[layer][0]:
                    worst[layer] = (gap, name, owner)
close = sorted(set(close))
clocks = sorted(set(trunks.values()))
segments = len(mine)
print(f"{args.level}: {len(trunks)} trunk nets of {', '.join(clocks)} ({len(dangling)} clock nets with no load left out), {segments} full-width segments, {tapers} tapers at pins (longest {longest_taper[0]:.2f} um)")
for layer, (gap, name, owner) in sorted(worst.items()):
    print(f"  {layer}: nearest neighbour {gap:.3f} um ({name} to {owner}), need {2 * minimum[layer]['spacing']:.2f}")
ruled_close = [item for item in close if item[1] not in unruled]
if ruled_close:
    print(f"  {len(ruled_close)} of the close segments are on nets with the rule, nearest {ruled_close[0][0]:.3f} um ({ruled_close[0][1]} to {ruled_close[0][2]} on {ruled_close[0][3]})")
if close:
    gap, name, owner, layer, x, y = close[0]
    fail(f"{len(close)} trunk segments closer than twice the minimum spacing to another net, nearest {gap:.3f} um from {name} to {owner} on {layer} at {x:.2f} {y:.2f}")
widths = ", ".join(f"{layer} {rule[0]:g}/{rule[1]:g}" for layer, rule in sorted(rules.get("clock_trunk", {}).items()))
if not narrow and not close and longest_taper[0] <= TAPER_UM:
    print(f"PASS {args.level}: every trunk wire at twice the minimum width and spacing or more (rule width/spacing um: {widths})")
finish()
