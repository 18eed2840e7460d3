Hand-off views, trial
=====================

``make handoff`` had never run as a whole. Read against the final stages, it could not pass: it copied a partition SPEF named ``6_final.spef``, while the partition's final stage writes ``6_final.typ.spef``, ``6_final.slow.spef`` and ``6_final.fast.spef``, and it took the top's LEF and Liberty from ``build/swf_top/abstract/``, which no target fills. The target now writes the top's LEF and Liberty itself with ``scripts/handoff_top_views.tcl``, one corner a session, timing each partition by the partition's view of the same corner. The top's nominal SPEF is handed off with copies whose capacitance unit is scaled by 1.12 and 0.88, as the partition's final stage does for its own.

No top database was routed for this trial. The partition came from the routed partition of the current RTL (after the removal of ``xbi_src``), and the top was built to detailed placement on the partition's placed view (``make top-dpl PORT_ABSTRACT_STAGE=5_dplace THREADS=1``). Three runs were made:

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make handoff HANDOFF_STAGE=5_dplace PORT_ABSTRACT_STAGE=5_dplace``
     - LEF, Liberty at slow, typical and fast, netlist and SDC of both levels written, then the target failed listing exactly the two GDS and six SPEF files, which only a final database has
   * - the same, with a stand-in top SPEF holding only a header
     - ``swf_top_slow.spef`` and ``swf_top_fast.spef`` written with ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``
   * - ``make handoff-views HANDOFF_STAGE=6_final``
     - the partition's GDS, LEF, three Liberty views and three SPEF files written from its routed database, then the target stopped on the missing top database

The top's Liberty from the placed databases times ``rx0_data[5]`` with a setup of 0.680 ns at slow and a hold of -0.599 ns at slow, -0.371 ns at typical and -0.252 ns at fast, through the partition's view of each corner, with ideal clocks. The partition's views from the routed database give a mean register arrival of 1.9995 ns at slow, 1.2412 ns at typical and 0.8504 ns at fast behind the clock pin, over 4,199 registers.

Not run: the top's views from a routed top, which read its SPEF, and therefore no whole ``make handoff``. The first whole run follows the first ``make signoff`` that builds both levels to GDS.
