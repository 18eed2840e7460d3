First placement of the partition
================================

The first run of the partition flow on the complete RTL, at 28 slots and eight scan chains, went from synthesis through detailed placement and a first clock tree. It showed that the full partition fits the planned floorplan, and found the paths that set the clock.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - run time
   * - global placement
     - -0.15
     - -4.04
     - -0.62, ideal clocks
     - 115 s
   * - detailed placement
     - -0.20
     - -7.45
     - -0.63, ideal clocks
     - 69 s
   * - clock tree, first version
     - -0.066
     - -0.54
     - +0.05
     - 103 s

Synthesis gave 20,788 cells, five SRAMs among them, with 4,416 flip-flops and 69 clock gates. That is about 48% over the plan's 14,000 cells, and the outline grew from 1,650 x 1,100 um to 1,650 x 1,206 um of core at 53%. Detailed placement ended at 56% utilization with 29,131 cells, of which 4,892 were buffers and 3,458 tie cells. A trial global route had no overflow.

All 74 failing endpoints after detailed placement lay on one path family in the egress, from the requeue walk's ackID register to the priority list links, through 22 cells. The hold misses before the tree were the SRAM input hold times, which are 1.05 ns at the slow corner, and the first clock tree repaired them with 1,287 hold cells. The grid needed sparse Metal4 straps over the logic, because Metal1 and Metal5 both run horizontally and the grid generator stops (PDN-0179) without a vertical layer between them.

Not checked in this run: routing, the trunk layers after routing, and sign-off timing.
