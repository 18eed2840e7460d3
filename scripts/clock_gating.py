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


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--table", required=True)
    checking.add_argument("--level", nargs=2, action="append", required=True, metavar=("LEVEL", "TRACE"))
    checking.add_argument("--out", required=True)
    options = parser.parse_args()
    for level, _ in options.level:
        if level not in LEVELS:
            sys.exit(f"clock gating: unknown level {level}")
    if options.command == "check":
        sys.exit(check(options))


if __name__ == "__main__":
    main()
