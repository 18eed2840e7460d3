# Sablefish-SWF

Sablefish-SWF is the Serial RapidIO switch fabric of a four-port base-station packet switch. It moves 128-bit packet words between the link layers of four x2 ports at 3.125 Gbaud (5 Gb/s of packet data each way) through a 5x5 crossbar whose fifth port is a maintenance responder, with one output arbiter per destination, packet counters and an APB register block. It is built for IHP SG13G2 at 115 MHz, closed at a long-life corner derived from the kit's slow corner. Four identical hardened partitions (`swf_port`, five SRAMs each) sit under one top (`swf_top`).

![routed top](doc/images/swf_top_routed.png)

The routed top of `make signoff` at 8ab0dfa (runs/044-release-1-5.rst), release 1.5, 3,992 x 2,495 um: the four partitions, mirrored so that their crossbar edges face the spine, with the crossbar, arbiters and registers in the spine and the south strip. The picture is made by `make top-layout-image` (`flow/layout_image.py`), and `doc/images/swf_port_routed.png` is the same script at 825 x 590 on the partition's GDS of that run.

## Status

**Release 1.5 is not signed off: the top's gate-level simulation of its synthesized netlist fails from one random start, as in release 1.4.** `make signoff THREADS=11` at 8ab0dfa in one clean clone with an empty `build/` and an empty `HOME` (runs/044-release-1-5.rst) gave **SIGNOFF PASS swf_port** (28 passed) and **SIGNOFF OPEN swf_top** (28 passed; open: gatesim) with `--record`. In the top's gate-level check, 11 of the 12 runs on the synthesized netlist fail from the second random start (a forwarded count of 1 after reset in `test=registers`, a first packet with ackID 16 in `test=random`), while the first random start, all ones and every run on the final netlist pass. Its cause was not found, and it stands in `signoff/pending`. Every other check of both levels passed, and so did flat timing, the floorplan check, scan shift on both final databases, the trunk reports, `make clock-gating` with its negative case, the bench's own checks and the strict antenna check of both GDS files. In that clone, which lay outside the project's folder, the lock check had nothing to compare; `signoff run --release` on the partition's databases, from a clone of 0314142 inside it whose partition inputs are those of 8ab0dfa, gave SIGNOFF PASS (30 passed, lock and record among them). It was not run on the top, whose open row fails it by definition. Release 1.4 stays buildable at 00a69ad.

**Antennas in the GDS.** `make antenna-gds` runs a strict copy of the kit's antenna deck, written at run time, which counts the metal and the gates inside the SRAMs and partitions and counts a layer's metal against a gate until a diode or driver joins the gate's wires on that layer or below. On release 1.4's partition, rebuilt from an empty `build/` at 78945d8 (runs/043-antennas-in-the-gds.rst) and again at 310cfa2 (runs/044), it reports three nets into the route SRAM at 238.0, 229.9 and 222.7 on Metal2 against 200, which `signoff run --only antenna` passes on the same database. Release 1.5's partition flow puts a diode beside each partition input, each gate behind one, each SRAM signal input and each gate that an SRAM drives before the global route, and its ECO removes no buffers. On release 1.5's GDS the check finds no ratio over 220 at either level; one partition gate stands at 200.0 on Metal2 and one at 214.8 on Metal3 in the top's count (a hold buffer's input on the partition input `xbi_data[36]`), both within the 220 that the strict count allows. Sign-off's antenna check cannot see these nets, so both levels keep a row in `signoff/pending` whose reason starts with `tool:`, with `make antenna-gds` as the project's own check in its place.

Release 1.5 keeps the RTL, testbench and constraints of release 1.4, which gates the clocks throughout and mends five defects at the ports:

- Every register group that holds its value in some cycles is clocked through a `swf_clock_gate` on its load condition, except the classes of the specification's Clock gating section. `make clock-gating` on the final databases finds 3,375 of a partition's 4,199 registers (80.4%, 53.3% in release 1.3) and 3,420 of the top's 3,978 (86.0%, 59.1%) under one of 219 and 113 gates, and no register outside the table's classes. The rule, its review and the trials are in runs/038 to runs/041.
- An unroutable packet that ends aborted before its route result is counted as dropped. The responder's request competes for an egress only under the room that an ingress request sees, so a freed slot goes by priority and round-robin order. Maintenance packets are laid out as RapidIO lays them out, with the payload in bytes 10 to 17 and lengths of 10 and 18 bytes. `SWITCH_PORT_INFO` gives the port of a maintenance read in bits 7:0. The APB bridge's read result has no reset, so a core reset never changes it while the APB side may load it. Each mend has a test in the testbench that failed on the RTL before it (runs/042). The testbench is the project's own from this release on, and the limits stay locked.
- The Interface and partition chapters state nine behaviours that a reader had to guess.
- In the flow of release 1.5, the partition's diodes at its inputs, at the gates behind them, at each SRAM signal input and at each gate that an SRAM drives (369, 369, 1,221 and 272), and an ECO that leaves a held load on a slow net's driver and removes no buffers (runs/044).
- In the flow of release 1.4, a partition's trunk cells leave the Metal4 straps for a cell within 60 um, the top's buffers ahead of its spine roots sit between the die centre and their trees, the top is placed at a density of 0.50, and the ECO buffers a net that the top drives and that stays over the antenna rule beside its pin. These took the skew over both levels at the top's clock tree stage from 0.889 to 0.584 ns and let the mended top route without overflow (runs/042).

The four partitions and the top place **124,935 cells** (target at most 133,000; 124,701 in release 1.4, 131,527 in release 1.3), antenna diodes aside, and the top with its partitions draws **123.10 mW** at typical on the workload (target at most 137.4 mW; 122.68 mW in release 1.4), a partition **26.99 mW** (target at most 29.8 mW; 26.95 mW). The estimate with the SRAM enables as driven (runs/033) was not made for releases 1.4 and 1.5. It gave 36.70 mW for the gated partition of runs/041.

Margins given away against release 1.4: the partition's setup slack went from +0.310 to +0.171 ns, the flat setup at slow from +0.271 to +0.131 ns and the top's from +0.860 to +0.755 ns, and the partition's worst SRAM input slew from 0.576 to 0.5895 ns against its limit of 0.5952 ns. The partition's hold at fast went from +0.009 to +0.063 ns and the flat hold at fast from +0.003 to +0.047 ns. Against release 1.3, the flat insertion delay grew from 3.515 to 4.070 ns at slow (limit 5.1), because each clock gate adds a stage to its branch.

Open: the top's gate-level runs above; a hold buffer that the repair puts behind an input pin after the diodes are placed has no diode of its own at its input (the top's 214.8 above); the cause of the incremental router's stop on buffer removal (GRT-0703, runs/044). Of the mutants, the survivors of the specification's table stay, with one new one in the partition (`swf_egress_free.sv` line 42, a choice among free slots that no port shows). In the test of the first defect, the aborts behind a busy ingress did not reproduce the lost count on the old RTL (0 of 8 trials with an abort, 2 of 4 with an early `sop`). The sign-off power command still evaluates the SRAM Liberty's energies as if the three enables were independent (runs/033). The trunks have no coupling to signal wires at global route.

The workload figure depends on the traffic seed and the measurement window. Over the 4,000 cycles of the sign-off run, 2 of 44 seeds of the bench's generator (`+seed=1` to `44` of `test=workload`) give under 5.0 Gb/s on the slowest port, because now and then a port's packets run out in all four ingress buffers while these hold packets for ports whose egress buffers are full. Over 400,000 cycles every one of the 44 seeds gives 5.023 Gb/s or more (release 1.0's RTL, runs/017-workload-seeds.rst), and `make workload-seeds` holds seeds 1 to 20 to 5.0 Gb/s over that window in every `make signoff`. A stale ack from before a core reset alone can still free a packet and synchronise an egress falsely (review row R19). This rests on the link layer, which must discard such acks, and `test=core_reset` shows both the rule kept and, with `+stale_ack_passed`, the packet lost (runs/023-replay-bound-stale-ack.rst). The link partner must resend its highest priority first after a retry (R18), and the bench's link model does so in every run.

Figures below are from `make signoff` at 8ab0dfa (runs/044-release-1-5.rst), release 1.5, unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| lowest egress rate, workload | at least 5.0 Gb/s | 5.219 Gb/s | sign-off bench run, `test=workload` |
| lowest egress rate, workload, seeds 1 to 44 over 400,000 cycles | at least 5.0 Gb/s | 5.023 Gb/s (seed 30), mean 5.103, on release 1.0's RTL; seeds 1 to 20 pass in `make signoff` at 8ab0dfa | runs/017-workload-seeds.rst; `make workload-seeds` |
| lowest egress rate, 1- and 2-word packets | at least 5.0 Gb/s | 5.016 Gb/s | sign-off bench run, `test=short` |
| cut-through latency, idle fabric | at most 20 cycles | 13 cycles | sign-off bench run, `test=cut_through` |
| partition setup and hold slack, every corner and mode, extracted | not negative | +0.171 ns setup at slow, +0.063 ns hold at fast | partition sign-off |
| top setup and hold slack, every corner and mode, extracted | not negative | +0.755 ns setup, +0.101 ns hold, on the partition views (estimate at the partition boundary) | top sign-off |
| flat setup and hold slack, both levels' netlists and extractions | not negative | setup +0.131 ns at slow; hold +0.119 ns at slow, +0.047 ns at fast | `make flat-timing` |
| flat insertion delay from `clk` | at most 5.1 ns | 4.070 ns at slow, 1.672 ns at fast | `make flat-timing` |
| flat skew over every clock sink of both levels, SRAM clock pins included | at most 0.7 ns | 0.512 ns at slow, 0.200 ns at fast, over 20,704 sinks | `make flat-timing` |
| slew, data and clock nets, every corner | at most 1.0 and 0.45 ns | worst 0.947 ns at `place9130/A` against 1.000 ns at the top, SRAM inputs within their own limit in the partition (0.5895 ns at `ingress.array_low.memory/A_ADDR[6]` against 0.5952 ns) | both sign-offs |
| static IR drop, each level | at most 1.5%, 3% in sum | partition 0.117%, top 0.068%, 0.185% in sum | both sign-offs |
| power, typical corner, workload activity | top with its partitions at most 137.4 mW, partition at most 29.8 mW (10% below release 1.3) | partition 26.99 mW, top 123.10 mW with its four partitions | both sign-offs |
| registers under a clock gate | every register in a gate or a class of the specification's table | partition 3,375 of 4,199, top 3,420 of 3,978, 0 offenders | `make clock-gating` |
| clock trunks on Metal4 and Metal5 at 0.40 um | none off the rule | partition 0 of 865, top 0 of 486 | `make trunks` |
| DRC and LVS | no fault | none at either level | both sign-offs |
| antennas in the GDS, with the metal and gates inside the SRAMs and partitions | no ratio over 200 (up to 220 may stand in the strict count) | none over 220 at either level; partition one gate at 200.0 (Metal2), top one gate at 214.8 (Metal3); release 1.4's partition, rebuilt at 78945d8 and at 310cfa2: 3 nets over 220 (238.0, 229.9, 222.7 on Metal2, route SRAM) | `make antenna-gds` in the run (runs/044); runs/043; `signoff/pending` |
| clock buffer fanout | at most 8 | at most 8 at both levels | both sign-offs |
| placed cells, four partitions and the top | at most 133,000 | 124,935: 25,343 a partition, 23,563 at the top, filler and antenna diodes aside | `make cell-count CELL_STAGES=6_final` on the run's databases |
| partition utilization at the start of placement | 53% (+-1.5) | 54.19% (core 1,650.24 x 1,164.24 um) | `make check-floorplan` |
| die | 1.6:1 | partition 1,659.84 x 1,171.80 um; top 3,991.68 x 2,494.80 um, 1.6000, spine 612 um | `make check-floorplan` |
| mutants caught, all modules and control logic | at least 85% and 70% | top 93.3% and 80.0%; partition 86.7% and 95.0% (survivors in the specification) | both sign-offs |
| coverage of lines and branches | at least 90% | top 99.88% and 99.30%; partition 100.0% and 100.0% | both sign-offs |
| gate-level simulation, every run from three random starts and all ones | every run passes | partition every run; top every run on the final netlist, 11 of 12 runs of the synthesized netlist fail from the second random start | both sign-offs; `signoff/pending` |
| no control output unknown after reset | none | none in 598 cycles | `make xcheck` |

| figure | release 1.4 (runs/042, 00a69ad) | release 1.5 (runs/044, 8ab0dfa) |
|---|---|---|
| GDS antennas over 220 in the strict count, partition and top | 3 (partition rebuilt, runs/043 and runs/044); top not run | 0 and 0 |
| GDS antennas over 200 and within 220, partition and top | 3; top not run | 1 and 2 |
| antenna diodes, partition and top | not counted | 2,380 and 3,274 |
| placed cells, four partitions and the top | 124,701 | 124,935 |
| placed cells, partition and top | 25,332 and 23,373 | 25,343 and 23,563 |
| registers under a gate, partition and top | 80.4% and 86.0% | 80.4% and 86.0% |
| power of the top with its partitions (mW) | 122.68 | 123.10 |
| power of a partition (mW); its clock network; its registers | 26.95; 5.29; 8.16 | 26.99; 5.29; 8.16 |
| power of the top's own cells (mW) | 14.87 | 15.13 |
| setup and hold slack, partition (ns) | +0.310, +0.009 | +0.171, +0.063 |
| setup and hold slack, top (ns) | +0.860, +0.104 | +0.755, +0.101 |
| flat skew at slow and fast (ns) | 0.534, 0.195 | 0.512, 0.200 |
| flat insertion delay at slow (ns) | 4.095 | 4.070 |
| flat setup at slow, hold at fast (ns) | +0.271, +0.003 | +0.131, +0.047 |
| worst SRAM input slew, partition (ns, at most 0.5952) | 0.576 | 0.5895 |
| clock trunks, partition and top | 865 and 478 | 865 and 486 |
| IR drop, partition and top | 0.122%, 0.067% | 0.117%, 0.068% |

## Release 1.5

Release 1.5 is the RTL, testbench, constraints, flow and documents of this repository at 8ab0dfa, with the views that `make handoff` writes from the databases of `make signoff` at that commit (runs/044-release-1-5.rst, doc/integration.rst). It differs from release 1.4 in the partition's flow only: diodes before the global route beside each partition input, each gate behind one, each SRAM signal input and each gate that an SRAM drives, and an ECO that leaves a held load on a slow net's driver and removes no buffers. Its GDS has no antenna ratio over 220 at either level in the strict count of `make antenna-gds`. The partition gives SIGNOFF PASS, also under `signoff run --release`. The top gives SIGNOFF OPEN on its gate-level runs from one random start of its synthesized netlist, which `signoff/pending` lists with the `tool:` rows of the antenna check, and the Status section gives every other result. The figures at the partition boundary that rest on the partition's views are estimates; flat timing covers them.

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
