Release 1.5
===========

Release 1.5 is release 1.4 with diodes at the hardened blocks' pins in the partition's flow, and an ECO that works with them. The RTL, the testbench, the constraints and the top's flow are those of release 1.4. Its databases were built by ``make signoff THREADS=11`` at 8ab0dfa in one clean clone with an empty ``build/`` and an empty ``HOME`` (16:26 to 18:15 UTC), which ended with ``signoff: failed: signoff-top``, the top's open gate-level row; ``make cell-count``, ``make handoff``, ``make trunk-doc`` and ``scripts/worst_paths.py`` ran on the same databases afterwards.

The faults
----------

Release 1.4's partition GDS breaks the antenna rule on three nets into the route SRAM's ``A_ADDR`` pins, in the count of ``make antenna-gds-port`` (runs/043), which sign-off's antenna check does not see. In this session the partition of main at 310cfa2, whose flow is that of release 1.4, was built again from an empty ``build/`` (``make port-gds THREADS=8``): its strict check gave the same three gates over 220 (238.0, 229.9 and 222.7 on Metal2) and the same three between 200 and 220, and ``signoff run signoff/swf_port.toml --only antenna`` on that database passed again (signoff 1.6d, with the note that nothing fails under the pending row).

The flow
--------

``flow/global_route.tcl`` now puts an ``sg13g2_antennanp`` on each of these before the first global route, then legalises:

- beside each input pin of the partition (369, as in release 1.4), and beside each gate that an input pin drives (369);
- beside each signal input of each SRAM, tied ones included and ``A_CLK`` left to the clock tree (1,221), in the first row beyond the SRAM's 20 um halo straight across from the pin;
- beside each gate that an SRAM output drives (272).

After legalisation the diodes at the input pins lie a median of 59 um from their pin (184 of 369 over 60 um, up to 184 um), since the rows along the crossbar pins' field are full; those beside the gates behind them a median of 34 um from the gate; those at the SRAM inputs a median of 24 um from the pin, 35 of 1,221 over 60 um (probe on the trial's global route database). The top's flow already puts a diode beside each partition input and each gate that a partition drives, and is unchanged.

In runs/043 the ECO did not finish with these diodes. Two causes were found on that trial's routed database, which the cache of that session still held:

- The strong buffer for a slow net stopped with RSZ-3006 where a held load (a clock gate's ``SCE``) was among the far loads. Such loads now stay on the driver's net, and ``repair_design`` sees the net afterwards.
- The setup repair stopped with GRT-0703 (``No segment was found in the routing that connects to the pin position``) at its first endpoint, ``egress.tx_gate.gate/SCE``, also with no strong buffers inserted at all. On the same database with the same stage up to the repair, ``repair_timing -setup -skip_buffer_removal`` ran through (one gate sized up, setup +0.204 ns). The ECO's ``repair_timing`` now removes no buffers. Which net the router failed on was not found: ``estimate_parasitics -global_routing`` on the same database after ``global_route -start_incremental`` gave only warnings (EST-0026, missing route to a pin, on 26 pins) and no error.

A trial of the flow with the first two kinds of diode at d516a64 (the same build's stages up to the trunks, at 7 threads) reached the GDS: global route setup +0.39 and hold +0.06 ns, detailed route with 80, 3 and 1 nets over the rule before its three rounds of diodes and none after (1,098 s), ECO setup +0.179 and hold +0.021 ns with no slew miss; ``make antenna-gds-port`` on its GDS reported no item over the rule and one gate (two polygons) at 200.0 on Metal2, which stands. The diodes beside the gates that the SRAMs drive were added after that trial, and the run below has them.

Antennas in the GDS
-------------------

``make antenna-gds-port`` and ``make antenna-gds-top`` ran inside ``make signoff`` on the GDS of each level:

.. list-table::
   :header-rows: 1

   * - level
     - over 220
     - over 200, within 220
     - run time
   * - partition
     - none
     - one gate (two polygons) at 200.0 on Metal2, x 487.82, y 598.0 to 600.4 um: the input of ``hold15287`` (``sg13g2_dlygate4sd3_1``) on ``egress.array_high.write_data[13]``, located by coordinates in the final database
     - 6 to 7 minutes
   * - top
     - none
     - one gate at 214.8 on Metal3, at x 1640.06, y 1686.7 to 1689.1 um, inside ``u_port0`` (R0 at 30, 1262.52 um): at the partition's x 1610.06, y 424.2 to 426.6 um that is the input of ``hold14779`` on the partition input ``xbi_data[36]``, where the top's wire counts; and the partition's gate at 200.0
     - 1,044 s, 2.95 GB

The top's gate at 214.8 sits behind a hold buffer that the repair at global route put between the input pin and the gate that had the diode beside it, so that diode is on the pin's side and the buffer's input has none of its own. Both ratios are within the 220 that the strict count allows, and neither level has an item of another rule.

``signoff run signoff/swf_port.toml --only antenna`` passed on release 1.4's partition rebuilt at 310cfa2, whose GDS breaks the rule, as above: the ``tool:`` rows of both levels stay, with ``make antenna-gds`` in their place.

Results
-------

- **SIGNOFF PASS swf_port, 28 passed**: setup +0.171 ns at slow, hold +0.063 ns at fast; 26.99 mW at typical on the workload (clock network 5.29, registers 8.16, logic 3.33, SRAMs 10.21 mW); IR drop 0.117%; worst slew 0.5895 ns at ``ingress.array_low.memory/A_ADDR[6]`` against 0.5952 ns; mutants 86.7% and control 95.0%; lines and branches 100.0%. The lock check had nothing to compare in the clone, which lay outside the project's folder.
- **SIGNOFF OPEN swf_top, 28 passed, open: gatesim**: setup +0.755 ns, hold +0.101 ns on the partition views; 123.10 mW with its four partitions; IR drop 0.068%; worst slew 0.947 ns at ``place9130/A`` against 1.0 ns; mutants 93.3% and control 80.0%; lines 99.88%, branches 99.30%. The gate-level runs of the synthesized netlist fail 11 of 12 from the second random start with the lines of release 1.4 (``apb read 0x080c (port 0 counter 3): 0x00000001, expected 0x00000000``, ``carries ackID 16, expected 0``); the RTL and the top's synthesis are unchanged, and the row stays in ``signoff/pending``.
- ``signoff run signoff/swf_port.toml --release`` on the same databases from a clone of 8ab0dfa inside the project's folder: lock passed, and the record check failed on the cell area against release 1.4's figures (493,297 against 483,006 um2, within 9,660), since ``runs/signoff.csv`` of that commit held release 1.4's figures. Run again from a clone of 0314142, which holds this run's figures and whose partition inputs are those of 8ab0dfa, on the same databases: **SIGNOFF PASS swf_port, 30 passed** (lock and record among them).
- ``make flat-timing`` over 20,704 sinks, slow: skew 0.512 ns, insertion 4.070 ns, setup +0.131 ns, hold +0.119 ns; fast: skew 0.200 ns, insertion 1.672 ns, hold +0.047 ns.
- ``make trunks``: partition 865 trunks and top 486, none off the rule.
- ``make clock-gating``: partition 3,375 of 4,199 registers under a gate, top 3,420 of 3,978, 0 offenders; ``make clock-gating-negative`` passed.
- ``check-floorplan`` passed (partition utilization 54.19%, top 3,991.68 x 2,494.80 um, aspect 1.6000, spine 612 um), ``scan-shift-final`` passed at both levels, and ``xcheck``, ``workload-seeds``, ``replay-seeds`` and ``stale-ack-negative`` passed.
- Placed cells (``make cell-count CELL_STAGES=6_final``): 25,343 a partition and 23,563 at the top, 124,935 in all; antenna diodes, which the count leaves out, 2,380 a partition and 3,274 at the top.
- Flow figures: the partition's ECO ended at setup +0.131 and hold +0.023 ns on its extraction with 10 strong buffers at the drivers of slow nets, 4 buffers and 1 gate sized by ``repair_design``, 1 gate sized up by the setup repair and 10 hold buffers (26 cells new or changed, 52 nets routed again); its detailed route found 104 and then 2 nets over the rule and inserted 146 and 2 diodes. The top's ECO ended at +0.693 and +0.020 ns.

From ``scripts/worst_paths.py`` on this run, the partition's worst setup path is an SRAM read into its capture register (``ingress.array_low.memory`` to ``ingress.capture_data[61]_reg``, +0.171 ns), and its worst hold path the SRAM's hold time at its data input (``egress.array_high.write_data[30]_reg`` to ``egress.array_high.memory``, +0.063 ns).

.. list-table:: release 1.4 against release 1.5
   :header-rows: 1

   * - figure
     - release 1.4 (runs/042)
     - release 1.5
   * - GDS antennas over 220, partition and top (strict count)
     - 3 (release 1.4's partition rebuilt at 78945d8 and at 310cfa2); top not run
     - 0 and 0
   * - GDS antennas over 200 and within 220, partition and top
     - 3; top not run
     - 1 and 2
   * - placed cells, four partitions and the top (at most 133,000)
     - 124,701
     - 124,935
   * - power, top with partitions (mW, at most 137.4)
     - 122.68
     - 123.10
   * - power, partition (mW, at most 29.8)
     - 26.95
     - 26.99
   * - setup and hold, partition (ns)
     - +0.310, +0.009
     - +0.171, +0.063
   * - setup and hold, top (ns)
     - +0.860, +0.104
     - +0.755, +0.101
   * - flat skew at slow, at fast (ns, at most 0.7)
     - 0.534, 0.195
     - 0.512, 0.200
   * - flat setup at slow, hold at fast (ns)
     - +0.271, +0.003
     - +0.131, +0.047
   * - worst SRAM input slew, partition (ns, at most 0.5952)
     - 0.576
     - 0.5895

Stage times at 11 threads (the top's from its clock tree on 7, beside the partition's sign-off): partition clock tree 136 s, trunks 218 s, global route 309 s, detailed route 906 s, ECO 223 s; top clock tree 188 s, trunks 331 s, global route 506 s, detailed route 1,299 s, ECO 405 s.

The summary that ``make signoff`` prints for the two strict antenna checks was ``tail -1`` over two files, which this machine's ``tail`` refused (``option used in invalid context``); the checks ran and their verdicts counted, and the line now greps each log's ``antenna-gds:`` summary. That change is after 8ab0dfa and touches no stage.

Not done
--------

- ``signoff run --release`` on the top, which cannot pass with an open row.
- The cause of the top's gate-level failures.
- A diode at the input of a hold buffer that the repair puts behind an input pin after the diodes are placed (the top's 214.8 above).
- Margin: the partition's worst SRAM input slew is 6 ps inside its limit (0.5895 against 0.5952 ns), and its setup slack went from +0.310 to +0.171 ns; nothing was done to restore either.
- Which net the incremental router failed on with buffer removal (GRT-0703).
