Mutant run on the sharpened bench
=================================

The runs were ``signoff run signoff/swf_top.toml --only mutants`` with 3 jobs, on the RTL with the retry stop after a refused header, the rule that a requested packet ends as aborted only after its grant, and the resynchronising egress after a core reset, which sends one packet at a time until its first ack. The last run caught 26 of 30 mutants drawn over all modules (86.7%, 85% needed) and 15 of 20 in control logic (75%, 70% needed), with one more in each set proved equivalent, and took 883 s. The bench check passed 16 of 16 items before it, with 5.221 and 5.207 Gb/s and 13 cycles, and 6.6 s of simulation in all. The row for the mutant check has been removed from ``signoff/pending``.

The proof of equivalence is limited to about a minute for each mutant. The lost reset of ``rt_ack_q`` in ``swf_regs.sv`` line 75 was proved equivalent in one run and left undecided, and so counted as a survivor, in the next two on the same RTL. The margin of one mutant over all modules covers this.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
   * - landing bench (run 005, RTL before the changes above)
     - 21 of 30 (70%)
     - 12 of 20 (60%)
   * - with the directed runs of the review cases
     - 23 of 30 (76.7%)
     - 15 of 20 (75%)
   * - with the runs below, ``rt_ack_q`` proved equivalent
     - 26 of 30 (86.7%)
     - 15 of 20 (75%)
   * - the same, on the egress that sends one packet at a time before its first ack, ``rt_ack_q`` undecided
     - 25 of 30 (83.3%)
     - 15 of 20 (75%)
   * - with the responder run below, ``rt_ack_q`` undecided
     - 26 of 30 (86.7%)
     - 15 of 20 (75%)

Four survivors needed a sharper run.

* ``swf_ingress_slots.sv`` line 66, one bit of the slot that an unroutable packet releases. The earlier runs never put an unroutable packet into most slots. Unroutable packets now take every ingress slot in turn, beside blocks of waiting packets, and each ingress must then still hold one packet per slot.
* ``swf_ingress_queues.sv`` line 204, the emptying of a queue when its aborted newest entry is taken out in the cycle in which its head is granted. The sweep of that timing ran for four queues only. It now runs for every destination and priority of every port, and also checks that an aborted packet that once left with ``txN_abort`` never vanishes when its end comes later after the same packets.
* ``swf_egress_free.sv`` line 33, one bit of the egress bitmap update that frees a slot. The slot is lost from the bitmap but is still taken as the allocator's fallback when every other slot is used, so the capacity does not change. The egress then never reports idle, so cut-through to it stops. The cut-through latency is now measured again after every egress has been full, and must stay within 20 cycles.
* ``swf_arbiter.sv`` line 289, one bit of the grant that gives the maintenance responder its pacing length. A source granted a packet of 16 or more words elsewhere in the same cycle lengthened the responder's pacing. Forty-eight maintenance reads from three ports must now be answered in the same time with and without 16-word packets from the fourth port to its own egress, which took 826 cycles in both cases and 843 with the mutant.

::

    note: survivor 3 (all): rtl/swf_crossbar.sv:110: u_crossbar.src_mod[19] stuck at 1 in '{4{select[d][s]}} & src_mod[s]'
    note: survivor 9 (all): rtl/swf_regs.sv:75: u_regs.rt_ack_q is never reset
    note: survivor 19 (all): rtl/swf_reset_sync.sv:29: u_reset_core.g_early.early is never reset
    note: survivor 27 (all): rtl/swf_ingress_queues.sv:67: u_port3.ingress.queues.refresh_slot[0] inverted in 'done_b_slot == slot'

The four survivors over all modules were read but not answered. Survivor 3 sets bit 3 of the responder's ``mod`` on the first word of a two-word read response, where ``txN_mod`` is not defined. Survivors 9 and 19 are cleared anyway by the clock edges that pass during every reset. Survivor 27 needs a completion of the neighbouring slot in the cycle in which a new queue head is refreshed, which no run reaches.

The five survivors in control logic are the lost resets of ``capture_valid`` in ``swf_ingress.sv`` and ``in_valid`` in ``swf_framer.sv``, which are loaded at every edge during reset, the egress descriptor clock-gate enable with ``in_write`` stuck at 1 (a last word never arrives without a write), ``penable`` stuck at 1 where the APB slave holds the address (the address is stable from the setup phase on), and the word count that a head of one queue of port 3 takes from a packet cut short by an early ``sop``, which the bench sends into some queues only.

These runs were made on an RTL in which a requested packet that ends as aborted is kept until its grant. The RTL freeze keeps the three-cycle hold of such a packet's slot instead, and the abort run expects the busy egress to discard it. On the RTL freeze, ``signoff run signoff/swf_top.toml --only mutants,coverage`` caught 27 of 30 mutants (90%) and 15 of 20 in control logic (75%), with 99.6% of lines and 98.8% of branches covered. Its survivors over all modules are the crossbar's ``mod`` select (``swf_crossbar.sv`` line 110), the lost reset of ``swf_reset_sync.sv`` line 29 and the head refresh of ``swf_ingress_queues.sv`` line 66.
