Antennas in the GDS
===================

The antenna check of the flow and of the sign-off command reads each SRAM pin and, at the top, each partition pin from its LEF or abstract. A net can then break the rule in the GDS, where the metal and the gates inside the macro count, while both checks pass. This record gives the project's own check for it, its result on the partition of release 1.4, and a trial of a flow that gives those nets diodes, which did not reach a GDS.

The check
---------

``make antenna-gds`` (``scripts/antenna_gds.sh``, ``scripts/antenna_gds.py``) runs the kit's antenna deck from ``$PDK_ROOT`` after three edits made at run time into ``build/antenna_gds/LEVEL/strict.drc``: no net counts as protected merely because it has a diode somewhere, and each layer's metal and via ratio counts against a gate only while no diode or driver diffusion of more than 0.16 um2 is joined to the gate's wires on that layer or below. The script stops if one of the edits no longer takes on the kit's deck. ``scripts/antenna_gds.py`` lists each gate once, at its first layer over 200 with its cumulative ratio, and fails on a metal ratio over 220, on any via ratio item and on any item of the other rules; a metal ratio over 200 and at most 220 is listed as standing, since the strict count takes a driver joined only on a higher metal as no protection. A log that does not reach the deck's last rule (Ant.i) or a report that lacks one of the deck's rules fails. ``make signoff`` starts each level's check once its GDS is written, beside the other checks, on one thread each.

The negative case (``make antenna-gds-negative``, part of ``make ci``) writes a GDS of 2 KB with three gates of 0.13 um2, each behind a Metal2 wire of 200 x 0.2 um (``tests/cases/antenna_gds_damage.py``): one bare, one with a diode joined on Metal2, one with a diode joined only through Metal3. The check reported the first and the third at 308.9 on Metal2 and failed, and did not report the second (the lines of ``tests/cases/antenna_gds_damage.expected``). The kit's own deck, run by hand on the same GDS, reported only the bare gate.

Release 1.4's partition
-----------------------

``make port-gds THREADS=8`` at 78945d8 from an empty ``build/`` in this session (27 minutes for all stages), then ``make antenna-gds-port`` with the GDS of that build (326 s, 1.8 GB):

.. list-table::
   :header-rows: 1

   * - gates (two polygons each)
     - cumulative ratio
     - first layer over 200
     - where
     - verdict
   * - x 228.235, y 609 to 612
     - 238.0
     - Metal2
     - inside the route SRAM (``route.route_table.memory``, 104.8 to 341.6 by 565.9 to 684.7 um)
     - over
   * - x 228.235, y 604 to 608
     - 229.9
     - Metal2
     - route SRAM
     - over
   * - x 205.285, y 609 to 612
     - 222.7
     - Metal2
     - route SRAM
     - over
   * - x 205.285, y 604 to 608
     - 219.6
     - Metal2
     - route SRAM
     - stands
   * - x 873.495, y 981 to 985
     - 204.1
     - Metal3
     - inside ``egress.array_low.memory``
     - stands
   * - x 1615.82, y 374 to 378
     - 201.7
     - Metal4
     - logic beside the east edge, not in an SRAM
     - stands

The figures of the three nets over 220 equal those of the three ``A_ADDR`` nets of the route SRAM given for the same commit (238, 230 and 223 on Metal2); this run located the gates inside the route SRAM and did not map them to pins. ``signoff run signoff/swf_port.toml --only antenna`` on the same database passed (1 of 1 items), which is why both levels carry a ``tool:`` row for the antenna check in ``signoff/pending``. The top's GDS was not built or checked in this run.

Trial: diodes before the partition's global route
-------------------------------------------------

On the partition's stages of the build above up to the trunk stage, ``flow/global_route.tcl`` placed an ``sg13g2_antennanp`` beside each input pin (369, as before), beside each gate that an input pin drives (369), and beside each signal input of each SRAM, tied ones included and ``A_CLK`` left to the tree (1,221), in the first row beyond the SRAM's 20 um halo straight across from the pin, and then legalised. The SRAM's LEF gives up to 72 of the 200 on Metal2 behind one input pin (``A_ADDR[3]``, partial metal over gate area), which no wire outside can take back. Global route: setup +0.39 ns and hold +0.06 ns after the repairs (+0.30 and +0.06 in the build of release 1.4), no overflow. Detailed route: no antenna violation by ``check_antennas``, 986 s (783 s).

The ECO did not finish in five runs:

#. The ECO's strong buffer for slow nets failed with RSZ-3006: one of the 15 data nets over 0.9 ns on their extracted wires (6 in release 1.4's build), a scan-enable branch at 1.13 ns, has a clock gate's ``SCE`` among its far loads, and that pin is held.
#. With held loads left on the driver's net, and then with the driver of such a net sized up to ``sg13g2_buf_16`` in place, the setup repair stopped with GRT-0703 (no route segment at a pin) on its first move for ``egress.tx_gate.gate/SCE`` (setup -0.071 ns).
#. With such a net left to ``repair_design`` and not touched, the setup repair stopped with GRT-0703 again at the same endpoint, so the first two edits were not its cause.
#. With the incremental route ended and started again between those buffers and the repair, so that their nets were routed before it, the setup repair stopped the same way. In release 1.4's build the same repair resized two gates at ``ingress.capture_gate.gate/SCE`` and ``egress.tx_gate.gate/SCE`` and ended at +0.026 ns.

A sixth trial left out the diodes beside the gates behind input pins, to see whether they led to the ECO's stop, and ran again from the global route: its detailed route stopped with the partition input net ``xbi_data[52]`` over the antenna rule after four rounds of repair (``check_antennas``), so it did not reach the ECO.

No GDS of this flow was made in this record's runs, so ``make antenna-gds`` was not run on it, and the repository's flow of that time laid the partition and the top out as release 1.4 does. runs/044-release-1-5.rst gives the causes of both ECO stops and the flow that followed.

Not done
--------

The strict check on any top GDS; the layout of the mended flow to GDS and its sign-off; the mapping of each reported gate to its net and pin.
