First mutant run
================

The landing checks run ``signoff run signoff/swf_top.toml --only lock,design,bench,mutants``. On the bench of this landing the sign-off command caught 21 of 30 mutants drawn over all modules (70%, 85% needed) and 12 of 20 in control logic (60%, 70% needed), with one more in each set proved equivalent. The run took 612 s. The miss stands in ``signoff/pending``.

.. list-table:: Survivors
   :header-rows: 1

   * - place
     - mutant
   * - ``swf_arbiter.sv`` line 289
     - one bit of the accepted grant inverted in the word count given to the destination's pacing
   * - ``swf_arbiter_pace.sv`` line 39
     - bit 1 of a destination's pacing count stuck at 0
   * - ``swf_crossbar.sv`` line 110
     - bit 3 of a source's ``mod`` stuck at 1 in the destination select
   * - ``swf_ingress_queues.sv`` lines 66, 204, 226, 233
     - removal of an aborted packet from a queue and the refresh of a queue head's word count
   * - ``swf_framer.sv`` line 150
     - the 18-word limit of the body write stuck true
   * - ``swf_framer.sv`` line 73, ``swf_ingress.sv`` line 338, ``swf_regs.sv`` line 75, ``swf_reset_sync.sv`` line 29
     - reset lost on a register that is written before it is first read
   * - ``swf_egress.sv`` lines 188, 279, ``swf_egress_free.sv`` line 33
     - the descriptor's clock-gate enable, the match of a continuing word, and one bit of the free-slot update
   * - ``swf_apb_slave.sv`` line 89
     - ``penable`` stuck at 1 where the address is held

The survivors were not analysed one by one in this landing. Several lie in states that the runs reach rarely or never check at the ports: the removal of an aborted packet from a queue while others wait, a packet longer than 18 words, and the pacing count of one destination. The lost resets can show only in the first cycles after reset.
