# Sablefish-SWF

Sablefish-SWF is the Serial RapidIO switch fabric of a four-port base-station packet switch. It moves 128-bit packet words between the link layers of four x2 ports at 3.125 Gbaud (5 Gb/s of packet data each way) through a 5x5 crossbar whose fifth port is a maintenance responder, with one output arbiter per destination, packet counters and an APB register block. It is built for IHP SG13G2 at 115 MHz, closed at a long-life corner derived from the kit's slow corner. Four identical hardened partitions (`swf_port`, five SRAMs each) sit under one top (`swf_top`).

![placed partition](doc/images/swf_port_placed.png)

The partition after detailed placement (run 003), in its own orientation: ingress SRAMs along the south edge, egress SRAMs along the north edge, the route table SRAM near the link pins on the west edge, crossbar pins on the east edge. The pictures in `doc/images/` are made by `make port-image` and `make top-image`.

## Status

The RTL, the testbench, the egress protocol models and the flow through detailed placement of both levels are in place. Routing, GDS, partition abstracts for every corner and a whole sign-off run are not done, so **the design is not signed off**. The bench catches 26 of 30 mutants and 15 of 20 in control logic, against 26 and 14 needed (`runs/009-mutants-bench.rst`). The workload figure depends on the traffic seed: at 22 slots, 3 of 44 seeds of the bench's generator (`+seed=1` to `44` of `test=workload`, with the link layer that resends refused packets) gave 4.89 to 4.98 Gb/s on the slowest port, because the ingress slots fill with packets for congested egresses and refuse packets for an idle one; the seed in the bench's run list gives 5.221 Gb/s. The ingress has no cap on slots per destination, and this is an open architecture question. The worst partition paths after placement, in the egress requeue walk, are within 5% of the period but are the next RTL fix (`runs/003-port-placement.rst`).

| target | limit | measured | run |
|---|---|---|---|
| lowest egress rate, workload | at least 5.0 Gb/s | 5.221 Gb/s | sign-off bench run, `test=workload` |
| lowest egress rate, 1- and 2-word packets | at least 5.0 Gb/s | 5.207 Gb/s | sign-off bench run, `test=short` |
| cut-through latency, idle fabric | at most 20 cycles | 13 cycles | sign-off bench run, `test=cut_through` |
| partition setup slack after detailed placement, slow long-life corner | at least -0.43 ns (5% of the period) at this stage | -0.35 ns | runs/003-port-placement.rst |
| top setup slack after detailed placement | at least -0.43 ns at this stage | +1.15 ns | runs/004-top-placement.rst, second run |
| partition cells at synthesis, 22 slots | about 14,000 planned | 19,385 | runs/002-slots-trial.rst |
| partition utilization at the start of placement | 53% | 54.19% | `make check-floorplan`, runs/003-port-placement.rst |
| die aspect ratio | 1.6:1 | 1.6000 (4,052 x 2,533 um) | runs/004-top-placement.rst |
| mutants caught, all modules and control logic | at least 85% and 70% | 86.7% and 75% (26 of 30, 15 of 20) | `signoff run --only mutants`, runs/009-mutants-bench.rst |
| no control output unknown after reset | none | none in 598 cycles | `make xcheck` |

## Use

The required tools are those of the machine image: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off and is not part of this repository. The IHP SG13G2 kit is read from `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of lock, design, bench, mutants and coverage; the partition flow through detailed placement; the top's synthesis; `signoff run --early` on both levels; the floorplan and scan check and its negative case |
| `make port-dpl` | the partition flow through detailed placement (checkpoints in `build/swf_port/`) |
| `make top-gpl` | the top flow through global placement with the partition's abstract |
| `make model` | the Murphi models of the egress ackID protocol (needs Debian's `rumur`; not run in CI) |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs changes.

### Own checks and sign-off

The landing checks also run the sign-off command's coverage check, whose run alone (`signoff run signoff/swf_top.toml --only coverage`) reached 99.6% of lines and 98.8% of branches against 90%. `make signoff` builds both levels to GDS with `port-gds` and `top-gds`, runs `signoff run` on each level into its own folder under `build/signoff/`, and then the project's own scripts. It fails unless both levels give SIGNOFF PASS and every script passes. `make handoff` collects GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels, and the long-life set-up script, in `build/handoff/`.

| target | script | limit |
|---|---|---|
| `flat-timing` | `scripts/flat_timing.sh`: both levels' final netlists and SPEF in OpenSTA, one session at slow and one at fast | insertion delay from `clk` to every flip-flop and SRAM at most 5.1 ns, skew over all core registers at most 0.7 ns, setup and hold slack and hold on the `xbi_` and `cfg_` paths not negative |
| `flat-timing-negative` | the same on a partition SPEF that names a net the netlist lacks | must fail |
| `check-floorplan` | `scripts/check_floorplan.tcl`, which also gives the utilization at the start of placement | 53% +-1.5 |
| `scan-shift-final`, `xcheck`, `trunks` | scan shift on both final databases, the four-state run, and each level's trunk report | as in the landing checks |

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
| `doc/` | specification, interface, unit chapters and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
