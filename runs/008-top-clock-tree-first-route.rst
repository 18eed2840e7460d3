First clock tree and route of the top
=====================================

The partition was taken through its clock tree in the same build (the partition flow's clock tree stage of that time), and its views were written from that database, with the mean register arrival behind the clock pin measured in each view's session (slow 2.29 ns, fast 1.14 ns). The top was then built from synthesis to detailed placement and taken through ``flow/top_cts.tcl``, ``flow/top_global_route.tcl``, ``flow/top_detail_route.tcl`` and ``flow/top_finish.tcl``, each stage started by hand with the make target's settings. Detailed routing was started with ``TOP_ROUTE_ANYWAY=1``, because setup at global route was 0.05 ns beyond the stage's gate of -0.1 ns.

Clock tree
----------

The first tree put the trunk in first and gave the tree builder the spine's tap net and the 45 gated nets by ``-clk_nets``. The builder refused the tap net, because a clock buffer already drove it:

::

    [WARNING CTS-0105] Net "clock_spine14069" already has clock buffer clock_spine14069. Skipping...

The 1,501 free registers were left on one net, which the flow's own fix for registers on trunk nets then hung on a single ``sg13g2_buf_8``. The top's registers came out at 1.73 to 6.87 ns at slow, and hold repair began at -4.59 ns on 5,023 endpoints, so the run was stopped. The tree is now built first, from the clock port with the partition clock pins taken off the clock, and the trunk goes in between the port and the tree's two roots (registers and clock gates). Seven ``sg13g2_buf_4`` ahead of the roots then brought the top's mean to the partitions'.

.. list-table:: Register arrivals after the tree, before repair (``reports/cts_unrepaired.balance.rpt``)
   :header-rows: 1

   * - corner
     - top registers (ns)
     - top mean (ns)
     - partition clock pins (ns)
     - partition registers (ns)
     - partitions' mean (ns)
     - insertion, at most (ns)
     - skew (ns)
   * - slow
     - 3.071 to 3.596
     - 3.245
     - 0.923
     - 3.043 to 3.512
     - 3.213
     - 3.596
     - 0.553
   * - fast
     - 1.413 to 1.815
     - 1.510
     - 0.525
     - 1.565 to 1.857
     - 1.667
     - 1.857
     - 0.444

Both corners are within the 5.1 ns insertion and 0.7 ns skew limits. These are estimates from placement parasitics and the partition's view, not the flat timing of the specification. At fast the top's registers sit 0.16 ns ahead of the partitions', because the chain and the trunk scale less between corners than the partition's tree with its long wires. Repair after the tree added 230 hold buffers and left setup at +0.19 ns and hold at +0.06 ns.

Global and detailed route
-------------------------

3,032 ``sg13g2_antennanp`` went beside the partitions' inputs and the gates that partitions drive. Global route converged after 16 extra iterations with no overflow (Metal2 26%, Metal3 23%, Metal4 21%, Metal5 11% of the resources). Setup was -0.67 ns before repair and -0.15 ns after it, on the reset from the last stage of ``u_reset_core`` in the south strip to ``u_port0/rst_n``, 3.45 ns from the register's clock pin to the partition pin against a setup time of 2.35 ns in the partition's view. Antenna repair on the global routes went from 194 violations to none in four iterations.

Detailed route reached no violations after four iterations (12,517, 1,659, 1,543, 31, 0). After it, 46 nets broke the antenna rule, and three rounds of diodes and rerouting brought that to none. The stage took 74 minutes with five threads and 3.3 GB. Wire length was 2.32 m with 205,079 vias. After extraction the flow's own report gave setup +0.45 ns and hold +0.08 ns, with one SPEF for both corners.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - overflow or violations
   * - clock tree, repaired
     - +0.19
     - +0.06
     - 
   * - global route, unrepaired
     - -0.67
     - +0.06
     - 0 overflow
   * - global route, repaired
     - -0.15
     - +0.06
     - 0 overflow, 0 antennas
   * - detailed route, extracted
     - +0.45
     - +0.08
     - 0 violations, 0 antennas

What failed
-----------

The trunk report found 66 of 310 trunks off the rule. The four branches to the partition clock pins ran 15 to 182 um on Metal2 and 14 to 201 um on Metal3, because the global router takes a net that drives a partition pin for a leaf and keeps it low. 57 nets of the spine's tree had Metal3 hops of 9 to 24 um beyond the 8 um allowed for pin access, and the report held the router's 0.2 um patch at a partition's Metal5 clock pin against the rule's width. Detailed route now raises every trunk's guides to Metal4 and Metal5 outside its pins' cells, and the report counts wire near a pin as pin access on any layer.

``insert_buffer`` had given each trunk buffer the name of its net. A sign-off run on this database stopped every check that reads the final netlist:

::

    ERROR: Cannot add cell `\clock_centre14068' because a signal with the same name was already created

The same nine nets also lost their parasitics. The buffers are now named apart from their nets. That run also found 95 pins over the 1.0 ns transition limit at slow, the worst a fanout buffer (``sg13g2_buf_1``) that drove 0.35 pF from the spine to ``u_port1/xbi_grant_valid`` (2.56 ns), and two outputs over 300 fF. Global route now repairs again after the antenna repair. Its other results were slack, clocks, routing, grid, antenna and placement passed, and 3,874 scan data inputs unconstrained, since the top's own chains are not stitched. It was stopped during the mutants, and drc and lvs could not run without the merged GDS.

Not run: the flat timing script, the merged GDS, drc and lvs. The reset path to the partitions stays long while the last reset register sits in the south strip.
