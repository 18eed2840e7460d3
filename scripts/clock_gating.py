#!/usr/bin/env python3
import argparse
import collections
import re
import sys

LEVELS = ("swf_port", "swf_top")
TABLE_TITLE = "registers under no clock gate"
HEADER = ["level", "registers", "class", "reason"]


class TableError(Exception):
    pass


def rtl_name(instance):
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"_reg$", "", instance))


# Only * is a wildcard. Brackets are literal, since generate and array
# indices stand in the names.
def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: cannot be read ({error.strerror})")

    directive = re.compile(r"^(\s*)\.\. list-table::\s*" + re.escape(TABLE_TITLE) + r"\s*$")
    starts = [number for number, line in enumerate(lines) if directive.match(line)]
    if not starts:
        raise TableError(f"{path}: no list-table '{TABLE_TITLE}'")
    if len(starts) > 1:
        raise TableError(f"{path}: {len(starts)} list-tables '{TABLE_TITLE}', lines "
                         + ", ".join(str(number + 1) for number in starts))
    start = starts[0]
    indent = len(directive.match(lines[start]).group(1))

    # options, then rows of "* - cell" and "  - cell" with deeper continuation lines
    rows = []
    header_rows = None
    cell_indent = None
    in_options = True
    for number in range(start + 1, len(lines)):
        line = lines[number]
        where = f"{path}:{number + 1}"
        if not line.strip():
            in_options = False
            continue
        depth = len(line) - len(line.lstrip())
        if depth <= indent:
            break
        text = line.strip()
        option = re.match(r"^:([a-z-]+):\s*(.*)$", text)
        if in_options and option:
            if option.group(1) == "header-rows":
                header_rows = option.group(2)
            elif option.group(1) not in ("widths", "width", "class", "name", "align"):
                raise TableError(f"{where}: cannot parse option: {text}")
            continue
        in_options = False
        row_start = re.match(r"^\*\s+-\s(.*)$", text) or re.match(r"^\*\s+-$", text)
        cell_start = re.match(r"^-\s(.*)$", text) or re.match(r"^-$", text)
        if row_start:
            rows.append([[number + 1, row_start.group(1) if row_start.groups() else ""]])
            cell_indent = depth + 2
        elif cell_start and rows and depth == cell_indent:
            rows[-1].append([number + 1, cell_start.group(1) if cell_start.groups() else ""])
        elif rows and cell_indent is not None and depth > cell_indent:
            rows[-1][-1][1] += " " + text
        else:
            raise TableError(f"{where}: cannot parse: {text}")

    if header_rows != "1":
        raise TableError(f"{path}:{start + 1}: the table must have ':header-rows: 1'")
    if not rows:
        raise TableError(f"{path}:{start + 1}: the table has no rows")
    header = [cell[1].strip() for cell in rows[0]]
    if header != HEADER:
        raise TableError(f"{path}:{rows[0][0][0]}: the header must be {', '.join(HEADER)}, not {', '.join(header)}")

    table = []
    names = re.compile(r"^``[^`\s]+``(\s*,\s*``[^`\s]+``)*$")
    for row in rows[1:]:
        line = row[0][0]
        if len(row) != 4:
            raise TableError(f"{path}:{line}: cannot parse: a row with {len(row)} cells instead of 4")
        level, registers, kind, reason = (cell[1].strip() for cell in row)
        if level not in LEVELS:
            raise TableError(f"{path}:{line}: cannot parse: level '{level}' is neither {' nor '.join(LEVELS)}")
        if not names.match(registers):
            raise TableError(f"{path}:{row[1][0]}: cannot parse: registers '{registers}' are not "
                             "signal names in double backquotes, separated by commas")
        if not kind:
            raise TableError(f"{path}:{row[2][0]}: cannot parse: the row has no class")
        if not reason:
            raise TableError(f"{path}:{row[3][0]}: cannot parse: the row gives no reason")
        patterns = re.findall(r"``([^`]+)``", registers)
        table.append({"line": line, "level": level, "patterns": patterns, "class": kind,
                      "regexes": [pattern_regex(pattern) for pattern in patterns]})
    return table


def read_trace(path, level):
    entries = {"register": [], "latch": [], "gate": []}
    database = None
    end = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"{level}: no clock trace {path} ({error.strerror})")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "database" and len(fields) == 2:
            database = fields[1]
        elif fields[0] in entries and len(fields) == 5 and fields[3] in ("gated", "root", "broken"):
            entries[fields[0]].append({"name": fields[1].replace("\\", ""), "master": fields[2],
                                       "source": fields[3], "driver": fields[4].replace("\\", "")})
        elif fields[0] == "end" and len(fields) == 4:
            end = [int(field) for field in fields[1:]]
        else:
            sys.exit(f"{level}: cannot parse the clock trace {path}: {line}")
    counts = [len(entries[kind]) for kind in ("register", "latch", "gate")]
    if database is None or end != counts:
        sys.exit(f"{level}: the clock trace {path} is incomplete")
    return database, entries


def check(options):
    failed = False
    try:
        table = read_table(options.table)
    except TableError as error:
        print(f"clock gating: {error}")
        print("clock gating: no level judged")
        return 1

    for level, trace in options.level:
        database, entries = read_trace(trace, level)
        rows = [row for row in table if row["level"] == level]
        offenders = []
        ungated = collections.Counter()
        matched = collections.Counter()
        gated = 0

        for register in entries["register"]:
            name = register["name"]
            signal = rtl_name(name)
            row = None
            for candidate in rows:
                for index, regex in enumerate(candidate["regexes"]):
                    if regex.match(signal):
                        matched[(candidate["line"], index)] += 1
                        row = row or candidate
            if register["source"] == "broken":
                offenders.append(f"{level}: register {name}: {register['driver']}")
            elif register["source"] == "gated":
                gated += 1
                if row:
                    offenders.append(f"{level}: register {name} is gated by {register['driver']} "
                                     f"but matches line {row['line']} ({row['class']})")
            elif row:
                ungated[row["class"]] += 1
            else:
                ungated[None] += 1
                offenders.append(f"{level}: register {name} is under no gate and matches no row "
                                 f"(clock from port {register['driver']})")

        for row in rows:
            for index, pattern in enumerate(row["patterns"]):
                if not matched[(row["line"], index)]:
                    offenders.append(f"{level}: ``{pattern}`` of line {row['line']} ({row['class']}) "
                                     "matches no register, a stale row")

        nested = 0
        for gate in entries["gate"]:
            if gate["source"] == "broken":
                offenders.append(f"{level}: clock gate {gate['name']}: {gate['driver']}")
            elif gate["source"] == "gated":
                nested += 1
        for latch in entries["latch"]:
            if latch["source"] == "broken":
                offenders.append(f"{level}: latch {latch['name']}: {latch['driver']}")

        registers = len(entries["register"])
        share = f"{gated / registers:.3f}" if registers else "none, no registers"
        figures = [("registers", registers), ("gated", gated), ("share gated", share)]
        for kind in dict.fromkeys(row["class"] for row in rows):
            figures.append((f"ungated, {kind}", ungated[kind]))
        figures.append(("ungated, no row", ungated[None]))
        figures.append(("gates", f"{len(entries['gate'])}, {nested} of them behind another gate"))
        figures.append(("lockup latches", f"{len(entries['latch'])}, traced but not matched to the table"))
        summary = [f"{level}: {database} against {options.table}"]
        summary += [f"  {label:<26s}{value}" for label, value in figures]
        summary.append(f"{level}: {len(offenders)} offenders")

        print("\n".join(offenders + summary))
        with open(f"{options.out}/{level}.txt", "w") as report:
            report.write("\n".join(offenders + summary) + "\n")
        failed = failed or bool(offenders) or not registers
    return 1 if failed else 0


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_activity(path, level):
    activity = {}
    line_format = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"{level}: no activity file {path} ({error.strerror})")
    # the file ends with the loop that applies the figures, which is not read
    for line in lines:
        if not line.startswith('set "::so::activity('):
            continue
        match = line_format.match(line)
        if not match:
            sys.exit(f"{level}: cannot parse the activity file {path}: {line}")
        activity[match.group(1).replace("\\", "")] = float(match.group(3))
    if not activity:
        sys.exit(f"{level}: no pin activity in {path}")
    return activity


def bit_ranges(indices):
    runs = []
    for index in sorted(indices):
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ", ".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs))


# A signal whose bits are all under the gate is written ring[*], and part of
# one as count[63:32], since a flattened array keeps one name for all entries.
def signal_list(registers, widths):
    bits = collections.defaultdict(list)
    for register in registers:
        bits[rtl_name(register)].append(re.sub(r"_reg$", "", register))
    names = []
    for signal, members in bits.items():
        indices = [re.findall(r"\[(\d+)\]", member[len(signal):]) for member in members]
        if not indices[0]:
            names.append(signal)
        elif len(members) == widths[signal]:
            names.append(signal + "[*]" * len(indices[0]))
        elif all(len(index) == 1 for index in indices):
            names.append(f"{signal}[{bit_ranges(int(index[0]) for index in indices)}]")
        else:
            names.extend(members)
    return sorted(names, key=natural)


def gate_table(options):
    if not options.run.strip():
        sys.exit("clock gate table: no run named for the databases and activity (CLOCK_GATE_TABLE_RUN)")
    sections = []
    sources = []
    for level, trace, activity_path in options.level:
        database, entries = read_trace(trace, level)
        activity = read_activity(activity_path, level)
        sources.append(f"``{database}`` with ``{activity_path}``")

        clocked = collections.defaultdict(list)
        widths = collections.Counter(rtl_name(register["name"]) for register in entries["register"])
        for register in entries["register"]:
            if register["source"] == "gated":
                clocked[register["driver"]].append(register["name"])
        if not entries["gate"]:
            sys.exit(f"{level}: no clock gate in {database}")

        rows = []
        total_registers = 0
        weighted = 0.0
        for gate in sorted(entries["gate"], key=lambda gate: natural(gate["name"])):
            pin = gate["name"] + ".GATE"
            if pin not in activity:
                sys.exit(f"{level}: {activity_path} has no activity for {pin}")
            rate = activity[pin]
            registers = clocked[gate["name"]]
            total_registers += len(registers)
            weighted += rate * len(registers)
            unit = gate["name"].rsplit(".", 1)[0]
            names = ", ".join(f"``{name}``" for name in signal_list(registers, widths)) or "none"
            rows.append((f"``{unit}``", str(len(registers)), names, f"{rate:.4f}"))
        mean = f"{weighted / total_registers:.4f}" if total_registers else "none"
        rows.append((f"total, {len(entries['gate'])} gates", str(total_registers), "", mean))

        lines = [f"``{level}``", "-" * (len(level) + 4), "",
                 f".. list-table:: clock gates of ``{level}``",
                 "   :header-rows: 1", "   :widths: 30 10 48 12", "",
                 "   * - gate", "     - registers", "     - RTL signals", "     - enable rate"]
        for row in rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
        sections.append("\n".join(lines))

    text = f"""Clock gates
===========

This document is generated by ``make clock-gate-table`` (``scripts/clock_gate_trace.tcl`` and ``scripts/clock_gating.py``) from the final databases and the sign-off activity of {options.run.strip()}: {" and ".join(sources)}. It is written again for each new run and is not edited by hand.

Every clock gate is an ``sg13g2_slgcp_1`` inside ``swf_clock_gate`` and is named here by the wrapper's instance. The registers of a gate are the flip-flops whose clock pin reaches its ``GCLK`` through clock buffers and inverters alone. They are given by RTL signal, the instance name without the ``_reg`` suffix, as ``ring[*]`` where the gate clocks every bit of a signal and as ``count[63:32]`` where it clocks a part. The enable rate is the share of time for which the gate's ``GATE`` pin is high in the sign-off command's activity of the whole ``test=workload`` run, which for ``swf_port`` is the activity of the partition ``u_port0``. The total gives the mean rate weighted by the registers of each gate. Registers under no gate are not listed, because ``make clock-gating`` holds them to the table of registers under no clock gate in the specification (Clock gating).

""" + "\n\n".join(sections) + "\n"
    with open(options.out, "w") as document:
        document.write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--table", required=True)
    checking.add_argument("--level", nargs=2, action="append", required=True, metavar=("LEVEL", "TRACE"))
    checking.add_argument("--out", required=True)
    tabling = commands.add_parser("table")
    tabling.add_argument("--run", required=True)
    tabling.add_argument("--level", nargs=3, action="append", required=True,
                         metavar=("LEVEL", "TRACE", "ACTIVITY"))
    tabling.add_argument("--out", required=True)
    options = parser.parse_args()
    for level, *_ in options.level:
        if level not in LEVELS:
            sys.exit(f"clock gating: unknown level {level}")
    if options.command == "check":
        sys.exit(check(options))
    gate_table(options)


if __name__ == "__main__":
    main()
