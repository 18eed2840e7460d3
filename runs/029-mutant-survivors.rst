Mutant survivors of release 1.1
===============================

The mutant check of release 1.1 left 4 survivors in the partition and 9 at the top. The runs were ``signoff run signoff/swf_port.toml --only mutants -j 3`` and the same for ``signoff/swf_top.toml``, side by side on d63ff11. Each survivor was traced to the behaviour at the ports of ``swf_top`` that it could break. One of them breaks a rule of Interface and is now caught. The other twelve change no output that Interface defines, or do so only in a state that no run reaches, and stay. The verdict and reason for each are in the specification (Verification, Mutant survivors).

::

    note: survivor 91 (control): rtl/swf_route.sv:114: route.slip_valid stuck at 1 in 'if (slip_valid) begin', in the logic of route.present_cancel

The caught one is the cancel flag of a route lookup. A lookup that meets a route table access slips a cycle, and takes a cancel flag registered in the cycle of its header. With ``slip_valid`` stuck at 1, every lookup takes the flag of the previous cycle, which compares the aborted packet's slot with the slot offered to the next header. The two are equal only when the ingress is full, because the allocator then offers slot 0, and the aborted packet holds slot 0. If a slot frees so that the header right behind the aborted packet is taken without ``rxN_retry``, its packet is cancelled and never leaves. The bench had met the matching slots once on two ports in ``test=abort``, but with the next header refused.

``test=abort`` now fills an ingress, lets its oldest packet leave, sends a two-word aborted packet into slot 0 and a one-word packet right behind it, and acks the held egress once more at an offset of 8 to 15 edges from the aborted packet's header, so that the freed slot returns across the aborted packet's end. The packet behind must leave once, on every port. The sequence was first simulated on a copy of the RTL outside the repository with the change applied, where the run failed at offset 11 on each of the four ports (12 errors), and it passed on the RTL. The offsets 8 to 15 were placed around that offset, so a change of the pipeline's timing could have moved the hit out of the window. The sweep was then widened to the 40 offsets 0 to 39, from the aborted packet's header to well past its last word (``word_gap`` 24), and the run's watchdog raised to 160,000 edges. On the same copy of the RTL with the change, the widened run failed at offset 11 on each of the four ports, and ``signoff run signoff/swf_top.toml --only design,bench`` passed 16 of 16 items on the RTL. ``test=abort`` now takes 116,043 cycles (20,148 before the sequence) and the twelve runs 7.27 s of simulation together.

Coverage probes on the same copy counted the cycles in which a new queue head meets a completion of its own cycle (``swf_ingress_queues.sv`` line 66) and in which a queue head meets the end of a packet cut short (line 222). None occurred in any of the 13 runs, in ``test=random`` with seeds 3 to 60, or in ``test=abort``, ``test=short``, ``test=workload`` and ``test=shares`` with seeds 3 to 8.

Results
-------

The runs after the change were ``signoff run signoff/swf_port.toml --only mutants,coverage,bench -j 3 --out /tmp/mut2/port`` and the same for ``signoff/swf_top.toml`` into ``/tmp/mut2/top``, side by side on 21f1964. Both drew the same mutants as before.

::

    PASS  mutants      2 of 2 items passed, 244 s
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    91,control,caught,test=abort,"rtl/swf_route.sv:114: route.slip_valid stuck at 1 ..."

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (d63ff11)
     - after (21f1964)
   * - ``swf_port`` mutants, all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - ``swf_port`` mutants, control logic
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - ``swf_port`` survivors
     - 4
     - 3
   * - ``swf_top`` mutants, all modules
     - 26 of 30 (86.7%), 1 proved equivalent
     - 26 of 30 (86.7%), 1 proved equivalent
   * - ``swf_top`` mutants, control logic
     - 15 of 20 (75%), 1 proved equivalent
     - 15 of 20 (75%), 1 proved equivalent
   * - ``swf_top`` survivors
     - 9
     - 9
   * - ``swf_port`` coverage, lines and branches
     - 100% and 100% (runs/028-release-1-1.rst)
     - 100% (906 of 906) and 100% (285 of 285)
   * - ``swf_top`` coverage, lines and branches
     - 99.87% and 99.2% (runs/028-release-1-1.rst)
     - 99.87% (1,534 of 1,536) and 99.2% (499 of 503)
   * - bench simulation time, twelve runs
     - not recorded
     - 5.50 s (``--only design,bench`` of ``swf_top``), 5.76 s and 6.20 s in the runs above

The bench figures did not change: ``min_port_gbps`` 5.219, ``short_port_gbps`` 5.016 and ``cut_through_cycles`` 13 at both levels.

Open
----

- Three survivors stay in the partition and nine at the top, for the reasons given in the specification.
- The bench has twelve runs, the most that the bench check takes, so the new sequence went into ``test=abort``.
- The layout and the other checks were not run again, because neither the RTL nor the flow changed.
