#!/usr/bin/env python3
# usage: chains.py LEVEL NETLIST [BLOCK_NETLIST] [--plusargs FILE] [--wired FILE]

import os
import re
import sys

BLOCK = "caf_slice"
BLOCK_CHAINS = 4

# chain plan of each level: the clock of each chain, or the block chain it is
PLAN = {
    "caf_slice": ["clk_core"] * 4,
    "kluang_caf": [(k, j) for k in range(4) for j in range(4)]
    + ["clk_core"] * 4 + ["clk_fab", "clk_adc", "tck"],
}

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")
FLOP_CELLS = re.compile(r"sg13g2_sdfrbpq?_\d+$")
GATE_CELLS = re.compile(r"sg13g2_slgcp_\d+$")

WIRED_FLOPS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "doc", "spares", "wired_flops.txt")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        self.module = None
        self.inputs = {}
        self.outputs = {}
        self.cells = {}
        self.driver = {}
        for statement in text.split(";"):
            self.parse(TOKEN.findall(statement))

    def parse(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head == "module":
            self.module = tokens[1]
            return
        if head in ("input", "output"):
            width = 1
            rest = tokens[1:]
            if rest[0] == "[":
                width = int(rest[1]) - int(rest[3]) + 1
                rest = rest[5:]
            for port in rest:
                if port != ",":
                    ports = self.inputs if head == "input" else self.outputs
                    ports[name_of(port)] = width
            return
        if head in ("wire", "endmodule", "assign") or len(tokens) < 3 or tokens[2] != "(":
            if head == "assign":
                raise SystemExit(f"chains: assign statements are not handled: {' '.join(tokens)}")
            return
        cell, inst = head, name_of(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] == ".":
            pin = tokens[index + 1]
            depth = 0
            expression = []
            index += 2
            while True:
                token = tokens[index]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        index += 1
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                expression.append(token)
                index += 1
            bits = self.bits(expression)
            if len(bits) == 1 and not (expression and expression[0] == "{"):
                pins[pin] = bits[0]
            else:
                for position, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = net
            if index < len(tokens) and tokens[index] == ",":
                index += 1
        self.cells[inst] = (cell, pins)

    def bits(self, expression):
        nets = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if index + 3 < len(expression) and expression[index + 1] == "[":
                nets.append(f"{name_of(token)}[{expression[index + 2]}]")
                index += 4
                continue
            nets.append(name_of(token))
            index += 1
        return nets

    def connect(self, block_outputs):
        for inst, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                base = pin.split("[")[0]
                is_output = base in OUTPUT_PINS if cell.startswith("sg13g2_") else base in block_outputs.get(cell, ())
                if is_output:
                    if net in self.driver:
                        raise SystemExit(f"chains: net {net} has two drivers ({self.driver[net][0]} and {inst})")
                    self.driver[net] = (inst, pin)

    def port_bit(self, net):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", net)
        if match and match.group(1) in self.inputs:
            return match.group(1), int(match.group(2))
        if net in self.inputs:
            return net, 0
        return None

    # source of a net behind buffers and inverters
    def back(self, net):
        inverted = 0
        for _ in range(256):
            port = self.port_bit(net)
            if port:
                return ("port",) + port, inverted
            if net not in self.driver:
                raise SystemExit(f"chains: net {net} has no driver")
            inst, pin = self.driver[net]
            cell, pins = self.cells[inst]
            if PASS_CELLS.match(cell):
                if cell.startswith("sg13g2_inv"):
                    inverted ^= 1
                net = pins["A"]
                continue
            return (cell, inst, pin), inverted
        raise SystemExit(f"chains: no source found for {net}")

    # clock port of a flop, and 1 for its rising edge
    def clock_of(self, inst):
        inverted = 0
        net = self.cells[inst][1]["CLK"]
        for _ in range(64):
            source, flip = self.back(net)
            inverted ^= flip
            if source[0] == "port":
                return source[1], 1 - inverted
            cell, driver, _pin = source
            if GATE_CELLS.match(cell):
                net = self.cells[driver][1]["CLK"]
                continue
            raise SystemExit(f"chains: clock of {inst} passes through {cell} {driver}")
        raise SystemExit(f"chains: clock of {inst} not traced")


# one chain from scan_out back to scan_in
def trace(netlist, index, blocks):
    source, inverted = netlist.back(f"scan_out[{index}]")
    flops = 0
    cycles = 0
    clocks = set()
    edges = []
    for _ in range(100000):
        if source[0] == "port":
            if source[1:] != ("scan_in", index):
                raise SystemExit(f"chains: chain {index} starts at {source[1]}[{source[2]}]")
            break
        cell, inst, pin = source
        if FLOP_CELLS.match(cell):
            if pin == "Q_N":
                inverted ^= 1
            elif pin != "Q":
                raise SystemExit(f"chains: chain {index} leaves {inst} on {pin}")
            clock, rising = netlist.clock_of(inst)
            clocks.add(clock)
            edges.append(rising)
            flops += 1
            source, flip = netlist.back(netlist.cells[inst][1]["SCD"])
            inverted ^= flip
            continue
        if cell == BLOCK and pin.startswith("scan_out["):
            chain = int(pin[len("scan_out["):-1])
            block_flops, _, block_inverted, _, block_edges = blocks[chain]
            clock, rising = block_clock(netlist, inst)
            if not rising:
                raise SystemExit(f"chains: {inst} gets an inverted clock")
            flops += block_flops
            edges.extend(reversed(block_edges))
            clocks.add(clock)
            inverted ^= block_inverted
            source, flip = netlist.back(netlist.cells[inst][1][f"scan_in[{chain}]"])
            inverted ^= flip
            continue
        raise SystemExit(f"chains: chain {index} passes through {cell} {inst} pin {pin}")
    else:
        raise SystemExit(f"chains: chain {index} does not reach a scan input")
    # scan_in is driven before the falling edge, so a falling-edge flop adds a
    # cycle only behind another falling-edge flop
    edges.reverse()
    previous = 1
    for rising in edges:
        if rising or not previous:
            cycles += 1
        previous = rising
    return flops, cycles, inverted, clocks, edges


def block_clock(netlist, inst):
    net = netlist.cells[inst][1]["clk_core"]
    source, inverted = netlist.back(net)
    if source[0] != "port":
        raise SystemExit(f"chains: clock of {inst} comes from {source[0]} {source[1]}")
    return source[1], 1 - inverted


# spare flops of one level that a change in metal alone has wired in: level, instance, then any note
def read_wired(path, level):
    wired = []
    with open(path) as lines:
        for line in lines:
            fields = line.split("#")[0].split()
            if len(fields) < 2:
                if fields:
                    raise SystemExit(f"chains: {path}: no instance in '{line.strip()}'")
                continue
            if fields[0] == level:
                wired.append(fields[1])
    return wired


def option(args, name, default=None):
    if name not in args:
        return default
    position = args.index(name)
    value = args[position + 1]
    del args[position:position + 2]
    return value


def main():
    args = sys.argv[1:]
    plusargs = option(args, "--plusargs")
    wired_path = option(args, "--wired", WIRED_FLOPS)
    level, path = args[0], args[1]
    block_path = args[2] if len(args) > 2 else None
    plan = PLAN[level]

    blocks = {}
    block_outputs = {}
    if any(isinstance(entry, tuple) for entry in plan):
        if not block_path:
            raise SystemExit(f"chains: {level} needs the netlist of {BLOCK}")
        block = Netlist(block_path)
        block.connect({})
        for chain in range(BLOCK_CHAINS):
            blocks[chain] = trace(block, chain, {})
        block_outputs[BLOCK] = set(block.outputs)

    netlist = Netlist(path)
    if netlist.module != level:
        raise SystemExit(f"chains: {path} holds {netlist.module}, not {level}")
    netlist.connect(block_outputs)
    count = netlist.outputs.get("scan_out", 0)
    errors = 0
    if count != len(plan) or netlist.inputs.get("scan_in", 0) != len(plan):
        print(f"FAIL {level}: {count} scan ports, {len(plan)} planned")
        errors += 1

    lengths = []
    on_chains = 0
    print(f"{'chain':>5}  {'flops':>5}  {'cycles':>6}  {'falling':>7}  {'inverted':>8}  clock")
    for index, expected in enumerate(plan):
        flops, cycles, inverted, clocks, edges = trace(netlist, index, blocks)
        if isinstance(expected, tuple):
            slice_number, chain = expected
            source = netlist.back(f"scan_out[{index}]")[0]
            if source[1:] != (f"u_slice{slice_number}", f"scan_out[{chain}]"):
                print(f"FAIL chain {index}: ends at {source[1]} {source[2]}, planned u_slice{slice_number} chain {chain}")
                errors += 1
            expected_clocks = {"clk_core"}
        else:
            on_chains += flops
            expected_clocks = {expected}
        if clocks != expected_clocks:
            print(f"FAIL chain {index}: clocks {sorted(clocks)}, planned {sorted(expected_clocks)}")
            errors += 1
        if flops == 0:
            print(f"FAIL chain {index}: no flops")
            errors += 1
        lengths.append((cycles, inverted))
        label = f"u_slice{expected[0]} chain {expected[1]}" if isinstance(expected, tuple) else expected
        print(f"{index:>5}  {flops:>5}  {cycles:>6}  {edges.count(0):>7}  {inverted:>8}  {label}")

    # spare flops stay off the chains, with their clock tied off unless listed as wired in
    flops_total = sum(1 for cell, _ in netlist.cells.values() if FLOP_CELLS.match(cell))
    plain = [inst for inst, (cell, _) in netlist.cells.items() if re.match(r"sg13g2_(dfrbp|dlh|dll|sdfbb)", cell)]
    spares = [inst for inst in plain if inst.startswith("spare_")]
    plain = [inst for inst in plain if inst not in spares]
    clocked = [inst for inst in spares if not netlist.cells[inst][1].get("CLK", "").startswith("spare_tie_")]
    wired = read_wired(wired_path, level)
    print(f"{level}: {on_chains} of {flops_total} own scan flops on chains, {len(plain)} other flops and latches, "
          f"{len(spares)} spare flops, {len(wired)} listed as wired in")
    if on_chains != flops_total or plain:
        print(f"FAIL {level}: {flops_total - on_chains} scan flops off the chains, {len(plain)} other flops and latches")
        errors += 1

    functional = []
    for inst in wired:
        if inst not in spares:
            print(f"FAIL {level}: {inst} is listed as a wired spare flop but is no spare flop of {path}")
            errors += 1
        elif inst not in clocked:
            print(f"{level}: {inst} is listed as wired in, but its clock is still tied off")
        else:
            try:
                clock, rising = netlist.clock_of(inst)
            except SystemExit as fault:
                print(f"FAIL {level}: wired spare flop {inst}: {fault}")
                errors += 1
                continue
            functional.append(inst)
            print(f"{level}: {inst} wired in on the {'rising' if rising else 'falling'} edge of {clock}, off the chains")
    flops_all = flops_total + len(functional)
    print(f"{level}: {len(functional)} of {flops_all} flops unscanned by wired spares, "
          f"scan coverage down by {100.0 * len(functional) / max(flops_all, 1):.3f}%")

    unlisted = [inst for inst in clocked if inst not in wired]
    if unlisted:
        print(f"FAIL {level}: spare flops with a clock and not listed as wired in: {' '.join(unlisted[:5])}")
        errors += 1

    if plusargs:
        with open(plusargs, "w") as handle:
            handle.write(f"+chains={len(lengths)}\n")
            for index, (cycles, inverted) in enumerate(lengths):
                handle.write(f"+length{index}={cycles}\n+inverted{index}={inverted}\n")
    if errors:
        print(f"chains: {errors} faults in {level}")
        sys.exit(1)


if __name__ == "__main__":
    main()
