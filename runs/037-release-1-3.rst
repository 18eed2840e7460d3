Release 1.3
===========

``make signoff THREADS=11`` at ee9246c, one invocation from a clean clone with an empty ``build/`` and an empty ``HOME``, 22 December 23:54 to 23 December 01:23 UTC (1 h 29 min), ended with ``signoff: every level and script passed``. The commit holds the shared tie cells, the clock tree settings with merged leaves, the scan order by clock leaf (runs/033 to runs/035), the top's ``sg13g2_buf_16`` roots and ``sg13g2_buf_8`` leaves after the whole run of runs/036, and the ECO's buffer for a partition-driven net that the top's detailed route leaves over the antenna rule. That last change followed a whole run at 359908d, which stopped in the top's detailed route with one such net (``u_arbiter.port_req_valid[16]``, Metal2 ratio 238 against 200 after three rounds of diodes, four diodes within 12 um of the register's pin but joined above Metal2).

Results
-------

- **SIGNOFF PASS swf_port, 29 passed**: setup +0.438 ns at slow, hold +0.045 ns at fast; 33.09 mW at typical on ``test=workload``; IR drop 0.117%; worst slew 0.572 ns at ``ingress.array_low.memory/A_DIN[15]`` against 0.595 ns; mutants 93.3% and control 95.0%; lines and branches 100.0% and 100.0%.
- **SIGNOFF PASS swf_top, 30 passed**: setup +0.403 ns at slow, hold +0.102 ns on the partition views; 152.63 mW with its four partitions (20.26 mW of its own cells); IR drop 0.536%; worst slew 0.871 ns at ``u_crossbar.g_out[1].data_q[86]_reg/D`` against 1.000 ns; mutants 86.7% and control 75.0%; lines 99.87%, branches 99.20%.
- ``make flat-timing``: over 20,588 sinks, slow: skew 0.477 ns, insertion 3.515 ns, setup +0.150 ns, hold +0.061 ns; fast: skew 0.203 ns, insertion 1.473 ns, hold +0.034 ns.
- ``make trunks``: partition 486 trunks and top 289, none off the rule and none under 0.42 um.
- ``check-floorplan`` passed (partition utilization 54.23%), ``scan-shift-final`` passed at both levels, and the bench's ``xcheck``, ``workload-seeds``, ``replay-seeds`` and ``stale-ack-negative`` passed.
- The top's detailed route: one net driven by a partition, ``u_arbiter.port_req_valid[16]``, was left over the antenna rule after three rounds of diodes and went to the ECO, which buffered it at the partition's pin and routed it again with no net over the rule.
- Placed cells of the final databases (``make cell-count CELL_STAGES=6_final``): 26,881 a partition and 24,003 at the top, 131,527 in all.

.. list-table:: release 1.2 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.2 (runs/032)
     - release 1.3
   * - placed cells, four partitions and the top (at most 133,000)
     - 147,934
     - 131,527
   * - partition: ties, clock tree, hold buffers
     - 3,360, 1,524, 1,477
     - 531, 1,096, 1,026
   * - top: ties, clock tree, hold buffers
     - 1,213, 1,111, 197
     - 189, 739, 46
   * - power, top with partitions (mW, at most 156.7)
     - 164.99
     - 152.63
   * - power, partition (mW, at most 34.1); its clock network
     - 35.89; 8.67
     - 33.09; 6.03
   * - power, the top's own cells (mW); its clock network
     - 21.43; 7.73
     - 20.26; 6.65
   * - flat skew at slow, at fast (ns, at most 0.7)
     - 0.395, 0.210
     - 0.477, 0.203
   * - flat insertion delay at slow (ns, at most 5.1)
     - 3.405
     - 3.515
   * - flat setup at slow, hold at fast (ns)
     - +0.210, +0.038
     - +0.150, +0.034
   * - setup and hold, partition (ns)
     - +0.407, +0.047
     - +0.438, +0.045
   * - setup and hold, top (ns)
     - +0.559, +0.100
     - +0.403, +0.102
   * - trunks, partition and top
     - 507, 289
     - 486, 289

Stage times: partition trunks 378 s, global route 111 s, detailed route 724 s, ECO 287 s; top trunks 207 s, global route 227 s, detailed route 1,190 s, ECO 365 s (the top's stages ran on 7 threads beside the partition's sign-off).

On the same databases, ``signoff run signoff/swf_port.toml --release -j 3 --out build/release/swf_port`` gave SIGNOFF PASS swf_port (30 passed), and ``signoff run signoff/swf_top.toml --release -j 4 --out build/release/swf_top`` gave SIGNOFF PASS swf_top (31 passed), both with the figures above, since the sign-off command refuses ``--record`` with ``--release``. ``make handoff THREADS=2`` wrote every view of both levels from 6_final, ``make trunk-doc`` wrote doc/clock_trunks.rst, and the layout pictures and runs/signoff.csv were written again from this run.

The flat timing gives up margin against release 1.2 but meets every limit: skew 0.477 against 0.395 ns at slow, because the partition's ``sg13g2_buf_4`` roots slow its gated branches against the free one (runs/035), setup +0.150 against +0.210 ns, hold +0.061 against +0.136 ns at slow and +0.034 against +0.038 ns at fast. The late end at slow is ``u_port2/ingress.queues.words[16]_reg`` at 3.515 ns.

Not checked
-----------

The SRAM power in both releases rests on the sign-off command's evaluation of the enables as independent; runs/033 estimates about 9.6 mW a partition more with the enables as driven. The release runs, ``make handoff`` and ``make trunk-doc`` ran on this run's databases after it; the pictures were drawn from its GDS.
