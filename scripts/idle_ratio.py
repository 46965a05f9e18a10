#!/usr/bin/env python3
"""Idle standard-cell power as a share of full load, from the sustained run's two activity windows."""

import argparse
import os
import re
import shlex
import subprocess
import sys

EVENT = re.compile(r"^POWER (\w+) (.*)$")
WINDOWS = ("full", "idle")
STANDARD_CELL_GROUPS = ("Sequential", "Combinational", "Clock")
OTHER_GROUPS = ("Macro", "Pad")


class Failure(Exception):
    pass


# window edges in ps, design events in ns
def read_events(log):
    if not os.path.isfile(log):
        raise Failure(f"no simulation log {log}")
    opened = {}
    closed = {}
    events = []
    passed = False
    with open(log, errors="replace") as file:
        for line in file:
            line = line.rstrip("\n")
            if line.strip() == "BENCH PASS":
                passed = True
            if line.strip() == "BENCH FAIL":
                raise Failure(f"{log}: the bench failed")
            match = EVENT.match(line)
            if not match:
                continue
            kind, rest = match.groups()
            fields = rest.split()
            if kind in ("opened", "closed"):
                window = re.search(r"_(full|idle)\.saif$", fields[0]) if kind == "opened" else None
                name = window.group(1) if window else fields[0]
                if name not in WINDOWS or len(fields) != 4 or fields[3] != "ps":
                    raise Failure(f"{log}: unreadable line '{line}'")
                (opened if kind == "opened" else closed)[name] = int(fields[2])
            elif kind in ("hop_end", "snapshot", "report"):
                events.append((kind, None, float(fields[0])))
            elif kind in ("busy", "enables"):
                events.append((kind, fields[0], float(fields[1])))
            elif kind in ("hop", "gates_open"):
                continue
            else:
                raise Failure(f"{log}: unknown harness line '{line}'")
    if not passed:
        raise Failure(f"{log}: no BENCH PASS, so the run did not finish or failed")
    for window in WINDOWS:
        if window not in opened or window not in closed:
            raise Failure(f"{log}: the {window} window was not both opened and closed")
        if closed[window] <= opened[window]:
            raise Failure(f"{log}: the {window} window is empty")
    return opened, closed, events


def check_windows(opened, closed, events):
    full = (opened["full"] / 1000.0, closed["full"] / 1000.0)
    idle = (opened["idle"] / 1000.0, closed["idle"] / 1000.0)
    if not any(kind == "snapshot" and abs(time - full[0]) < 1e-3 for kind, _, time in events):
        raise Failure(f"the full-load window at {full[0]:.3f} ns does not start at a snapshot")
    if not any(kind == "report" and abs(time - full[1]) < 1e-3 for kind, _, time in events):
        raise Failure(f"the full-load window does not end at a report ({full[1]:.3f} ns)")
    length_full = full[1] - full[0]
    length_idle = idle[1] - idle[0]
    if abs(length_full - length_idle) > 0.01:
        raise Failure(f"windows differ in length: {length_full:.3f} and {length_idle:.3f} ns")

    # state of the hop control at the idle window's start, then every change inside it
    busy = None
    enables = None
    for kind, value, time in events:
        if time > idle[0]:
            break
        if kind == "busy":
            busy = value
        elif kind == "enables":
            enables = value
    if busy != "0" or enables is None or "1" in enables:
        raise Failure(f"a hop is in flight when the idle window opens (busy {busy}, clock enables {enables})")
    for kind, value, time in events:
        if idle[0] < time <= idle[1]:
            if kind in ("hop_end", "snapshot") or (kind == "busy" and value != "0"):
                raise Failure(f"{kind} at {time:.3f} ns, inside the idle window")
            if kind == "enables" and "1" in value:
                raise Failure(f"clock enables {value} at {time:.3f} ns, inside the idle window")
    if not any(kind == "hop_end" and time > idle[1] for kind, _, time in events):
        raise Failure("no hop ends after the idle window, so it is not between hops")
    return length_full


# a flattened netlist keeps '/' inside its names, which the SAIF reader refuses even when escaped,
# so the names are written with '.' in the activity, the netlist and the parasitics alike
def rename_saif_line(line):
    match = re.match(r"^(\s*\((?:INSTANCE )?)(\S+)(.*)$", line, re.S)
    if not match or "/" not in match.group(2):
        return line
    return match.group(1) + match.group(2).replace("/", ".") + match.group(3)


def rename_netlist(source, target):
    names = set()
    renamed = set()
    escaped = re.compile(r"\\(\S+)")

    def rename(match):
        names.add(match.group(1))
        new = match.group(1).replace("/", ".")
        renamed.add(new)
        return "\\" + new

    with open(source) as file, open(target, "w") as out:
        for line in file:
            out.write(escaped.sub(rename, line) if "\\" in line else line)
    if len(renamed) != len(names):
        raise Failure(f"{source}: names collide when '/' is written as '.'")


def rename_spef(source, target):
    mapped = False
    with open(source) as file, open(target, "w") as out:
        for line in file:
            if line.startswith("*NAME_MAP"):
                mapped = True
            out.write(line.replace("/", ".") if mapped else line)
    if not mapped:
        raise Failure(f"{source}: no name map")


# the simulator counts a file's times from zero and not from its opening, so each window is rebased on its start
def retime_saif(source, target, start, end, flat=False):
    if not os.path.isfile(source):
        raise Failure(f"no activity file {source}")
    duration = end - start
    depth = 0
    nets = 0
    seen_duration = None
    net = re.compile(r"^(\s*\(\S+ )\(T0 (\d+)\) \(T1 (\d+)\)(.*)$")
    with open(source, errors="replace") as file, open(target, "w") as out:
        for number, line in enumerate(file, 1):
            if line.startswith("//"):
                out.write(line)
                continue
            if flat:
                line = rename_saif_line(line)
            depth += line.count("(") - line.count(")")
            match = re.match(r"^\(DURATION (\d+)\)\s*$", line)
            if match:
                seen_duration = int(match.group(1))
                if seen_duration != end:
                    raise Failure(f"{source}: duration {seen_duration} ps, the window closed at {end} ps")
                out.write(f"(DURATION {duration})\n")
                continue
            match = net.match(line)
            if match:
                low = int(match.group(2)) - start
                high = int(match.group(3))
                if low < 0 or low + high != duration:
                    raise Failure(f"{source}:{number}: times do not add up to the window")
                out.write(f"{match.group(1)}(T0 {low}) (T1 {high}){match.group(4)}\n")
                nets += 1
                continue
            if "(T0 " in line:
                raise Failure(f"{source}:{number}: unparsed net line")
            out.write(line)
    if seen_duration is None:
        raise Failure(f"{source}: no DURATION")
    if depth != 0:
        raise Failure(f"{source}: unbalanced parentheses, the file is cut short")
    if nets == 0:
        raise Failure(f"{source}: no nets")
    return nets


def analyse(arguments, window, saif, folder):
    environment = dict(os.environ,
                       POWER_LIBS=" ".join(arguments.liberty),
                       POWER_NETLIST=arguments.netlist,
                       POWER_TOP=arguments.top,
                       POWER_SDC=arguments.sdc,
                       POWER_SCOPE=arguments.scope,
                       POWER_SAIF=saif,
                       POWER_SPEF=arguments.spef,
                       POWER_CLOCK_TRANSITION=arguments.clock_transition)
    log = os.path.join(folder, f"{window}_power.log")
    command = shlex.split(arguments.sta) + [arguments.script]
    with open(log, "w") as file:
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=environment,
                                timeout=arguments.timeout).returncode
    with open(log, errors="replace") as file:
        text = file.read()
    if status != 0:
        raise Failure(f"power analysis of the {window} window exited with {status}, see {log}")
    for line in text.splitlines():
        if re.match(r"^(Error|\[ERROR)", line):
            raise Failure(f"power analysis of the {window} window: {line}")

    annotated = re.search(r"^saif\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        raise Failure(f"{log}: no activity annotation counts")
    annotated_pins = int(annotated.group(1))
    total_pins = annotated_pins + int(unannotated.group(1))
    coverage = 100.0 * annotated_pins / total_pins if total_pins else 0.0
    if coverage < arguments.coverage:
        raise Failure(f"{window} window: activity on {annotated_pins} of {total_pins} pins "
                      f"({coverage:.1f}%), at least {arguments.coverage}% needed")

    groups = {}
    for group in STANDARD_CELL_GROUPS + OTHER_GROUPS + ("Total",):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", text, re.M)
        if not match:
            raise Failure(f"{log}: no '{group}' row in the power report")
        try:
            groups[group] = [float(value) for value in match.groups()]
        except ValueError:
            raise Failure(f"{log}: unparsed '{group}' row")
    cells = sum(groups[group][3] for group in STANDARD_CELL_GROUPS)
    return cells, groups, coverage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the harness's simulation log")
    parser.add_argument("--activity", help="prefix of the window files, PREFIX_full.saif")
    parser.add_argument("--reference", help="log of a run that placed the same windows from the design's own signals")
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="arnprior")
    parser.add_argument("--sdc")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--scope", default="TOP/power_harness/bench/dut")
    parser.add_argument("--sta", default="sta -no_init -exit", help="the timing analyser's command")
    parser.add_argument("--spef", default="", help="parasitics of the netlist, if any")
    parser.add_argument("--clock-transition", default="", help="clock slew in ns for a netlist without a clock tree")
    parser.add_argument("--flat", action="store_true", help="the netlist's units are flattened into names with '/'")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(__file__), "power_window.tcl"))
    parser.add_argument("--work")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share of full load, percent")
    parser.add_argument("--coverage", type=float, default=95.0, help="least share of pins with activity, percent")
    parser.add_argument("--period", type=float, default=6.5104, help="core_clk period in ns")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--plusargs", action="store_true", help="print the windows of --log as the harness's plusargs")
    arguments = parser.parse_args()

    if arguments.plusargs:
        try:
            opened, closed, events = read_events(arguments.log)
            check_windows(opened, closed, events)
        except Failure as failure:
            print(f"idle ratio: {failure}", file=sys.stderr)
            return 1
        print(f"+full_from={opened['full']} +idle_from={opened['idle']} "
              f"+window_length={closed['full'] - opened['full']}")
        return 0

    missing = [name for name in ("activity", "netlist", "sdc", "liberty", "work") if not getattr(arguments, name)]
    if missing:
        parser.error("needs --" + ", --".join(missing))
    os.makedirs(arguments.work, exist_ok=True)
    try:
        opened, closed, events = read_events(arguments.log)
        if arguments.reference:
            opened_there, closed_there, events_there = read_events(arguments.reference)
            if (opened, closed) != (opened_there, closed_there):
                raise Failure(f"the windows differ from those of {arguments.reference}")
            reports = [time for kind, _, time in events if kind == "report"]
            reports_there = [time for kind, _, time in events_there if kind == "report"]
            if not reports or reports != reports_there:
                raise Failure(f"reports come at other times than in {arguments.reference}, so the runs differ")
            events = events_there
        length = check_windows(opened, closed, events)
        if arguments.flat:
            netlist = os.path.join(arguments.work, "netlist.v")
            rename_netlist(arguments.netlist, netlist)
            arguments.netlist = netlist
            if arguments.spef:
                spef = os.path.join(arguments.work, "parasitics.spef")
                rename_spef(arguments.spef, spef)
                arguments.spef = spef
        results = {}
        for window in WINDOWS:
            saif = os.path.join(arguments.work, f"{window}.saif")
            retime_saif(f"{arguments.activity}_{window}.saif", saif, opened[window], closed[window], arguments.flat)
            results[window] = analyse(arguments, window, saif, arguments.work)
    except Failure as failure:
        print(f"idle ratio: {failure}", file=sys.stderr)
        return 1
    except subprocess.TimeoutExpired:
        print("idle ratio: the power analysis timed out", file=sys.stderr)
        return 1

    full, idle = results["full"][0], results["idle"][0]
    if full <= 0.0:
        print(f"idle ratio: full-load standard-cell power is {full} W", file=sys.stderr)
        return 1
    ratio = 100.0 * idle / full
    print(f"window {length:.1f} ns ({length / arguments.period:.0f} core cycles): full load from "
          f"{opened['full'] / 1000.0:.3f} ns, idle from {opened['idle'] / 1000.0:.3f} ns")
    print(f"{'window':8} {'sequential':>12} {'combinational':>14} {'clock':>10} {'cells':>10} {'macros':>10} "
          f"{'pads':>10} {'pins':>7}")
    for window in WINDOWS:
        cells, groups, coverage = results[window]
        print(f"{window:8} {groups['Sequential'][3] * 1e3:12.3f} {groups['Combinational'][3] * 1e3:14.3f} "
              f"{groups['Clock'][3] * 1e3:10.3f} {cells * 1e3:10.3f} {groups['Macro'][3] * 1e3:10.3f} "
              f"{groups['Pad'][3] * 1e3:10.3f} {coverage:6.1f}%")
    print("(power in mW, typical corner; cells are sequential, combinational and clock)")
    print(f"FIGURE idle_ratio_pct {ratio:.2f}")
    if ratio > arguments.limit:
        print(f"idle ratio: {ratio:.2f}% is above {arguments.limit}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
