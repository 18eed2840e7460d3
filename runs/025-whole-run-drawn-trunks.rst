Whole run with drawn trunks, not finished
=========================================

``make signoff THREADS=12`` from a clean clone with an empty ``build/``, in a folder beside the lock reference, with the drawn trunks of runs/024-drawn-trunks.rst. The bench's checks ran beside the flow on two threads. Two starts were made; neither reached the top before the run was stopped, so release 1.1 has no sign-off figures yet.

First start, 856518b
--------------------

Started at 15:56 UTC. Two fixes from the trials came into the clone before the stages that read them (b624bf6, the clock gates freed for repair, before global route; a122885, the trunks held through the whole ECO stage, before the ECO). The partition's trunk stage, global route and first detailed route ran; the antenna repair after the route stopped with signal 11 in ``dbITerm::setAccessPoint``, called from ``GlobalRouter::repairAntennas`` through ``TritonRoute::updateDirtyPAData`` (74 nets over the antenna rule, 94 diodes inserted). The held trunks' pins were on their nets during the repair; 0f727ee takes them off around each antenna repair as around each detailed route. The run was stopped there and its folder emptied.

Second start, 0f727ee
---------------------

Started at 16:38 UTC from an empty folder. 33ff884 (the padding of cells whose pins have no access point at the top's detailed route, and the name of the top's trunk report log) came into the clone at 17:23, while the partition was at its detailed route and before any top stage; the files that the partition's stages read are the same at both commits.

.. list-table:: partition stages (``build/swf_port/logs/``), 12 threads, the bench beside them
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to clock tree
     - 28 + 192 + 76 + 256 s (synthesis, global placement, detailed placement, clock tree)
     -
   * - trunks
     - 761 s, 1.36 GB
     - 507 trunks, 1,332 cells kept, 1 input diode on ``clk``; 1,838 pin stacks, 167 with a Metal3 jog; pass 1 left 4 pins of ``clknet_1_1_1_egress.fifo.entries[4].gate.gated_clk``, pass 2 none; 29,660.8 um on Metal4, 42,752.6 um on Metal5, 14,160 vias between them
   * - global route
     - 187 s
     - 0 overflow, no trunk with a guide, setup +0.42 ns and hold +0.05 ns on its estimates; capacity Metal4 281,691 and Metal5 339,686 with the trunks' tracks off
   * - detailed route
     - 1,807 s
     - 0 violations after 6 iterations; 74 nets over the antenna rule, 0 after one repair and its route; **507 drawn trunks kept**; 0 antenna violations with the trunks back
   * - ECO
     - extraction 22 s; the stage had not ended when this record was written
     - on the extracted parasitics before repair: setup +0.19 ns, hold -0.15 ns (TNS -4.99 ns); 9 data nets over 0.9 ns buffered at their drivers; 257 cells new, moved or resized and 514 nets routed again; its detailed route went from 3,501 violations after the first iteration to 1,463 after the fifth, about 7 minutes an iteration, and reached 0 after 18 iterations; 6 nets were then over the antenna rule, the repair (with the trunks' pins off their nets) put in 8 diodes, and the route after it stood at 12 violations when the run was stopped at 19:35 UTC

The partition's hold before the ECO is 0.15 ns short, and the ECO's repair is far larger than at e3bad96, because global route repairs hold on estimates that give the held trunks no wire: the timer sees the trunks' parasitics only once they are extracted. Giving the trunks their extracted parasitics at global route would move that repair ahead of detailed routing; it is listed as open.

Bench checks beside the flow (``build/signoff/*.log``): ``xcheck`` pass, ``workload-seeds`` WORKLOAD SEEDS PASS, ``replay-seeds`` REPLAY SEEDS PASS, ``stale-ack-negative`` STALE ACK NEGATIVE PASS.

Open
----

- The run was stopped in the partition's ECO stage and did not reach the partition's sign-off or the top. The top's trunk stage, as run on the trial top before the fix below, would have left Metal5 faults at the partitions' pins in the top's detailed route.
- The trial top's detailed route (runs/024-drawn-trunks.rst) kept all 288 drawn trunks but ended with 14 routing faults on Metal5 in front of the pins of ``u_port1`` and ``u_port2``, where the trunk to each partition's clock pin turned onto the track of the ``test_mode`` pin 0.5 um in front of it, and with one data net over the antenna rule after three repairs. The trunk stage now keeps each other partition pin's track, and the tracks beside it, free for 20 tracks out from the partition's edge; the fix is drawn on the trial top but has not been through a detailed route.
