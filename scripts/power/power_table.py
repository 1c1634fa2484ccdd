#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]


def fail(message):
    sys.exit("power table: " + message)


# liberty: output pins, clock pins and storage of each cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for token in re.finditer(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;|\{|\}", text):
            whole = token.group(0)
            if token.group(1):
                group, name = token.group(1), token.group(2).strip()
                if group == "cell" and cell is None:
                    cell = cells.setdefault(name, {"outputs": set(), "clocks": set(), "storage": False})
                    cell_depth = depth
                elif cell is not None and group in ("pin", "bus") and pin is None:
                    pin = name
                    pin_depth = depth
                elif cell is not None and group in ("ff", "latch", "statetable", "memory", "ff_bank", "latch_bank"):
                    cell["storage"] = True
                depth += 1
            elif whole == "{":
                depth += 1
            elif whole == "}":
                depth -= 1
                if pin is not None and depth == pin_depth:
                    pin = None
                if cell is not None and depth == cell_depth:
                    cell = None
            elif cell is not None and pin is not None:
                attribute, value = token.group(3), token.group(4).strip()
                if attribute == "direction" and value == "output":
                    cell["outputs"].add(pin)
                elif attribute == "clock" and value == "true":
                    cell["clocks"].add(pin)
    if not cells:
        fail("no cells in %s" % " ".join(paths))
    return cells


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    names = []
    for part in parts:
        part = part.strip()
        if not part or re.match(r"^\d+'[bh]", part):
            continue
        names.append(part[1:].strip() if part.startswith("\\") else part)
    return names


# netlist: cell type and pin connections of every instance
def read_netlist(path):
    with open(path) as file:
        text = file.read()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule", "assign")):
            if statement.startswith("assign"):
                fail("assign statements in %s are not handled" % path)
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail("statement not parsed in %s: %s" % (path, statement[:80]))
        cell, name, connections = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            pins[pin] = net_names(expression)
        instances[name] = (cell, pins)
    if not instances:
        fail("no instances in %s" % path)
    return instances


def unit_of_name(name):
    return name.split("/")[0] if "/" in name else None


# A cell whose name carries a path (registers, clock gates, macros) belongs to
# the unit of its first path component, and other logic to the unit whose
# registers, clock gates or macros it feeds.
def assign_units(instances, cells, level="caf_slice", blocks=()):
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        library = cells.get(cell)
        if library is None:
            fail("cell %s of %s not in the Liberty files" % (cell, name))
        for pin, nets in pins.items():
            for net in nets:
                if pin in library["outputs"]:
                    drivers[net] = name
                elif pin not in library["clocks"]:
                    loads[net].append(name)

    def is_endpoint(name):
        library = cells[instances[name][0]]
        return library["storage"] or bool(library["clocks"])

    def nets_of(name, outputs):
        cell, pins = instances[name]
        library = cells[cell]
        return [net for pin, nets in pins.items()
                if (pin in library["outputs"]) == outputs and pin not in library["clocks"] for net in nets]

    # a hardened block is a unit of its own, by its instance name
    units = {}
    for name in instances:
        if instances[name][0] in blocks:
            units[name] = name
        elif is_endpoint(name):
            units[name] = unit_of_name(name) or level

    # the units that each logic cell feeds, and those that feed it
    sinks = defaultdict(set)
    sources = defaultdict(set)
    for unit in sorted(set(units.values())):
        ends = [name for name, owner in units.items() if owner == unit]
        seen = set()
        stack = [net for name in ends for net in nets_of(name, False)]
        while stack:
            driver = drivers.get(stack.pop())
            if driver is None or driver in seen or is_endpoint(driver):
                continue
            seen.add(driver)
            sinks[driver].add(unit)
            stack.extend(nets_of(driver, False))
        seen = set()
        stack = [net for name in ends for net in nets_of(name, True)]
        while stack:
            for load in loads.get(stack.pop(), []):
                if load in seen or is_endpoint(load):
                    continue
                seen.add(load)
                sources[load].add(unit)
                stack.extend(nets_of(load, True))

    # Logic that feeds several units goes to the one among them that also
    # feeds it: a lane's adders feed its accumulator and the result registers,
    # and are fed by the lane alone.
    for name in instances:
        if name in units:
            continue
        named = unit_of_name(name)
        both = sinks[name] & sources[name]
        if named:
            units[name] = named
        elif len(sinks[name]) == 1:
            units[name] = next(iter(sinks[name]))
        elif len(both) == 1:
            units[name] = next(iter(both))
        elif sinks[name]:
            units[name] = "shared"
        else:
            units[name] = "other"
    return units


def read_groups(path):
    groups = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] in GROUPS:
                try:
                    groups[fields[0]] = [float(value) for value in fields[1:5]]
                except ValueError:
                    fail("line not parsed in %s: %s" % (path, line.strip()))
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail("no %s in %s" % (", ".join(missing), path))
    return groups


def read_instances(path):
    power = {}
    with open(path) as file:
        lines = file.read().splitlines()
    for line in lines[3:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            fail("line not parsed in %s: %s" % (path, line))
        try:
            power[fields[4].replace("\\", "")] = float(fields[3])
        except ValueError:
            fail("line not parsed in %s: %s" % (path, line))
    if not power:
        fail("no instances in %s" % path)
    return power


def read_annotation(path, limit):
    counts = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^(vcd|unannotated)\s+(\d+)$", line.strip())
            if match:
                counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts or "unannotated" not in counts:
        fail("no annotation counts in %s" % path)
    if counts["vcd"] == 0 or counts["unannotated"] > limit:
        fail("%d pins annotated from the dump and %d not, in %s" % (counts["vcd"], counts["unannotated"], path))
    return counts


def pattern(glob):
    return re.compile("^" + ".*".join(re.escape(part) for part in glob.split("*")) + "$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--zero", required=True, help="prefix of the reports without delays")
    parser.add_argument("--timed", required=True, help="prefix of the reports with delays")
    parser.add_argument("--unit", action="append", default=[], help="LABEL=GLOB on unit names")
    parser.add_argument("--rest", help="label of a row with every unit that no --unit matches")
    parser.add_argument("--level", default="caf_slice", help="unit of the registers named without a path")
    parser.add_argument("--block", action="append", default=[], help="cell of a hardened block")
    parser.add_argument("--max-unannotated", type=int, default=0)
    parser.add_argument("--table", required=True)
    parser.add_argument("--units-out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    units = assign_units(instances, cells, args.level, args.block)

    runs = {}
    for run in ("zero", "timed"):
        prefix = getattr(args, run)
        read_annotation(prefix + ".annotation", args.max_unannotated)
        groups = read_groups(prefix + ".groups")
        power = read_instances(prefix + ".instances")
        missing = [name for name in instances if name not in power]
        if missing:
            fail("%d netlist cells, %s among them, have no power in %s.instances" % (len(missing), missing[0], prefix))
        # the cells' own figures must add up to the report's total
        total = sum(power.values())
        if abs(total - groups["Total"][3]) > 1e-3 * groups["Total"][3]:
            fail("cells add up to %.6g W, the total of %s.groups is %.6g W" % (total, prefix, groups["Total"][3]))
        by_unit = defaultdict(float)
        for name in instances:
            by_unit[units[name]] += power[name]
        runs[run] = (groups, by_unit)

    rows = [(group.lower(), runs["zero"][0][group][3], runs["timed"][0][group][3])
            for group in ("Total", "Clock", "Sequential", "Combinational", "Macro")]
    claimed = set()
    for label_glob in args.unit:
        label, glob = label_glob.split("=", 1)
        matched = sorted(unit for unit in set(units.values()) if pattern(glob).match(unit))
        if not matched:
            fail("no unit matches %s" % glob)
        claimed.update(matched)
        rows.append(("%s (%s)" % (label, glob),
                     sum(runs["zero"][1][unit] for unit in matched),
                     sum(runs["timed"][1][unit] for unit in matched)))
    if args.rest:
        rest = sorted(set(units.values()) - claimed)
        rows.append((args.rest, sum(runs["zero"][1][unit] for unit in rest), sum(runs["timed"][1][unit] for unit in rest)))

    width = max(len(row[0]) for row in rows)
    rule = "=" * width + "  " + "  ".join("=" * 12 for _ in range(4))
    lines = [rule, "%-*s  %12s  %12s  %12s  %12s" % (width, "group", "zero (mW)", "timed (mW)", "timed - zero", "glitch share"), rule]
    for label, zero, timed in rows:
        share = (timed - zero) / timed if timed > 0 else 0.0
        lines.append("%-*s  %12.3f  %12.3f  %12.3f  %11.1f%%" % (width, label, zero * 1e3, timed * 1e3, (timed - zero) * 1e3, share * 100))
    lines.append(rule)
    with open(args.table, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    counts = defaultdict(int)
    for name in instances:
        counts[units[name]] += 1
    with open(args.units_out, "w") as file:
        file.write("%-28s %7s %12s %12s %12s\n" % ("unit", "cells", "zero (mW)", "timed (mW)", "glitch share"))
        for unit in sorted(counts, key=lambda unit: -runs["timed"][1][unit]):
            zero, timed = runs["zero"][1][unit], runs["timed"][1][unit]
            share = (timed - zero) / timed if timed > 0 else 0.0
            file.write("%-28s %7d %12.3f %12.3f %11.1f%%\n" % (unit, counts[unit], zero * 1e3, timed * 1e3, share * 100))


if __name__ == "__main__":
    main()
