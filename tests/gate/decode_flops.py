#!/usr/bin/env python3
import argparse
import re
import sys

# registers of the top whose rising clock edge ends the cycle that decodes a command write:
# the batch sequencer's capture busy flag falls and the bridge's acknowledge toggles there
FLOPS = {
    "CAPTURE_BUSY_FLOP": "u_batch_seq/capture_busy",
    "ACKNOWLEDGE_FLOP": "u_ahb_bridge/acknowledge",
}


def find_flop(text, register):
    pattern = re.compile(r"^\s*(\w+)\s+\\(" + re.escape(register) + r"\$\S*)\s*\((.*?)\);", re.M | re.S)
    found = [match for match in pattern.finditer(text) if re.search(r"\.Q\s*\(", match.group(3))]
    if len(found) != 1:
        raise SystemExit(f"decode_flops: {len(found)} flip-flops named {register} with a Q pin, not one")
    cell, instance, _ = found[0].groups()
    if "df" not in cell:
        raise SystemExit(f"decode_flops: {instance} is a {cell}, not a flip-flop")
    return cell, instance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist of kluang_caf")
    parser.add_argument("defines", help="source file of the bench's defines, written")
    options = parser.parse_args()

    text = open(options.netlist).read()
    found = re.search(r"\bmodule\s+kluang_caf\b(.*?)\bendmodule\b", text, flags=re.S)
    if not found:
        raise SystemExit(f"decode_flops: {options.netlist} has no module kluang_caf")

    lines = []
    for define, register in FLOPS.items():
        cell, instance = find_flop(found.group(1), register)
        lines.append(f"`define {define} dut.\\{instance} .Q")
        print(f"{register}: {cell} {instance}")
    with open(options.defines, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
