Drawn trunks timed by their wires at global route
=================================================

The whole run of runs/025-whole-run-drawn-trunks.rst stopped in the partition's ECO stage, whose repair was large (257 cells, 514 nets routed again) and whose detailed route converged slowly, because global route timed the held trunks with no wire. This record gives the change that times them by their drawn wires at global route, what it measured, and the whole run made with it. The run's partition sign-off failed on the drawn trunks' routing rules and its top stopped in the trunk stage; the record ends with the stage that draws them clean of those rules, tried on that run's clock tree databases.

What global route saw of the trunks
-----------------------------------

The global router gives a net with a wire no route, so its estimate (``estimate_parasitics -global_routing``) leaves a drawn trunk with its pins' load only. Probes on the partition's trunk database of the run at 0f727ee (2 threads, ``report_checks -path_delay min`` to ``ingress.array_low.memory/A_DIN[56]``, slow corner):

.. list-table::
   :header-rows: 1

   * - parasitics
     - clock at ``framer.g_skid[1].stored[56]_reg/CLK``
     - clock at the SRAM's ``A_CLK``
     - hold slack of the path
   * - placement estimate, trunks included
     - 1.99 ns
     - 2.55 ns
     - +0.16 ns
   * - extracted trunks (SPEF of the trunks alone, read over the estimate)
     - 2.07 ns
     - 2.72 ns
     - -0.99 ns
   * - extracted trunks in the whole estimate (the stage's form)
     - 2.08 ns
     - 2.73 ns
     - +0.08 ns
   * - full extraction after detailed routing (run at 0f727ee, ``8_droute.slow.spef``)
     - 2.26 ns (``g_skid[0]``, the worst path there)
     - 2.99 ns
     - +0.58 ns (with the ECO's hold buffer before it)

A SPEF read with ``read_spef`` replaces every net's parasitics: read alone over the estimate, the trunks' SPEF left 30,354 drivers unannotated, every data net with no wire, and the SRAM data pins' hold 1 ns short on their sharp edges (the SRAM's hold time grows as its data edge sharpens). ``read_spef -name`` kept the estimate but the timer did not use the named set. The stage therefore writes the estimate as a SPEF (``estimate_parasitics -global_routing -spef_file``), puts each trunk's extracted network in place of its estimate, in the estimate's units (PF, kOhm) and with the capacitance scaled by 1.12 at slow and 0.88 at fast as sign-off does, and reads the whole (``longlife_estimate_with_trunks`` in ``flow/trunk_wires.tcl``). The trunks are extracted once, after the trunk stage, in an openroad session of their own (``flow/trunk_extract.tcl``), since the extractor writes its networks into the database it reads; ``write_spef -nets`` stopped with signal 11 in the extractor's name parser, so the whole SPEF is written, and at that point only the trunks have a regular wire (507 nets in the partition, 288 on the trial top). The extracted trunks take up about half of the skew that full extraction adds (0.65 against 0.56 ns on the path above, 0.73 ns after routing): the rest is the coupling to the signal wires beside them, which do not exist yet.

Checks of the change seen to fail on bad input (2 threads, on a copy of the partition's trunk database): ``longlife_extract_trunks`` given one trunk fewer than drawn stopped with "trunk extraction did not extract the 506 drawn trunks"; a resistance changed to ``x41.3`` in the trunks' SPEF stopped the merge with "unparsed line"; ``flow/trunk_extract.tcl`` on the clock tree database, which has no drawn wire, stopped with "6_trunks.odb has no drawn trunk to extract".

Global route with the trunks timed
----------------------------------

``make signoff THREADS=13`` from a clean clone of 12e3d9c with an empty ``build/``, beside the lock reference, started at 20:25 UTC (a first start at a1018b7, without the change, was stopped in the partition's detailed route for it). Synthesis to trunk stage as at 0f727ee: synthesis 30 s, global placement 129 s, detailed placement 49 s, clock tree 215 s, trunk stage 705 s with the same drawing (507 trunks, 29,660.8 um Metal4, 42,752.6 um Metal5, 14,160 vias, pass 2 clean).

At global route the unrepaired estimate now gave setup -0.44 ns (TNS -10.20 ns) and hold -0.21 ns (TNS -6.40 ns, 906 endpoints), against -0.80 ns and -0.04 ns (98 endpoints) at 0f727ee. The repair put in 130 hold buffers, 34 buffers for slew and capacitance and 4 for setup, and the route after it stopped with 51 overflow (GRT-0116), all in the field of the crossbar pins along the east edge, x 1,577 to 1,627 um and y 266 to 504 um, on Metal3 (16) and Metal5 (35). Only 4 of the 130 hold buffers lie in that field; the first route had reached 0 there only in its extra iterations, so the field was at its limit before the repair. A region adjustment for the field alone (``set_global_routing_region_adjustment``) gave derated resources of -1,505% on Metal3 and -3,986% on Metal5 in this router and was dropped. e7e78f7 lowers the adjustments of Metal3 and Metal5 from 0.5 and 0.10 to 0.45 and 0.05 over the whole partition.

Third start, e7e78f7, in the same folder
----------------------------------------

e7e78f7 was pulled into the same clone and ``make signoff THREADS=13`` started again at 21:10 in the same ``build/``; the stages up to the trunk stage did not run again, since their inputs' content had not changed. **This run is therefore not one run from an empty build.**

.. list-table:: partition stages (``build/swf_port/logs/``), 13 threads, the bench beside them
   :header-rows: 1

   * - stage
     - time
     - result
   * - global route
     - 437 s
     - unrepaired: setup -0.44 ns, hold -0.17 ns (TNS -6.08, 905 endpoints); 0 overflow after each of its three routes; no trunk with a guide; after repair **setup +0.41 ns, hold +0.05 ns** with the trunks timed by their wires
   * - detailed route
     - 6,229 s
     - first route 0 violations after 5 iterations (about 16 minutes); 82 nets over the antenna rule took 130 diodes; the route after the repair went 382, 236, 203, 131, 98, 98, 59, 58, 58, 36 over its first ten iterations, about 3 minutes each at first and 10 to 15 minutes each from the seventh, with one thread busy in effect, and reached 0 after 16 iterations; its faults after 10 iterations all lay in the crossbar pins' field (x 1,593 to 1,605 um, y 450 to 481 um): Metal2 spacing and shorts, Metal3 and Metal4 shorts; then 0 nets over the antenna rule, **507 drawn trunks kept**, 0 antenna violations with the trunks back
   * - ECO
     - extraction 14 s, stage 2,671 s
     - on the extracted parasitics before repair: **setup +0.106 ns, hold -0.027 ns (TNS -0.028 ns)**, 5 slew and 3 fanout violations, against setup +0.19 ns and hold -0.15 ns (TNS -4.99 ns) at 0f727ee; 11 data nets over 0.9 ns buffered at their drivers, 4 hold buffers; **20 cells new, moved or resized and 38 nets routed again** (257 and 514 at 0f727ee); its detailed route still went from 947 violations after the first iteration to 0 after 12, its faults after 10 iterations again in the pin field (x 1,550 to 1,600 um, y 450 to 500 um); 2 nets over the antenna rule took 4 diodes, the route after it reached 0; after the ECO setup +0.058 ns, hold +0.021 ns, 0 slew, capacitance and fanout violations
   * - finish, GDS
     - 52 s, 8 s
     - final database, SPEF at each corner, GDS

The partition's trunk report (``scripts/report_trunks.tcl``, the script of ``make port-trunks``) on the final database of this run (``build/swf_port/6_final.odb``, 2 threads, written apart from the run's reports): **507 trunks and 783 leaf nets from clk, 0 trunks off the rule**, 32,917.62 um on Metal4, 45,665.84 um on Metal5, 331.96 um of pin access.

The field of 467 east pins (233 on Metal3, 234 on Metal5, y 216.9 to 511.2 um, three tracks apart on each layer) holds 1,052 cells in front of it (x above 1,577 um, y 266 to 504 um on the global route's database), among them 253 ``buf_2``, 196 hold delay cells, 118 flops and 100 antenna diodes. Each detailed route that changes cells there converges slowly, and the detailed route and the ECO of this run took 104 and 45 minutes, most of it in that field.

Bench checks beside the flow (``build/signoff/*.log``): ``xcheck`` pass, ``workload-seeds`` WORKLOAD SEEDS PASS, ``replay-seeds`` REPLAY SEEDS PASS, ``stale-ack-negative`` STALE ACK NEGATIVE PASS.

Trial top through detailed route
--------------------------------

The trial top of runs/024-drawn-trunks.rst (built on views of the partition's clock tree database, with the trunk stage that keeps the tracks in front of other partition pins free; 288 trunks, 0 off the rule) was taken through the top's global route with the trunks timed by their wires (2 threads) and its detailed route (``TOP_ROUTE_ANYWAY=1``, 6 threads, 22:27 to 23:27 UTC, beside the whole run), in a folder of its own.

- Global route: 0 overflow after each of its three routes, no trunk with a guide, 3,020 diodes at the partitions' pins and loads. Setup +0.07 ns and hold -0.32 ns (TNS -62.84 ns, 876 endpoints) before repair, setup +0.23 ns and hold **-0.32 ns** (TNS -0.94 ns) after: the repair put no buffer on ``tx3_ready`` into ``u_port3`` or ``tx1_ready`` into ``u_port1`` (-0.33 and -0.31 ns; ``RSZ-0064``), where the same trial without the trunks' wires was 0.04 ns short. The partition's view in this trial is that of its clock tree database, so these paths say little about the whole run; on a whole run the detailed route stage stops on hold below -0.02 ns at global route.
- Detailed route: the router found 41 pins without an access point (DRT-1231), one round padded 65 cells, and the route reached **0 violations** after 5 iterations; 82 nets over the antenna rule took 93 diodes, then 3 and 2 more in two further rounds, each route ending at 0 violations; **288 drawn trunks kept**, **0 antenna violations** with the trunks back. The 14 Metal5 faults in front of ``u_port1`` and ``u_port2`` of the trial before the pin-track reservation are gone, and so is the data net left over the antenna rule then.
- The top's trunk report (``flow/top_trunks.tcl``) on that routed database: **288 trunks, 0 off the rule**, 13,107.9 um of pin access.

Partition sign-off: the drawn trunks break the routing rules
------------------------------------------------------------

The partition's sign-off of this run (``signoff run signoff/swf_port.toml -j 5 --record``, started by ``make signoff`` at 23:47 UTC beside the top's flow) failed its routing check: **6,544 faults, all on the 507 drawn trunks**, in its ``routing/violations.txt``:

.. list-table::
   :header-rows: 1

   * - rule
     - faults
     - what they are (the final database read around the first points listed)
   * - Min Area, Metal2
     - 1,838
     - one at every pin stack (the stage drew 1,838): the Metal2 between Via1 and Via2 is only the two vias' enclosures
   * - Min Area, Metal3
     - 1,671
     - one at every pin stack without a Metal3 jog (1,838 less 167): the Metal3 between Via2 and Via3 is only their enclosures
   * - Min Area, Metal4
     - 60
     - Metal4 pieces no larger than a via landing
   * - Metal Spacing, Metal4
     - 845
     - a trunk's own Metal4 runs on neighbouring columns 0.08 um apart, where the search stepped one track across on Metal5 (``clknet_0_egress.descriptor[0].gate.gated_clk`` at 940.08, 611.52 um)
   * - Metal Spacing, Metal5
     - 2,130
     - a trunk's own Metal5 runs on neighbouring rows 0.02 um apart, at one-track steps on Metal4 (``clknet_0_clk`` at 931.2, 540.75 um: Metal5 at y 540.34 to 540.74 and 540.76 to 541.16 um, overlapping over 0.4 um)

The sign-off ended **SIGNOFF FAIL swf_port: 27 passed; failed: routing, drc**. Its layout DRC with the kit's deck found the same faults: M2.d (minimum Metal2 area 0.144 um2) 1,838, M3.d 1,671, M4.d 60, M4.b (Metal4 space or notch 0.21 um) 845, M5.b 2,138. Its figures: setup slack +0.227 ns, hold slack +0.056 ns over 21,800 timed endpoints, power 36.046 mW, wire length 1,991,400 um, cell area 541,650 um2.

The search of the trunk stage keeps other nets' shapes 0.42 um away but lets a path step one track across and lets it run beside its own net at a cost, and the pin stacks are bare vias. Every other check of the partition's sign-off passed, among them antenna, equivalence, slack (42 items), corners, LVS, coverage, power, IR and gate-level simulation. The detailed router never checked the trunks' shapes against each other: they were obstructions to it, and the router's own 0 violations covered the other nets only.

The top in the same run
-----------------------

The top's stages ran beside the partition's sign-off on 8 threads, on the partition's final abstract. Its trunk stage (the form of e7e78f7) stopped after 1,187 s: 298 trunks and 1,416 pin stacks, but 2 pins of ``clock_centre14060`` (column 3563, rows 2461 and 3569) had no route in any of the four passes, so ``make signoff`` ended there with no top database. The trial top had 288 trunks and routed all of them; on this top the clock tree differs, and the pins are those of the top's centre net, the net whose search stalled before the exact estimate (runs/024-drawn-trunks.rst).

Drawing the trunks clean of the routing rules
---------------------------------------------

d20f2fc changes the trunk stage where the sign-off found it broken. Each pin stack gets a Metal2 run of the layer's minimum width and area between its Via1 and Via2 (upright, 0.73 um), and a Metal3 run of the same size across between its Via2 and Via3 where it has no jog; a Metal4 landing with no run of its own gets a stub at the rule's width. The search no longer lets a path come back by a via onto a layer one track across from where it left it within its last four nodes, and enters a node beside the net's own wire only where no node of the net lies one track across from it or diagonal to it, that is, only in line with the wire, where the two join.

Trial on the partition's clock tree database of the run above (4 threads, a folder of its own, 00:09 to 00:24 UTC): all 507 trunks drawn, pass 1 left 5 pins (those of ``clknet_1_1_1_egress.fifo.entries[4].gate.gated_clk`` and one of ``entries[0]``) and pass 2 none; 30,494.9 um on Metal4, 43,479.8 um on Metal5 and 14,313 vias (29,660.8, 42,752.6 and 14,160 before); 72 Metal4 stubs; the trunk report gives 0 of 507 off the rule, with 2,893.5 um of pin access (the new Metal2 and Metal3 runs count there). A probe of the drawn shapes (an openroad script run by hand, not part of the project) counted the pairs of a trunk's own Metal4 or Metal5 pieces less than 0.21 um apart without touching: 2,967 on the final database of the run above (2,955 of them overlapping by at most 0.40 um, that is, one-track steps, and 12 longer), and **12 on the new drawing**, all one-track steps still, for instance on ``ingress.slots.g_descriptor[11].gate.gated_clk`` at x 772.6 to 773.0 um, y 499.2 um. The 12 came from the search giving a node that it had already expanded a new parent when a cheaper way to it turned up (its estimate weighs a track more than a step costs), which changed the path behind nodes already checked against the old one. 125b706 keeps an expanded node's parent. Drawn again on the same database with it (2 threads, 00:37 to 00:56 UTC): all 507 trunks, pass 1 left the same 5 pins and pass 2 none; 30,951.9 um on Metal4, 43,514.9 um on Metal5, 15,703 vias, 72 Metal4 stubs; the trunk report **0 of 507 off the rule**, and the probe **0** pieces of a trunk closer than 0.21 um to its own. The sign-off's routing and layout checks have not read the new drawing: that needs the partition taken to its final database again.

The same stage on the top's clock tree database of the run above (``TRUNK_LEVEL=top``, 8 threads, the partition's final abstract, a folder of its own): all 298 trunks drawn in pass 1 with **0 pins left** (4 searches widened), where the form of e7e78f7 had left the 2 pins of ``clock_centre14060`` in all four passes; 30,358.9 um on Metal4, 21,616.8 um on Metal5, 9,353 vias, 31 Metal4 stubs. The top's trunk report (``flow/top_trunks.tcl``) on it: **298 trunks, 0 off the rule**, 15,066.6 um of pin access. The probe of the drawn shapes counts 7 one-track steps on it, against 2,004 on the trial top's drawing of runs/024-drawn-trunks.rst, whose detailed route had passed without reading them. With 125b706 (4 threads, 00:57 to 01:07 UTC): all 298 trunks in pass 1 with 0 pins left, 30,473.1 um on Metal4, 21,840.5 um on Metal5, 10,301 vias, 31 Metal4 stubs; the top's trunk report **298 trunks, 0 off the rule** (15,478.9 um of pin access), and the probe **0** one-track steps.

Open
----

- The drawn trunks break the minimum area and spacing rules in the partition's sign-off (routing and layout DRC). d20f2fc and 125b706 draw the stacks at minimum area and leave no one-track step by the probe on the partition's drawing, but the Metal2 and Metal3 runs are not kept clear of other trunks' shapes by the stage's own bookkeeping, and neither sign-off check has read the new drawing. A trial of the stage should pass the partition sign-off's routing check before a whole run is started.
- The top's trunk stage of the whole run found no route for 2 pins of the top's centre clock net; with d20f2fc and 125b706 the same database drew every pin in pass 1, but why the earlier form could not is not known.
- The partition's flow was started again from the trunk stage at 19635de (d20f2fc's drawing, before 125b706) at 00:37 UTC to see how the detailed router takes the new stacks; its first two detailed route iterations ended at 9,310 and 2,552 violations (2,430 after the second at e7e78f7), and it was stopped there for landing.
- No run from an empty build has reached sign-off with the drawn trunks: this run was resumed after the partition's global route failed at 12e3d9c, its partition sign-off failed on the trunks' routing rules and its top stopped in the trunk stage. Its partition took 2 h 56 min to GDS at 13 threads (19 min to the trunk stage, 7 min global route, 104 min detailed route, 45 min ECO), so that a whole run with the top, both sign-offs, the release runs and the hand-off takes well over 5 hours.
- The field of the partition's east pins is where every slow detailed route of the partition spends its time, and where global route overflowed; it carries 467 pins in 294 um of the east edge, three tracks apart on each of Metal3 and Metal5, with over a thousand cells in front of them. Spreading those pins over more of the edge, or keeping cell density down in front of them, is a floorplan change at both levels and has not been tried.
- The extracted trunks have no coupling to the signal wires, which do not exist at global route, so global route still sees about half of the skew that the trunks have after routing; the ECO's repair covers the rest (4 hold buffers in this run).
- On the trial top, the hold repair at global route put no buffer on ``tx1_ready`` and ``tx3_ready`` into their partitions (-0.31 and -0.33 ns after repair). The trial's partition view comes from its clock tree database, and whether a whole run's top shows the same is not known.
