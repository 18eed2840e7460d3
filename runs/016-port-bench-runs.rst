Partition bench runs and directed queue cases
=============================================

The partition's coverage and mutant checks count only the modules of ``swf_port``, driven by the top's bench with the partition as ``dut.u_port0``. Its design file listed ``test=workload`` alone, so these checks saw no retry, abort, core reset or route table access, and the RTL freeze reached 87.4% of branches and caught 66.7% and 60% of the mutants. The partition now runs the top's twelve runs. Directed cases were then added to ``test=abort``, ``test=maint``, ``test=registers`` and ``test=replay`` for the survivors that the twelve runs left. The runs were ``signoff run signoff/swf_port.toml --only design,bench,coverage,mutants -j 2``, each on an exported copy of the commit named below. The RTL was not changed.

.. list-table::
   :header-rows: 1

   * - bench
     - lines
     - branches
     - all modules
     - control logic
   * - ``test=workload`` alone (RTL freeze, run again on 1b0d99b)
     - 91.3%
     - 87.4% (249 of 285)
     - 20 of 30 (66.7%)
     - 12 of 20 (60%)
   * - the top's twelve runs (6023b84)
     - 99.6%
     - 99.3% (283 of 285)
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
   * - with the full share, held heads and table read cases (97a66d5)
     - 99.6%
     - 99.3%
     - 27 of 30 (90%)
     - 17 of 20 (85%)
   * - with the sixteen held heads and the responder case, and the link model that resends the highest priority first (9a81d45)
     - 99.8%
     - 99.6% (284 of 285)
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
   * - with traffic behind the slow head and the ignored ack and retry pairs (9ab7113)
     - 100% (906 of 906)
     - 100% (285 of 285)
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)

The last run's bench check passed 15 of 15 items with 7.4 s of simulation, 5.219 and 5.016 Gb/s and 13 cycles. The rows for coverage and mutants have been removed from ``signoff/pending``.

Directed cases
--------------

Every case checks the outcome at the top's ports against the specification through the bench's model. Each was seen to fail with its mutant applied by hand to a copy of the RTL outside the repository, at seed 1 and again at seeds 2 to 4, and to pass without it at seeds 1 to 6. ``test=replay`` is the exception: it fails at seeds 4 and 5 also on the bench of the RTL freeze, in its check of packets of priority 1 to 3 behind a retried priority 0, which is open.

* A one-word packet with ``rxN_abort`` at a full priority-0 share gets no ``rxN_retry`` (``test=abort``). The retry of ``swf_framer.sv`` line 161 with ``header_abort`` stuck at 0 fails the run on the model's rule that such a packet is never refused.
* An 18-word packet that arrives slowly becomes the head of its queue when the packet ahead of it is granted, and must still leave whole while the egresses open under traffic from every port (``test=abort``). It is held with the priority-0 reserve of every egress, as in ``test=shares``. With the completion of a new head inverted in the queue of ``tx1`` at priority 0 alone (``swf_ingress_queues.sv`` line 211), the packet is granted as complete and a crossbar assertion fails.
* All sixteen data queues of ``rx0`` hold an 18-word head at full egresses, with eight packets of ``rx1`` behind them, while a one-word packet is cut short by an early ``sop`` beside them. The egresses then open under traffic from every port (``test=abort``). With ``done_b_slot == head[l]`` of ``swf_ingress_queues.sv`` line 221 inverted for one queue alone, the head takes the cut packet's word count, and the run fails for each of the sixteen queues (a crossbar assertion, a corrupt word or a packet that never drains).
* A read and a write of ``rx0`` queue for the held responder, the write with its second word 300 cycles behind its header, and a priority-0 packet of ``rx0`` finds room before that word arrives (``test=maint``). With the completion of a new head inverted in the responder's priority-0 queue (``swf_ingress_queues.sv`` line 211, the draw's mutant 16), the write is granted as complete, the packet is granted from the same port behind it, and the write gets no response.
* Forty reads of port 0's route table run while one-word headers, three in four with tt other than 0, stream into ``rx0`` (``test=registers``). With ``slip_drop`` stuck at 0 at ``swf_route.sv`` line 114, a tt packet whose lookup slips is forwarded and the model finds packets on the wrong egress. Before this case, the twelve runs caught the mutant in ``test=random +seed=2``, whose route table accesses meet headers at random.
* An ack and a retry outside a window of two packets, in each of five cycles in a row, must count eight ignored events, as Interface gives for the counter (``test=replay``). Holding two events instead of three at ``swf_egress_window.sv`` line 218 counts seven. This case also reaches the branch at line 217, which no run reached before.

The abort, maint, registers and replay runs grow by 2,835, 460, 1,207 and 89 cycles, and the top runs them too. ``signoff run signoff/swf_top.toml --only design,bench,coverage,mutants -j 2`` on the same commit passed with 99.9% of lines and 99.2% of branches, and caught 26 of 30 mutants (86.7%) and 15 of 20 in control logic (75%), with one more in each set proved equivalent, in 1,380 s. Its survivors over all modules are those of the RTL freeze and the lost reset of ``rt_ack_q`` in ``swf_regs.sv`` line 75, which the proof left undecided again (runs/009-mutants-bench.rst). The top draws its mutants in single partitions, and its control survivor at ``swf_ingress_queues.sv`` line 222 lies in ``u_port3``, which the held heads of ``rx0`` do not reach. ``make ci`` runs only ``lock`` and ``design`` on the partition, so its time grows by these runs of the top alone. The partition's gate-level simulation now repeats twelve runs instead of one, and was not run.

Survivors
---------

::

    note: survivor 2 (all): rtl/swf_ingress_queues.sv:66: ingress.done_a_slot[0] stuck at 0 in 'done_a_slot == slot', in the logic of ingress.queues.refresh_complete
    note: survivor 13 (all): rtl/swf_sram_512x64.sv:14: ingress.array_high.read_enable stuck at 1
    note: survivor 91 (control): rtl/swf_route.sv:114: route.slip_valid stuck at 1 in 'if (slip_valid) begin', in the logic of route.present_cancel
    note: survivor 101 (control): rtl/swf_port.sv:86: in_sop is never reset

No input reaches these four, and none was answered with a test.

* Survivor 2 changes the completions in the cycle in which a new head is refreshed. The grant that pops the queue reads the array in its own cycle, and a read goes ahead of a write, so no completion is ever registered in the next cycle, the refresh cycle. A trace of sixteen timings of a head and the packet behind it, made on a scratch copy, found completions one or more cycles before or after the refresh and none in it.
* Survivor 13 enables the read of the ingress array's upper macro during writes. The macro's model then writes through to its output, but the capture register at the pins is clocked only in the cycle after a read, so the data reaches no output.
* Survivor 91 lets a cancel registered beside a slipped lookup cancel a lookup that did not slip. That register is set only when a packet that ends as aborted holds the slot that the allocator offers as free in the same cycle. A packet that can be cancelled was taken, so its slot is in use and is never the free slot.
* Survivor 101 leaves ``in_sop`` of the crossbar input register unreset. The egress reads it only together with ``in_valid``, which is reset, and the first edge after reset loads it from ``xbi_sop``.

