# Sablefish-SWF

Sablefish-SWF is the Serial RapidIO switch fabric of a four-port base-station packet switch. It moves 128-bit packet words between the link layers of four x2 ports at 3.125 Gbaud (5 Gb/s of packet data each way) through a 5x5 crossbar whose fifth port is a maintenance responder, with one output arbiter per destination, packet counters and an APB register block. It is built for IHP SG13G2 at 115 MHz, closed at a long-life corner derived from the kit's slow corner. Four identical hardened partitions (`swf_port`, five SRAMs each) sit under one top (`swf_top`).

![routed top](doc/images/swf_top_routed.png)

The routed top of `make signoff` at ee9246c (runs/037-release-1-3.rst), release 1.3, 4,052 x 2,533 um: the four partitions, mirrored so that their crossbar edges face the spine, with the crossbar, arbiters and registers in the spine and the south strip. The picture is made by `make top-layout-image` (`flow/layout_image.py`), and `doc/images/swf_port_routed.png` is the same script at 825 x 590 on the partition's GDS of that run.

## Status

**Release 1.4 (clock gating throughout) is in progress and not signed off.** Main is ahead of release 1.3 by an RTL change: every register group that holds its value in some cycles is clocked through a `swf_clock_gate` on its load condition, except the classes of the specification's Clock gating section, which the new check `make clock-gating` reads. At scan insertion 3,375 of a partition's 4,199 registers (80.4%, against 53.3% in release 1.3) and 3,354 of the top's 3,863 (86.8%, against 59.1%) are under one of 219 and 113 gates. The rule and its planned gates were reviewed before the RTL changed (runs/039-clock-gating-review.rst, design review rows R20 to R24). On the gated RTL the locked bench passes at both levels with the figures of release 1.3 (5.219 and 5.016 Gb/s, 13 cycles), coverage is 99.88% of lines and 99.28% of branches at the top and 100% of both in the partition, mutants are caught at 86.7% and 80.0% at the top and 90.0% and 95.0% in the partition (sign-off runs `--only lock,design,bench,mutants,coverage` at 53dd278), and `xcheck`, `workload-seeds`, `replay-seeds` and `stale-ack-negative` pass. runs/038-register-loads.rst measured the loads and clock power of release 1.3's registers and estimates the saving of gating at 4.97 mW a partition and 24.6 mW for the top with its partitions, before the data groups that the RTL now also gates.

The gated partition is signed off, the top is not. The trials of runs/040-clock-gating-trials.rst moved each gate's clock pin up the free tree, which took the partition's register spread at its clock tree stage from 0.760 to 0.533 ns at slow (0.395 ns in release 1.3), and made the trunk stage give every one of its 2,459 pins a via stack. `make port-gds` and `make signoff-port` at 46e88e2 in the working build (runs/041-gated-partition.rst) gave **SIGNOFF PASS swf_port** (29 passed) at **27.09 mW** against 33.09 mW in release 1.3 (target at most 29.8 mW; 36.70 mW estimated with the SRAM enables as driven), setup +0.527 ns and hold +0.044 ns, 25,457 placed cells against 26,881, and 856 trunks none off the rule. At the top, the clock tree stage's estimate of the skew over both levels is 0.889 ns at slow on that partition's views against the limit of 0.7 ns (0.472 ns in release 1.3), because about 350 of the top's registers come 0.3 to 0.5 ns after the rest, for a reason not yet found after four attempts (runs/040). So release 1.4 has no top sign-off, no whole run from an empty `build/`, no flat timing, no release run and no hand-off views, and every figure in the tables below is still release 1.3's. New survivors of the mutant check on gate enables (`swf_maint.sv` line 126, `swf_egress_queue.sv` line 137, `swf_ingress_queues.sv` line 214) and one on a gated register without reset (`swf_egress.sv` line 380) are misses of the locked bench, listed in the specification. Release 1.3 stays buildable at ee9246c.

**Release 1.3 is signed off.** `make signoff THREADS=11` at ee9246c, one invocation from a clean clone with an empty `build/` and an empty `HOME` (runs/037-release-1-3.rst), gave **SIGNOFF PASS swf_port** (29 passed) and **SIGNOFF PASS swf_top** (30 passed) with `--record`, and every script of the project passed: flat timing, the floorplan check, scan shift on both final databases, the trunk reports at both levels (486 and 289 trunks, none off the rule or under the rule's 0.42 um drawn spacing) and the bench's own checks. `signoff run --release` on the same databases gave SIGNOFF PASS on both levels (30 and 31 passed), and `make handoff` and `make trunk-doc` wrote the views and doc/clock_trunks.rst from them. `signoff/pending` is empty.

Release 1.3 recovers area and power on the function, floorplan, constraints and limits of release 1.2, held to its locked bench. The four partitions and the top place **131,527 cells** against 147,934 (target at most 133,000), and the top with its four partitions draws **152.63 mW** at typical on the workload against 164.99 mW (target at most 156.7), a partition **33.09 mW** against 35.89 (target at most 34.1). runs/033-cells-and-power.rst measured where release 1.2's cells and power went, runs/034-scan-reorder.rst and runs/035-area-power-trials.rst hold the trials, and the specification gives the figures under Cell count and Power. The changes are in the flow only:

- Tie cells are shared once their loads are placed, at most 8 loads within 40 um each (`flow/ties.tcl`): 3,360 to 531 in a partition, 1,213 to 189 at the top.
- The clock trees cluster the registers into leaves of up to 8 within 100 um and place no dummy loads. A partition's leaves and gated roots are `sg13g2_buf_4`, and sibling leaves of the gated nets are merged (`flow/clock_leaves.tcl`). A partition's clock network went from 8.67 to 6.03 mW and its tree from 1,524 to 1,096 cells; the top's tree from 1,111 to 739 cells.
- Each scan chain is ordered again by clock leaf once the tree is final (`flow/scan_reorder.tcl`), which took most hold buffers off the shift paths: a partition's hold buffers went from 1,477 to 1,026.
- The top's detailed route leaves a net that a partition drives and that stays over the antenna rule to the ECO, which buffers it at the partition's pin. In this run that was one net (`u_arbiter.port_req_valid[16]`).

Margins given away against release 1.2: the partition's register spread at slow grew from 0.327 to 0.395 ns at its clock tree stage, because the `sg13g2_buf_4` roots slow the gated branches, and the flat skew is 0.477 ns at slow against 0.395 ns. The scan chains are 39% longer. Flat setup at slow went from +0.210 to +0.150 ns and the top's setup from +0.559 to +0.403 ns, flat hold from +0.136 to +0.061 ns at slow and from +0.038 to +0.034 ns at fast, and the partition's hold from +0.047 to +0.045 ns, all still met.

Open: the sign-off power command evaluates the SRAM Liberty's energies, which depend on the three enables together, as if the enables were independent; an estimate from the Liberty's energies and the measured enable rates puts each partition's SRAM power about 9.6 mW above the sign-off figure (runs/033-cells-and-power.rst), in both releases alike. 1,959 of a partition's 4,199 registers are under no clock gate and draw 73% of its register power; gating them needs RTL changes, which this release does not make. Of the mutants, 12 survivors stay with the reasons given in the specification (Verification, Mutant survivors), three of them resting on probes that found no triggering cycle rather than on a proof, and the trunks have no coupling to signal wires at global route.

The workload figure depends on the traffic seed and the measurement window. Over the 4,000 cycles of the sign-off run, 2 of 44 seeds of the bench's generator (`+seed=1` to `44` of `test=workload`) give under 5.0 Gb/s on the slowest port, because now and then a port's packets run out in all four ingress buffers while these hold packets for ports whose egress buffers are full. Over 400,000 cycles every one of the 44 seeds gives 5.023 Gb/s or more, and `make workload-seeds` holds seeds 1 to 20 to 5.0 Gb/s over that window (runs/017-workload-seeds.rst). A stale ack from before a core reset alone can still free a packet and synchronise an egress falsely (review row R19). This rests on the link layer, which must discard such acks, and `test=core_reset` shows both the rule kept and, with `+stale_ack_passed`, the packet lost (runs/023-replay-bound-stale-ack.rst). The link partner must resend its highest priority first after a retry (R18), and the bench's link model does so in every run, with `test=resend_order` as its own test.

Figures below are from `make signoff` at ee9246c (runs/037-release-1-3.rst), release 1.3, unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| lowest egress rate, workload | at least 5.0 Gb/s | 5.219 Gb/s | sign-off bench run, `test=workload` |
| lowest egress rate, workload, seeds 1 to 44 over 400,000 cycles | at least 5.0 Gb/s | 5.023 Gb/s (seed 30), mean 5.103; seeds 1 to 20 in `make signoff` at e3bad96: 5.032 Gb/s (seed 7) | runs/017-workload-seeds.rst; runs/022 |
| lowest egress rate, 1- and 2-word packets | at least 5.0 Gb/s | 5.016 Gb/s; seeds 1 to 24 over 40,000 cycles at least 5.300 | sign-off bench run, `test=short`; runs/017-workload-seeds.rst |
| cut-through latency, idle fabric | at most 20 cycles | 13 cycles | sign-off bench run, `test=cut_through` |
| partition setup and hold slack, every corner and mode, extracted | not negative | +0.438 ns setup at slow, +0.045 ns hold | partition sign-off |
| top setup and hold slack, every corner and mode, extracted | not negative | +0.403 ns setup at slow, +0.102 ns hold, on the partition views (estimate at the partition boundary) | top sign-off |
| flat setup and hold slack, both levels' netlists and extractions | not negative | setup +0.150 ns at slow; hold +0.061 ns at slow, +0.034 ns at fast | `make flat-timing` |
| flat insertion delay from `clk` | at most 5.1 ns | 3.515 ns at slow, 1.473 ns at fast | `make flat-timing` |
| flat skew over every clock sink of both levels, SRAM clock pins included | at most 0.7 ns | 0.477 ns at slow, 0.203 ns at fast, over 20,588 sinks | `make flat-timing` |
| slew, data and clock nets, every corner | at most 1.0 and 0.45 ns | worst 0.871 ns at ``u_crossbar.g_out[1].data_q[86]_reg/D`` against 1.000 ns at the top, SRAM inputs within their own limit in the partition (0.572 ns at ``ingress.array_low.memory/A_DIN[15]`` against 0.595 ns) | both sign-offs |
| static IR drop, each level | at most 1.5%, 3% in sum | partition 0.117%, top 0.536%, 0.653% in sum | both sign-offs |
| power, typical corner, workload activity | top with its partitions at most 156.7 mW, partition at most 34.1 mW (5% below release 1.2) | partition 33.09 mW, top 152.63 mW with its four partitions; with the SRAM enables as the design drives them, an estimate from the SRAM Liberty's energies (`scripts/power_split.py`, runs/033) gives 42.70 and 191.07 mW | both sign-offs |
| clock trunks on Metal4 and Metal5 at 0.40 um | none off the rule, none under 0.42 um drawn spacing | partition 0 of 486, top 0 of 289 off the rule and under the spacing | `make trunks`, `make trunk-doc`, doc/clock_trunks.rst |
| DRC and LVS | no fault | none at either level | both sign-offs |
| clock buffer fanout | at most 8 | at most 8 at both levels | both sign-offs |
| partition cells at synthesis, 22 slots | about 14,000 planned | 19,340 | partition sign-off |
| placed cells, four partitions and the top | at most 133,000 (about 145,000 in release 1.2, specification, Cell count) | 131,527: 26,881 a partition, 24,003 at the top, filler and antenna diodes aside | `make cell-count CELL_STAGES=6_final` |
| partition utilization at the start of placement | 53% (+-1.5) | 54.23% (core 1,650.24 x 1,175.58 um) | `make check-floorplan` |
| die | 1.6:1 | 4,052.16 x 2,532.60 um, 1.6000, spine 672 um | top floorplan |
| mutants caught, all modules and control logic | at least 85% and 70% | top 86.7% and 75.0%; partition 93.3% and 95.0% (12 survivors, each with its reason in the specification) | both sign-offs; runs/029-mutant-survivors.rst |
| coverage of lines and branches | at least 90% | top 99.87% and 99.20%; partition 100.0% and 100.0% | both sign-offs |
| no control output unknown after reset | none | none in 598 cycles | `make xcheck` |

| figure | release 1.2 (runs/032, d979ec7) | release 1.3 (runs/037, ee9246c) |
|---|---|---|
| placed cells, four partitions and the top | 147,934 | 131,527 |
| placed cells, partition and top | 30,587 and 25,586 | 26,881 and 24,003 |
| tie cells, partition and top | 3,360 and 1,213 | 531 and 189 |
| clock tree cells, partition and top | 1,524 and 1,111 | 1,096 and 739 |
| hold buffers, partition and top | 1,477 and 197 | 1,026 and 46 |
| power of the top with its partitions (mW) | 164.99 | 152.63 |
| power of a partition (mW); its clock network | 35.89; 8.67 | 33.09; 6.03 |
| power of the top's own cells (mW); its clock network | 21.43; 7.73 | 20.26; 6.65 |
| setup and hold slack, partition (ns) | +0.407, +0.047 | +0.438, +0.045 |
| setup and hold slack, top (ns) | +0.559, +0.100 | +0.403, +0.102 |
| flat skew at slow and fast (ns) | 0.395, 0.210 | 0.477, 0.203 |
| flat insertion delay at slow (ns) | 3.405 | 3.515 |
| flat setup at slow, hold at fast (ns) | +0.210, +0.038 | +0.150, +0.034 |
| clock trunks, partition and top | 507 and 289 | 486 and 289 |
| IR drop, partition and top | 0.122%, 0.530% | 0.117%, 0.536% |
| partition utilization at the start of placement | 54.2% | 54.23% |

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
| `make ci` | the test command: sign-off checks of lock, design, bench, mutants and coverage; the partition flow through detailed placement; the top's synthesis; `signoff run --early` on both levels; the floorplan and scan check, the scan shift of the partition, the four-state run, each with its negative case, and the test of `scripts/stitch_spef.py` |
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
