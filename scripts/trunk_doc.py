import argparse
import re
import sys

RULE_LAYERS = ("Metal4", "Metal5")
RULE_WIDTH = 0.40
RULE_SPACING = 0.42
SPACING_LINE = re.compile(r"^spacing: (\d+) trunks under ([\d.]+) um(?:, nearest ([\d.]+) um on (\w+) at \(([-\d.]+), "
                          r"([-\d.]+)\) (?:from (\S+) to (.*?)|to (.*?) from (\S+)))?(?:, within pin access ([\d.]+) um on "
                          r"(\w+) at \(([-\d.]+), ([-\d.]+)\) (?:from (\S+) to (.*)|to (.*) from (\S+)))?$")
TOOL_LINES = re.compile(r"^(OpenROAD |Features included|This program is licensed|Components of this program|\[INFO )")


def fail(message):
    sys.exit(f"trunk-doc: {message}")


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# the spacing line of either report, the same in both but for the order of
# the nets
def read_spacing(path, line):
    found = SPACING_LINE.match(line)
    if not found:
        return None
    groups = found.groups()
    summary = {"under": int(groups[0]), "worst": None, "access": None}
    if groups[2]:
        trunk = groups[6] or groups[9]
        other = groups[7] if groups[6] else groups[8]
        summary["worst"] = (groups[2], groups[3], groups[4], groups[5], trunk, other)
    if groups[10]:
        trunk = groups[14] or groups[17]
        other = groups[15] if groups[14] else groups[16]
        summary["access"] = (groups[10], groups[11], groups[12], groups[13], trunk, other)
    return summary


def spacing_field(value):
    found = re.match(r"^(>)?([\d.]+)$", value)
    if not found:
        return None
    return value


# partition report of scripts/report_trunks.tcl
def read_port_report(path):
    trunks = []
    rule_faults = []
    summary = None
    spacing = None
    header = False
    for line in read_lines(path):
        if not header:
            if re.match(r"^\s+net\s+rule\s", line):
                header = True
            elif not TOOL_LINES.match(line):
                fail(f"{path}: unexpected line before the table: {line}")
            continue
        row = re.match(r"^(pass|FAIL) (\S+)\s+(\S+)\s+(.*)$", line)
        fault = re.match(r"^FAIL rule (.*)$", line)
        total = re.match(r"^(\d+) trunks and (\d+) leaf nets from (\S+), (\d+) trunks off the rule, wire (.*), "
                         r"pin access ([\d.]+) um$", line)
        if fault:
            rule_faults.append(fault.group(1))
        elif line.startswith("spacing: "):
            spacing = read_spacing(path, line)
            if spacing is None:
                fail(f"{path}: cannot read the spacing line: {line}")
        elif row:
            verdict, name, rule, rest = row.groups()
            faults = []
            if ", off the rule: " in rest:
                rest, faults = rest.split(", off the rule: ")
                faults = re.split(r", (?![^()]*\))", faults)
            layers = {}
            access = None
            nearest = {}
            for field in rest.split(", "):
                wire = re.match(r"^(\w+) ([\d.]+)/([\d.]+)$", field)
                near = re.match(r"^access ([\d.]+)$", field)
                space = re.match(r"^(access spacing|spacing) (>?[\d.]+)$", field)
                if wire:
                    layers[wire.group(1)] = (wire.group(2), wire.group(3))
                elif near:
                    access = near.group(1)
                elif space:
                    nearest[space.group(1)] = space.group(2)
                else:
                    fail(f"{path}: cannot read the field '{field}' of {name}")
            if access is None:
                fail(f"{path}: no pin access for {name}")
            if set(nearest) != {"spacing", "access spacing"}:
                fail(f"{path}: no measured spacing for {name}")
            if (verdict == "FAIL") != bool(faults):
                fail(f"{path}: verdict and faults disagree for {name}")
            trunks.append({"name": name, "rule": rule, "layers": layers, "access": access, "faults": faults,
                           "nearest": nearest["spacing"], "nearest_access": nearest["access spacing"]})
        elif total:
            summary = total.groups()
        elif line.strip():
            fail(f"{path}: unexpected line: {line}")
    if summary is None:
        fail(f"{path} has no summary line, so the trunk report did not finish")
    count, leaves, clock, off_rule, wire, access = summary
    if int(count) != len(trunks):
        fail(f"{path}: summary gives {count} trunks, the table {len(trunks)}")
    if int(off_rule) != sum(1 for trunk in trunks if trunk["faults"]):
        fail(f"{path}: summary gives {off_rule} trunks off the rule, the table another count")
    check_spacing(path, trunks, spacing)
    return trunks, rule_faults, f"{leaves} leaf nets from ``{clock}``", spacing


def check_spacing(path, trunks, spacing):
    if spacing is None:
        fail(f"{path} has no spacing line, so the spacing was not measured")
    under = [trunk for trunk in trunks if not trunk["nearest"].startswith(">") and float(trunk["nearest"]) < RULE_SPACING]
    if spacing["under"] != len(under):
        fail(f"{path}: the spacing line gives {spacing['under']} trunks under {RULE_SPACING} um, the table {len(under)}")
    for trunk in under:
        if not any(fault.startswith("spacing ") or fault.startswith("under spacing") for fault in trunk["faults"]):
            fail(f"{path}: {trunk['name']} is under the spacing but not off the rule")


# top report of flow/top_trunks.tcl, and the list of trunks off the rule in its log
def read_top_report(path, log_path):
    trunks = []
    summary = None
    spacing = None
    lines = read_lines(path)
    if not lines or not re.match(r"^net\s+rule\s+layer:", lines[0]):
        fail(f"{path} does not begin with the report's header")
    for line in lines[1:]:
        total = re.match(r"^(\d+) trunks, (\d+) off the rule, ([\d.]+) um of pin access$", line)
        row = re.match(r"^(\S+)\s+(\S+)\s+(.*)$", line)
        if line.startswith("spacing: "):
            spacing = read_spacing(path, line)
            if spacing is None:
                fail(f"{path}: cannot read the spacing line: {line}")
        elif total:
            summary = total.groups()
        elif row:
            name, rule, rest = row.groups()
            layers = {}
            access = None
            nearest = {}
            under = None
            if rest == "no wire":
                access = "0.0"
            else:
                for field in rest.split("; "):
                    wire = re.match(r"^(\w+): ([\d.]+), ([\d.]+)$", field)
                    near = re.match(r"^pin access: ([\d.]+)$", field)
                    space = re.match(r"^(access spacing|spacing): (>?[\d.]+)$", field)
                    close = re.match(r"^under spacing: (.*)$", field)
                    if wire:
                        layers[wire.group(1)] = (wire.group(2), wire.group(3))
                    elif near:
                        access = near.group(1)
                    elif space:
                        nearest[space.group(1)] = space.group(2)
                    elif close:
                        under = close.group(1)
                    else:
                        fail(f"{path}: cannot read the field '{field}' of {name}")
            if access is None:
                fail(f"{path}: no pin access for {name}")
            if rest != "no wire" and set(nearest) != {"spacing", "access spacing"}:
                fail(f"{path}: no measured spacing for {name}")
            faults = []
            if rest == "no wire":
                faults.append("no wire")
            elif rule != "longlife_trunk":
                faults.append(f"rule {rule}")
            for layer, (length, width) in sorted(layers.items()):
                if layer not in RULE_LAYERS:
                    faults.append(f"{length} um on {layer} beyond pin access")
                elif float(width) < RULE_WIDTH:
                    faults.append(f"{width} um wide on {layer}")
            if under:
                faults.append(f"under spacing: {nearest['spacing']} um on {under}")
            trunks.append({"name": name, "rule": rule, "layers": layers, "access": access, "faults": faults,
                           "nearest": nearest.get("spacing", ""), "nearest_access": nearest.get("access spacing", "")})
        elif line.strip():
            fail(f"{path}: unexpected line: {line}")
    if summary is None:
        fail(f"{path} has no summary line, so the trunk report did not finish")
    count, off_rule, access = summary
    if int(count) != len(trunks):
        fail(f"{path}: summary gives {count} trunks, the table {len(trunks)}")

    listed = []
    for line in read_lines(log_path):
        found = re.match(r"^(\d+) off the rule: (.*)$", line)
        if found:
            listed = [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", found.group(2))]
            if int(found.group(1)) != len(listed):
                fail(f"{log_path}: the list of trunks off the rule is incomplete")
    if int(off_rule) != len(listed):
        fail(f"{path} gives {off_rule} trunks off the rule and {log_path} lists {len(listed)}")
    faulty = sorted(trunk["name"] for trunk in trunks if trunk["faults"])
    if faulty != sorted(listed):
        fail(f"the wire of the top's trunks off the rule does not match the list in {log_path}")
    check_spacing(path, [trunk for trunk in trunks if trunk["nearest"]], spacing)
    return trunks, spacing


def read_drivers(path, trunks):
    drivers = {}
    for line in read_lines(path):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}: cannot read the line: {line}")
        name, driver, master, rule, layers = fields
        spacing = {}
        for entry in layers.split():
            layer, width, space = entry.split(":")
            spacing[layer] = (width, space)
        drivers[name] = (driver, master, rule, spacing)
    for trunk in trunks:
        if trunk["name"] not in drivers:
            fail(f"{path} has no driver for {trunk['name']}")
        driver, master, rule, spacing = drivers[trunk["name"]]
        if trunk["rule"] != "-" and rule != trunk["rule"]:
            fail(f"{path} gives {trunk['name']} the rule {rule}, the report {trunk['rule']}")
        trunk["driver"] = f"port ``{driver}``" if master == "port" else f"``{driver}`` ({master})"
        spaces = sorted({spacing[layer][1] for layer in RULE_LAYERS if layer in spacing})
        trunk["spacing"] = "/".join(spaces) if spaces else "default"


def total(trunks, layer):
    return sum(float(trunk["layers"][layer][0]) for trunk in trunks if layer in trunk["layers"])


def level_table(trunks):
    lines = [
        ".. csv-table::",
        '   :header: "net", "driver", "Metal4 (um)", "Metal5 (um)", "other layers (um)", '
        '"width (um)", "rule spacing (um)", "nearest (um)", "pin access (um)", "nearest in pin access (um)", "rule"',
        "",
    ]
    for trunk in trunks:
        layers = trunk["layers"]
        widths = [layers[layer][1] for layer in RULE_LAYERS if layer in layers]
        others = ", ".join(f"{layer} {length} at {width}" for layer, (length, width) in sorted(layers.items())
                           if layer not in RULE_LAYERS)
        cells = [
            f"``{trunk['name']}``",
            trunk["driver"],
            layers.get("Metal4", ("",))[0],
            layers.get("Metal5", ("",))[0],
            others,
            min(widths, key=float) if widths else "",
            trunk["spacing"],
            trunk["nearest"],
            trunk["access"],
            trunk["nearest_access"],
            "off" if trunk["faults"] else "on",
        ]
        lines.append("   " + ", ".join(f'"{cell}"' for cell in cells))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--port-report", required=True)
    parser.add_argument("--port-drivers", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--top-log", required=True)
    parser.add_argument("--top-drivers", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if not options.run.strip():
        fail("no run named for the databases (TRUNK_DOC_RUN)")

    port, rule_faults, leaves, port_spacing = read_port_report(options.port_report)
    top, top_spacing = read_top_report(options.top_report, options.top_log)
    read_drivers(options.port_drivers, port)
    read_drivers(options.top_drivers, top)

    text = [
        "Clock trunks",
        "============",
        "",
        f"This document is generated by ``make trunk-doc`` (``scripts/trunk_doc.tcl`` and ``scripts/trunk_doc.py``) "
        f"from the trunk reports of ``{options.port_db}`` and ``{options.top_db}``, the routed databases of "
        f"{options.run}. It is written again with each new pair of databases and is not edited by hand.",
        "",
        "A trunk is a clock net that drives a clock buffer or a clock gate, and at the top also the net to each "
        "partition clock pin. The long-life rule routes every trunk on Metal4 and Metal5 only, at 0.40 um width and "
        "0.42 um spacing. The flow draws the trunks in a stage of its own before signal routing (``flow/trunks.tcl``), "
        "with a via stack at each cell pin, and holds them through routing (``flow/trunk_wires.tcl``). The "
        "partition's trunks are listed once and are the same in its four instances.",
        "",
        "The cells of a trunk have their pins on Metal1, so wire within 8 um of a pin of the net is counted apart "
        "as pin access. The partition's report (``make port-trunks``) counts only wire below Metal4 that way, and "
        "the top's report (``make top-trunks``) counts wire on every layer, so the top's Metal4 and Metal5 lengths "
        "leave out the wire near pins. Width is the narrowest Metal4 or Metal5 wire among the lengths, and "
        "the rule spacing is that of the routing rule that the net carries in the database.",
        "",
        "Both reports also measure the drawn spacing (``scripts/trunk_spacing.tcl``). Every Metal4 and Metal5 "
        "shape of a trunk, wire or via pad, is measured edge to edge to the nearest shape on the same layer that "
        "belongs to another net or to none: signal and clock wires, other trunks, power and ground, block pins, "
        "and the pins and obstructions of cells, SRAMs and, at the top, partitions. A trunk with a shape "
        "under 0.42 um from such a shape outside its pin access is off the rule. The nearest shape within the pin "
        "access is given apart and not judged. Shapes more than 2 um apart are not measured, which the tables "
        "show as >2.000.",
        "",
        "Summary",
        "-------",
        "",
        ".. csv-table::",
        '   :header: "level", "trunks", "off the rule", "under 0.42 um spacing", "Metal4 (um)", "Metal5 (um)", '
        '"other layers (um)", "pin access (um)"',
        "",
    ]
    for level, trunks, spacing in (("``swf_port``", port, port_spacing), ("``swf_top``", top, top_spacing)):
        others = sorted({layer for trunk in trunks for layer in trunk["layers"] if layer not in RULE_LAYERS})
        text.append("   " + ", ".join(f'"{cell}"' for cell in [
            level,
            len(trunks),
            sum(1 for trunk in trunks if trunk["faults"]),
            spacing["under"],
            f"{total(trunks, 'Metal4'):.1f}",
            f"{total(trunks, 'Metal5'):.1f}",
            ", ".join(f"{layer} {total(trunks, layer):.1f}" for layer in others),
            f"{sum(float(trunk['access']) for trunk in trunks):.1f}",
        ]))
    text += ["", f"The partition's clock also reaches {leaves}, which are not trunks.", ""]
    text += ["The nearest shapes of each level:", ""]
    text += [".. csv-table::",
             '   :header: "level", "where", "distance (um)", "layer", "place (um)", "trunk", "other"',
             ""]
    for level, spacing in (("``swf_port``", port_spacing), ("``swf_top``", top_spacing)):
        for where, entry in (("outside pin access", spacing["worst"]), ("within pin access", spacing["access"])):
            if entry is None:
                text.append(f'   "{level}", "{where}", ">2.000", "", "", "", ""')
                continue
            distance, layer, x, y, trunk, other = entry
            text.append(f'   "{level}", "{where}", "{distance}", "{layer}", "{x}, {y}", "``{trunk}``", "{other}"')
    text.append("")

    text += ["Trunks off the rule", "-------------------", ""]
    off_rule = [("``swf_port``", trunk) for trunk in port if trunk["faults"]]
    off_rule += [("``swf_top``", trunk) for trunk in top if trunk["faults"]]
    if rule_faults:
        text += ["The partition's routing rule itself is off the long-life rule:", ""]
        text += [f"* {fault}" for fault in rule_faults] + [""]
    if off_rule:
        text += [
            ".. csv-table::",
            '   :header: "level", "net", "wire off the rule"',
            "",
        ]
        for level, trunk in off_rule:
            text.append(f'   "{level}", "``{trunk["name"]}``", "{", ".join(trunk["faults"])}"')
        text.append("")
    elif not rule_faults:
        text += ["No trunk is off the rule at either level.", ""]

    text += ["Partition", "---------", ""] + level_table(port) + [""]
    text += ["Top", "---", ""] + level_table(top)

    with open(options.out, "w") as file:
        file.write("\n".join(str(line) for line in text) + "\n")
    print(f"trunk-doc: {len(port)} partition and {len(top)} top trunks, {len(off_rule)} off the rule, "
          f"written to {options.out}")


main()
