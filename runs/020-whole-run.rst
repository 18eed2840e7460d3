Whole run at ee1f306 and its continuation to be7c4f3
====================================================

``make signoff THREADS=14`` from a clean clone of ee1f306 with an empty ``build/``, in a folder beside the lock reference so that the lock and record checks apply. The partition's sign-off ran on 5 threads beside the top's flow on 9.

Whole run at ee1f306
--------------------

.. list-table:: stage times (s), partition at 14 threads, top at 9
   :header-rows: 1

   * - stage
     - swf_port
     - swf_top
   * - synthesis
     - 23
     - 34
   * - global placement
     - 127
     - 164
   * - detailed placement
     - 64
     - 38
   * - clock tree
     - 330
     - 141
   * - global route
     - 371
     - 451
   * - detailed route
     - 1,448
     - 1,754
   * - ECO (extraction and stage)
     - 17 + 447
     - 16 + 728
   * - final stage and GDS
     - 61 + 10
     - 47 + 19

The partition's ECO stage buffered 8 data nets over 0.9 ns at their drivers and routed 539 nets again, the 507 trunks included. The partition's sign-off (``build/signoff/swf_port``) gave **SIGNOFF PASS**: 29 checks passed, lock and record applied (15 figures written to ``runs/signoff.csv``); setup +0.418 ns at slow, hold +0.040 ns at fast, skew 0.349 ns, insertion 2.078 ns at slow, IR drop 0.117% (VSS), power 35.75 mW, 30,959 placed cells, 529,589 um2 of cells (59.7%), DRC 0, LVS pass, mutants 93.3% and 90.0%, lines and branches 100%. Its figures equal those of the partition's rerun of runs/018 within the last digit, so the partition's flow repeated at a fixed thread count.

``signoff run signoff/swf_port.toml --release`` (4 cores, 26 minutes) on the same databases then gave **SIGNOFF PASS** with the release bars: 30 checks passed, record 17 of 17 figures within their bounds.

The top's ECO stage took setup from -0.443 ns (one endpoint) to +0.445 ns and hold from -0.010 to +0.045 ns in its own figures. Of 10 data nets over 0.9 ns it buffered 9; the tenth was driven by a partition's output, which the stage then skipped: ``u_port0/scan_out[4]``, whose net to a repeater 484 um south crossed the centreline on a detour. The top's sign-off was stopped once its electrical check had failed on it (3 pins at 1.366 ns, ``wire3033/A``) after 546 s; every other check that had finished by then passed (22 of them, DRC and LVS not reached).

Continuation at 50a01ae and be7c4f3
-----------------------------------

The ECO stage was corrected to place the buffer of a net driven by a partition or an SRAM at the driving pin (50a01ae), and ``make signoff THREADS=14`` was run again at that commit in the same clone and build. Make reran what the changed script feeds: the partition's ECO stage, whose database came out byte for byte as before (its final stage was not rerun), and the top's ECO stage. The top's stage then stopped on its open-net check: the new net ``eco_far14344`` had taken the name of a new buffer, and its SPEF nodes (``eco_far14344:46``) were read as that buffer's pins, so one load had no parasitics. The new nets were named apart from the buffers (be7c4f3), and ``make signoff THREADS=14`` was run again at be7c4f3 in the same clone and build.

Results at be7c4f3
------------------

Make reran the partition's ECO stage (409 s), its final stage (43 s) and GDS, and wrote the partition's three timing views again, each in its own session; these came out equal to the earlier ones, so the top's stages before its ECO stage were kept. The top's ECO stage (673 s) buffered all 10 data nets over 0.9 ns, the partition-driven one at the partition's pin, and its own figures after extraction were setup +0.446 ns, hold +0.047 ns, no slew, capacitance or fanout violation, least slew slack +0.117 ns. The partition's sign-off ran again on 5 threads beside the top's final stages (39 minutes), then the top's on 14 (44 minutes).

.. list-table:: sign-off of make signoff at be7c4f3 (``build/signoff/LEVEL/report.json``)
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
   * - hold slack, fast, func
     - +0.040 ns
     - +0.096 ns
   * - clock arrival at slow and skew
     - 2.078 ns (mean at its port registers), 0.349 ns
     - 2.968 ns (mean at its 16 port registers), 0.416 ns (on the partition views)
   * - worst slew at slow
     - SRAM input 0.5865 ns of its 0.5952 ns limit
     - 0.876 ns (``_21385_/B1``)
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

Both runs wrote their figures with ``--record`` to ``runs/signoff.csv``. ``signoff run --release`` on the same databases then gave **SIGNOFF PASS** with the release bars on both levels: the partition's (4 cores, 25 minutes) with 30 checks passed and record 17 of 17, the top's (6 cores, 30 minutes, beside the project's scripts) with 31 checks passed and record 18 of 18.

Project scripts at be7c4f3
--------------------------

``make signoff`` then ran the project's scripts on these databases, with flat timing on each level's sign-off extraction at each corner, and ended with ``signoff: failed: flat-timing trunks`` after 7,082 s from the start of the continuation at be7c4f3.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``flat-timing``
     - **FAIL**: hold at slow -0.046 ns; everything else passes (table below)
   * - ``check-floorplan``
     - pass at both levels; partition utilization 54.23% at the start of placement (53% +-1.5), 3,862 top flip-flops on 9 chains of at most 472
   * - ``scan-shift-final``
     - pass: 10 chains shifted through the partition's final database (40 s) and 49 through the top's (226 s)
   * - ``xcheck``
     - pass: 598 ``clk`` and 206 ``pclk`` cycles without an unknown control output (15 s)
   * - ``workload-seeds``
     - pass: seeds 1 to 20 over 400,000 cycles, lowest port 5.032 Gb/s (seed 7), mean 5.101, none under 5.0
   * - ``trunks``
     - **FAIL**: ``port-trunks`` found 58 of 507 trunks off the rule (Metal3 729 um, Metal2 186 um beyond pin access) and stopped the target, so ``top-trunks`` did not run in it; ``make trunk-doc`` on the same databases gave 69 of 316 top trunks off the rule

.. list-table:: ``make flat-timing`` (``build/flat_timing/report.txt``)
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - clock sinks, partitions, unannotated drivers
     - 20,588, 4, 0
     - 20,588, 4, 0
   * - insertion delay (ns, at most 5.1)
     - 3.429 (``reg_rdata[16]_reg/CLK``)
     - 1.404
   * - skew (ns, at most 0.7)
     - 0.519
     - 0.192
   * - setup WNS (ns)
     - +0.164
     - +3.227
   * - hold WNS (ns)
     - **-0.046**
     - +0.030
   * - hold on ``xbi_`` and ``cfg_`` paths (ns)
     - +0.740, +0.080
     - +0.217, +0.094

The two paths under zero at slow run from partition output registers into the arbiter's port registers at the top: ``u_port3/xbo_req_cut[0]_reg`` to ``u_arbiter.port_cut_q[15]_reg/D`` (-0.046 ns) and ``u_port0/xbo_req_prio[7]_reg`` to ``u_arbiter.port_prio_q[7]_reg/D`` (-0.015 ns). The launch clock reaches the partition register at 2.576 ns and the data arrives at 3.026 ns through one output buffer, while the top's register is clocked at 3.361 ns through the top's five delay buffers that balance its tree to the partition's. The top's sign-off, which times the partitions by their slow view, gives the same endpoints +0.359 and +0.175 ns, and the top's ECO stage repairs hold on those views, so it did not see them. The slow view (``build/swf_port/abstract/swf_port_slow.lib``) holds one table for each arc, the late delay: ``clk`` to ``xbo_req_cut[0]`` is 2.373 ns at the smallest load, where the flat netlist gives about 2.24 ns from the partition's clock pin to the same output with the early derate, and the top's hold check at slow takes the view's value for the early path too. In runs/018 the same check gave +0.083 ns on the rerun databases. Flat hold at fast passes. (runs/021-flat-boundary-parasitics.rst found this explanation wrong: flat timing had timed every partition output with no wire, and the view's arcs carry no derate.)

Hand-off
--------

``make handoff THREADS=4`` on the databases of be7c4f3 wrote every view of both levels into ``build/handoff/`` in 163 s: GDS, LEF, netlist, SDC of both modes, Liberty and SPEF at slow, typical and fast, the partition's arrival files and ``flow/longlife.tcl``. ``make trunk-doc`` wrote doc/clock_trunks.rst from the same databases: 507 partition and 316 top trunks, 58 and 69 off the rule.
