#!/usr/bin/env python3
"""Short excerpts of the worst paths of a whole run: the three worst setup paths at
slow and the worst hold path at fast, functional mode, of each level's sign-off
timing and of the flat timing.

    scripts/worst_paths.py BUILD

BUILD is the build folder of make signoff (signoff/LEVEL/timing/func/CORNER/
setup.rpt and hold.rpt, flat_timing/slow.paths.rpt and fast.paths.rpt).
"""

import os
import re
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
LEVELS = ("swf_port", "swf_top")
SETUP_PATHS = 3
LARGEST = 4

NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(rf"^\s*((?:{NUMBER}\s+)*{NUMBER})(?:\s+([\^v]))?\s+(\S.*?)\s*$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
HEADER = re.compile(r"^\s*(Fanout\s+Cap\s+Slew\s+)?Delay\s+Time\s+Description\s*$")
CHECKS = [("recovery check", "recovery"), ("removal check", "removal"), ("gating-check", "clock gating"),
          ("output port", "output")]


class ReportError(Exception):
    pass


class Path:
    def __init__(self):
        self.startpoint = ""
        self.endpoint = ""
        self.group = ""
        self.kind = ""
        self.arrival = []
        self.required = []
        self.slack = None


def read_paths(path):
    """every path of an OpenSTA report_checks file"""
    if not os.path.isfile(path):
        raise ReportError("missing")
    with open(path) as file:
        lines = file.read().splitlines()
    paths = []
    current = None
    field = None
    section = None
    for number, line in enumerate(lines, 1):
        where = f"line {number}"
        if line.startswith("Startpoint:"):
            if current is not None:
                raise ReportError(f"{where}: a path begins before the one above it has a slack line")
            current = Path()
            current.startpoint = line.split(":", 1)[1].strip()
            field, section = "startpoint", None
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            current.endpoint = line.split(":", 1)[1].strip()
            field = "endpoint"
        elif line.startswith("Path Group:"):
            current.group = line.split(":", 1)[1].strip()
            field = None
        elif line.startswith("Path Type:"):
            current.kind = line.split(":", 1)[1].strip()
            field = None
        elif field and line.startswith(" ") and line.strip().startswith("("):
            setattr(current, field, getattr(current, field) + " " + line.strip())
        elif HEADER.match(line):
            section = "arrival"
            field = None
        elif not line.strip() or set(line.strip()) == {"-"}:
            field = None
        elif SLACK.match(line):
            if not current.arrival or not current.required:
                raise ReportError(f"{where}: slack of a path without its arrival or required time")
            current.slack = float(SLACK.match(line).group(1))
            paths.append(current)
            current, section = None, None
        elif section is None:
            raise ReportError(f"{where}: unparsed line before the path's table: {line.strip()}")
        else:
            row = ROW.match(line)
            if not row:
                raise ReportError(f"{where}: unparsed line: {line.strip()}")
            values = [float(value) for value in row.group(1).split()]
            entry = (values[-2] if len(values) > 1 else None, values[-1], row.group(2) or "", row.group(3))
            if section == "arrival":
                current.arrival.append(entry)
                if entry[3] == "data arrival time":
                    section = "required"
            elif section == "required":
                current.required.append(entry)
                if entry[3] == "data required time":
                    section = "summary"
    if current is not None:
        raise ReportError(f"the last path ({current.startpoint} to {current.endpoint}) ends before its slack line")
    if not paths:
        raise ReportError("no path")
    for found in paths:
        if not found.kind or not found.endpoint or not found.group:
            raise ReportError(f"a path from {found.startpoint} has no endpoint, group or type")
    return paths


def check_of(path):
    for text, name in CHECKS:
        if text in path.endpoint:
            return name
    return "setup" if path.kind == "max" else "hold"


def excerpt(path, rank):
    """the path's figures and its largest delays, as lines of text"""
    start = path.startpoint.split()[0]
    owned = [index for index, entry in enumerate(path.arrival)
             if entry[3] == "input external delay" or entry[3].startswith(start + "/") or entry[3].split()[0] == start]
    if not owned:
        raise ReportError(f"no line of the startpoint {start} in the path to {path.endpoint.split()[0]}")
    # a register's clock pin ends the launch clock, and its output starts the data
    first = owned[0]
    while first + 1 in owned and path.arrival[first][3] != "input external delay":
        first += 1
    data = [entry for entry in path.arrival[first:] if entry[3] != "data arrival time" and entry[0] is not None]
    launch = data[0][1] - data[0][0]
    arrival = path.arrival[-1][1]
    end = path.endpoint.split()[0]
    stages = sum(1 for entry in data if "(" in entry[3] and "(in)" not in entry[3] and not entry[3].startswith(end + "/"))
    pins = [entry for entry in path.required if "(" in entry[3] and "rise edge" not in entry[3]
            and "fall edge" not in entry[3]]
    capture = pins[-1][1] if pins else None
    terms = [f"{text} {delay:+.3f}" for delay, _time, _edge, text in path.required
             if delay is not None and "(" not in text and text not in ("clock source latency",) and abs(delay) > 0]
    lines = [f"  {rank}. slack {path.slack:+.3f} ns, {check_of(path)}, group {path.group}",
             f"     from {path.startpoint}",
             f"     to   {path.endpoint}",
             f"     launch clock {launch:.3f} ns, data path {arrival - launch:.3f} ns through {stages} cell"
             + ("s" if stages != 1 else "")
             + (f", capture clock {capture:.3f} ns" if capture is not None else "")
             + (", " + ", ".join(terms) if terms else "")]
    largest = sorted(data, key=lambda entry: -entry[0])[:LARGEST]
    for delay, _time, edge, text in sorted(largest, key=lambda entry: data.index(entry)):
        lines.append(f"     {delay:7.3f} {edge or ' '} {text}")
    return lines


def report(title, path, kind, count):
    """excerpts of the worst paths of one kind, or the reason there are none"""
    paths = [found for found in read_paths(path) if found.kind == kind]
    if not paths:
        raise ReportError(f"no path of type {kind}")
    worst = sorted(paths, key=lambda found: found.slack)[:count]
    lines = [f"{title} ({len(paths)} paths of type {kind} in the report)"]
    for rank, found in enumerate(worst, 1):
        lines += excerpt(found, rank)
    return lines


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    build = sys.argv[1]
    if not os.path.isdir(build):
        sys.exit(f"worst paths: {build} is not a folder")
    jobs = []
    for level in LEVELS:
        timing = f"{build}/signoff/{level}/timing/func"
        jobs.append((f"{level} sign-off, setup at slow", f"{timing}/{SLOW}/setup.rpt", "max", SETUP_PATHS))
        jobs.append((f"{level} sign-off, hold at fast", f"{timing}/{FAST}/hold.rpt", "min", 1))
    jobs.append(("flat, setup at slow", f"{build}/flat_timing/slow.paths.rpt", "max", SETUP_PATHS))
    jobs.append(("flat, hold at fast", f"{build}/flat_timing/fast.paths.rpt", "min", 1))

    failed = 0
    for title, path, kind, count in jobs:
        shown = os.path.relpath(path, build)
        try:
            lines = report(f"{title}, {shown}", path, kind, count)
        except ReportError as error:
            print(f"FAIL {shown}: {error}")
            failed += 1
            continue
        print("\n".join(lines))
        print()
    if failed:
        print(f"worst paths: {failed} of {len(jobs)} reports missing or unparsed")
        sys.exit(1)


if __name__ == "__main__":
    main()
