Replay drain bound and stale ack after a core reset
===================================================

Replay seeds
------------

``test=replay`` failed at seeds 4 and 5. Its partner on ``tx1`` retries every priority-0 packet that carries the ackID it expects, while packets of 1 to 6 words arrive for ``tx1`` from every ingress for 1,200 cycles. The check that priorities 1 to 3 are not held behind the retried priority 0 waited a fixed 200 edges after the traffic stopped and then failed on any packet of priority 1 to 3 that had been sent and was not yet acknowledged. Seeds 4 and 5 stop with 21 and 14 such packets waiting (the counts of the new check below), and each retry round passes only 2 to 5 of them, so the last was still draining at the check. The bench at a09fc4d, built as ``scripts/workload_seeds.sh`` builds it, with ``+trace=1`` at seed 4 (traffic stopped at edge 3,275)::

    trace edge 3341 tx1: retry 4
    trace edge 3353 tx1: sop ackID 4 prio 2 tag 175
    trace edge 3364 tx1: sop ackID 5 prio 1 tag 104
    trace edge 3371 tx1: sop ackID 6 prio 1 tag 128
    trace edge 3384 tx1: retry 7
    trace edge 3400 tx1: sop ackID 7 prio 1 tag 150
    trace edge 3468 tx1: sop ackID 12 prio 1 tag 160
    ERROR edge 3475 time 30232000: replay: 1 packets of priority 1 to 3 stuck behind a retried priority 0

The Interface chapter (Link transmit port) now derives the drain bound from the partner's delays of 2 to 6 cycles and the packet lengths of 1 to 6 words: a round lasts at most 60 cycles and each packet of priority 1 to 3 in it adds at most 13, and at least one waiting packet is acknowledged in every two rounds, so N waiting packets are all acknowledged within 133N + 60 cycles. The bench counts N when the traffic stops, wherever the packets wait, keeps the partner retrying priority 0, and fails unless every one of them is acknowledged within the bound. ``make replay-seeds THREADS=2`` at a2c2b29 (``scripts/replay_seeds.sh``) builds the bench as the sign-off bench check does and runs seeds 1 to 20::

    seed  waiting  left  cycles  bound  retries  bench
    4     21       0     284     2853   30       BENCH PASS
    5     14       0     285     1922   34       BENCH PASS
    8     14       0     325     1922   41       BENCH PASS
    REPLAY SEEDS PASS

.. list-table:: ``test=replay``, seeds 1 to 20
   :header-rows: 1

   * - seed
     - bench at a09fc4d, 200-edge wait
     - waiting when traffic stops (N)
     - last acknowledged after (cycles)
     - bound 133N + 60 (cycles)
     - bench at a2c2b29
   * - 1
     - pass
     - 7
     - 56
     - 991
     - pass
   * - 2
     - pass
     - 4
     - 45
     - 592
     - pass
   * - 3
     - pass
     - 2
     - 45
     - 326
     - pass
   * - 4
     - fail
     - 21
     - 284
     - 2,853
     - pass
   * - 5
     - fail
     - 14
     - 285
     - 1,922
     - pass
   * - 6
     - pass
     - 10
     - 147
     - 1,390
     - pass
   * - 7
     - pass
     - 12
     - 147
     - 1,656
     - pass
   * - 8
     - pass
     - 14
     - 325
     - 1,922
     - pass
   * - 9
     - pass
     - 2
     - 19
     - 326
     - pass
   * - 10
     - pass
     - 7
     - 94
     - 991
     - pass
   * - 11
     - pass
     - 18
     - 294
     - 2,454
     - pass
   * - 12
     - pass
     - 12
     - 167
     - 1,656
     - pass
   * - 13
     - pass
     - 7
     - 75
     - 991
     - pass
   * - 14
     - pass
     - 12
     - 171
     - 1,656
     - pass
   * - 15
     - pass
     - 10
     - 167
     - 1,390
     - pass
   * - 16
     - pass
     - 6
     - 66
     - 858
     - pass
   * - 17
     - pass
     - 5
     - 48
     - 725
     - pass
   * - 18
     - pass
     - 3
     - 42
     - 459
     - pass
   * - 19
     - pass
     - 4
     - 43
     - 592
     - pass
   * - 20
     - pass
     - 9
     - 163
     - 1,257
     - pass

The column for a09fc4d comes from the bench of that commit, built in the same way, at the same seeds. The target took 690 s, nearly all of it in the Verilator build on 2 threads beside the build of the stale ack target, and the twenty runs about 0.4 s each. The longest drain was 325 cycles (seed 8), against a bound of 1,922. The largest N was 21 (seed 4), which drained in 284 cycles against 2,853. The bound is therefore about six times the longest drain seen, so it catches a packet held for good or a drain that slows severalfold, and not a moderate slowdown.

The check was seen to fail once on a copy of the RTL under the build folder in which the requeue walk pushes every retried packet to the front of the priority-3 list, so that a retried priority-0 packet is resent ahead of every waiting packet of priority 1 to 3, as in review row R6. The edit was ``sed -i 's/\.front_prio  (requeue_prio),/.front_prio  (2'"'"'d3),/' rtl/swf_egress.sv`` on the copy, and the copy is not kept. The model's order check fails in every round on that copy and stops a run after 30 errors, so the runs were made with ``+error_limit=100000``, which lets a run go on to the checks behind those errors. At seed 1::

    ERROR edge 13717 time 119296000: replay: 78 packets of priority 1 to 3 held behind a retried priority 0 for 10434 cycles
    replay: packet 28 (rx2 seq 5 prio 2 ftype 2 dest 0x11 4 words) not acknowledged on tx1, sent 580 times
    BENCH FAIL

Seed 4 fails in the same way, with 83 packets held for 11,099 cycles.

Stale ack after a core reset alone
----------------------------------

Review row R19 had no run. ``test=core_reset`` now ends with the case: the link model of ``tx0`` accepts a packet as ackID 0 with its ack 60 cycles away, ``rst_n`` falls before the ack is due, and after the sweep the first packet to ``tx0`` is sent as ackID 0 again while the partner expects 1. The link model discards the held ack at the reset, as Interface requires (Reset of the core alone), retries the new packet, and the egress sends it again as ackID 1. The bench also checks every ack of its link model against the packets that the model has accepted, so that an ack that frees a packet never accepted fails at once. With ``+stale_ack_passed`` the link model passes the held ack on once the new packet is outstanding. ``make stale-ack-negative THREADS=2`` at a2c2b29 (``scripts/stale_ack_negative.sh``) runs both::

    run test=core_reset: 9586 cycles, 1073 headers, 0 refused, 930 delivered, 1 resent, 112 rx_restart pulses
    BENCH PASS
    ERROR edge 8612 time 74894000: tx0: ack 0 frees packet 1103 (rx1 seq 318 prio 0 ftype 2 dest 0x10 1 words), which the link partner never accepted, so the packet is lost
    ERROR edge 8671 time 75416000: stale ack: packet 1103 (rx1 seq 318 prio 0 ftype 2 dest 0x10 1 words) was not acknowledged as ackID 1 after the reset
    BENCH FAIL

The first two lines are the run without the plusarg, the rest the run with it. The target took 675 s, again mostly its build. The case adds 414 cycles to ``test=core_reset``, which ran 9,172 cycles at a09fc4d. The run list of ``design.json`` already holds twelve runs, the most that the sign-off bench check takes, so the case was added to an existing run and no run was added.

Sign-off checks
---------------

``signoff run signoff/swf_top.toml --only bench -j 1`` at a2c2b29 passed 16 of 16 items in 169 s, with 8.0 s of simulation for the twelve runs (7.4 s at 9ab7113, runs/016-port-bench-runs.rst) and the figures unchanged::

    PASS  bench        16 of 16 items passed, 169 s
    figures: bench_min_port_gbps=5.219 bench_short_port_gbps=5.016 bench_cut_through_cycles=13

``signoff run signoff/swf_top.toml --only mutants,coverage -j 3`` at a2c2b29 ran in its own folder beside it, in 1,012 s. Its figures equal those of runs/016: 99.87% of lines (1,534 of 1,536) and 99.2% of branches (499 of 503), 26 of 30 mutants caught (86.7%) and 15 of 20 in control logic (75%), one more in each set proved equivalent::

    PASS  coverage     3 of 3 items passed, 239 s
    PASS  mutants      2 of 2 items passed, 1010 s

Not run or not checked
----------------------

The bound rests on the reasoning in Interface, in particular that a waiting packet reaches the egress within one round whenever the egress holds none, and not on a model. Seeds beyond 20 were not run. The stale ack case uses ``tx0`` and ackID 0 only, and its ack is passed on at the worst moment, after the new packet's last word and before the partner's retry. The gate-level runs of the sign-off bench, the partition's sign-off checks and ``make ci`` were not run.
