# Sablefish-SWF

Sablefish-SWF is the Serial RapidIO switch fabric of a four-port base-station packet switch. It moves 128-bit packet words between the link layers of four x2 ports at 3.125 Gbaud (5 Gb/s of packet data each way) through a 5x5 crossbar whose fifth port is a maintenance responder, with one output arbiter per destination, packet counters and an APB register block. It is built for IHP SG13G2 at 115 MHz, closed at a long-life corner derived from the kit's slow corner. Four identical hardened partitions (`swf_port`, five SRAMs each) sit under one top (`swf_top`).

![routed top](doc/images/swf_top_routed.png)

The routed top of `make signoff` at 00a69ad (runs/042-release-1-4.rst), release 1.4, 3,992 x 2,495 um: the four partitions, mirrored so that their crossbar edges face the spine, with the crossbar, arbiters and registers in the spine and the south strip. The picture is made by `make top-layout-image` (`flow/layout_image.py`), and `doc/images/swf_port_routed.png` is the same script at 825 x 590 on the partition's GDS of that run.

## Status

**Release 1.4 is not signed off: the top's gate-level simulation of its synthesized netlist fails from one random start.** `make signoff THREADS=11` at 00a69ad in a clean clone with an empty `HOME` (runs/042-release-1-4.rst) gave **SIGNOFF PASS swf_port** (29 passed) and **SIGNOFF FAIL swf_top** (29 passed; failed: gatesim) with `--record`. In the top's gate-level check, 11 of the 12 runs on the synthesized netlist fail from the second random start (a forwarded count of 1 after reset in `test=registers`, a first packet with ackID 16 in `test=random`), while the first random start, all ones and every run on the final netlist pass. Its cause was not found, and it stands in `signoff/pending`. Every other check of both levels passed, and so did flat timing, the floorplan check, scan shift on both final databases, the trunk reports, `make clock-gating` and the bench's own checks. `make clock-gating-negative` failed in that run on a case table that still held release 1.3's rows, and passed on the same databases after that table was rebuilt from the specification (ab2ec6d). The partition's stages of that build were made from an empty `build/` at ec6430a, whose partition inputs have the same content, and were reused, so the release is not one invocation from an empty `build/`. `signoff run --release` on the partition's databases gave SIGNOFF PASS (30 passed). It was not run on the top, whose open row fails it by definition. Release 1.3 stays signed off and buildable at ee9246c.

**Antennas in the GDS: release 1.4's partition breaks the rule on three nets that sign-off's antenna check does not see.** `make antenna-gds-port` (a strict copy of the kit's antenna deck, written at run time, which counts the metal and the gates inside the SRAMs and counts a layer's metal against a gate until a diode or driver joins the gate's wires on that layer or below) on the partition GDS of release 1.4, rebuilt from an empty `build/` at 78945d8 in runs/043-antennas-in-the-gds.rst, reports three nets into the route SRAM (`route.route_table.memory`) at 238.0, 229.9 and 222.7 on Metal2 against 200, and three more at 219.6 (Metal2), 204.1 (Metal3) and 201.7 (Metal4), which are over 200 and within the 220 that the strict count allows. `signoff run --only antenna` on the same database passes. A flow that gives each SRAM input, each partition input and each gate behind one a diode before the global route was tried in runs/043, and its ECO stopped before a GDS was made, so the flow of this repository still lays the partition out as release 1.4 does and the faults stand. The top's GDS has not been checked this way. Both stand in `signoff/pending` as rows whose reason starts with `tool:`, with `make antenna-gds` as the project's own check in their place.

Release 1.4 gates the clocks throughout and mends five defects at the ports:

- Every register group that holds its value in some cycles is clocked through a `swf_clock_gate` on its load condition, except the classes of the specification's Clock gating section. `make clock-gating` on the final databases finds 3,375 of a partition's 4,199 registers (80.4%, 53.3% in release 1.3) and 3,420 of the top's 3,978 (86.0%, 59.1%) under one of 219 and 113 gates, and no register outside the table's classes. The rule, its review and the trials are in runs/038 to runs/041.
- An unroutable packet that ends aborted before its route result is counted as dropped. The responder's request competes for an egress only under the room that an ingress request sees, so a freed slot goes by priority and round-robin order. Maintenance packets are laid out as RapidIO lays them out, with the payload in bytes 10 to 17 and lengths of 10 and 18 bytes. `SWITCH_PORT_INFO` gives the port of a maintenance read in bits 7:0. The APB bridge's read result has no reset, so a core reset never changes it while the APB side may load it. Each mend has a test in the testbench that failed on the RTL before it (runs/042). The testbench is the project's own from this release on, and the limits stay locked.
- The Interface and partition chapters state nine behaviours that a reader had to guess.
- In the flow, a partition's trunk cells leave the Metal4 straps for a cell within 60 um, the top's buffers ahead of its spine roots sit between the die centre and their trees, the top is placed at a density of 0.50, and the ECO buffers a net that the top drives and that stays over the antenna rule beside its pin. These took the skew over both levels at the top's clock tree stage from 0.889 to 0.584 ns and let the mended top route without overflow (runs/042).

The four partitions and the top place **124,701 cells** (target at most 133,000, 131,527 in release 1.3), and the top with its partitions draws **122.68 mW** at typical on the workload (target at most 137.4 mW, 152.63 mW in release 1.3), a partition **26.95 mW** (target at most 29.8 mW, 33.09 mW). The estimate with the SRAM enables as driven (runs/033) was not made for release 1.4. It gave 36.70 mW for the gated partition of runs/041.

Margins given away against release 1.3: the partition's setup slack went from +0.438 to +0.310 ns and its hold from +0.045 to +0.009 ns at fast. Flat hold at fast went from +0.034 to +0.003 ns, and the flat skew from 0.477 to 0.534 ns at slow, while flat setup at slow rose from +0.150 to +0.271 ns. The flat insertion delay grew from 3.515 to 4.095 ns at slow (limit 5.1), because each gate adds a stage to its branch.

Open: the top's gate-level runs above. Of the mutants, the survivors of the specification's table stay, with one new one in the partition (`swf_egress_free.sv` line 42, a choice among free slots that no port shows). In the test of the first defect, the aborts behind a busy ingress did not reproduce the lost count on the old RTL (0 of 8 trials with an abort, 2 of 4 with an early `sop`). The sign-off power command still evaluates the SRAM Liberty's energies as if the three enables were independent (runs/033). The trunks have no coupling to signal wires at global route.

The workload figure depends on the traffic seed and the measurement window. Over the 4,000 cycles of the sign-off run, 2 of 44 seeds of the bench's generator (`+seed=1` to `44` of `test=workload`) give under 5.0 Gb/s on the slowest port, because now and then a port's packets run out in all four ingress buffers while these hold packets for ports whose egress buffers are full. Over 400,000 cycles every one of the 44 seeds gives 5.023 Gb/s or more (release 1.0's RTL, runs/017-workload-seeds.rst), and `make workload-seeds` holds seeds 1 to 20 to 5.0 Gb/s over that window in every `make signoff`. A stale ack from before a core reset alone can still free a packet and synchronise an egress falsely (review row R19). This rests on the link layer, which must discard such acks, and `test=core_reset` shows both the rule kept and, with `+stale_ack_passed`, the packet lost (runs/023-replay-bound-stale-ack.rst). The link partner must resend its highest priority first after a retry (R18), and the bench's link model does so in every run.

Figures below are from `make signoff` at 00a69ad (runs/042-release-1-4.rst), release 1.4, unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| lowest egress rate, workload | at least 5.0 Gb/s | 5.219 Gb/s | sign-off bench run, `test=workload` |
| lowest egress rate, workload, seeds 1 to 44 over 400,000 cycles | at least 5.0 Gb/s | 5.023 Gb/s (seed 30), mean 5.103, on release 1.0's RTL; seeds 1 to 20 pass in `make signoff` at 00a69ad | runs/017-workload-seeds.rst; `make workload-seeds` |
| lowest egress rate, 1- and 2-word packets | at least 5.0 Gb/s | 5.016 Gb/s | sign-off bench run, `test=short` |
| cut-through latency, idle fabric | at most 20 cycles | 13 cycles | sign-off bench run, `test=cut_through` |
| partition setup and hold slack, every corner and mode, extracted | not negative | +0.310 ns setup at slow, +0.009 ns hold at fast | partition sign-off |
| top setup and hold slack, every corner and mode, extracted | not negative | +0.860 ns setup, +0.104 ns hold, on the partition views (estimate at the partition boundary) | top sign-off |
| flat setup and hold slack, both levels' netlists and extractions | not negative | setup +0.271 ns at slow; hold +0.115 ns at slow, +0.003 ns at fast | `make flat-timing` |
| flat insertion delay from `clk` | at most 5.1 ns | 4.095 ns at slow, 1.671 ns at fast | `make flat-timing` |
| flat skew over every clock sink of both levels, SRAM clock pins included | at most 0.7 ns | 0.534 ns at slow, 0.195 ns at fast, over 20,704 sinks | `make flat-timing` |
| slew, data and clock nets, every corner | at most 1.0 and 0.45 ns | worst 0.871 ns at `place8993/A` against 1.000 ns at the top, SRAM inputs within their own limit in the partition (0.576 ns at `ingress.array_low.memory/A_DIN[48]` against 0.595 ns) | both sign-offs |
| static IR drop, each level | at most 1.5%, 3% in sum | partition 0.122%, top 0.067%, 0.189% in sum | both sign-offs |
| power, typical corner, workload activity | top with its partitions at most 137.4 mW, partition at most 29.8 mW (10% below release 1.3) | partition 26.95 mW, top 122.68 mW with its four partitions | both sign-offs |
| registers under a clock gate | every register in a gate or a class of the specification's table | partition 3,375 of 4,199, top 3,420 of 3,978, 0 offenders | `make clock-gating` |
| clock trunks on Metal4 and Metal5 at 0.40 um | none off the rule | partition 0 of 865, top 0 of 478 | `make trunks` |
| DRC and LVS | no fault | none at either level | both sign-offs |
| antennas in the GDS, with the metal and gates inside the SRAMs and partitions | no ratio over 200 (up to 220 may stand in the strict count) | partition of release 1.4: 3 nets over 220 (238.0, 229.9, 222.7 on Metal2, route SRAM), 3 between 200 and 220; top not run | `make antenna-gds-port` on the partition rebuilt at 78945d8 (runs/043); `signoff/pending` |
| clock buffer fanout | at most 8 | at most 8 at both levels | both sign-offs |
| placed cells, four partitions and the top | at most 133,000 | 124,701: 25,332 a partition, 23,373 at the top, filler and antenna diodes aside | `make cell-count CELL_STAGES=6_final` on the run's databases |
| partition utilization at the start of placement | 53% (+-1.5) | 54.19% (core 1,650.24 x 1,164.24 um) | `make check-floorplan` |
| die | 1.6:1 | partition 1,659.84 x 1,171.80 um; top 3,991.68 x 2,494.80 um, 1.6000, spine 612 um | `make check-floorplan` |
| mutants caught, all modules and control logic | at least 85% and 70% | top 93.3% and 80.0%; partition 86.7% and 95.0% (survivors in the specification) | both sign-offs |
| coverage of lines and branches | at least 90% | top 99.88% and 99.30%; partition 100.0% and 100.0% | both sign-offs |
| gate-level simulation, every run from three random starts and all ones | every run passes | partition every run; top every run on the final netlist, 11 of 12 runs of the synthesized netlist fail from the second random start | both sign-offs; `signoff/pending` |
| no control output unknown after reset | none | none in 598 cycles | `make xcheck` |

| figure | release 1.3 (runs/037, ee9246c) | release 1.4 (runs/042, 00a69ad) |
|---|---|---|
| placed cells, four partitions and the top | 131,527 | 124,701 |
| placed cells, partition and top | 26,881 and 24,003 | 25,332 and 23,373 |
| registers under a gate, partition and top | 53.3% and 59.1% | 80.4% and 86.0% |
| power of the top with its partitions (mW) | 152.63 | 122.68 |
| power of a partition (mW); its clock network; its registers | 33.09; 6.03; 12.71 | 26.95; 5.29; 8.16 |
| power of the top's own cells (mW) | 20.26 | 14.87 |
| setup and hold slack, partition (ns) | +0.438, +0.045 | +0.310, +0.009 |
| setup and hold slack, top (ns) | +0.403, +0.102 | +0.860, +0.104 |
| flat skew at slow and fast (ns) | 0.477, 0.203 | 0.534, 0.195 |
| flat insertion delay at slow (ns) | 3.515 | 4.095 |
| flat setup at slow, hold at fast (ns) | +0.150, +0.034 | +0.271, +0.003 |
| clock trunks, partition and top | 486 and 289 | 865 and 478 |
| IR drop, partition and top | 0.117%, 0.536% | 0.122%, 0.067% |
| die of the top (um) | 4,052.16 x 2,532.60 | 3,991.68 x 2,494.80 |

## Release 1.4

Release 1.4 is the RTL, testbench, constraints, flow and documents of this repository at 00a69ad, with the views that `make handoff` writes from the databases of `make signoff` at that commit (runs/042-release-1-4.rst, doc/integration.rst). It differs from release 1.3 in the RTL, which gates the clocks throughout (specification, Clock gating) and mends five defects at the ports, in the testbench, which tests each mend and is the project's own from this release on, in the Interface and partition chapters, and in the flow: the partition's trunk cells off the Metal4 straps within 60 um, the top's spine-root buffers between the die centre and their trees, a top placement density of 0.50, and the ECO's buffer beside the pin of a net that the top drives and that stays over the antenna rule. The partition gives SIGNOFF PASS, also under `signoff run --release`. The top gives SIGNOFF FAIL on its gate-level runs from one random start of its synthesized netlist, which `signoff/pending` lists, and the Status section gives every other result. The figures at the partition boundary that rest on the partition's views are estimates; flat timing covers them.

## Release 1.3

Release 1.3 is the RTL, bench, constraints, flow and documents of this repository at ee9246c, with the views that `make handoff` writes from the databases of `make signoff` at that commit (runs/037-release-1-3.rst, doc/integration.rst). It differs from release 1.2 in the flow only: shared tie cells, the clock tree settings with merged leaves, the scan order by clock leaf, and the ECO's buffer for a partition-driven net over the antenna rule. The RTL and the bench are those of release 1.2, and the bench is locked. Both levels give SIGNOFF PASS, also under `signoff run --release`, and every script of the project passes. The figures at the partition boundary that rest on the partition's views are estimates; flat timing covers them.

## Release 1.2

Release 1.2 is the RTL, bench, constraints, flow and documents of this repository at d979ec7, with the views that `make handoff` writes from the databases of `make signoff` at that commit (runs/032-release-1-2.rst, doc/integration.rst). It differs from release 1.1 in the flow (spacing obstructions around the held trunks, the top's register and delay buffers of its clock tree), in the trunk reports, which measure the drawn spacing, and in the bench (`test=abort`). Both levels give SIGNOFF PASS, also under `signoff run --release`, and every script of the project passes. The figures at the partition boundary that rest on the partition's views are estimates; flat timing covers them. Its bench is the one that later releases are held to, and is locked from release 1.3 on.

## Release 1.1

Release 1.1 is the RTL, bench, constraints, flow and documents of this repository at 6a5cb2c, with the views that `make handoff` writes from the databases of `make signoff` at that commit (runs/028-release-1-1.rst, doc/integration.rst). It differs from release 1.0 in the flow: the clock trunks are drawn by the flow and held through routing. Both levels give SIGNOFF PASS, also under `signoff run --release`, and every script of the project passes. The figures at the partition boundary that rest on the partition's views are estimates; flat timing covers them.

## Release 1.0

Release 1.0 is the RTL, bench, constraints, flow and documents of this repository at e3bad96, with the views that `make handoff` writes from the databases of `make signoff` at that commit (doc/integration.rst). **Release 1.0 is not signed off**: both levels give SIGNOFF PASS, also under `signoff run --release`, and flat timing passes, but the clock trunks off their rule stand open after three attempts at them, and the figures at the partition boundary that rest on the partition's views are estimates.

## Use

The required tools are those of the machine image: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off and is not part of this repository. The IHP SG13G2 kit is read from `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of lock, design, bench, mutants and coverage; the partition flow through detailed placement; the top's synthesis; `signoff run --early` on both levels; the floorplan and scan check, the scan shift of the partition, the four-state run, each with its negative case, the test of `scripts/stitch_spef.py`, and the strict antenna check's negative case |
| `make port-gds` | the partition flow to GDS: clock tree, the clock trunks drawn on Metal4 and Metal5 (`flow/trunks.tcl`), global and detailed route with antenna repair, fill, final database with its SPEF (checkpoints in `build/swf_port/`) |
| `make top-gds` | the top flow to GDS with the routed partition's abstracts and its GDS merged, its trunks drawn as in the partition (checkpoints in `build/swf_top/`) |
| `make top-abstract` | the partition's LEF and its Liberty views at slow, typical and fast, each written in an openroad session of its own |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks below |
| `make handoff` | both levels to GDS, then GDS, LEF, Liberty and SPEF at each corner, netlist and SDC of both levels in `build/handoff/` (doc/integration.rst) |
| `make model` | the Murphi models of the egress ackID protocol (needs Debian's `rumur`; not run in CI) |
| `make cells-and-power` | cells of every stage database by class and origin, power by class and unit from a sign-off run, and hold buffers by path, for a build folder given as `MEASURE_BUILD` (runs/033-cells-and-power.rst) |
| `make cell-count` | placed cells of each level by class, at the stages in `CELL_STAGES` |
| `make register-loads` | every RTL register group by clock and load condition, with its load and change rate on `test=workload`, from an instrumented copy of the RTL (runs/038) |
| `make gating-estimate` | register power with data active and idle, and the saving of a gate for each ungated group, on a sign-off run's databases given as `MEASURE_BUILD` (runs/038) |
| `make gate-slack` | worst enable setup and hold slack of every clock gate at slow and fast, with each gate's clock arrival against its registers' |
| `make clock-gating`, `make clock-gating-negative` | every flip-flop of both final databases traced to a clock gate or the clock root against the specification's table of registers under no gate, and five damaged tables that must fail |
| `make antenna-gds`, `make antenna-gds-negative` | each level's GDS through the kit's antenna deck, rewritten at run time into `build/antenna_gds/` so that a layer's metal counts against a gate until a diode or driver joins it on that layer or below, with the metal and gates inside the SRAMs and partitions (`scripts/antenna_gds.sh`, `scripts/antenna_gds.py`); fails on a metal ratio over 220, any via ratio item and any other rule's item, and lists ratios between 200 and 220. It stands in for sign-off's antenna check, which does not count the metal inside macros (`signoff/pending`). `make signoff` runs it beside the other checks. The negative case builds a small GDS (`tests/cases/antenna_gds_damage.py`) with a bare gate, one whose diode joins on Metal2 and one whose diode joins only through Metal3, and must report the first and the third |
| `make clock-gate-table` | doc/clock_gates.rst, every gate with its registers and enable rate, from one run named in `CLOCK_GATE_TABLE_RUN` |
| `make worst-paths`, `make worst-paths-negative` | the three worst setup paths at slow and the worst hold path at fast of each level and of the flat timing, from a run's reports, and a damaged copy that must fail |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs changes.

### Own checks and sign-off

The landing checks also run the sign-off command's coverage check, whose run alone (`signoff run signoff/swf_top.toml --only coverage`) reached 99.6% of lines and 98.8% of branches against 90%. `make signoff` builds both levels to GDS with `port-gds` and `top-gds`, runs `signoff run` on each level into its own folder under `build/signoff/`, and then the project's own scripts; the bench's own checks (`xcheck`, `workload-seeds`, `replay-seeds`, `stale-ack-negative`) run beside the flow from the start on two threads, with their logs in `build/signoff/`. It fails unless both levels give SIGNOFF PASS and every script passes. The sign-off runs write their figures with `--record`; the release runs follow on the same databases, `signoff run signoff/swf_port.toml --release --out build/release/swf_port` and the same for `swf_top`, since the sign-off command refuses `--record` with `--release`. `make handoff` writes the views of both levels from their final databases into `build/handoff/`, each corner's Liberty in an openroad session of its own, as doc/integration.rst describes.

| target | script | limit |
|---|---|---|
| `flat-timing` | `scripts/flat_timing.sh`: both levels' final netlists and SPEF in OpenSTA, one session at slow and one at fast, with each net that crosses a partition's edge joined from both levels' pieces by `scripts/stitch_spef.py` | insertion delay from `clk` to every flip-flop and SRAM at most 5.1 ns, skew over all core registers at most 0.7 ns, setup and hold slack and hold on the `xbi_` and `cfg_` paths not negative |
| `flat-timing-negative` | the same on a partition SPEF that names a net the netlist lacks and has lost the port of one crossing net | must fail |
| `check-floorplan` | `scripts/check_floorplan.tcl`, which also gives the utilization at the start of placement | 53% +-1.5 |
| `scan-shift-final`, `xcheck` | scan shift on both final databases, and the four-state run | as in the landing checks |
| `trunks` | `port-trunks` (`scripts/report_trunks.tcl`) and `top-trunks` (`flow/top_trunks.tcl`), both run before the target fails | every trunk on Metal4 and Metal5 at 0.40 um under the trunk rule, wire below Metal4 only within 8 um of a pin |
| `workload-seeds` | `scripts/workload_seeds.sh`: `test=workload` for seeds 1 to 20, each over 400,000 cycles | lowest port of every seed at least 5.0 Gb/s |
| `replay-seeds` | `scripts/replay_seeds.sh`: `test=replay` for seeds 1 to 20 | every packet of priority 1 to 3 acknowledged within the drain bound of the Interface chapter, 133N + 60 cycles for N waiting |
| `stale-ack-negative` | `scripts/stale_ack_negative.sh`: `test=core_reset`, and the same run with `+stale_ack_passed` | the first passes and the second fails on the lost packet |

`make flat-timing FLAT_PARASITICS=placement FLAT_PORT_DB=build/swf_port/6_cts.odb FLAT_TOP_DB=build/swf_top/5_dplace.odb` runs the flat timing before routing, with wires estimated from placement. Its figures are no sign-off.

`scripts/estimate_power.tcl` gives the power of a placed or routed database at typical on the activity of a sign-off run's workload, with wires estimated from placement (usage in the script). The trials of runs/035-area-power-trials.rst were judged with it. Its figures are no sign-off either.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and its reference model |
| `model/` | Murphi models of the egress |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the long-life set-up script `flow/longlife.tcl` |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift simulation |
| `signoff/` | sign-off configuration and the specification's limits for each level |
| `doc/` | specification, interface, integration, unit chapters and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
