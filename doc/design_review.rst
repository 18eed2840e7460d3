Design review
=============

The plan was reviewed against the requirements before design work began. The reviewers had no part in the plan and were given only the requirements and the plan. One looked at ordinary operation, one at limits, errors and mode changes, and one at the budgets. They worked concrete cases through the plan, recomputed its budgets and reported only faults that they could show with a failing case. Every finding was fixed in the plan, and the Specification and Interface chapters describe the fixed design.

The review also recomputed the following and found them consistent: the partition area at 53% utilization (about 963,500 um2 over 1,815,000 um2), the 512x64 SRAM clock-to-output time against the period with capture flip-flops at the pins, the IR drop split as 1.5% for each level, the clock insertion delay of about 4.3 ns against 5.1 ns, the order of packets within a flow, retry on full shares, the response priority and normal ackID assignment.

A second review of the plan found further cases (R12 to R17). Each was tested on the design as built, and where a case did not fail, its row gives the reason instead of a fix. A review of the changes that followed found two more cases (R18, R19), which rest on the link layer. The bench's link model keeps the rules of both, and each has a run that breaks the rule and fails.

The last two columns name the test or run that covers each finding and its state in the latest run. A row stays open until its run is in place and passes. A later change to the architecture is reviewed in the same way and its findings are added to this table. The clock gating of release 1.4 was reviewed before the RTL changed, against the requirements and the Specification, with hand-gated copies of the RTL of release 1.3 on the locked bench (R20 to R24).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 25 22 5

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - Grant turnaround. A destination was held from grant to last word, and word 0 reached the crossbar 5 cycles after the grant, so an L-word packet took L + 5 cycles. One-word packets gave 0.17 and two-word packets 0.29 words per cycle, below 0.34. One request per ingress also limited a source to one grant in 4 cycles.
     - serious
     - Grants are pipelined with known word counts and a fixed delay from grant to data. Every word carries its destination, and an ingress presents one request for each destination.
     - ``test=short``, ``FIGURE short_port_gbps`` at least 5.0
     - passes: ``test=short`` gave 5.207 Gb/s at 22 slots (sign-off bench run of the RTL freeze)
   * - R2
     - Double grant. An ingress changed its single request before the grant came back (a priority-0 request for port 2, then a priority-2 packet for port 3) and could be granted by two arbiters, which copied one packet to two ports or hung one. Choosing the one request in the ingress was also a second place of arbitration.
     - serious
     - One request for each destination, held until granted. A grant names its slot, each source accepts at most one grant per cycle at the top, and the top never grants a request again while its copy is stale.
     - Directed bench run with a higher-priority header two cycles after a request, and an assertion that no source feeds two destinations in one cycle
     - passes: the shares run sends a priority-2 header 2 to 7 cycles after a waiting request, and assertions in every run hold each source to one destination and each destination to one source
   * - R3
     - Stale room. A one-bit room flag per priority, two cycles old and blind to the about 10 cycles from grant to slot allocation, let back-to-back one-word grants take a higher priority's reserve or overflow the egress.
     - serious
     - The top keeps a credit count for each destination, taken at the grant and returned when the egress frees a slot. The room for each priority is derived from the count and broadcast.
     - Shares bench run with back-to-back one-word packets into an egress one slot above its reserve, and assertions on the reserve and on overflow
     - passes: the shares run sends back-to-back one-word packets at one slot above each reserve and checks every refusal
   * - R4
     - Egress starvation. Crossbar writes have no backpressure, so an 18-word arrival held the single-port egress array for 18 cycles and left a 5 Gb/s link idle, for at most 3.9 Gb/s. A sink that took a word in every cycle hid the fault.
     - serious
     - Sources and destinations are paced with L idle cycles after L words, and an 8-word transmit FIFO is refilled in the free cycles. The workload's sinks take at most 3 words in 8 cycles.
     - ``test=workload``, ``FIGURE min_port_gbps`` at least 5.0
     - passes: ``test=workload`` gave 5.221 Gb/s at 22 slots (sign-off bench run of the RTL freeze); at 20 slots an earlier bench gave 4.649. Over 4,000 cycles 2 of 44 seeds give under 5.0 Gb/s, and over 400,000 cycles seeds 1 to 20 give 5.032 Gb/s or more (``make workload-seeds``, runs/017-workload-seeds.rst)
   * - R5
     - Latency under back-to-back arrival. With writes ahead of reads, an 18-word packet arriving one word per cycle moved the read of word 0 from edge 7 to edge 19, and the first word left at edge 25, over the limit of 20.
     - serious
     - Reads take the ingress array ahead of writes. The framer holds ``rx_ready`` low in those cycles, behind a two-word skid register.
     - ``test=cut_through`` with ``rx_valid`` high in every cycle and 18-word packets, ``FIGURE cut_through_cycles`` at most 20
     - passes: 13 cycles
   * - R6
     - Replay order. A retry from ackID 7 resent P (priority 0) as 7 and then R (priority 1) as 8. A partner whose priority-0 share stays full retries 7 on every round, so R and everything behind it never pass, and the link can deadlock.
     - serious
     - On a retry the packets return to their priority queues, and sending resumes at the retried ackID with the highest-priority waiting packet.
     - Murphi model ``model/egress_messages.m`` with two priorities and a partner that retries priority 0 while full (deadlock check), and a replay bench run with that partner
     - passes: both Murphi models and ``test=replay``. Its partner on ``tx1`` retries every priority-0 packet, and seeds 1 to 20 acknowledge every waiting packet of priority 1 to 3 within the bound of Interface (Link transmit port), at most 325 cycles against 1,922 at seed 8 (``make replay-seeds``, runs/023-replay-bound-stale-ack.rst). On a copy of the design that requeues every retried packet at the front of the priority-3 list, the run fails with 78 packets of priority 1 to 3 held for the whole bound of 10,434 cycles at seed 1
   * - R7
     - Route table at power-up. The 256x16 SRAM has no reset and the kit's model starts as X, so a packet in the first cycle after reset was routed by an unknown entry and X reached every ``tx_`` port.
     - serious
     - A 256-cycle sweep after every core reset writes every entry as unroutable, and ``rx_ready`` stays low until it ends. Undefined port codes are unroutable.
     - Reset bench run with a packet in the first cycle after reset, expecting a drop count and no X on any output, and the four-state Icarus simulation
     - passes: ``test=core_reset`` and the four-state run (``make xcheck``)
   * - R8
     - Out-of-window acks. After a core reset alone the link layer still held ackIDs 20 to 31 and acknowledged 20 in the first cycle. Freeing from an empty list wrapped the count, and every later packet was refused.
     - serious
     - An ack or retry outside the outstanding window is ignored and counted. A retry with nothing outstanding sets the next ackID.
     - Reset bench run with a core reset alone and a link model that keeps its ackIDs, and unexpected acks and retries in ``model/egress_messages.m``
     - passes: ``model/egress_messages.m`` and ``test=core_reset``
   * - R9
     - Pins beside the SRAM rows. Two 784.48 um SRAMs leave 81 um of the 1,650 um partition width, so ``rx_``, ``tx_`` and low east-edge pins beside the rows had about 126 tracks for 138 to 149 signals through blocked corridors.
     - serious
     - Every partition pin sits on the west or east edge within the band between the SRAM rows.
     - Partition floorplan and global route with its overflow report, and the pin-side check in CI
     - passes: every pin in its band in ``make check-floorplan``, and a trial global route of the partition with no overflow
   * - R10
     - Top clocked early. With the spine tree at about 1.5 ns and the partition registers at about 4.5 ns, hold on the crossbar-to-partition paths was about -2.2 ns at slow (about 2,500 delay cells), and the flat skew about 3 ns.
     - serious
     - The top's registers are balanced to the partitions' mean register arrival, with each partition clock pin's internal latency as a sink offset.
     - Flat timing script at slow and fast, reporting skew over all core registers, hold on the ``xbi_`` and ``cfg_`` paths, and the hold-buffer count after repair
     - open: the top's tree stage of the RTL freeze put the top's registers at 2.86 to 3.33 ns at slow against a partition mean register arrival of 2.94 ns. In the flat timing (``make flat-timing`` on the sign-off extraction) the latest clock pin is at 3.333 ns, hold on the ``xbi_`` paths is +0.393 ns at slow and +0.134 ns at fast and on the ``cfg_`` paths +0.146 and +0.098 ns, with 20 hold buffers at the top and 937 in each partition. The skew over all clock pins is 1.574 ns at slow, because the egress SRAM clock pins are clocked about 1.2 ns ahead of the registers, and hold across the hierarchy is -0.011 ns at fast
   * - R11
     - Spine too narrow. About 550 to 680 crossbar wires and about 250 control wires cross the die centerline north to south, against about 860 derated Metal2 and Metal4 tracks in a 300 um spine.
     - serious
     - The spine is at least 400 um wide. The die's north and south strips grow to keep 1.6:1 and hold top logic.
     - Top floorplan with the crossbar placed, and global route with the overflow at the center cut
     - passes at a 672 um spine (no overflow, 51% of Metal2 at the centre cut); a trial at the 400 um minimum overflowed four routing cells
   * - R12
     - Abort with a request in flight. On an idle fabric a two-word packet ended with ``rxN_abort`` three edges after its header, while its cut-through request was in the top's input register. Had the ingress freed the slot at once, the grant at the next edge would have found it empty, no word would have been sent, and the arbiter would have held that source and destination for good with one credit lost.
     - serious in the plan
     - Already handled in the design. An aborted packet that was requested leaves its queue, but its slot is held for three more cycles, which covers every grant based on a request that the top can still see. A grant in that window sends the packet with abort on its last word, and otherwise the slot is freed.
     - ``test=abort``, with the abort from 1 to 12 cycles after the header and traffic through the same ingress and egress afterwards, and the assertions that every grant pops a queue head or a held slot and brings exactly one first word
     - passes on the design as built
   * - R13
     - Retry too late for short packets. With no room for priority 0 and room for priority 1, one-word packets A (priority 0) and B (priority 1) were transferred at edges 0 and 1. The retry for A was loaded at edge 1 and seen by the link layer at edge 2 at the earliest, after B had been taken. The link partner's retry resends A and everything after it, so B was forwarded twice.
     - serious
     - A refused header stops the port. Every word after it is taken and discarded, without a retry pulse or a count, until the link layer pulses ``rxN_restart`` at the start of the resent stream.
     - ``test=shares`` with A and B back to back and a link layer that resends after ``rxN_restart``, checking that every packet leaves exactly once
     - passes: ``test=shares`` ends with A and B back to back in four variants, and each packet leaves exactly once (sign-off bench run of the RTL freeze)
   * - R14
     - Double grant from a stale request. A complete one-word packet granted at edge 5 still shows its request in the top's input register until edge 8, and pacing frees its source and destination for a grant at edge 7, so the same slot could be granted twice.
     - serious in the plan
     - Already handled in the design. After a grant the arbiter ignores that source's request to that destination for the next three grant decisions, and the ingress withholds the granted slot's request for two cycles.
     - ``test=cut_through`` with one-word packets from one and from two sources to one destination at the tightest pacing, checking that each leaves exactly once, and the assertions that every grant pops a queue head and brings exactly one first word
     - passes on the design as built
   * - R15
     - ackID after a core reset alone. The link partner expects ackID 7 and the egress restarts at 0. After the sweep a maintenance read with hop count 0 gets its response sent as ackID 0. The partner's retry naming 7 fell outside the window, which held only 0, and was ignored and counted. A retry with nothing outstanding would have resynchronised, but the window was not empty, so ackID 0 was never acknowledged and the port hung until the next reset.
     - serious
     - From reset until the first ack inside the window, every retry returns all outstanding packets to their queues and sets the next ackID to the retried one, without being counted as ignored. With that rule alone, ``pipeline_unsynced`` failed. The partner expected ackID 1, packet A went out as 0 and B as 1 before the partner's retry naming 1 reached the egress, and the partner accepted B. The retry then returned both, so B was accepted ahead of A and later sent a second time. Until the first ack, a packet is therefore offered only while no other packet is being sent or outstanding, which removes the dependence on the partner. A RapidIO partner would have discarded B as well, because after sending a retry a receiver accepts nothing until the resent stream.
     - ``model/egress_messages.m`` with a partner that keeps its ackIDs and an egress that sends before the partner resynchronises (the old rule fails as ``UNSYNCED_RETRY_IGNORED``), ``pipeline_unsynced`` in ``model/egress_pipeline.m``, and a core-reset bench run of the case
     - passes: both Murphi models, and ``test=core_reset`` with a partner that keeps ackID 7 over the reset (sign-off bench run of the RTL freeze)
   * - R16
     - APB reset in mid-access. An APB write is open and its request has reached the core's synchronizer when ``presetn`` falls. If the ``pclk`` flip-flops holding address, write flag and data were reset, the core could still act on the request for two edges and write 0 to address 0, or take address and data while they change.
     - serious
     - None needed. The slave's address, write flag and data flip-flops have no reset and load only while no request is open and the synchronized ``ack`` is low and ``idle`` high. ``presetn`` withdraws the request at once, so the core either never sees it or carries it out once with the held address and data.
     - ``test=apb_reset``, with ``presetn`` falling at 14 points of an access and the register checked after each
     - passes, no change to the design
   * - R17
     - Route-table writes during the sweep. Software writes the route for destID 200 about 40 cycles after a core reset, and the sweep, which writes every entry as unroutable for 256 cycles, overwrites it about 160 cycles later.
     - serious
     - None needed. A partition serves no ``cfg_rt_`` access before its sweep has ended, so the register block holds the access, with ``apb_pready`` low or the maintenance response delayed, and carries it out after the sweep.
     - Bench run with a route write and a route read during the sweep, and a packet to the written destID after it
     - passes: ``test=core_reset`` writes the route for destID 200 40 cycles and 6 edges after the reset, checks that the write completes after the sweep and that packets to destID 200 are routed (sign-off bench run of the RTL freeze)
   * - R18
     - Refused low priority ahead of high priority. An ingress has no room for priority 0, its priority-0 slots hold packets for an egress whose partner retries priority 0 until it has accepted a priority-1 packet (the partner of R6), and that priority-1 packet, B, follows a priority-0 packet A on the ingress's link. A is refused and B is discarded by the retry stop. A partner that resends in the original order sends A first again, so A is refused on every round, B never enters, and the two ports deadlock.
     - serious
     - None in the design. After a retry the link partner must resend the highest-priority packet first, which RapidIO allows and the fabric's own egress does (R6). The rule is given in the Interface chapter, Link receive port.
     - ``test=shares`` ends with the case, and ``test=resend_order`` runs it alone. Priority 0 is full on rx0 with packets for tx1, whose link model retries priority 0 until a priority-1 packet arrives, and A (priority 0, two words) and B (priority 1, one word) follow back to back. B must be acknowledged on tx1 within 2,000 cycles while A has not left, and both must leave exactly once. The bench's link model resends the highest priority first in every run, and ``+resend_arrival_order`` makes it resend in the original order
     - passes: B acknowledged at edge 1,614 after 6 restarts on rx0 (``test=resend_order``) and at edge 16,402 in ``test=shares`` (sign-off bench runs of both levels after the change). With ``+resend_arrival_order`` both runs fail, B is not delivered within 2,000 cycles and rx0 sees 290 restarts (``test=resend_order``)
   * - R19
     - Stale ack after a core reset alone. The partner's ack for ackID 0, sent before a core reset of the fabric alone, reaches ``txN_ack`` after the sweep while the first packet after the reset is outstanding as ackID 0. The ack falls inside the window, frees the packet that the partner never accepted, and marks the egress as synchronised, so the packet is lost and the egress counts from an ackID that the partner need not share.
     - serious
     - None in the design, which cannot tell a stale ack from a new one. The link layer must discard every ack and retry from before the reset. The rule is given in the Interface chapter, Reset of the core alone.
     - ``test=core_reset`` ends with an ack of ackID 0 that tx0's link model holds across a core reset alone and discards, while the first packet after the reset is sent as ackID 0. With ``+stale_ack_passed`` the link model passes the ack on once that packet is outstanding
     - passes: ``test=core_reset`` passes, and the packet is sent again as ackID 1 and acknowledged. With ``+stale_ack_passed`` the run fails, because the ack frees the packet that the partner never accepted (``make stale-ack-negative``, runs/023-replay-bound-stale-ack.rst). The sign-off bench run at a2c2b29 passed with the case in ``test=core_reset``. The rule still rests on the link layer, since no port marks a core reset alone
   * - R20
     - Clock gating, new load conditions one cycle late. The plan gave the framer's input word, the egress capture, the egress array word, the arbiter's registered requests, the route read data and the reserve copies the valid of the cycle in which each is read as its load condition. A copy register must load in the cycle in which its input is valid, one cycle earlier. With the plan's enables, ``test=cut_through`` delivered no packet, ``test=short`` sent a two-word packet with a zero second word on tx3, an APB read of the route table returned the previous read's data, and a grant named no queue head.
     - serious
     - Each new load condition is the valid at the register's input (the framer's ``transfer``, the egress's ``stage_valid`` and ``xbi_valid``, the request's ``port_req_valid``, ``cfg_rt_ack``, and the reserve write delayed by one cycle).
     - ``test=cut_through``, ``test=short``, ``test=registers``, ``test=shares`` and ``test=workload`` on the gated RTL
     - passes: sign-off bench runs of both levels at 53dd278, and of the partition's sign-off at 46e88e2 (runs/041), with the figures of release 1.3
   * - R21
     - Clock gating, reset in the bench. The bench drives ``rst_n`` low from time zero, so Verilator sees no falling edge and resets a register only at a clock edge. A gated register whose gate stays closed through reset keeps its start value, which is zero. The reserves (reset to 6, 4 and 2), the arbiters' round-robin orders and quiet flags (reset to ones) then start wrong, and ``test=shares``, ``test=maint``, ``test=registers`` and ``test=apb_reset`` failed. Silicon resets them through the asynchronous reset in any case.
     - serious
     - A gated register resets to zero, stored inverted where its value at reset has ones (the orders as ``dest_after`` and ``src_after``, the quiet flag as ``recent``). The reserves and their copies, which must reset to non-zero values, open their gates while ``rst_n`` is low.
     - The locked bench on the gated RTL, and the sign-off gate-level simulation of both levels' final netlists
     - passes at the partition (runs/041, runs/042); at the top every gate-level run of the final netlist passes, and 11 of the 12 runs of the synthesized netlist fail from its second random start, which stays open in the pending list (runs/042)
   * - R22
     - Clock gating, one gate for an indexed array. The plan gave the egress window's ring of 160 registers one gate on ``fetch_end``. Without its enable multiplexers every entry then loaded the new end slot, and ``test=replay`` delivered one packet where two were expected and sent packets 8 and 10 ahead of the retried packet 6. The same holds for every array that the plan listed under one enable (ingress ``next_slot``, egress queue ``link``, ``slot_prio``, the list heads and tails, the arbiters' orders and registered requests).
     - serious
     - Each entry of an indexed array is a group of its own, with a gate whose enable is the array's load condition and the entry's index.
     - ``test=replay`` and ``test=workload`` on the gated RTL
     - passes: sign-off bench runs of both levels at 53dd278 and of the partition at 46e88e2
   * - R23
     - Clock gate enables in scan capture. ``test_mode`` stays high through capture and opens every gate, so a stuck-at fault on a gate's enable logic is not observed by any capture pattern. In release 1.3 the same enable drove a multiplexer that capture tests.
     - minor
     - None. The test enable stays ``test_mode`` or ``scan_en`` as the Clocks, resets and modes section gives it, and capture holds every gate open. The enable logic of the gates is left out of the scan test's coverage, which is written in the Test section.
     - None in the project
     - open, accepted as a limit of the scan test
   * - R24
     - Planned gates named by net. The plan's table named three groups by the net that joins them to another unit (``close_slot`` is the framer's ``slot``, the APB address and data are the bridge's ``reg_addr`` and ``reg_wdata``, the credit ``reserve`` is the register block's ``egress_reserve``), counted the registered requests as 240 registers for 260, and listed ``slot_sent`` (one register for each slot) as gated although it falls in the narrow class.
     - minor
     - The Clock gating section and the generated table of gates name each gate and register by the netlist's instance, and the check reads those names.
     - ``make clock-gating`` and ``make clock-gate-table`` on the final databases
     - the check passes on the partition's final database at 46e88e2 and on the top's scan database, with 0 offenders; the top's final database and the generated table are still open
