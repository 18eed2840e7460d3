Straight trunks and the first partition sign-off with drawn trunks
==================================================================

This record follows runs/026-trunks-timed-at-global-route.rst. A whole run at db543dd was started from an empty build and stopped in the partition's ECO stage once a trial of its top showed why the drawn trunks could not close hold there: the trunk stage drew every branch in stairs, with a via every few tracks. The record gives that finding, the change of the search (9b5bea5), the antenna rule that the straight runs then broke and how the stage meets it, the ECO's placement check (dadce66), and ``make signoff`` at dadce66, resumed in a build whose stages to the clock tree came from the start at db543dd, in which **the partition's sign-off passed with all 507 trunks drawn** (SIGNOFF PASS swf_port).

Trunks in stairs
----------------

``make signoff THREADS=13`` from a clean clone of db543dd with an empty ``build/`` (01:25 UTC) drew the partition's trunks in 517 s (125b706's drawing: 507 trunks, 15,703 vias), routed globally in 433 s, and detailed-routed in 1,721 s (first route 0 violations after 7 iterations; 80 nets over the antenna rule; 0 after the repair), where the run of runs/026 had taken 6,229 s; it was stopped in the ECO stage at 02:55 UTC for the change below.

Beside it, a trial top (2 threads, a folder of its own) took the top's clock tree database and the partition's final abstract of the run of runs/026 (e7e78f7) through the trunk stage of db543dd (298 trunks, all drawn in pass 1, 10,301 vias) and global route. Hold after repair was **-0.43 ns** (TNS -1.49 ns) on ``tx3_ready`` into ``u_port3`` and the three other ``tx?_ready`` inputs, with RSZ-0064; before repair -0.43 ns, TNS -104.94 ns. The path at the fast corner (``report_checks -format full_clock_expanded`` on the stage's database, extracted trunks in the estimate):

- the top's registers at 1.698 ns, the partition's ``clk`` pin at 1.210 ns, and the partition's view asks for 0.915 ns of hold at ``tx_ready``; at the slow corner the path had 0.739 ns of setup slack, too little for the delay that hold needs at fast;
- on the way to the partition's pin, the net ``clock_centre14060`` from the top's centre buffer to the four partition clock buffers took **0.401 ns of wire delay and 0.762 ns of transition at the fast corner**, on 0.264 pF;
- that net's drawing (``openroad -python`` over its wire paths): 2,141.2 um of wire in **1,221 straight runs with 611 vias**, climbing diagonally from the centre at x 2,028 um with a Metal4 run of about 3.4 um and a Metal5 run of about 2.9 um each step; its extracted network (``6_trunks.typ.spef``) has 342 resistors summing 13.3 kOhm, mostly 42 to 48 ohm each. The kit's LEF gives each cut 20 ohm, as much as about 80 um of the 0.40 um Metal4.

The cause is in the stage's search (``flow/trunks.tcl``, ``search``). Its estimate counts twice, and each node was queued in the bucket ``max(f, cost + estimate)``: every node reached by a straight run toward the target went into the bucket being expanded, taken last in first out, and a via, which the moves list last, was taken first as soon as the run had gained its 50 units of cost. 9b5bea5 queues each node at its own cost and estimate and lowers the bucket being expanded when a node goes below it; a branch now runs straight and changes layer only to turn or at an obstruction.

.. list-table:: the trunk stage on the clock tree databases above, before and after the change (trials, 2 to 4 threads, folders of their own)
   :header-rows: 1

   * - level
     - drawing
     - Metal4 (um)
     - Metal5 (um)
     - vias Metal4 to Metal5
     - pins without a route
   * - partition (clock tree database of the start at db543dd)
     - 125b706 (that run's own trunk stage)
     - 30,951.9 (runs/026)
     - 43,514.9
     - 15,703
     - 0 after pass 2
   * - partition
     - 9b5bea5
     - 27,835.5
     - 41,655.4
     - 3,270
     - 0 in pass 1
   * - top (clock tree database of runs/026)
     - 125b706
     - 30,473.1
     - 21,840.5
     - 10,301
     - 0 in pass 1
   * - top
     - 9b5bea5
     - 28,980.4
     - 20,343.8
     - 2,730
     - 0 in pass 1

``clock_centre14060`` is now 94 runs. On both new drawings the partition's trunk report (``scripts/report_trunks.tcl``) gives **0 of 507 off the rule**, and a probe of the drawn shapes (an openroad script run by hand, not part of the project, as in runs/026) counts **0** pairs of a trunk's own Metal4 or Metal5 pieces closer than 0.21 um, at both levels. The trial top's global route with the new top drawing and the same partition views gave hold -0.02 ns before repair (TNS -0.03 ns), where it had been -0.43 ns.

The antenna rule on straight runs
---------------------------------

With the straight drawing the trial top's global route stopped in ``repair_antennas`` (ODB-0373: a diode cannot join a kept trunk). ``check_antennas`` on the drawn trunks alone finds **4 pins at the top and 2 in the partition** over the cumulative area ratio of 200 on Metal4: 203.46 (``u_crossbar.g_in[0].u_gate.gate/CLK``), 257.47, 323.01 and 231.75 at the top, 284.96 (``ingress.output_gate.gate/CLK``) and 203.31 (``ingress.array_high.memory.clock_buffer/A``) in the partition. Each is a Metal4 run of tens of um (about 160 um for the SRAM clock buffer's pin) that reaches the gate through the pin stack while its Metal5 joins the driver's side, so that at Metal4's etch only the gate is on it.

The stage now checks the drawn trunks with ``check_antennas -verbose`` (its log, written to ``reports/trunks_antennas.rpt``; the report that ``check_antennas -report_file`` writes appeared only once the session ended) and, while a pin is over the rule, runs again from the clock tree database in a session of its own, with each such pin's branch leaving its Metal4 landing by a via up to Metal5 (a jumper at the pin), up to three passes. A first form put an antenna diode beside each such pin, drawn with its trunk: the partition's SRAM clock buffer stayed over the rule in passes 2 and 3, since the diode's own stack joined the trunk over Metal5, and that form was dropped before it landed. With the jumpers, pass 2 found **0 pins over the rule** at both levels (trials on the same databases, and in the run below). Seen to fail on bad input (top, 2 threads): a pin list naming ``clkbuf_leaf_196_clk_regs/A`` on ``clknet_leaf_2_clk`` stopped the stage with "TRUNK_ANTENNA_PINS names clkbuf_leaf_196_clk_regs/A on clknet_leaf_2_clk, which is not a pin of that net"; ``TRUNK_ANTENNA_PASS=3`` stopped it after its first drawing with "drawn trunks still over the antenna rule after 3 passes" and the 4 pins.

The ECO's placement check
-------------------------

``make signoff THREADS=13`` at 9b5bea5, in a clean clone whose ``build/swf_port`` got the stages up to the clock tree database from the start at db543dd (synthesis 20 s, global placement 180 s, detailed placement 67 s, clock tree 287 s, all from an empty build; their inputs' content is the same at 9b5bea5, so ``make`` ran none of them again), stopped in the partition's ECO stage: ``check_placement`` failed with DPL-0010 "Blocked layers check failed (1332)", that is, every cell on a partition trunk. On that run's routed database (2 threads) the check passes with the trunks' regular wires, fails with them held as special nets as the ECO holds them, and passes again once they are released. dadce66 runs the ECO's placement check with the regular wires and holds the trunks again after it. The clone was moved to dadce66 and ``make signoff`` started again in the same build at 04:08 UTC; it went on from the ECO stage. **This run is therefore not one run from an empty build**, and it is at dadce66 only from the partition's ECO stage on.

The partition
-------------

.. list-table:: partition stages (``build/swf_port/logs/``), 13 threads
   :header-rows: 1

   * - stage
     - time
     - result
   * - trunk stage
     - 377 s, both passes
     - pass 1: all 507 trunks in one routing pass, 27,835.5 um Metal4, 41,655.4 um Metal5, 3,270 vias, 201 Metal4 stubs, 2 pins over the antenna rule; pass 2: 27,832.1 um, 41,654.4 um, 3,267 vias, 0 pins over the rule
   * - global route
     - 230 s
     - unrepaired **setup -0.41 ns, hold -0.08 ns (TNS -0.18 ns)**, against -0.44 and -0.17 ns (TNS -6.08 ns) in runs/026; 40 buffers for slew and capacitance, 1 for setup, 317 hold buffers (318 endpoints under the 0.06 ns margin); after repair **setup +0.36 ns, hold +0.06 ns**; 0 overflow; no trunk with a guide
   * - detailed route
     - 1,172 s
     - first route 0 violations after 5 iterations (7,936, 2,105, 1,661, 17, 0); 79 nets over the antenna rule took 113 diodes; the route after it 0 after 4 iterations (640, 74, 49, 0); 0 antenna violations with the trunks back; 6,229 s in runs/026
   * - ECO
     - extraction 18 s, stage 349 s
     - on the extracted parasitics before repair **setup +0.175 ns, hold -0.011 ns**; 6 data nets over 0.9 ns buffered at their drivers, 1 hold buffer; **11 cells new, moved or resized and 22 nets routed again**; its route 0 after 4 iterations; after it setup +0.167 ns, hold +0.008 ns; 2,671 s in runs/026
   * - finish, GDS
     - 41 s, 7 s
     - final database, SPEF at each corner, GDS

The partition's register clock arrivals behind its ``clk`` pin (its views' ``.arrival`` files): mean 0.865 ns at fast and 1.993 ns at slow, spread 0.150 and 0.344 ns, against 1.307 and 2.564 ns and spreads of 0.283 and 0.431 ns with the stairs of runs/026. The partition's trunk report on its final database (2 threads, apart from the run): **507 trunks and 783 leaf nets from clk, 0 trunks off the rule**, 28,929.76 um on Metal4, 42,388.00 um on Metal5, 2,893.53 um of pin access.

**The partition's sign-off** (``signoff run signoff/swf_port.toml -j 5 --record``, started by ``make signoff`` beside the top's flow): **SIGNOFF PASS swf_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record**. Routing passed (6 of 6) and the layout DRC with the kit's deck passed (3 of 3, 2,663 s), where both failed in runs/026 with 6,544 faults on the trunks. Its figures: setup slack +0.348 ns, hold slack +0.038 ns, power 35.88 mW, wire length 1,965,300 um, cell area 531,500 um2. Its mutants check passed (2 of 2) and named four surviving mutants: ``ingress.done_a_slot[0]`` stuck at 0 in ``rtl/swf_ingress_queues.sv`` line 66, ``ingress.array_high.read_enable`` stuck at 1 in ``rtl/swf_sram_512x64.sv`` line 14, ``route.slip_valid`` stuck at 1 in ``rtl/swf_route.sv`` line 114, and ``in_sop`` never reset in ``rtl/swf_port.sv`` line 86.

The top
-------

The top's stages ran beside the partition's sign-off on 8 threads, on the partition's final abstract. The partition's views now give its register arrivals 0.865 ns (fast) and 1.993 ns (slow) behind its ``clk`` pin.

.. list-table:: top stages of the first pass (``build/swf_top/logs/``, 8 threads)
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree
     - 133 s
     -
   * - trunk stage
     - 514 s, both passes
     - pass 1: all 293 trunks in one routing pass, 29,553.3 um Metal4, 20,535.4 um Metal5, 2,665 vias, 4 pins over the antenna rule; pass 2: 29,550.8 um, 20,434.1 um, 2,664 vias, 0 pins over the rule
   * - global route
     - 400 s
     - unrepaired **setup +0.19 ns, hold +0.03 ns**; after repair +0.22 ns and +0.04 ns; the ``tx?_ready`` inputs, 0.43 ns short on the trial of the stairs, meet hold without a buffer
   * - detailed route
     - 2,102 s
     - 35 pins without an access point, 60 cells padded once; first route 0 violations after 7 iterations; 57 nets over the antenna rule took 65 diodes and 1 net 1 more, each route ending at 0; 293 drawn trunks kept, 0 antenna violations with the trunks back
   * - ECO
     - extraction 15 s
     - 10 cells new, moved or resized and 19 nets routed again, its route 0 after 4 iterations; then **stopped**: "8 nets are routed to only some of their pins after the ECO" (``report_parasitic_annotation``)

The 8 nets are the clock and gated clock nets of 5 of the top's counter clock gates, ``u_counters.g_counter[0]``, ``[3]``, ``[28]``, ``[29]`` and ``[32]`` (``sg13g2_slgcp_1``): their ``CLK`` pins are missing from their leaf clock nets in the extraction of the routed database already (``8_droute.typ.spef``), and their ``GCLK`` nets reach no load. Comparing the cells on the top's trunks in each later stage database with the trunk stage's (``openroad -python``, 1,113 cells, all LOCKED there): in ``7_groute.odb`` those 5 gates are **PLACED**, where the trunk stage had LOCKED them, at the same places; in ``8_droute.odb`` they have **moved** by 2.9 to 8.2 um (``g_counter[28]`` from x 2,136.96 to 2,145.12 um), and one more gate (``g_counter[23]``) is PLACED, not moved. The global route stage's check that repair left the trunk cells alone (``longlife_keep_trunk_gates``) runs before its antenna repair, so the status was lost in ``repair_antennas`` or after it, and the detailed route stage's padding of cells round pins without access then legalised the 5 away from their pin stacks. In the partition the same comparison finds no cell moved and one (``egress.fifo.entries[3].gate.gate``) left PLACED by the detailed route stage.

68e0315 makes the top's global and detailed route stages take the state of every cell on a trunk, set it back after each antenna repair and after the padding, and stop if such a cell moved or changed master; the detailed route stage also stops if a trunk cell reaches it unlocked, seen to fail on the first pass's global route database (2 threads): "5 cells on drawn trunks are not locked at the start of detailed route", naming the 5 gates. The top's stages were run again from its clock tree (``make top-gds top-abstract THREADS=13`` in the same clone, moved to 68e0315, at 05:35 UTC; the partition's databases and views are those above).

.. list-table:: top stages run again at 68e0315 (``build/swf_top/logs/``, 13 threads)
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree
     - 149 s
     -
   * - trunk stage
     - 550 s, both passes
     - the same drawing as in the first pass (293 trunks; 4 pins over the antenna rule in pass 1, 0 in pass 2)
   * - global route
     - 513 s
     - unrepaired setup +0.19 ns, hold +0.03 ns; after repair +0.22 ns and +0.04 ns; "trunk cells: 5 of 1113 set back to their placement status after the antenna repair", the same 5 gates, now LOCKED again before any legalisation
   * - detailed route
     - 1,676 s
     - 35 pins without an access point, 60 cells padded once, no trunk cell moved by it; first route 0 violations after 5 iterations; 80 diodes, 2 trunk cells set back after that antenna repair, the route after it 0 after 4 iterations; 293 drawn trunks kept, 0 antenna violations with the trunks back
   * - ECO
     - extraction 16 s, stage 316 s
     - before repair **setup +0.455 ns, hold -0.003 ns**, 4 slew and 3 fanout violations; 12 cells new, moved or resized and 22 nets routed again; its route 0 after 4 iterations; after it **setup +0.241 ns, hold +0.052 ns**, 0 slew, capacitance and fanout violations; no net routed to only some of its pins
   * - finish, GDS
     - 57 s, 15 s
     - final database, SPEF, GDS with the partition's merged in

Against the trunk stage's database, none of the top's 1,113 trunk cells moved or changed status in ``7_groute.odb``, ``8_droute.odb`` or ``6_final.odb`` (``openroad -python``).

Project scripts and the top's sign-off on these databases
---------------------------------------------------------

Run by their ``make`` targets in the same clone, one at a time beside the top's sign-off (``make signoff`` runs them after it):

- ``make trunks`` (2 threads): **passed**, the first time at both levels: partition **507 trunks and 783 leaf nets from clk, 0 trunks off the rule** (28,929.76 um Metal4, 42,388.00 um Metal5, 2,893.53 um of pin access); top **293 trunks, 0 off the rule**, 8,020.6 um of pin access.
- ``make check-floorplan FLOORPLAN_LEVELS="swf_port swf_top"``: all checks passed.
- ``make scan-shift-final THREADS=2``: passed at both levels (top 193 s).

The top's sign-off (``make signoff-top THREADS=13``, ``signoff run signoff/swf_top.toml -j 13 --record``, from 06:36 UTC) had, at 07:08 UTC when it was stopped for landing, passed lock, design, size, structure, crossings, equiv, antenna, placement, grid, bench, parasitics, electrical, slack, corners, macros, coverage, gatesim, clocks, constrained, exceptions, power, sdc, rtl, ir, mutants and lvs, and **failed routing** (5 of 6 items); its layout DRC had not finished, so it gave no verdict. Its mutants check named 9 surviving mutants (among them ``u_crossbar.src_mod[19]`` stuck at 1 in ``rtl/swf_crossbar.sv`` line 108 and ``u_regs.rt_ack_q`` never reset in ``rtl/swf_regs.sv`` line 75). The routing check found 2 faults, both Metal3 minimum area at the ``clk`` and ``pclk`` ports (x 2,026.08 and 2,016.48 um, y 0.42 um): both ports are Metal2 pins at the die's south edge, and the trunk stage drew only Via2 and Via3 between the pin and the trunk's Metal4 there, where a cell's pin stack gets a Metal3 run of the layer's minimum area. 73290a0 draws that run at a Metal2 port too; no stage has run with it yet. Flat timing (``make flat-timing`` on both sign-offs' extractions) needs the top's sign-off to finish and was not run.

Open
----

- No ``make signoff`` from an empty build has passed with the drawn trunks. This run reused the stages to the clock tree from a start at db543dd (their inputs' content unchanged), moved to dadce66 at the partition's ECO, and ran the top again at 68e0315; release 1.1 needs one run from an empty build, then its release runs, hand-off and trunk document.
- The partition's detailed route stage left ``egress.fifo.entries[3].gate.gate`` PLACED (not moved) in this run. 68e0315 covers the top's global and detailed route stages only, so that the partition's databases of this run stay valid; 9fc82ca sets each trunk cell's status back after every command run beside the trunks (the detailed routes and antenna repairs of both levels' detailed route and ECO stages) and fails if one moved. It was seen to work and to fail on a moved cell in a session on the partition's final database, and no stage has run with it yet.
- The top's routing check fails on the 2 port stacks above until a run with 73290a0.
- The partition's sign-off names four surviving mutants and the top's nine (above, and in the sign-off logs); the bench has no test that catches them yet.
- The top's sign-off of this run was stopped before its layout DRC finished.
- The extracted trunks have no coupling to the signal wires at global route; the partition's ECO needed 1 hold buffer in this run.
- The field of the partition's 467 east pins, which made every detailed route slow before, no longer dominates with the straight trunks (detailed route 20 minutes, ECO 6); no floorplan change was made for it.
