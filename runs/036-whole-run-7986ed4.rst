Whole run at 7986ed4
====================

``make signoff THREADS=11`` at 7986ed4, from a clean clone with an empty ``build/`` and an empty ``HOME``, started at 22:02 UTC. It held the shared tie cells, the partition's clock tree settings at both levels (runs/035-area-power-trials.rst, trial I'), the merged leaves and the scan order by clock leaf.

The partition ran to GDS and its sign-off went on beside the top. The top's trunk stage stopped after its third pass:

.. code-block:: text

   trunks: pass 1, 288 nets, 0 pins without a route, 3 searches widened, 9 of 9 pins over the antenna rule left on Metal5
   trunks: 1 pins on 1 drawn trunks over the antenna rule
   Error: trunks.tcl, 1257 drawn trunks still over the antenna rule after 3 passes: {clknet_5_18_0_clk_regs clkbuf_leaf_70_clk_regs/A}

The pin is the input of a ``sg13g2_buf_4`` leaf on a long drawn trunk of the top's register tree, whose gate area is half a ``sg13g2_buf_8``'s. The same stage had spread the top's registers from 2.754 to 3.448 ns at slow against the partitions' 2.931 to 3.356 ns, an estimated skew of 0.694 ns, both ends on the counters' gated trees behind ``sg13g2_buf_4`` roots. The partition's own trunk stage drew all 486 trunks in two passes.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - placed cells at the clock tree stage
     - 26,552 (release 1.2: 30,219)
     - 23,905 (release 1.2: 25,482)
   * - hold buffers at the clock tree stage
     - 745 (1,155)
     - 28 (189)
   * - register spread or skew at slow, estimate (ns)
     - 0.395 (0.327)
     - 0.694 (0.528)
   * - ECO: slew violations, 8_droute to 9_eco
     - 8 to 0, least slack +0.023 ns
     - not reached

The top's clock tree got ``sg13g2_buf_16`` roots and ``sg13g2_buf_8`` leaves (359908d, trial v4 of runs/035), and the whole run was started again from a clean clone (runs/037-release-1-3.rst).
