"""Writes a small GDS with three gates, each behind a 200 um Metal2 wire, for
the negative case of make antenna-gds (tests/cases/antenna_gds_damage.expected).

- bare: no diode on the net. Over the rule on Metal2 in the kit's deck and in
  the strict one.
- diode_m2: a diode joined to the wire on Metal2. Within the rule in both.
- diode_m3: a diode joined to the wire only through Metal3. The kit's deck
  passes it, since the net has a diode; the strict one counts the Metal2 wire
  against the gate alone and must report it.

Run: $PYTHON_EXE tests/cases/antenna_gds_damage.py OUT.gds
"""
import sys

import klayout.db as kdb

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (
    (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0))

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_damage")
layers = {spec: layout.layer(*spec) for spec in
          (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3)}


def box(spec, x0, y0, x1, y1):
    top.shapes(layers[spec]).insert(kdb.DBox(x0, y0, x1, y1))


def gate_with_wire(x, y):
    """A gate of 0.13 um2 whose poly is contacted and taken up to a Metal2
    wire of 200 x 0.2 um (40 um2, a ratio of about 310). Returns the point at
    the wire's far end."""
    box(ACTIV, x, y, x + 2.0, y + 1.0)
    box(GATPOLY, x + 0.935, y - 0.3, x + 1.065, y + 1.3)
    box(GATPOLY, x + 0.75, y + 1.3, x + 1.25, y + 1.8)
    box(CONT, x + 0.92, y + 1.47, x + 1.08, y + 1.63)
    box(METAL1, x + 0.8, y + 1.35, x + 1.2, y + 1.75)
    box(VIA1, x + 0.905, y + 1.455, x + 1.095, y + 1.645)
    box(METAL2, x + 0.9, y + 1.45, x + 200.9, y + 1.65)
    return x + 200.9, y + 1.55


def diode(x, y):
    """An n+ diode of 1 um2 with its contact up to a Metal1 pad and a Via1 to
    Metal2, centred at (x, y)."""
    box(ACTIV, x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    box(CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box(METAL1, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    box(VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


# bare
gate_with_wire(0.0, 0.0)

# diode_m2: the diode's Metal2 pad lies on the wire's end
end_x, end_y = gate_with_wire(0.0, 20.0)
diode(end_x - 0.1, end_y + 3.0)
box(METAL2, end_x - 0.3, end_y - 0.1, end_x + 0.1, end_y + 3.2)

# diode_m3: the diode's own Metal2 pad is apart from the wire, and Metal3
# bridges the two with a Via2 at each end
end_x, end_y = gate_with_wire(0.0, 40.0)
diode(end_x + 3.0, end_y)
box(METAL2, end_x + 2.8, end_y - 0.2, end_x + 3.2, end_y + 0.2)
box(METAL2, end_x - 0.4, end_y - 0.1, end_x, end_y + 0.1)
box(VIA2, end_x - 0.295, end_y - 0.095, end_x - 0.105, end_y + 0.095)
box(VIA2, end_x + 2.905, end_y - 0.095, end_x + 3.095, end_y + 0.095)
box(METAL3, end_x - 0.4, end_y - 0.2, end_x + 3.2, end_y + 0.2)

layout.write(sys.argv[1])
