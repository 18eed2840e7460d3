Port partition egress
=====================

The egress buffer (``swf_egress``) is the transmit half of ``swf_port``. It stores every packet that the crossbar delivers to the port, sends the packets on ``tx_`` highest priority first, numbers them with ackIDs and keeps each one until the link partner acknowledges it. On a retry it sends the retried packets again. Every freed slot is returned to the top as a credit. The unit consists of ``swf_egress`` with four submodules.

.. list-table:: Modules
   :header-rows: 1

   * - module
     - contents
   * - ``swf_egress``
     - array, write side, slot descriptors, requeue register, fetch engine, read stage, capture register, transmit path
   * - ``swf_egress_free``
     - slot bitmap, allocation of the lowest free slot, free stage and credit
   * - ``swf_egress_queue``
     - one list of waiting slots per priority
   * - ``swf_egress_window``
     - ack and retry input registers, outstanding ring, ackID pointers, retry and requeue walk, release
   * - ``swf_egress_fifo``
     - transmit FIFO of 8 words

.. list-table:: Ports of ``swf_egress``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock, reset (asynchronous assertion)
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - open every clock gate of the unit when either is high
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_mod``, ``in_abort``, ``in_data``
     - in
     - 1, 1, 1, 4, 1, 128
     - word from the crossbar, from the egress input register in ``swf_port``
   * - ``tx_data``, ``tx_valid``, ``tx_sop``, ``tx_eop``, ``tx_mod``, ``tx_abort``
     - out
     - 128, 1, 1, 1, 4, 1
     - ``tx_`` port, straight from the output register
   * - ``tx_ready``
     - in
     - 1
     - ``tx_`` port
   * - ``tx_ack``, ``tx_ack_id``, ``tx_retry``, ``tx_retry_id``
     - in
     - 1, 5, 1, 5
     - registered in the unit before use
   * - ``credit``, ``idle``, ``evt_transmitted``, ``evt_replayed``, ``evt_ignored``
     - out
     - 1 each
     - from flip-flops, registered again in ``swf_port``

Array
-----

The array is two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros side by side, behind ``swf_sram_512x64``, addressed together as one single-port array of 512 words of 128 bits. The low macro holds bits 63:0 and the high one bits 127:64. The array holds ``SLOTS`` slots of ``SLOT_WORDS`` (18) words, and word w of slot s is at row s x 18 + w. At 28 slots rows 0 to 503 are used.

The array is accessed once per cycle. A word from the crossbar is always written in the cycle after it enters the egress input register, because the crossbar cannot be stopped. In every other cycle the fetch engine may read. Read data appears after the edge that samples the read and is captured at the next edge by a 128-bit register that loads in every cycle and has no logic in front of it, because the macro's clock-to-output time leaves about 0.75 ns of the period.

Slots
-----

A slot is taken at the header of an arriving packet and freed either when the packet is acknowledged or, for an aborted packet, when its last word has been fetched. The top never delivers a packet without a free slot, because it counts credits. ``swf_egress_free`` keeps one free bit per slot and a register with the lowest free slot, computed from the bitmap as it will be after the allocations and frees of the current cycle, so the register is valid at every header.

.. list-table:: Slot descriptor
   :header-rows: 1

   * - field
     - bits
     - written
   * - priority
     - 2
     - at the header, from bits 119:118
   * - word count
     - 5
     - at the last word
   * - ``mod``
     - 4
     - at the last word
   * - abort
     - 1
     - at the last word
   * - sent
     - 1
     - cleared at the header, set when the last word has been transferred without abort

The word count, ``mod`` and abort of a slot share one clock gate, enabled by the last word into that slot.

Waiting packets
---------------

Packets that wait for transmission are kept in one list per priority in ``swf_egress_queue``, as slot numbers linked in flip-flops. Each list has a head, a tail and a non-empty flag, and each slot a link to the next slot of its list. In one cycle a list can take a pop from its head or a push at its front, together with a push at its back. Pushes at the back come from arriving headers, pushes at the front from the requeue walk after a retry, and pops from the fetch engine, which always takes the head of the highest non-empty list.

An arriving packet is put at the back of the list of its priority at its header, before its last word has arrived. The fetch engine may therefore start it while it is still being written, and never reads a word that has not been written.

Fetch and transmission
----------------------

The fetch engine takes one packet at a time and moves its words, in order, into the transmit FIFO. When no packet is being fetched, no retry is pending and a list is not empty, it pops the head of the highest non-empty list, assigns it the next ackID and starts reading at word 0. When no packet is being fetched and every list is empty, an arriving header is taken by the fetch engine directly instead of entering a list.

A word is fetched in one of two ways:

* By bypass, when the word now in the egress input register is the next word of the packet being fetched, nothing is in the read stage or the capture register, and the FIFO has room. The word is written into the array and enters the FIFO, or the output register, at the same edge.
* By a read, in a cycle without a crossbar write, when the word has been written and the FIFO has room. Room means that the FIFO count plus the words in the read stage and the capture register is below 8.

The ackID is written into bits 127:123 of the header word as the word enters the FIFO or the output register. The ackID of a packet is the next ackID at the start of its fetch, and the next ackID advances when the last word of a packet without abort has been fetched.

The transmit FIFO holds 8 words behind the ``tx_`` output register. The output register loads whenever it is empty or its word is being transferred, from the FIFO head or, when the FIFO is empty, directly from the word being fetched. It does not load a header while a retry is waiting in its input register, is pending or is being requeued, so no packet starts between a retry and its effect. While the egress is unsynchronised after reset, it also loads no header while a packet is being sent or outstanding. ``tx_valid`` does not depend on ``tx_ready``. Each FIFO entry and the output register have their own clock gate.

.. list-table:: Timing of one word
   :header-rows: 1

   * - edge
     - cut-through to an idle egress
     - packet read from the array
   * - E
     - word loaded into the egress input register in ``swf_port``
     - fetch of the packet starts (slot and address registered)
   * - E + 1
     - word written into the array and loaded into the ``tx_`` output register
     - array samples the read of word 0, in the first cycle without a crossbar write
   * - E + 2
     -
     - word 0 in the capture register
   * - E + 3
     -
     - word 0 in the ``tx_`` output register, or in the FIFO when the FIFO holds words

An idle egress holds no packet and has an empty transmit path, so the word of a cut-through packet takes the bypass at once. An 18-word arrival writes the array for 18 cycles in a row, during which the 8 FIFO words and the output register keep a link that takes 3 words in 8 cycles supplied.

ackID window
------------

AckIDs run from 0 to 31 and wrap. ``swf_egress_window`` keeps a ring of 32 slot numbers indexed by ackID and four pointers.

.. list-table:: ackID pointers
   :header-rows: 1

   * - pointer
     - meaning
   * - release
     - oldest ackID whose slot has not been freed
   * - ack
     - oldest ackID not acknowledged
   * - done
     - ackID of the next packet to complete on ``tx_``
   * - fetch
     - ackID of the next packet to be fetched

The window is the ackIDs from ack up to but not including done, that is, the packets whose last word has been transferred and which are not yet acknowledged. A packet that has been fetched but whose last word has not been transferred is not in the window, and an ack or retry naming it is outside the window. The ring entries from release to fetch are all distinct slots, so they never exceed ``SLOTS``. With ``SLOTS`` at most 31 the window can never be full, and transmission never waits for it.

An ack or retry arrives on ``tx_ack`` or ``tx_retry`` and is loaded into an input register. It is checked against the window in the next cycle, the ack first. While a retry is pending the window ends before the retried ackID.

Acknowledgement
---------------

An ack inside the window moves the ack pointer past the named ackID. The release logic then frees the slots from the release pointer up to the ack pointer, one per cycle in ackID order. A freed slot passes through the free stage in ``swf_egress_free``, which raises ``credit`` for one cycle and sets the free bit at the next edge. The slot of an aborted packet is held for one cycle in a register of its own and then takes the free stage ahead of the release, which waits that cycle. The hold keeps the fetch logic out of the path that advances the release pointer. For an ack loaded into its input register at edge A, the first ``credit`` pulse is high between edges A + 2 and A + 3.

An ack outside the window changes nothing and is counted as ignored.

Retry
-----

A retry inside the window becomes pending at once. The window then ends before the retried ackID, and a later ack or retry is checked against that window. A second retry inside it replaces the first, because it names an earlier packet. The retry takes effect in the first cycle in which no packet is being sent, every acknowledged slot has been freed, no earlier walk is running and no further retry waits in the input register. A packet is being sent from the cycle its header enters the output register until its last word is transferred, so a packet that was started before the retry was taken is finished and counts as sent.

When the retry takes effect, the FIFO, the read stage and the capture register are emptied, the fetch engine stops, and the next ackID and the done pointer are set to the retried ackID. A requeue walk then puts the flushed packets back at the front of their lists: first the packet that was being fetched, then the ring from the newest ackID down to the retried one, one packet per cycle. Every list thus has its retried packets in their original order ahead of its waiting packets, and the fetch engine resumes with the highest-priority packet, which need not be the retried one. The walk takes one cycle per packet and one more to end. Each slot read by the walk, with its priority, is held for one cycle in the requeue register of ``swf_egress`` before it is pushed, so the 32-entry ring multiplexer is not in the path of the list update. The last push lands in the walk's final cycle, in which the fetch engine is still stopped, so the walk's length and everything seen at the ports are as without the register. A packet whose last word had been transferred before is counted as replayed when it is transferred again.

A retry while the window is empty sets the next ackID to the named one. It goes through the same steps, with the ack and release pointers also set to the new ackID, which is why the effect waits until every acknowledged slot is freed. Fetched packets that have not started are requeued and get new ackIDs. A retry that names the ackID already next changes nothing and is not counted as ignored, because a packet with that ackID may already be on its way to the link partner. A packet that is being sent when the retry arrives is finished, returned as well and sent again with the named ackID.

From reset until the first ack inside the window, the egress is unsynchronised (``synced`` low in ``swf_egress_window``), because a link partner that kept its ackIDs across a core reset of the fabric alone may expect any ackID. In that state every retry is taken as one with nothing outstanding, whatever the window holds. All outstanding packets are requeued, the four pointers move to the named ackID, and the retry is not counted as ignored. The packets are then sent again with the ackIDs that the partner expects. An ack outside the window is still ignored and counted. While unsynchronised, the output register also loads no header while a packet is being sent or the window is not empty, so at most one packet is outstanding until the first ack. Otherwise a later packet whose ackID happened to be the one that the partner expects would be accepted ahead of the packets that the retry returns, and then sent again. A RapidIO partner accepts nothing after it has sent a retry until the resent stream begins, which also excludes the case, but the egress does not rely on it.

A retry outside a non-empty window of a synchronised egress changes nothing and is counted as ignored. An ack and a retry in the same cycle are checked as the ack followed by the retry, so an ack inside the window synchronises the egress before its retry is checked.

Aborted packets
---------------

A packet whose last word arrives with ``in_abort`` is sent with ``tx_abort`` on its last word. It does not advance the next ackID, so the next packet carries the ackID written into its header. Its slot is freed when its last word has been fetched, since the FIFO then holds all of it, and a credit is returned. Only cut-through packets to an idle egress can end with an abort, but the egress handles an aborted packet of any kind in the same way.

Credits, idle and events
------------------------

.. list-table:: Outputs to ``swf_port``
   :header-rows: 1

   * - output
     - meaning
   * - ``credit``
     - one-cycle pulse for every slot freed, at most one per cycle
   * - ``idle``
     - registered: every slot free, FIFO, read stage, capture and output register empty
   * - ``evt_transmitted``
     - one-cycle pulse when the last word of a packet is transferred and the packet had not been transferred before, aborted packets included
   * - ``evt_replayed``
     - one-cycle pulse when the last word of a packet is transferred again after a retry
   * - ``evt_ignored``
     - one-cycle pulse for every ack or retry outside the window

``evt_ignored`` pulses at most once in each cycle, and up to three ignored events that have not yet pulsed are held in a counter. What a run of double ignores loses is given with the packet counters in the Interface chapter.

Assumptions
-----------

The egress relies on the crossbar and the link layer for the following.

* The top delivers a header only when a slot is free, by its credit count.
* Every packet ends with a word with ``in_eop``, and has at most 18 words. Words of one packet arrive in order and packets do not interleave.
* After a core reset alone, the link layer discards every ack and retry from before the reset. One that reaches the egress before the route table sweep ends (256 cycles, before which no packet can reach an egress) does no harm. A stale ack that arrives later can free the one outstanding packet and synchronise the egress, and the egress cannot tell it from a new one. The link layer resynchronises by a retry naming the ackID it expects, on its own or as its answer to the first packet with another ackID, never while a retry that it passed earlier has not yet been followed by a header on ``txN_``.
* The link layer sends the ack of every packet it has accepted before any later retry, and discards what it has not delivered when it passes a retry to the egress (restart from retry).
* The link layer sends an ack or retry only for a packet whose last word it has received.

Size
----

A trial synthesis of the RTL (yosys ``synth``, mapped to the slow library with ``abc``, without scan insertion or buffering) gives 8,765 cells and about 182,000 um2 of standard cells beside the two macros, an estimate. 2,246 of the cells are flip-flops (about 110,000 um2), of which 1,088 hold the 8 FIFO words, 137 the output register and 128 the capture register. The 37 clock gates serve the FIFO entries, the output register and the end fields of the 28 slot descriptors.

Pipeline model and message model
--------------------------------

The ackID protocol was model-checked with rumur before the RTL was written, in two models in ``model/``. ``model/run.sh`` compiles and runs them (``make model``) and fails on any error, a failed compile or a run past 10 minutes. ``model/run.sh variants`` runs the known-bad settings, each of which must fail.

``egress_messages.m`` models the protocol as messages. The egress transmits a whole packet in one step to a link of three places, and the partner answers on a link of three places. The partner accepts packets in ackID order and retries a packet while the buffer share of its priority (one packet) is full. Its priority-0 share drains only after a priority-1 packet has been accepted, which is the partner of R6 in the design review. It may also retry once without cause and merge an ack into the one waiting before it. One ack or retry outside the window, one aborted packet and one core reset of the fabric alone are offered. After the reset the partner keeps its ackIDs, and what is on either link arrives before the sweep ends. The partner may resynchronise by a retry of its own at any time, or not at all, and answers the first packet with an unexpected ackID after the reset by a retry naming the one it expects. After any retry the partner discards every packet until the egress has taken the retry, which is the link layer's restart from retry. Any other packet that reaches the partner with an unexpected ackID is an error.

``egress_pipeline.m`` models the RTL cycle by cycle: slot bitmap, descriptors, array contents, priority lists with their links, write side, fetch engine, read stage, capture register, FIFO, output register, ring and pointers, retry state, walk with its requeue register, and free stage. Every update reads the state of the previous cycle, and the priority lists are updated by the same expressions as in ``swf_egress_queue``. The crossbar delivers packets of one or two words with gaps inside a packet and without pacing, which allows more than the real crossbar. With ``UNSYNCED_START`` the partner starts with any expected ackID and answers the first packet with another one by a retry, as after a core reset alone. The partner takes words at random, checks every word, answers each packet with an ack, a merged ack or a retry through a queue of two, and delivers answers at random times, an ack and a retry in one cycle included.

.. list-table:: Properties
   :header-rows: 1

   * - property
     - messages
     - pipeline
   * - ownership: every slot is in exactly one place (free, a list, fetch, ring, walk, requeue register, abort hold, free stage) and in the list of its priority
     - yes
     - yes
   * - data: every word on ``tx_`` belongs to the packet of its header, in order, with its last word marked; an ack frees exactly the packet sent with its ackID, and only packets that the partner accepted
     - packet level
     - yes
   * - order: ackIDs consecutive at the partner, and packets of one priority accepted in arrival order
     - yes
     - yes
   * - window: modular window check agrees with the set of outstanding ackIDs, pointers in order, retry inside the window
     - yes
     - yes
   * - deadlock: no state without a successor, and from every state the priority-1 packets can leave and the egress can drain
     - yes
     -
   * - deadlock: from every state a crossbar that completes its packet and sends no more, and a partner that takes every word, accepts every packet and answers at once, empty the egress within 40 cycles
     -
     - yes

The pipeline model is run in four configurations. A trial run with aborts and strays together took 408 s and one with resyncs and strays 240 s, so the offers are checked apart. Each run uses 3 threads. The figures are from one run of ``make THREADS=3 model``.

.. list-table:: Results of ``model/run.sh``
   :header-rows: 1

   * - run
     - offers
     - states
     - time
   * - ``messages``
     - all above
     - 5,110,818
     - 194 s
   * - ``pipeline_abort``
     - one aborted packet, retries, merged acks, ack with retry
     - 966,194
     - 121 s
   * - ``pipeline_resync``
     - retries with nothing outstanding, to any ackID
     - 769,223
     - 100 s
   * - ``pipeline_stray``
     - acks and retries outside the window, while synchronised
     - 519,483
     - 80 s
   * - ``pipeline_unsynced``
     - a partner that starts with any expected ackID
     - 357,260
     - 44 s

The sizes are the smallest at which requests collide: 3 slots, 4 ackIDs (so the window of 3 wraps), 2 priorities, packets of 1 or 2 words and a FIFO of 2 words. Both models leave out the following.

* Word counts above 2, a FIFO deeper than 2, more than 2 priorities, and the slot, row and ``mod`` arithmetic.
* Aborts together with resyncs or stray acks and retries in one run.
* A resync from the partner while a retry of the egress is pending or being requeued. The assumption on the link layer after a core reset excludes it.
* Stray acks and retries in a cycle with a crossbar word, and the ignored-event counter and the replay flag.
* More than one core reset, one stray, one spurious retry and one abort in the message model.
* A core reset in the pipeline model, which instead starts from a partner with any expected ackID (``pipeline_unsynced``) and no packet from before the reset, and stray retries while unsynchronised, which the egress takes as resyncs.
* A core reset in the ``REPLAY_IN_ORDER`` run of ``run.sh variants``, which took 323 s with one and 12 s without.

Known-bad settings
------------------

Each decision below was reached through a counterexample, and each is kept as a setting of the model that must fail. The table gives the run, the message it stops with and the scenario that the testbench repeats. ``run.sh variants`` accepts any of the listed messages, because the threads find the errors in no fixed order.

.. list-table:: Counterexamples and test scenarios
   :header-rows: 1

   * - setting
     - fails with
     - scenario for the testbench
   * - ``REPLAY_IN_ORDER`` (messages): replay the retried packets in ackID order before the lists
     - liveness "priority 1 gets through"
     - Priority-0 packets A and B are sent with ackIDs k and k+1, then priority-1 packet C as k+2. The link partner accepts A, then retries k+1 and every later priority-0 packet until a priority-1 packet has been accepted. C must be sent next with ackID k+1 and accepted, B then goes as k+2, and both count as replayed.
   * - ``UNSYNCED_RETRY_IGNORED`` (messages): a retry outside a non-empty window is ignored before the first ack, the rule before the unsynchronised state
     - ack frees a packet that the partner has not accepted, or deadlock
     - Core reset alone with a link model that keeps its ackIDs and expects 7. After the sweep a maintenance read with hop count 0 arrives on that port, and its response is sent with ackID 0. The link model answers with a retry naming 7. The response must be sent again with ackID 7, ``evt_ignored`` must stay low, and an ack naming 7 must free its slot. With the old rule the retry was ignored and the response never acknowledged. The model's first counterexample is a variant with a second packet, which is sent as the partner's expected ackID, is accepted, and frees the first by its ack. With that check removed, the run stops in a deadlock with the window full and every retry ignored.
   * - ``STALE_LINK`` (messages): the link layer keeps delivering what it had sent before a retry
     - packet with an unexpected ackID
     - The link model of the previous scenario discards every packet that it has not delivered when it passes a retry. This is a rule for the link model, not an egress test.
   * - ``BLOCK_ON_RETRY_INPUT`` false (pipeline): a header may enter the output register while a retry waits in its input register
     - priority order broken, or header with an unexpected ackID
     - Two one-word packets of one priority wait with ``tx_ready`` low and nothing outstanding, the first in the output register with ackID k, the second next. The link sends a retry naming k+1 and raises ``tx_ready`` in the next cycle. The first packet may be transferred with k, the second must not start before the retry takes effect. Afterwards the first is sent as k+1 and the second as k+2.
   * - ``RESYNC_TO_SAME_IS_NOOP`` false (pipeline): a retry with nothing outstanding that names the next ackID requeues the fetched packets
     - header with an unexpected ackID
     - A packet waits in the output register with ackID k, ``tx_ready`` low, nothing outstanding. The link sends a retry naming k. The packet is transferred once with ackID k and never again, and ``evt_ignored`` stays low.
   * - ``UNSYNCED_ONE_AT_A_TIME`` false (pipeline): several packets may be outstanding before the first ack after reset
     - priority order broken, ackID accepted twice, or header with an unexpected ackID
     - Core reset alone with a link model that expects ackID 1. Two one-word packets of one priority, A and B, reach the egress after the sweep. A is sent as 0, and B must not start until A is acknowledged. The link model answers A with a retry naming 1. A is then sent as 1 and acknowledged, and B follows as 2. Without the rule B went out as 1, was accepted ahead of A and was later sent again.
   * - ``RETRY_WAITS_FOR_RELEASE`` false (pipeline): a retry with nothing outstanding takes effect while acknowledged slots are still being freed
     - slot freed for a packet the partner has not accepted
     - Packets k and k+1 are accepted and one ack names k+1. In the next cycle a retry names an ackID other than k+2. Two ``credit`` pulses follow, and the next packet carries the named ackID.

While the pipeline model was written, it also found that a partner that resynchronises while its own retry is still pending gets packets out of order. The assumption on the link layer after a core reset excludes this, and the model offers a resync only while no retry is pending.

Decisions
---------

* An ackID is assigned when a packet's fetch starts and written into its header on the way into the FIFO, so the header needs no later change. The window counts only packets whose last word has been transferred, so an early ack or retry of a fetched packet is outside the window.
* A retry changes the window at once and the resend waits for the end of the packet being sent. An ack that arrives between a retry and its effect is checked against the shortened window.
* The output register loads no header while a retry waits in its input register, and a retry with nothing outstanding that names the ackID already next changes nothing. Together they make sure that at most one packet, with an ackID that the partner will discard, can start between a retry and its effect.
* A retry with nothing outstanding waits until every acknowledged slot is freed, because it renumbers the ring.
* Until the first ack inside the window after reset, every retry renumbers, because the partner may still count from before a core reset of the fabric alone. The first ack inside the window shows that both sides agree. Until then one packet at a time is outstanding, which costs one round trip a packet only in that state.
* Acknowledged slots are freed one per cycle, so that ``credit`` needs one pulse per slot. An aborted slot goes first, after one cycle in its hold register.
* Waiting packets are held in linked lists (140 bits of links for 28 slots) rather than four FIFOs of 28 entries, and a retry is undone by the requeue walk, one packet per cycle, rather than by saved list positions. Retries are rare, and a walk takes at most 30 cycles.
* The lowest free slot is kept in a register, computed from the bitmap after the current cycle's changes, so the write address of a header comes from a register and a multiplication by 18.
