First placement of the top
==========================

The top was synthesized with ``swf_port`` as a black box and placed around four copies of the partition's abstract, taken from a partition of that time at 28 slots (1,659.84 x 1,183.14 um). The run went through global placement, detailed placement and global route.

.. list-table::
   :header-rows: 1

   * - item
     - result
     - target
   * - die
     - 4,052.16 x 2,532.60 um
     - 1.6:1
   * - spine
     - 672.48 um
     - at least 400 um
   * - north and south strips
     - 68.16 um
     - at least 60 um
   * - channel between the partitions of a side
     - 30 um
     - at most 40 um
   * - setup WNS after global placement
     - +1.76 ns, TNS 0
     - at least -0.43 ns at this stage
   * - hold WNS after global placement, ideal clocks
     - +0.10 ns
     -
   * - global route overflow
     - 0
     - 0
   * - top cells after synthesis
     - 17,575, 3,874 flip-flops, 45 clock gates
     - about 13,000 planned

A second run on the partition of record 003 (22 slots, ten chains, the same outline) gave +1.25 ns after global placement and +1.15 ns after detailed placement, with hold at +0.12 ns on ideal clocks. Its clock pins lie 232 um from the die's horizontal centerline, at the south end of each partition's east pin group.

The die is set by the partitions. Their height fixes the die height, 1.6:1 then fixes the width, and the spine takes what remains, so taller partitions widen the spine. At the centre cut Metal2 carried 711 nets on 1,401 tracks (51%) and Metal4 506 nets (36%), so the spine has room for the crossbar (design review R11).

An earlier trial with a stand-in partition of 998 um height brought the spine down to its 400 um minimum. There Metal2 reached 100% of its adjusted capacity at the centre cut, four cells of the routing grid overflowed by one track, and global route took 16 minutes instead of 48 s. If the partition shrinks toward the plan, the top needs TopMetal1 for signals or a wider spine.

The worst paths after global placement were a partition output to ``scan_out[1]`` (+1.76 ns), ``tx0_ready`` into ``u_port0`` (+1.79 ns) and the arbiter's room register to its pacing register (+1.7 ns). The clk to pclk crossings had 5.7 ns to spare under their 8.0 ns bound.

The partition's timing view came from its placement before the clock tree, so the clock pin's arcs were dropped and the boundary figures are estimates. ``write_timing_model`` applies no derate to setup and hold checks inside the view. Not run: clock tree, detailed routing, the top's scan stitching, and sign-off timing.
