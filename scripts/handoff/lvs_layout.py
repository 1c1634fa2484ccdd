import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--flatten", action="append", default=[], metavar="PATTERN")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        print("lvs_layout: no cell %s in %s" % (args.top, args.input), file=sys.stderr)
        return 1

    # the shapes of each matching cell go into every parent, so that the
    # extracted netlist has no subcircuit for each via and fill instance
    targets = [cell for cell in layout.each_cell()
               if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.flatten)]
    if args.flatten and not targets:
        print("lvs_layout: no cell of %s matches %s" % (args.input, " ".join(args.flatten)), file=sys.stderr)
        return 1
    for cell in targets:
        if cell.child_cells() != 0:
            print("lvs_layout: %s holds other cells and is not dissolved" % cell.name, file=sys.stderr)
            return 1

    instances = 0
    for cell in targets:
        for parent_instance in list(cell.each_parent_inst()):
            parent = layout.cell(parent_instance.parent_cell_index())
            array = parent_instance.child_inst().cell_inst
            for trans in array.each_cplx_trans():
                instances += 1
                for layer in layout.layer_indexes():
                    if not cell.shapes(layer).is_empty():
                        parent.shapes(layer).insert(cell.shapes(layer), trans)
    for cell in targets:
        layout.delete_cell(cell.cell_index())

    layout.write(args.output)
    print("%s: %d instances of %d cells dissolved" % (args.output, instances, len(targets)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
