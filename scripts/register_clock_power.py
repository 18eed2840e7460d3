#!/usr/bin/env python3
"""Clock power of one level's registers, from two sessions of scripts/estimate_power.tcl
on the same database: one on the workload activity, one with the registers' other pins idle.

    scripts/register_clock_power.py LEVEL ACTIVE IDLE DUMP ACTIVITY FIGURES

ACTIVE and IDLE are the sessions' instance tables, DUMP the database's dump by
scripts/cell_dump.tcl, ACTIVITY the sign-off run's activity. The report goes to
standard output and the figures that scripts/gating_estimate.py reads to FIGURES.
"""

import collections
import csv
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cell_origins import Netlist, read_dump  # noqa: E402
from power_split import activities  # noqa: E402

REGISTER = re.compile(r"^sg13g2_(sdf|df)")
GATE = "sg13g2_slgcp_1"
MUX = re.compile(r"^sg13g2_mux2_")


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    table = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            table[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    if not table:
        sys.exit(f"register clock power: {path} has no instance")
    return table


def power_of(table, inst, column=4):
    name = plain(inst)
    if name not in table:
        sys.exit(f"register clock power: {name} is missing from a power table")
    return table[name][column]


def through_buffers(net_list, net):
    """driver of a net, walked back through buffers"""
    seen = set()
    driver = net_list.driver.get(net)
    while driver and driver[0] != "PORT" and net_list.is_buffer(driver[0]) and driver[0] not in seen:
        seen.add(driver[0])
        driver = net_list.driver.get(net_list.inputs[driver[0]].get("A"))
    return driver


def fit(points):
    """least squares a + b x over (x, y)"""
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread if spread else 0.0
    return mean_y - slope * mean_x, slope


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    level, active_path, idle_path, dump, activity_path, figures_path = sys.argv[1:7]
    active = read_table(active_path)
    idle = read_table(idle_path)
    if set(active) != set(idle):
        sys.exit("register clock power: the two sessions list different instances")
    insts, pins, ports = read_dump(dump, connections=True)
    net_list = Netlist(insts, pins, ports)
    activity = activities(activity_path)
    if not activity:
        sys.exit(f"register clock power: no pin activity in {activity_path}")

    registers = sorted(name for name, (master, *_rest) in insts.items() if REGISTER.match(master))
    gates = sorted(name for name, (master, *_rest) in insts.items() if master == GATE)
    if not registers:
        sys.exit(f"register clock power: no register in {dump}")

    # clock network, walked up from every clock pin to a port or a gate
    root_of = {}
    clock_buffers = set()

    def root(inst, pin):
        path = []
        net = net_list.inputs[inst].get(pin)
        while True:
            driver = net_list.driver.get(net)
            if driver is None:
                sys.exit(f"register clock power: the clock of {plain(inst)} has no driver")
            if driver[0] == "PORT":
                found = ("port", driver[1])
                break
            if insts[driver[0]][0] == GATE:
                found = ("gate", driver[0])
                break
            if driver[0] in root_of:
                found = root_of[driver[0]]
                break
            if "A" not in net_list.inputs[driver[0]]:
                sys.exit(f"register clock power: {plain(driver[0])} ({insts[driver[0]][0]}) is on a clock path")
            path.append(driver[0])
            net = net_list.inputs[driver[0]]["A"]
        for buffer in path:
            root_of[buffer] = found
            clock_buffers.add(buffer)
        return found

    register_root = {register: root(register, "CLK") for register in registers}
    gate_root = {gate: root(gate, "CLK") for gate in gates}
    for name, (master, *_rest) in insts.items():
        if master.startswith("RM_IHPSG13"):
            root(name, "A_CLK")

    # loads of each clock buffer
    register_loads = collections.Counter()
    other_loads = collections.Counter()
    for buffer in clock_buffers:
        for inst, pin in net_list.loads[net_list.outputs[buffer]["X"]]:
            if inst != "PORT" and REGISTER.match(insts[inst][0]) and pin == "CLK":
                register_loads[buffer] += 1
            elif inst == "PORT" or "antenna" not in insts[inst][0]:
                other_loads[buffer] += 1

    out = open(figures_path, "w")
    out.write("level\tclock\tfigure\tvalue\n")

    def figure(clock, name, value):
        out.write(f"{level}\t{clock}\t{name}\t{value:.6g}\n")

    # register internal power
    active_internal = sum(power_of(active, r, 1) for r in registers)
    idle_internal = sum(power_of(idle, r, 1) for r in registers)
    print(f"{level}: {len(registers)} registers, {len(gates)} clock gates, {len(clock_buffers)} clock buffers")
    print(f"register internal power, data active {active_internal * 1e3:.3f} mW, data idle (clock pin) "
          f"{idle_internal * 1e3:.3f} mW, clock pin share {idle_internal / active_internal:.1%}")
    print(f"mean clock pin power of a register {idle_internal / len(registers) * 1e6:.3f} uW")
    figure("-", "register_internal_active_mw", active_internal * 1e3)
    figure("-", "register_internal_idle_mw", idle_internal * 1e3)

    clocks = sorted({found[1] for found in register_root.values() if found[0] == "port"})
    density = {clock: activity.get(clock, (None, None))[0] for clock in clocks}
    for clock in clocks:
        if not density[clock]:
            sys.exit(f"register clock power: no activity for the clock port {clock}")
    # each clock's rate against that of the clock gates, which are measured below
    gated_clocks = {found[1] for found in gate_root.values() if found[0] == "port"}
    if len(gated_clocks) > 1:
        sys.exit(f"register clock power: clock gates on {len(gated_clocks)} clocks")
    reference = gated_clocks.pop() if gated_clocks else clocks[0]
    print("\nregisters at the full clock rate, by clock port (uW)")
    print(f"{'clock':6} {'registers':>9} {'clock pin':>9} {'leaf':>9} {'leaves':>7} {'trunk load':>10} {'tree/sink':>9}")
    for clock in clocks:
        own = [r for r in registers if register_root[r] == ("port", clock)]
        clock_pin = sum(power_of(idle, r, 1) for r in own) / len(own)
        tree = [b for b in clock_buffers if root_of[b] == ("port", clock)]
        leaves = [b for b in tree if register_loads[b] and not other_loads[b]]
        leaf_sinks = sum(register_loads[b] for b in leaves)
        leaf_share = sum(power_of(active, b) for b in leaves) / leaf_sinks
        inner = [b for b in tree if not register_loads[b]]
        inner_loads = sum(other_loads[b] for b in inner)
        trunk_load = sum(power_of(active, b, 2) for b in inner) / inner_loads if inner_loads else 0.0
        per_sink = sum(power_of(active, b) for b in tree) / len(own)
        print(f"{clock:6} {len(own):9} {clock_pin * 1e6:9.3f} {leaf_share * 1e6:9.3f} {len(leaves):7} "
              f"{trunk_load * 1e6:10.3f} {per_sink * 1e6:9.3f}")
        figure(clock, "registers", len(own))
        figure(clock, "clock_pin_uw", clock_pin * 1e6)
        figure(clock, "leaf_share_uw", leaf_share * 1e6)
        figure(clock, "trunk_load_uw", trunk_load * 1e6)
        figure(clock, "tree_per_sink_uw", per_sink * 1e6)
        figure(clock, "clock_rate", density[clock] / density[reference])
    print("leaf: clock buffers that drive register clock pins alone, with their wires and pins, per register; "
          "trunk load: switching power per load of the clock nets above the leaves; "
          "tree/sink: every buffer of the clock's own tree per register on it")

    # clock gates
    print("\nclock gates: own power at the enable rate (GCLK over CLK transitions), and the branch below")
    print(f"{'gate':52} {'rate':>7} {'own uW':>8} {'branch uW':>9} {'root uW':>8} {'registers':>9}")
    points = []
    branch_full = 0.0
    branch_registers = 0
    enable_loads = []
    for gate in gates:
        name = plain(gate)
        clk = activity.get(name + ".CLK", (None, None))[0]
        gclk = activity.get(name + ".GCLK", (None, None))[0]
        if not clk or gclk is None:
            sys.exit(f"register clock power: no activity for the pins of {name}")
        rate = gclk / clk
        own = power_of(active, gate)
        branch = [b for b in clock_buffers if root_of[b] == ("gate", gate)]
        inner = [b for b in branch if not register_loads[b]]
        branch_power = sum(power_of(active, b) for b in branch)
        inner_power = sum(power_of(active, b) for b in inner)
        below = sum(1 for r in registers if register_root[r] == ("gate", gate))
        points.append((rate, own))
        if inner and rate >= 0.01:
            branch_full += inner_power / rate
            branch_registers += below
        enable = net_list.inputs[gate].get("GATE")
        driver = net_list.driver.get(enable)
        if driver and driver[0] != "PORT":
            loads = sum(1 for inst, _pin in net_list.loads[enable] if inst == "PORT" or "antenna" not in insts[inst][0])
            enable_loads.append(power_of(active, driver[0], 2) / loads)
        print(f"{name:52} {rate:7.4f} {own * 1e6:8.3f} {branch_power * 1e6:9.3f} {inner_power * 1e6:8.3f} {below:9}")
    if points:
        fixed, per_rate = fit(points)
        branch_per_register = branch_full / branch_registers if branch_registers else 0.0
        enable_load = sum(enable_loads) / len(enable_loads) if enable_loads else 0.0
        print(f"gate power fit: {fixed * 1e6:.3f} uW + {per_rate * 1e6:.3f} uW x rate over {len(points)} gates; "
              f"branch buffers above the leaves at the full rate {branch_per_register * 1e6:.3f} uW a register "
              f"(over the {branch_registers} registers of the gates at a rate of 0.01 or more); "
              f"one more load on an enable net {enable_load * 1e6:.4f} uW")
        figure("-", "gates", len(points))
        figure("-", "gate_fixed_uw", fixed * 1e6)
        figure("-", "gate_per_rate_uw", per_rate * 1e6)
        figure("-", "branch_per_register_uw", branch_per_register * 1e6)
        figure("-", "enable_load_uw", enable_load * 1e6)

    # enable multiplexers: a mux2 at D that selects the register's own Q
    muxes = []
    for register in registers:
        driver = through_buffers(net_list, net_list.inputs[register].get("D"))
        if not driver or driver[0] == "PORT" or not MUX.match(insts[driver[0]][0]):
            continue
        inputs = [through_buffers(net_list, net_list.inputs[driver[0]].get(pin)) for pin in ("A0", "A1")]
        if any(source and source[0] == register for source in inputs):
            muxes.append(driver[0])
    mux_power = sum(power_of(active, m) for m in muxes) / len(muxes) if muxes else 0.0
    print(f"\nenable multiplexers (sg13g2_mux2 at D selecting the register's own Q): {len(muxes)}, "
          f"mean {mux_power * 1e6:.4f} uW, in all {mux_power * len(muxes) * 1e6:.3f} uW")
    figure("-", "muxes", len(muxes))
    figure("-", "mux_uw", mux_power * 1e6)
    out.close()


if __name__ == "__main__":
    main()
