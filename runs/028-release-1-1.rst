Release 1.1: make signoff from an empty build with drawn trunks
================================================================

This record follows runs/027-straight-trunks.rst. It gives the run that signs off release 1.1: ``make signoff THREADS=13`` at 6a5cb2c, one invocation from a clean clone with an empty ``build/`` (a link to a new cache folder) and an empty ``HOME``, started at 07:20 UTC and ended at about 11:20 UTC with exit status 0 and ``signoff: every level and script passed``. The release runs, ``make handoff``, ``make trunk-doc`` and the layout pictures followed on its databases in the same clone.

Before it, the top's trunk stage of 6a5cb2c ran alone (2 threads, a folder of its own) on the top's clock tree database of runs/027, to see the Metal3 that 73290a0 draws at a Metal2 port: the ``clk`` and ``pclk`` port stacks each got a Metal3 run of 0.73 x 0.20 um (0.146 um2; the shapes were listed by a Tcl probe over the nets' wire paths, not part of the project), where the database of runs/027 had only the vias. Pass 2 of that stage left 4 pins on Metal5 for the antenna rule and wrote its database with no drawn trunk over the rule.

Stage times (s), from the run's log
-----------------------------------

- partition: global place 139, clock tree 235, trunks 381, global route 235, detailed route 1,479, ECO 445 (extraction 19 and ECO 426), finish 42, GDS 9;
- top: clock tree 150, trunks 544, global route 422, detailed route 3,245 (at 8 threads, beside the partition's sign-off); the ECO, finish and GDS followed;
- sign-off (``signoff run -j 13 --record``): partition 2,681 s to its last check (DRC), top 3,310 s (DRC).

Results
-------

- **SIGNOFF PASS swf_port: 29 passed** (routing 6 of 6, DRC 3 of 3, LVS 11 of 11, antenna, slack 42 of 42); setup +0.348 ns at slow, hold +0.038 ns; 35.88 mW at typical on ``test=workload``; IR drop 0.123% (VSS); worst slew 0.581 ns at an SRAM input against its own 0.595 ns; mutants 93.3% (28 of 30) and control 90% (18 of 20); coverage 100% of lines and branches.
- **SIGNOFF PASS swf_top: 30 passed** (routing, DRC, LVS, antenna, levels and goals among them); setup +0.510 ns, hold +0.101 ns on the partition views; 165.04 mW; IR drop 0.531% (VSS); worst slew 0.886 ns against 1.0; mutants 86.7% (26 of 30, 1 proved equivalent) and control 75% (15 of 20); coverage 99.87% of lines and 99.2% of branches.
- ``make flat-timing``: FLAT PASS, 20,588 clock sinks; slow: insertion 3.663 ns, skew 0.640 ns (limit 0.7; 0.506 at release 1.0), setup +0.167 ns, hold +0.122 ns; fast: insertion 1.509 ns, skew 0.268 ns, hold +0.025 ns.
- trunks: partition 507 trunks, 0 off the rule (Metal4 28,929.8 um, Metal5 42,388.0 um, pin access 2,893.5 um); top 293 trunks, 0 off the rule (pin access 8,022.0 um).
- ``check-floorplan`` passed (utilization 54.23%), ``scan-shift-final`` passed at both levels (top: 49 chains), and the bench's ``xcheck``, ``workload-seeds``, ``replay-seeds`` and ``stale-ack-negative`` passed.
- placed cells of the final databases (``make cell-count CELL_STAGES=6_final``, filler and antenna diodes aside): 30,589 a partition and 26,064 at the top, 148,420 in all.
- release runs on the same databases: ``signoff run signoff/swf_port.toml --release -j 6`` gave SIGNOFF PASS swf_port, 30 passed, and ``signoff run signoff/swf_top.toml --release -j 7`` gave SIGNOFF PASS swf_top, 31 passed, with the same figures.
- ``make handoff THREADS=2`` wrote every view of both levels from 6_final; ``make trunk-doc`` wrote doc/clock_trunks.rst (507 and 293 trunks, 0 off the rule); the layout pictures were written again from the run's GDS.

Open
----

- Surviving mutants named by the sign-offs: 4 in the partition and 9 at the top (2 and 4 in all, 2 and 5 in control), listed in each level's mutants report; no better tests are written yet.
- Flat skew at slow rose to 0.640 ns of 0.7 ns with the drawn trunks; its cause is not analysed.
- The trunks have no coupling to signal wires at global route.
