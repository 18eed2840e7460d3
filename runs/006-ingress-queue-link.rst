Ingress queue link and share decision
=====================================

The partition was placed with ``make THREADS=3 port-gpl`` on the RTL before the change, and the paths into the ingress were read from the global placement with estimated parasitics at the slow long-life corner. The worst logic path of the ingress ended at the next pointers of the queue lists:

::

     1    0.308    0.308 ^ grant_valid_reg/Q (sg13g2_sdfrbpq_1)
     7    0.298    0.606 ^ place13859/X (sg13g2_buf_2)
     ...                twenty-five more cells, six of them placement buffers
     1    0.126    7.527 ^ _25810_/Y (sg13g2_nand2_1)
          0.000    7.527 ^ ingress.queues.next_slot[17]_reg/D (sg13g2_sdfrbpq_1)
                   0.577   slack (MET)

A new queue entry is linked behind the tail of its queue by writing its slot into the tail's next pointer. The write was enabled only when the queue stayed non-empty through the cycle, and a grant that takes the last entry empties it. The path therefore compared the grant's slot with all 20 queue heads, picked the tail of the pushed queue from all 20 queues, and decoded it onto the 22 next pointers in one cycle. In the eight-chain run of run 003 the same endpoint was reached from the route result register through 25 cells.

The tail is now selected directly by the pushed queue's index, and the write is enabled whenever that queue was non-empty at the start of the cycle. When a grant empties the queue in the same cycle, the write goes into the granted slot's next pointer, which is never read again, so the lists behave as before. The grant no longer reaches the write.

A run with only this change showed the array enable path from the framer's header at 0.38 ns. The header's priority selected a reserve, which was then compared with the free count, before the accept decision could enable the array write. The four comparisons are now made from registers in parallel and the priority selects among their results. Both changes keep the bench figures of the sign-off bench run unchanged (5.232 Gb/s, 5.38 Gb/s and 13 cycles).

.. list-table:: Global placement, slow long-life corner, ideal clocks
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - setup TNS (ns)
     - into ``next_slot``, slack (ns) and cells
     - into the array enable (ns)
     - worst other ingress logic path (ns)
     - design area (um2)
   * - before
     - +0.17
     - 0
     - +0.577, 27
     - +0.533
     - +0.679 (reader)
     - 1,083,842
   * - after
     - +0.38
     - 0
     - +2.548, 16
     - +1.576
     - +1.499 (queue heads)
     - 1,082,157

The worst path of the partition is in the egress before and after. The worst ingress path after the change is the SRAM read into its capture flip-flops (+0.947 ns), which has no logic. The array enable and reader paths moved by up to 1.6 ns between runs of unchanged logic, so only the link path's 11 cells fewer are a sure effect of the RTL. The after run also holds the abort and retry stop changes made at the same time. Hold (-0.64 ns in both runs) is the SRAM input hold before the clock tree. Detailed placement, the clock tree and routing were not run.
