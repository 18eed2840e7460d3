Partition placement at 22 slots
===============================

After ``SLOTS`` fell to 22, the partition flow was run again from synthesis with the east pins moved into the southern half of the band between the macro rows. Then the scan chains were raised from eight to ten, because the check found 523 and 524 flip-flops a chain.

The first run on ten chains missed setup by 0.59 ns after detailed placement. Every failing path was the recovery check from ``rst_n``:

::

     3.500    3.500 ^ input external delay
     0.626    4.126 ^ rst_n (in)
     ...                twelve buffers, each driving 4 to 8 loads
     0.444    8.708 ^ fanout7286/X (sg13g2_buf_1)
     8.710   data arrival time
    -0.594   slack (VIOLATED)

The placer's repair had spread the reset over a chain of small buffers, which took 4.6 ns. The 3.5 ns input budget had been copied from the link ports, but the reset comes from the top's last reset pipeline register, which stands beside the partition's reset pin. The budget was cut to 2.0 ns, which the top's side meets with one register and a short wire.

.. list-table::
   :header-rows: 1

   * - run
     - chains
     - ``rst_n`` budget (ns)
     - WNS after global placement (ns)
     - WNS after detailed placement (ns)
     - TNS after detailed placement (ns)
   * - eight chains
     - 8
     - 3.5
     - +0.021
     - +0.147
     - 0
   * - ten chains
     - 10
     - 3.5
     - -0.56
     - -0.59
     - -23.29
   * - ten chains, reset budget
     - 10
     - 2.0
     - +0.03
     - -0.35
     - -8.90

All runs had 54.19% utilization at the start of placement (target 53% +-1.5), 56% after detailed placement, no cell within 20 um of an SRAM, every pin on its band, and every flip-flop a scan flip-flop, 418 or 419 on each of the ten chains. The hold misses before the clock tree are the SRAM input hold times again.

With the reset budget cut, the worst paths after detailed placement are again the egress requeue walk, from ``egress.window.walk_id`` to ``egress.queue.link``, through 22 cells. They are within 5% of the period but are the first RTL fix to make, because the walk reads its slot from the 32-entry ring by ``walk_id`` and writes that slot's list link in the same cycle. Reading the ring a cycle ahead would take the mux out of the path. In the eight-chain run the worst logic path, from ``ingress.queues.result_local_reg`` to ``ingress.queues.next_slot``, ran through 25 cells, twice the planned depth, with 0.29 ns to spare after the clock tree of the first run. It is the next RTL fix.
