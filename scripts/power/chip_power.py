#!/usr/bin/env python3
import argparse
import os
import sys

SLICES = 4


def total_row(path):
    if not os.path.exists(path):
        sys.exit("chip power: %s not found, so the run that should have written it has not finished" % path)
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "total":
                try:
                    return float(fields[1]), float(fields[2])
                except (IndexError, ValueError):
                    sys.exit("chip power: total row not parsed in %s: %s" % (path, line.strip()))
    sys.exit("chip power: no total row in %s" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="output folder of make timed-power-top")
    parser.add_argument("--slice", required=True, help="output folder of make timed-power")
    args = parser.parse_args()

    print("chip power over the pass, the top's own logic and four slices (mW), from %s and %s" % (args.top, args.slice))
    print("%-10s %10s %10s %10s %10s %10s %12s" % ("timer", "top zero", "top timed", "slice zero", "slice timed", "chip zero", "chip timed"))
    for timer in ("router", "openroad"):
        top_zero, top_timed = total_row(os.path.join(args.top, "table_%s.rst" % timer))
        slice_zero, slice_timed = total_row(os.path.join(args.slice, "table_%s.rst" % timer))
        chip_zero = top_zero + SLICES * slice_zero
        chip_timed = top_timed + SLICES * slice_timed
        print("%-10s %10.3f %10.3f %10.3f %10.3f %10.3f %12.3f" % (timer, top_zero, top_timed, slice_zero, slice_timed, chip_zero, chip_timed))
        print("%-10s glitch share of the chip %.1f%%" % (timer, 100.0 * (chip_timed - chip_zero) / chip_timed))


if __name__ == "__main__":
    main()
