Drawn clock trunks: trial on the partition and a trial top
============================================================

The fourth attempt at the trunk rule takes the layer choice away from the router: a stage of its own (``flow/trunks.tcl``, checkpoint ``6_trunks``) draws every trunk on Metal4 and Metal5 after the clock tree and before global route, and the routers route the other nets around it. These trials ran before the whole run, on the partition's clock tree database and on a top built on the partition's clock tree views. They ran the stage scripts of the working tree that became 71b9267, in the order below; where a trial ran an earlier form of a script, the row says what differed. Thread counts are those of each run; several trials shared the machine, so their times are only rough.

Partition clock tree
--------------------

The partition flow up to the clock tree is unchanged since e3bad96. It was built from an empty folder at 14 threads (synthesis 25 s, global placement 115 s, detailed placement 72 s, clock tree 263 s).

Drawing
-------

.. list-table:: the trunk stage on the partition's clock tree database (``build/swf_port/logs/trunks.log``)
   :header-rows: 1

   * - form of the stage
     - trunks, cells kept
     - pin stacks (with a Metal3 jog)
     - passes
     - drawn
   * - without the input diode, forward search only
     - 507, 1,331
     - 1,837 (167)
     - pass 1: 4 pins of ``clknet_1_1_1_egress.fifo.entries[4].gate.gated_clk`` without a route; pass 2: none
     - 29,596.6 um Metal4, 42,655.2 um Metal5, 14,159 vias between them; 857 s at 3 threads, 1.26 GB
   * - with the diode beside ``clk`` drawn with its trunk, forward search only
     - 507, 1,332
     - 1,838 (167)
     - as above
     - 29,610.0 um Metal4, 42,655.7 um Metal5, 14,162 vias

Every stack is a Via1, a Via2 and a Via3 at an access point of the pin from ``pin_access``, or at another point of the pin on the track grid where the access point gives no clean stack. The trunk report of the whole run (``make port-trunks``) reads the drawn wires; an earlier form of the stage, on the release 1.0 clock tree database, gave 507 trunks and **0 off the rule** in ``scripts/report_trunks.tcl`` (Metal4 32,853.76 um, Metal5 45,567.60 um, pin access 331.96 um).

Holding the trunks through routing
----------------------------------

A session on the drawn database held all 507 trunks as special nets (``longlife_hold_trunks``) and gave them back (``longlife_release_trunks``): 0 trunks changed in any shape. ``check_antennas`` on the drawn trunks alone found 0 net violations.

.. list-table:: what the routers did with the drawn trunks
   :header-rows: 1

   * - trial
     - what ran
     - result
   * - global route, trunks as FIXED regular wires
     - ``flow/global_route.tcl`` with no hold, 11 threads
     - 0 overflow; the global router gave the 507 trunks **no guides** and took their tracks off its capacity: Metal4 281,704 and Metal5 339,694 against 290,738 and 352,168 when the trunks are held as special nets, whose shapes it does not count. The written database then reads as not globally routed (``grt::have_routes`` is 0, since 507 nets have neither guides nor a special wire), and ``estimate_parasitics -global_routing`` in a new session stops with EST-0005, so the detailed route stage cannot start on it.
   * - detailed route, trunks as FIXED regular wires
     - ``flow/detail_route.tcl`` without the hold, the timing gate and the routes check, 6 threads
     - the router reached 0 violations and 83 antenna violations, and after the antenna repair and its second route the stage stopped: **detailed routing changed 6 drawn trunks**, such as ``clknet_5_0_0_clk_regs`` and ``clknet_2_1_0_ingress.output_clk``. A FIXED wire is not kept.
   * - detailed route, trunks held as special nets with their pins on the nets
     - ``flow/detail_route.tcl`` with the hold before the routes check, 7 threads
     - 0 violations after the last iteration (22 min 25 s), then the router stopped with signal 11 in ``dbITerm::setAccessPoint``, called from ``io::Writer::updateDbAccessPoints`` when it writes its pin access back
   * - the same with the trunks' pins off their nets while the router runs
     - a session that ran two iterations (``-droute_end_iter 1``), 4 threads
     - the write-back passed; 2,220 violations after the second iteration against 2,225 with the pins on the nets, so the router saw the same obstructions

   * - global route and detailed route as committed, trunks held from the end of global route with their pins off the nets while the router runs
     - ``flow/global_route.tcl`` at 4 threads (226 s) and ``flow/detail_route.tcl`` at 8 threads (1,657 s, beside other trials)
     - global route: 0 overflow, no trunk with a guide, setup +0.42 ns and hold +0.05 ns on its estimates; the capacity left on Metal4 and Metal5 was 281,700 and 339,694, with the trunks' tracks taken off. Detailed route: 0 violations, 84 nets over the antenna rule after the first route and 0 after one repair and its second route, **507 drawn trunks kept**, and 0 antenna violations with the trunks back as regular wires (``droute_trunk_antennas.rpt``). The first try of this row stopped after the route, when a trunk cell with two pins on trunks could not rejoin its second net while kept; the pins now rejoin before the cells are kept again.

The flow therefore keeps the FIXED wire through global route, where the router leaves it alone and reserves its tracks, holds the trunks as special nets just before it writes ``7_groute.odb``, takes their pins off the nets around each ``detailed_route`` (``longlife_route_beside_trunks``), and gives the regular wires back before the stage's checks.

Top
---

A trial top was built at 4 threads on views of the partition's clock tree database (``PORT_ABSTRACT_DB`` set to a copy of its ``6_cts.odb``), up to its clock tree. The first form of the stage drew 288 trunks and 1,395 pin stacks, but in each of its four passes left 2 pins without a route, both on ``clock_centre13802`` (the inputs of the clock buffers of the two west partitions). A flood fill from one of them reached over 200,000 free nodes, and a map of the spine showed 136 Metal5 rows and 422 Metal4 columns free between the pin and the driver; the search itself stopped at its 800,000-node limit. Its estimate ran to the bounding box of the net's tree, which the east branches had grown to 673 x 1,098 tracks, and is zero inside it, so the search spread over the whole box. The stage now searches a narrow window from the pin to the tree first and then the wide window from the whole tree to the pin, with the exact estimate to it. With that, pass 1 drew all 288 trunks with 0 pins left (4 searches widened): 30,551.6 um on Metal4, 20,782.6 um on Metal5 and 9,939 vias. The top's trunk report (``flow/top_trunks.tcl``) on that database gave **288 trunks, 0 off the rule**.

ECO stage
---------

The ECO stage on the trial partition first held the trunks only around its detailed route. Its incremental global route then took the trunks, whose wires have no guides, for nets to route, disabled their rule to ease congestion (GRT-0273 on ``clknet_5_23_0_clk_regs`` and ``clknet_6_46_0_clk_regs``) and destroyed their wires, and the stage stopped at the hold: ``the trunk clknet_6_46_0_clk_regs has no drawn wire to hold``. The trunks are now held from the start of the stage's routing, before ``global_route -start_incremental``. A session on the routed trial partition read the extracted parasitics at slow and fast and gave the same worst setup and hold slack before and after the hold (-0.044 ns and -0.142 ns before the ECO's repair), so the held trunks keep their parasitics in the timer.

At the top's global route, the resizer stopped with RSZ-3006 on ``u_counters.g_counter[12].u_gate.enable``: a clock gate on a trunk was kept from change, and its enable pin could not take a buffer. The clock gates on trunks are now freed for each repair and kept again after, and the stage fails if any cell on a trunk moved or changed master in between. With that, the trial top's global route gave 0 overflow and no trunk with a guide (setup +0.27 ns, hold -0.04 ns on its estimates, on ``tx3_ready`` into a partition whose view came from its clock tree database).

Top detailed route
------------------

The trial top's detailed route stopped in its first iteration with DRT-1231 on 42 pins without an access point (``_23431_/Y``, ``count[211]_reg/SCD``, ``_22105_/A1`` and others). The same pins failed with the trunks held as special nets, with the trunks given back as FIXED regular wires, and with no trunk wire at all, and with the access points of the trunk stage's pin access destroyed first, so the drawn trunks do not cause them; 26 of the cells had not moved since the clock tree. Most lie 6 to 36 um from the nearest trunk stack. ``pin_access`` alone reported no pin without an access point. The top's detailed route stage now reads the pins from the router's messages, pads their cells by a site on each side (or the cells beside a kept cell on a trunk), legalises them without the fill, routes their nets globally again, and starts the route again, up to three times. On the trial top one round padded 65 cells for 41 pins, and the route then went on past the point where it had stopped.

That route (``flow/top_detail_route.tcl`` with ``TOP_ROUTE_ANYWAY=1``, 8 threads, beside the whole run) ended with **288 drawn trunks kept**, but with 14 routing faults left after its antenna repairs, all on Metal5 in front of partition pins (``u_port1`` on the west, ``u_port2`` on the east): shorts between ``test_mode`` (``net3400``) and the trunk to ``u_port1``'s clock pin, and spacing faults between ``net11817`` and the trunk to ``u_port2``'s. The trunk left the clock pin on Metal5, dropped on Metal4 and ran back out on Metal5 on the track of ``test_mode``, 0.5 um in front of that pin. One data net (``u_crossbar.in_data[397]``, Metal2 ratio 220.9) was still over the antenna rule after three repairs. The stage stopped on that net at its antenna check with the trunks back. The trunk stage now keeps the track of every other partition pin, and the tracks beside it, free of trunks for 20 tracks out from the partition's edge, and opens a clock pin's own track as far; this form drew the trial top again, and its global route gave 0 overflow and no trunk with a guide; its detailed route padded 64 cells for 41 pins without access point in one round and was in its third iteration (4,265 violations) when it was stopped, so the fix has not been through a whole detailed route. That drawing (3 threads, 600 s) left no pin without a route in pass 1 (4 searches widened) and drew 30,575.6 um on Metal4, 20,742.7 um on Metal5 and 9,817 vias; the top's trunk report gave **288 trunks, 0 off the rule** (13,107.9 um of pin access).

Checks of the flow seen to fail
-------------------------------

- The check that routing left every drawn trunk as it was (``longlife_trunks_kept``) failed in the detailed route trial with FIXED regular wires (6 trunks changed), and on the drawn partition database with one trunk's wire destroyed.
- The check after repair (``longlife_keep_trunk_gates``) failed on the drawn partition database with one clock gate on a trunk moved by one site: ``repair changed 1 cells on drawn trunks, such as egress.descriptor[2].gate.gate``.
- The check that the detailed route stage gets its trunks held (``longlife_require_held``) failed on the same database before the hold (``the trunk clknet_leaf_2_clk is not held as a special net``) and passed after it.
- The check at the end of global route that no drawn trunk got guides has not been seen to fail, and neither has the antenna check with the trunks back on a trunk itself (on the trial top it failed on a data net).
