Cell count at the RTL freeze
============================

The plan estimated about 14,000 cells for a partition and 13,000 for the top, about 69,000 placed cells in all. This run counted the cells of the databases of the first full pass (runs/011-first-full-pass.rst) by origin, with ``make cell-count``, which runs ``scripts/cell_count.tcl`` on ``1_scan.odb``, ``5_dplace.odb`` and ``6_final.odb`` of each level. The script sorts each instance by its cell and by the name that the tree, repair and hold commands give it, and counts every instance but the SRAMs, the partitions, filler and antenna diodes as placed.

.. list-table::
   :header-rows: 1

   * - level and stage
     - placed cells
     - flip-flops
     - logic
     - tie cells
     - port and repair buffers
     - clock tree
     - hold
     - antenna diodes
   * - ``swf_port``, scan insertion
     - 19,283
     - 4,199
     - 15,025
     - 
     - 
     - 
     - 
     - 
   * - ``swf_port``, detailed placement
     - 27,384
     - 
     - 
     - 3,360
     - 4,741
     - 
     - 
     - 
   * - ``swf_port``, final
     - 29,876
     - 
     - 
     - 
     - 4,787
     - 1,503
     - 937
     - 527
   * - ``swf_top``, detailed placement
     - 24,180
     - 3,874
     - 13,643
     - 1,222
     - 5,396
     - 
     - 
     - 
   * - ``swf_top``, final
     - 25,440
     - 
     - 
     - 
     - 5,443
     - 1,180
     - 20
     - 3,281

Empty cells were not taken from this run. The 59 cells of the partition at scan insertion outside flip-flops and logic are the netlist's clock gates and tie cells, and the 45 of the top at detailed placement are outside the classes listed.

The fabric places 4 x 29,876 + 25,440 = 144,944 cells, about twice the plan. The netlist of a partition is already 19,283 cells at scan insertion, because the egress and its transmit FIFO are larger than planned (runs/002-slots-trial.rst). The flow then adds three kinds of cells that the plan did not count. Every flip-flop of the kit has an asynchronous reset pin, so each flip-flop without reset in the RTL gets a tie cell on it (3,360 in a partition, 1,222 at the top). Port buffers and repair add about 4,800 buffers in a partition, where the nets along the SRAM rows are long, and about 5,400 at the top. The clock trees and hold repair add the rest. The specification's Cell count now plans about 30,000 cells a partition and 25,500 at the top. No cell was added or removed to meet a size.

The sign-off run of the partition in runs/011-first-full-pass.rst reported 30,403 placed cells, which is 29,876 and the 527 antenna diodes. The top's scan insertion database was not counted. This record holds the counts of the RTL freeze only, before the partition lost its ``xbi_src`` port and the top got its own scan chains.
