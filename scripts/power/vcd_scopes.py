#!/usr/bin/env python3
import argparse
import re
import sys

SCOPE = re.compile(r"^(\s*\$scope\s+\S+\s+)(\S+)(\s+\$end\s*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--delays", choices=["zero", "timed"], required=True)
    parser.add_argument("--plain-instants", type=int, help="instants of a run without delays, where the bench drives other clocks")
    args = parser.parse_args()

    # The flat netlist's instance names keep the slashes and brackets of the
    # hierarchy they came from. The simulator writes them as they stand, which
    # the timer reads as a path through instances that do not exist, so they
    # are escaped here.
    renamed = 0
    instants = 0
    changes = 0
    with open(args.source) as source, open(args.copy, "w") as copy:
        for line in source:
            match = SCOPE.match(line)
            if match and re.search(r"[/\[\]]", match.group(2)):
                line = match.group(1) + re.sub(r"([/\[\]])", r"\\\1", match.group(2)) + match.group(3)
                renamed += 1
            copy.write(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            sys.exit("vcd_scopes: no $enddefinitions in %s" % args.source)
        for line in source:
            if line[0] == "#":
                instants += 1
            elif line[0] != "$":
                changes += 1
            copy.write(line)

    print("vcd_scopes: %s, %d scopes renamed, %d instants and %d changes over %d cycles"
          % (args.copy, renamed, instants, changes, args.cycles))
    # Without delays every change falls on a clock edge or on the instant the
    # inputs are driven, so the dump has at most three instants a cycle and its
    # first and last, or with several clocks the instants that the bench
    # drives. A timed dump with no more had its delays dropped.
    plain = args.plain_instants if args.plain_instants else 3 * args.cycles + 2
    if args.delays == "zero" and instants > plain:
        sys.exit("vcd_scopes: %d instants in a run without delays, at most %d expected" % (instants, plain))
    if args.delays == "timed" and instants <= plain:
        sys.exit("vcd_scopes: only %d instants in a run with delays, so the delays did not act" % instants)
    if changes == 0:
        sys.exit("vcd_scopes: no value changes in %s" % args.source)


if __name__ == "__main__":
    main()
