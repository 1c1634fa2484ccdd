import argparse
import os
import re
import sys

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# interfaces by port name, with the clock of their budget
INTERFACES = (
    ("ADC inputs", "in", "clk_adc", r"adc_valid|adc_[iq]\[\d+\]"),
    ("AHB-Lite inputs", "in", "clk_fab", r"ahb_h(sel|addr|trans|write|size|burst|prot|mastlock|wdata|ready)(\[\d+\])?"),
    ("AHB-Lite outputs", "out", "clk_fab", r"ahb_h(readyout|resp|rdata)(\[\d+\])?|irq"),
    ("JTAG inputs", "in", "tck", r"tms|tdi"),
    ("JTAG output", "out", "tck", r"tdo"),
    ("scan inputs", "in", None, r"scan_in\[\d+\]"),
    ("scan outputs", "out", None, r"scan_out\[\d+\]"),
)


class Unreadable(Exception):
    pass


def interface_of(port):
    for name, side, clock, pattern in INTERFACES:
        if re.fullmatch(pattern, port):
            return name
    return None


def worst(table, key, slack):
    if key not in table or slack < table[key]:
        table[key] = slack


def read_wrapper(path):
    if not os.path.isfile(path):
        raise Unreadable("no file " + path)
    table = {}
    ports = 0
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] != "port":
            continue
        if len(words) != 6:
            raise Unreadable("%s: line not read: %s" % (path, line.strip()))
        ports += 1
        corner, clocks, port, check, slack = words[1:]
        interface = interface_of(port)
        if interface is None or slack == "none":
            continue
        worst(table, (interface, check), float(slack))
    if not ports:
        raise Unreadable("%s: no port slacks" % path)
    return table


# the sign-off facts hold the worst path to each endpoint, with its startpoint
def read_signoff(path):
    if not os.path.isfile(path):
        raise Unreadable("no file " + path)
    table = {}
    references = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "reference" and len(words) == 4:
            references[words[1]] = float(words[3])
        if words[0] != "slack":
            continue
        if len(words) != 7:
            raise Unreadable("%s: slack line not read: %s" % (path, line.strip()))
        delay, kind, _, slack, end, start = words[1:]
        check = {"setup": "setup", "output setup": "setup", "hold": "hold", "output hold": "hold"}.get(kind)
        if check is None:
            continue
        for port, side in ((start, "in"), (end, "out")):
            interface = interface_of(port)
            if interface and next(item[1] for item in INTERFACES if item[0] == interface) == side:
                worst(table, (interface, check), float(slack))
    if not table or not references:
        raise Unreadable("%s: no port slacks or reference latencies" % path)
    return table, references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wrapper", required=True, help="folder of the wrapper runs, CORNER_CLOCKS.tsv")
    parser.add_argument("--signoff", required=True, help="func timing folder of the sign-off run")
    args = parser.parse_args()
    try:
        rows = []
        for corner, folder in SIGNOFF_CORNERS.items():
            ideal = read_wrapper(os.path.join(args.wrapper, corner + "_ideal.tsv"))
            propagated = read_wrapper(os.path.join(args.wrapper, corner + "_propagated.tsv"))
            signoff, references = read_signoff(os.path.join(args.signoff, folder, "sta.tsv"))
            for name, side, clock, pattern in INTERFACES:
                for check in ("setup", "hold"):
                    theirs = signoff.get((name, check))
                    if theirs is None and (name, check) not in ideal:
                        continue
                    reference = references.get(clock) if clock else None
                    rows.append((corner, name, check, ideal.get((name, check)), propagated.get((name, check)), theirs, reference))
    except Unreadable as error:
        print("FAIL %s" % error)
        sys.exit(1)

    def number(value):
        return "--" if value is None else "%+.3f" % value

    print("corner\tinterface\tcheck\twrapper ideal\twrapper propagated\tsign-off\tideal less sign-off\treference latency")
    for corner, name, check, ideal, propagated, theirs, reference in rows:
        difference = ideal - theirs if ideal is not None and theirs is not None else None
        print("\t".join([corner, name, check, number(ideal), number(propagated), number(theirs), number(difference),
                          "--" if reference is None else "%.3f" % reference]))


if __name__ == "__main__":
    main()
