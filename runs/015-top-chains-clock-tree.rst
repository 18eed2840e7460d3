Top scan chains, clock fanout and trunk branches
================================================

The top was built from synthesis to global route against views of the partition written from its clock tree database (``PORT_ABSTRACT_STAGE=6_cts``), on the partition of the PDN halo fix. Detailed placement and earlier stages ran under make with ``THREADS=4``. The clock tree and global route stages were run with the make targets' settings, on copies of the detailed placement, so that variants could be compared side by side. No detailed route was run.

Scan chains
-----------

The stitch after global placement put the top's 3,862 scan flip-flops on its nine chains: eight of 471 or 472 flip-flops on ``clk`` (``scan_in[40]`` to ``scan_in[47]``) and one of 90 on ``pclk`` (``scan_in[48]``). ``make check-floorplan FLOORPLAN_LEVELS=swf_top`` on the placed top passed every chain, with all 3,862 flip-flops on a chain. ``scripts/scan_shift.sh top`` on the placed top and the placed partition shifted all 49 chains (``SCAN SHIFT PASS 49 chains``). The early sign-off run on the placed top (``signoff run signoff/swf_top.toml --early build/swf_top/5_dplace.odb``) passed ``constrained``, ``sdc`` and ``exceptions``, so no scan input is left unconstrained. The structure check reads the final netlist and was not run.

Clock tree
----------

With buffers at every branch point (``-branching_point_buffers_distance 5``), the register tree grew by up to four levels, and the top's registers spread from 2.964 to 3.632 ns at slow. Without them the largest fanout of a clock buffer or clock gate was 8 as well, so the option was dropped. A check after the tree now splits any clock net over a fanout of 8, and ``reports/cts.clock_fanout.rpt`` and ``reports/groute.clock_fanout.rpt`` list the largest fanout.

Each view now also gives the earliest and latest SRAM clock pin behind the partition's clock pin, so the balance report gives the skew over every clock sink. The partition's SRAM clock pins lie 1.06 to 1.73 ns behind its pin at slow and its registers 2.17 to 2.50 ns, so the skew across all sinks is set inside the partition.

.. list-table:: Balance after the tree (``reports/cts.balance.rpt``, slow)
   :header-rows: 1

   * - variant
     - top registers (ns)
     - partition registers (ns)
     - skew, registers (ns)
     - skew, with SRAM clock pins (ns)
   * - branch-point buffers, branch buffers at the centre
     - 2.964 to 3.632
     - 3.095 to 3.425
     - 0.667
     - 1.646
   * - branch buffers at the centre
     - 3.106 to 3.370
     - 3.095 to 3.425
     - 0.332
     - 1.440
   * - branch buffers at the partition pins
     - 3.324 to 3.588
     - 3.248 to 3.578
     - 0.389
     - 1.497

At fast the last variant gives 0.368 ns over the registers and 0.649 ns with the SRAM clock pins.

Trunks at global route
----------------------

``reports/groute.trunk_guides.rpt`` lists the trunks with global routes on Metal2 or Metal3 outside the cells of their pins. With the branch buffers at the centre, the four nets to the partition clock pins held 857 um of such guides, because the global router takes a net that reaches a partition's clock pin for a leaf. The branch buffers now stand beside the partition pins, and the long run is on the centre's net. The excerpt below is from the last variant of the table under Results. A trial that marked the trunks dirty and rerouted them with the signal layers set to Metal4 and Metal5 between ``global_route -start_incremental`` and ``-end_incremental`` changed no route.

::

    clknet_0_u_crossbar.g_in\[0\].in_clk             Metal2 115.2, Metal3 115.2, Metal4 100.8
    clknet_0_u_crossbar.g_out\[1\].out_clk           Metal3 129.6, Metal4 165.6, Metal2 57.6, Metal5 36.0
    clock_u_port013945                               Metal4 7.2, Metal3 7.2, Metal2 21.6
    clock_u_port213947                               Metal3 28.8
    clock_u_port313948                               Metal3 21.6, Metal4 28.8
    290 trunks, 5 with guides on Metal2 or Metal3 beyond their pin cells, 496.8 um

Transitions
-----------

A maximum wire length of 300 um in the repair after the tree put 2,517 buffers on 1,822 nets. Some were pushed off the partitions into detours, and at global route a partition's scan output drove 1.16 pF, with setup at -8.79 ns before repair. The repair at global route now works to 0.6 ns of transition instead (``-slew_margin 40``), and left no pin over 1.0 ns before the antenna repair. That repair reroutes the nets that it gives diodes, and one of them, from a ``sg13g2_buf_2`` to five gates about 430 um away, took about 3,000 um of guides and 1.14 ns of transition. The resizer refuses to run after the diode repair (``EST-0104 inconsistent parasitics state``), also after a fresh route of the whole design, so the driver of each net over the limit now takes the next size up by hand, and the touched nets are routed again. Two drivers were upsized, and no pin was left over 1.0 ns at global route.

Results
-------

.. list-table:: Global route (``reports/groute.timing.rpt``), setup at slow, hold at slow and fast
   :header-rows: 1

   * - variant
     - setup WNS (ns)
     - hold WNS (ns)
     - overflow
     - largest clock fanout
     - trunk guides on Metal2 and Metal3 (um)
     - pins over 1.0 ns
   * - branch buffers at the centre
     - +0.60
     - -0.01
     - 0
     - 8
     - 1,534 on 6 trunks
     - 2, worst 1.16 ns
   * - branch buffers at the partition pins
     - +0.43
     - +0.05
     - 0
     - 8
     - 727 on 6 trunks
     - 6, worst 1.14 ns
   * - the same, drivers upsized after the antenna repair
     - +0.43
     - +0.05
     - 0
     - 8
     - 497 on 5 trunks
     - 0

The clock tree stage of the last variant gave setup +0.48 ns and hold -0.03 ns, on the ``txN_ready`` inputs into the partitions, which the hold repair at global route cleared.

ECO stage
---------

The top's flow now runs the partition's ECO stage (``flow/eco_extract.tcl`` and ``flow/eco.tcl`` with ``ECO_LEVEL=top``) on the routed database, and its finish opens ``9_eco.odb`` (``make top-eco``). It was not run here.

What failed
-----------

The crossbar's gated clocks keep Metal2 and Metal3 guides on two trunks, and three partition branches keep 22 to 29 um of Metal2 and Metal3 between the buffer and the pin. The timing report counts the diodes of the antenna repair as fanout, so ``place11949/X`` reads 15 against 8 and ``_21730_/Y`` 9. The transitions are estimates from global routes: the 1.713 ns of the RTL freeze was read after extraction.

Not run: detailed route, the trunk report on a routed top, the ECO stage on the top, flat timing and sign-off.
