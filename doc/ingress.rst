Port partition ingress
======================

The receive half of ``swf_port`` takes packets from the link layer on ``rx_``, stores them in the ingress buffer and offers them to the crossbar. It consists of the framer (``swf_framer``), the route lookup (``swf_route``) and the ingress buffer (``swf_ingress`` with ``swf_ingress_slots`` and ``swf_ingress_queues``). The egress buffer is described in its own chapter. ``swf_port`` instantiates the four units and holds the boundary registers. It has no parameters and no port number inside, so one hardened partition serves all four ports.

Framer
------

Every transferred ``rx_`` word is loaded into the framer input register and is parsed in the following cycle, whatever the state of the array. Parsing never stalls, so every header is decided exactly one cycle after its transfer. The parsed word is written into the ingress array in the same cycle or, when the array is busy with a read or older words are still waiting, placed in a two-entry skid register and written in a later cycle. Words leave the skid register in order.

At a header the framer decides in this order:

#. A header with ``eop`` and ``abort`` together is discarded and counted as aborted.
#. A header with tt other than 0 is discarded and counted as dropped.
#. A header of priority p is accepted while the free slot count exceeds R(p+1) from ``cfg_reserve`` (R4 is 0), and takes the lowest free slot. Otherwise ``rx_retry`` is loaded at the first edge after the transfer and is high for that one cycle, and the rest of the packet is discarded.

A refused header also sets the retry stop, under which the framer treats every parsed word as if it had not been transferred. It allocates nothing, raises no ``rx_retry`` pulse, counts no event and closes the refused packet without a count. ``rx_restart`` is registered beside the input register and ends the stop in the parse cycle of a word transferred in the same cycle as the pulse, so that word is parsed normally. The stop register has an asynchronous reset, so a core reset ends it.

A maintenance request (ftype 8, ttype 0 or 1) with hop count 0 is sent to destination 4 without a route lookup. With a higher hop count the count in bits 79:72 is decremented before the header is written, and the packet is routed by its destID. Every other accepted header is routed by its destID.

A packet ends at its ``eop`` word. It ends as aborted when that word carries ``abort`` or when a ``sop`` arrives while it is open. On its 19th word it is ended after 18 words as aborted, counted as dropped, and its remaining words are discarded. Only an accepted packet is counted at its 19th word. A word with ``sop`` low outside a packet is discarded without a count.

``rx_ready`` is a register. It is low during reset and the route table sweep, in the cycle in which a ``cfg_`` table access uses the route SRAM, and in the read cycles of a complete packet, except the first. Otherwise it is high while the skid register and the input register together hold at most one word that is not yet written. This bound keeps the skid register from overflowing even when the next two cycles are read cycles that could not be foreseen, such as the first read after a grant.

Route lookup
------------

The route table is one 256x16 SRAM addressed by the destID. A header is looked up in its parse cycle and the entry is captured in flip-flops at the SRAM pins two edges after the header transfer. Entry bits 3:0 name the port, and values 4 to 15 mark the destID unroutable. An unroutable packet is still written into its slot, which is released once its last word has been written, and it is counted as dropped.

After every core reset a sweep writes 16'h000F into all 256 entries, one per cycle, and ``cfg_swept`` rises with the last write. No ``cfg_`` access is served before that.

A ``cfg_`` access is chosen one cycle ahead of the cycle in which it uses the SRAM, so that ``rx_ready`` can be low in that cycle. A header lookup that falls into it is done in the next cycle, which the low ``rx_ready`` keeps free of another header, and its request appears one cycle later than in the table below. ``cfg_rt_ack`` and ``cfg_rt_rdata`` are loaded four edges after ``cfg_rt_req`` is loaded into its input register. An access is served once. The next one is served after ``cfg_rt_req`` has been seen low in the input register.

Ingress buffer
--------------

Two 512x64 single-port SRAMs are addressed together as one 512x128 array. Slot s holds words 0 to 17 of a packet at rows 18s to 18s+17, so 28 slots use 504 rows. A read for the crossbar always takes the array ahead of a write.

Each slot has state and a descriptor in flip-flops.

.. list-table:: Slot state
   :header-rows: 1

   * - field
     - set when
   * - used
     - the slot is allocated at a header
   * - words, mod, aborted
     - the framer ends the packet
   * - complete
     - at the second edge after the last write of the packet, or its end marker, passes the array port
   * - discard
     - the packet is unroutable, or aborted before any grant

A slot is freed when the read of its last word is issued, or when it is both complete and marked discard (one such slot per cycle). The allocator chooses the next free slot a cycle ahead, and the free count used for the share rule follows the allocator's view exactly. A slot freed by a read therefore counts as free for a header transferred at or after the edge before the one that loads its last word into the ``xbo_`` output register.

Queues and requests
~~~~~~~~~~~~~~~~~~~

Accepted packets wait in one queue per destination and priority, 20 in all. A queue is a linked list of slot numbers in flip-flops, with a head, a tail and a next pointer per slot, so the oldest packet of each queue is always at its head. A packet joins its queue in the cycle after its route entry is captured. Queues are joined in header order.

The request for destination d is recomputed every cycle. It names the head of the highest-priority queue of d whose priority has room in ``xbi_room``. A packet that joins an empty queue is requested in the same cycle. Each queue head carries its word count and complete flag in registers, so the request needs no lookup across all slots. The cut bit is set while the head is not complete, and it falls in the register three edges after the transfer of the last word when that word is written at once.

A grant names a destination and a slot. The slot is always the head of one queue of that destination, because the top never grants a source twice for one destination before it sees the request change. The grant takes the slot out of its queue and starts the reader. The new head's word count is loaded in the following cycle, so the request for d is withheld in the grant cycle and the next. The request registers therefore show nothing for d after edges G+2 and G+3, and the next request for d can appear after edge G+4.

Reads
~~~~~

The reader issues one read per cycle. For a packet that is complete when the grant is registered it reads word k in the k-th cycle after the grant without a gap, so word k is in the ``xbo_`` output register after edge G+4+k. A packet that is not yet complete is read as far as it has been written. Its word 0 is also at G+4 when the header was written by edge G+1, which holds unless reads of the same source held the header in the skid register. The eop of such a word is taken from the write. Word 17 is read only once the packet is complete, because only then is it known whether a 19th word follows. When a packet is ended by a ``sop`` after all its stored words have been sent, the reader sends one more word with ``eop`` and ``abort``, whose data is not defined.

Read data is captured in flip-flops at the SRAM pins and then loaded into the ``xbo_`` output register with the word's destination, ``sop``, ``eop``, ``mod`` and ``abort``. ``mod`` is 0 on every word but the last.

Aborted packets
~~~~~~~~~~~~~~~

A packet that ends as aborted before any grant is taken out of its queue in the next cycle. It is always the tail of that queue, because later headers join later. Its request is withheld in that cycle, and the slot is held for three more cycles, because a grant based on the request that the top saw last can still arrive. If one does, the packet is read and sent with ``abort`` on its last word, like a packet that was granted before its end was seen. Otherwise the slot is marked discard and released. A packet that ends as aborted before it joins its queue never joins it.

Cut-through timing
------------------

The header is transferred into the framer input register at edge 0. With an idle array and no table access, the registers along the path are loaded as follows.

.. list-table:: Ingress pipeline
   :header-rows: 1

   * - edge
     - register loaded
   * - 0
     - framer input register
   * - 1
     - route SRAM samples the lookup, ingress array samples the write of word 0, ``rx_retry`` and event registers
   * - 2
     - route entry in the capture flip-flops
   * - 3
     - request in the ``xbo_req_`` registers
   * - G
     - grant register in the top
   * - G+1
     - grant in the ``xbi_grant_`` input registers
   * - G+2
     - ingress array samples the read of word 0, request for that destination gone from ``xbo_req_``
   * - G+3
     - word 0 in the capture flip-flops at the SRAM pins
   * - G+4+k
     - word k in the ``xbo_`` output register

Boundary registers
------------------

Every ``xbo_``, ``xbi_``, ``cfg_`` and ``evt_`` signal passes a register in ``swf_port`` or in the unit that drives or receives it.

.. list-table:: Boundary registers
   :header-rows: 1

   * - signals
     - register
   * - ``rx_data``, ``rx_valid``, ``rx_sop``, ``rx_eop``, ``rx_mod``, ``rx_abort``
     - framer input register
   * - ``rx_ready``, ``rx_retry``
     - framer
   * - ``xbo_valid``, ``xbo_dest``, ``xbo_sop``, ``xbo_eop``, ``xbo_mod``, ``xbo_abort``, ``xbo_data``
     - ingress output register
   * - ``xbo_req_valid``, ``xbo_req_slot``, ``xbo_req_prio``, ``xbo_req_words``, ``xbo_req_cut``
     - request registers in ``swf_ingress_queues``
   * - ``xbo_credit``, ``xbo_idle``, ``evt_pulse``
     - ``swf_port``
   * - ``xbi_`` and ``cfg_`` inputs
     - ``swf_port``, whose ``xbi_`` word register feeds the egress
   * - ``cfg_rt_ack``, ``cfg_rt_rdata``, ``cfg_swept``
     - route lookup

Events
------

Every pulse is registered once in ``swf_port`` before ``evt_pulse``.

.. list-table:: Event pulses of the ingress side
   :header-rows: 1

   * - bit
     - source
     - cycle
   * - 0 received
     - framer
     - parse cycle of every transferred header outside a retry stop, refused ones included
   * - 1 retried
     - framer
     - parse cycle of a refused header
   * - 2 dropped
     - route lookup stage or framer
     - when the route entry or tt marks the packet unroutable, or at the 19th word
   * - 3 forwarded
     - reader
     - when the read of the last word is issued
   * - 6 aborted
     - framer
     - parse cycle of the word with ``rx_abort`` or of the early ``sop`` that ends the packet

A header with tt other than 0 is counted in the route lookup stage, two cycles after its parse, so that it never meets an unroutable drop in one cycle. A ``sop`` that ends an open packet and is itself a one-word aborted packet ends two packets at once. The second count is then delayed by one cycle.
