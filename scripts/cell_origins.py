#!/usr/bin/env python3
"""Placed cells by class and by the stage that added them, and the repair buffer trees.

Reads the dumps of scripts/cell_dump.tcl, one per stage database:
    scripts/cell_origins.py DUMP_DIR LEVEL
with DUMP_DIR/LEVEL.STAGE.tsv for every stage of the flow.
"""

import collections
import math
import re
import sys

STAGES = ["1_scan", "2_floorplan", "3_pdn", "4_gplace", "4_stitch", "5_dplace", "6_cts",
          "6_trunks", "7_groute", "8_droute", "9_eco", "6_final"]

FANOUT_LIMIT = 8

# repair buffers by name, with the command that names them so
REPAIR = [
    ("place", r"^place\d+$", "global_placement -timing_driven (kept repair_design)"),
    ("fanout", r"^fanout\d+$", "repair_design, fanout"),
    ("wire", r"^wire\d+$", "repair_design, wire length and slew"),
    ("load_slew", r"^load_slew\d+$", "repair_design, load slew"),
    ("max_cap", r"^max_cap\d+$", "repair_design, capacitance"),
    ("max_length", r"^max_length\d+$", "repair_design, wire length"),
    ("rebuffer", r"^rebuffer\d+$", "repair_timing, setup rebuffering"),
    ("split", r"^split\d+$", "repair_timing, setup load splitting"),
    ("eco_far", r"^eco_far\d*$", "ECO, far loads of extracted nets"),
]

REPAIR_NAMES = {detail for detail, _, _ in REPAIR}

CLOCK = [
    ("root buffer", r"^clock_root_buffer\d*$"),
    ("SRAM clock buffers", r"\.clock_buffer\d*$"),
    ("register buffers", r"^clkbuf_registers_\d+"),
    ("trunk, centre and partition branch buffers", r"^clock_(trunk|centre|u_port)"),
    ("delay buffers", r"^(delaybuf_|clock_delay_)"),
    ("pclk split buffers", r"^clknet_.*_split_buffer"),
    ("dummy loads", r"^clkload\d+$"),
    ("tree buffers", r"^clkbuf_"),
]


def classify(name, master):
    """(class, detail) of one instance, or None for a macro."""
    if re.search(r"fill|decap", master):
        return ("filler", master)
    if "antenna" in master:
        return ("antenna diodes", master)
    if master.startswith("RM_IHPSG13") or master == "swf_port":
        return None
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return ("tie cells", master)
    if re.search(r"^(input|output)\d+$", name) or re.search(r"_pin_buffer\d*$", name) \
            or re.search(r"^(scan_en|test_mode)_buffer\d*$", name):
        kind = "scan_en and test_mode" if name.startswith(("scan_en", "test_mode")) else \
            "pin buffers" if "_pin_buffer" in name else re.sub(r"\d+$", "", name)
        return ("port buffers", kind)
    if "slgcp" in master or "lgcp" in master:
        return ("clock gates", master)
    for detail, pattern in CLOCK:
        if re.search(pattern, name):
            return ("clock tree", detail)
    if re.search(r"^hold\d+$", name):
        return ("hold buffers", master)
    for detail, pattern, _ in REPAIR:
        if re.search(pattern, name):
            return ("repair buffers", detail)
    if re.search(r"sdf|dfr|dll|dlh", master):
        return ("registers", master)
    return ("logic", master)


CLASSES = ["logic", "registers", "clock gates", "tie cells", "port buffers", "repair buffers",
           "clock tree", "hold buffers", "antenna diodes", "filler"]


def read_dump(path, connections=False):
    insts = {}
    pins = []
    ports = []
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                insts[fields[1]] = (fields[2], float(fields[3]), float(fields[4]),
                                    tuple(float(v) for v in fields[5:9]))
            elif connections and fields[0] == "P":
                pins.append(tuple(fields[1:5]))
            elif connections and fields[0] == "B":
                ports.append(tuple(fields[1:4]))
    return insts, pins, ports


class Netlist:
    def __init__(self, insts, pins, ports):
        self.insts = insts
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(dict)
        self.outputs = collections.defaultdict(dict)
        for inst, pin, direction, net in pins:
            if direction == "out":
                self.driver[net] = (inst, pin)
                self.outputs[inst][pin] = net
            else:
                self.loads[net].append((inst, pin))
                self.inputs[inst][pin] = net
        for port, direction, net in ports:
            if direction == "input":
                self.driver.setdefault(net, ("PORT", port))
            else:
                self.loads[net].append(("PORT", port))

    def is_buffer(self, inst):
        """buffers and hold buffers, which a tree is walked through"""
        return inst in self.insts and self.insts[inst][0].startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def stage_counts(directory, level):
    """class counts on each stage's database, and the stage where each final name first appears"""
    counts = {}
    first = {}
    for stage in STAGES:
        insts, _, _ = read_dump(f"{directory}/{level}.{stage}.tsv")
        count = collections.Counter()
        for name, (master, *_rest) in insts.items():
            kind = classify(name, master)
            if kind is None:
                continue
            count[kind[0]] += 1
            first.setdefault(name, stage)
        counts[stage] = count
    return counts, first


def region(level, x, y, macros, die):
    """where a cell lies, by the floorplan's areas"""
    xmin, ymin, xmax, ymax = die
    if level == "swf_port":
        for box in macros["row"]:
            bx0, by0, bx1, by1 = box
            if bx0 - 20 <= x <= bx1 + 20 and (by0 - 60 <= y <= by0 or by1 <= y <= by1 + 60):
                return "along the SRAM rows (within 60 um of a 512x64)"
        rows = sorted(macros["row"])
        for left in rows:
            for right in rows:
                if left[2] < right[0] and left[2] <= x <= right[0] and \
                        min(left[1], right[1]) - 20 <= y <= max(left[3], right[3]) + 20:
                    return "in the channel between the macros of a row"
        if x - xmin < 100 or xmax - x < 100:
            return "at the ports (within 100 um of the west or east edge)"
        return "in the band between the rows"
    parts = macros["partitions"]
    west = max(box[2] for box in parts if box[0] < (xmin + xmax) / 2)
    east = min(box[0] for box in parts if box[0] > (xmin + xmax) / 2)
    bottom = min(box[1] for box in parts)
    top = max(box[3] for box in parts)
    if y < bottom:
        return "in the south strip"
    if y > top:
        return "in the north strip"
    if west <= x <= east:
        return "in the spine"
    if x < min(box[0] for box in parts) or x > max(box[2] for box in parts):
        return "in the west and east margins (ports)"
    return "in the channels between partitions"


def trees(net_list, level):
    """repair buffer trees, each from its non-buffer driver"""
    insts = net_list.insts
    repair = {name for name, (master, *_r) in insts.items()
              if (classify(name, master) or ("",))[0] in ("repair buffers", "port buffers")}
    roots = collections.defaultdict(set)
    for name in repair:
        if classify(name, insts[name][0])[0] != "repair buffers":
            continue
        net = net_list.inputs[name].get("A")
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = net_list.driver.get(net)
            if driver is None or driver[0] == "PORT" or not net_list.is_buffer(driver[0]):
                break
            net = net_list.inputs[driver[0]].get("A")
        roots[net].add(name)
    result = []
    for root, members in roots.items():
        sinks = []
        buffers = collections.Counter()
        stack = [root]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for inst, pin in net_list.loads.get(net, []):
                if inst != "PORT" and net_list.is_buffer(inst) and "X" in net_list.outputs[inst]:
                    kind = classify(inst, insts[inst][0])
                    buffers[kind[1] if kind[0] == "repair buffers" else kind[0]] += 1
                    stack.append(net_list.outputs[inst]["X"])
                else:
                    sinks.append((inst, pin))
        driver = net_list.driver.get(root, ("none", ""))
        minimum = max(0, math.ceil((len(sinks) - FANOUT_LIMIT) / (FANOUT_LIMIT - 1)))
        repair_count = sum(count for kind, count in buffers.items() if kind in REPAIR_NAMES)
        result.append((root, driver, len(sinks), repair_count, minimum, buffers, sinks))
    return result


def tie_targets(net_list, insts):
    kinds = collections.Counter()
    for name, (master, *_r) in insts.items():
        if master not in ("sg13g2_tiehi", "sg13g2_tielo"):
            continue
        for net in net_list.outputs[name].values():
            for inst, pin in net_list.loads.get(net, []):
                if inst == "PORT":
                    kinds[(master, "output port " + re.sub(r"\[\d+\]", "[]", pin))] += 1
                    continue
                load_master = insts[inst][0]
                if load_master.startswith("RM_IHPSG13"):
                    kinds[(master, "SRAM pin " + re.sub(r"\[\d+\]", "[]", pin))] += 1
                elif re.search(r"sdf|dfr", load_master):
                    kinds[(master, "register " + pin)] += 1
                elif load_master == "swf_port":
                    kinds[(master, "partition pin " + re.sub(r"\[\d+\]", "[]", pin))] += 1
                else:
                    kinds[(master, "logic " + load_master + " " + pin)] += 1
    return kinds


def main():
    directory, level = sys.argv[1], sys.argv[2]
    counts, first = stage_counts(directory, level)

    print(f"== {level}: cells by class on each stage's database")
    print("class".ljust(16) + "".join(stage.rjust(10) for stage in STAGES))
    for kind in CLASSES:
        print(kind.ljust(16) + "".join(str(counts[stage][kind]).rjust(10) for stage in STAGES))
    placed = {stage: sum(v for k, v in counts[stage].items() if k not in ("filler", "antenna diodes"))
              for stage in STAGES}
    print("placed".ljust(16) + "".join(str(placed[stage]).rjust(10) for stage in STAGES))

    insts, pins, ports = read_dump(f"{directory}/{level}.6_final.tsv", connections=True)
    net_list = Netlist(insts, pins, ports)

    print(f"\n== {level}: final cells by class, detail and the stage that added them")
    table = collections.Counter()
    for name, (master, *_r) in insts.items():
        kind = classify(name, master)
        if kind is None:
            continue
        table[(kind[0], kind[1], first[name])] += 1
    for (kind, detail, stage), count in sorted(table.items(), key=lambda item: (CLASSES.index(item[0][0]), item[0][1], STAGES.index(item[0][2]))):
        print(f"{kind:16} {detail:45} {stage:10} {count:6}")

    print(f"\n== {level}: what the tie cells tie")
    for (master, target), count in sorted(tie_targets(net_list, insts).items(), key=lambda item: -item[1]):
        print(f"{master:14} {target:50} {count:6}")

    die = (min(v[3][0] for v in insts.values()), min(v[3][1] for v in insts.values()),
           max(v[3][2] for v in insts.values()), max(v[3][3] for v in insts.values()))
    macros = {"row": [v[3] for v in insts.values() if v[0] == "RM_IHPSG13_1P_512x64_c2_bm_bist"],
              "partitions": [v[3] for v in insts.values() if v[0] == "swf_port"]}
    print(f"\n== {level}: where the repair buffers lie")
    places = collections.Counter()
    for name, (master, x, y, _box) in insts.items():
        kind = classify(name, master)
        if kind and kind[0] == "repair buffers":
            places[(kind[1], region(level, x, y, macros, die))] += 1
    for (detail, where), count in sorted(places.items(), key=lambda item: (item[0][0], -item[1])):
        print(f"{detail:12} {where:55} {count:6}")

    found = trees(net_list, level)
    total_buffers = sum(tree[3] for tree in found)
    total_minimum = sum(tree[4] for tree in found)
    over = [tree for tree in found if tree[2] > FANOUT_LIMIT]
    print(f"\n== {level}: repair buffer trees")
    excess = sum(max(0, t[3] - t[4]) for t in found)
    print(f"{len(found)} trees, {total_buffers} repair buffers in them, {total_minimum} forced by the fanout limit of {FANOUT_LIMIT}")
    print(f"{len(over)} trees drive more than {FANOUT_LIMIT} sinks, with {sum(t[3] for t in over)} buffers "
          f"against {sum(t[4] for t in over)} forced; {len(found) - len(over)} trees drive {FANOUT_LIMIT} sinks or fewer, "
          f"with {sum(t[3] for t in found if t[2] <= FANOUT_LIMIT)} buffers; beyond the forced count {excess} repair buffers")
    print("largest trees: driver, sinks, repair buffers, forced by the fanout limit, every buffer by name")
    for root, driver, sinks, buffers, minimum, names, _sinks in sorted(found, key=lambda t: (-t[3], str(t[0])))[:25]:
        source = f"port {driver[1]}" if driver[0] == "PORT" else f"{driver[0]}/{driver[1]} ({insts.get(driver[0], ('?',))[0]})"
        detail = " ".join(f"{k}:{v}" for k, v in names.most_common())
        print(f"{source:70} {sinks:6} {buffers:5} {minimum:5}  {detail}")

    # trees by the kind of driver
    kinds = collections.Counter()
    kinds_buffers = collections.Counter()
    for root, driver, sinks, buffers, minimum, names, _sinks in found:
        if driver[0] == "PORT":
            key = "input port"
        else:
            master = insts.get(driver[0], ("?",))[0]
            key = "register" if re.search(r"sdf|dfr", master) else "SRAM" if master.startswith("RM_") else \
                "tie cell" if "tie" in master else "partition pin" if master == "swf_port" else "logic"
        kinds[key] += 1
        kinds_buffers[key] += buffers
    print("trees by driver: " + ", ".join(f"{k} {kinds[k]} trees, {kinds_buffers[k]} buffers" for k in kinds))


if __name__ == "__main__":
    main()
