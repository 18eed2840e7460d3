Partition clock tree and route
==============================

This run took the partition from its detailed placement through the clock tree, global and detailed route, antenna repair and fill to GDS and the abstracts for the top. It used the RTL of the landing that declared ``rx_restart``, before the fixes of the review cases and the two timing paths, at 22 slots and ten scan chains, and the commands ``make THREADS=6 port-droute``, ``make THREADS=6 port-backend`` and ``make THREADS=6 top-abstract``.

Clock tree
----------

The SRAM clock pins are taken off the clock before the tree is built and hung afterwards, each through a buffer of its own, on the last buffer that all its capture flip-flops share. The tree builder's root is fed by a ``sg13g2_buf_16`` at the clock pin, and 56 flip-flops that the tree builder had hung on 20 trunks got a buffer of their own, so that every trunk drives only buffers and clock gates.

.. list-table::
   :header-rows: 1

   * - corner
     - flip-flops
     - insertion delay (ns)
     - mean (ns)
     - spread (ns)
     - SRAM clock pins (ns)
   * - slow
     - 4,188
     - 2.201 to 2.670
     - 2.371
     - 0.469
     - 1.344 to 1.994
   * - fast
     - 4,188
     - 1.096 to 1.392
     - 1.199
     - 0.296
     - 0.778 to 1.060

These figures come from ``build/swf_port/reports/cts.insertion.rpt``, with estimated wires at placement. Both ingress SRAMs hang above the capture clock gate of their flip-flops, and are clocked about 1 ns ahead of them. After repair the tree stage ended at -0.03 ns setup and +0.05 ns hold.

Global route
------------

The first global route, with the adjustments of the detailed placement's congestion estimate (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5), stopped with three overflows:

::

   Metal5          330510         85695           25.93%             1 /  0 /  3
   [ERROR GRT-0116] Global routing finished with congestion.

All three lay in the last gcell column before the east edge, between y = 201 um and 288 um, where the pins alternate between Metal3 and Metal5 and the trunks of the port registers' gated clock (``ingress.output_clk``) must use Metal5. The router had also dropped the trunk rule of one of those nets (GRT-0273). With 0.10 on Metal5 the first route ended without overflow after 36 extra iterations.

The stage routes once, repairs at the global route's parasitics, legalizes and routes again from scratch, then repairs and routes once more. The third route took 17 minutes of extra iterations at the east edge and dropped the rule of two trunks there (``clknet_3_4_0_ingress.output_clk``, ``clknet_3_5_0_ingress.output_clk``), which the detailed route stage assigns again.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
   * - first route, Metal5 at 0.15
     - 
     - 
     - 
     - 3
   * - first route, Metal5 at 0.10
     - -0.90
     - -186.66
     - -0.01
     - 0
   * - after repair, second route
     - +0.22
     - 0
     - +0.03
     - 0
   * - after hold repair, third route
     - +0.21
     - 0
     - +0.05
     - 0

The setup repair resized 75 cells and added 20 buffers, and the two hold repairs added 28 buffers. Area grew from 1,146,962 um2 after the tree to 1,152,935 um2 (59%). The stage took 25.5 minutes.

Detailed route
--------------

The detailed route stage checked the global route's timing (at least -0.1 ns setup and -0.02 ns hold, met), assigned the trunk rule again and routed in 27 minutes, from 10,376 violations after the first iteration to none after the seventh. The antenna check then found 101 nets, and two rounds of diodes (150, then 4) with a new route each left none:

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The stage took 56 minutes. The routed partition has 1,978,492 um of signal wire and 217,506 vias, 527 antenna diodes (373 of them beside the input pins) and a cell area of 1,153,773 um2 (59%).

Final database
--------------

The final stage adds plain fill, writes the database and the DEF, and extracts once. Timing with the extracted parasitics, slow and fast in one session:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - slew misses
   * - global route, estimated
     - +0.21
     - 0
     - +0.05
     - 0
   * - final, extracted
     - -0.15
     - -1.16
     - +0.03
     - 2

Every failing endpoint is a recovery check from ``rst_n``. Global placement's repair had already buffered ``rst_n`` and 23 of the ``xbi_data`` inputs, with the buffers 480 um to 1.16 mm from the pins, and ``buffer_ports`` leaves such inputs alone. The top's driver therefore sees the whole wire (0.268 pF on ``rst_n``, 0.86 ns of transition at the pin), and two of these nets break the 1.0 ns limit (``wire6423/A`` at 1.08 ns, ``input_diode_318/A`` at 1.05 ns). A detailed placement step that puts a buffer at the pin of every input whose nearest load is more than 50 um away was tried afterwards. It is not part of the flow of this landing and has not been routed.

The abstracts were written from this database (``make THREADS=6 top-abstract``), each corner in its own session with its own SPEF. The clock-to-output of ``xbo_valid`` at the smallest load reads 2.585 ns at slow, 1.629 ns at typical and 1.102 ns at fast, so each view holds its own corner.

Trunks
------

The trunk report (``scripts/report_trunks.tcl``, run by ``make port-trunks``) traces the clock network from ``clk`` and found 547 trunks and 787 leaf nets. All trunks carry the rule, and their wire is 25,066 um on Metal4 and 41,122 um on Metal5 at 0.40 um, with 2,813 um of pin access on the lower layers within 8 um of a pin. 50 trunks are off the rule, with 600 um on Metal3 and 102 um on Metal2 beyond the pin access in all (9 to 48 um on one net):

::

   FAIL clknet_3_2_0_framer.g_skid\[0\].gate.gated_clk  longlife_trunk  Metal3 18.92/0.20, Metal4 60.90/0.40, access 0.68, off the rule: 18.92 um on Metal3 beyond pin access
   547 trunks and 787 leaf nets from clk, 50 trunks off the rule, ...

The global route stage raises every Metal2 and Metal3 guide of a trunk to Metal4 and Metal5, except in the gcells of its pins, but the detailed router still leaves its guides for short Metal3 runs, mostly between two pins in nearby gcells. This is open. ``make port-trunks-negative`` was seen to fail on a copy with one trunk without its rule, one drawn on Metal3 and one drawn narrow on Metal4.

Sign-off
--------

``signoff run signoff/swf_port.toml --out build/so_port -j 6`` ran every check on this database in 45 minutes and ended ``SIGNOFF FAIL``. Routing, antennas, DRC (extra rules included, density not checked), LVS, the grid, clocks, constraints, equivalence, the bench and the gate-level simulation passed.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup slack, func (ns)
     - -0.016
     - +1.708
     - +2.300
   * - hold slack, func (ns)
     - +0.165
     - +0.109
     - +0.048
   * - mean register clock arrival (ns)
     - 2.210
     - 1.366
     - 0.921

Clock skew was 0.355 ns, clock pin slew 67 ps at typical and port skew 0.195 ns. Power was 35.8 mW, static drop 1.71% on VSS, with 30,724 placed cells at 59.5% utilization and no router or DRC marker.

The misses, each a row in ``signoff/pending``:

::

   FAIL  slack        recovery/func/slow_1p08V_125C: -0.016369 ns (at least 0), rst_n to ingress.queues.head[56]_reg/RESET_B; 8 of 1718 endpoints miss
   FAIL  electrical   slew/func/slow_1p08V_125C: 6 pins over; worst wire6423/A 1.08 ns (at most 1)
   FAIL  ir           drop/VSS: 1.7096 % (at most 1.5), 20.5 mV at clock_root_buffer15859 (1649.04, 215.849)
   FAIL  structure    unread_input: rx_restart, xbi_src[0], xbi_src[1], xbi_src[2]
   FAIL  coverage     branches: 87.455 % (at least 90)
   FAIL  mutants      all: 66.667 % (at least 85); control: 65 % (at least 70)
   ERROR record       runs/signoff.csv has no row for swf_port

The recovery and slew misses share the cause above. The drop sits at the clock root buffer, a ``sg13g2_buf_16`` that the tree stage had put 8 um from the clock pin and so 21 um east of the last Metal4 strap, and a tree step that places it on that strap was tried afterwards. It is not part of the flow of this landing. The structure, coverage and mutant misses belong to the RTL and the bench.

Not run or not checked here: the two fixes above, the top with these abstracts, density, and a KLayout antenna deck on the GDS.
