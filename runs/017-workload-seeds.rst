Workload rate over seeds and windows
====================================

The workload run (``test=workload``) measures the lowest egress rate over a window of 4,000 cycles for the seed in the bench's run list. A sweep before the RTL freeze gave 4.89 to 4.98 Gb/s for 3 of 44 seeds at that window, so the rate was measured again over more seeds and longer windows, on the design as frozen (22 slots) and the bench whose link model resends the highest priority first after a retry (review row R18). The window is set with ``+window=N``, and ``scripts/workload_seeds.sh`` (``make workload-seeds``) builds the bench with Verilator as the sign-off bench check does and runs one seed in each process.

Rate against window
-------------------

Seeds 1 to 44, lowest port of each seed, in Gb/s. The figures for the longest window come from seeds 1 to 24 only.

.. list-table::
   :header-rows: 1

   * - window (cycles)
     - link model after a retry
     - min (seed)
     - mean
     - max
     - seeds under 5.0
   * - 4,000
     - original order
     - 4.890 (44)
     - 5.187
     - 5.247
     - 3 of 44
   * - 20,000
     - original order
     - 4.741 (7)
     - 5.024
     - 5.242
     - 19 of 44
   * - 100,000
     - original order
     - 4.913 (23)
     - 5.073
     - 5.224
     - 6 of 44
   * - 4,000
     - highest priority first
     - 4.078 (31)
     - 5.179
     - 5.253
     - 2 of 44
   * - 20,000
     - highest priority first
     - 4.623 (43)
     - 5.051
     - 5.222
     - 13 of 44
   * - 100,000
     - highest priority first
     - 4.874 (13)
     - 5.068
     - 5.201
     - 7 of 44
   * - 400,000
     - highest priority first
     - 5.023 (30)
     - 5.103
     - 5.158
     - none of 44
   * - 1,000,000
     - highest priority first
     - 5.085 (2)
     - 5.120
     - 5.155
     - none of 24

The sinks take at most 3 words in 8 cycles, and the workload's packets carry 15.2 bytes a word on average, so a port that never waits for a word delivers about 5.25 Gb/s. The spread between seeds shrinks as the window grows, and from 400,000 cycles on no seed falls under 5.0 Gb/s. A window of 4,000 cycles ends before the buffers have settled, which favours most seeds. From 20,000 cycles on, the mean of the lowest port rises with the window, because the lowest of four noisy rates lies further below their mean when the window is short. ``make workload-seeds`` therefore runs seeds 1 to 20 over 400,000 cycles. Run at a 20,000-cycle window (``scripts/workload_seeds.sh 1 20 20000``) the script fails.

For the short run (``test=short``), seeds 1 to 24 gave a lowest rate of 5.016 Gb/s (seed 1) at 4,000 cycles and 5.300 Gb/s (seed 1) at 40,000 cycles with the new link model, against 4.990 (seed 23) and 5.241 (seed 11) with the old one.

Where the link waits
--------------------

Every cycle in which an egress link was ready and had no word was classified by a probe bound into the bench for these runs only (not kept). For seed 1 over 100,000 cycles, tx0 had 3,972 such cycles:

.. list-table::
   :header-rows: 1

   * - state when the link waits
     - cycles
   * - no packet for the port inside the fabric: held in the link model's resend list, queued behind a stopped link, or not yet generated
     - 1,502 (675, 737, 90)
   * - a grant to the port made in this cycle, or the port paced after a grant, with the granted packet on its way
     - 843 (699, 144)
   * - packet requested, cut-through hold of the destination while the packet arrives
     - 329
   * - packet requested, its source busy with a packet for another port or its request masked after a grant
     - 610
   * - packet requested with the cut bit, egress not idle (mostly because of packets awaiting their ack) or not quiet
     - 588 (569, 19)
   * - other
     - 100

The link never waits for the egress itself or for credit. The waits come in runs of a few hundred cycles, in which the port's packets have run out in all four ingress buffers. The bench's ``+bubbles`` report of the same run finds 105 spans of 100 cycles with more than 10 such cycles on tx0, in 31 runs of 100 to 1,000 cycles, and at the middle of each span the fabric held no packet for tx0 in 20 spans, one in 51 and at most six. Those hold packets for the other three ports, whose egress buffers are full, and the link partners offer their packets in the order of their generation, apart from the priority order of a resend, so a refused packet holds its link until a slot of its ingress frees. A port is fed a quarter of what the four ingresses accept, and the ingresses accept only what the other ports drain, so the number of packets held for one port wanders with the traffic's draw of destinations and now and then reaches zero. The packets that are requested but wait at the top are the few that trickle in during such a run. A fault in shares, restart, arbitration, pacing or slot release would show as a wait with packets for the port stored in the fabric and no trickle, and none was found.

Attempts
--------

Three changes were tried on the frozen design with the new link model, each measured over 100,000 cycles. None is kept.

.. list-table::
   :header-rows: 1

   * - change
     - seeds
     - min (seed)
     - mean
     - under 5.0
   * - none
     - 1 to 44
     - 4.874 (13)
     - 5.068
     - 7
   * - egress reports idle with packets awaiting their ack, so cut-through needs no empty window
     - 1 to 44
     - 4.863 (24)
     - 5.054
     - 8
   * - none
     - 1 to 24
     - 4.874 (13)
     - 5.073
     - 3
   * - ingress refuses a packet while it holds 11 for the same destination
     - 1 to 24
     - 4.869 (19)
     - 5.046
     - 7
   * - the same with 8
     - 1 to 24
     - 4.846 (18)
     - 5.009
     - 10
   * - the same with 6
     - 1 to 24
     - 4.859 (12)
     - 4.987
     - 15
   * - egress reserves 3, 2 and 1 instead of 6, 4 and 2 (written over APB)
     - 1 to 24
     - 4.949 (11)
     - 5.097
     - 2
   * - ingress and egress reserves 3, 2 and 1
     - 1 to 24
     - 4.927 (5)
     - 5.085
     - 2
   * - ingress reserves 10, 6 and 3
     - 1 to 24
     - 4.927 (5)
     - 5.041
     - 7

Cut-through into an egress whose only packets await their ack holds the source and the destination while the packet arrives at the link's pace, which costs as much as it saves. A cap of slots per destination in the ingress, tried with the destination taken from the destID of the bench's route table, only shrinks the buffering of each port, because a refused packet still holds its link and the partner's order of destinations is unchanged. The cap would also need the route before the retry, which the framer loads one edge after the header. Lower reserves leave more of each egress to priority 0, which gains about 0.02 Gb/s in the mean, within the spread, and narrow the room kept for higher priorities. The rate follows the slots of buffering for each port (runs/002-slots-trial.rst), and at 22 slots the long-window figure is met with the design unchanged.

Commands
--------

The bench was built by ``signoff run signoff/swf_top.toml --only design,bench -j 3`` on the branch's commit with the new link model (16 of 16 items passed, 5.219 and 5.016 Gb/s at the listed seed, 13 cycles), and each seed was run as ``bench +verilator+seed+1 +test=workload +seed=S +window=W +period_ns=8.695``. The figures with the old link model, and those of the attempts, come from builds of the bench with the same Verilator options on the RTL freeze and on copies of it with each change, which are not kept. ``THREADS=3 scripts/workload_seeds.sh 1 20 400000``, as run by ``make workload-seeds``, gave 5.032 Gb/s (seed 7) to 5.158, mean 5.101, and WORKLOAD SEEDS PASS in 16 minutes with 3 threads, and the same at a 20,000-cycle window gave 4.657 (seed 5) to 5.222 with 5 of 20 seeds under 5.0 and WORKLOAD SEEDS FAIL.
