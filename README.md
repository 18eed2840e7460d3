# Sablefish-SWF

Sablefish-SWF is the Serial RapidIO switch fabric of a four-port base-station packet switch. It moves 128-bit packet words between the link layers of four x2 ports at 3.125 Gbaud (5 Gb/s of packet data each way) through a 5x5 crossbar whose fifth port is a maintenance responder, with one output arbiter per destination, packet counters and an APB register block. It is built for IHP SG13G2 at 115 MHz, closed at a long-life corner derived from the kit's slow corner. Four identical hardened partitions (`swf_port`, five SRAMs each) sit under one top (`swf_top`).

![routed top](doc/images/swf_top_routed.png)

The routed top of its rerun from detailed route with the corrected ECO stage (runs/018-closure-runs.rst), 4,052 x 2,533 um: the four partitions, mirrored so that their crossbar edges face the spine, with the crossbar, arbiters and registers in the spine and the south strip. The picture is made by `make top-layout-image` (`flow/layout_image.py`), and `doc/images/swf_port_routed.png` is the same script at 825 x 590 on the partition's GDS of its rerun with the corrected ECO stage (runs/018-closure-runs.rst).

## Status

The RTL changed once after the freeze: the partition's unread crossbar source tag `xbi_src` was removed. Both levels have been taken to GDS with the closure changes of runs/018-closure-runs.rst, and **the design is not signed off**, because no whole `make signoff` at one commit has given SIGNOFF PASS on both levels. The whole run at ff3ae2d built the partition and stopped in the top's ECO stage, after the partition's ECO stage had left 43 clock trunks open. Both ECO faults were corrected, and each level was run again from the detailed route of that run. The partition then gave **SIGNOFF PASS**, and the top gave **SIGNOFF OPEN**: every check passed but slew, where 4 pins reach 1.223 ns against 1.0 ns and stand open on their pending row. Flat timing and the scan shift of all 49 chains pass on those databases. The open items are in `signoff/pending`: trunks with short Metal3 runs at both levels, 4 slew pins of the top at 1.223 ns, the whole run, and a replay test that fails at two seeds outside the run list.

The workload figure depends on the traffic seed and the measurement window. Over the 4,000 cycles of the sign-off run, 2 of 44 seeds of the bench's generator (`+seed=1` to `44` of `test=workload`) give under 5.0 Gb/s on the slowest port, because now and then a port's packets run out in all four ingress buffers while these hold packets for ports whose egress buffers are full. Over 400,000 cycles every one of the 44 seeds gives 5.023 Gb/s or more, and `make workload-seeds` holds seeds 1 to 20 to 5.0 Gb/s over that window (runs/017-workload-seeds.rst). A cap of ingress slots for each destination was tried and lowers the rate. A stale ack from before a core reset alone can still synchronise an egress falsely (review row R19), which rests on the link layer and is open. The link partner must resend its highest priority first after a retry (R18), and the bench's link model does so in every run, with `test=resend_order` as its own test.

| target | limit | measured | run |
|---|---|---|---|
| lowest egress rate, workload | at least 5.0 Gb/s | 5.219 Gb/s | sign-off bench run with the link model of R18, `test=workload` |
| lowest egress rate, workload, seeds 1 to 44 over 400,000 cycles | at least 5.0 Gb/s | 5.023 Gb/s (seed 30), mean 5.103 | runs/017-workload-seeds.rst |
| lowest egress rate, 1- and 2-word packets | at least 5.0 Gb/s | 5.016 Gb/s; seeds 1 to 24 over 40,000 cycles at least 5.300 | sign-off bench run with the link model of R18, `test=short`; runs/017-workload-seeds.rst |
| cut-through latency, idle fabric | at most 20 cycles | 13 cycles | sign-off bench run with the link model of R18, `test=cut_through` |
| partition setup and hold slack, every corner and mode, extracted | not negative | +0.418 ns setup at slow, +0.040 ns hold at fast | partition sign-off rerun from detailed route, runs/018 |
| top setup and hold slack, every corner and mode, extracted | not negative | +0.622 ns setup at slow, +0.088 ns hold at fast, on the partition views | top sign-off rerun from detailed route, runs/018 |
| flat insertion delay from `clk` | at most 5.1 ns | 3.361 ns at slow, 1.403 ns at fast | `make flat-timing` on the sign-off extractions of the reruns, runs/018 |
| flat skew over every clock sink of both levels, SRAM clock pins included | at most 0.7 ns | 0.439 ns at slow, 0.230 ns at fast | `make flat-timing`, runs/018 |
| flat hold slack | not negative | +0.083 ns at slow, +0.030 ns at fast | `make flat-timing`, runs/018 |
| static IR drop, each level | at most 1.5%, 3% in sum | partition 0.117%, top 0.531%, 0.648% in sum | sign-off reruns, runs/018 |
| clock trunks on Metal4 and Metal5 at 0.40 um | none off the rule | partition 58 of 507 off, top 82 of 279 off (open) | `make port-trunks`, `make top-trunks` on the reruns, runs/018 |
| DRC and LVS | no fault | none at either level | sign-off reruns, runs/018 |
| partition cells at synthesis, 22 slots | about 14,000 planned | 19,288 | `make port-synth` of the RTL freeze |
| placed cells, four partitions and the top | about 69,000 planned, corrected to about 145,000 (specification, Cell count) | 144,944: 29,876 a partition, 25,440 at the top | `make cell-count` on the databases of runs/011, runs/012-cell-count.rst |
| partition utilization at the start of placement | 53% | 53.0% (core 1,650.24 x 1,175.58 um) | floorplan of the RTL freeze |
| die | 1.6:1 | 4,052.16 x 2,532.60 um, 1.6000, spine 672 um | top floorplan of the RTL freeze |
| mutants caught, all modules and control logic | at least 85% and 70% | top 86.7% and 75.0%; partition 93.3% and 90.0% | `signoff run --only design,bench,coverage,mutants` of each level on the bench with the directed cases, runs/016 |
| coverage of lines and branches | at least 90% | top 99.9% and 99.2%; partition 100% and 100% | the same runs, runs/016 |
| no control output unknown after reset | none | none in 598 cycles | `make xcheck` |

## Release 1.0

Release 1.0 is the RTL, bench, constraints, flow and documents of this repository. **Release 1.0 is not signed off** until one whole `make signoff` from a clean checkout gives SIGNOFF PASS on both levels, `swf_port` and `swf_top`, and every project script of that target passes. Until then the views of `make handoff` serve trial integration only. The run that decides the release is to be recorded in runs/, and the figures of the table above and of doc/integration.rst are to be filled in from it.

## Use

The required tools are those of the machine image: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off and is not part of this repository. The IHP SG13G2 kit is read from `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of lock, design, bench, mutants and coverage; the partition flow through detailed placement; the top's synthesis; `signoff run --early` on both levels; the floorplan and scan check and its negative case |
| `make port-gds` | the partition flow to GDS: clock tree, global and detailed route with antenna repair, fill, final database with its SPEF (checkpoints in `build/swf_port/`) |
| `make top-gds` | the top flow to GDS with the routed partition's abstracts and its GDS merged (checkpoints in `build/swf_top/`) |
| `make top-abstract` | the partition's LEF and its Liberty views at slow, typical and fast, each written in an openroad session of its own |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks below |
| `make handoff` | both levels to GDS, then GDS, LEF, Liberty and SPEF at each corner, netlist and SDC of both levels in `build/handoff/` (doc/integration.rst) |
| `make model` | the Murphi models of the egress ackID protocol (needs Debian's `rumur`; not run in CI) |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs changes.

### Own checks and sign-off

The landing checks also run the sign-off command's coverage check, whose run alone (`signoff run signoff/swf_top.toml --only coverage`) reached 99.6% of lines and 98.8% of branches against 90%. `make signoff` builds both levels to GDS with `port-gds` and `top-gds`, runs `signoff run` on each level into its own folder under `build/signoff/`, and then the project's own scripts. It fails unless both levels give SIGNOFF PASS and every script passes. `make handoff` writes the views of both levels from their final databases into `build/handoff/`, each corner's Liberty in an openroad session of its own, as doc/integration.rst describes.

| target | script | limit |
|---|---|---|
| `flat-timing` | `scripts/flat_timing.sh`: both levels' final netlists and SPEF in OpenSTA, one session at slow and one at fast | insertion delay from `clk` to every flip-flop and SRAM at most 5.1 ns, skew over all core registers at most 0.7 ns, setup and hold slack and hold on the `xbi_` and `cfg_` paths not negative |
| `flat-timing-negative` | the same on a partition SPEF that names a net the netlist lacks | must fail |
| `check-floorplan` | `scripts/check_floorplan.tcl`, which also gives the utilization at the start of placement | 53% +-1.5 |
| `scan-shift-final`, `xcheck`, `trunks` | scan shift on both final databases, the four-state run, and each level's trunk report | as in the landing checks |
| `workload-seeds` | `scripts/workload_seeds.sh`: `test=workload` for seeds 1 to 20, each over 400,000 cycles | lowest port of every seed at least 5.0 Gb/s |

`make flat-timing FLAT_PARASITICS=placement FLAT_PORT_DB=build/swf_port/6_cts.odb FLAT_TOP_DB=build/swf_top/5_dplace.odb` runs the flat timing before routing, with wires estimated from placement. Its figures are no sign-off.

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
