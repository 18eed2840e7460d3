#!/usr/bin/env python3
"""Register groups of the RTL by clock and load condition, and how often each loads.

    scripts/register_loads.py instrument DIR   (after scripts/register_loads.tcl wrote DIR/rtl.json)
    scripts/register_loads.py report DIR LOG   (LOG: the bench's output on the instrumented netlist)

The instrumented netlist counts, for every register cell, the rising edges of
its clock with rst_n high, the edges at which its enable is high (every edge
for a register without one), and the loads that change its value.
"""

import collections
import json
import re
import subprocess
import sys

REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
KEEP = "00000000000000000000000000000001"


def load(folder):
    design = json.load(open(f"{folder}/rtl.json"))
    return design, design["modules"]["swf_top"]


def bit_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, str):
                names[bit].append(name)
    return names


def best_name(names, bit):
    # the deepest name is the register's own signal
    choices = names.get(bit)
    if not choices:
        return "?"
    return sorted(choices, key=lambda name: (-name.count("."), len(name), name))[0]


def registers(module):
    return [(name, cell) for name, cell in sorted(module["cells"].items()) if cell["type"] in REGISTERS]


def instrument(folder):
    design, module = load(folder)
    cells = registers(module)
    for index, (name, cell) in enumerate(cells):
        for tag, pin in (("c", "CLK"), ("e", "EN"), ("d", "D"), ("q", "Q")):
            if pin in cell["connections"]:
                module["netnames"][f"swfm_{tag}{index}"] = {
                    "hide_name": 0, "bits": cell["connections"][pin], "attributes": {"keep": KEEP}}
            if pin == "EN" and pin in cell["connections"] and cell["parameters"].get("EN_POLARITY", "1").strip("0") != "1":
                sys.exit(f"register loads: {name} has an active-low enable")
    json.dump(design, open(f"{folder}/instrumented.json", "w"))
    script = (f"read_json {folder}/instrumented.json; bmuxmap; demuxmap; bwmuxmap; "
              f"write_verilog -noattr {folder}/instrumented.v")
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    source = open(f"{folder}/instrumented.v").read()
    count = len(cells)
    lines = [f"  longint swfm_cycles [0:{count - 1}];",
             f"  longint swfm_loads [0:{count - 1}];",
             f"  longint swfm_changes [0:{count - 1}];",
             f"  initial for (int k = 0; k < {count}; k++) begin swfm_cycles[k] = 0; swfm_loads[k] = 0; swfm_changes[k] = 0; end"]
    for index, (name, cell) in enumerate(cells):
        enable = f"swfm_e{index}" if "EN" in cell["connections"] else "1'b1"
        lines.append(f"  always @(posedge swfm_c{index}) if (rst_n) begin swfm_cycles[{index}]++; "
                     f"if ({enable}) begin swfm_loads[{index}]++; "
                     f"if (swfm_d{index} !== swfm_q{index}) swfm_changes[{index}]++; end end")
    lines.append("  final begin")
    for index in range(count):
        lines.append(f'    $display("REGISTER LOADS {index} %0d %0d %0d", swfm_cycles[{index}], swfm_loads[{index}], swfm_changes[{index}]);')
    lines.append("  end")
    end = source.rfind("endmodule")
    if end < 0:
        sys.exit("register loads: no endmodule in the written netlist")
    open(f"{folder}/instrumented_counted.v", "w").write(source[:end] + "\n".join(lines) + "\n" + source[end:])
    print(f"register loads: {count} register cells instrumented")


def report(folder, log):
    design, module = load(folder)
    cells = registers(module)
    names = bit_names(module)
    counts = {}
    for line in open(log):
        if line.startswith("REGISTER LOADS "):
            fields = line.split()
            counts[int(fields[2])] = tuple(int(value) for value in fields[3:6])
    if "BENCH PASS" not in open(log).read():
        sys.exit("register loads: the bench did not pass")
    if len(counts) != len(cells):
        sys.exit(f"register loads: {len(counts)} counts for {len(cells)} register cells")
    gates = {cell["connections"]["GCLK"][0] for cell in module["cells"].values() if cell["type"] == "sg13g2_slgcp_1"}
    clocks = {module["ports"][port]["bits"][0]: port for port in ("clk", "pclk")}
    groups = collections.defaultdict(lambda: {"width": 0, "cycles": 0, "loads": 0, "changes": 0, "enables": set()})
    for index, (name, cell) in enumerate(cells):
        connections = cell["connections"]
        signal = best_name(names, connections["Q"][0])
        clock_bit = connections["CLK"][0]
        clock = clocks.get(clock_bit) or ("gated" if clock_bit in gates else "other:" + best_name(names, clock_bit))
        level = "swf_port" if signal.startswith("u_port") else "swf_top"
        base = re.sub(r"\[\d+\]", "[]", re.sub(r"^u_port\d\.", "", signal))
        enable = re.sub(r"^u_port\d\.", "", best_name(names, connections["EN"][0])) if "EN" in connections else "-"
        width = len(connections["Q"])
        cycles, loads, changes = counts[index]
        group = groups[(level, clock, base)]
        group["width"] += width
        group["cycles"] += cycles * width
        group["loads"] += loads * width
        group["changes"] += changes * width
        group["enables"].add(enable)
    print("level\tclock\tsignal\tregisters\tload_rate\tchange_rate\tenable")
    for (level, clock, base), group in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], -item[1]["width"], item[0][2])):
        # the partition's figures are the mean of its four instances
        width = group["width"] // 4 if level == "swf_port" else group["width"]
        cycles = max(group["cycles"], 1)
        enables = ",".join(sorted(group["enables"]))
        print(f"{level}\t{clock}\t{base}\t{width}\t{group['loads'] / cycles:.4f}\t{group['changes'] / cycles:.4f}\t{enables}")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "instrument":
        instrument(sys.argv[2])
    elif len(sys.argv) == 4 and sys.argv[1] == "report":
        report(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)
