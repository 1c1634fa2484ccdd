#!/usr/bin/env python3
import argparse
import bisect
import sys

# the top's input pins in the order of the recording monitor, most significant first
PINS = [("clk_core", 1), ("clk_fab", 1), ("clk_adc", 1), ("tck", 1),
        ("rst_core_n", 1), ("rst_fab_n", 1), ("rst_adc_n", 1), ("trst_n", 1),
        ("adc_valid", 1), ("adc_i", 12), ("adc_q", 12),
        ("ahb_hsel", 1), ("ahb_haddr", 16), ("ahb_htrans", 2), ("ahb_hwrite", 1), ("ahb_hsize", 3),
        ("ahb_hburst", 3), ("ahb_hprot", 4), ("ahb_hmastlock", 1), ("ahb_hwdata", 32),
        ("tms", 1), ("tdi", 1), ("test_mode", 1), ("scan_en", 1), ("scan_in", 23)]
CLOCKS = ["clk_core", "clk_fab", "clk_adc", "tck"]
RESETS = ["rst_core_n", "rst_fab_n", "rst_adc_n", "trst_n"]

# the clocks whose registers take each pin; the resets reach synchronizers of these
SAMPLED_BY = {"rst_core_n": ["clk_core", "clk_fab", "tck"], "rst_fab_n": ["clk_fab", "clk_core"],
              "rst_adc_n": ["clk_adc"], "trst_n": ["tck", "clk_core"],
              "adc_valid": ["clk_adc"], "adc_i": ["clk_adc"], "adc_q": ["clk_adc"],
              "tms": ["tck"], "tdi": ["tck"],
              "test_mode": CLOCKS, "scan_en": CLOCKS, "scan_in": CLOCKS}
for name, _ in PINS:
    if name.startswith("ahb_"):
        SAMPLED_BY[name] = ["clk_fab"]

# Smallest time in ps from a rising edge of a clock to a change of a pin that
# its registers take, either side. It lies above the clock's arrival at the
# registers at the typical corner (0.35 to 0.62 ns), so the replay's
# registers see each change at the edge that the RTL run saw it. clk_core
# takes only the resets, moved below, and the test pins, which the workload
# holds.
MARGIN_PS = 1000

# the bus and ADC inputs made late for the check that the replay can fail
LATE_PINS = [name for name, _ in PINS if name.startswith("ahb_") or name.startswith("adc_")]
LATE_CLOCK = {"adc": "clk_adc", "ahb": "clk_fab"}

# slice input ports of the slice monitor: 114 bits, scan_in the last four,
# which the netlist's scan chains drive and the RTL does not
SLICE_INPUT_BITS = 114
SLICE_COMPARED = 110
CHANNEL_VALID_BIT = 108
SLICES = 4

CHECK_BEFORE_PS = 100


def fail(message):
    sys.exit("top replay: " + message)


def fields():
    position = sum(width for _, width in PINS)
    table = {}
    for name, width in PINS:
        position -= width
        table[name] = (position, width)
    return table


def to_ps(text, where):
    try:
        return int(round(float(text) * 1000.0))
    except ValueError:
        fail("time %r not parsed at %s" % (text, where))


def read_top(path):
    pins = {}
    fabric = []
    test = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            parts = line.split()
            where = "%s:%d" % (path, number)
            if len(parts) != 3 or parts[0] not in "IFT":
                fail("line not parsed at %s: %s" % (where, line.strip()))
            time = to_ps(parts[1], where)
            try:
                value = int(parts[2], 16)
            except ValueError:
                fail("value not parsed at %s: %s" % (where, line.strip()))
            if parts[0] == "I":
                # the last line of an instant holds its final values
                pins[time] = value
            elif parts[0] == "F":
                fabric.append((time, value))
            else:
                test.append((time, value))
    if not pins:
        fail("no pin changes in %s" % path)
    return sorted(pins.items()), fabric, test


def read_slice(path, first, end):
    edges = []
    with open(path) as file:
        for number, line in enumerate(file):
            if number > end:
                break
            parts = line.split()
            if len(parts) != 3:
                fail("line %d of %s is not time, inputs, outputs" % (number + 1, path))
            if number >= first - 1:
                inputs = int(parts[1], 16)
                edges.append((to_ps(parts[0], path), inputs >> (SLICE_INPUT_BITS - SLICE_COMPARED)))
    if len(edges) != end - first + 2:
        fail("%s ends before edge %d" % (path, end))
    return edges


def read_window(path):
    window = {}
    with open(path) as file:
        for line in file:
            parts = line.split()
            if len(parts) == 2:
                window[parts[0]] = parts[1]
    for name in ("first_cycle", "end_cycle", "rtl_from_ns", "rtl_to_ns"):
        if name not in window:
            fail("no %s in %s" % (name, path))
    return int(window["first_cycle"]), int(window["end_cycle"]), to_ps(window["rtl_from_ns"], path), to_ps(window["rtl_to_ns"], path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="the top monitor's file")
    parser.add_argument("slices", nargs=SLICES, help="the slice monitor's file of u_slice0 to u_slice3")
    parser.add_argument("--window", required=True, help="the pass window of u_slice0")
    parser.add_argument("--replay", required=True)
    parser.add_argument("--plusargs", required=True, help="the replay's limits of slips")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--late", action="store_true", help="bus and ADC inputs one period of their clock late")
    args = parser.parse_args()

    table = fields()
    changes, fabric, test = read_top(args.record)
    first, end, window_from, window_to = read_window(args.window)

    def value_of(word, name):
        position, width = table[name]
        return word >> position & ((1 << width) - 1)

    # rising and falling instants of each clock
    rising = {clock: [] for clock in CLOCKS}
    falling = {clock: [] for clock in CLOCKS}
    previous = None
    for time, word in changes:
        for clock in CLOCKS:
            level = value_of(word, clock)
            if previous is not None and level != value_of(previous, clock):
                (rising if level else falling)[clock].append(time)
        previous = word

    # every change of a pin, with its recorded time
    pin_changes = {name: [] for name, _ in PINS}
    previous = None
    for time, word in changes:
        for name in pin_changes:
            value = value_of(word, name)
            if previous is None or value != value_of(previous, name):
                pin_changes[name].append([time, value])
        previous = word

    # The bench drives the pins at the clk_core edges, before the edge in the
    # same instant, so a reset taken by a clk_core synchronizer at a rising
    # edge is seen at that edge. Such a change is replayed at the falling edge
    # before it, where the netlist's registers see it at the same edge.
    core_rising = set(rising["clk_core"])
    core_falling = falling["clk_core"]
    moved = 0
    for name in RESETS + ["test_mode", "scan_en", "scan_in"]:
        if "clk_core" not in SAMPLED_BY[name]:
            continue
        for index, change in enumerate(pin_changes[name]):
            if index > 0 and change[0] in core_rising:
                before = bisect.bisect_left(core_falling, change[0]) - 1
                if before < 0 or core_falling[before] <= pin_changes[name][index - 1][0]:
                    fail("%s changes at %d ps, a clk_core edge, too soon after its last change" % (name, change[0]))
                change[0] = core_falling[before]
                moved += 1

    if args.late:
        for name in LATE_PINS:
            edges = rising[LATE_CLOCK[name.split("_")[0]]]
            period = edges[len(edges) // 2] - edges[len(edges) // 2 - 1]
            for change in pin_changes[name][1:]:
                change[0] += period

    # each pin change against the rising edges of the clocks that take it
    closest = {}
    for name, pin_list in pin_changes.items():
        if name in RESETS or name in CLOCKS:
            continue
        for time, _ in pin_list[1:]:
            for clock in SAMPLED_BY[name]:
                edges = rising[clock]
                index = bisect.bisect_left(edges, time)
                after = time - edges[index - 1] if index > 0 else None
                before = edges[index] - time if index < len(edges) else None
                for gap in (after, before):
                    if gap is not None:
                        closest[(name, clock)] = min(gap, closest.get((name, clock), gap))
                if not args.late and any(gap is not None and gap < MARGIN_PS for gap in (after, before)):
                    fail("%s changes at %d ps, within %d ps of a rising %s edge" % (name, time, MARGIN_PS, clock))

    # the pins again, as one word at each instant of the replay
    instants = sorted(set(time for pin_list in pin_changes.values() for time, _ in pin_list))
    current = {name: 0 for name in pin_changes}
    pointers = {name: 0 for name in pin_changes}
    words = []
    for time in instants:
        word = 0
        for name, pin_list in pin_changes.items():
            while pointers[name] < len(pin_list) and pin_list[pointers[name]][0] <= time:
                current[name] = pin_list[pointers[name]][1]
                pointers[name] += 1
            word |= current[name] << table[name][0]
        if not words or words[-1][1] != word:
            words.append((time, word))

    # the window: pass edges first to end of u_slice0, whose times must be
    # rising clk_core edges of the pins
    if window_from not in core_rising or window_to not in core_rising:
        fail("the window's edges %d and %d ps are not rising clk_core edges at the pins" % (window_from, window_to))
    start = window_from - CHECK_BEFORE_PS
    stop = window_to - CHECK_BEFORE_PS
    edge_index = rising["clk_core"].index(window_from)
    if edge_index != first:
        fail("window edge %d of u_slice0 is clk_core edge %d at the pins" % (first, edge_index))

    slice_edges = [read_slice(path, first, end) for path in args.slices]
    for edges in slice_edges:
        for (time, _), pin_time in zip(edges, rising["clk_core"][first - 1:end + 1]):
            if time != pin_time:
                fail("slice edge at %d ps where the pins have %d ps" % (time, pin_time))

    # Each check carries the recorded words of the edges before and after its
    # own, so that the replay can tell a crossing that a synchronizer
    # resolved one cycle away from the RTL run from a wrong value.
    lines = [(time, 2, "D %d %x 0 0" % (time, word)) for time, word in words]
    fabric_checks = test_checks = transfers = 0
    for index, (time, value) in enumerate(fabric):
        if start <= time - CHECK_BEFORE_PS <= stop and 0 < index < len(fabric) - 1:
            before, after = fabric[index - 1][1], fabric[index + 1][1]
            lines.append((time - CHECK_BEFORE_PS, 0, "F %d %x %x %x" % (time - CHECK_BEFORE_PS, value, before, after)))
            fabric_checks += 1
            transfers += value >> 34 & ~before >> 34 & 1
    for time, value in test:
        if start <= time - CHECK_BEFORE_PS <= stop:
            lines.append((time - CHECK_BEFORE_PS, 0, "T %d %x 0 0" % (time - CHECK_BEFORE_PS, value)))
            test_checks += 1
    # Every edge of the window but its last, whose clock reaches the slices
    # after the end, is queued half a period ahead of the edge at the pins.
    half = (rising["clk_core"][first + 1] - rising["clk_core"][first]) // 2
    channel_words = 0
    for index in range(1, end - first + 1):
        time = slice_edges[0][index][0]
        words_of = [0, 0, 0]
        for edges in slice_edges:
            for offset in (-1, 0, 1):
                words_of[offset + 1] = words_of[offset + 1] << SLICE_COMPARED | edges[index + offset][1]
            channel_words += edges[index][1] >> CHANNEL_VALID_BIT & 1
        lines.append((time - half, 1, "S %d %x %x %x" % (time - half, words_of[1], words_of[0], words_of[2])))
    lines.append((start, 1, "W %d 0 0 0" % start))
    lines.append((stop, 3, "E %d 0 0 0" % stop))
    lines.sort(key=lambda line: (line[0], line[1]))
    with open(args.replay, "w") as file:
        for time, _, text in lines:
            if time > stop:
                break
            file.write(text + "\n")
    plain = sum(1 for time, _ in words if start < time < stop) + 2

    # A slip shows at one clk_fab check of a transfer's end and at the two
    # slice edges around a channel word. The replay may slip at most half of
    # them, where a register too many or too few would slip every one.
    with open(args.plusargs, "w") as file:
        file.write("+bus_slips=%d +channel_slips=%d\n" % (transfers // 2, channel_words))

    with open(args.summary, "w") as file:
        file.write("window_from_ps %d\n" % start)
        file.write("window_to_ps %d\n" % stop)
        file.write("core_edges %d\n" % (end - first))
        file.write("fabric_checks %d\n" % fabric_checks)
        file.write("test_checks %d\n" % test_checks)
        file.write("slice_checks %d\n" % (end - first))
        file.write("resets_moved %d\n" % moved)
        file.write("bus_transfers %d\n" % transfers)
        file.write("channel_words %d\n" % channel_words)
        # a dump without delays changes only where the pins are driven, and at its two ends
        file.write("plain_instants %d\n" % plain)
        file.write("resets_released_ps %d\n" % max(pin_changes[name][2][0] for name in RESETS))
        for (name, clock), gap in sorted(closest.items()):
            file.write("closest %s %s %d\n" % (name, clock, gap))
    print("top replay: window %d to %d ps, %d clk_fab checks over %d transfers, %d tck checks, %d slice edges with %d channel words, %d reset changes moved"
          % (start, stop, fabric_checks, transfers, test_checks, end - first, channel_words, moved))


if __name__ == "__main__":
    main()
