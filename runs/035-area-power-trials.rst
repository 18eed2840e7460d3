Tie cells, clock leaves and the top's link buffers
==================================================

Trials for release 1.3, each judged at the clock tree stage on a copy of release 1.2's partition build (d979ec7, runs/032), and the top's after it. The partition trials start from one detailed placement with the shared tie cells, so that they differ only in the clock tree stage. Power is the flow's own estimate, ``scripts/estimate_power.tcl``, at typical with wires estimated from placement and the pin activity of release 1.2's sign-off workload run. On release 1.2's own clock tree database it gives 36.14 mW against the sign-off's 35.89 mW on the routed partition, so it serves for comparison, not as a sign-off figure. Cells are counted by ``scripts/cell_count.tcl``.

Tie cells
---------

Part 1 (runs/033-cells-and-power.rst) counts 3,360 tie cells in a partition and 1,213 at the top, one for each constant input: the reset pins of registers without reset and the SRAMs' tied pins. The floorplan still gives each input a tie cell of its own, so that global placement puts each near its load, and the detailed placement stage then replaces them (``flow/ties.tcl``). The loads of one kind are taken in 40 um rows, west to east and back, and each run of at most 8 loads within 40 um along the row gets one tie cell at its centre. 8 is the kit's fanout limit. The span keeps a tie net inside one register group or one stretch of an SRAM's pin edge. A tie cell that drives a port is left alone.

.. code-block:: text

   sg13g2_tiehi: 2747 tie cells with 2747 loads replaced by 453, at most 8 loads within 40.0 um
   sg13g2_tielo: 613 tie cells with 613 loads replaced by 78, at most 8 loads within 40.0 um
   sg13g2_tiehi: 1213 tie cells with 1213 loads replaced by 185, at most 8 loads within 40.0 um   (top)

Detailed placement moved cells 3.8 um on average and 56.5 um at most, and its timing summary stayed as in release 1.2 (setup +0.77 ns, hold -0.60 ns before the tree). The utilization at the start of placement is measured before the sharing and stays at 54.2%.

Clock trees
-----------

In part 1 the partition's clock tree drew 8.7 of the 35.9 mW, more than any unit but the registers and the SRAMs. Its leaves held 5.5 registers on average, most on ``sg13g2_buf_8`` and 190 on ``sg13g2_buf_16``, because the tree builder closed a cluster at 60 um, gave every gated net a ``sg13g2_buf_16`` root, and added 298 dummy loads. The trials changed one setting at a time.

.. list-table:: partition at the clock tree stage
   :header-rows: 1

   * - trial
     - settings
     - tree cells
     - hold buffers
     - placed cells
     - register spread slow, fast (ns)
     - setup, hold WNS (ns)
     - power (mW)
   * - release 1.2
     - 60 um clusters, root ``sg13g2_buf_16``, dummy loads
     - 1,524
     - 1,155
     - 30,219
     - 0.327, 0.184
     - +0.11, +0.06
     - 36.14
   * - A
     - 100 um clusters, no dummy loads, shared ties
     - 1,194
     - 1,061
     - 26,966
     - 0.247, 0.177
     - +0.21, +0.04
     - 35.63
   * - B
     - A, leaves on ``sg13g2_buf_4``
     - 1,193
     - 1,135
     - 27,039
     - 0.243, 0.167
     - +0.16, +0.06
     - 34.21
   * - C
     - B, 200 um between buffers
     - 1,041
     - 1,023
     - 26,775
     - 0.583, 0.253
     - +0.15, +0.06
     - 34.60
   * - D
     - B, roots on ``sg13g2_buf_8``
     - 1,191
     - 963
     - 26,865
     - 0.370, 0.143
     - +0.28, +0.06
     - 33.79
   * - E
     - B, roots on ``sg13g2_buf_4``
     - 1,190
     - 1,015
     - 26,916
     - 0.395, 0.160
     - +0.22, +0.05
     - 33.62
   * - F
     - B, ``sg13g2_buf_4`` only
     - 1,203
     - 1,408
     - 27,322
     - 0.368, 0.185 (mean 2.834 ns at slow)
     - +0.11, +0.04
     - 33.56
   * - G
     - E, ``sg13g2_buf_4`` only
     - 1,194
     - 1,178
     - 27,083
     - 0.607, 0.227
     - +0.29, +0.06
     - 32.72
   * - H
     - E, sibling leaves merged
     - 1,096
     - 1,007
     - 26,814
     - 0.395, 0.160
     - +0.22, +0.06
     - 33.53
   * - I
     - H, chains reordered by leaf
     - 1,096
     - 760
     - 26,569
     - 0.395, 0.160
     - +0.22, +0.06
     - 33.42
   * - I'
     - I, merged leaves on ``sg13g2_buf_8``
     - 1,096
     - 745
     - 26,552
     - 0.395, 0.160
     - +0.22, +0.06
     - 33.46

E went into the flow. C and G spread the registers over 0.58 and 0.61 ns, too much of the 0.7 ns flat skew limit, and F put the registers 0.5 ns later and needed 1,408 hold buffers. D was 0.17 mW above E. E gives away 0.068 ns of register spread at slow against release 1.2 (0.327 to 0.395 ns at this stage), because the gated nets' ``sg13g2_buf_4`` roots slow those branches against the free one. The spread is taken from the flat skew's margin of 0.305 ns (0.395 of 0.7 ns at slow in release 1.2).

The tree builder clusters only the registers on the clock itself. Each gated net gets a plain tree whose leaves drive 4 or 5 sinks (the egress FIFO's entries, the skid and capture registers in the partition, the counters and crossbar registers at the top), so ``flow/clock_leaves.tcl`` merges two leaves under one parent whose sinks add up to at most 8 within 100 um. In the partition 94 leaves merged (H). At the top, where most gated leaves drove 4 counter or crossbar registers, 271 merged. There the merged ``sg13g2_buf_4`` leaves came out late, and the top's slow skew estimate rose from 0.603 to 0.724 ns, so a merged leaf whose two buffers were ``sg13g2_buf_4`` becomes a ``sg13g2_buf_8`` (I'). With that the top's estimate was 0.524 ns at slow (release 1.2: 0.528 ns at the same stage) and the partition's spread stayed 0.395 ns.

Scan order
----------

The chains are reordered by clock leaf in the clock tree stage (runs/034-scan-reorder.rst). With E and the merged leaves, the partition's hold buffers at the clock tree stage fell from 1,007 to 745 (I and I').

The top
-------

The top's trials ran the top flow to its clock tree stage with the partition's view taken from trial E's clock tree database (``PORT_ABSTRACT_STAGE=6_cts``), since no routed partition of the new flow existed yet. Such a view carries the estimated internal latency, so the top's boundary figures here are not those of a routed partition.

.. list-table:: top at the clock tree stage
   :header-rows: 1

   * - trial
     - tree cells
     - hold buffers
     - placed cells
     - skew slow, fast (ns)
     - power of the top's own cells (mW)
   * - release 1.2 (final partition view)
     - 1,111
     - 189
     - 25,482
     - 0.528, 0.356
     - 20.90
   * - ties and tree as E, link port buffers removed
     - 1,009
     - 672
     - 23,502
     - 0.603, 0.389
     - 18.01
   * - and leaves merged
     - 735
     - 707
     - 23,320
     - 0.529, 0.449
     - 
   * - link port buffers kept, leaves merged, chains reordered
     - 738
     - 401
     - 24,158
     - 0.724, 0.416
     - 
   * - and merged leaves on ``sg13g2_buf_8``
     - 749
     - 482
     - 24,261
     - 0.524, 0.446
     - 18.22

Part 1 also counts 1,172 buffers that ``buffer_ports`` puts on link ports whose wire runs 30 um across the margin to one partition pin, which the partition buffers itself. Removing them was tried first, but the sign-off command's electrical check wants a buffer at every port that switches (``signoff help timing``), and at the top the partition's own buffer lies behind a macro pin, so they were put back before any sign-off run. Most of the top's hold buffers in these trials sit on ``rx_data`` (296 in the last row): with the trial view the partitions' registers came out 0.19 ns later than the top's at fast, against 0.055 ns in release 1.2 with the routed view.

The top's roots and leaves
--------------------------

The whole run at 7986ed4 (runs/036-whole-run-7986ed4.rst) built the top's tree with the partition's settings and stopped in the top's trunk stage. Its clock tree stage, now with the routed partition's view, spread the top's registers from 2.754 to 3.448 ns at slow (skew 0.694 ns with the partitions), both ends on the counters' gated trees, and one leaf's ``sg13g2_buf_4`` input stayed over the antenna rule. The top's clock tree stage was rerun on that run's detailed placement and view.

.. list-table:: top at the clock tree stage, routed partition view of 7986ed4
   :header-rows: 1

   * - trial
     - roots, leaves, merge
     - skew slow, fast (ns)
     - tree cells
     - power of the top's own cells (mW)
     - trunk stage
   * - whole run
     - ``sg13g2_buf_4``, ``sg13g2_buf_4``, merged
     - 0.694, 0.286
     - 740
     - 17.85
     - 1 pin over the antenna rule after 3 passes
   * - v1
     - ``sg13g2_buf_16``, ``sg13g2_buf_4``, merged
     - 0.474, 0.220
     - 739
     - 18.54
     - 6 pins over after pass 1, not run to the end
   * - v2
     - ``sg13g2_buf_4``, ``sg13g2_buf_4``, not merged
     - 0.701, 0.327
     - 
     - 
     - not run
   * - v3
     - ``sg13g2_buf_16``, ``sg13g2_buf_4``, not merged
     - 0.472, 0.195
     - 1,006
     - 19.28
     - not run
   * - v4
     - ``sg13g2_buf_16``, ``sg13g2_buf_8``, merged
     - 0.472, 0.219 (registers 2.916 to 3.315 ns)
     - 739
     - 19.61
     - every trunk drawn in 2 passes

The top's roots drive long trunks in the spine, where a ``sg13g2_buf_4`` root's delay follows the size of its tree, so the gated trees drift apart. v4 went into the flow. It gives up 1.76 mW of the top's own power against the whole run's settings, and keeps 1.29 mW of the saving against release 1.2 (20.90 mW by the same estimate).

Not checked
-----------

No trial went past global route except E, which ran to GDS (``make port-gds``) before the leaf merge and the scan order were added, and v4, whose trunk stage ran. The top was not routed in any trial. The whole run is runs/037-release-1-3.rst.
