Clock gating trials at the clock tree stage
============================================

The gated RTL (the merges of 53dd278) was taken through the partition's flow to the clock tree stage and beyond in the working build, one stage database at a time, and each clock tree stage also on copies of the same detailed placement (``build/cts_*``, eight threads unless noted). The top followed on a view of the partition written from the partition's clock tree database (``make top-cts PORT_ABSTRACT_STAGE=6_cts``). Figures of release 1.3 are from the databases of its whole run (runs/037). Arrivals are the clock tree stage's own report (``cts.insertion.rpt``, ``cts.balance.rpt``), on parasitics estimated from placement.

Registers under a gate, cells and trunks
----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - gated RTL
   * - partition registers under a gate (``make clock-gating`` trace of ``1_scan.odb``)
     - 2,240 of 4,199 (53.3%)
     - 3,375 of 4,199 (80.4%)
   * - top registers under a gate
     - 2,283 of 3,862 (59.1%)
     - 3,354 of 3,863 (86.8%)
   * - clock gates, partition and top
     - 57 and 45
     - 219 and 113
   * - partition cells at the clock tree stage (``scripts/cell_count.tcl``)
     - 26,552 (logic 15,116, clock tree 1,096, hold 745)
     - 25,133 (logic 13,132, clock tree 1,380, hold 863)
   * - partition trunks (nets that drive a clock buffer or gate)
     - 486
     - 856
   * - partition outline from the floorplan's 53% (cell area at scan insertion)
     - 1,659.84 x 1,183.14 um
     - 1,659.84 x 1,171.80 um

Gating removed 1,984 logic cells from the partition, most of them enable multiplexers built as AND-OR logic, and added 162 gates and 284 clock tree buffers.

The partition's clock tree
--------------------------

.. list-table:: partition register arrivals at the clock tree stage (ns)
   :header-rows: 1

   * - trial
     - slow: mean, spread
     - fast: spread
     - SRAM clock pins at slow
   * - release 1.3
     - 2.354, 0.395
     - 0.160
     - inside the register window
   * - gated RTL, flow of release 1.3
     - 2.708, 0.760
     - 0.306
     - from 1.798 ns, spread with the registers 1.366
   * - gates moved up the free tree, 3 rounds
     - 2.837, 0.505
     - 0.239
     - from 1.760 ns, spread 1.315
   * - and the SRAM search widened
     - 2.833, 0.588
     - 0.217
     - inside the register window
   * - gate moves measured once a round
     - 2.846, 0.522
     - 0.272
     - inside
   * - and each gate kept on its closest net, moves 0.05 and then 0.1 ns
     - 2.772, 0.575
     - 0.234
     - inside
   * - and only gates still 0.1 ns off put back (seven threads)
     - 2.821, 0.533
     - 0.242
     - inside

The tree builder takes the clock gates for macros and leaves out the delay below each gate, so with 219 gates of a few registers each the gated registers came 0.3 to 0.7 ns after the free ones. The SRAMs' clock buffers hang on a free trunk within 300 um, and beside the gated egress the nearest free trunks were up to 1 ns early, and in the first trial the egress arrays had no free trunk at all (``no free trunk within 300 um``). The clock tree stage now moves each gate's clock pin up to the net of the free tree, within 300 um (600 um where nothing nearer comes within 0.1 ns), whose arrival with the gate's own delay to its registers comes closest to the free registers' mean, and a net that drives registers is not taken. The SRAM search widens to 600 and 1,000 um until a trunk comes within 0.1 ns of the target.

The trunk stage
---------------

The partition has 856 trunks with the gates against 486 in release 1.3. On the first clock tree databases the trunk stage found no clean via stack for 7 of about 2,450 pins (``no clean stack for 7 trunk pins``), all of them inputs of ``sg13g2_buf_4`` roots of gated branches and of one delay buffer. A run of the stage with the stack search traced showed the single access point of each such input under a Metal4 strap pair, where the rail vias take every Metal4 node within 3 tracks, or with its Metal3 taken by the jog of a neighbour's stack.

.. list-table::
   :header-rows: 1

   * - change
     - pins without a stack
   * - a site of padding on every cell on a trunk (instance names with brackets were not matched)
     - 7
   * - Metal3 jogs of up to 16 tracks (7.7 um, within the 8 um of pin access) instead of 8
     - 7
   * - pins with one access point take their stacks first
     - 5
   * - cells on trunks moved off the strap pairs before legalization, 2 um clear
     - 3
   * - padding by master for ``sg13g2_buf_4``, ``sg13g2_buf_8``, ``sg13g2_buf_16`` and ``sg13g2_slgcp_1``, and the strap pairs taken as one band
     - 4, then 2
   * - cells that legalization leaves under a strap swap places with the nearest cell of their width clear of the straps, and a jog never runs over the point of a pin still waiting for its stack
     - 0 (2,459 stacks, 28 with a jog)

Moving the roots of the gated branches to the centre of their loads, tried once, changed which pins failed (10) and was taken out again. With every stack in place, the stage's second pass, which leaves pins over the antenna rule by a via to Metal5, found no free Metal5 above the input of ``ingress.array_high.memory.clock_buffer`` (``no free Metal5 above the landing``), whose trunk now comes from up to 600 um away. The clock tree stage therefore places each SRAM's clock buffer clear of the Metal5 straps.

The top's clock tree
--------------------

.. list-table:: top clock tree stage on a partition view from its clock tree database, slow corner (ns)
   :header-rows: 1

   * - trial
     - top registers
     - partitions' registers
     - skew over both
   * - release 1.3
     - 2.916 to 3.315, mean 3.132
     - 2.885 to 3.357
     - 0.472
   * - gated RTL, gates moved up the free tree
     - 3.650 to 4.263, mean 3.783
     - 3.448 to 4.063
     - 0.815
   * - the same, with a wrong restore of gates to earlier nets removed
     - 3.669 to 4.337, mean 3.796
     - 3.481 to 4.063
     - 0.858
   * - without moving the gates
     - 3.760 to 4.396, mean 3.894
     - 3.481 to 4.063
     - 0.917
   * - delay chain balanced to the window over both levels instead of the means
     - 3.544 to 4.213
     - 3.481 to 4.063
     - 0.734

The top's own registers spread over 0.67 ns with the gated RTL against 0.40 ns in release 1.3. About 350 of its 3,773 registers, most of them free registers in the arbiters, the register block and the counters (``port_valid_q``, ``mask_q``, ``stale_q``, ``room``, ``event_bit``), and the reset synchronizer's last stages, come 0.3 to 0.5 ns after the rest. Excluding the leaf nets from the gates' moves, a load limit of 6 on the nets a gate may join, and moving late leaf buffers up the free tree as the gates are moved each left this tail as it was, so its cause was not found. The delay chain ahead of the spine tree now stops where one more buffer would widen the window over both levels' registers, which leaves the top's registers 0.25 ns earlier than the partitions' on average, at the cost of hold on the paths from the top into the partitions.

The partition at global route
-----------------------------

With every change above, the partition's flow ran on from the clock tree stage of 46e88e2 in the working build at eight threads: the trunk stage in two passes (8 pins over the antenna rule left on Metal5 in the second, then none over it), and global route without overflow.

.. list-table:: partition at global route
   :header-rows: 1

   * - figure
     - release 1.3 (runs/037)
     - gated RTL
   * - worst setup and hold slack at the stage (flow report)
     - +0.41, +0.07 ns
     - +0.25, +0.04 ns
   * - worst enable setup at slow and hold at fast at a gate (``make gate-slack GATE_STAGE=7_groute``)
     - +0.438 and +0.350 ns (final database)
     - +0.509 ns (``egress.window.g_ring[24]``) and +0.315 ns (``route.cfg_rdata_gate``)
   * - placed cells (``scripts/cell_count.tcl``)
     - 26,847 (logic 15,116, clock tree 1,096, hold 1,008)
     - 25,426 (logic 13,132, clock tree 1,380, hold 1,119)
   * - register spread at the clock tree stage, slow and fast
     - 0.395 and 0.160 ns
     - 0.534 and 0.242 ns
