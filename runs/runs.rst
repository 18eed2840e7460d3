Runs
====

One row for each run that decided something. Setup and hold are at the slow long-life corner (late cell derate 1.11) unless the row says otherwise. Records of the runs are beside this file.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
   * - 001-port-first-placement
     - swf_port, 28 slots
     - first clock tree
     - -0.066
     - -0.54
     - +0.05
     - 0 (trial global route)
     - not routed
     - 1,109,730 at detailed placement
   * - 002-slots-trial
     - swf_port
     - synthesis and bench
     - 
     - 
     - 
     - 
     - 
     - 965,961 at 22 slots, 988,899 at 28 (synthesis, with macros)
   * - 003-port-placement
     - swf_port, 22 slots
     - detailed placement
     - -0.35
     - -8.90
     - -0.61, ideal clocks
     - not routed
     - not routed
     - 1,090,443 at detailed placement
   * - 004-top-placement
     - swf_top
     - global route
     - +1.76 (global placement)
     - 0
     - +0.10, ideal clocks
     - 0
     - not routed
     - 10,262,500 die
   * - 004-top-placement, second run
     - swf_top
     - detailed placement
     - +1.15
     - 0
     - +0.12, ideal clocks
     - not routed
     - not routed
     - 10,262,500 die
   * - 006-ingress-queue-link
     - swf_port, 22 slots
     - global placement
     - +0.38
     - 0
     - -0.64, ideal clocks
     - not routed
     - not routed
     - 1,082,157 at global placement
   * - 007-egress-requeue-register
     - swf_port, 22 slots
     - detailed placement
     - -0.036
     - -0.14
     - -0.61, ideal clocks
     - not routed
     - not routed
     - 1,087,703 at detailed placement
   * - 008-top-clock-tree-first-route
     - swf_top, partition view from its clock tree, RTL before the review fixes
     - detailed route and extraction
     - +0.45 (extracted); -0.15 at global route
     - 0
     - +0.08
     - 0
     - not run (router 0)
     - 10,262,500 die
   * - 009-mutants-bench
     - swf_top bench
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - 010-port-route
     - swf_port, 22 slots, RTL before the review fixes
     - GDS, abstracts, sign-off
     - -0.016 (recovery, sign-off)
     - -0.084
     - +0.048 at fast
     - 0
     - 0
     - 1,153,773 routed
   * - 011-first-full-pass
     - swf_port, RTL freeze
     - GDS, whole sign-off
     - +0.258 (sign-off, slow)
     - 0
     - +0.0018 (sign-off, fast)
     - 0
     - 0
     - 1,149,170 routed (59%)
   * - 011-first-full-pass
     - swf_top, RTL freeze
     - GDS, whole sign-off
     - +0.506 (sign-off, slow)
     - 0
     - +0.114 (sign-off, fast)
     - 0
     - 0
     - 10,262,500 die
   * - 012-cell-count
     - both levels, databases of 011
     - cell count by origin
     - 
     - 
     - 
     - 
     - 
     - 29,876 placed cells a partition, 25,440 at the top, 144,944 in all
   * - 013-handoff-trial
     - swf_port routed, swf_top placed, RTL after the freeze
     - hand-off views, without a routed top
     - 
     - 
     - 
     - 
     - 
     - 
   * - 014-port-sram-clocks
     - swf_port, RTL freeze
     - global route
     - +0.23
     - 0
     - +0.04
     - 0
     - not routed
     - 1,153,018 at global route
   * - 015-top-chains-clock-tree
     - swf_top, partition views from its clock tree
     - global route
     - +0.43
     - 0
     - +0.05 (slow and fast)
     - 0
     - not routed
     - 8,339,469 cells and macros
   * - 016-port-bench-runs
     - swf_port bench
     - coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - 017-workload-seeds
     - swf_top bench, RTL freeze
     - bench, 44 seeds
     - 
     - 
     - 
     - 
     - 
     - 
   * - 018-closure-runs
     - swf_port, whole run at ff3ae2d
     - GDS, sign-off stopped at DRC (43 open trunks after the ECO)
     - +0.176 (ECO stage, extracted)
     - 0
     - +0.020 (ECO stage, extracted)
     - 0
     - 
     - 
   * - 018-closure-runs
     - swf_top, whole run at ff3ae2d
     - detailed route, ECO stage stopped (EST-0104)
     - +0.543 (extracted, before the ECO)
     - 0
     - -0.017 (extracted, before the ECO)
     - 0
     - 0 (router)
     - 
   * - 018-closure-runs
     - swf_port, rerun from detailed route at 74c3909
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.418 (sign-off, slow)
     - 0
     - +0.040 (sign-off, fast)
     - 0
     - 0
     - 529,431 cells (59.7%)
   * - 018-closure-runs
     - swf_top, rerun from detailed route at 8f5d705
     - GDS, whole sign-off, SIGNOFF OPEN (slew)
     - +0.622 (sign-off, slow)
     - 0
     - +0.088 (sign-off, fast)
     - 0
     - 0
     - 487,471 cells (81.7%)
   * - 019-eco-far-buffers
     - swf_top, ECO stage alone on the 8_droute of runs/018's rerun
     - ECO, final stage, sign-off electrical only
     - +0.579 (ECO stage's own, extracted)
     - 0
     - +0.022 (ECO stage's own, extracted)
     - 0
     - 0 (router)
     - 
   * - 020-whole-run
     - swf_port, whole run at ee1f306 (clean clone, empty build)
     - GDS, whole sign-off, SIGNOFF PASS; release run PASS
     - +0.418 (sign-off, slow)
     - 0
     - +0.040 (sign-off, fast)
     - 0
     - 0
     - 529,589 cells (59.7%)
   * - 020-whole-run
     - swf_top, whole run at ee1f306
     - GDS, sign-off stopped after electrical FAIL (slew 1.366 ns)
     - +0.445 (ECO stage's own, extracted)
     - 0
     - +0.045 (ECO stage's own, extracted)
     - 0
     - 0 (router)
     - 
   * - 020-whole-run
     - swf_top, make signoff at 50a01ae in the same build
     - ECO stage stopped on its open-net check
     - 
     - 
     - 
     - 
     - 
     - 
   * - 020-whole-run
     - swf_port, make signoff at be7c4f3 in the same build
     - GDS, whole sign-off, SIGNOFF PASS; release run PASS
     - +0.418 (sign-off, slow)
     - 0
     - +0.040 (sign-off, fast)
     - 0
     - 0
     - 529,589 cells (59.7%)
   * - 020-whole-run
     - swf_top, make signoff at be7c4f3 in the same build
     - GDS, whole sign-off, SIGNOFF PASS; release run PASS; flat hold at slow -0.046
     - +0.519 (sign-off, slow)
     - 0
     - +0.096 (sign-off, fast); flat -0.046 at slow
     - 0
     - 0
     - 481,242 cells (81.7%)
   * - 021-flat-boundary-parasitics
     - swf_top with its partitions, flat, on the databases of be7c4f3
     - flat timing with the crossing nets' parasitics joined: FLAT PASS
     - +0.164 (flat, slow)
     - 0
     - +0.120 (flat, slow); +0.030 (flat, fast)
     - 
     - 
     - 
   * - 022-whole-run
     - swf_port, make signoff at e3bad96 from an empty build
     - GDS, whole sign-off, SIGNOFF PASS; release run PASS
     - +0.418 (sign-off, slow)
     - 0
     - +0.040 (sign-off, fast)
     - 0
     - 0
     - 529,589 cells (59.7%)
   * - 022-whole-run
     - swf_top, make signoff at e3bad96 from an empty build
     - GDS, whole sign-off, SIGNOFF PASS; release run PASS; flat timing pass; trunks fail
     - +0.519 (sign-off, slow); flat +0.164
     - 0
     - +0.096 (sign-off, fast); flat +0.120 at slow, +0.030 at fast
     - 0
     - 0
     - 481,242 cells (81.7%)
   * - 023-replay-bound-stale-ack
     - swf_top bench at a2c2b29
     - bench: test=replay seeds 1 to 20 under the drain bound, stale ack case and its negative run
     - 
     - 
     - 
     - 
     - 
     - 
   * - 024-drawn-trunks
     - swf_port clock tree database and a trial top on its views, trunks drawn by the flow
     - trials: trunk stage, global and detailed route with the trunks held, trial top routed
     - +0.42 (global route estimate, partition)
     - 0
     - +0.05 (global route estimate, partition)
     - 0
     - partition 0; trial top 14 on Metal5 at partition pins
     - 
   * - 025-whole-run-drawn-trunks
     - swf_port, make signoff at 0f727ee from an empty build, not finished
     - partition ECO (its route after the antenna repair in progress when stopped)
     - +0.19 (extracted, before the ECO's repair)
     - 0
     - -0.15 (extracted, before the ECO's repair)
     - 0
     - 0 after detailed route
     - 
   * - 026-trunks-timed-at-global-route
     - swf_port, make signoff at e7e78f7 resumed in the folder of a start at 12e3d9c from an empty build; trial top routed
     - partition GDS and sign-off: SIGNOFF FAIL on routing and DRC (faults on the drawn trunks only), 27 checks passed; top trunk stage failed (2 pins of its centre clock net without a route); trial top detailed route; redrawn stacks and steps (d20f2fc) on the partition's clock tree database
     - +0.058 (partition ECO, extracted); +0.106 before its repair
     - 0
     - +0.021 (partition ECO, extracted); -0.027 before its repair
     - 0
     - detailed router 0 (partition; trial top); sign-off routing check 6,544 and layout DRC 6,552 on the partition's trunks
     - 
   * - 027-straight-trunks
     - swf_port and swf_top, make signoff at dadce66 resumed in a build whose stages to the clock tree came from a start at db543dd from an empty build; top run again from its clock tree at 68e0315
     - partition sign-off: SIGNOFF PASS swf_port, 29 checks passed; top ECO stopped (5 clock gates moved off their trunks); top run again at 68e0315 to GDS, its sign-off failed routing (2 Metal3 minimum area faults at the clk and pclk port stacks), DRC not finished when stopped
     - +0.348 (partition sign-off)
     - 0
     - +0.038 (partition sign-off)
     - 0
     - 0 (partition sign-off routing and layout DRC)
     - 531,500 cell area (partition sign-off)
   * - 028-release-1-1
     - swf_port and swf_top, make signoff at 6a5cb2c from a clean clone with an empty build, then the release runs, make handoff and make trunk-doc on its databases
     - SIGNOFF PASS at both levels, every script passed (trunks 0 of 507 and 0 of 293 off the rule, flat timing, floorplan, scan shift, bench checks); release runs SIGNOFF PASS at both levels
     - +0.348 (partition), +0.510 (top), +0.167 (flat, slow)
     - 0
     - +0.038 (partition), +0.101 (top), +0.025 (flat, fast)
     - 0
     - 0 (routing and layout DRC at both levels)
     - 148,420 placed cells
   * - 029-mutant-survivors
     - swf_port and swf_top bench at d63ff11 and 21f1964
     - mutants, coverage and bench: 28 of 30 and 19 of 20 (partition), 26 of 30 and 15 of 20 (top)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 030-trunk-spacing
     - swf_port and swf_top at d63ff11 from an empty build to GDS; trials of 992b38c from each level's trunk database to GDS
     - drawn spacing measured: partition 0 of 507 trunks under 0.42 um, top 1 of 293 (0.398 um to a signal jog); with the spacing obstructions 0 and 0
     - +0.17 (partition), +0.46 (top), final stage before; +0.21, +0.46 after
     - 0
     - +0.01, +0.05 before; +0.02, +0.05 after
     - 0 (trials from global route)
     - 0 after detailed route, both levels, before and after
     - 
   * - 031-flat-skew
     - swf_top from its clock tree database of the build of 030 to GDS with 234e64c and 992b38c (trial); release 1.0 at e3bad96 rebuilt beside it
     - flat timing at slow: skew 0.640 to 0.513 ns, insertion 3.663 to 3.449 ns (release 1.0: 0.506 and 3.429)
     - +0.35 (top, final stage); +0.167 (flat, slow)
     - 0
     - +0.05 (top, final stage); +0.025 (flat, fast)
     - 0
     - 0 after detailed route
     - 
   * - 032-release-1-2
     - swf_port and swf_top, make signoff at d979ec7 from a clean clone with an empty build, then the release runs, make handoff and make trunk-doc on its databases
     - SIGNOFF PASS at both levels, every script passed (trunks 0 of 507 and 0 of 289 off the rule and under 0.42 um, flat skew 0.395 ns at slow)
     - +0.407 (partition), +0.559 (top), +0.210 (flat, slow)
     - 0
     - +0.047 (partition), +0.100 (top), +0.038 (flat, fast)
     - 0
     - 0 (routing and layout DRC at both levels)
     - 147,934 placed cells
   * - 033-cells-and-power
     - swf_port and swf_top, the databases and sign-off runs of 032 measured again
     - measurement only: cells by class and stage, power by class and unit, enable rates, hold buffers by path
     - 
     - 
     - 
     - 
     - 
     - 147,934 placed cells, 164.99 mW
   * - 034-scan-reorder
     - swf_port, from release 1.2's detailed placement
     - global route, chains reordered by clock leaf after the clock tree
     - +0.37
     - 0
     - +0.04
     - 0
     - not run
     - 1,153,198 (1,109 hold buffers, 70 ahead of SCD, against 1,473 and 467)
   * - 035-area-power-trials
     - swf_port from release 1.2's detailed placement with shared tie cells, and swf_top with a partition view from the clock tree stage (trials)
     - clock tree stage; trial E to GDS
     - +0.22 (partition, clock tree stage)
     - 0
     - +0.06 (partition, clock tree stage)
     - 
     - 
     - 26,552 placed cells a partition and 24,261 at the top at the clock tree stage, against 30,219 and 25,482
   * - 036-whole-run-7986ed4
     - swf_port and swf_top, make signoff at 7986ed4 from a clean clone
     - partition to GDS and sign-off; the top stopped in its trunk stage (one leaf input over the antenna rule after 3 passes)
     - +0.223 (partition, ECO)
     - 0
     - +0.016 (partition, ECO)
     - 
     - 0 after the partition's ECO
     - 26,552 placed cells a partition, 23,905 at the top at the clock tree stage
   * - 037-release-1-3, first run at 359908d
     - swf_port and swf_top, make signoff at 359908d from a clean clone
     - partition signed off (SIGNOFF PASS, 33.09 mW); the top stopped in detailed route with one partition-driven net over the antenna rule
     - +0.438 (partition)
     - 0
     - +0.045 (partition)
     - 
     - 0 routing violations at the top
     - 
   * - 037-release-1-3
     - swf_port and swf_top, make signoff at ee9246c from a clean clone with an empty build, then the release runs, make handoff and make trunk-doc on its databases
     - SIGNOFF PASS at both levels, every script passed (flat skew 0.477 ns at slow, trunks 0 of 486 and 0 of 289 off the rule and under 0.42 um)
     - +0.438 (partition), +0.403 (top), +0.150 (flat, slow)
     - 0
     - +0.045 (partition), +0.102 (top), +0.034 (flat, fast)
     - 0
     - 0 (routing and layout DRC at both levels)
     - 131,527 placed cells; 152.63 mW
   * - 038-register-loads
     - swf_port and swf_top, release 1.3's RTL and final databases
     - register groups with load rates on the workload, clock pin share of register power (72.5% and 88.4%), gating estimate 4.97 mW a partition
     - 
     - 
     - 
     - 
     - 
     - 
   * - 039-clock-gating-review
     - swf_port and swf_top, rule and planned gates
     - review before the RTL change, R20 to R24
     - 
     - 
     - 
     - 
     - 
     - 
   * - 040-clock-gating-trials
     - swf_port to global route, swf_top to its clock tree, gated RTL
     - gate moves took the partition's register spread from 0.760 to 0.533 ns; trunk stage clean; top skew estimate 0.734 ns over both levels, over the limit
     - +0.25 (partition, global route)
     - 0
     - +0.04 (partition, global route)
     - 0
     - not routed
     - 25,426 partition cells at global route
   * - 041-gated-partition
     - swf_port, make port-gds and make signoff-port at 46e88e2 in the working build
     - partition SIGNOFF PASS (29 passed), 27.09 mW; the top's clock tree stage gave 0.889 ns of skew over both levels, so no top sign-off
     - +0.527 (partition)
     - 0
     - +0.044 (partition)
     - 0
     - 0 routing violations, layout DRC clean
     - 25,457 placed cells; 27.09 mW
   * - 042-release-1-4
     - both levels and flat, make signoff at 00a69ad in a clean clone, resumed from ec6430a and 4e93c83
     - partition SIGNOFF PASS (29 passed); top SIGNOFF FAIL (29 passed, gatesim of the synthesized netlist from one random start, in signoff/pending); flat timing passed
     - +0.310 (partition), +0.860 (top), +0.271 (flat)
     - 0
     - +0.009 (partition, fast), +0.104 (top), +0.003 (flat, fast)
     - 0
     - 0 routing violations, layout DRC clean
     - 124,701 placed cells; 122.68 mW
   * - 043-antennas-in-the-gds
     - swf_port
     - release 1.4 rebuilt to GDS; a trial with diodes stopped in the ECO in five runs (GRT-0703, RSZ-3006)
     - 
     - 
     - 
     - 0 (trial global route)
     - 3 nets over 220 in the strict antenna check of release 1.4's GDS
     - 
   * - 044-release-1-5
     - both levels and flat, make signoff at 8ab0dfa in a clean clone from an empty build/
     - partition SIGNOFF PASS (28 passed); top SIGNOFF OPEN (28 passed, gatesim of the synthesized netlist from one random start, in signoff/pending); flat timing passed; strict GDS antenna check: none over 220 at either level
     - +0.171 (partition), +0.755 (top), +0.131 (flat)
     - 0
     - +0.063 (partition, fast), +0.101 (top), +0.047 (flat, fast)
     - 0
     - 0 routing violations, layout DRC clean
     - 124,935 placed cells; 123.10 mW
