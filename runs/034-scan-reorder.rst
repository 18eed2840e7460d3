Scan order by clock leaf
========================

The partition's clock tree stage was rerun (``make port-cts THREADS=4``) from release 1.2's detailed placement and with release 1.2's clock tree settings, with the chains reordered by ``flow/scan_reorder.tcl`` once the tree is final, and then ``make port-groute THREADS=4``. The top was not built. The figure that calls for the change is part 1's count of hold buffers by path (runs/033-cells-and-power.rst): 456 of the partition's 1,477 hold buffers sat ahead of a scan input.

Cause
-----

The chains are stitched after global placement, before the clock tree exists, so that neighbours on a chain often hang on different clock leaf nets. Hold on the shift path between two leaves sees the difference of their arrivals and the early and late derates on every branch below the pin that they share. With ``scan_en`` left free in the flow, the clock tree stage's hold repair padded these paths. Release 1.2 carried 1,155 hold buffers after the clock tree stage, 278 of them ahead of a scan input (SCD), and 467 of 1,473 after global route.

Fix
---

Each chain keeps its ports and its registers. Its registers are grouped by leaf net, the groups are ordered by a nearest-neighbour walk improved by reversed segments, and each group is walked by location from the register before it. A hop between two leaves costs its distance plus 100 um when its hold risk exceeds 0.10 ns at fast. The risk is the capture leaf's late arrival less the launch leaf's early arrival, less the pessimism credited at the last pin that the two share. Shift paths within one leaf keep about 0.19 ns of hold slack at fast and 0.52 ns at slow. Of the old order's cross-leaf hops, 458 were over the limit, and of the new order's, 43.

.. code-block:: text

   chain length leaves    leaf changes    hold at risk         wire um
   0        420    100     320      99      38       6   10073   14896
   1        420    119     379     118      48       4    9998   18007
   3        419    119     362     118      53       4    9017   17547
   9        420     66     218      65       1       0    9865    9292
   4199 scan registers reordered by clock leaf on 10 chains, 0 chain buffers removed

Results
-------

Hold buffers are counted by following each ``hold*`` cell forward through buffers to the pins that it reaches.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - reordered
   * - hold buffers after the clock tree stage
     - 1,155
     - 939
   * - of these, ahead of an SCD pin
     - 278
     - 33 (30 between leaves, 3 behind ``scan_in``)
   * - hold buffers after global route
     - 1,473
     - 1,109
   * - of these, ahead of an SCD pin
     - 467
     - 70
   * - chain wire at detailed placement, from the pins and back (um)
     - 93,523
     - 129,613
   * - global route wire (um), overflow
     - 2,478,412, 0
     - 2,492,964, 0
   * - clock tree stage setup and hold WNS (ns)
     - +0.11, +0.06
     - +0.11, +0.06
   * - global route setup and hold WNS (ns)
     - +0.36, +0.06
     - +0.37, +0.04
   * - design area after global route (um2)
     - 1,159,198
     - 1,153,198

Grouping by leaf makes the chains 39% longer, because the leaves of different clock gates are interleaved and each group has to be crossed on its own. That is 36 mm more scan wire, and global route grew by 14.6 mm (0.6%).

The scan shift of the partition passed on the new ``6_cts.odb`` (``SCAN SHIFT PASS 10 chains``). With ``tests/cases/scan_skip_register.tcl`` applied, it failed on chain 3 alone (``FAIL chain 3 length 419: 124 of 256 bits wrong``). ``make scan-shift-port scan-shift-negative`` also passed on the detailed placement with the rewritten chain report.

Not checked
-----------

Detailed route, ECO, sign-off, flat timing and the scan shift of the final databases were not run. The top's clock tree stage sources the same script after its delay buffers, but the top was not built. The script was only tried on release 1.2's top clock tree database, where it reordered the 9 chains of the top without error.
