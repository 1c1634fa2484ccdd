#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--cell", default="sg13g2_nand2_1")
parser.add_argument("--to", default="sg13g2_and2_1")
parser.add_argument("--pins", default="Y:X", help="the output pin of the old cell and of the new one")
parser.add_argument("--instance", help="the instance to change; by default the first of the cell")
parser.add_argument("--within", help="the first instance of the cell whose name begins so")
args = parser.parse_args()
old_pin, new_pin = args.pins.split(":")

# write_verilog puts an instance's pins on the following lines, up to ');'
start = re.compile(r"^(\s*)" + re.escape(args.cell) + r"\s+(\S+)\s*\(")
lines = open(args.netlist).read().split("\n")
swapped = None
for index, line in enumerate(lines):
    match = start.match(line)
    if match and (args.instance is None or match.group(2) == args.instance) and \
            (args.within is None or match.group(2).lstrip("\\").startswith(args.within)):
        swapped = match.group(2)
        break
if swapped is None:
    sys.exit(f"no instance of {args.cell} {args.instance or ''} in {args.netlist}")

lines[index] = line.replace(args.cell, args.to, 1)
end = index
while True:
    lines[end] = lines[end].replace(f".{old_pin}(", f".{new_pin}(")
    if ");" in lines[end]:
        break
    end += 1

open(args.out, "w").write("\n".join(lines))
print(f"swapped {swapped}: {args.cell} made {args.to}, pin {old_pin} now {new_pin}")
