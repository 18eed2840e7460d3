Mutant run on the sharpened bench
=================================

The run was ``signoff run signoff/swf_top.toml --only mutants`` with 3 jobs, on the RTL with the retry stop after a refused header, the rule that a requested packet ends as aborted only after its grant, and the resynchronising egress after a core reset. It caught 26 of 30 mutants drawn over all modules (86.7%, 85% needed) and 15 of 20 in control logic (75%, 70% needed), with two and one more proved equivalent, and took 852 s. The bench check passed 16 of 16 items before it, with the same three figures as before (5.236 and 5.369 Gb/s, 13 cycles) and 6.5 s of simulation in all. The row for the mutant check has been removed from ``signoff/pending``.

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
   * - with the runs below
     - 26 of 30 (86.7%)
     - 15 of 20 (75%)

Three survivors of the middle run needed a sharper run.

* ``swf_ingress_slots.sv`` line 66, one bit of the slot that an unroutable packet releases. The earlier runs never put an unroutable packet into most slots. Unroutable packets now take every ingress slot in turn, beside blocks of waiting packets, and each ingress must then still hold one packet per slot.
* ``swf_ingress_queues.sv`` line 204, the emptying of a queue when its aborted newest entry is taken out in the cycle in which its head is granted. The sweep of that timing ran for four queues only. It now runs for every destination and priority of every port, and also checks that an aborted packet that once left with ``txN_abort`` never vanishes when its end comes later after the same packets.
* ``swf_egress_free.sv`` line 33, one bit of the egress bitmap update that frees a slot. The slot is lost from the bitmap but is still taken as the allocator's fallback when every other slot is used, so the capacity does not change. The egress then never reports idle, so cut-through to it stops. The cut-through latency is now measured again after every egress has been full, and must stay within 20 cycles.

::

    note: survivor 0 (all): rtl/swf_arbiter.sv:289: u_arbiter.accept_q[9] inverted in '{WORD_BITS{accept_q[s][d]}} & grant_words[s]'
    note: survivor 3 (all): rtl/swf_crossbar.sv:110: u_crossbar.src_mod[19] stuck at 1 in '{4{select[d][s]}} & src_mod[s]'
    note: survivor 19 (all): rtl/swf_reset_sync.sv:29: u_reset_core.g_early.early is never reset
    note: survivor 27 (all): rtl/swf_ingress_queues.sv:67: u_port3.ingress.queues.refresh_slot[0] inverted in 'done_b_slot == slot'

The four survivors over all modules were read but not answered. Survivor 0 lengthens the pacing of the maintenance responder when a source is granted a packet of 16 or more words elsewhere in the same cycle, which only delays the next maintenance request, and no latency of the responder is specified. Survivor 3 sets bit 3 of the responder's ``mod`` on the first word of a two-word read response, where ``txN_mod`` is not defined. Survivor 19 is cleared anyway by the two synchronizer edges that pass before every release. Survivor 27 needs a completion of the neighbouring slot in the cycle in which a new queue head is refreshed, which no run reaches.

The five survivors in control logic are the lost resets of ``capture_valid`` in ``swf_ingress.sv`` and ``in_valid`` in ``swf_framer.sv``, which are loaded at every edge during reset, the egress descriptor clock-gate enable with ``in_write`` stuck at 1 (a last word never arrives without a write), ``penable`` stuck at 1 where the APB slave holds the address (the address is stable from the setup phase on), and the word count that a head of one queue of port 3 takes from a packet cut short by an early ``sop``, which the bench sends into some queues only.
