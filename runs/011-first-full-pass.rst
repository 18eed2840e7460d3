First full pass at the RTL freeze
=================================

This pass took both levels of the frozen RTL from synthesis to GDS and ran the whole sign-off on each. The RTL has the retry stop ended by ``rxN_restart``, the egress that resynchronises after a core reset alone and sends one packet at a time until its first ack, the ingress queue link without the grant, and the requeue register of the egress walk. The commands were ``make THREADS=8 port-gds``, ``make THREADS=8 top-gds``, ``make top-abstract``, ``signoff run signoff/swf_port.toml --out build/so_port -j 5`` and ``signoff run signoff/swf_top.toml -j 8 --record``. The top's partition views were written from the routed partition, each corner in an openroad session of its own.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - overflow
     - area (um2)
     - time
   * - detailed placement, estimated wires, ideal clocks
     - -0.28
     - -0.60
     - 
     - 
     - 1 min
   * - clock tree
     - +0.16
     - +0.06
     - 
     - 1,142,261
     - 2 min
   * - global route, three routes with repair between them
     - +0.23
     - +0.05
     - 0
     - 
     - 8 min
   * - detailed route, antenna repair, fill
     - 
     - 
     - 0 violations
     - 1,149,170 (59%)
     - 44 min
   * - final, extracted, the flow's own report
     - +0.08
     - -0.03
     - 
     - 
     - 1 min
   * - sign-off, extracted, slow and fast each alone
     - +0.258 (slow)
     - +0.0018 (fast)
     - 
     - 
     - 57 min

The tree gives 4,199 registers an insertion delay of 2.209 to 2.563 ns at slow (mean 2.347, spread 0.354 ns) and 1.105 to 1.320 ns at fast. The SRAM clock pins lie between 1.19 and 2.10 ns at slow. The sign-off run read a clock arrival of 2.153 ns, a skew of 0.345 ns and a port skew of 0.154 ns. Its hold slack of 1.8 ps at fast is the margin that the hold repair left, and the flow's own report, which loads both corners in one session, read -0.03 ns there.

The sign-off run of the partition ended ``SIGNOFF FAIL``. DRC (0 violations), LVS, routing, antennas, the grid, placement, equivalence, gate-level simulation, crossings, clocks, constraints and every one of the 42 slack items passed. The misses, each a row in ``signoff/pending``:

::

   FAIL  structure    unread_input: xbi_src[0], xbi_src[1], xbi_src[2]
   FAIL  electrical   slew/func/slow_1p08V_125C: 17 pins over; worst grant_slot[2]_reg/RESET_B 1.09 ns (at most 1)
   FAIL  electrical   fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_1_0_0_ingress.output_clk/X 16 (at most 8)
   FAIL  coverage     branches: 87.368 % (at least 90), 249 of 285 covered
   FAIL  ir           drop/VSS: 1.5603 % (at most 1.5), 18.7 mV at clock_root_buffer14199 (1649.04, 215.849)
   FAIL  mutants      all: 66.667 % (at least 85); control: 60 % (at least 70)
   ERROR record       runs/signoff.csv has no row for swf_port

Power was 35.0 mW in the workload, with 30,403 placed cells at 59.2% and 1.98 m of signal wire. The slew misses sit on reset and input nets whose first buffer stands far from the pin, and the drop on VSS at the clock root buffer beside the clock pin, 21 um from the last Metal4 strap. A detailed placement step that buffers every far input at its pin and a tree step that stands the root buffer on the strap were tried on the RTL before the freeze (``runs/010-port-route.rst``) and are not part of this flow. The fanout miss is the tree builder's top level of the port registers' gated clock, where two buffers drive 16 loads.

The coverage and mutant runs of the partition count only its own modules, driven by the top's bench. Among the survivors are a lost reset of ``in_sop`` in ``swf_port.sv``, the inversion of the unsynchronised flag in ``swf_egress_window.sv`` line 97, the stuck slip of the route lookup (``swf_route.sv`` line 114), and four mutants of the ingress queues' head refresh and abort removal. The unsynchronised flag survives although ``test=core_reset`` checks the case of a partner that keeps its ackIDs, which shows that this run does not reach every path of the rule. That is open.

The trunk report (``make port-trunks``) found 496 trunks and 782 leaf nets from ``clk``, with 25,614 um of trunk wire on Metal4 and 40,738 um on Metal5 at 0.40 um, and 37 trunks off the rule, with 491 um on Metal3 and 98 um on Metal2 beyond pin access. The scan shift simulation (``scripts/scan_shift.sh port`` on ``6_final.odb``) flushed all ten chains.

Top
---

The partition's views were written from ``6_final.odb`` with its extracted SPEF, in 25, 29 and 19 s for slow, typical and fast. The partition's mean register arrival behind its clock pin reads 1.996 ns at slow in that view. The first top run took its views from the partition's clock tree database and stopped in global route:

::

   [ERROR EST-0104] inconsistent parasitics state
   Error: top_global_route.tcl, 77 EST-0104

The stage had repaired timing after the antenna repair, and the resizer refuses the parasitics that the diode repair leaves. The second repair now runs ahead of the antenna repair, and the run was made again from the routed partition's views.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - overflow
     - time
   * - clock tree
     - +0.17
     - +0.06
     - 
     - 3 min
   * - global route, with 3,032 diodes at the partitions' pins and loads
     - +0.27
     - +0.06
     - 0
     - 10 min
   * - detailed route, antenna repair (185, 16 and 1 diodes)
     - 
     - 
     - 0 violations
     - 43 min
   * - final, extracted, the flow's own report
     - +0.76
     - +0.05
     - 
     - 1 min
   * - sign-off, extracted, each corner alone
     - +0.506 (slow)
     - +0.114 (fast)
     - 
     - 64 min

The tree stage put the top's 3,784 registers at 2.861 to 3.314 ns at slow (mean 2.979 ns) against a partition mean register arrival of 2.937 ns, with the partition clock pins at 0.941 ns, and at 1.322 to 1.674 ns at fast against 1.389 ns. At the die's centerline the spine carries 534 nets on Metal2 and 797 on Metal4, each against 1,401 tracks. The routed top has 2.28 m of wire and 202,146 vias.

The sign-off run of the top took 64 minutes, most of it in DRC on the GDS with the four partitions merged (3,856 s, the partitions checked as black boxes that passed in their own run), and ended ``SIGNOFF FAIL``. Setup and hold slack (36 items), DRC, routing, antennas, the grid, placement, LVS, equivalence, gate-level simulation, power (169 mW), coverage (99.6% of lines and 98.8% of branches) and mutants (90% and 75%) passed, and the static drop was 0.55% at most. The run wrote its figures to ``runs/signoff.csv``. The misses:

::

   FAIL  structure    undriven: 3874 undriven nets and pins not listed under [[allow]] what = "undriven": apb_prdata[0]_reg.SCD, ...
   FAIL  crossings    unlisted/func: 120 crossings with no [[crossing]] entry: core_ack_reg (clk) to u_apb_slave.u_sync_ack.meta_reg (pclk), ...
   FAIL  electrical   slew/func/slow_1p08V_125C: 31 pins over; worst _18671_/A 1.713 ns (at most 1)
   FAIL  electrical   fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_pclk/X 16 (at most 8)
   FAIL  constrained  endpoints/func: 3874 endpoints are unconstrained: apb_prdata[0]_reg/SCD, ...
   FAIL  levels       swf_port: build/signoff/swf_port/report.json says FAIL

The top's own scan chains were never stitched: the top flow has no stitch stage, so the scan inputs of its 3,874 flip-flops are undriven, its nine chain ports are unread or constant, and those scan inputs are unconstrained. The levels check read the partition's run of this pass, which failed. The crossings had no entries in the top's configuration. They were listed after this run, and ``signoff run signoff/swf_top.toml --only crossings`` then passed 6 of 6 items. The address bits 1:0 of the APB port, which the interface ignores, were listed as allowed unread inputs, and ``--only structure`` then failed only on the scan items.

The trunk report (``make top-trunks``) found 58 of the top's trunks off the rule, mostly short Metal3 runs at their ends and on the counters' and crossbar's gated clocks. ``make top-trunks-negative`` fails on a copy with one trunk redrawn on Metal3 and one without its rule (59 off the rule against 58).

Flat timing
-----------

``make flat-timing`` read both final netlists, the sign-off command's SPEF of each level at each corner (the partition's once for each instance) and the top's constraints, one OpenSTA session a corner.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - slow
     - fast
   * - insertion delay, latest clock pin (ns)
     - at most 5.1
     - 3.333
     - 1.400
   * - skew over all clock pins (ns)
     - at most 0.7
     - 1.574
     - 0.647
   * - skew of the top's registers alone (ns)
     - 
     - 0.321
     - 0.180
   * - setup WNS (ns)
     - not negative
     - +0.353
     - +3.365
   * - hold WNS (ns)
     - not negative
     - +0.006
     - -0.011
   * - hold on ``xbi_`` and ``cfg_`` paths (ns)
     - not negative
     - +0.393, +0.146
     - +0.134, +0.098

The skew is set by the egress SRAM clock pins, which hang about 1.2 ns above the registers of their partition, and inside each partition the spread is 1.489 ns at slow. The balance of the top against the partitions holds: the top's registers and the partitions' registers lie within the insertion delay of 3.25 to 3.33 ns. Both misses stand in ``signoff/pending``.

Not run
-------

``make signoff`` and ``make handoff`` were not run as wholes. Their parts were run one by one as listed above, and ``scan-shift-final`` stops on the top, which has no chain report. The partition's fixes for slew and drop, the top's chain stitching, and the partition's hold margin at fast in flat timing are the next work.
