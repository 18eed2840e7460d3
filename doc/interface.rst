Interface
=========

Sablefish-SWF connects the four link layers of a Serial RapidIO switch. Each link layer hands received packets to the fabric on its ``rxN_`` port and takes packets for transmission from its ``txN_`` port. A host reaches the registers and the route tables over APB. Every port of ``swf_top`` is sampled or launched on the rising edge of ``clk``, except the APB ports, which use ``pclk``.

This chapter gives what is seen at the ports and registers of ``swf_top``, and the ports between ``swf_top`` and its four ``swf_port`` partitions. Cycle counts are in ``clk`` cycles.

Packets
-------

A packet is carried as 1 to 18 words of 128 bits. Every packet of 1 to 18 words is carried, whatever the ``mod`` of its last word. Bytes are numbered from the most significant end, so byte 0 of a word is ``data[127:120]``. The link layer removes the CRC on receive and appends it on transmit. The fabric rewrites the ackID of every packet on transmit and the hop count of a forwarded maintenance request.

The first word of every packet starts with the physical and transport header.

.. list-table:: Header fields of the first word
   :header-rows: 1

   * - bits
     - field
     - use in the fabric
   * - 127:123
     - ackID
     - ignored on receive, assigned by the egress on transmit
   * - 122:120
     - reserved
     - carried unchanged, 0 in a response of the responder
   * - 119:118
     - prio
     - priority 0 (lowest) to 3
   * - 117:116
     - tt
     - must be 0 (8-bit device IDs); other values are dropped as unroutable
   * - 115:112
     - ftype
     - 8 marks a maintenance packet
   * - 111:104
     - destID
     - route table index
   * - 103:96
     - srcID
     - carried unchanged

A maintenance packet (ftype 8) continues in the same word.

.. list-table:: Maintenance fields of the first word
   :header-rows: 1

   * - bits
     - request field
     - response field
   * - 95:92
     - ttype (0 read, 1 write)
     - ttype (2 read response, 3 write response)
   * - 91:88
     - rdsize or wrsize, which must be 8 (four bytes)
     - status (0 done, 7 error)
   * - 87:80
     - srcTID
     - targetTID (the request's srcTID)
   * - 79:72
     - hop_count
     - hop_count, set to 255
   * - 71:51
     - config_offset (double-word address)
     - 0
   * - 50
     - wdptr (0 selects bytes 0 to 3 of the double word, 1 selects bytes 4 to 7)
     - 0
   * - 49:48
     - 0
     - 0
   * - 47:0
     - payload bytes 10 to 15 of a write request
     - payload bytes 10 to 15 of a done read response, otherwise 0

The register byte address of a maintenance access is ``{config_offset, wdptr, 2'b00}``. The header takes bytes 0 to 9, and the payload double word of a write request or of a done read response follows it at once in bytes 10 to 17 (bits 47:0 of the first word and bits 127:112 of the second), as in the RapidIO Interconnect Specification, Part 1: Input/Output Logical Specification. The 32-bit register value is in bytes 10 to 13 when wdptr is 0 and in bytes 14 to 17 when wdptr is 1. The other half of the double word is ignored in a write request and is 0 in a read response. The lengths below do not count the CRC.

.. list-table:: Maintenance packet lengths
   :header-rows: 1

   * - packet
     - bytes
     - words
     - ``mod`` of the last word
   * - read request
     - 10
     - 1
     - 10
   * - write request
     - 18
     - 2
     - 2
   * - read response, done
     - 18
     - 2
     - 2
   * - write response, and every error response
     - 10
     - 1
     - 10

Link receive port
-----------------

.. list-table:: ``rxN_`` ports (N is 0 to 3)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``rxN_data``
     - in
     - 128
     - packet word
   * - ``rxN_valid``
     - in
     - 1
     - a word is offered
   * - ``rxN_ready``
     - out
     - 1
     - the fabric takes the word
   * - ``rxN_sop``
     - in
     - 1
     - first word of a packet
   * - ``rxN_eop``
     - in
     - 1
     - last word of a packet
   * - ``rxN_mod``
     - in
     - 4
     - valid bytes in the last word, 0 meaning 16; read with ``rxN_eop``
   * - ``rxN_abort``
     - in
     - 1
     - discard the packet (CRC or link error); read with ``rxN_eop``
   * - ``rxN_retry``
     - out
     - 1
     - one-cycle pulse that refuses a packet
   * - ``rxN_restart``
     - in
     - 1
     - one-cycle pulse, the resent stream after a refused packet begins

A word is transferred at a rising edge where both ``rxN_valid`` and ``rxN_ready`` are high. ``rxN_ready`` does not depend on ``rxN_valid``. The link layer keeps a word, and its sideband, stable while it is offered and not taken. A one-word packet has ``sop`` and ``eop`` together. A word with ``sop`` low outside a packet is discarded. A ``sop`` inside a packet ends the open packet as aborted and starts a new one. A packet of more than 18 words is discarded when its 19th word arrives, and counted as dropped.

The fabric decides at the header whether to take a packet. A packet of priority p is taken only while the ingress buffer's free slots exceed the reserve for the priorities above p (``INGRESS_RESERVE``). A refused packet gets exactly one ``rxN_retry`` pulse. When its header is transferred at edge T, ``rxN_retry`` is loaded at edge T + 1 and is seen high by the link layer at edge T + 2 and at no other edge, so each pulse names exactly one header. A header without a pulse at edge T + 2 has been taken, and the link layer may acknowledge its packet unless the packet is discarded for one of the reasons given below.

A refused packet stops the port, because the link partner resends the refused packet and every packet after it. Every word transferred from edge T + 1 on is taken and discarded, the rest of the refused packet included. The packets discarded in this way get no retry pulse and are counted by no packet counter. The stop ends when the link layer pulses ``rxN_restart`` for one cycle. A word transferred at the edge that samples the pulse, or later, belongs to the resent stream and is taken normally, so it may start a new stop. ``rxN_restart`` outside a stop is ignored. The link layer must meet the following rules.

.. list-table:: Rules for the link layer and its partner in a retry stop
   :header-rows: 1

   * - rule
     - reason
   * - The pulse is sampled at edge T + 2 or later, and at or before the first word of the resent stream.
     - A pulse at edge T + 1 ends the stop before it has discarded anything.
   * - The pulse is sampled only after the last word of the old stream has been transferred. A word of the old stream that is offered while ``rxN_ready`` is low stays offered until it is transferred, and the pulse waits for it.
     - A word transferred with or after the pulse is taken as part of the resent stream.
   * - After a core reset of the fabric during a stop, the link layer itself discards the old stream until its partner's restart-from-retry, and passes only the resent stream.
     - The core reset ends the stop, so after the sweep the fabric takes every word as new.
   * - After a retry, the link partner sends first the packet of highest priority among all that it holds, resent or not yet sent, as RapidIO allows.
     - A packet behind a refused one is discarded by the stop, whatever its priority.

The stop also discards every packet of higher priority behind the refused one. Such a packet enters only when the link partner resends it ahead of the refused one, as the fabric's own egress does (see Link transmit port). A partner that resends in the original order sends the refused packet first, and while the ingress has no room for its priority it is refused again on every round, and every packet behind it is discarded again. A refused priority-0 packet can then hold back a priority-1 packet for good. This happens when the ingress's priority-0 slots hold packets for an egress whose partner retries priority 0 until it has accepted a priority-1 packet, and the packet held back is the one that it waits for.

A packet with ``rxN_abort`` on its last word is discarded without a retry pulse, unless it is granted before its slot is freed. A packet is requested as soon as its route is known and its destination has room for its priority, so a cut-through request can reach the top before the packet ends as aborted. The slot of such a packet is therefore held for three cycles after its end, which covers every grant based on a request that the top can still see. A packet granted in that window leaves its egress with ``txN_abort`` on its last word. Otherwise its slot is freed and it never leaves. A packet that the route table marks unroutable is discarded and counted as dropped, also without a retry pulse. The share is decided at the header before the route is known, so a packet that finds no room is refused with a retry pulse whether or not its destID is routable, and is then not counted as dropped. A packet with tt other than 0, and a one-word packet with ``rxN_abort``, are discarded without the share check and never get a retry pulse.

``rxN_ready`` is low while the logic behind the port is in reset and for the 256 cycles of the route table sweep after every core reset. It may also be low in a cycle in which the ingress array is read for the crossbar or the route table is accessed from the registers. It is otherwise high while the two-word skid register behind the input register has room.

Link transmit port
------------------

.. list-table:: ``txN_`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``txN_data``
     - out
     - 128
     - packet word, with the assigned ackID in bits 127:123 of the first word
   * - ``txN_valid``
     - out
     - 1
     - a word is offered
   * - ``txN_ready``
     - in
     - 1
     - the link layer takes the word
   * - ``txN_sop``
     - out
     - 1
     - first word
   * - ``txN_eop``
     - out
     - 1
     - last word
   * - ``txN_mod``
     - out
     - 4
     - valid bytes in the last word, 0 meaning 16
   * - ``txN_abort``
     - out
     - 1
     - with ``txN_eop``, the link layer must discard the packet
   * - ``txN_ack``
     - in
     - 1
     - one-cycle pulse, the link partner accepted the packet ``txN_ack_id``
   * - ``txN_ack_id``
     - in
     - 5
     - ackID of the accepted packet
   * - ``txN_retry``
     - in
     - 1
     - one-cycle pulse, the link partner asks for replay from ``txN_retry_id``
   * - ``txN_retry_id``
     - in
     - 5
     - ackID of the first packet to send again

A word is transferred at a rising edge where ``txN_valid`` and ``txN_ready`` are both high. ``txN_valid`` does not depend on ``txN_ready``, and the word is held stable until taken. Words of one packet may have gaps between them. Packets of one priority from one ingress to one egress leave in the order in which their headers arrived, and a packet of higher priority may pass one of lower priority.

The egress assigns ackIDs from 0 to 31 and back to 0 in transmission order, starting from 0 after a core reset, and writes each into the header before the packet's first word is offered. A packet keeps its slot from its first transmission until it is acknowledged. The window holds the packets whose last word has been transferred and which are not yet acknowledged, from the oldest up to the newest, in ackID order. It never holds more than ``SLOTS`` packets, so with ``SLOTS`` below 32 transmission never waits for it.

* ``txN_ack`` with an ackID inside the window frees every packet of the window from the oldest up to and including that ackID, in ackID order, with one ``xbo_credit`` pulse for each.
* ``txN_retry`` with an ackID inside the window leaves the packets before that ackID in the window, returns that packet and every later one to their priority queues in their original order, and sets the next ackID to the retried one. Sending resumes with the highest-priority waiting packet, which need not be the retried one.
* From a retry inside the window until it takes effect, the window ends before the retried ackID, and a later ack or retry is checked against that shorter window.
* A retry takes effect once no packet is being sent. A packet is being sent from the cycle its first word is offered until its last word is transferred, and a packet that was being sent when the retry arrived counts as sent and is returned to its queue if the retry covers it.
* ``txN_retry`` while the window is empty sets the next ackID to ``txN_retry_id``. Packets already fetched but not yet offered are returned to their queues and get new ackIDs. A retry that names the ackID that is already next changes nothing and is not counted.
* From a core reset until the first ``txN_ack`` inside the window, the egress is unsynchronised. In that state every ``txN_retry`` returns all outstanding packets to their queues in their original order and sets the next ackID to ``txN_retry_id``, whatever the window holds, and is not counted as ignored. A retry that names the ackID already next while nothing is outstanding still changes nothing. In that state a packet is offered only while no other packet is being sent or outstanding, so at most one packet is outstanding until the first ack. A later packet whose ackID happened to be the one that the partner expects can therefore never be accepted ahead of the packets that a retry returns.
* An ack or retry naming a packet that has been fetched but whose last word has not been transferred is outside the window.
* ``txN_ack`` with an ackID outside the window, and, once the egress is synchronised, ``txN_retry`` with an ackID outside a window that is not empty, change nothing and are counted as ignored.
* ``txN_ack`` and ``txN_retry`` in the same cycle are taken as the ack followed by the retry. If both are ignored, the two ``ignored`` events are counted in consecutive cycles, as given with the packet counters.

After the link partner has sent a retry, it accepts no packet until the resent stream begins, as RapidIO requires of a receiver. The egress does not rely on this. While it is synchronised, a packet sent after the retried one carries a later ackID than the partner expects, and while it is unsynchronised at most one packet is outstanding.

A partner may retry every packet of priority 0 for a long time, for example while its own priority-0 share stays full, and the packets of priority 1 to 3 must still leave. They leave in rounds. After each retry of a priority-0 packet the egress sends the waiting packets of priority 1 to 3 with the ackIDs that the partner expects, and then the priority-0 packet again, which the partner retries again. The bound on this drain is derived for the partner of ``tx1`` in ``test=replay``, which retries every priority-0 packet that carries the ackID it expects and acknowledges every other one, 2 to 6 cycles after its last word, with ``txN_ready`` high and packets of 1 to 6 words. A packet of L words stays on ``tx1`` for at most 2L + 1 = 13 cycles, because a crossbar arrival of L words keeps the egress array from reads for at most L cycles, after which the pacing leaves L cycles free, and the next header follows one cycle later. A round without a packet of priority 1 to 3 lasts at most 60 cycles: 23 for the requeue walk (``SLOTS`` + 1), 4 until the first word is in the ``tx_`` output register, 13 for the priority-0 packet, 7 until the retry is in the egress's input register and 13 for a packet that started before that. Each packet of priority 1 to 3 in a round adds at most 13 cycles. A round sends every packet of priority 1 to 3 that the egress holds when it begins. Whenever the egress holds none, it has room for all of them, since priority 0 never takes the 6 slots that ``EGRESS_RESERVE`` keeps for priorities 1 to 3 at its reset value, so a waiting packet reaches the egress within a round and is sent in the next. At least one waiting packet is therefore acknowledged in every two rounds. When traffic stops with N packets of priority 1 to 3 not yet acknowledged, in the link model, an ingress or the egress, the last of them is acknowledged within (2N + 1) x 60 + 13N = 133N + 60 cycles.

A packet that passed through the fabric by cut-through and ended with ``rxN_abort`` leaves with ``txN_abort`` on its last word. It is freed without an ackID, so the next packet reuses the ackID written into its header.

APB port
--------

.. list-table:: APB ports, on ``pclk``
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``apb_paddr``
     - in
     - 16
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
   * - ``apb_pwdata``
     - in
     - 32
   * - ``apb_prdata``
     - out
     - 32
   * - ``apb_pready``
     - out
     - 1
   * - ``apb_pslverr``
     - out
     - 1

The slave follows AMBA APB3 with wait states. Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored. An access is carried into the core domain by a four-phase handshake and takes about ten ``pclk`` cycles. ``apb_pslverr`` is high, and read data 0, for an address that maps no register and while the core is in reset. A write to a read-only register is ignored without an error.

Clocks, resets and test
-----------------------

.. list-table:: Clock, reset and test ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 115 MHz
   * - ``pclk``
     - in
     - 1
     - APB clock, 40 MHz, asynchronous to ``clk``. It may stop, or start late, while no APB access is open.
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - opens clock gates and bypasses reset synchronizers
   * - ``scan_in``
     - in
     - 49
     - chain inputs; bits 10p+9 to 10p belong to partition p, bits 48:40 to the top's own chains (eight on ``clk``, then one on ``pclk``)
   * - ``scan_out``
     - out
     - 49
     - chain outputs, numbered as ``scan_in``

``scan_en`` and ``test_mode`` are 0 in functional operation.

Reset of the core alone
~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_n`` is low the core is in reset, and it leaves reset at the fifth rising edge of ``clk`` after ``rst_n`` rises (two synchronizer stages and three pipeline stages). The sixth edge is the first at which core state changes. Every ``rxN_ready`` is low, every ``txN_valid`` and ``rxN_retry`` is low, and every packet held in the fabric is lost. Counters, reserves, ackIDs and registers return to their reset values. The route tables are not reset by the SRAMs themselves. A sweep then writes every entry as unroutable, during which ``rxN_ready`` stays low, so a packet offered in the first cycle after ``rst_n`` rises is taken after the sweep and dropped unless software has routed its destination by then. The APB side keeps running. An APB access completes with ``apb_pslverr`` and read data 0 while the core is in reset, and may also complete that way, without being carried out, when its access phase begins within 6 cycles of ``clk`` and 3 cycles of ``pclk`` after ``rst_n`` rises. An APB access open when the core enters reset also completes that way, except that one that the core had already completed may complete with its result. The link layer keeps its own ackIDs across a core reset of the fabric, while the egress starts again from ackID 0 and is unsynchronised. The link layer resynchronises by a ``txN_retry`` naming the ackID it expects next, sent on its own or as its answer to the first packet with another ackID, never while a retry that it passed earlier has not yet been followed by a header on ``txN_``, and the egress then sends every outstanding packet again from that ackID. The link layer must discard every ``txN_ack`` and ``txN_retry`` from before the reset instead of passing it to the fabric. One that still reaches the fabric before the sweep ends does no harm, because no packet is outstanding until then. One that reaches it later can name the ackID of the packet then outstanding, free it although the partner never accepted it, and mark the egress as synchronised. The fabric has no defence against this. No port marks a core reset of the fabric alone, and the link layer sees only ``rxN_ready`` and ``txN_valid`` low during the reset and the sweep, so it must learn of the reset from whatever drives ``rst_n``. Because a retry in the unsynchronised state returns every outstanding packet, the link layer must send the ack of every packet that it accepts before any later retry, and must discard what it has not delivered when it passes a retry to the fabric (restart from retry).

Reset of the APB side alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``presetn`` resets the APB slave and its half of the bridge. The core keeps running and no packet is lost. An access open when ``presetn`` falls is abandoned. Its write is carried out exactly once, with its own address and data, or not at all. After a short ``presetn`` pulse it can land in the core some cycles after ``presetn`` rises, but the first access after ``presetn`` rises waits with ``apb_pready`` low until the core half of the bridge has finished any abandoned access, so an abandoned write always lands before every later access. The APB master is taken to be reset by ``presetn`` as well, so that it no longer offers the abandoned access when ``presetn`` rises. An access still offered then is a new one and is carried out again.

Registers
---------

Every register is 32 bits wide and lies in the core domain. APB and maintenance requests reach the same registers at the same addresses.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``DEV_IDENTITY``
     - RO
     - 0x5346_0000
     - device identity (bits 31:16) and vendor identity (bits 15:0)
   * - 0x0004
     - ``DEV_INFO``
     - RO
     - 0x0000_0001
     - device revision
   * - 0x0010
     - ``PE_FEATURES``
     - RO
     - 0x1000_0000
     - bit 28 marks a switch
   * - 0x0014
     - ``SWITCH_PORT_INFO``
     - RO
     - 0x0000_0400
     - bits 15:8 give the number of ports, and bits 7:0 the port on which a maintenance read arrived. An APB read gives 0 in bits 7:0.
   * - 0x0060
     - ``BASE_DEVICE_ID``
     - RW
     - 0x0000_0000
     - bits 23:16 hold the fabric's device ID, used as srcID of maintenance responses; other bits read 0
   * - 0x006C
     - ``COMPONENT_TAG``
     - RW
     - 0x0000_0000
     - free for software
   * - 0x0100
     - ``CONTROL``
     - RW
     - 0x0000_0000
     - bit 0 written as 1 clears every packet counter; the bit reads 0
   * - 0x0104
     - ``STATUS``
     - RO
     - 0x0000_0000
     - bit N is 1 once the route table of port N has been swept after reset
   * - 0x0108
     - ``INGRESS_RESERVE``
     - RW
     - 0x0006_0402
     - bits 4:0 slots kept for priority 3, bits 12:8 for priorities 2 and 3, bits 20:16 for priorities 1 to 3; other bits read 0
   * - 0x010C
     - ``EGRESS_RESERVE``
     - RW
     - 0x0006_0402
     - the same, for the free slots of each egress as counted by the output arbiters; other bits read 0
   * - 0x0800 + 0x20 N + 4 k
     - ``COUNT_N_k``
     - RO
     - 0
     - packet counter k of port N, see below
   * - 0x0880 + 4 k
     - ``MAINT_COUNT_k``
     - RO
     - 0
     - maintenance counter k, see below
   * - 0x1000 + 0x400 N + 4 D
     - ``ROUTE_N_D``
     - RW
     - 0x0000_000F after the sweep
     - route table entry of port N for destID D, bits 15:0; bits 31:16 read 0

Every other address maps no register. A maintenance access to an unmapped address, or with a size other than four bytes, gets an error response.

The reserves read as R3 (bits 4:0), R2 (bits 12:8) and R1 (bits 20:16), with R4 taken as 0. A packet of priority p has room while the free slots exceed R(p+1). Software keeps R1 at least R2 and R2 at least R3, and keeps R1 below ``SLOTS``. The rule is applied as written whatever the values.

A route table entry names the egress port in bits 3:0. Values 0 to 3 select ports 0 to 3, and every other value marks the destID unroutable. Bits 15:4 are stored and read back but have no effect. A maintenance request with hop count 0 goes to the maintenance responder whatever the route table says.

A route table access, from APB or from a maintenance request, is held until the sweep of that port's table has ended (``STATUS`` bit N is 1) and is then carried out. An APB access waits with ``apb_pready`` low, and a maintenance response is delayed. A write made during the sweep is therefore never overwritten by it, and a read returns the swept value or a later one. While an access waits, the register block serves no other access.

.. list-table:: Packet counters of each port, 32 bits, wrapping
   :header-rows: 1

   * - k
     - name
     - counts
   * - 0
     - received
     - headers transferred on ``rxN_`` outside a retry stop, refused, aborted and dropped ones included
   * - 1
     - retried
     - ``rxN_retry`` pulses
   * - 2
     - dropped
     - packets discarded as unroutable, with tt other than 0, or longer than 18 words (see below)
   * - 3
     - forwarded
     - packets whose last word left the ingress buffer for the crossbar
   * - 4
     - transmitted
     - packets whose last word was transferred on ``txN_`` for the first time, aborted ones included
   * - 5
     - replayed
     - packets transferred on ``txN_`` again after a retry, once for each resend
   * - 6
     - aborted
     - packets that ended with ``rxN_abort``, or were ended by an early ``sop``. A packet cut at its 19th word counts as dropped there, and as aborted only if it then ends with ``rxN_abort`` or an early ``sop``.
   * - 7
     - ignored
     - ``txN_ack`` or ``txN_retry`` pulses outside the window (see below)

A packet is counted as longer than 18 words only when it was taken, so a refused packet and one with tt other than 0 are never counted for their length. An unroutable packet longer than 18 words is counted twice, once at its lookup and once at its 19th word.

Ignored acks and retries are counted at most one in each cycle, and up to three that are not yet counted are held. An ack and a retry ignored in one cycle therefore count in that cycle and the next. An event is lost only in a cycle in which three are held and an ack and a retry are both ignored, so a run of n consecutive cycles with two ignored events each counts n + 3 of its 2n events when n is more than 3.

.. list-table:: Maintenance counters
   :header-rows: 1

   * - k
     - name
     - counts
   * - 0
     - requests
     - maintenance requests taken by the responder
   * - 1
     - responses
     - responses sent
   * - 2
     - errors
     - responses sent with status error

Outcomes of requests that meet
------------------------------

Where two requests can meet on one address or resource, the RTL fixes the outcome as given below. The last column names the testbench run that shows it (``test=`` of ``tb/swf_tb.sv``), or says that no run does.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - requests
     - outcome
     - shown by
   * - Requests from two or more ingresses for one egress in one cycle
     - The arbiter of the egress grants the request of highest priority among those for which the egress has room. Among equal priorities it grants round-robin, starting from the source after the one that it granted last in the order 0 to 4 (after a core reset, from source 0). Every other request stays and competes again once the egress is free after the pacing gap. A cut-through request competes only while the egress is idle. The credit is taken at the grant, so two grants in consecutive cycles never share one egress slot.
     - ``test=shares`` (three sources of one priority queued at a held egress leave in rotation), ``test=workload`` (every source's share at every egress, and priority 3 waiting less than the lower priorities under saturation), ``test=cut_through`` (two sources of one-word packets to one destination), and the arbiter's assertion that no destination takes two sources in one cycle. No run offers two priorities to one egress in the same cycle and checks which is granted first.
   * - Packets of one priority from two ingresses at one egress
     - They leave in the order of their grants. Between ingresses the order is free, and only packets from one ingress keep the order of their headers.
     - ``test=workload`` and ``test=random``, whose model checks the order within each flow only.
   * - A grant to an egress and a credit returned by that egress in one cycle
     - The arbiter takes the credit for the grant and adds the returned one in the same cycle, so the count is unchanged and neither is lost. The room that the count gives is sent to the ingresses from the next cycle on.
     - No run makes the two meet on purpose.
   * - A header's share check and the freeing of an ingress slot in one cycle
     - The share counts a slot as free from the second cycle after the slot is released, whether by the read of its last word for the crossbar or by a discard. A header checked before that is checked without the slot and is refused if the count then leaves no room for its priority.
     - ``test=abort`` (on every port, a header right behind an aborted packet is swept across the edge at which a full ingress gets a slot back, and its packet must leave once, taken or refused). No run checks the edge from which the slot counts.
   * - A write to ``INGRESS_RESERVE`` or ``EGRESS_RESERVE`` and a share check or grant that uses it
     - The partitions check headers against the new ingress reserves from the third cycle after the register block writes them, and the arbiters grant by the room of the new egress reserves from the second cycle, both before ``apb_pready`` of the write rises. A header transferred after ``apb_pready`` is checked against the new reserves, and an earlier one against either.
     - ``test=cut_through``, ``test=shares``, ``test=abort``, ``test=registers`` and ``test=apb_reset`` write the reserves. No run checks a header or a grant in the cycles of a write.
   * - Grants from several destinations to one source in one cycle
     - The source takes the grant of highest priority, and among equal priorities the first destination after the one that it took last, in the order 0 to 4. The other grants lapse, and their destinations stay free for the next cycle.
     - ``test=shares`` (one source granted by four destinations at once takes them in turn), and the arbiter's assertion that no source feeds two destinations.
   * - Maintenance requests from several ports for the responder
     - The responder holds one request at a time. The next is chosen like any grant, highest priority first and round-robin among equals.
     - ``test=maint`` (requests from all four ports together, and three back to back from one port, all answered). The run does not check the order of the answers.
   * - A maintenance response and a packet from an ingress for one egress
     - The responder is source 4 and competes like an ingress, with its response at the request's priority plus one. Its request is eligible only while the egress has room for that priority and also had it three cycles before, which is the room from which an ingress raises its request. When a slot of a full egress is freed, a waiting response and a waiting ingress packet are therefore decided together, by priority and then round-robin.
     - ``test=maint`` (at an egress held full by unacknowledged packets, with a response and an ingress packet waiting, the ingress packet leaves first once one slot is freed, by round-robin at equal priority and by priority when its own is higher).
   * - APB access and maintenance access waiting in one cycle, to any registers
     - The register block serves one access at a time and takes the APB access first. An APB write and a maintenance write to one register therefore leave the maintenance value. Between two APB accesses the bridge's handshake leaves the block idle for several cycles, in which a waiting maintenance request is taken, so APB traffic holds a maintenance request back for at most one access.
     - ``test=registers`` (an APB and a maintenance write to ``COMPONENT_TAG`` at 12 offsets). The run checks the final value only where the two accesses do not overlap and accepts either value where they do, so no run shows the order within one cycle.
   * - Route table access, from APB or maintenance, and a header lookup in one cycle
     - The table access takes the SRAM and the lookup follows one cycle later. A packet whose header is transferred after the APB write's ``apb_pready`` is routed by the new entry.
     - ``test=registers`` (headers offered at once after eight route writes are routed by the new entry, and forty reads of port 0's table while one-word headers, most with tt other than 0, stream into ``rx0``, so that headers meet the reads in the same cycle). A lookup that slips keeps its packet's drop (runs/016-port-bench-runs.rst).
   * - APB access during the route table sweep after a core reset
     - An access to a register other than a route table is carried out at once, and ``STATUS`` shows which tables are swept. A route table access waits with ``apb_pready`` low until the sweep of that table has ended and is then carried out, so the sweep never overwrites it. While it waits, the register block serves no other access, so every later APB access waits as well.
     - ``test=core_reset`` (``STATUS`` read during the sweep, and route writes 6 edges and 40 cycles after the reset that complete after the sweep and route later packets). No run makes a second access wait behind one held by the sweep.
   * - Counter read and a counted event in one cycle
     - The register block takes the whole 32-bit value at one edge, so a read never mixes two counts. It holds every event counted before that edge, and an event counted at the same edge appears in the next read.
     - No run reads a counter while it counts. The runs read the counters only after the traffic has stopped.
   * - Write to ``CONTROL`` bit 0 and a counted event in one cycle
     - The clear wins, and the event is lost. Events counted between the write and the clear are cleared with the rest.
     - No run. ``test=registers`` clears the counters only after the traffic has stopped.
   * - ``txN_ack`` and ``txN_retry`` in one cycle
     - The ack is applied first, then the retry against what is still outstanding.
     - ``test=replay`` (an ack and a retry of later ackIDs in one cycle, and an ack and a retry of one ackID in one cycle).
   * - ``txN_ack`` or ``txN_retry`` for a packet, at the edge that transfers the packet's last word
     - The packet is in the window at that edge, so the ack frees it, or the retry returns it to its queue. An ack or retry sampled at an earlier edge finds the packet outside the window and is ignored.
     - No run. The bench's link partner sends every ack and retry at least one edge after the last word.
   * - A retry that returns packets to a priority queue, and a packet of that priority arriving from the crossbar
     - The returned packets go to the head of their queue in their original order, and an arriving packet joins the tail in whatever cycle it arrives, so packets of one priority from one ingress keep their order.
     - ``test=replay`` (a partner that retries priority 0 under traffic), whose model checks the order within each flow. No run makes a packet arrive in the cycle of a return on purpose.
   * - Core reset during an APB access, to any register
     - The access completes with ``apb_pslverr`` and read data 0, and is never carried out later. A read that the core had already completed may instead complete with its result.
     - ``test=core_reset`` (a read open when ``rst_n`` falls, a write and a read while the core is in reset, and 24 reads with ``rst_n`` falling at steps of 4.7 ns across the acknowledge, each ending with its result or with ``apb_pslverr`` and 0, under the APB slave's assertion that the core's result holds still while it may be loaded). No run holds a route table access across a reset.
   * - Core reset during a maintenance access
     - The request and its response are lost with every other packet, and no response is sent.
     - No run. The traffic of ``test=core_reset`` holds no maintenance request.
   * - Core reset during a transfer on ``rxN_`` or ``txN_``
     - A packet partly received is lost. A packet partly transmitted ends without ``txN_eop``, because ``txN_valid`` falls with the reset, and the link layer must discard it.
     - ``test=core_reset`` (two resets in mid-traffic, one of them shorter than a clock period). The bench's link model discards the partly transmitted packets.
   * - Core reset during a retry stop
     - The stop ends. The link layer discards the old stream until its partner's restart, as given in Link receive port.
     - ``test=core_reset`` (``rx1`` retry-stopped when the reset comes, with no ``rx1_restart`` after it).
   * - APB reset during an APB access
     - The access is abandoned, and carried out exactly once with its own address and data, or not at all. The first access after ``presetn`` rises waits until the abandoned one has finished in the core.
     - ``test=apb_reset`` (``presetn`` falling at 14 points of an access, and at 200 offsets across a write of ``INGRESS_RESERVE``, with both outcomes seen).

Maintenance responder
---------------------

A maintenance request with hop count 0 arriving at any port is passed to the responder. A request with a higher hop count is routed by its destID with the hop count decremented by one. Responses and other maintenance ttypes are routed by their destID.

The responder carries out a read or write of one 32-bit register and sends the response to the port on which the request arrived, at priority min(p + 1, 3) for a request of priority p. The response's destID is the request's srcID and its srcID is ``BASE_DEVICE_ID``. A request with a size other than 8, or to an unmapped address, gets an error response. A write request's data word is required; a write request of one word gets an error response.

Partition ports
---------------

``swf_port`` has the following ports besides ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[9:0]`` and ``scan_out[9:0]``, and the ``rx_`` and ``tx_`` ports, which are those of the top without the port number. Every output is driven by a flip-flop and every input is captured in a flip-flop, at both ends. Destination numbers are 0 to 3 for the ports and 4 for the maintenance responder. The delays below count edges of ``clk``.

.. list-table:: Partition ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``xbo_valid``
     - out
     - 1
     - word to the crossbar
   * - ``xbo_dest``
     - out
     - 3
     - destination of the word
   * - ``xbo_sop``, ``xbo_eop``, ``xbo_abort``
     - out
     - 1 each
     - as on ``rx_``
   * - ``xbo_mod``
     - out
     - 4
     - as on ``rx_``
   * - ``xbo_data``
     - out
     - 128
     - packet word
   * - ``xbo_req_valid``
     - out
     - 5
     - request for destination d in bit d
   * - ``xbo_req_slot``
     - out
     - 25
     - slot of the request for d in bits 5d+4:5d
   * - ``xbo_req_prio``
     - out
     - 10
     - priority in bits 2d+1:2d
   * - ``xbo_req_words``
     - out
     - 25
     - word count 1 to 18 in bits 5d+4:5d, valid when the cut bit is 0
   * - ``xbo_req_cut``
     - out
     - 5
     - bit d is 1 while the packet's last word has not arrived
   * - ``xbo_credit``
     - out
     - 1
     - one-cycle pulse for every egress slot freed
   * - ``xbo_idle``
     - out
     - 1
     - the egress holds no packet and its transmit FIFO is empty
   * - ``xbi_valid``
     - in
     - 1
     - word from the crossbar into the egress
   * - ``xbi_sop``, ``xbi_eop``, ``xbi_abort``, ``xbi_mod``, ``xbi_data``
     - in
     - as ``xbo_``
     - the word
   * - ``xbi_grant_valid``
     - in
     - 1
     - grant to this ingress
   * - ``xbi_grant_dest``
     - in
     - 3
     - destination granted
   * - ``xbi_grant_slot``
     - in
     - 5
     - slot granted
   * - ``xbi_room``
     - in
     - 20
     - bit 4d+p is 1 while destination d has room for priority p
   * - ``cfg_rt_req``
     - in
     - 1
     - route table access; one access is served for each rising edge, and the request is held until ``cfg_rt_ack`` and then dropped for at least one cycle
   * - ``cfg_rt_write``
     - in
     - 1
     - write when 1, read when 0
   * - ``cfg_rt_addr``
     - in
     - 8
     - destID
   * - ``cfg_rt_wdata``
     - in
     - 16
     - entry to write
   * - ``cfg_rt_ack``
     - out
     - 1
     - one-cycle pulse, the access is done
   * - ``cfg_rt_rdata``
     - out
     - 16
     - entry read, valid with ``cfg_rt_ack``
   * - ``cfg_reserve``
     - in
     - 15
     - R3, R2 and R1 of ``INGRESS_RESERVE`` in bits 4:0, 9:5 and 14:10
   * - ``cfg_swept``
     - out
     - 1
     - the route table sweep has finished
   * - ``evt_pulse``
     - out
     - 8
     - one-cycle event pulses, bit k for packet counter k

An ingress presents at most one request for each destination, for its oldest packet of the highest priority to that destination for which the destination has room (``xbi_room``). A request names the slot, and it stays until that slot is granted, or until a packet of higher priority for the same destination takes its place. A packet is requested as soon as its route is known. While its last word has not yet arrived, its request has the cut bit set, and the top grants it only when the destination is idle. When the last word arrives, the request shows the word count and the cut bit falls.

A grant for slot s and destination d reaches the ingress's input register at edge G + 1, where G is the edge that loads the top's grant register. The ingress then reads the packet one word per cycle, and word k of a packet whose word count was known at the grant is in the ``xbo_`` output register after edge G + 4 + k. A cut-through packet follows the same schedule as long as its words have been written, and otherwise leaves gaps. The request for the granted slot is gone from the ``xbo_req_`` registers after edge G + 2. The ingress frees the slot when the last word has been read.

The crossbar delivers the words of one packet to an egress in order, and leaves at least L idle cycles after a packet of L words before the next packet to the same egress and from the same source. The egress returns an ``xbo_credit`` pulse for every slot that it frees, whether by an ack or by the end of an aborted packet.
