#!/usr/bin/env python3
"""Bind the checker of tb/reset_hold.svh to every register with an asynchronous
reset in the RTL of design.json."""

import argparse
import json
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)")
PORT = re.compile(r"^\s*(input|output|inout)\b.*?(\w+)\s*,?\s*$")
SIGNAL = re.compile(r"^\s*(?:logic|reg|wire|bit|\w+_t)\b[^;=]*?(\w+)\s*(?:\[[^\]]*\]\s*)*;")
ALWAYS = re.compile(r"^\s*always_ff\s*@\(\s*(posedge|negedge)\s+(\w+)\s+or\s+negedge\s+(\w+)\s*\)\s*begin\s*$")
RESET_IF = re.compile(r"^\s*if\s*\(\s*!\s*(\w+)\s*\)\s*begin\s*$")
ASSIGN = re.compile(r"^\s*([\w.]+(?:\[[^\]]*\])*)\s*<=\s*(.+?);\s*$")
LITERAL = re.compile(r"^(?:\d*'s?[bdhoBDHO][0-9a-fA-F_xXzZ]+|'[01]|\d+|(?:\d+)?'\{.*\})$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\(|\\?[\w.\[\]]+\s*\()")


def words(line, word):
    return len(re.findall(r"(?<![\w`$])" + word + r"(?![\w$])", line))


def strip_comment(line):
    return line.split("//", 1)[0].rstrip()


class Block:
    def __init__(self, path, line, edge, clock, reset, scope):
        self.path = path
        self.line = line
        self.edge = edge
        self.clock = clock
        self.reset = reset
        self.scope = scope
        self.registers = []
        self.unreset = []
        self.skipped = []


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = set()
        self.signals = set()
        self.blocks = []
        self.children = []


def read_module_lines(path):
    modules = []
    current = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = strip_comment(raw)
        match = MODULE.match(line)
        if match:
            current = Module(match.group(1), path)
            modules.append((current, []))
        if current is not None:
            modules[-1][1].append((number, line))
        if re.match(r"^endmodule\b", line):
            current = None
    return modules


def parse_block(module, lines, start, scope):
    number, line = lines[start]
    edge, clock, reset = ALWAYS.match(line).groups()
    block = Block(module.path, number, edge, clock, reset, scope)
    depth = 0
    in_reset = False
    reset_depth = None
    index = start
    while index < len(lines):
        number, line = lines[index]
        opened = words(line, "begin")
        closed = words(line, "end")
        if index == start + 1:
            match = RESET_IF.match(line)
            if not match or match.group(1) != reset:
                block.skipped.append(("(block)", "no reset branch on " + reset + " in its first line"))
                return block, skip_block(lines, start)
            in_reset = True
            reset_depth = depth + 1
        elif in_reset and closed and depth - closed < reset_depth:
            in_reset = False
        match = ASSIGN.match(line)
        if match and index > start:
            target, value = match.group(1), match.group(2).strip()
            if in_reset:
                if "[" in target or "." in target:
                    block.skipped.append((target, "reset of a part of a register"))
                elif not constant(value, module):
                    block.skipped.append((target, "reset value " + value + " is not a constant"))
                else:
                    block.registers.append((target, value))
            else:
                name = re.match(r"\w+", target).group(0)
                if name not in [register for register, _ in block.registers] and name not in block.unreset:
                    block.unreset.append(name)
        depth += opened - closed
        index += 1
        if depth == 0:
            break
    return block, index


def skip_block(lines, start):
    depth = 0
    index = start
    while index < len(lines):
        depth += words(lines[index][1], "begin") - words(lines[index][1], "end")
        index += 1
        if depth == 0:
            break
    return index


def constant(value, module):
    if LITERAL.match(value):
        return True
    names = re.findall(r"(?<!')\b[A-Za-z_]\w*\b", re.sub(r"\d*'s?[bdhoBDHO][0-9a-fA-F_]+", "", value))
    return all(name not in module.signals and name not in module.ports for name in names)


def parse_file(path, known):
    modules = []
    for module, lines in read_module_lines(path):
        for _, line in lines:
            match = PORT.match(line)
            if match:
                module.ports.add(match.group(2))
            match = SIGNAL.match(line)
            if match:
                module.signals.add(match.group(1))
        scope = []
        index = 0
        while index < len(lines):
            number, line = lines[index]
            if ALWAYS.match(line):
                block, index = parse_block(module, lines, index, [label for label in scope if label])
                module.blocks.append(block)
                continue
            if re.match(r"^\s*always", line):
                index = skip_block(lines, index) if words(line, "begin") else index + 1
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) in known:
                module.children.append((match.group(1), [label for label in scope if label]))
            for _ in range(words(line, "end")):
                if scope:
                    scope.pop()
            label = re.search(r"\bbegin\s*:\s*(\w+)", line)
            for _ in range(words(line, "begin")):
                scope.append(label.group(1) if label else None)
                label = None
            index += 1
        modules.append(module)
    return modules


def module_names(paths):
    names = set()
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = MODULE.match(line)
            if match:
                names.add(match.group(1))
    return names


def level_child(level, modules):
    """A module that only the level instantiates, once and outside generate blocks."""
    uses = {}
    for module in modules.values():
        for child, scope in module.children:
            uses.setdefault(child, []).append((module.name, scope))
    for child, scope in modules[level].children:
        if uses[child] == [(level, [])] and not scope:
            return child
    return None


def bind_lines(target, instance, reset, registers, source, prefix):
    names = " ".join(name for name, _ in registers)

    def scoped(text):
        if not prefix:
            return text
        return re.sub(r"(?<![\w'.])([A-Za-z_]\w*)\b", prefix + r".\1", text)

    terms = [scoped(name) + " === " + (value if LITERAL.match(value) else scoped(value))
             for name, value in registers]
    if len(terms) == 1:
        held = [f"  .held({terms[0]})"]
    else:
        held = ["  .held({", ",\n".join("    " + term for term in terms), "  })"]
    return [
        f"bind {target} reset_hold #(",
        f"  .COUNT({len(registers)}),",
        f"  .NAMES(\"{names}\"),",
        f"  .SOURCE(\"{source}\")",
        f") {instance} (",
        f"  .reset_n({scoped(reset)}),",
        *held,
        ");",
        "",
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--levels", nargs="*", default=None,
                        help="modules that signoff simulates as netlists (default: the tops of design.json and designs/*.json)")
    parser.add_argument("--out", default="tb/kluang_caf_resets.svh")
    parser.add_argument("--report", action="store_true", help="list what was left out")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    paths = design["files"]
    levels = args.levels
    if levels is None:
        levels = [design["top"]] + [json.loads(path.read_text())["top"] for path in sorted(Path("designs").glob("*.json"))]

    known = module_names(paths)
    modules = {}
    for path in paths:
        for module in parse_file(path, known):
            modules[module.name] = module

    out = ["// generated by scripts/gen_reset_checks.py from the RTL of " + args.design + ", do not edit", ""]
    left_out = []
    count = 0
    for name in sorted(modules):
        module = modules[name]
        blocks = [block for block in module.blocks if block.registers]
        for block in module.blocks:
            for register, reason in block.skipped:
                left_out.append(f"{block.path}:{block.line}: {register}: {reason}")
            for register in block.unreset:
                left_out.append(f"{block.path}:{block.line}: {register}: assigned in the block but not reset")
        if not blocks:
            continue
        target = name
        prefix = ""
        # A level is a netlist in gate simulations and mutant runs, so its own
        # registers are reached upward from a child that only its RTL has.
        if name in levels:
            target = level_child(name, modules)
            prefix = name
            if target is None:
                for block in blocks:
                    left_out.append(f"{block.path}:{block.line}: {' '.join(r for r, _ in block.registers)}: "
                                    f"no child module of {name} to bind into")
                continue
        out.append(f"// {name}" + (f", through {target}" if prefix else ""))
        resets = {}
        for block in blocks:
            if block.scope:
                left_out.append(f"{block.path}:{block.line}: {' '.join(r for r, _ in block.registers)}: "
                                f"inside generate block {'.'.join(block.scope)}")
                continue
            resets.setdefault(block.reset, []).append(block)
        for reset, group in resets.items():
            registers = [register for block in group for register in block.registers]
            source = module.path + ":" + ",".join(str(block.line) for block in group)
            count += len(registers)
            if not prefix:
                out += bind_lines(target, f"u_reset_hold_{reset}", reset, registers, source, prefix)
                continue
            # the simulator resolves no upward name inside a concatenation, so one register a bind
            for block in group:
                for register in block.registers:
                    out += bind_lines(target, f"u_{prefix}_reset_hold_{register[0]}", reset, [register],
                                      f"{module.path}:{block.line}", prefix)

    Path(args.out).write_text("\n".join(out).rstrip() + "\n")
    print(f"{args.out}: {count} registers")
    if args.report:
        for line in left_out:
            print("left out " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
