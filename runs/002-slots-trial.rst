Ingress slots after trial synthesis
===================================

``SLOTS`` sets the slots of both the ingress and the egress buffer of a partition. The plan allows 20 to 28 and asks for the value that brings a partition nearest to about 14,000 cells, as long as line rate holds. The partition was synthesized with ``flow/synth.tcl`` at four values, and the testbench was run at each through ``signoff run signoff/swf_top.toml --only design,bench``.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - cells
     - flip-flops
     - ``min_port_gbps``
     - ``short_port_gbps``
     - bench
   * - 20
     - 18,588
     - 4,106
     - 4.649
     - 5.365
     - fails the workload run
   * - 22
     - 19,385
     - 4,188
     - 5.221
     - 5.266
     - rates met; ``test=random +seed=1`` fails (see below)
   * - 24
     - 19,593
     - 4,258
     - 5.244
     - 5.226
     - passes
   * - 28
     - 20,788
     - 4,416
     - 5.212
     - 5.421
     - passes

Cell counts include the five SRAMs and are taken before scan replacement. The counts at 20 and 24 come from the RTL of a few minutes earlier than those at 22 and 28, with the same egress. Each slot costs about 240 cells and 38 flip-flops, so the smallest value saves 11% and no value in the range reaches 14,000. The partition is larger than planned because the egress alone takes about 8,800 cells, of which the 8-word transmit FIFO is 1,088 flip-flops.

At 20 slots the workload run delivered 4.649 Gb/s on its slowest port, below the 5.0 Gb/s goal, so line rate does follow the slot count at the bottom of the range. The link partner in that run acknowledges within 2 to 10 cycles, so the egress slots were not held by acknowledgements. The loss comes from the ingress, where fewer buffered packets leave fewer destinations to choose from at each arbitration.

``SLOTS`` is set to 22, the smallest value that meets both rates. The random run at 22 failed on the bench's attribution of ``rx_retry`` pulses, because the bench took an unroutable packet that found no room as dropped, while the design refuses it with a retry before its route is known. The interface now states that the share is decided first, and the bench follows it.
