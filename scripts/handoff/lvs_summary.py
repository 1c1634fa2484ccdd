import argparse
import sys

import klayout.db as db

STATUS = {
    db.NetlistCrossReference.Match: "match",
    db.NetlistCrossReference.MatchWithWarning: "match with warning",
    db.NetlistCrossReference.Mismatch: "mismatch",
    db.NetlistCrossReference.NoMatch: "no match",
    db.NetlistCrossReference.Skipped: "skipped",
    db.NetlistCrossReference.None_: "none",
}


# devices and nets of a circuit with its subcircuits flattened, where a net
# that reaches a pin is counted once, in the circuit above
def flat_counts(circuit, memo, top=False):
    if circuit.name in memo and not top:
        return memo[circuit.name]
    devices = sum(1 for _ in circuit.each_device())
    nets = sum(1 for net in circuit.each_net() if top or net.pin_count() == 0)
    for subcircuit in circuit.each_subcircuit():
        child_devices, child_nets = flat_counts(subcircuit.circuit_ref(), memo)
        devices += child_devices
        nets += child_nets
    if not top:
        memo[circuit.name] = (devices, nets)
    return devices, nets


def describe(netlist, top, label):
    circuit = netlist.circuit_by_name(top) or netlist.circuit_by_name(top.upper())
    if circuit is None:
        raise SystemExit("lvs_summary: no circuit %s in the %s netlist" % (top, label))
    devices, nets = flat_counts(circuit, {}, top=True)
    circuits = sum(1 for _ in netlist.each_circuit())
    print("%-9s %s: %d devices and %d nets when flat, %d circuits, top with %d devices, %d subcircuits, %d nets, %d pins"
          % (label, top, devices, nets, circuits, sum(1 for _ in circuit.each_device()),
             sum(1 for _ in circuit.each_subcircuit()), sum(1 for _ in circuit.each_net()), circuit.pin_count()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lvsdb", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    lvs = db.LayoutVsSchematic()
    lvs.read(args.lvsdb)
    if lvs.netlist() is None or lvs.reference is None or lvs.xref() is None:
        raise SystemExit("lvs_summary: %s holds no comparison" % args.lvsdb)
    describe(lvs.netlist(), args.top, "layout")
    describe(lvs.reference, args.top, "schematic")

    counts = {}
    bad = []
    for pair in lvs.xref().each_circuit_pair():
        status = STATUS.get(pair.status(), str(pair.status()))
        counts[status] = counts.get(status, 0) + 1
        if status not in ("match", "match with warning"):
            bad.append(pair)
    print("circuit pairs: " + ", ".join("%d %s" % (count, status) for status, count in sorted(counts.items())))

    for pair in bad[:args.show]:
        layout = pair.first().name if pair.first() else "-"
        schematic = pair.second().name if pair.second() else "-"
        print("circuit %s / %s: %s" % (layout, schematic, STATUS.get(pair.status(), pair.status())))
        shown = 0
        for kind, items in (("net", lvs.xref().each_net_pair(pair)), ("device", lvs.xref().each_device_pair(pair)),
                            ("subcircuit", lvs.xref().each_subcircuit_pair(pair)), ("pin", lvs.xref().each_pin_pair(pair))):
            for item in items:
                if item.status() in (db.NetlistCrossReference.Match, db.NetlistCrossReference.MatchWithWarning):
                    continue
                if shown < args.show:
                    first = item.first().expanded_name() if item.first() else "-"
                    second = item.second().expanded_name() if item.second() else "-"
                    print("  %s %s / %s: %s" % (kind, first, second, STATUS.get(item.status(), item.status())))
                shown += 1
        if shown > args.show:
            print("  and %d more" % (shown - args.show))
    return 0


if __name__ == "__main__":
    sys.exit(main())
