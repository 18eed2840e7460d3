Partition SRAM clocks and clock fanout
======================================

The flow of the RTL freeze hung each SRAM clock pin on the last clock buffer that all its capture registers share. That buffer stands up to eleven levels above the leaves, so the SRAM clock pins were reached up to 1.2 ns before the registers, and the flat skew over every core clock sink came to 1.574 ns at slow (runs/011-first-full-pass.rst). The skew limit of 0.7 ns counts the SRAM clock pins as sinks.

The clock tree stage now gives each SRAM a buffer of its own just outside its halo, as before, and hangs it on a free trunk, a net of the ungated tree within 300 um that drives only buffers. The trunk is the one whose arrival puts the SRAM clock pin closest to the mean register arrival at slow, measured with the placement estimate after each move. A pin that is still more than 0.05 ns early gets a ``sg13g2_buf_4`` or ``sg13g2_buf_2`` instead of the ``sg13g2_buf_8``. The SRAMs then no longer get their clock ahead of the registers, and the hold of their inputs (1.05 ns at slow) is met by the hold repair after the tree, which inserted 1,147 buffers against 610 before. The stage also splits any clock buffer that drives more than 8 loads into clones of the same cell that share its loads by position, and fails if a clock buffer over 8 remains.

Both runs below started from the same ``5_dplace.odb`` of the main build, with ``make THREADS=4 port-cts port-groute`` for the new flow. The figures come from the written databases, read in the flow's session with both corners (register arrivals from the sign-off's clock arrival procedures, SRAM pins at the rising edge).

.. list-table::
   :header-rows: 1

   * - figure
     - freeze flow, clock tree
     - new flow, clock tree
     - freeze flow, global route
     - new flow, global route
   * - registers at slow (ns)
     - 2.250 to 2.580
     - 2.163 to 2.491
     - 2.011 to 2.351
     - 1.923 to 2.271
   * - SRAM clock pins at slow (ns)
     - 1.142 to 1.813
     - 2.207 to 2.335
     - 0.829 to 1.530
     - 1.956 to 2.085
   * - spread of all sinks at slow (ns)
     - 1.438
     - 0.327
     - 1.523
     - 0.348
   * - registers at fast (ns)
     - 1.106 to 1.323
     - 1.104 to 1.288
     - 0.834 to 0.972
     - 0.802 to 0.949
   * - SRAM clock pins at fast (ns)
     - 0.702 to 0.988
     - 1.139 to 1.192
     - 0.350 to 0.629
     - 0.814 to 0.866
   * - spread of all sinks at fast (ns)
     - 0.620
     - 0.184
     - 0.623
     - 0.147
   * - largest clock buffer fanout
     - 8
     - 8
     - 8
     - 8
   * - setup WNS (ns)
     - +0.25
     - +0.11
     - +0.30
     - +0.23
   * - hold WNS (ns)
     - +0.05
     - +0.06
     - +0.03
     - +0.04

The overflow at global route is 0 in both, and the cell area there is 1,153,018 um2 against 1,145,153. At global route of the new flow the SRAM read paths close with +0.58 to +1.50 ns at their capture registers and the SRAM inputs with +0.06 to +0.11 ns of hold. A first trial that aimed 0.05 ns ahead of the mean put ``egress.array_low.memory`` 7 ps ahead of the earliest register at global route, because the SRAM branches on Metal4 and Metal5 come out faster there than the placement estimate, so the target is the mean.

On this placement the tree builder drove at most 8 loads from every buffer, and ``ingress.output_clk``, whose top buffers drove 16 at the freeze, has a top buffer with 4 loads and four with 8. The split was run on a copy of the tree in which ``clkbuf_2_0_0_ingress.output_clk`` was given the eight loads of its sibling, and it left 8 loads on each buffer with the register arrivals unchanged.

Clock trunks
------------

At global route every one of the 509 trunks has its guides on Metal4 and Metal5, apart from the stacks in the gcells of its pins. The main build's routed partition of the same placement, from the freeze flow, has 47 of its 509 trunks off the rule (``scripts/report_trunks.tcl`` on its ``6_final.odb``), with 634 um on Metal3 and 87 um on Metal2 beyond pin access. A detailed route of the trunks alone (a copy of the new flow's ``7_groute.odb`` without the other nets, 10 iterations) still left 22 of the 276 trunks that the report reaches there off the rule, with 8 to 32 um of Metal2 or Metal3 each between pins a few gcells apart. In the main build's route, 25 of the 47 trunks off the rule have pins in neighbouring gcells. Guides do not prevent this. With the Metal3 guide of one of two such gcells moved to the gcell above, the router still joined the pins on Metal3, outside the guides, and 23 trunks were off the rule. This OpenROAD has no routing layer limit for a single net, and the detailed router takes its layers from the signal range of ``set_routing_layers`` for every net. The trunks alone routed with a signal range of Metal4 to Metal5 still had 94 violations after five iterations, at the via stacks down to the pins, and that trial was stopped. The flow's routing settings were left as they are, and the trunk rule remains open.

Not run: the new flow's detailed route and its trunk report, sign-off and flat timing.
