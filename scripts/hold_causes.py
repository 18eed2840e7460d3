#!/usr/bin/env python3
"""Hold buffers by the paths that needed them, from scripts/hold_paths.tcl at fast
and slow and the final database's dump by scripts/cell_dump.tcl.

    scripts/hold_causes.py LEVEL DUMP FAST_TSV SLOW_TSV
"""

import collections
import statistics
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cell_origins import Netlist, read_dump  # noqa: E402
from power_split import gated  # noqa: E402


def read_paths(path):
    rows = {}
    with open(path) as file:
        header = next(file).rstrip("\n").split("\t")
        for line in file:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[row["hold"]] = row
    return rows


def pin_kind(pin, insts):
    if "/" not in pin:
        return "port " + pin.split("[")[0]
    inst, name = pin.rsplit("/", 1)
    master = insts.get(inst, insts.get(inst.replace("[", "\\[").replace("]", "\\]"), ("?",)))[0]
    if master.startswith("RM_IHPSG13"):
        return "SRAM " + name.split("[")[0]
    if master == "swf_port":
        return "partition pin " + name.split("[")[0]
    if "sdf" in master or "dfr" in master:
        return "register " + name
    return master + " " + name


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    level, dump, fast_path, slow_path = sys.argv[1:5]
    insts, pins, ports = read_dump(dump, connections=True)
    net_list = Netlist(insts, pins, ports)
    corners = {"fast": read_paths(fast_path), "slow": read_paths(slow_path)}
    holds = sorted(set(corners["fast"]) | set(corners["slow"]))
    total = sum(1 for name, (master, *_r) in insts.items() if master == "sg13g2_dlygate4sd3_1")
    print(f"== {level}: {total} hold buffers in the database, {len(holds)} timed")

    # the capture side decides why a buffer was needed, so the path is taken at
    # the corner where its slack is smaller
    kinds = collections.Counter()
    skews = collections.defaultdict(lambda: collections.defaultdict(list))
    scan_pairs = collections.Counter()
    per_path = collections.Counter()
    for hold in holds:
        rows = {corner: corners[corner].get(hold) for corner in corners}
        worst = min((row for row in rows.values() if row and row["slack_ns"]), key=lambda row: float(row["slack_ns"]), default=None)
        if worst is None:
            inputs = set(net_list.inputs[hold].values())
            kinds[("no functional path", "input net " + ", ".join(sorted(inputs)), "")] += 1
            continue
        start = pin_kind(worst["startpoint"], insts)
        end = pin_kind(worst["endpoint"], insts)
        corner = "fast" if worst is rows["fast"] else "slow"
        kinds[(start, end, corner)] += 1
        per_path[(worst["startpoint"], worst["endpoint"])] += 1
        if start.startswith("register") and end.startswith("register"):
            launch = escaped(worst["startpoint"].rsplit("/", 1)[0])
            capture = escaped(worst["endpoint"].rsplit("/", 1)[0])
            same_leaf = net_list.inputs[launch].get("CLK") == net_list.inputs[capture].get("CLK")
            leaf = "same leaf net" if same_leaf else "different leaf nets"
            kind = "scan SCD" if end.endswith("SCD") else "functional " + end.split()[-1]
            if kind == "scan SCD":
                launch_gate = gated(net_list, insts, launch)
                capture_gate = gated(net_list, insts, capture)
                if launch_gate == capture_gate:
                    gating = "same clock gate" if launch_gate else "both ungated"
                elif launch_gate and capture_gate:
                    gating = "two different clock gates"
                else:
                    gating = "gated launch, ungated capture" if launch_gate else "ungated launch, gated capture"
                scan_pairs[(leaf, gating)] += 1
            for name in corners:
                row = rows[name]
                if row and row["skew_ns"]:
                    skews[(kind, leaf)][name].append(float(row["skew_ns"]))

    print("launch, capture, corner of the smaller slack: hold buffers")
    for (start, end, corner), count in kinds.most_common():
        print(f"  {start:36} {end:36} {corner:5} {count:6}")
    print(f"{len(per_path)} distinct worst paths; {sum(1 for c in per_path.values() if c > 1)} of them "
          f"carry more than one hold buffer, {max(per_path.values())} at most")
    print("register to register: capture minus launch clock arrival (early, rising), ns")
    for (kind, leaf), by_corner in sorted(skews.items()):
        parts = []
        for corner in ("fast", "slow"):
            values = by_corner.get(corner, [])
            if values:
                parts.append(f"{corner}: {len(values)} buffers, median {statistics.median(values):+.3f}, "
                             f"range {min(values):+.3f} to {max(values):+.3f}")
        print(f"  {kind:16} {leaf:20} " + "; ".join(parts))
    print("hold buffers on scan paths between registers, by clock leaf and gate:")
    for (leaf, gating), count in scan_pairs.most_common():
        print(f"  {leaf:20} {gating:32} {count:6}")


if __name__ == "__main__":
    main()
