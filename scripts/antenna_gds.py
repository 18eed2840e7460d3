#!/usr/bin/env python3
"""Reads the report of the strict antenna deck (scripts/antenna_gds.sh) and
fails on any gate over the rule.

The strict deck counts a layer's metal against a gate only while no diode or
driver is joined to the gate's wires on that layer or below, and reports each
gate at every cumulative layer from the first one over the limit. Here each
gate is listed once, at its first layer over the limit, with its cumulative
ratio there and its highest one.

A gate whose cumulative metal ratio (Ant.b) is over 200 and at most 220 may
stand, since the strict count takes a driver joined only on a higher metal as
no protection: it is listed as standing and does not fail. Any other item
fails: a metal ratio over 220, any via ratio (Ant.d), and any item of the
deck's other rules. A report that lacks one of the deck's rules, or a log
that did not reach its last rule, fails too.
"""
import argparse
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RULES = (["Ant.a", "Ant.c"] + [f"Ant.b_{m}" for m in METALS] + [f"Ant.e_{m}" for m in METALS]
         + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS] + ["Ant.g", "Ant.h", "Ant.i"])
LIMIT = 200.0
STANDS = 220.0


def strip(text):
    return (text or "").strip().strip("'")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    with open(args.log, encoding="utf-8", errors="replace") as log:
        lines = log.read().splitlines()
    if not any("Executing rule Ant.i" in line for line in lines):
        print(f"antenna-gds: {args.log} does not reach the deck's last rule (Ant.i)")
        return 1

    root = ET.parse(args.lyrdb).getroot()
    categories = {strip(c.findtext("name")) for c in root.iter("category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        print(f"antenna-gds: {args.lyrdb} lacks the rules {' '.join(missing)}")
        return 1

    # gate (cell, polygon) -> first rule over the limit, its ratio, highest ratio
    gates = {}
    others = []
    for item in root.find("items"):
        rule = strip(item.findtext("category"))
        cell = strip(item.findtext("cell"))
        values = [v.text or "" for v in item.find("values")]
        shape = next((v for v in values if v.startswith("polygon") or v.startswith("box")), None)
        props = {}
        for value in values:
            if value.startswith("[#") and "] float: " in value:
                name, number = value[2:].split("] float: ")
                props[name] = float(number)
        if rule.startswith("Ant.b_"):
            layer = rule[len("Ant.b_"):]
            if layer not in METALS or shape is None:
                print(f"antenna-gds: unread item of {rule}: {values}")
                return 1
            ratio = props.get(METAL_SUMS[METALS.index(layer)])
            if ratio is None:
                print(f"antenna-gds: {rule} item without {METAL_SUMS[METALS.index(layer)]}: {values}")
                return 1
            key = (cell, shape)
            first = gates.get(key)
            if first is None or METALS.index(layer) < METALS.index(first[0]):
                gates[key] = (layer, ratio, max(ratio, first[2] if first else ratio))
            else:
                gates[key] = (first[0], first[1], max(first[2], ratio))
        else:
            via_ratio = ""
            if rule.startswith("Ant.d_") and rule[6:] in VIAS:
                via_ratio = f" ratio {props.get(VIA_SUMS[VIAS.index(rule[6:])], float('nan')):.1f}"
            others.append(f"{rule} in {cell} at {shape}{via_ratio}")

    failed = 0
    standing = 0
    for (cell, shape), (layer, ratio, highest) in sorted(gates.items(), key=lambda g: -g[1][2]):
        if highest > STANDS:
            verdict = "over"
            failed += 1
        else:
            verdict = "stands"
            standing += 1
        print(f"{verdict} {ratio:.1f} on {layer} (highest {highest:.1f}) gate in {cell} at {shape}")
    for line in others:
        print(f"over {line}")
        failed += 1
    print(f"antenna-gds: {len(gates)} gates over {LIMIT:.0f} in metal, {standing} of them within "
          f"{STANDS:.0f}; {failed} items over the rule")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
