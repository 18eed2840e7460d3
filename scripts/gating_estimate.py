#!/usr/bin/env python3
"""Power that a clock gate would save on each ungated register group, against its cost.

    scripts/gating_estimate.py GROUPS FIGURES...

GROUPS is the table of make register-loads, FIGURES the figures of
scripts/register_clock_power.py for each level.
"""

import collections
import csv
import math
import sys

RATES = (0.03, 0.3)


def read_figures(paths):
    figures = collections.defaultdict(dict)
    for path in paths:
        with open(path) as file:
            for row in csv.DictReader(file, delimiter="\t"):
                figures[(row["level"], row["clock"])][row["figure"]] = float(row["value"])
    return figures


def need(figures, level, clock, name):
    value = figures.get((level, clock), {}).get(name)
    if value is None:
        sys.exit(f"gating estimate: no figure {name} for {level} {clock}")
    return value


class Model:
    """per register and per gate power (uW) of one level and clock"""

    def __init__(self, figures, level, clock):
        self.clock_pin = need(figures, level, clock, "clock_pin_uw")
        self.leaf = need(figures, level, clock, "leaf_share_uw")
        self.trunk_load = need(figures, level, clock, "trunk_load_uw")
        scale = need(figures, level, clock, "clock_rate")
        # the gates and their branches were measured on clk alone
        self.gate_fixed = need(figures, level, "-", "gate_fixed_uw") * scale
        self.gate_per_rate = need(figures, level, "-", "gate_per_rate_uw") * scale
        self.branch = need(figures, level, "-", "branch_per_register_uw") * scale
        self.enable_load = need(figures, level, "-", "enable_load_uw")
        self.mux = need(figures, level, "-", "mux_uw")

    def saving(self, width, rate, muxes):
        return width * (1 - rate) * (self.clock_pin + self.leaf) + (width * self.mux if muxes else 0.0)

    def cost(self, width, rate):
        gate = self.gate_fixed + self.gate_per_rate * rate
        return gate + self.enable_load + self.trunk_load + width * rate * self.branch

    def break_even(self, rate, muxes):
        gain = (1 - rate) * (self.clock_pin + self.leaf) + (self.mux if muxes else 0.0) - rate * self.branch
        if gain <= 0:
            return None
        fixed = self.cost(0, rate)
        return max(1, math.ceil(fixed / gain))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    figures = read_figures(sys.argv[2:])
    with open(sys.argv[1]) as file:
        groups = list(csv.DictReader(file, delimiter="\t"))
    if not groups:
        sys.exit(f"gating estimate: no group in {sys.argv[1]}")

    models = {}
    rows = []
    always = collections.Counter()
    for group in groups:
        level, clock = group["level"], group["clock"]
        if clock == "gated":
            continue
        key = (level, clock)
        if key not in models:
            models[key] = Model(figures, level, clock)
        width = int(group["registers"])
        rate = float(group["load_rate"])
        if rate >= 1.0:
            always[key] += width
            continue
        model = models[key]
        muxes = group["enable"] != "-"
        saving = model.saving(width, rate, muxes)
        cost = model.cost(width, rate)
        rows.append((level, clock, group["signal"], width, rate, saving, cost))

    print("Power of one gate for each ungated group that does not load in every cycle, at typical on the workload (uW).")
    print("saving: width x (1 - load rate) x (clock pin + leaf share) + one enable multiplexer a register")
    print("cost: gate at the load rate + one more load on a clock net above the leaves + one more load on the enable net")
    print("      + the gated branch's buffers above its leaves at the load rate\n")
    print(f"{'level':8} {'clock':5} {'group':44} {'width':>5} {'load':>7} {'saving':>8} {'cost':>7} {'net':>8}")
    totals = collections.defaultdict(lambda: [0, 0, 0.0, 0, 0])
    for level, clock, signal, width, rate, saving, cost in sorted(rows, key=lambda row: row[6] - row[5]):
        net = saving - cost
        print(f"{level:8} {clock:5} {signal:44} {width:5} {rate:7.4f} {saving:8.2f} {cost:7.2f} {net:8.2f}")
        total = totals[(level, clock)]
        total[0] += 1
        total[1] += width
        if net > 0:
            total[2] += net
            total[3] += 1
            total[4] += width

    print("\ntotals by level and clock")
    print(f"{'level':8} {'clock':5} {'groups':>6} {'width':>6} {'paying':>6} {'width':>6} {'net mW':>7} {'loads always':>12}")
    for (level, clock), (count, width, net, paying, paying_width) in sorted(totals.items()):
        print(f"{level:8} {clock:5} {count:6} {width:6} {paying:6} {paying_width:6} {net / 1e3:7.3f} "
              f"{always[(level, clock)]:12}")
    port = sum(net for (level, _clock), (_c, _w, net, _p, _pw) in totals.items() if level == "swf_port")
    top = sum(net for (level, _clock), (_c, _w, net, _p, _pw) in totals.items() if level == "swf_top")
    print(f"top with its four partitions: {(4 * port + top) / 1e3:.3f} mW")

    print("\nsmallest group width for which a gate pays")
    print(f"{'level':8} {'clock':5} {'clock pin':>9} {'leaf':>6} "
          + " ".join(f"{'load ' + str(rate):>10} {'no mux':>7}" for rate in RATES))
    for (level, clock), model in sorted(models.items()):
        widths = []
        for rate in RATES:
            for muxes in (True, False):
                width = model.break_even(rate, muxes)
                widths.append(f"{width if width else 'never':>{10 if muxes else 7}}")
        print(f"{level:8} {clock:5} {model.clock_pin:9.3f} {model.leaf:6.3f} " + " ".join(widths))


if __name__ == "__main__":
    main()
