#!/usr/bin/env python3
"""Sign-off power of one level split by class and by unit, with the enable rates of
the clock gates and SRAMs under the workload activity.

    scripts/power_split.py LEVEL SIGNOFF_DIR DUMP

SIGNOFF_DIR is the sign-off run of the level (power/instances.tsv,
activity/activity.tcl), DUMP the final database's dump by scripts/cell_dump.tcl.
"""

import collections
import os
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cell_origins import Netlist, classify, read_dump  # noqa: E402

FREQUENCY = 115e6


def activities(path):
    """pin name -> (transitions per second, duty)"""
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                found[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return found


def clock_energies(liberty):
    """the A_CLK rise energy (pJ) of each when condition of an SRAM's Liberty"""
    text = open(liberty).read()
    block = text[text.index("pin(A_CLK)"):]
    block = block[:block.index("bus(A_DIN)")]
    found = {}
    for when, value in re.findall(r'when\s*:\s*"([^"]*)";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([^)]*)\)', block):
        found[when] = float(value)
    return found


def condition_probability(when, duty):
    """probability of a product term of A_MEN, A_WEN and A_REN, for a given joint rule"""
    terms = {}
    for literal in when.replace(" ", "").split("&"):
        terms[literal.lstrip("!")] = not literal.startswith("!")
    return duty(terms)


def output_owners(level):
    """net name at the level -> instance whose module drives it through an output port"""
    text = open(f"rtl/{level}.sv").read()
    owners = {}
    for module, instance, body in re.findall(r"\n\s*(swf_\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\((.*?)\);", text, re.S):
        try:
            source = open(f"rtl/{module}.sv").read()
        except OSError:
            continue
        outputs = set(re.findall(r"output\s+(?:logic|wire)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)*(\w+)", source))
        for port, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            if port in outputs:
                for name in re.findall(r"[A-Za-z_]\w*", expression):
                    owners[name] = instance
    return owners


def unit_of_name(level, name, owners):
    clean = name.replace("\\", "")
    parts = clean.split(".")
    if level == "swf_port":
        if parts[0] in ("framer", "route", "ingress", "egress") and len(parts) > 1:
            if parts[0] in ("ingress", "egress") and len(parts) > 2:
                sub = re.sub(r"\[\d+\]", "[]", parts[1])
                return f"{parts[0]}.{sub}"
            return parts[0] + " (own)" if parts[0] in ("ingress", "egress") else parts[0]
    elif parts[0].startswith("u_") and len(parts) > 1:
        return parts[0]
    base = re.sub(r"(\[\d+\])*_reg(_\d+)?$", "", clean)
    if base != clean and base in owners:
        owner = owners[base]
        return owner
    return None


def label_units(level, net_list, insts):
    """unit of every cell: by name, else by the cells it drives, else by its drivers"""
    owners = output_owners(level)
    units = {}
    for name, (master, *_rest) in insts.items():
        kind = classify(name, master)
        if kind is None or kind[0] in ("clock tree", "filler", "antenna diodes"):
            continue
        unit = unit_of_name(level, name, owners)
        if unit:
            units[name] = unit
    open_cells = [name for name, (master, *_r) in insts.items()
                  if name not in units and (classify(name, master) or ("",))[0] not in ("", "clock tree", "filler", "antenna diodes")]
    for direction in ("forward", "backward"):
        changed = True
        while changed:
            changed = False
            for name in open_cells:
                if name in units:
                    continue
                votes = collections.Counter()
                if direction == "forward":
                    for net in net_list.outputs[name].values():
                        for load, _pin in net_list.loads.get(net, []):
                            if load in units:
                                votes[units[load]] += 1
                else:
                    for net in net_list.inputs[name].values():
                        driver = net_list.driver.get(net)
                        if driver and driver[0] in units:
                            votes[units[driver[0]]] += 1
                if votes:
                    units[name] = votes.most_common(1)[0][0]
                    changed = True
    return units


def gated(net_list, insts, inst):
    """clock gate above a register's clock pin, if any"""
    net = net_list.inputs[inst].get("CLK")
    seen = set()
    while net and net not in seen:
        seen.add(net)
        driver = net_list.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return None
        master = insts[driver[0]][0]
        if "lgcp" in master:
            return driver[0]
        net = net_list.inputs[driver[0]].get("A")
    return None


def main():
    level, signoff, dump = sys.argv[1:4]
    insts, pins, ports = read_dump(dump, connections=True)
    net_list = Netlist(insts, pins, ports)
    power = {}
    with open(f"{signoff}/power/instances.tsv") as file:
        next(file)
        for line in file:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    activity = activities(f"{signoff}/activity/activity.tcl")
    total = sum(p[4] for p in power.values())
    leakage = sum(p[3] for p in power.values())
    known_names = {n.replace("\\", "") for n in insts}
    missing = [name for name in power if name.replace("\\", "") not in known_names]
    print(f"== {level}: {len(power)} instances, {total * 1e3:.3f} mW, leakage {leakage * 1e3:.3f} mW, "
          f"{len(missing)} power rows without a cell in the database")

    names = {name.replace("\\", ""): name for name in insts}
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for row_name, (cell, internal, switching, leak, whole) in power.items():
        name = names.get(row_name.replace("\\", ""), row_name)
        master = insts.get(name, (cell,))[0]
        kind = classify(name, master)
        if kind is None:
            group = "partitions (swf_port)" if master == "swf_port" else "SRAMs"
        elif kind[0] == "clock tree":
            group = "clock: " + kind[1]
        elif kind[0] == "clock gates":
            group = "clock: clock gates"
        else:
            group = kind[0]
        entry = groups[group]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leak
        entry[3] += whole
        entry[4] += 1
    print(f"{'class':48} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>6}")
    for group, (internal, switching, leak, whole, count) in sorted(groups.items(), key=lambda item: -item[1][3]):
        print(f"{group:48} {count:6} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leak * 1e3:9.4f} {whole * 1e3:9.3f} {whole / total:6.1%}")
    clock = [v for g, v in groups.items() if g.startswith("clock:")]
    print(f"{'clock network in all':48} {sum(v[4] for v in clock):6} {sum(v[0] for v in clock) * 1e3:9.3f} "
          f"{sum(v[1] for v in clock) * 1e3:9.3f} {sum(v[2] for v in clock) * 1e3:9.4f} {sum(v[3] for v in clock) * 1e3:9.3f} "
          f"{sum(v[3] for v in clock) / total:6.1%}")
    print("The switching power of a net is counted at its driver, so the clock buffers' switching power is that of "
          "the trunk and leaf wires and of the register, gate and SRAM clock pins they drive; the registers' internal "
          "power holds their clock pins' own internal energy.")

    # by unit
    units = label_units(level, net_list, insts)
    by_unit = collections.defaultdict(lambda: collections.Counter())
    for row_name, (cell, internal, switching, leak, whole) in power.items():
        name = names.get(row_name.replace("\\", ""), row_name)
        master = insts.get(name, (cell,))[0]
        kind = classify(name, master)
        if kind is None:
            unit = row_name.split(".")[0] if master == "swf_port" else unit_of_name(level, name, {}) or "?"
            column = "macro"
        elif kind[0] in ("clock tree", "clock gates"):
            unit = "clock network"
            column = "clock"
        elif kind[0] in ("filler", "antenna diodes"):
            unit = "filler and diodes"
            column = "other"
        else:
            unit = units.get(name, "unassigned")
            column = {"registers": "registers", "logic": "logic"}.get(kind[0], "buffers and ties")
        by_unit[unit][column] += whole
        by_unit[unit]["total"] += whole
    print(f"\n{'unit':28} {'registers':>9} {'logic':>9} {'buf+ties':>9} {'macro':>9} {'clock':>9} {'total mW':>9} {'share':>6}")
    for unit, values in sorted(by_unit.items(), key=lambda item: -item[1]["total"]):
        print(f"{unit:28} {values['registers'] * 1e3:9.3f} {values['logic'] * 1e3:9.3f} {values['buffers and ties'] * 1e3:9.3f} "
              f"{values['macro'] * 1e3:9.3f} {values['clock'] * 1e3:9.3f} {values['total'] * 1e3:9.3f} {values['total'] / total:6.1%}")
    print("Cells without a unit in their name take the unit of most of the cells that they drive, else of their drivers; "
          "registers named after a port of the level take the unit whose output drives that net.")

    # clock gates
    print("\nclock gates: GATE duty (fraction of cycles enabled), cells under each gate")
    covered = collections.Counter()
    ungated = []
    registers = [name for name, (master, *_r) in insts.items() if (classify(name, master) or ("",))[0] == "registers"]
    for name in registers:
        gate = gated(net_list, insts, name)
        if gate:
            covered[gate] += 1
        else:
            ungated.append(name)
    gates = sorted(name for name, (master, *_r) in insts.items() if "slgcp" in master)
    duties = []
    for gate in gates:
        duty = activity.get(gate.replace("\\", "") + ".GATE", (None, None))[1]
        duties.append(duty)
        print(f"  {gate.replace(chr(92), ''):50} {duty if duty is not None else 'none':>10} {covered[gate]:5}")
    known = [d for d in duties if d is not None]
    weighted = sum(activity.get(g.replace("\\", "") + ".GATE", (0, 0))[1] * covered[g] for g in gates)
    print(f"  {len(gates)} gates, duty mean {sum(known) / len(known):.4f}, min {min(known):.4f}, max {max(known):.4f}; "
          f"register-weighted mean {weighted / max(1, sum(covered.values())):.4f} over {sum(covered.values())} registers")
    register_power = sum(power[r.replace("\\", "")][4] for r in registers)
    ungated_power = sum(power[r.replace("\\", "")][4] for r in ungated)
    print(f"registers under no clock gate: {len(ungated)} of {len(registers)}, "
          f"{ungated_power * 1e3:.3f} of {register_power * 1e3:.3f} mW of register power ({ungated_power / register_power:.1%})")

    # SRAMs
    srams = sorted(name for name, (master, *_r) in insts.items() if master.startswith("RM_IHPSG13"))
    if srams:
        print("\nSRAM enables: duty of A_MEN, A_WEN, A_REN; sign-off internal power")
    kit = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    for sram in srams:
        key = sram.replace("\\", "")
        duty = {pin: activity.get(f"{key}.{pin}", (0, 0))[1] for pin in ("A_MEN", "A_WEN", "A_REN")}
        energies = clock_energies(f"{kit}/{insts[sram][0]}_typ_1p20V_25C.lib")

        # independent enables, as the power command evaluates the when conditions
        def independent(terms):
            result = 1.0
            for pin, high in terms.items():
                result *= duty[pin] if high else 1 - duty[pin]
            return result

        # the enables as the workload drives them: A_MEN exactly when A_WEN or A_REN, never both
        def exclusive(terms):
            if terms == {"A_MEN": True, "A_WEN": True, "A_REN": False}:
                return duty["A_WEN"]
            if terms == {"A_MEN": True, "A_WEN": False, "A_REN": True}:
                return duty["A_REN"]
            if terms == {"A_MEN": False, "A_WEN": False, "A_REN": False}:
                return 1 - duty["A_MEN"]
            return 0.0

        modelled = sum(condition_probability(w, independent) * e for w, e in energies.items())
        actual = sum(condition_probability(w, exclusive) * e for w, e in energies.items())
        print(f"  {key:32} MEN {duty['A_MEN']:.4f} WEN {duty['A_WEN']:.4f} REN {duty['A_REN']:.4f} "
              f"WEN+REN {duty['A_WEN'] + duty['A_REN']:.4f}  internal {power[key][1] * 1e3:.3f} mW; "
              f"A_CLK {modelled:.2f} pJ a cycle with independent enables ({modelled * 1e-12 * FREQUENCY * 1e3:.3f} mW), "
              f"{actual:.2f} pJ with exclusive ones ({actual * 1e-12 * FREQUENCY * 1e3:.3f} mW)")


if __name__ == "__main__":
    main()
