import argparse
import re
import sys

PIN = r"\.%s\(([^()]*)\)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--cell", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--swap", nargs=2, metavar="PIN")
    action.add_argument("--remove", action="store_true")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    # the first instance of the cell, up to its closing semicolon
    match = re.search(r"^ %s (\S+) \(.*?\);\n" % re.escape(args.cell), text, re.M | re.S)
    if not match:
        print("bad_view: no instance of %s in %s" % (args.cell, args.netlist), file=sys.stderr)
        return 1
    block = match.group(0)
    instance = match.group(1)

    if args.remove:
        changed = ""
        print("removed %s %s" % (args.cell, instance))
    else:
        first, second = args.swap
        nets = []
        for pin in (first, second):
            found = re.search(PIN % re.escape(pin), block)
            if not found:
                print("bad_view: %s %s has no pin %s" % (args.cell, instance, pin), file=sys.stderr)
                return 1
            nets.append(found.group(1))
        if nets[0] == nets[1]:
            print("bad_view: %s and %s of %s are one net" % (first, second, instance), file=sys.stderr)
            return 1
        changed = re.sub(PIN % re.escape(first), lambda _: ".%s(\0)" % first, block)
        changed = re.sub(PIN % re.escape(second), lambda _: ".%s(%s)" % (second, nets[0]), changed)
        changed = changed.replace("\0", nets[1])
        print("swapped %s %s: %s(%s) and %s(%s)" % (args.cell, instance, first, nets[0], second, nets[1]))

    with open(args.output, "w") as file:
        file.write(text[:match.start()] + changed + text[match.end():])
    return 0


if __name__ == "__main__":
    sys.exit(main())
