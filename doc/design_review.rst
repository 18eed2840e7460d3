Design review
=============

The plan was reviewed against the requirements before design work began. The reviewers had no part in the plan and were given only the requirements and the plan. One looked at ordinary operation, one at limits, errors and mode changes, and one at the budgets. They worked concrete cases through the plan, recomputed its budgets and reported only faults that they could show with a failing case. Every finding was fixed in the plan, and the Specification and Interface chapters describe the fixed design.

The review also recomputed the following and found them consistent: the partition area at 53% utilization (about 963,500 um2 over 1,815,000 um2), the 512x64 SRAM clock-to-output time against the period with capture flip-flops at the pins, the IR drop split as 1.5% for each level, the clock insertion delay of about 4.3 ns against 5.1 ns, the order of packets within a flow, retry on full shares, the response priority and normal ackID assignment.

A second review worked further cases through the design as built. Where a case did not fail, its row gives the reason instead of a fix.

The last two columns name the test or run that covers each finding and its state in the latest run. A row stays open until its run is in place and passes. A later change to the architecture is reviewed in the same way and its findings are added to this table.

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
     - passes: ``test=short`` gave 5.38 Gb/s at 22 slots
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
     - passes: ``test=workload`` gave 5.232 Gb/s at 22 slots; at 20 slots it gave 4.649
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
     - passes: both Murphi models and ``test=replay``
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
     - open: the flat timing script is not written, and no clock tree exists at the top
   * - R11
     - Spine too narrow. About 550 to 680 crossbar wires and about 250 control wires cross the die centerline north to south, against about 860 derated Metal2 and Metal4 tracks in a 300 um spine.
     - serious
     - The spine is at least 400 um wide. The die's north and south strips grow to keep 1.6:1 and hold top logic.
     - Top floorplan with the crossbar placed, and global route with the overflow at the center cut
     - passes at a 672 um spine (no overflow, 51% of Metal2 at the centre cut); a trial at the 400 um minimum overflowed four routing cells
   * - R12
     - Abort after the request left. A two-word packet to a busy egress was requested with the cut bit set and then ended with ``rxN_abort``. The ingress took it out of its queue and freed the slot three cycles later unless a grant came within that window, so the same abort left the egress with ``txN_abort`` or vanished depending on arbitration. The credit loss that a late grant would cause did not occur, because the window covers every grant based on the last request the top saw.
     - minor
     - A packet whose request has been in the ``xbo_req_`` registers stays queued until it is granted and is sent with abort on its last word. Only a packet that was never requested is discarded, and then at once.
     - ``test=abort`` with the abort three edges after the header on an idle fabric and at a busy egress, and the assertions that every grant pops a queue head and brings exactly one first word
     - open: ``test=abort`` still expects a requested packet that ends as aborted at a busy egress to be discarded
   * - R13
     - Retry too late for short packets. With no room for priority 0 and room for priority 1, one-word packets A (priority 0) and B (priority 1) were transferred at edges 0 and 1. The retry for A was loaded at edge 1 and seen by the link layer at edge 2 at the earliest, after B had been taken. The link partner's retry resends A and everything after it, so B was forwarded twice.
     - serious
     - A refused header stops the port. Every word after it is taken and discarded, without a retry pulse or a count, until the link layer pulses ``rxN_restart`` at the start of the resent stream.
     - ``test=shares`` with A and B back to back and a link layer that resends after ``rxN_restart``, checking that every packet leaves exactly once
     - open: the bench's link layer does not yet pulse ``rxN_restart``
   * - R15
     - ackID after a core reset alone. The link partner expects ackID 7 and the egress restarts at 0. After the sweep a maintenance read with hop count 0 gets its response sent as ackID 0. The partner's retry naming 7 fell outside the window, which held only 0, and was ignored and counted. A retry with nothing outstanding would have resynchronised, but the window was not empty, so ackID 0 was never acknowledged and the port hung until the next reset.
     - serious
     - From reset until the first ack inside the window, every retry returns all outstanding packets to their queues and sets the next ackID to the retried one, without being counted as ignored. Until then one packet at a time is outstanding, because the pipeline model showed a later packet that carried the partner's expected ackID being accepted ahead of the retried ones.
     - ``model/egress_messages.m`` with a partner that keeps its ackIDs and an egress that sends before the partner resynchronises (the old rule fails as ``UNSYNCED_RETRY_IGNORED``), ``pipeline_unsynced`` in ``model/egress_pipeline.m``, and a core-reset bench run of the case
     - open: both models pass, the bench run is not written, and ``test=shares``, ``test=replay`` and ``test=abort`` send several packets after reset before any ack and expect the old behaviour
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
     - open: the bench run is not written
