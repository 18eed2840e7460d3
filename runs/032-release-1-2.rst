Release 1.2
===========

``make signoff THREADS=13`` at d979ec7, one invocation from a clean clone with an empty ``build/`` and an empty ``HOME``, 18:09 to 19:37 UTC (1 h 28 min), ended with ``signoff: every level and script passed``. The commit holds the spacing obstructions of the held trunks (runs/030-trunk-spacing.rst), the top's clock tree stage with the register buffers and delay buffers of runs/031-flat-skew.rst, the measured trunk spacing in both trunk reports, and the bench with the sharper ``test=abort`` (runs/029-mutant-survivors.rst).

Results
-------

- **SIGNOFF PASS swf_port, 29 passed**: setup +0.407 ns at slow, hold +0.047 ns at fast; 35.89 mW at typical on ``test=workload``; IR drop 0.122%; worst slew 0.5804 ns at ``ingress.array_low.memory/A_DIN[60]`` against its own 0.5952 ns; mutants 93.3% (28 of 30) and control 95% (19 of 20); lines and branches 100%.
- **SIGNOFF PASS swf_top, 30 passed**: setup +0.559 ns at slow, hold +0.100 ns at fast on the partition views; 164.99 mW; IR drop 0.530%; worst slew 0.897 ns (``place12030/A``) against 1.0 ns; mutants 86.7% (26 of 30, 1 proved equivalent) and control 75% (15 of 20, 1 proved equivalent); lines 99.87%, branches 99.2%.
- ``make flat-timing``: FLAT PASS over 20,588 sinks; slow: **skew 0.395 ns**, insertion 3.405 ns, setup +0.210 ns, hold +0.136 ns; fast: skew 0.210 ns, insertion 1.472 ns, hold +0.038 ns. The early end at slow is ``u_port0/framer.g_skid[1].stored[23]_reg`` (mean 2.744 ns), the late end ``maint_reg_addr[3]_reg`` (mean 3.139 ns).
- ``make trunks``: partition 507 trunks, 0 off the rule, **0 under 0.42 um**, nearest 0.420 um on Metal5 to VSS; top 289 trunks, 0 off the rule, **0 under 0.42 um**, nearest 0.435 um on Metal5 to VSS. Within the pin access the nearest shapes were 0.295 um (partition, Metal4, to ``xbo_data[48]``) and 0.000 um (top, the landing on each partition's Metal5 clock pin inside the abstract's obstruction), which are not judged.
- ``check-floorplan`` passed (partition utilization 54.23%), ``scan-shift-final`` passed at both levels, and the bench's ``xcheck``, ``workload-seeds``, ``replay-seeds`` and ``stale-ack-negative`` passed.
- The top's clock tree stage moved 3 register groups and placed 5 delay buffers (the top's registers at 3.054 ns on average against the partitions' 3.082 ns). The held trunks carried 2,072 spacing obstructions in the partition and 1,609 at the top.
- Stage times: partition trunks 148 s, global route 113 s, detailed route 557 s, ECO 157 s; top trunks 253 s, global route 234 s, detailed route 900 s, ECO 290 s.
- Placed cells of the final databases (``make cell-count CELL_STAGES=6_final``, filler and antenna diodes aside): 30,587 a partition and 25,586 at the top, 147,934 in all.

On the same databases, ``signoff run signoff/swf_port.toml --release -j 4`` gave SIGNOFF PASS swf_port (30 passed), and ``signoff run signoff/swf_top.toml --release -j 4`` gave SIGNOFF PASS swf_top (31 passed), both with the figures above. ``make port-trunks-negative top-trunks-negative`` on the final databases passed: each damaged copy, with a signal wire drawn 0.21 um beside a trunk among its damages, failed with that trunk under the spacing (0 trunks off the rule at the top before the damage, 3 after). ``make handoff THREADS=2`` wrote every view of both levels from 6_final, ``make trunk-doc`` wrote doc/clock_trunks.rst, and the layout pictures and runs/signoff.csv were written again from this run.

.. list-table:: release 1.1 against release 1.2
   :header-rows: 1

   * - figure
     - release 1.1 (runs/028)
     - release 1.2
   * - flat skew at slow, at fast (ns, at most 0.7)
     - 0.640, 0.268
     - 0.395, 0.210
   * - flat insertion delay at slow (ns)
     - 3.663
     - 3.405
   * - trunks under 0.42 um drawn spacing
     - not measured (the build of runs/030 gave 0 and 1)
     - 0 of 507, 0 of 289
   * - partition setup, hold (ns)
     - +0.348, +0.038
     - +0.407, +0.047
   * - top setup, hold (ns)
     - +0.510, +0.101
     - +0.559, +0.100
   * - flat setup at slow, hold at fast (ns)
     - +0.167, +0.025
     - +0.210, +0.038
   * - mutants, partition and top, control logic
     - 90%, 75%
     - 95%, 75%
   * - placed cells
     - 148,420
     - 147,934

Open
----

- Twelve mutant survivors stay, three in the partition and nine at the top, each with the reason given in the specification (Verification, Mutant survivors). Three of those reasons rest on probes that found no triggering cycle, not on a proof.
- The trunks still have no coupling to signal wires at global route; the spacing obstructions come only after it.
