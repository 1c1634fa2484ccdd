#!/usr/bin/env python3
import argparse
import re
import sys

CMD_PASS_BIT = 53


def figure(log_text, name):
    found = re.findall(r"^FIGURE %s (\d+)$" % name, log_text, re.M)
    if len(found) != 1:
        sys.exit("pass window: %d lines of FIGURE %s in the bench log, not one" % (len(found), name))
    return int(found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus")
    parser.add_argument("bench_log")
    parser.add_argument("--pass-number", type=int, default=12)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--replay", required=True, help="stimulus cut at the window's end")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--window", required=True, help="window as name value lines")
    parser.add_argument("--shift", type=int, default=0, help="cycles by which the inputs are made late")
    args = parser.parse_args()

    with open(args.bench_log) as file:
        log_text = file.read()
    if not re.search(r"^BENCH PASS", log_text, re.M):
        sys.exit("pass window: the recording run did not end in BENCH PASS")
    batch_start = figure(log_text, "batch_start_ns")
    batch_end = figure(log_text, "batch_end_ns")

    lines = []
    times = []
    starts = []
    # a line per clk_core edge: its time in ns, the inputs it samples and the
    # outputs settled before it, in hex
    with open(args.stimulus) as file:
        for number, line in enumerate(file):
            fields = line.split()
            if len(fields) != 3:
                sys.exit("pass window: line %d of %s is not time, inputs, outputs" % (number + 1, args.stimulus))
            try:
                inputs = int(fields[1], 16)
                times.append(float(fields[0]))
            except ValueError:
                sys.exit("pass window: line %d of %s does not parse" % (number + 1, args.stimulus))
            if inputs >> CMD_PASS_BIT & 1 and not (lines and int(lines[-1].split()[1], 16) >> CMD_PASS_BIT & 1):
                starts.append(number)
            lines.append(line)
    if not lines:
        sys.exit("pass window: %s is empty" % args.stimulus)

    # every edge of the recording must be one clk_core period apart, or the
    # replay at a fixed period would not match its times
    periods = sorted({round(b - a, 3) for a, b in zip(times, times[1:])})
    if periods != [round(args.period, 3)]:
        sys.exit("pass window: edges %s ns apart, not %.3f ns" % (periods, args.period))

    # the passes of the batch, numbered from the first of the run; the first
    # command leaves the top a few cycles before the bench's window opens
    in_batch = [cycle for cycle in starts if batch_start <= times[cycle] <= batch_end]
    if args.pass_number < 1 or args.pass_number >= len(starts):
        sys.exit("pass window: pass %d asked, the run has %d pass commands and the last one has no end"
                 % (args.pass_number, len(starts)))
    first = starts[args.pass_number - 1]
    last = starts[args.pass_number]
    if times[first] < batch_start or times[last] > batch_end:
        sys.exit("pass window: pass %d (%.3f to %.3f ns) is not inside the batch, %d to %d ns"
                 % (args.pass_number, times[first], times[last], batch_start, batch_end))

    # a replay with late inputs must fail, which shows that the check can fail
    replay = lines[: last + 1]
    if args.shift > 0:
        inputs = [line.split()[1] for line in replay]
        inputs = inputs[:1] * args.shift + inputs[: len(inputs) - args.shift]
        replay = ["%s %s %s\n" % (line.split()[0], late, line.split()[2]) for line, late in zip(replay, inputs)]
    with open(args.replay, "w") as file:
        file.writelines(replay)
    with open(args.plusargs, "w") as file:
        file.write("+dump_from=%d +dump_to=%d +period_ns=%.3f\n" % (first, last, args.period))
    with open(args.window, "w") as file:
        file.write("pass %d\n" % args.pass_number)
        file.write("passes %d\n" % len(starts))
        file.write("passes_in_batch %d\n" % len(in_batch))
        file.write("first_cycle %d\n" % first)
        file.write("end_cycle %d\n" % last)
        file.write("cycles %d\n" % (last - first))
        file.write("rtl_from_ns %.3f\n" % times[first])
        file.write("rtl_to_ns %.3f\n" % times[last])
        file.write("batch_start_ns %d\n" % batch_start)
        file.write("batch_end_ns %d\n" % batch_end)
    print("pass window: pass %d of %d, cycles %d to %d (%d cycles), %.3f to %.3f ns of the bench, batch %d to %d ns"
          % (args.pass_number, len(starts), first, last, last - first, times[first], times[last], batch_start, batch_end))


if __name__ == "__main__":
    main()
