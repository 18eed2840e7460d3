Top level
=========

``swf_top`` joins the four ``swf_port`` partitions (``u_port0`` to ``u_port3``) through a 5 x 5 crossbar of 128-bit words. Sources 0 to 3 are the ingress buffers and destinations 0 to 3 the egress buffers. Number 4 is the maintenance responder on both sides. Beside the crossbar the top holds one output arbiter for each destination with an accept stage behind them, the responder, the packet counters, the register block with its APB slave, and the reset synchronizers. Everything but the APB slave runs on ``clk``.

The ``rxN_`` and ``txN_`` ports go straight to the partitions, which register them at their pins. Every other signal between the top and a partition is registered on both sides, so each such path is one flip-flop to flip-flop wire. ``scan_en``, ``test_mode`` and the scan chains are the only unregistered ones.

.. list-table:: Units
   :header-rows: 1

   * - module
     - contents
   * - ``swf_crossbar``
     - input register of each source (the top's ``xbo_`` input registers), selection by destination tag, output register of each destination (the ``xbi_`` word registers)
   * - ``swf_arbiter``
     - request input registers, the five output arbiters, the accept stage, the grant register, stale-request masks, cut-through holds and idle tracking
   * - ``swf_arbiter_credit``
     - credit count and room of one destination
   * - ``swf_arbiter_pace``
     - pacing count and cut-through hold of one source or destination
   * - ``swf_maint``
     - maintenance responder
   * - ``swf_counters``
     - event input registers and the 35 packet counters
   * - ``swf_regs``
     - register block, route-table access through ``cfg_rt_``, reserve outputs
   * - ``swf_apb_slave``
     - APB protocol and the ``pclk`` half of the bridge
   * - ``swf_apb_bridge``
     - ``clk`` half of the bridge
   * - ``swf_reset_sync``
     - reset synchronizer and reset pipeline

Crossbar
--------

A source presents at most one word per cycle, tagged with its destination (``xbo_dest``). The word is loaded into the source's input register. Each destination then takes the word of the one source whose registered word carries its number, and loads it into its output register, which drives ``xbi_`` of that partition or the responder. The responder's output register also holds the number of the source, which is the port of the response, and the partitions get no source number. A word therefore spends exactly two edges in the top. The arbiters never let two sources send to one destination in the same cycle, and an assertion in ``swf_crossbar`` checks this.

The 128-bit data registers load only with a valid word. Their clocks are gated by ``swf_clock_gate`` (enable ``xbo_valid`` at the inputs and the destination's select at the outputs). The control bits have an asynchronous reset and the data bits have none.

Requests and grants
-------------------

Each source presents one request per destination (slot, priority, word count and cut bit), which is loaded into the top's request registers. From these registers, the room of each destination and the state registers below, one cycle of logic forms the grants and loads the grant register, which is also the ``xbi_grant_`` output register. The decision has three steps.

#. A request of source s for destination d is eligible when it is valid, d has room for its priority (for the responder, also three edges earlier, see Credits and room), s and d are free (neither was granted in the last cycle, nor is paced or held), the request is not stale, and, for a request with the cut bit set, d is idle. Every one of these terms comes from a register, so eligibility is a few gates deep.
#. Each destination offers itself to the eligible request of highest priority. Among equal priorities the round-robin order of the destination decides.
#. Each source accepts the offer of highest priority. Among equal priorities the round-robin order of the source decides. Offers that are not accepted lapse and their destinations stay free for the next cycle.

Both choices are comparison matrices. A candidate wins when it beats every other eligible candidate, and candidate a beats b when a's priority is higher, or when the priorities are equal and a comes before b in the round-robin order. The orders are kept as registered pairwise bits, so each step is one level of pairwise comparison, formed in parallel with eligibility, and one wide AND gate. The grant register holds the accepted pairs, the granted slot, word count and cut bit of each source, and a taken flag for each destination, so the next cycle's decision and the state updates start from registers.

Round-robin order
~~~~~~~~~~~~~~~~~

After destination d grants source w, d's order becomes w+1, w+2, ..., w (modulo 5). After source s accepts destination v, s's order becomes v+1, ..., v. The orders start at 0, 1, 2, 3, 4 after reset. The order bits are written in the cycle after the grant, from the grant register. This is exact, because a granted source or destination takes part in no decision in that cycle.

Schedule
~~~~~~~~

A grant loaded into the grant register at edge G reaches the partition's input register at edge G+1. Word k of the packet is in the partition's ``xbo_`` output register at edge G+4+k and in the crossbar input register at edge G+5+k. The responder as a source keeps the same schedule. The top therefore knows, at the grant, the cycles in which a packet of known length crosses.

Pacing
~~~~~~

After a packet of L words the source and the destination each stay unused for L cycles at the crossbar input register, so the next word 0 is loaded at edge G+5+2L at the earliest and the next grant can come at G+2L. A granted source or destination is therefore blocked for the decisions at edges G+1 to G+2L-1. Edge G+1 is blocked by the grant register itself. For the later edges the pacing count is loaded with 2L-2 at edge G+1 and counts down, and a registered free flag marks the count as zero.

The table follows one destination d fed by two sources A and B with queues of one-word packets of equal priority.

.. list-table:: Back-to-back one-word grants to one destination
   :header-rows: 1

   * - edge
     - grant register
     - d at the decision of this edge
     - crossbar input register
   * - G
     - A to d
     - free
     -
   * - G+1
     -
     - taken (grant register)
     -
   * - G+2
     - B to d
     - free
     -
   * - G+3
     -
     - taken
     -
   * - G+4
     - A to d
     - free (A's next request seen since G+3)
     -
   * - G+5
     -
     - taken
     - A, word 0
   * - G+6
     - B to d
     - free
     -
   * - G+7
     -
     - taken
     - B, word 0

A packet of L words occupies the destination for 2L cycles (L words and L idle cycles), so back-to-back grants deliver L/2L = 0.5 words per cycle to each destination for every packet length, one-word packets included. Line rate is 0.34 words per cycle. The same holds for a source sending to several destinations. A single source sending one-word packets to a single destination gets one packet every 6 cycles (0.17 words per cycle, about 2.5 Gb/s), as measured by ``test=cut_through`` of the RTL freeze, because the ingress withholds the request for two cycles after a grant and the arbiter ignores the stale request for three grant decisions (see the next section). Under uniform traffic each destination is fed by several sources, and the 0.5 holds.

Stale requests
~~~~~~~~~~~~~~

The partition removes a granted request from its ``xbo_req_`` registers after edge G+2, so the top's request registers still hold it after edges G, G+1 and G+2. The pair (s, d) must not be granted again at edges G+1, G+2 and G+3. At G+1 the grant register blocks s and d. For G+2 and G+3 the pair's mask bit is set from the grant register at G+1 and again from itself at G+2. The mask covers the pair and not only the slot, which costs at most one cycle when a higher-priority packet has taken the request's place, and it makes a second grant of one slot impossible. Longer packets are blocked by pacing anyway. An assertion in ``swf_arbiter`` checks that no source and no destination appears in two grants of one cycle.

Cut-through
~~~~~~~~~~~

A request with the cut bit set is granted only when its destination is idle. A destination is idle when its egress reports ``xbo_idle`` in the top's input register, no grant to it is in flight, and no packet is being delivered to it. The last two are a quiet timer, loaded with 11 at edge G+1 after every grant to the destination and counted down, together with the cut-through hold below. The value follows from the requirement on ``xbo_idle`` in the last section. Word 0 reaches the partition's ``xbi_`` input register at edge G+7, ``xbo_idle`` is low in the partition's output register by G+11 and in the top's input register by G+12, so the first decision that may trust it is at G+13, which is G+2+11.

A cut-through grant holds its source and destination until the top sees the packet's last word (``eop``) in the crossbar input register. The word count is not known at the grant, so the top counts the words of the packet from ``sop`` to ``eop``. Words of the source's earlier packets can still arrive in the first four cycles after the grant, so the hold ignores the source's words loaded before edge G+5, where word 0 of the held packet is due. When ``eop`` is loaded at edge E the hold ends at E+1 and the pacing count is loaded with max(0, L-6). The next word of that source or destination is then at least L cycles after ``eop``, because a grant at E+2+c puts word 0 at E+7+c.

Credits and room
~~~~~~~~~~~~~~~~

Each destination has a credit count, the number of its free slots as seen by the top. It starts at ``SLOTS`` for the ports and at 1 for the responder, which has room for one request. The count is taken at every grant, from the grant register, and given back on every ``xbo_credit`` pulse (or the responder's credit pulse). Priority p has room at a port while the count exceeds R(p+1) of ``EGRESS_RESERVE``, with R4 = 0, and at the responder while the count is above zero. The room bits are registered, and the same value is loaded into one ``xbi_room`` output register for each partition (bit 4d+p). A grant at G is counted in the room used by the decision at G+2, and d takes no decision at G+1.

An ingress raises a request only for room that it has seen, and the room bits reach the top's request registers through three registers: the partition's ``xbi_room`` input register, its ``xbo_req_`` output register and the top's request register. The responder's request is therefore eligible only while its priority also had room at its destination three edges before the decision, which a three-stage copy of the ports' room bits (``ingress_room``) gives. After a credit, a waiting response and a waiting ingress packet become eligible at the same decision, and priority and round-robin order choose between them. The room of the decision itself still applies to both.

Maintenance responder
---------------------

The responder is destination 4 and source 4. It takes one request at a time, which matches its credit of 1. A request's first word gives the priority, srcID, ttype, size, srcTID and the register address ``{config_offset, wdptr, 2'b00}``, and the crossbar output register gives the port it came from. A write takes its value from bytes 10 to 13 when wdptr is 0 (bits 47:16 of the first word) and from bytes 14 to 17 when it is 1 (bits 15:0 of the first word and bits 127:112 of the second). The upper half of the value is loaded with the first word, and the lower half with the first word or, for wdptr 1, again with the second. Words after the second are ignored. A request that ends with ``abort`` is discarded without a response, and its credit is returned.

A request whose size is not 8, a write of one word (whatever its wdptr), a ttype other than 0 or 1, or an address that maps no register gets an error response. Otherwise the responder reads or writes the register through the register block. The response goes to the port of the request at priority min(p+1, 3), with destID the request's srcID, srcID the device ID from ``BASE_DEVICE_ID``, ttype 2 for a read and 3 otherwise, status 0 or 7, the srcTID and hop count 255. A read response that is done has two words (18 bytes, ``mod`` 2 on the second) and carries the value in the half of the payload double word that the request's wdptr selects, with 0 in the other half. Every other response is the 10-byte header alone, one word with ``mod`` 10.

The response waits in a buffer of its own, and the credit is returned when the request moves into it, so the next request can arrive while the response waits for its grant. The responder requests its destination with the cut bit clear and a word count of 1 or 2, drops the request at the edge after its grant, and drives word 0 into its crossbar input register at G+5.

.. list-table:: Responder events
   :header-rows: 1

   * - counter
     - counted when
   * - ``MAINT_COUNT_0``
     - a complete request without abort is taken
   * - ``MAINT_COUNT_1``
     - the last word of a response is loaded into the crossbar input register
   * - ``MAINT_COUNT_2``
     - as ``MAINT_COUNT_1``, for a response with status 7

Packet counters
---------------

The ``evt_pulse`` outputs of the partitions are loaded into input registers, and each register bit increments one 32-bit wrapping counter (``COUNT_N_k``). The responder's three events drive ``MAINT_COUNT_0`` to ``MAINT_COUNT_2``. A write of 1 to ``CONTROL`` bit 0 clears all 35 counters in one cycle, and an event of that cycle is lost. Each counter has its own clock gate, enabled by its event or the clear.

Register block
--------------

The register block serves one access at a time from two requesters, the ``clk`` half of the APB bridge and the responder. When both are waiting, the APB access is taken first. An APB write and a maintenance write to one register in the same cycle therefore leave the maintenance value. A requester holds its request until the block returns a one-cycle done, with read data and an error flag.

An access is loaded into the block's address and data registers at one edge, decoded and carried out at the next, and completed with done in the cycle after. Route-table entries (``ROUTE_N_D``) are reached through partition N's ``cfg_rt_`` port. The block raises ``cfg_rt_req`` with the write flag, destID and data, holds them until ``cfg_rt_ack`` is in its input register, then lowers the request and completes the access with ``cfg_rt_rdata``. A partition serves no ``cfg_rt_`` access before its sweep has ended, so an access during the sweep waits in the block, with ``apb_pready`` low or the maintenance response delayed, and is carried out after the sweep. The request is low for at least two cycles between two accesses.

``INGRESS_RESERVE`` is loaded into one ``cfg_reserve`` output register for each partition, and ``STATUS`` reads the four ``cfg_swept`` input registers. The address map is given in the interface chapter.

APB slave and bridge
--------------------

The slave runs on ``pclk`` and follows APB3 with wait states. An access starts in its access phase (``apb_psel`` and ``apb_penable`` high). The slave then loads the address, write flag and write data into ``pclk`` flip-flops, which have no reset and stay unchanged while the request is open, and lowers the active-low request ``request_n``. The ``clk`` half sees the request through a synchronizer, copies the held address and data, performs the access in the register block, loads the read data and error flag, and raises ``ack``. The slave sees ``ack`` through a synchronizer, loads ``apb_prdata`` and ``apb_pslverr`` and raises ``apb_pready`` for one cycle, all from flip-flops, and raises ``request_n``. The ``clk`` half then lowers ``ack`` and marks itself idle. A new access starts only while the synchronized ``idle`` is high and the synchronized ``ack`` is low. A read of a plain register completes about eight ``pclk`` cycles after ``apb_psel`` rises.

.. list-table:: Bridge crossings
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - ``request_n``
     - ``pclk`` flip-flop
     - ``clk``
     - synchronizer
   * - held address, write flag and data
     - ``pclk`` flip-flops
     - ``clk``
     - held while ``request_n`` is low, copied after it is seen low
   * - ``ack``, ``idle``, ``core_reset``
     - ``clk`` flip-flops
     - ``pclk``
     - synchronizer each
   * - read data and error flag
     - ``clk`` flip-flops
     - ``pclk``
     - held while ``ack`` is high, loaded after it is seen high

Resets in the bridge
~~~~~~~~~~~~~~~~~~~~

``core_reset`` is a ``clk`` flip-flop that the core reset sets and the first edge after the reset clears. While its synchronized copy is high, a new access completes at once with ``apb_pslverr`` and read data 0, and an open access is completed the same way and its request withdrawn. The ``clk`` half's read data and error flag have no reset and load only when an access completes, so a core reset never changes them while the slave may load them. An access whose ``ack`` was already on its way when the core entered reset therefore completes either with its own result or with ``apb_pslverr`` and read data 0, depending on which synchronized signal the slave sees first.

The core half acts on a request only after it has seen ``request_n`` high since its last access or its reset. The ``request_n`` synchronizer resets to 0, which reads as a request, so a request that was open when the core was reset is never carried out after the reset ends.

``presetn`` sets ``request_n`` at once. An access that the ``clk`` half has not yet seen is never carried out. One that it has already copied is completed, and its ``ack`` is dropped when the request is seen withdrawn. The ``clk`` half sees the withdrawn request within three ``clk`` cycles, so only an access copied before that is carried out. On the ``pclk`` side the synchronized ``idle`` resets to 0, so the first access after ``presetn`` rises waits with ``apb_pready`` low until the ``clk`` half is idle, and the synchronized ``core_reset`` resets to 0, so that access is not refused while the synchronizer refills. The ``clk`` half needs no copy of ``presetn``, because the withdrawn request carries the APB reset across.

Resets and test mode
--------------------

``rst_n`` passes through a two-stage synchronizer (asynchronous assertion, release on ``clk``) and a three-stage reset pipeline. The last stage has one flip-flop for each partition and one for the top, so the partitions and the top leave reset at the same edge. The pipeline stages are cleared by the synchronizer's output, so the assertion is asynchronous everywhere. ``presetn`` passes through its own two-stage synchronizer on ``pclk``.

.. list-table:: Core reset release (edges of ``clk`` after ``rst_n`` rises)
   :header-rows: 1

   * - edge
     - loaded with 1
   * - 1
     - first synchronizer stage
   * - 2
     - second synchronizer stage
   * - 3
     - first pipeline stage
   * - 4
     - second pipeline stage
   * - 5
     - last pipeline stage, which drives the partitions' ``rst_n`` and the top's core reset
   * - 6
     - first edge at which any core flip-flop leaves its reset value

With ``test_mode`` high, every synchronized reset and the clear of the pipeline stages are replaced by ``rst_n`` or ``presetn`` directly. ``test_mode`` or ``scan_en`` also opens every clock gate through its test enable. ``scan_in`` and ``scan_out`` bits 10p+9 to 10p are partition p's chains, and bits 48:40, the top's own chains, are tied to 0 until scan insertion.

Requirements on the partitions
------------------------------

The top relies on the following behaviour of ``swf_port``, beyond the partition ports in the interface chapter.

* ``xbo_idle`` is low in the partition's output register no later than four edges after the edge that loads the first word of a packet into the ``xbi_`` input register, and stays low while the egress holds that packet.
* Word k of a packet granted with its word count is in the ``xbo_`` output register at edge G+4+k exactly. Word 0 of a cut-through packet is there at G+4 exactly, and its later words may have gaps.
* The partition serves one route-table access for each rising edge of ``cfg_rt_req`` and answers it with one ``cfg_rt_ack`` pulse.
* A request carries a word count from 1 to 18 whenever its cut bit is clear.
