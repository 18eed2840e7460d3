Drawn spacing of the trunks
===========================

The long-life rule routes every trunk on Metal4 and Metal5 at 0.40 um width and 0.42 um spacing. Until this record, the trunk reports judged layers and width only, and the spacing column of the trunk document gave the spacing of the routing rule that each net carries. Both reports now measure the drawn spacing on the final database (``scripts/trunk_spacing.tcl``, a236720 and 992b38c): every Metal4 and Metal5 shape of a trunk, wire or via pad, is measured edge to edge (corner to corner where the shapes do not overlap in either direction) to the nearest shape on the same layer that belongs to another net or to none. That covers the wires and vias of every other net, trunks included, supply wires and vias, block pins, and the pins and obstructions of every cell with Metal4 or Metal5 geometry (the SRAMs in the partition, the partition abstracts at the top). A trunk with any such distance under 0.42 um outside the 8 um pin access is off the rule. The nearest shape within the pin access is reported apart and not judged. Shapes more than 2 um apart are not measured. The measurement takes about 8 s a level.

The damage test of each level draws a signal wire 0.21 um beside the longest Metal4 or Metal5 wire of one trunk on a copy of the database (``tests/cases/trunk_damage.tcl``, ``tests/cases/top_trunks_damage.tcl``). On a copy of the partition's final database below, the report gave ``spacing 0.210 um on Metal5 at (809.52, 586.21) to spacing_probe`` for ``clknet_0_clk_regs``, failed, and matched every line of ``tests/cases/trunk_damage.expected``. ``make top-trunks-negative`` no longer fails on a clean database, which prints no list of trunks off the rule.

The current flow
----------------

``make port-gds top-gds top-abstract THREADS=8`` at d63ff11 (the flow of release 1.1) from an empty build, 15:47 to 16:48 UTC, reproduced release 1.1: the same trunk lengths (partition Metal4 28,929.76 um, Metal5 42,388.00 um), and flat timing on the flow's own extraction gave the same 0.640 ns skew and 3.663 ns insertion at slow as runs/028.

.. list-table:: drawn spacing on the final databases of that build
   :header-rows: 1

   * - level
     - trunks under 0.42 um
     - nearest outside the pin access
     - nearest signal wire
     - nearest within the pin access
   * - ``swf_port``
     - 0 of 507
     - 0.420 um on Metal5 to VDD and VSS (8 trunks), then 0.430 um to other trunks
     - 0.475 um (``ingress.queues.words[42]`` beside ``clknet_6_15_0_clk_regs``)
     - 0.323 um on Metal4, ``clknet_6_41_0_clk_regs`` to ``net15611``
   * - ``swf_top``
     - **1 of 293**
     - **0.398 um** on Metal5 at (1831.59, 764.56), ``clknet_0_u_counters.g_counter[10].counter_clk`` to ``_10670_``
     - the same
     - 0.000 um on Metal5, ``clock_u_port0`` to the obstruction of ``u_port0``

The trunk drawing keeps 0.42 um from the supply stripes, the SRAMs and block pins and from the trunks drawn before, and those distances hold after routing. The router is the cause of the top's fault. The shapes at the place:

::

    _10670_     Metal5  1831.780 763.880 1831.980 764.500   jog across the preferred direction
    _10670_     Metal5  1831.780 764.300 1832.260 764.500   landing of its Via4 at 1832.0, 764.4
    trunk       Metal5  1785.400 764.620 1831.400 765.020   end of a Metal5 run
    trunk       Metal4  1831.000 747.820 1831.400 776.780

The jog's corner lies 0.38 um across and 0.12 um up from the trunk's corner, 0.398 um apart. Through detailed routing the trunks are held as special nets (``flow/trunk_wires.tcl``), and a special net carries no routing rule, so the detailed router keeps from them only the layer's own spacing (0.21 um here). In the partition no signal wire came nearer than 0.475 um, but nothing in the flow held it there. The 0.000 um within the top's pin access is the trunk's landing on the partition's Metal5 clock pin, which lies inside the abstract's obstruction of the whole outline (``flow/top_abstract.tcl``).

The fix
-------

992b38c gives every held Metal4 and Metal5 run outside the pin access a routing obstruction 0.21 um wider on every side, made with the hold after global route and removed when the trunks are given back. Every other wire must keep at least 0.21 um from the obstruction, so at least 0.42 um from the trunk. The release of the trunks fails if an obstruction of a held trunk is missing. Global route does not see the obstructions, since the trunks are held after it.

Trials, each on a copy of its level's trunk database of the build above, in a folder of its own, with the fix:

- partition, ``make port-gds THREADS=6`` from global route (17:00 to 17:15 UTC): 2,072 obstructions;
- top, ``make top-gds THREADS=8`` from global route with the partition's abstract of the build above (16:57 to 17:25 UTC): 1,675 obstructions.

.. list-table:: before and after, final databases (timing from each stage's own extraction)
   :header-rows: 1

   * - figure
     - partition before
     - partition after
     - top before
     - top after
   * - trunks under 0.42 um
     - 0
     - 0
     - 1 (0.398 um)
     - 0
   * - nearest outside the pin access
     - 0.420 um (VDD, VSS)
     - 0.420 um (VDD, VSS)
     - 0.398 um (``_10670_``)
     - 0.430 um (trunk to trunk)
   * - nearest signal wire
     - 0.475 um
     - 0.460 um
     - 0.398 um
     - 0.457 um
   * - detailed route violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - detailed route wire (um)
     - 1,893,444
     - 1,893,470
     - 2,309,353
     - 2,308,588
   * - detailed route time (s)
     - 654 (8 threads)
     - 944 (6 threads, shared)
     - 1,047 (8 threads)
     - 1,104 (8 threads, shared)
   * - setup, hold at the final stage (ns)
     - +0.17, +0.01
     - +0.21, +0.02
     - +0.46, +0.05
     - +0.46, +0.05

Not run on the trials: the sign-off command, so layout DRC, LVS, slew and the sign-off's own extraction are judged only in the whole run.
