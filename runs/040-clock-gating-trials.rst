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
