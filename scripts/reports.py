#!/usr/bin/env python3
import argparse
import csv
import hashlib
import io
import json
import pathlib
import re
import subprocess
import sys
import tarfile
import tempfile
import tomllib

LEVELS = ("caf_slice", "kluang_caf")
MODES = ("func", "shift", "bist")
RAILS = ("VDD", "VSS")
PEAK_SCALE = 1.25
# the specification's budget for both levels together at 1.25 times peak (Budgets)
TOTAL_IR_PCT = 2.0
WORST_PATHS = 5
LAYER_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
STA_SKIPPED = {"call", "cell", "cell_arc", "clock", "diode", "end", "loaded", "macro_pin", "nearest",
               "port", "reference", "register", "sdc", "sink", "width"}
SLACK_GROUPS = {"setup": "setup", "output setup": "setup", "hold": "hold", "output hold": "hold",
                "recovery": "recovery", "removal": "removal"}
POWER_GROUPS = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")


class ReportError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise ReportError(message)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: {text!r} is not a number")


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def signed(value, digits=3):
    return f"{value:+.{digits}f}"


# sources of a report: the repository state and the runs it reads

def git(*arguments, binary=False):
    result = subprocess.run(["git", *arguments], capture_output=True)
    need(result.returncode == 0, f"git {' '.join(arguments)} failed: {result.stderr.decode().strip()}")
    return result.stdout if binary else result.stdout.decode()


def git_has(commit, path):
    return subprocess.run(["git", "cat-file", "-e", f"{commit}:{path}"], capture_output=True).returncode == 0


def repository_state(out, layouts):
    head = git("rev-parse", "HEAD").strip()
    # git refuses an exclusion outside the repository, and such a folder cannot show in the status anyway
    top = pathlib.Path(git("rev-parse", "--show-toplevel").strip()).resolve()
    excluded = [f":(exclude){out}"] if out.resolve().is_relative_to(top) else []
    status = git("status", "--porcelain", "--", ".", *excluded)
    state = head + (" (working tree with uncommitted changes)" if status.strip() else "")
    commit = git("rev-parse", "--verify", f"{layouts}^{{commit}}").strip()
    return state, commit


def check_sources(run, commit):
    # every source that the run read must be the one of the layouts' commit, or the run is of another state
    tracked = 0
    for path, digest in run["report"].get("inputs", {}).items():
        if path.startswith("build/"):
            continue
        need(git_has(commit, path), f"{run['folder']}/report.json: the run read {path}, which commit {commit[:7]} lacks")
        content = git("show", f"{commit}:{path}", binary=True)
        need(hashlib.sha256(content).hexdigest() == digest,
             f"{run['folder']}/report.json: the run read {path} other than at commit {commit[:7]}")
        tracked += 1
    need(tracked, f"{run['folder']}/report.json: no source inputs to compare with commit {commit[:7]}")


def patch_sources(commit, patches, scratch):
    # the copy is made again from the commit, so that no file of the build folder is trusted
    archive = git("archive", "--format=tar", commit, binary=True)
    with tarfile.open(fileobj=io.BytesIO(archive)) as stream:
        stream.extractall(scratch, filter="data")
    for patch in patches:
        need(git_has(commit, patch), f"commit {commit[:7]} has no {patch}")
        try:
            result = subprocess.run(["patch", "-p1", "-s", "-d", str(scratch)], capture_output=True,
                                    input=git("show", f"{commit}:{patch}", binary=True))
        except FileNotFoundError:
            raise ReportError("no patch program, so the patched sources cannot be compared")
        need(result.returncode == 0, f"{patch} does not apply to commit {commit[:7]}: "
             f"{(result.stdout + result.stderr).decode().strip()}")


def patched_digest(path, origin):
    relative = pathlib.PurePosixPath(path).relative_to(origin["patched"])
    expected = origin["copy"] / relative
    if not expected.is_file():
        return None
    return hashlib.sha256(expected.read_bytes()).hexdigest()


def check_patched(run, origin):
    for path, digest in run["report"].get("inputs", {}).items():
        if not path.startswith(f"{origin['patched']}/"):
            continue
        expected = patched_digest(path, origin)
        need(expected, f"{run['folder']}/report.json: the run read {path}, which the patched sources lack")
        need(expected == digest, f"{run['folder']}/report.json: the run read {path} other than the commit's "
             "sources with the patches")


def load_run(level, folder, name, layouts, commit):
    path = folder / "report.json"
    need(path.is_file(), f"{folder}: no report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: {error}")
    need(report.get("name") == name, f"{path}: run of {report.get('name')!r}, not {name}")
    need(report.get("top") == level, f"{path}: run of the top {report.get('top')!r}, not {level}")
    configuration = f"signoff/{name}.toml"
    need(git_has(commit, configuration), f"{path}: commit {commit[:7]} has no configuration {configuration}")
    need(not report.get("not_run"), f"{path}: checks not run: {report.get('not_run')}")
    for check in ("slack", "power", "ir"):
        need(check in report.get("checks", {}), f"{path}: no {check} check, so the run is not a whole one")
    # a changed level's run also reads the layout that it started from, so the layout must be the one it signs off
    built = layouts / "final.def"
    try:
        signed = tomllib.loads(git("show", f"{commit}:{configuration}")).get("files", {}).get("def")
    except tomllib.TOMLDecodeError as error:
        raise ReportError(f"{configuration} at commit {commit[:7]}: {error}")
    need(signed == str(built), f"{configuration} signs off {signed}, not {built}")
    layout = report.get("inputs", {}).get(str(built))
    need(layout, f"{path}: no {built} among the inputs")
    need(built.is_file(), f"no {built}")
    with open(built, "rb") as stream:
        need(hashlib.file_digest(stream, "sha256").hexdigest() == layout,
             f"{built} is not the layout that {folder} signed off, so the checks beside it read another")
    return {"level": level, "folder": folder, "name": name, "configuration": configuration,
            "built": built, "report": report, "layout": layout[:8]}


def source_line(runs, origin, extra=()):
    parts = []
    for run in runs:
        verdict = run["report"]["verdict"]
        if origin["release"]:
            parts.append(f"``{run['folder']}`` ({run['level']}, the Release {origin['release']} configuration "
                         f"``{run['configuration']}``, verdict {verdict}, ``{run['built']}`` {run['layout']})")
        else:
            parts.append(f"``{run['folder']}`` ({run['level']}, verdict {verdict}, final.def {run['layout']})")
    if origin["patched"]:
        patches = [f"``{patch}``" for patch in origin["patches"]]
        patches = ", ".join(patches[:-1]) + " and " + patches[-1] if len(patches) > 1 else patches[0]
        parts.append(f"``{origin['patched']}`` (the commit's sources with {patches} applied)")
    parts += list(extra)
    return [f"Generated by ``scripts/reports.py`` at commit {origin['state']} from the runs of the layouts of "
            f"commit {origin['commit']}: " + ", ".join(parts) + ".", ""]


def heading(title, origin):
    if origin["release"]:
        title = f"{title}, Release {origin['release']}"
    return [f".. generated by scripts/reports.py (make {origin['target']}), do not edit", "",
            title, "=" * len(title), ""]


def figure(run, name):
    figures = run["report"].get("figures", {})
    need(name in figures, f"{run['folder']}/report.json: no figure {name}")
    return figures[name]


# timing: every endpoint of a mode and corner from the timing session's table

def read_sta(path):
    need(path.is_file(), f"no {path}")
    endpoints = {}
    worst_line = {}
    with open(path) as stream:
        for number_, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number_}"
            if kind == "slack":
                need(len(fields) == 7, f"{where}: slack line of {len(fields)} fields")
                _, limit, check, flag, value, endpoint, startpoint = fields
                need(limit in ("max", "min") and check in SLACK_GROUPS and flag in ("0", "1"),
                     f"{where}: unread slack line {fields[:4]}")
                group = SLACK_GROUPS[check]
                slack = number(value, where)
                key = (group, endpoint)
                if key not in endpoints or slack < endpoints[key][0]:
                    endpoints[key] = (slack, startpoint)
            elif kind == "worst":
                need(len(fields) == 3 and fields[1] in ("max", "min"), f"{where}: unread worst line")
                worst_line[fields[1]] = number(fields[2], where)
            elif kind not in STA_SKIPPED:
                raise ReportError(f"{where}: unread line of kind {kind!r}")
    need(endpoints, f"{path}: no slack lines")
    need(set(worst_line) == {"max", "min"}, f"{path}: no worst max and min lines")
    groups = {}
    for (group, endpoint), (slack, startpoint) in endpoints.items():
        groups.setdefault(group, []).append((slack, endpoint, startpoint))
    for group in groups.values():
        group.sort()
    for limit, names in (("max", ("setup", "recovery")), ("min", ("hold", "removal"))):
        least = min(groups[name][0][0] for name in names if name in groups)
        need(abs(least - worst_line[limit]) < 1e-6,
             f"{path}: worst {limit} slack {worst_line[limit]} but {least} over the endpoints")
    need("setup" in groups and "hold" in groups, f"{path}: no setup or hold endpoints")
    return groups


def timing_report(runs, origin):
    lines = heading("Timing of both levels", origin) + source_line(runs, origin)
    lines += ["Slack is the worst over the endpoints of each check, and TNS sums the negative endpoint "
              "slacks. Setup and hold include the output ports, which are timed against their budgets.", ""]
    for run in runs:
        level, folder = run["level"], run["folder"]
        need((folder / "timing").is_dir(), f"{folder}: no timing folder")
        lines += [level, "-" * len(level), ""]
        summary = []
        paths = []
        for mode in MODES:
            mode_folder = folder / "timing" / mode
            need(mode_folder.is_dir(), f"{folder}: no timing of mode {mode}")
            corners = sorted(path.name for path in mode_folder.iterdir() if path.is_dir())
            slow = [corner for corner in corners if corner.startswith("slow")]
            fast = [corner for corner in corners if corner.startswith("fast")]
            need(slow and fast, f"{mode_folder}: no slow and fast corners")
            for corner in slow + [c for c in corners if c not in slow + fast] + fast:
                groups = read_sta(mode_folder / corner / "sta.tsv")
                setup = groups["setup"][0][0]
                hold = groups["hold"][0][0]
                for check, value in (("setup", setup), ("hold", hold)):
                    recorded = figure(run, f"{check}_slack_{mode}_{corner}_ns")
                    need(abs(recorded - value) < 1e-6,
                         f"{mode_folder / corner}: {check} slack {value} against {recorded} in report.json")
                row = [mode, corner]
                for check in ("setup", "hold", "recovery", "removal"):
                    if check in groups:
                        tns = sum(slack for slack, _, _ in groups[check] if slack < 0)
                        row += [signed(groups[check][0][0]), f"{tns:.3f}"]
                    else:
                        row += ["none", "none"]
                summary.append(row)
                if corner in slow or corner in fast:
                    for check in ("setup", "hold"):
                        for slack, endpoint, startpoint in groups[check][:WORST_PATHS]:
                            paths.append([mode, corner, check, signed(slack), f"``{startpoint}``", f"``{endpoint}``"])
        lines += table(["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
                        "recovery WNS", "recovery TNS", "removal WNS", "removal TNS"], summary)
        lines += [f"The {WORST_PATHS} worst endpoints of setup and hold at the slow and fast corners, "
                  "in ns, each with the startpoint of its worst path:", ""]
        lines += table(["mode", "corner", "check", "slack", "startpoint", "endpoint"], paths)
    return lines


# static IR drop per rail, from the run's items and the solver's own summary

IR_ITEM = re.compile(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$")
IR_KEYS = {"Net", "Corner", "Total power", "Supply voltage", "Worstcase voltage", "Average voltage",
           "Average IR drop", "Worstcase IR drop", "Percentage drop"}


def read_ir_log(path):
    need(path.is_file(), f"no {path}")
    block = None
    values = {}
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") and "IR report" in line:
            block = {}
            continue
        if block is None:
            continue
        if line.startswith("#"):
            values = block
            break
        match = re.match(r"(.+?)\s*:\s*(.+)$", line)
        need(match and match[1] in IR_KEYS, f"{path}:{number_}: unread line in the IR report: {line!r}")
        block[match[1]] = match[2].strip()
    need(values.keys() == IR_KEYS, f"{path}: IR report without {sorted(IR_KEYS - values.keys())}")
    return values


def ir_figures(run):
    check = run["report"]["checks"]["ir"]
    folder = run["folder"] / "ir"
    need(folder.is_dir(), f"{run['folder']}: no ir folder")
    rails = {}
    for rail in RAILS:
        items = [item for item in check.get("items", []) if item.get("name") == f"drop/{rail}"]
        need(len(items) == 1, f"{run['folder']}/report.json: no ir item drop/{rail}")
        match = IR_ITEM.match(items[0]["text"])
        need(match, f"{run['folder']}/report.json: unread ir item {items[0]['text']!r}")
        solver = read_ir_log(folder / f"{rail}.log")
        need(solver["Net"] == rail, f"{folder / rail}.log: IR report of net {solver['Net']}")
        rails[rail] = {"pct": float(match[1]), "limit": float(match[2]), "mv": float(match[3]),
                       "at": f"{match[4]} ({match[5]}, {match[6]})", "status": items[0]["status"],
                       "solver": solver}
    return rails, check.get("notes", [])


def ir_report(runs, origin):
    lines = heading("Static IR drop", origin) + source_line(runs, origin)
    lines += [f"Static drop scales with the current, so the figures at {PEAK_SCALE} times the run's power are "
              f"the run's drop times {PEAK_SCALE}. The slice's drop is taken from the points where the top feeds it, "
              "so a cell in a slice sees the top's drop and the slice's own added together.", ""]
    rows = []
    drops = {}
    notes = []
    for run in runs:
        rails, level_notes = ir_figures(run)
        drops[run["level"]] = rails
        notes += [f"{run['level']}: {note}" for note in level_notes]
        for rail in RAILS:
            figures = rails[rail]
            scaled = figures["pct"] * PEAK_SCALE
            share = figures["limit"] * PEAK_SCALE
            rows.append([run["level"], rail, f"{figures['pct']:.4f}", f"{figures['mv']:.3f}", f"{figures['limit']:g}",
                         f"{scaled:.4f}", f"{share:g}", "pass" if scaled <= share else "FAIL", figures["at"]])
    lines += table(["level", "rail", "drop %", "drop mV", "share % at 1x", "drop % at 1.25x", "share % at 1.25x",
                    "result", "worst instance (x, y um)"], rows)
    rows = []
    for rail in RAILS:
        total = sum(drops[level][rail]["pct"] for level in LEVELS) * PEAK_SCALE
        rows.append([rail, " + ".join(f"{drops[level][rail]['pct']:.4f}" for level in LEVELS),
                     f"{total:.4f}", f"{TOTAL_IR_PCT:g}", "pass" if total <= TOTAL_IR_PCT else "FAIL"])
    lines += ["Both levels together, slice and top at 1.25 times peak:", ""]
    lines += table(["rail", "slice + top % at 1x", "total % at 1.25x", "budget %", "result"], rows)
    rows = []
    for run in runs:
        for rail in RAILS:
            solver = drops[run["level"]][rail]["solver"]
            rows.append([run["level"], rail, solver["Total power"], solver["Supply voltage"],
                         solver["Average IR drop"], solver["Worstcase IR drop"]])
    lines += ["The solver's own summary in each run's ir folder:", ""]
    lines += table(["level", "rail", "total power", "supply", "average drop", "worst drop"], rows)
    lines += ["Notes of the runs:", ""] + [f"* {note}" for note in notes] + [""]
    return lines


# power by group in the run's window

POWER_TOTAL = re.compile(r"([0-9.]+) mW on the run (.+), mode (\S+), corner (\S+)$")


def activity_window(run):
    command = run["folder"] / "activity" / "run.log.cmd"
    need(command.is_file(), f"{run['folder']}: no activity/run.log.cmd")
    text = command.read_text()
    start = re.search(r"\+so_from_ns=(\S+)", text)
    end = re.search(r"\+so_to_ns=(\S+)", text)
    return (start[1] if start else None), (end[1] if end else None)


def power_report(runs, origin):
    lines = heading("Power by group", origin) + source_line(runs, origin)
    rows = []
    windows = []
    notes = []
    for run in runs:
        check = run["report"]["checks"]["power"]
        need((run["folder"] / "power").is_dir(), f"{run['folder']}: no power folder")
        totals = [item for item in check.get("items", []) if item.get("name") == "total"]
        need(len(totals) == 1, f"{run['folder']}/report.json: no power item total")
        match = POWER_TOTAL.match(totals[0]["text"])
        need(match, f"{run['folder']}/report.json: unread power item {totals[0]['text']!r}")
        total = figure(run, "power_mw")
        # the item is printed to four figures, so it is held to half a unit of its last digit
        decimals = len(match[1].partition(".")[2])
        need(abs(total - float(match[1])) <= 0.5 * 10 ** -decimals + 1e-9,
             f"{run['folder']}: power item {match[1]} mW against {total:.3f} mW")
        values = [figure(run, f"{group}_power_mw") for group in POWER_GROUPS]
        rows.append([run["level"], f"{total:.3f}"] + [f"{value:.3f}" for value in values])
        start, end = activity_window(run)
        workload = figure(run, "workload_ns")
        if start or end:
            need(start and end, f"{run['folder']}: activity window with one end only")
            start, end = number(start, f"{run['folder']}/activity"), number(end, f"{run['folder']}/activity")
            need(abs(end - start - workload) < 1.0,
                 f"{run['folder']}: window {start:.0f} to {end:.0f} ns against {workload:.0f} ns of workload")
            window = f"{start:,.0f} to {end:,.0f}"
        else:
            window = f"0 to {workload:,.0f} (whole run)"
        batch = [run["report"].get("figures", {}).get(f"bench_batch_{edge}_ns") for edge in ("start", "end")]
        batch = f"{batch[0]:,.0f} to {batch[1]:,.0f}" if None not in batch else "none"
        windows.append([run["level"], match[2], match[3], match[4], window, batch,
                        f"{workload:,.0f}", f"{figure(run, 'workload_energy_nj'):.1f}"])
        notes += [f"{run['level']}: {note}" for note in check.get("notes", [])]
    lines += ["Power in mW, as the sign-off run computed it with the activity of its workload run and the "
              "routed parasitics. Internal, switching and leakage add up to the total, and so do clock, "
              "sequential, combinational and macro. At the top, macro holds the SRAMs and the four slices.", ""]
    lines += table(["level", "total"] + list(POWER_GROUPS), rows)
    lines += ["The activity window of each run, against the batch of its workload run, in ns:", ""]
    lines += table(["level", "workload", "mode", "corner", "window", "batch", "window length", "energy nJ"],
                   windows)
    lines += ["Notes of the runs:", ""] + [f"* {note}" for note in notes] + [""]
    return lines


# EM from the own check's log, worst per layer and cut layer

EM_SOURCES = re.compile(r"(\S+) (VDD|VSS): (\d+) sources carry (\S+) mA at the workload's power$")
EM_SEGMENTS = re.compile(r"(\S+) (VDD|VSS): (\d+) segments, (\d+) inside cells' own pins left out$")
EM_LAYER = re.compile(r"(PASS|FAIL) (\S+) (VDD|VSS) (\S+): worst ([0-9.]+)% of the LEF limit at 1\.25 times the "
                      r"workload \((\S+) mA on (.+?), at (.+)\), bound (\d+)%$")


def read_em_log(level, path, run):
    need(path.is_file(), f"no {path}")
    currents = list((run["folder"] / "ir").glob("*.current.csv"))
    need(currents, f"{run['folder']}: no ir currents for the EM check")
    need(path.stat().st_mtime >= max(current.stat().st_mtime for current in currents),
         f"{path} is older than the currents of {run['folder']}/ir, so it read another run")
    layers = {}
    segments = {}
    sources = {}
    failures = []
    verdict = None
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number_}"
        if match := EM_SOURCES.match(line):
            need(match[1] == level, f"{where}: figures of {match[1]}")
            sources[match[2]] = (int(match[3]), match[4])
        elif match := EM_SEGMENTS.match(line):
            need(match[1] == level, f"{where}: figures of {match[1]}")
            segments[match[2]] = (int(match[3]), int(match[4]))
        elif match := EM_LAYER.match(line):
            need(match[2] == level and match[4] in LAYER_ORDER, f"{where}: unread layer line")
            layers[match[3], match[4]] = {"share": float(match[5]), "ma": match[6], "on": match[7],
                                          "at": match[8], "bound": int(match[9]), "result": match[1]}
        elif re.match(r"em: (passed|\d+ failures)$", line):
            verdict = line
        elif line.startswith("FAIL "):
            failures.append(line[5:])
        else:
            raise ReportError(f"{where}: unread line {line!r}")
    need(verdict, f"{path}: no closing em line, so the check did not finish")
    need(set(segments) == set(RAILS), f"{path}: segment counts of {sorted(segments)} only")
    need(all(rail in {key[0] for key in layers} for rail in RAILS), f"{path}: no layer figures for both rails")
    need(not sources or set(sources) == set(RAILS), f"{path}: feed points of {sorted(sources)} only")
    return layers, segments, sources, failures, verdict


def em_report(runs, origin, checks):
    extra = [f"``{checks}/own-em-LEVEL.log``"]
    lines = heading("Supply current density", origin) + source_line(runs, origin, extra)
    lines += ["The own EM check holds the current of every supply segment and via of the run's IR solution, "
              "at 1.25 times the workload's, against the technology LEF's DC limit of its layer, "
              "for a wire per um of width and for a via per cut. The table gives the worst use of the limit "
              "per layer and cut layer.", ""]
    for run in runs:
        level = run["level"]
        layers, segments, sources, failures, verdict = read_em_log(level, checks / f"own-em-{level}.log", run)
        over = checks / level / "em_over.tsv"
        need(over.is_file(), f"no {over}")
        with open(over) as stream:
            rows = list(csv.reader(stream, delimiter="\t"))
        need(rows and rows[0][:2] == ["net", "layer"], f"{over}: no header")
        lines += [level, "-" * len(level), ""]
        rows_out = []
        for layer in LAYER_ORDER:
            present = [layers.get((rail, layer)) for rail in RAILS]
            if not any(present):
                continue
            worst_rail = max((rail for rail in RAILS if layers.get((rail, layer))),
                             key=lambda rail: layers[rail, layer]["share"])
            worst = layers[worst_rail, layer]
            kind = "via" if re.match(r"(feed )?via ", worst["on"]) else "wire"
            rows_out.append([layer, kind] + [f"{item['share']:.1f}" if item else "none" for item in present] +
                            [f"{worst['bound']}", f"{worst_rail}, {worst['ma']} mA on {worst['on']}",
                             "pass" if all(item is None or item["result"] == "PASS" for item in present) else "FAIL"])
        lines += table(["layer", "class", "VDD % of limit", "VSS % of limit", "bound %", "worst", "result"], rows_out)
        counts = ", ".join(f"{rail} {segments[rail][0]} segments ({segments[rail][1]} inside cells' own pins "
                           "left out)" for rail in RAILS)
        if sources:
            fed = ", ".join(f"{rail} {sources[rail][0]} carrying {sources[rail][1]} mA" for rail in RAILS)
            lines += [f"Supply enters at the via arrays of the run's feed points: {fed} at the workload. "
                      "Each array is held as a via of its cut layer.", ""]
        lines += [f"Segments read: {counts}. Segments over the bound in ``em_over.tsv``: {len(rows) - 1}. "
                  f"The check ended with ``{verdict}``.", ""]
        if failures:
            lines += ["Failures:", ""] + [f"* {failure}" for failure in failures] + [""]
    return lines


# scan, MBIST and reset simulations on the final netlists

SIM_CHECKS = {
    "scan-check-slice": (
        "Scan shift through the 4 chains of the slice netlist, each chain's length traced in the netlist "
        "from scan_out back to scan_in, with test_mode and scan_en at 1 and the clock at 40 ns.",
        "Capture cycles, shift timing (the run has no delays) and inverted chains, of which the trace "
        "finds none."),
    "scan-check-top": (
        "Scan shift through all 23 chains of the top netlist with the slice netlist in its four places: "
        "16 slice chains, 4 clk_core, 1 clk_fab, 1 clk_adc and 1 tck chain, each compared after exactly "
        "its traced length.",
        "Capture cycles and shift timing."),
    "mbist-check": (
        "IDCODE after reset and after the instruction, then MBIST of all 11 SRAMs at once through the TAP "
        "with clk_core at the run's period, polled with START at 0, with the FAIL bits and each SRAM's "
        "signature, captured after the SIG_SEL wait derived from that period, against the MISR of the "
        "March C- reads.",
        "A single engine started alone and SRAM timing. The SRAM models are fault free, and faults are "
        "run in mbist-faults."),
    "reset-check-rtl": (
        "The RTL from all-X: all four resets held together for 200 ns, then the control outputs "
        "(ahb_hreadyout, ahb_hresp, irq, tdo) sampled for unknowns, and one ID register read.",
        "Each reset alone, and X from sources other than the start state."),
    "reset-check-top": (
        "The same reset sequence on the top netlist with the slice netlists, from all-X.",
        "Each reset alone, and reset timing (recovery and removal are left to the sign-off timing)."),
    "abort-check": (
        "On the top netlist with the slice netlists, a capture is stalled by clearing CHAN_EN after the command "
        "and held for 600 us, with every slice armed or busy and no channel word reaching slice 0. CMD.ABORT "
        "must then clear BUSY, DONE, ERROR and VALID and leave every slice idle and irq low. The decode cycle "
        "is found from two registers of the netlist, and every slice must get address 3 two cycles after it "
        "and be idle four cycles after it. A capture with CHAN_EN set again must end with DONE, VALID and "
        "irq, and a run of two passes follows, with a checker at every slice's pins that fails on a delay "
        "write in the cycle after cmd_pass.",
        "An abort of a capture whose channelizer runs or whose slices are being configured or record, an "
        "abort outside a capture or beside an MBIST request, a slice that goes idle early, and timing."),
    "power-shift-check": (
        "On the top's RTL with the slices' RTL, one capture and six runs of 2 x 5 cells. POWER_SHIFT is written "
        "five times in each of four runs, each write landing at a measured offset from one result's entry into "
        "the power unit, until every offset from -1 to 8 cycles, the whole squaring, is reached. Every map cell "
        "read over the bus must equal the specification's formula at the shift held when the run was accepted, "
        "and the next run must use the last value written.",
        "The netlists (the expected values are read from probes at the power unit's inputs), shifts other than "
        "3 and 6, saturated cells, and nominal clocks: the offsets are reached by stretching one low phase of "
        "clk_fab after each run command."),
    "collide-margin": (
        "The locked bench's collide run on the RTL in Verilator at both grades, with tests/collide's monitor bound "
        "into the top. Each grade must give BENCH PASS and a margin line for each run whose refused, accepted and "
        "read margins (clk_core cycles between the refusal window, the end of the run and the passes' last "
        "reference read) are all zero or more.",
        "The netlists, the four-state simulator (make collide-margin-four-state) and runs other than the collide "
        "run's second batch."),
}
DEFAULT_SIM_CHECKS = list(SIM_CHECKS) + ["mbist-faults"]
SIM_LINES = {
    "scan": [r"shifting (\d+) cycles of (\d+) ns through (\d+) chains, longest (\d+)",
             r"chain +(\d+) +length +(\d+) +checked +(\d+) +errors +(\d+)",
             r"MISMATCH chain .*", r"SCAN (PASS|FAIL): .*"],
    "mbist": [r"IDCODE (0x[0-9a-f]{8})", r"DONE after (\d+) polls, ([0-9.]+) us", r"FAIL bits 10:0 ([01]{11})",
              r"SRAM +(\d+) +signature (0x[0-9a-f]{8}) +expected (0x[0-9a-f]{8}) +FAIL (\d)",
              r"MISMATCH .*", r"MBIST (PASS|FAIL): .*", r"clk_core ([0-9.]+) ns, SIG_SEL wait (\d+) tck periods"],
    "fault": [r"FAULT (\S+) stuck at ([01]), SRAM (\d+) expected to fail", r"IDCODE (0x[0-9a-f]{8})",
              r"DONE after (\d+) polls, ([0-9.]+) us", r"FAIL bits 10:0 ([01]{11})",
              r"SRAM +(\d+) +signature (0x[0-9a-f]{8}) +expected (0x[0-9a-f]{8}) +FAIL (\d)",
              r"MISMATCH .*", r"MBIST FAULT PASS: .*", r"FATAL: \S+: MBIST FAIL: .*",
              r"clk_core ([0-9.]+) ns, SIG_SEL wait (\d+) tck periods"],
    "reset": [r"before reset: .*", r"ID read: (0x[0-9a-f]{8}), resp (\d), (\d+) wait states, .*",
              r"UNKNOWN .*", r"MISMATCH .*", r"RESET X (PASS|FAIL): .*"],
    "power": [r"captured at .*", r"run \d+: .*", r"offsets reached: .*", r"MISMATCH .*", r"POWER SHIFT (PASS|FAIL): .*"],
    "collide": [r"collide at [0-9.]+ ns: .*", r"COLLIDE MARGIN run \d+ .*", r"MISMATCH.*", r"%Error.*",
                r".*Assertion failed.*", r"no margin line", r"\d+ margin line\(s\) negative or incomplete",
                r"COLLIDE MARGIN (PASS|FAIL): .*"],
    "abort": [r"STATUS after the (capture command|abort): (0x[0-9a-f]{8})", r"stalled: .*", r"aborted: .*",
              r"abort decoded in core cycle \d+ by .*", r"abort, cycles after the decode: .*",
              r"captured: .*", r"run: .*", r"write order, slices 0 to 3: .*", r"WRITE ORDER FAIL .*",
              r"MISMATCH .*", r"ABORT (PASS|FAIL): .*"],
}


def read_sim(folder, name, origin, kind=None, verdict_pattern=r"(SCAN|MBIST|RESET X|ABORT|POWER SHIFT|COLLIDE MARGIN) (PASS|FAIL)"):
    log = folder / name / "sim.log"
    files = folder / name / "files.f"
    need(log.is_file() and files.is_file(), f"{folder / name}: no sim.log or files.f")
    sources = [line.strip() for line in files.read_text().splitlines() if line.strip() and not line.startswith("+")]
    patched = [source for source in sources if origin["patched"] and source.startswith(f"{origin['patched']}/rtl/")]
    netlists = [source for source in sources if source.endswith("final.v") or source.startswith("rtl/")] + patched
    need(netlists, f"{files}: names no netlist or RTL")
    for source in netlists:
        path = pathlib.Path(source)
        need(path.is_file(), f"{files}: {source} is missing")
        # sources under git carry the checkout's time, so only the built netlists and the patched copy are compared
        if source.endswith("final.v") or source in patched:
            need(path.stat().st_mtime <= log.stat().st_mtime, f"{log} is older than {source}, which was written again")
        if source in patched:
            need(hashlib.sha256(path.read_bytes()).hexdigest() == patched_digest(source, origin),
                 f"{files}: {source} is not the commit's source with the patches")
    patterns = SIM_LINES[kind or name.split("-")[0]]
    lines = []
    verdict = None
    for number_, line in enumerate(log.read_text().splitlines(), 1):
        if not line.strip() or re.match(r"\s*Time:", line):
            continue
        need(any(re.fullmatch(pattern, line) for pattern in patterns), f"{log}:{number_}: unread line {line!r}")
        lines.append(line)
        if re.match(verdict_pattern, line):
            verdict = line
    need(verdict, f"{log}: no PASS or FAIL line, so the run did not finish")
    built = [source for source in netlists if source.endswith("final.v")]
    return lines, verdict, built or ([f"{origin['patched']}/rtl"] if patched else ["RTL"])


# one MBIST run per stuck SRAM pin, and the runs that must fail
FAULTS_COVER = (
    "MBIST of all 11 SRAMs through the TAP as in mbist-check, once per fault, with one pin of one SRAM "
    "macro forced in the netlist: a read data bit stuck at 0 or 1, or a BIST address bit stuck. Each run "
    "must set exactly the FAIL bit of that SRAM and read the signature that tests/gate/march_faults.py "
    "computes by walking March C- over the SRAM's words with the fault, while every other SRAM reads its "
    "good signature. Two runs must fail: the fault forced at the other map SRAM, and a wrong FAIL bit "
    "expected.")
FAULTS_LEAVE = ("Faults inside the cell array (coupling, retention, transition), faults on the mission ports, "
                "and more than one fault at a time.")
FAULT_VERDICT = r"MBIST FAULT PASS|FATAL: \S+: MBIST FAIL"


def fault_runs(folder, origin):
    base = folder / "mbist-faults"
    need(base.is_dir(), f"{base}: no fault runs")
    names = sorted((path.name for path in base.iterdir() if path.is_dir()),
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    wrong = [name for name in names if name.startswith("wrong-")]
    faults = [name for name in names if name not in wrong]
    need(faults, f"{base}: no fault runs")
    need(wrong, f"{base}: no run that must fail, so the check was not seen to fail")
    rows = []
    wrong_lines = []
    netlists = None
    for name in faults + wrong:
        reference = base / name / "reference.log"
        need(reference.is_file(), f"{base / name}: no reference.log")
        expected = re.search(r"signature (0x[0-9a-f]{8}) \(good (0x[0-9a-f]{8})\)", reference.read_text())
        need(expected, f"{reference}: no reference signature")
        lines, verdict, netlists = read_sim(base, name, origin, "fault", FAULT_VERDICT)
        site = next((re.fullmatch(SIM_LINES["fault"][0], line) for line in lines if line.startswith("FAULT ")), None)
        need(site, f"{base / name}/sim.log: no FAULT line")
        fail_bits = next((line.split()[-1] for line in lines if line.startswith("FAIL bits")), None)
        need(fail_bits, f"{base / name}/sim.log: no FAIL bits line")
        if name in wrong:
            need(verdict.startswith("FATAL"), f"{base / name}/sim.log: a run that must fail passed")
            wrong_lines += [f"``{name}``::", ""]
            wrong_lines += [f"  {line}" for line in lines if not re.match(r"SRAM |IDCODE|DONE", line)] + [""]
            continue
        signatures = {int(found.group(1)): found.group(2) for found in
                      (re.fullmatch(SIM_LINES["fault"][4], line) for line in lines) if found}
        need(int(site.group(3)) in signatures, f"{base / name}/sim.log: no signature of SRAM {site.group(3)}")
        rows.append([f"``{name}``", f"``{site.group(1)}``", site.group(2), site.group(3), fail_bits,
                     expected.group(1), signatures[int(site.group(3))],
                     "PASS" if verdict.startswith("MBIST FAULT PASS") else "FAIL"])
    passed = sum(row[-1] == "PASS" for row in rows)
    summary = f"MBIST FAULTS: {passed} of {len(rows)} faults caught as expected, {len(wrong)} wrong runs failed"
    lines = ["mbist-faults", "-" * len("mbist-faults"), "", FAULTS_COVER, "", f"Not covered: {FAULTS_LEAVE}", ""]
    lines += table(["fault", "pin", "stuck", "SRAM", "FAIL bits 10:0", "reference", "measured", "result"], rows)
    lines += ["The runs that must fail:", ""] + wrong_lines
    return lines, summary, netlists


def simulation_report(runs, origin, folder, checks):
    extra = [f"``{folder}/CHECK/sim.log``"]
    title = "Scan, MBIST and reset simulations"
    if "abort-check" in checks:
        title = "Scan, MBIST, reset and abort simulations"
    if "power-shift-check" in checks:
        title = "Scan, MBIST, reset, abort and power shift simulations"
    if "collide-margin" in checks:
        title = "Scan, MBIST, reset, abort, power shift and collide margin simulations"
    lines = heading(title, origin) + source_line(runs, origin, extra)
    lines += [f"Four-state runs of ``make {origin['sim_target']}`` with the kit's cell and SRAM models and no "
              "timing, from an all-X start"
              + (", except collide-margin, which runs the locked bench in Verilator." if "collide-margin" in checks
                 else "."), ""]
    rows = []
    details = []
    for name in checks:
        if name == "mbist-faults":
            continue
        covers, leaves = SIM_CHECKS[name]
        log_lines, verdict, netlists = read_sim(folder, name, origin)
        rows.append([name, ", ".join(f"``{netlist}``" for netlist in netlists), verdict])
        details += [name, "-" * len(name), "", covers, "", f"Not covered: {leaves}", "", "::", ""]
        details += [f"  {line}" for line in log_lines] + [""]
    fault_lines = []
    if "mbist-faults" in checks:
        fault_lines, fault_verdict, fault_netlists = fault_runs(folder, origin)
        rows.append(["mbist-faults", ", ".join(f"``{netlist}``" for netlist in fault_netlists), fault_verdict])
    lines += table(["check", "netlists", "result"], rows) + details + fault_lines
    return lines


def main():
    parser = argparse.ArgumentParser()
    for level in LEVELS:
        option = level.replace("_", "-")
        parser.add_argument(f"--{option}", required=True, type=pathlib.Path,
                            help=f"finished whole sign-off run folder of {level}")
        parser.add_argument(f"--{option}-name", default=level, help=f"the sign-off's run name of {level}")
        parser.add_argument(f"--{option}-layout", default=pathlib.Path("build") / level, type=pathlib.Path,
                            help=f"layout folder whose final.def the run of {level} signed off")
    parser.add_argument("--checks", required=True, type=pathlib.Path)
    parser.add_argument("--simchecks", required=True, type=pathlib.Path)
    parser.add_argument("--sim-checks", nargs="+", default=DEFAULT_SIM_CHECKS,
                        choices=list(SIM_CHECKS) + ["mbist-faults"], help="simulation checks in the excerpt")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--suffix", default="", help="added to the name of every excerpt")
    parser.add_argument("--commit", default="HEAD", help="commit of the layouts that the runs signed off")
    parser.add_argument("--release", help="release whose configurations the runs are, named in the excerpts")
    parser.add_argument("--patched", help="copy of the sources with the patches, which the runs read")
    parser.add_argument("--patches", nargs="+", default=[], help="patches of the copy, in the order applied")
    parser.add_argument("--target", default="reports", help="make target named in the excerpts")
    parser.add_argument("--sim-target", default="own-sim-checks", help="make target of the simulation checks")
    args = parser.parse_args()
    if bool(args.patched) != bool(args.patches):
        parser.error("--patched and --patches go together")

    # every report is built before any is written, so a failure leaves the old set
    try:
        with tempfile.TemporaryDirectory() as scratch:
            state, commit = repository_state(args.out, args.commit)
            origin = {"state": state, "commit": commit, "release": args.release, "target": args.target,
                      "sim_target": args.sim_target, "patched": args.patched and args.patched.rstrip("/"),
                      "patches": args.patches, "copy": pathlib.Path(scratch)}
            if origin["patched"]:
                patch_sources(commit, args.patches, origin["copy"])
            runs = [load_run(level, getattr(args, level), getattr(args, f"{level}_name"),
                             getattr(args, f"{level}_layout"), commit) for level in LEVELS]
            for run in runs:
                check_sources(run, commit)
                if origin["patched"]:
                    check_patched(run, origin)
            reports = {
                "timing": timing_report(runs, origin),
                "ir": ir_report(runs, origin),
                "em": em_report(runs, origin, args.checks),
                "power": power_report(runs, origin),
                "simulations": simulation_report(runs, origin, args.simchecks, args.sim_checks),
            }
    except ReportError as error:
        print(f"reports: {error}; nothing written", file=sys.stderr)
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    for name, lines in reports.items():
        path = args.out / f"{name}{args.suffix}.rst"
        path.write_text("\n".join(lines).rstrip() + "\n")
        print(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
