Egress requeue register
=======================

Run 003 ended with the egress requeue walk as the partition's worst path after detailed placement, from ``egress.window.walk_id`` to ``egress.queue.link`` through 22 cells. The walk read a slot from the 32-entry ring by ``walk_id``, read that slot's priority from the 22 descriptors, and wrote the list head, tail and link of that priority in the same cycle.

The walk's ring read and priority are now loaded into a requeue register in ``swf_egress``, and the lists take the push one cycle later. The last cycle of a walk pushes nothing and the fetch engine is stopped until the walk has ended, so the last push still lands before the next pop and nothing changes at the ports. The bench passed 16 of 16 runs before and after, and ``model/egress_pipeline.m`` models the register.

Both runs below were made with ``make THREADS=3 port-dpl`` from the same checkout, before and after the change. On this checkout the walk path was not the worst before the change. The run before it gave +0.43 ns on that path at detailed placement, against -0.35 ns in run 003.

::

    before   egress.window.walk_id[0]_reg -> egress.queue.link[100]_reg   32 cells   0.430 slack (MET)
    after    egress.window.walk_id[0]_reg -> egress.queue.front_prio[1]_reg   20 cells   2.246 slack (MET)
    after    egress.fetch_slot[0]_reg -> egress.window.ring[50]_reg              -0.036 slack (VIOLATED)

The new register is named ``egress.queue.front_prio`` in the netlist after the net that it drives.

.. list-table::
   :header-rows: 1

   * - run
     - cells after synthesis
     - WNS after global placement (ns)
     - WNS after detailed placement (ns)
     - TNS after detailed placement (ns)
     - worst path into ``egress.queue.link`` (ns)
   * - before
     - 19,451
     - +0.17
     - -0.014
     - -0.01
     - +0.43, from ``walk_id``
   * - after
     - 19,029
     - +0.14
     - -0.036
     - -0.14
     - +2.05, from ``walk_active``

The worst path before and after is the ring write at the end of a fetch, from ``egress.fetch_slot`` through the word count of the fetched slot, the last-word compare and the ring's write enable to ``egress.window.ring``. It is within 5% of the period at this stage and is the next RTL fix. The clock tree, routing and extraction were not run.
