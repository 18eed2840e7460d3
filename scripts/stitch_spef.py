#!/usr/bin/env python3
"""Join the parasitics of nets that cross a partition's edge.

usage: stitch_spef.py TOP_SPEF PARTITION_SPEF PARTITION_CELL OUT_SPEF OUT_TOP_SPEF OUT_PARTITION_SPEF

Each level's SPEF holds its own piece of a net that crosses the partition's
edge: the top's wire ends at the partition's pin, and the partition's wire at
its port. OpenSTA times a net from its driver's parasitics alone, so in flat
timing each such net lost the wire and the pins of the other level: a
partition output saw neither the top's wire nor its loads, and came out fast
and sharp (at make signoff of be7c4f3, 0.121 ns for a sg13g2_buf_2 that
drives about 0.12 pF in the two pieces).

This writes one D_NET for each crossing net, with every piece of it: the
top's, and that of each partition instance whose pin the top's net reaches.
The partition pin and the partition's port become one internal node. The
net takes the name of the level that drives it, so that it replaces the
driver's own piece when read after both SPEFs (read_spef without -path).
Coupling capacitors are grounded on the net's own node, as OpenSTA's
read_spef does by default. Names are written in full, without a name map.
"""

import sys
from collections import defaultdict


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.nets = []
        self.read()

    def read(self):
        section = None
        net = None
        with open(self.path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line or line.startswith("//"):
                    continue
                words = line.split()
                key = words[0]
                if key == "*NAME_MAP":
                    section = "names"
                    continue
                if key == "*PORTS":
                    section = "ports"
                    continue
                if key == "*D_NET":
                    net = {"name": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": []}
                    self.nets.append(net)
                    section = None
                    continue
                if key in ("*CONN", "*CAP", "*RES"):
                    section = key[1:].lower()
                    continue
                if key == "*END":
                    net = None
                    section = None
                    continue
                if key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT",
                           "*L_UNIT", "*DESIGN", "*SPEF", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
                           "*DESIGN_FLOW", "*GROUND_NETS", "*POWER_NETS"):
                    self.header[key] = words[1:]
                    continue
                if section == "names":
                    self.names[words[0]] = words[1]
                elif section == "ports":
                    pass
                elif net is not None and section == "conn":
                    if key not in ("*P", "*I"):
                        raise SystemExit(f"{self.path}:{number}: connection line not understood: {line}")
                    net["conn"].append(words)
                elif net is not None and section == "cap":
                    if len(words) == 3:
                        net["cap"].append((words[1], None, float(words[2])))
                    elif len(words) == 4:
                        net["cap"].append((words[1], words[2], float(words[3])))
                    else:
                        raise SystemExit(f"{self.path}:{number}: capacitor line not understood: {line}")
                elif net is not None and section == "res":
                    if len(words) != 4:
                        raise SystemExit(f"{self.path}:{number}: resistor line not understood: {line}")
                    net["res"].append((words[1], words[2], float(words[3])))
                else:
                    raise SystemExit(f"{self.path}:{number}: line not understood: {line}")
        for key in ("*DIVIDER", "*DELIMITER", "*C_UNIT", "*R_UNIT"):
            if key not in self.header:
                raise SystemExit(f"{self.path}: no {key} line")
        if self.header["*DIVIDER"] != ["/"] or self.header["*DELIMITER"] != [":"]:
            raise SystemExit(f"{self.path}: divider / and delimiter : expected")

    def name(self, token):
        """A token with its name-map index replaced."""
        if not token.startswith("*"):
            return token
        index, sep, rest = token.partition(":")
        if index not in self.names:
            raise SystemExit(f"{self.path}: {index} is not in the name map")
        return self.names[index] + sep + rest


def copy_without(source, target, nets):
    """Copy a SPEF without the D_NET blocks of the named nets."""
    skipping = False
    dropped = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            if line.startswith("*D_NET "):
                skipping = line.split()[1] in nets
                dropped += skipping
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    if dropped != len(nets):
        raise SystemExit(f"{source}: {dropped} of {len(nets)} joined nets found to leave out")


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__.split("\n\n")[1])
    top = Spef(sys.argv[1])
    part = Spef(sys.argv[2])
    cell = sys.argv[3]
    out_path = sys.argv[4]
    out_top = sys.argv[5]
    out_part = sys.argv[6]
    for key in ("*C_UNIT", "*R_UNIT", "*T_UNIT"):
        if top.header.get(key) != part.header.get(key):
            raise SystemExit(f"the two SPEFs differ in {key}: {top.header.get(key)} against {part.header.get(key)}")

    # the partition's nets by port
    port_nets = {}
    for net in part.nets:
        for words in net["conn"]:
            if words[0] == "*P":
                port_nets.setdefault(words[1], []).append(net)

    # members: ("top", net) and ("part", instance, net), joined through the
    # partition pins that the top's nets reach
    parent = {}

    def find(key):
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    def union(a, b):
        parent.setdefault(a, a)
        parent.setdefault(b, b)
        a, b = find(a), find(b)
        if a != b:
            parent[b] = a

    members = {}
    missing_ports = []
    instances = set()
    for index, net in enumerate(top.nets):
        for words in net["conn"]:
            if words[0] != "*I" or "*D" not in words or words[words.index("*D") + 1] != cell:
                continue
            instance, _, port = top.name(words[1]).partition(":")
            instances.add(instance)
            key_top = ("top", index)
            members[key_top] = ("top", None, net)
            parent.setdefault(key_top, key_top)
            nets = port_nets.get(port, [])
            if not nets:
                missing_ports.append(f"{instance}:{port}")
            for pnet in nets:
                key_part = ("part", instance, pnet["name"])
                members[key_part] = ("part", instance, pnet)
                union(key_top, key_part)
                # a partition net with more ports reaches other top nets
                for other in pnet["conn"]:
                    if other[0] == "*P" and other[1] != port:
                        junction_owner = (instance, other[1])
                        parent.setdefault(("pin",) + junction_owner, ("pin",) + junction_owner)
                        union(key_part, ("pin",) + junction_owner)
            parent.setdefault(("pin", instance, port), ("pin", instance, port))
            union(key_top, ("pin", instance, port))

    # a partition net joined in one instance leaves the partition's SPEF for
    # all of them, so an instance whose pin the top leaves open keeps it alone
    joined_part = set()
    for key in members:
        if key[0] == "part":
            joined_part.add(key[2])
    for pname in joined_part:
        pnet = next(net for net in part.nets if net["name"] == pname)
        for instance in instances:
            key = ("part", instance, pname)
            if key not in members:
                members[key] = ("part", instance, pnet)
                parent[key] = key
    groups = defaultdict(list)
    for key in parent:
        groups[find(key)].append(key)

    written = 0
    conflicts = []
    with open(out_path, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n')
        out.write(f'*DESIGN {" ".join(top.header.get("*DESIGN", ["top"]))}\n')
        date = " ".join(top.header.get("*DATE", ['""']))
        out.write(f"*DATE {date}\n")
        out.write('*VENDOR "Sablefish-SWF"\n')
        out.write('*PROGRAM "stitch_spef.py"\n')
        out.write('*VERSION "1"\n')
        out.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        out.write("*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n")
        for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
            if key in top.header:
                out.write(f"{key} {' '.join(top.header[key])}\n")
        out.write("\n")

        for root in sorted(groups, key=str):
            keys = [key for key in groups[root] if key in members]
            if not keys:
                continue
            pieces = [members[key] for key in sorted(keys, key=lambda key: (key[0], str(key[1:])))]

            # the net's name comes from its driver's level
            def pin_name(level, instance, spef, token):
                name = spef.name(token)
                return name if level == "top" else f"{instance}/{name}"

            drivers = []
            for level, instance, net in pieces:
                spef = top if level == "top" else part
                for words in net["conn"]:
                    if words[0] == "*I" and words[2] == "O":
                        if level == "top" and "*D" in words and words[words.index("*D") + 1] == cell:
                            continue
                        drivers.append((level, instance, net))
                    elif words[0] == "*P" and level == "top" and words[2] == "I":
                        drivers.append((level, instance, net))
            if len(drivers) > 1:
                conflicts.append(pin_name(drivers[0][0], drivers[0][1], top if drivers[0][0] == "top" else part,
                                          drivers[0][2]["name"]))
            # OpenSTA looks a driver's parasitics up on the highest net it
            # reaches, which is the top's net, wherever the driver sits
            tops = [piece for piece in pieces if piece[0] == "top"]
            if len(tops) > 1:
                raise SystemExit(f"two top nets joined through a partition: {top.name(tops[0][2]['name'])}, "
                                 f"{top.name(tops[1][2]['name'])}")
            if tops:
                name = top.name(tops[0][2]["name"])
            else:
                level, instance, net = pieces[0]
                name = pin_name(level, instance, part, net["name"])

            junctions = {}
            caps = defaultdict(float)
            conn = []
            resistors = []
            for offset, (level, instance, net) in enumerate(pieces):
                spef = top if level == "top" else part
                own = net["name"]
                pins = {}
                for words in net["conn"]:
                    token = words[1]
                    if level == "top":
                        if words[0] == "*I" and "*D" in words and words[words.index("*D") + 1] == cell:
                            inst, _, port = spef.name(token).partition(":")
                            junction = junctions.setdefault((inst, port), f"{name}:{900000 + len(junctions)}")
                            pins[token] = junction
                            continue
                        pins[token] = spef.name(token)
                        conn.append([words[0], spef.name(token)] + words[2:])
                    else:
                        if words[0] == "*P":
                            junction = junctions.setdefault((instance, token), f"{name}:{900000 + len(junctions)}")
                            pins[token] = junction
                            continue
                        pins[token] = f"{instance}/{spef.name(token)}"
                        conn.append(["*I", f"{instance}/{spef.name(token)}"] + words[2:])

                def node(token):
                    if token in pins:
                        return pins[token]
                    index, sep, rest = token.partition(":")
                    if sep and index == own:
                        if not rest.isdigit():
                            raise SystemExit(f"{spef.path}: internal node {token} has no number")
                        return f"{name}:{(offset + 1) * 100000 + int(rest)}"
                    return None

                for first, second, value in net["cap"]:
                    a = node(first)
                    b = node(second) if second is not None else None
                    if second is None and a is None:
                        raise SystemExit(f"{spef.path}: ground capacitor on {first}, outside net {own}")
                    if a is not None:
                        caps[a] += value
                    elif b is not None:
                        caps[b] += value
                for first, second, value in net["res"]:
                    a, b = node(first), node(second)
                    if a is None or b is None:
                        raise SystemExit(f"{spef.path}: resistor {first} {second} leaves net {own}")
                    resistors.append((a, b, value))

            out.write(f"*D_NET {name} {sum(caps.values()):.6g}\n*CONN\n")
            for words in conn:
                out.write(" ".join(words) + "\n")
            out.write("*CAP\n")
            for number, (node_name, value) in enumerate(sorted(caps.items()), 1):
                out.write(f"{number} {node_name} {value:.6g}\n")
            out.write("*RES\n")
            for number, (a, b, value) in enumerate(resistors, 1):
                out.write(f"{number} {a} {b} {value:.6g}\n")
            out.write("*END\n\n")
            written += 1

    # the levels' SPEFs without the joined pieces
    dropped_top = {members[key][2]["name"] for key in members if key[0] == "top"}
    copy_without(top.path, out_top, dropped_top)
    copy_without(part.path, out_part, joined_part)

    print(f"stitched {written} nets across {len(instances)} instances of {cell}, "
          f"from {len(dropped_top)} top nets and {len(joined_part)} partition nets")
    if missing_ports:
        print(f"partition pins without a net in {part.path}: {len(missing_ports)}, first {missing_ports[:3]}")
    if conflicts:
        raise SystemExit(f"{len(conflicts)} stitched nets with more than one driver, first {conflicts[:3]}")
    if written == 0:
        raise SystemExit("no net crosses a partition's edge")


if __name__ == "__main__":
    main()
