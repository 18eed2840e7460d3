Whole run at e3bad96
====================

``make signoff THREADS=14`` as one invocation, from a clean clone of e3bad96 with an empty ``build/``, in a folder beside the lock reference so that the lock and record checks apply. It started at 04:36 UTC on 2026-12-21. The partition's sign-off ran on 5 threads beside the top's flow on 9; the top's sign-off on 14.

A first start at c1f39e6 at 03:39 passed ``--record --release`` to both sign-off runs. The sign-off command refused them together (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so the partition's run ended at once; that start was stopped in the top's global route, ``make signoff`` went back to ``--record`` alone (e3bad96), and the release runs were made after, on the same databases, into folders of their own. Its partition database had come out equal to the one below.

Stages
------

.. list-table:: stage times (s), partition at 14 threads, top at 9
   :header-rows: 1

   * - stage
     - swf_port
     - swf_top
   * - synthesis
     - 29
     - 28
   * - global placement
     - 125
     - 182
   * - detailed placement
     - 67
     - 56
   * - clock tree
     - 274
     - 177
   * - global route
     - 326
     - 558
   * - detailed route
     - 1,483
     - 2,034
   * - ECO (extraction and stage)
     - 18 + 480
     - 22 + 866
   * - final stage and GDS
     - 50 + 7
     - 86 + 21

The top's ECO stage buffered all 10 data nets over 0.9 ns at their drivers, one of them at a partition's pin, and routed 24 nets again for the repair and 340 with the trunks. The final databases of both levels (``build/swf_port/6_final.odb``, ``build/swf_top/6_final.odb``) are byte for byte those of the continuation at be7c4f3 in runs/020-whole-run.rst: the flow repeats at a fixed thread count, and the changes since be7c4f3 touch only the project's scripts and the Makefile's sign-off flags.

Sign-off
--------

The partition's sign-off (``build/signoff/swf_port``, 5 threads beside the top's flow) gave **SIGNOFF PASS** with 29 checks passed, and the top's (``build/signoff/swf_top``, 14 threads, 06:34 to 07:20) **SIGNOFF PASS** with 30 checks passed; both applied the lock and wrote their figures with ``--record`` (15 and 16 figures). ``runs/signoff.csv`` came out equal to the file written at be7c4f3, since every figure is the same.

.. list-table:: sign-off of make signoff at e3bad96 (``build/signoff/LEVEL/report.json``)
   :header-rows: 1

   * - figure
     - swf_port
     - swf_top
   * - verdict
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - setup slack, slow, func
     - +0.418 ns
     - +0.519 ns
   * - hold slack, fast, func; slow, func
     - +0.040 ns; +0.141 ns
     - +0.096 ns; +0.164 ns (on the partition views)
   * - clock arrival at slow and skew
     - 2.078 ns (mean at its port registers), 0.349 ns
     - 2.968 ns (mean at its 16 port registers), 0.416 ns (on the partition views)
   * - worst slew at slow
     - SRAM input ``ingress.array_low.memory/A_DIN[3]`` 0.5865 ns of its 0.5952 ns limit
     - 0.876 ns (``_21385_/B1``), 0 pins over 1.0 ns
   * - static IR drop
     - 0.117% (VSS)
     - 0.531% (VSS), 0.648% with the partition's
   * - power, typical corner, ``test=workload``
     - 35.75 mW (internal 29.32, switching 6.42, leakage 0.009)
     - 164.75 mW, of which 142.99 mW the four partitions
   * - placed cells, cell area
     - 30,959, 529,589 um2 (59.7%)
     - 28,842, 481,242 um2 (81.7%)
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - mutants, all and control
     - 93.3%, 90.0%
     - 86.7%, 75.0%
   * - lines, branches
     - 100%, 100%
     - 99.9%, 99.2%

Project scripts
---------------

``make signoff`` then ran the project's scripts on these databases, with flat timing on each level's sign-off extraction at each corner, and ended with ``signoff: failed: trunks`` after 11,142 s (3 h 6 min) from the empty build.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``flat-timing``
     - pass (table below), with the 2,996 crossing nets joined at each corner (runs/021-flat-boundary-parasitics.rst)
   * - ``check-floorplan``
     - pass at both levels; partition utilization 54.23% at the start of placement (53% +-1.5), 4,199 of 4,199 partition and 3,862 of 3,862 top flip-flops on a chain
   * - ``scan-shift-final``
     - pass: 10 chains shifted through the partition's final database (42 s) and 49 through the top's (210 s)
   * - ``xcheck``
     - pass: 598 ``clk`` and 206 ``pclk`` cycles without an unknown control output (11 s)
   * - ``workload-seeds``
     - pass: seeds 1 to 20 over 400,000 cycles, lowest port 5.032 Gb/s (seed 7), mean 5.101, max 5.158, none under 5.0
   * - ``trunks``
     - **FAIL**: ``port-trunks`` found 58 of 507 trunks off the rule (Metal3 729 um, Metal2 186 um beyond pin access) and stopped the target, so ``top-trunks`` did not run in it; ``make trunk-doc`` on the same databases gave 69 of 316 top trunks off the rule (doc/clock_trunks.rst)

.. list-table:: ``make flat-timing`` (``build/flat_timing/report.txt``)
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - clock sinks, partitions, unannotated drivers, partially annotated drivers
     - 20,588, 4, 0, 0
     - 20,588, 4, 0, 0
   * - insertion delay (ns, at most 5.1)
     - 3.429 (``reg_rdata[16]_reg/CLK``); partitions 3.268 to 3.302
     - 1.411; partitions 1.382 to 1.411
   * - skew (ns, at most 0.7)
     - 0.506
     - 0.199
   * - setup WNS (ns)
     - +0.164
     - +3.218
   * - hold WNS (ns)
     - +0.120
     - +0.030
   * - hold on ``xbi_`` and ``cfg_`` paths (ns)
     - +0.787, +0.193
     - +0.232, +0.127

Verdict: **FLAT PASS** (0 failed, 0 unparsed lines).

Release runs
------------

``signoff run --release`` on the same databases, each into a folder of its own (``build/release/LEVEL``), gave **SIGNOFF PASS** with the release bars on both levels: the partition's (4 cores, 06:18 to 06:48, beside the top's flow) with 30 checks passed and record 17 of 17, the top's (6 cores, 07:20 to 07:48, beside the project's scripts) with 31 checks passed and record 18 of 18.

Hand-off
--------

``make handoff THREADS=4`` on the databases of e3bad96 wrote every view of both levels into ``build/handoff/`` in 179 s; the partition's Liberty and arrival files are equal to those of be7c4f3. ``make trunk-doc`` wrote doc/clock_trunks.rst from the same databases (507 partition and 316 top trunks, 58 and 69 off the rule), and ``make top-layout-image`` and the partition's picture came out equal, byte for byte, to the committed ones.
