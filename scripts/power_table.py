#!/usr/bin/env python3
"""Power of a signed-off level by unit, register group and clock gate.

usage: power_table.py --build DIR --level LEVEL --liberty CELLS.lib [--out DIR] [--reference-clock PORT]
"""

import argparse
import glob
import hashlib
import json
import os
import re
import sys
from collections import defaultdict


class InputError(Exception):
    pass


def fail(path, number, message):
    where = f"{path}:{number}" if number else path
    raise InputError(f"{where}: {message}")


def digest(path):
    with open(path, "rb") as data:
        return hashlib.sha256(data.read()).hexdigest()[:8]


# liberty

def read_liberty(path):
    cells = {}
    voltage = None
    depth = 0
    cell = None
    cell_depth = None
    pin = None
    group_depth = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            opening = re.match(r"(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{", stripped)
            setting = re.match(r"(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;", stripped)
            if opening:
                kind, name = opening.groups()
                if kind == "cell" and cell is None:
                    cell = {"pins": {}, "capacitance": {}, "functions": {}, "clock_pin": None, "kind": None}
                    cells[name] = cell
                    cell_depth = depth + 1
                elif cell is not None and depth == cell_depth and kind == "pin":
                    pin = name
                    cell["pins"][pin] = None
                elif cell is not None and depth == cell_depth and kind in ("ff", "latch"):
                    cell["kind"] = "flop" if kind == "ff" else "latch"
                    group_depth = depth + 1
            elif setting and cell is None and setting.group(1) == "nom_voltage":
                voltage = float(setting.group(2))
            elif setting and cell is not None:
                key, value = setting.groups()
                if key == "clock_gating_integrated_cell":
                    cell["kind"] = "gate"
                elif pin is not None and depth == cell_depth + 1 and key == "direction":
                    cell["pins"][pin] = value
                elif pin is not None and depth == cell_depth + 1 and key == "capacitance":
                    cell["capacitance"][pin] = float(value)
                elif pin is not None and depth == cell_depth + 1 and key == "function":
                    cell["functions"][pin] = re.sub(r"[\s()]", "", value)
                elif group_depth is not None and depth == group_depth and key in ("clocked_on", "enable"):
                    clock = re.fullmatch(r"!?(\w+)'?", value)
                    if not clock:
                        fail(path, number, f"clock of an unexpected form: {value}")
                    cell["clock_pin"] = clock.group(1)
            depth += line.count("{") - line.count("}")
            if depth < 0:
                fail(path, number, "unbalanced braces")
            if pin is not None and depth <= cell_depth:
                pin = None
            if group_depth is not None and depth < group_depth:
                group_depth = None
            if cell is not None and depth < cell_depth:
                cell = None
    if depth != 0 or not cells:
        fail(path, 0, "not a complete library")

    for name, cell in cells.items():
        if cell["kind"] in ("flop", "latch") and cell["clock_pin"] not in cell["pins"]:
            fail(path, 0, f"{name}: no clock pin")
        if cell["kind"] is None:
            outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
            inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
            functions = [cell["functions"].get(pin, "") for pin in outputs]
            if len(outputs) == 1 and len(inputs) == 1 and functions[0] == inputs[0]:
                cell["kind"] = "buffer"
            elif len(outputs) == 1 and len(inputs) == 1 and functions[0] in (f"!{inputs[0]}", f"{inputs[0]}'"):
                cell["kind"] = "inverter"
            elif outputs and all(function in ("0", "1") for function in functions):
                cell["kind"] = "tie"
            elif not outputs:
                cell["kind"] = "physical"
            else:
                cell["kind"] = "logic"
    return cells, voltage


# structural verilog

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}:;,.=]))")


def tokens_of(path):
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            position = 0
            while position < len(line):
                rest = line[position:].lstrip()
                if not rest or rest.startswith("//"):
                    break
                found = TOKEN.match(line, position)
                if not found:
                    fail(path, number, f"unparsed text: {rest[:60]}")
                escaped, name, constant, integer, symbol = found.groups()
                if escaped:
                    yield number, "name", escaped[1:]
                elif name:
                    yield number, "name", name
                elif constant:
                    yield number, "constant", constant
                elif integer:
                    yield number, "integer", int(integer)
                else:
                    yield number, "symbol", symbol
                position = found.end()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.tokens = list(tokens_of(path))
        self.position = 0
        self.parse()

    def peek(self):
        if self.position >= len(self.tokens):
            fail(self.path, 0, "ends before endmodule")
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        number, found_kind, found_value = self.peek()
        if (kind and found_kind != kind) or (value is not None and found_value != value):
            fail(self.path, number, f"expected {value or kind}, found {found_value}")
        self.position += 1
        return found_value

    def parse(self):
        self.take("name", "module")
        self.module = self.take("name")
        self.take("symbol", "(")
        while self.peek()[2] != ")":
            self.take("name")
            if self.peek()[2] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        while True:
            number, kind, value = self.peek()
            if kind != "name":
                fail(self.path, number, f"unparsed statement at {value}")
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                fail(self.path, number, "assign statements are not handled")
            else:
                self.instance()
        if self.position != len(self.tokens):
            fail(self.path, self.tokens[self.position][0], "text after endmodule")

    def declaration(self):
        direction = self.take("name")
        bits = None
        if self.peek()[2] == "[":
            self.take()
            high = self.take("integer")
            self.take("symbol", ":")
            low = self.take("integer")
            self.take("symbol", "]")
            bits = (high, low)
        while True:
            name = self.take("name")
            self.ranges[name] = bits
            if direction != "wire":
                for bit in self.expand(name, bits):
                    self.ports[bit] = direction
            if self.peek()[2] == ",":
                self.take()
                continue
            self.take("symbol", ";")
            break

    @staticmethod
    def expand(name, bits):
        if bits is None:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        number, kind, value = self.peek()
        if kind == "symbol" and value == "{":
            self.take()
            nets = []
            while True:
                nets += self.expression()
                if self.peek()[2] == ",":
                    self.take()
                    continue
                self.take("symbol", "}")
                return nets
        if kind == "constant":
            self.take()
            return [None] * int(value.split("'")[0])
        name = self.take("name")
        if self.peek()[2] == "[":
            self.take()
            high = self.take("integer")
            if self.peek()[2] == ":":
                self.take()
                low = self.take("integer")
                self.take("symbol", "]")
                return self.expand(name, (high, low))
            self.take("symbol", "]")
            return [f"{name}[{high}]"]
        if name not in self.ranges:
            fail(self.path, number, f"undeclared net {name}")
        return self.expand(name, self.ranges[name])

    def instance(self):
        number = self.peek()[0]
        cell = self.take("name")
        name = self.take("name")
        self.take("symbol", "(")
        pins = {}
        while self.peek()[2] != ")":
            self.take("symbol", ".")
            pin = self.take("name")
            self.take("symbol", "(")
            pins[pin] = self.expression() if self.peek()[2] != ")" else []
            self.take("symbol", ")")
            if self.peek()[2] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        if name in self.instances:
            fail(self.path, number, f"instance {name} twice")
        self.instances[name] = (cell, pins)


# sign-off reports

def read_power(path):
    rows = {}
    with open(path) as text:
        header = text.readline().rstrip("\n")
        if header.split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(path, 1, f"unexpected header: {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(path, number, f"unparsed line: {line.strip()[:80]}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(path, number, f"unparsed number: {line.strip()[:80]}")
            if abs(sum(values[:3]) - values[3]) > 1e-15 + 1e-6 * abs(values[3]):
                fail(path, number, f"{fields[0]}: its parts do not add up to its total")
            if fields[0] in rows:
                fail(path, number, f"instance {fields[0]} twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(path, 0, "no instances")
    return rows


# the loop at the end of the file, which applies the names above to pins with / taken as .
APPLY = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(path):
    activity = {}
    trailer = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            found = re.fullmatch(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}', line.rstrip("\n"))
            if found and not trailer:
                name = re.sub(r"\\(.)", r"\1", found.group(1))
                try:
                    activity[name] = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    fail(path, number, f"unparsed numbers: {line.strip()[:80]}")
                continue
            if trailer < len(APPLY) and line.strip() == APPLY[trailer]:
                trailer += 1
                continue
            fail(path, number, f"unparsed line: {line.strip()[:80]}")
    if trailer != len(APPLY):
        fail(path, 0, "the loop that applies the activity is missing or cut short")
    if not activity:
        fail(path, 0, "no activity")
    return activity


def read_figures(path):
    with open(path) as text:
        report = json.load(text)
    power = report.get("checks", {}).get("power")
    if not power or "figures" not in power:
        fail(path, 0, "no power check with figures")
    figures = {}
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in power["figures"]:
            fail(path, 0, f"the power check has no figure {key}")
        figures[key] = power["figures"][key]["value"]
    return power, figures


# the level

class Level:
    def __init__(self, arguments):
        self.level = arguments.level
        self.build = arguments.build
        self.reference = arguments.reference_clock
        run = os.path.join(arguments.build, "signoff", arguments.level)
        self.files = {
            "netlist": os.path.join(arguments.build, arguments.level, "final.v"),
            "instances": os.path.join(run, "power", "instances.tsv"),
            "activity": os.path.join(run, "activity", "activity.tcl"),
            "report": os.path.join(run, "report.json"),
            "liberty": arguments.liberty,
        }
        for path in self.files.values():
            if not os.path.exists(path):
                fail(path, 0, "missing")
        self.library, self.voltage = read_liberty(self.files["liberty"])
        if self.voltage is None:
            fail(self.files["liberty"], 0, "no nom_voltage")
        self.macro_pins = {}
        for path in sorted(glob.glob(os.path.join(run, "power", "macro*.lib"))):
            for cell, data in read_liberty(path)[0].items():
                self.macro_pins[cell] = data["capacitance"]
        self.power_check, self.figures = read_figures(self.files["report"])
        self.power = read_power(self.files["instances"])
        self.activity = read_activity(self.files["activity"])
        self.netlist = Netlist(self.files["netlist"])
        self.match_instances()
        self.connect()
        self.trace_clocks()
        self.assign_units()

    def match_instances(self):
        self.blocks = {}
        for name, (cell, _) in self.netlist.instances.items():
            if name not in self.power:
                fail(self.files["instances"], 0, f"no power line for {name}")
            if self.power[name][0] != cell:
                fail(self.files["instances"], 0, f"{name} is {self.power[name][0]} here and {cell} in the netlist")
            if cell in self.library or cell in self.blocks:
                continue
            # a hardened block counts with the power of its own sign-off run, as the sign-off total does
            report = os.path.join(self.build, "signoff", cell, "report.json")
            if os.path.exists(report):
                if self.power[name][4] != 0.0:
                    fail(self.files["instances"], 0, f"{name} has power here and a sign-off run of its own")
                self.blocks[cell] = (report, read_figures(report)[1]["power_mw"] * 1e-3)
            elif self.power[name][4] == 0.0:
                fail(self.files["instances"], 0, f"{name} ({cell}) has no power and no sign-off run of its own")
        self.physical = {}
        for name, row in self.power.items():
            if name in self.netlist.instances:
                continue
            if self.library.get(row[0], {}).get("kind") != "physical" or row[4] != 0.0:
                fail(self.files["instances"], 0, f"{name} ({row[0]}) is not in the netlist")
            self.physical[name] = row[4]

    def pin_activity(self, instance, pin, required=True):
        key = f"{instance.replace('/', '.')}.{pin}"
        if key not in self.activity:
            if required:
                fail(self.files["activity"], 0, f"no activity for {key}")
            return None
        return self.activity[key]

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def kind(self, instance):
        cell = self.cell(instance)
        return self.library[cell]["kind"] if cell in self.library else "macro"

    def instance_power(self, name):
        cell = self.cell(name)
        return self.blocks[cell][1] if cell in self.blocks else self.power[name][4]

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (cell, pins) in self.netlist.instances.items():
            directions = self.library[cell]["pins"] if cell in self.library else {}
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if directions.get(pin) == "output":
                        if net in self.driver:
                            fail(self.files["netlist"], 0, f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def output_pins(self, name):
        cell, pins = self.netlist.instances[name]
        directions = self.library[cell]["pins"]
        return [(pin, nets[0]) for pin, nets in pins.items() if directions.get(pin) == "output" and nets and nets[0]]

    def input_net(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin) or [None]
        return nets[0]

    def pin_capacitance(self, instance, pin):
        if instance == "port":
            return 0.0
        cell = self.cell(instance)
        if cell in self.library:
            return self.library[cell]["capacitance"].get(pin)
        return self.macro_pins.get(cell, {}).get(pin)

    def trace_clocks(self):
        self.sequential = [name for name in self.netlist.instances if self.kind(name) in ("flop", "latch")]
        self.source = {}
        memo = {}

        # back from each register clock pin to a port, through buffers, inverters and clock gates
        def back(net):
            if net in memo:
                return memo[net]
            gate = None
            current = net
            while True:
                if current is None:
                    root = "unconnected"
                    break
                if current not in self.driver:
                    root = "undriven"
                    break
                instance, pin = self.driver[current]
                if instance == "port":
                    root = pin
                    break
                kind = self.kind(instance)
                if kind in ("buffer", "inverter"):
                    pins = self.library[self.cell(instance)]["pins"]
                    current = self.input_net(instance, next(p for p, d in pins.items() if d == "input"))
                elif kind == "gate":
                    gate = gate or instance
                    current = self.input_net(instance, "CLK")
                elif kind == "tie":
                    root = "tied"
                    break
                else:
                    fail(self.files["netlist"], 0, f"the clock on {net} passes through {instance} ({self.cell(instance)})")
            memo[net] = (gate, root)
            return memo[net]

        for name in self.sequential:
            self.source[name] = back(self.input_net(name, self.library[self.cell(name)]["clock_pin"]))
        self.roots = sorted({root for _, root in self.source.values() if root in self.netlist.ports})
        if self.reference not in self.roots:
            fail(self.files["netlist"], 0, f"no register is clocked from {self.reference}")

        # forward from the clock ports: tree cells, gates and sinks
        self.tree_cell = {}
        self.gates = {}
        self.sinks = defaultdict(list)
        self.clock_nets = {}
        self.other_loads = []
        pending = [(root, root, None) for root in self.roots]
        while pending:
            net, root, owner = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets[net] = (root, owner)
            for instance, pin in self.loads.get(net, []):
                if instance == "port":
                    self.other_loads.append((net, "port", pin))
                    continue
                kind = self.kind(instance)
                if kind in ("buffer", "inverter"):
                    self.tree_cell[instance] = (root, owner)
                    pending += [(output, root, owner) for _, output in self.output_pins(instance)]
                elif kind == "gate" and pin == "CLK":
                    self.gates[instance] = (root, owner)
                    self.sinks[owner].append(instance)
                    pending += [(output, root, instance) for _, output in self.output_pins(instance)]
                elif kind in ("flop", "latch") and pin == self.library[self.cell(instance)]["clock_pin"]:
                    self.sinks[owner].append(instance)
                elif kind == "macro":
                    self.sinks[owner].append(instance)
                else:
                    self.other_loads.append((net, instance, pin))
        for name in self.sequential:
            gate, root = self.source[name]
            if root in self.roots and name not in self.sinks[gate]:
                fail(self.files["netlist"], 0, f"{name}: traced back to {gate or root} but not reached from it")

    def unit_of(self, name):
        kind = self.kind(name)
        parts = name.split("/")
        if kind == "gate":
            parts = parts[:-1]
        if len(parts) == 1:
            return name if kind == "macro" else "top-level logic"
        return "/".join(parts[:-1][:2])

    @staticmethod
    def gate_name(gate):
        return gate[:-len("/u_cell")] if gate.endswith("/u_cell") else gate

    def assign_units(self):
        self.unit = {}
        self.category = {}
        for name in self.netlist.instances:
            kind = self.kind(name)
            if kind == "macro":
                self.category[name] = "macro"
            elif kind == "gate" or name in self.tree_cell:
                self.category[name] = "clock"
            elif kind in ("flop", "latch"):
                self.category[name] = "sequential"
            else:
                self.category[name] = "combinational"

        # clock buffers go with the units that they serve, or with their gate or clock where they serve several
        served = {}

        def serve(instance):
            if instance not in served:
                units = set()
                for _, net in self.output_pins(instance):
                    for load, _ in self.loads.get(net, []):
                        if load == "port":
                            units.add("top-level logic")
                        elif load in self.tree_cell:
                            units |= serve(load)
                        else:
                            units.add(self.unit_of(load))
                served[instance] = units
            return served[instance]

        for name, (root, owner) in self.tree_cell.items():
            units = serve(name)
            if len(units) == 1:
                self.unit[name] = next(iter(units))
            elif owner:
                self.unit[name] = self.unit_of(owner)
            else:
                self.unit[name] = f"clock tree of {root}"

        for name in self.netlist.instances:
            if name in self.unit:
                continue
            if name.startswith("spare_"):
                self.unit[name] = "spares"
            elif "/" in name or self.category[name] != "combinational":
                self.unit[name] = self.unit_of(name)

        # cells with no path in their name go with the units that their outputs feed
        feeds = {}
        for start in self.netlist.instances:
            if start in self.unit or start in feeds:
                continue
            stack = [(start, False)]
            on_path = set()
            while stack:
                name, done = stack.pop()
                if done:
                    on_path.discard(name)
                    units = set()
                    for _, net in self.output_pins(name):
                        for load, _ in self.loads.get(net, []):
                            if load == "port":
                                units.add("top-level logic")
                            elif load in self.unit:
                                units.add(self.unit[load])
                            else:
                                units |= feeds[load]
                    feeds[name] = frozenset(units) or frozenset(["no load"])
                    continue
                if name in feeds:
                    continue
                on_path.add(name)
                stack.append((name, True))
                for _, net in self.output_pins(name):
                    for load, _ in self.loads.get(net, []):
                        if load == "port" or load in self.unit or load in feeds:
                            continue
                        if load in on_path:
                            fail(self.files["netlist"], 0, f"combinational loop through {load}")
                        stack.append((load, False))
        self.feeds = feeds
        self.shared = sum(self.power[name][4] for name, units in feeds.items() if len(units) > 1)

    def shares(self, name):
        if name in self.feeds:
            units = self.feeds[name]
            return [(unit, 1.0 / len(units)) for unit in units]
        return [(self.unit[name], 1.0)]

    def wire_power(self, driver):
        # switching power less the part that charges the load pins: 0.5 C V^2 per transition
        total = 0.0
        for pin, net in self.output_pins(driver):
            transitions = self.pin_activity(driver, pin)[0]
            capacitance = 0.0
            for load, load_pin in self.loads.get(net, []):
                value = self.pin_capacitance(load, load_pin)
                if value is None:
                    return None
                capacitance += value
            total += 0.5 * capacitance * 1e-12 * self.voltage ** 2 * transitions
        return self.power[driver][2] - total


# report

def table(header, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max([len(title)] + [len(row[index]) for row in rows]) for index, title in enumerate(header)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def mw(watts, digits=3):
    return "--" if watts is None else f"{watts * 1e3:,.{digits}f}"


def stem_of(name):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$_\w+$", "", name))


def summarize(stems, limit=3):
    counts = defaultdict(int)
    for stem in stems:
        counts[stem.rsplit("/", 1)[-1]] += 1
    ordered = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    text = ", ".join(f"{stem} ({count})" for stem, count in ordered[:limit])
    if len(ordered) > limit:
        text += f", {len(ordered) - limit} more"
    return text


def heading(lines, text, mark="-"):
    lines += [text, mark * len(text), ""]


def report(level):
    lines = []
    reference = level.activity.get(level.reference)
    if reference is None or reference[0] <= 0:
        fail(level.files["activity"], 0, f"no transitions on the clock port {level.reference}")
    edges = reference[0]

    heading(lines, f"Power table of {level.level}", "=")
    items = {item["name"]: item["text"] for item in level.power_check.get("items", [])}
    lines.append(f"Sign-off power check: {items.get('total', 'no total item')}.")
    lines += [f"Sign-off note: {note}." for note in level.power_check.get("notes", [])]
    lines.append("")
    inputs = list(level.files.values()) + [report for report, _ in level.blocks.values()]
    lines += [table(["input", "sha256"], [[f"``{path}``", digest(path)] for path in inputs]), ""]

    # classes against sign-off
    classes = defaultdict(float)
    for name in level.netlist.instances:
        classes[level.category[name]] += level.instance_power(name)
    classes["combinational"] += sum(level.physical.values())
    total = sum(classes.values())
    rows = []
    for key in ("clock", "sequential", "combinational", "macro"):
        figure = level.figures[f"{key}_power_mw"]
        rows.append([key, mw(classes[key]), f"{figure:,.3f}", f"{classes[key] * 1e3 - figure:+.2e}"])
    rows.append(["total", mw(total), f"{level.figures['power_mw']:,.3f}", f"{total * 1e3 - level.figures['power_mw']:+.2e}"])
    heading(lines, "Totals against sign-off (mW)")
    lines += [table(["class", "this table", "sign-off", "difference"], rows), ""]
    if abs(total * 1e3 - level.figures["power_mw"]) > 1e-6 * level.figures["power_mw"]:
        raise InputError(f"the instances add up to {total * 1e3:.6f} mW, sign-off gives {level.figures['power_mw']:.6f} mW")
    if level.blocks:
        lines += [", ".join(f"Each ``{cell}`` counts with the {power * 1e3:.3f} mW of its own sign-off run"
                            for cell, (_, power) in level.blocks.items()) + ".", ""]

    # units
    units = defaultdict(lambda: defaultdict(float))
    for name in level.netlist.instances:
        for unit, part in level.shares(name):
            units[unit][level.category[name]] += part * level.instance_power(name)
    if level.physical:
        units["physical cells"]["combinational"] += sum(level.physical.values())
    rows = []
    for unit, parts in sorted(units.items(), key=lambda item: (-sum(item[1].values()), item[0])):
        power = sum(parts.values())
        rows.append([f"``{unit}``", mw(parts["clock"]), mw(parts["sequential"]), mw(parts["combinational"]),
                     mw(parts["macro"]), mw(power), f"{100 * power / total:.1f}%"])
    rows.append(["total", mw(classes["clock"]), mw(classes["sequential"]), mw(classes["combinational"]),
                 mw(classes["macro"]), mw(total), "100.0%"])
    heading(lines, "Power by unit (mW)")
    lines += [f"Cells whose names carry no path count with the units that their outputs feed, in equal parts "
              f"where they feed several ({mw(level.shared)} mW is shared so). Clock buffers count with the unit "
              f"that they serve, else with their clock gate, else with the clock's own tree.", ""]
    lines += [table(["unit", "clock tree", "sequential", "combinational", "macros", "total", "share"], rows), ""]

    # registers
    gate_duty = {}
    for gate, (root, _) in level.gates.items():
        port = level.activity.get(root, (0.0, 0.0))[0]
        gate_duty[gate] = level.pin_activity(gate, "GCLK")[0] / port if port else 0.0
    register = {}
    for name in level.sequential:
        gate, root = level.source[name]
        cell = level.cell(name)
        clocked = root in level.roots
        clock = level.pin_activity(name, level.library[cell]["clock_pin"], required=clocked)
        outputs = dict(level.output_pins(name))
        output = "Q" if "Q" in outputs else next(iter(outputs), None)
        toggles = level.pin_activity(name, output)[0] if output else 0.0
        register[name] = {
            "gate": gate, "root": root, "clocked": clocked, "cell": cell,
            "clock": clock[0] / edges if clock else 0.0, "q": 2 * toggles / edges,
            "duty": gate_duty[gate] if gate else (1.0 if clocked else 0.0),
            "power": level.power[name][4], "internal": level.power[name][1],
            "unit": level.unit[name], "stem": stem_of(name),
        }

    def source_name(entry):
        return level.gate_name(entry["gate"]) if entry["gate"] else entry["root"]

    groups = defaultdict(list)
    for entry in register.values():
        groups[entry["stem"]].append(entry)
    rows = []
    for stem, members in sorted(groups.items(), key=lambda item: (-sum(e["power"] for e in item[1]), item[0])):
        sources = sorted({source_name(entry) for entry in members})
        rows.append([f"``{stem}``", len(members), ", ".join(f"``{source}``" for source in sources),
                     f"{sum(e['clock'] for e in members) / len(members):.3f}",
                     f"{sum(e['q'] for e in members) / len(members):.4f}", mw(sum(e["power"] for e in members))])
    heading(lines, "Register groups")
    lines += [f"A group holds the registers of one name less its last bit index. The clock fraction is the "
              f"transitions at a register's clock pin over those of ``{level.reference}``, and the Q rate its "
              f"output transitions per ``{level.reference}`` cycle, each the mean over the group.", ""]
    lines += [table(["group", "count", "clock", "clock fraction", "Q rate", "power (mW)"], rows), ""]

    # clock pin energy, from registers whose other pins stand still
    still = defaultdict(list)
    for name, entry in register.items():
        if not entry["clocked"] or entry["clock"] == 0.0:
            continue
        cell, pins = level.netlist.instances[name]
        quiet = True
        for pin, nets in pins.items():
            if pin == level.library[cell]["clock_pin"] or not nets or nets[0] is None:
                continue
            activity = level.pin_activity(name, pin, required=False)
            if activity is None or activity[0] != 0.0:
                quiet = False
        if quiet:
            still[cell].append(entry["internal"] / (entry["clock"] * edges))
    energy = {cell: sum(values) / len(values) for cell, values in still.items()}

    # data pin energy, from registers that clock in under 1% of the cycles
    held = defaultdict(list)
    for name, entry in register.items():
        data = level.pin_activity(name, "D", required=False)
        if entry["clocked"] and entry["clock"] < 0.01 and data and data[0] > 0 and entry["cell"] in energy:
            held[entry["cell"]].append((entry["internal"] - energy[entry["cell"]] * entry["clock"] * edges) / data[0])
    data_energy = {cell: sorted(values)[len(values) // 2] for cell, values in held.items()}

    def clock_pins(entries):
        if any(e["cell"] not in energy for e in entries if e["clock"] > 0):
            return None
        return sum(energy[e["cell"]] * e["clock"] * edges for e in entries if e["clock"] > 0)

    # registers that clock in a cycle
    bands = [(f"free-running on ``{root}``", lambda e, root=root: e["gate"] is None and e["root"] == root)
             for root in [level.reference] + [root for root in level.roots if root != level.reference]]
    bands += [
        ("gated, duty above 90%", lambda e: e["gate"] is not None and e["clocked"] and e["duty"] > 0.9),
        ("gated, duty 50% to 90%", lambda e: e["gate"] is not None and e["clocked"] and 0.5 < e["duty"] <= 0.9),
        ("gated, duty 10% to 50%", lambda e: e["gate"] is not None and e["clocked"] and 0.1 < e["duty"] <= 0.5),
        ("gated, duty 10% or less", lambda e: e["gate"] is not None and e["clocked"] and e["duty"] <= 0.1),
        ("tied or open clock", lambda e: not e["clocked"]),
    ]
    rows = []
    placed = 0
    for label, test in bands:
        members = [e for e in register.values() if test(e)]
        placed += len(members)
        rows.append([label, len(members), f"{sum(e['clock'] for e in members):,.1f}", mw(sum(e["power"] for e in members))])
    if placed != len(register):
        raise InputError(f"{len(register) - placed} registers fall in no band")
    rows.append(["all registers", len(register), f"{sum(e['clock'] for e in register.values()):,.1f}",
                 mw(sum(e["power"] for e in register.values()))])
    heading(lines, "Registers clocked per cycle")
    lines += [f"A register clocks in a cycle when its clock pin sees an active edge in it, one for every two "
              f"transitions. The clocked column is the sum of the registers' clock fractions, the mean number "
              f"that clock in one ``{level.reference}`` cycle of the window. A gate's duty is its ``GCLK`` "
              f"transitions over those of its own clock port.", ""]
    lines += [table(["registers", "count", "clocked a cycle", "power (mW)"], rows), ""]

    # clock gates
    enables = defaultdict(list)
    rows = []
    for gate in sorted(level.gates, key=level.gate_name):
        root, _ = level.gates[gate]
        flops = [sink for sink in level.sinks[gate] if sink in register]
        others = [level.gate_name(sink) for sink in level.sinks[gate] if sink not in register]
        buffers = [cell for cell, (_, owner) in level.tree_cell.items() if owner == gate]
        wires = [level.wire_power(driver) for driver in [gate] + buffers]
        wire = None if any(value is None for value in wires) else sum(wires)
        entries = [register[flop] for flop in flops]
        enables[level.input_net(gate, "GATE")].append(level.gate_name(gate))
        rows.append([f"``{level.gate_name(gate)}``", root, f"{gate_duty[gate]:.3f}",
                     f"{level.pin_activity(gate, 'GATE')[1]:.3f}", len(flops),
                     summarize([e["stem"] for e in entries] + others), len(buffers), mw(level.power[gate][4], 4),
                     mw(sum(level.power[b][4] for b in buffers), 4), mw(wire, 4),
                     mw(sum(e["power"] for e in entries)), mw(clock_pins(entries))])
    heading(lines, "Clock gates")
    lines += ["The duty is the gate's ``GCLK`` transitions over those of its clock port, and the ``GATE`` duty "
              "the share of the window in which ``GATE`` is high. The subtree is the clock buffers between "
              "``GCLK`` and the sinks, and the gate cell's own switching power drives the first net. The wire "
              "column is the switching power of the gate and its buffers less the part that charges the load "
              "pins, from the library's pin capacitances.", ""]
    lines += [table(["gate", "clock", "duty", "GATE duty", "flops", "stems", "buffers", "cell (mW)", "subtree (mW)",
                     "wire (mW)", "flops (mW)", "clock pins (mW)"], rows), ""]
    lines += ["The per-instance report gives one internal power for each register, so the clock pin's share "
              "cannot be read from it. The clock pin column estimates it as the mean internal energy per clock "
              "transition of the registers whose other pins never toggle in the window, times each register's "
              "clock transitions. It is left out (--) where a cell has no such register.", ""]
    lines += ["A register behind a closed gate still takes internal power from its ``D`` pin, with the clock "
              "held low. The last column gives the median energy per ``D`` transition of the registers that "
              "clock in under 1% of the cycles.", ""]
    if energy:
        lines += [table(["cell", "registers with still pins", "per clock transition (fJ)", "registers clocked under 1%",
                         "per D transition (fJ)"],
                        [[cell, len(still[cell]), f"{energy[cell] * 1e15:.2f}", len(held.get(cell, [])),
                          f"{data_energy[cell] * 1e15:.1f}" if cell in data_energy else "--"] for cell in sorted(energy)]), ""]
    shared = [(net, names) for net, names in enables.items() if len(names) > 1]
    if shared:
        lines += ["Gates that share one enable net:", ""]
        lines += [table(["enable net", "gates"], [[f"``{net}``", ", ".join(f"``{name}``" for name in names)]
                                                  for net, names in sorted(shared)]), ""]

    # idle and holding registers on a free-running clock
    free = [e for e in register.values() if e["gate"] is None and e["clocked"] and e["clock"] > 0]
    stopped = [e for e in register.values() if e["gate"] is None and e["clocked"] and e["clock"] == 0]
    by_unit = defaultdict(lambda: {"idle": [], "holding": []})
    for entry in free:
        if entry["q"] == 0.0:
            by_unit[entry["unit"]]["idle"].append(entry)
        elif entry["q"] < 0.01:
            by_unit[entry["unit"]]["holding"].append(entry)
    rows = []
    for unit, parts in sorted(by_unit.items(), key=lambda item: (-sum(e["power"] for e in item[1]["idle"]), item[0])):
        idle, holding = parts["idle"], parts["holding"]
        rows.append([f"``{unit}``", len(idle), mw(sum(e["power"] for e in idle)), mw(clock_pins(idle)),
                     len(holding), mw(sum(e["power"] for e in holding))])
    idle = [e for parts in by_unit.values() for e in parts["idle"]]
    holding = [e for parts in by_unit.values() for e in parts["holding"]]
    rows.append(["total", len(idle), mw(sum(e["power"] for e in idle)), mw(clock_pins(idle)),
                 len(holding), mw(sum(e["power"] for e in holding))])
    heading(lines, "Ungated idle registers")
    lines += ["Registers on a free-running clock whose outputs never toggle in the window (idle), and those "
              "that toggle in under 1% of the cycles (holding)."
              + (f" The {len(stopped)} registers on clocks that stand still in the window "
                 f"({', '.join(sorted({e['root'] for e in stopped}))}) are left out." if stopped else ""), ""]
    lines += [table(["unit", "idle", "power (mW)", "clock pins (mW)", "holding", "power (mW)"], rows), ""]
    stems = defaultdict(list)
    for entry in free:
        if entry["q"] < 0.01:
            stems[entry["stem"]].append(entry)
    rows = [[f"``{stem}``", len(members), f"{sum(e['q'] for e in members) / len(members):.4f}",
             mw(sum(e["power"] for e in members))]
            for stem, members in sorted(stems.items(), key=lambda item: (-sum(e["power"] for e in item[1]), item[0]))]
    lines += [table(["group", "registers", "Q rate", "power (mW)"], rows), ""]

    if level.other_loads:
        lines += ["Clock nets also reach these pins:", ""]
        lines += [f"- ``{instance}`` pin ``{pin}`` on ``{net}``" for net, instance, pin in sorted(level.other_loads)]
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--build", required=True, help="build folder that holds LEVEL/final.v and signoff/LEVEL")
    parser.add_argument("--level", required=True)
    parser.add_argument("--liberty", required=True, help="standard cells at the sign-off power corner")
    parser.add_argument("--out", help="folder for LEVEL.rst")
    parser.add_argument("--reference-clock", default="clk_core")
    arguments = parser.parse_args()
    try:
        text = report(Level(arguments)) + "\n"
    except (InputError, OSError, ValueError) as error:
        print(f"power table: {error}", file=sys.stderr)
        print(f"POWER TABLE FAIL {arguments.level}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, f"{arguments.level}.rst"), "w") as out:
            out.write(text)
    print(f"POWER TABLE PASS {arguments.level}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
