Specification
=============

Sablefish-SWF is the switch fabric of a four-port Serial RapidIO packet switch for base stations. It sits between the link layers of four x2 ports at 3.125 Gbaud, each of which carries 5 Gb/s of packet data in each direction, and switches packets among them through a 5x5 crossbar whose fifth source and destination is a maintenance responder. The SerDes, PCS and link layers are outside the fabric. A host reaches the registers and route tables over APB. The fabric runs on one core clock of 115 MHz in IHP SG13G2 and moves 128-bit words.

One word per cycle at 115 MHz is 14.72 Gb/s, so the line rate of a port is 0.34 words per cycle. Every datapath is still built to move one word per cycle. A packet of L words occupies its source and its destination for 2L cycles (L words followed by L idle cycles of pacing), and each single-port buffer array shares its cycles between reads and writes (see Sizing). A path of one word per cycle therefore delivers 0.5 words per cycle against the 0.34 needed, where a path of half a word per cycle would deliver 0.25.

The ports and registers, and every outcome seen at them, are specified in the chapter Interface. This chapter gives the structure, the budgets and the physical plan that the RTL, the testbench and the flow are built to.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - instances
   * - port partition
     - ``swf_port``
     - framer, route lookup (one 256x16 SRAM), ingress buffer (two 512x64 SRAMs), egress buffer (two 512x64 SRAMs)
     - ``u_port0`` to ``u_port3``
   * - top
     - ``swf_top``
     - crossbar, five output arbiters, maintenance responder, packet counters, APB slave and bridge, register block, reset synchronizers, the four partitions
     - one

``swf_port`` is hardened once and placed four times. It takes no parameter override and holds no port number, so the four instances are identical and differ only in how the top wires them. The sizes common to both levels are in ``rtl/swf_pkg.sv`` (``SLOTS``, ``SLOT_WORDS``, ``DESTS``, ``PORTS``, ``PRIOS``, ``EVENTS``, ``CHAINS``). Destinations and sources are numbered 0 to 3 for the ports and 4 for the maintenance responder.

Every signal between a partition and the top is registered in the partition and again in the top, so each boundary path is one wire between two registers. The link ports of the top are wired straight to the partitions' ``rx_`` and ``tx_`` pins. ``rx_`` inputs are registered in the framer input register and ``tx_`` outputs come from the egress output register, both inside the partition.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 8.695 ns (115 MHz)
     - all logic except the APB slave
   * - ``pclk``
     - 25 ns (40 MHz), asynchronous to ``clk``
     - APB slave and its half of the bridge

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - path
   * - ``rst_n``
     - two-stage synchronizer (asynchronous assertion, synchronous release), then a three-stage reset pipeline to the rst_n pins of the four partitions and to the top's core logic, which all leave reset on the same edge
   * - ``presetn``
     - its own two-stage synchronizer in the ``pclk`` domain

The core reset is also synchronized into the ``pclk`` domain, where it makes the APB slave answer with an error while the core is in reset. The APB reset reaches the core only through the bridge, because it clears the request flag at once and the core sees the request fall through the flag's own synchronizer. A second, asynchronously asserted copy of ``presetn`` in the core would have fed the bridge's state machine directly. The synchronizers are built in ``swf_reset_sync`` from ``swf_sync``. What a reset of one domain alone does at the ports is given in Interface.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - timed
   * - ``func``
     - 0
     - 0
     - ``clk`` 8.695 ns, ``pclk`` 25 ns
     - every functional path, including capture
   * - ``shift``
     - 1
     - 1
     - both 40 ns (25 MHz)
     - scan chains and ports

``test_mode`` opens every clock gate through its test enable and replaces each synchronized reset with ``rst_n`` or ``presetn`` directly, through a plain multiplexer in ``swf_reset_sync``, so the tester controls every asynchronous reset from the pins. The clock gates' test enable is ``test_mode`` or ``scan_en``.

The long-life corner is derived from the installed kit by the project's set-up script, which only tightens it.

.. list-table:: Long-life corner
   :header-rows: 1

   * - item
     - value
   * - setup corner
     - slow_1p08V_125C
   * - late derate, cells and macros
     - 1.11 (5% OCV and 6% aging)
   * - early derate, cells and macros
     - 0.95
   * - net derate, late and early
     - 1.05 and 0.95
   * - maximum transition
     - 1.0 ns on data nets, 0.45 ns on clock nets
   * - clock trunks (every clock net that drives a clock buffer or clock gate)
     - Metal4 and Metal5 only, 0.40 um width and 0.42 um spacing
   * - hold corners
     - slow_1p08V_125C and fast_1p32V_m40C, with 5% OCV
   * - clock uncertainty
     - 0.25 ns setup, 0.05 ns hold, in every mode

Packets and ordering
--------------------

A packet is at most 276 bytes, which is 17.25 words of 16 bytes, so it is carried as 1 to 18 words. The link layer checks the CRC on receive and appends it on transmit, which lets the fabric rewrite the ackID and the hop count. The framer counts the words of each packet and the count travels with the packet through the buffers and the crossbar, as in "A SRIO Switch Inside Network Design", Section 4.

The fabric keeps the following rules.

* Packets of one priority from one ingress to one egress leave in the order in which their headers arrived. A packet of higher priority may pass one of lower priority.
* Priority is never raised in flight. The maintenance responder answers at the request's priority plus one, and priority 3 stays 3.
* A packet of priority p takes a slot, in an ingress buffer or in an egress buffer, only while the free slots exceed the reserve R(p+1) kept for the priorities above p (R4 is 0). A low-priority packet therefore never takes the last slot from a higher priority.
* Each egress's room for every priority is broadcast to every ingress in every cycle, so an ingress requests only what the destination will take ("An Arbitration Method for SCI/RT Protocol Arbitrated Transmission", in Chinese, Section 2.1).
* Arbitration happens in one place, the output arbiters at the top, highest priority first and round-robin among equal priorities ("A SRIO Switch Inside Network Design", Section 2). Keeping the decision in one place avoids the priority inversion of arbitration at the receiver (the SCI/RT paper above, Section 2.2).
* A refused packet and every packet after it are resent by the link partner, so the ingress discards everything from the refused header on until the link layer marks the start of the resent stream. No packet is therefore forwarded twice. A packet of higher priority behind a refused one is discarded too, so the link partner must resend the highest-priority packet first, as given in Interface.
* An egress transmits highest priority first and in arrival order within a priority. It assigns ackIDs in transmission order and frees slots in ackID order. On a retry the packets from the retried ackID onward return to their priority queues in their original order.

Data flow
---------

In a partition, a word from the link layer is registered at the ``rx_`` pins in the framer input register, behind which a two-word skid register absorbs the cycles in which ``rx_ready`` is low. The framer parses the header of the first word and looks the destID up in the route SRAM, except for a maintenance request with hop count 0, which goes to destination 4 without a lookup. The words are written into a free slot of the ingress array, and the slot's descriptor in flip-flops holds its priority, destination, word count and age. The ingress presents one request for each destination, for its oldest packet of the highest priority that the destination has room for.

At the top, each output arbiter turns the registered requests and its credit count into a registered grant in one cycle, and each source accepts at most one of the grants offered to it. The granted ingress reads the slot one word per cycle and sends the words, tagged with their destination, into the crossbar. The crossbar registers every word at its input and at its output, and each destination selects the source whose word is tagged for it.

In the destination partition, the egress writes each arriving word into its own array. When the egress was idle, the word also goes into the ``tx_`` output register at the next edge. Otherwise the ``tx_`` port is fed from an 8-word transmit FIFO, which is refilled from the array in the cycles without a crossbar write. The egress keeps each packet until the link partner acknowledges it, then frees the slot and returns a credit to the top on ``xbo_credit``. The top adds the credit to the destination's count, which it took at the grant, and the room derived from the count goes back to all ingresses on ``xbi_room``.

The maintenance responder is source and destination 4. It takes requests from the crossbar, reads or writes one register of the register block, and sends the response back to the port on which the request arrived. The register block drives the route table accesses and the ingress reserves of each partition on ``cfg_``, and the partitions' ``evt_pulse`` bits feed the packet counters.

Cut-through pipeline
--------------------

A packet is requested as soon as its route is known. Until its last word has been written, its request carries the cut bit and no word count, and the top grants it only to an idle destination (the egress reports idle, no grant to it is in flight and no packet is being delivered to it). The grant then holds its source and destination until the top sees the last word at its crossbar input register.

With no contention and an idle destination, the header, transferred at edge 0 into the framer input register, moves as follows.

.. list-table:: Cut-through latency
   :header-rows: 1

   * - edge
     - register loaded
     - level
   * - 0
     - framer input register (header)
     - partition
   * - 1
     - route SRAM samples the destID, ingress SRAM writes word 0
     - partition
   * - 2
     - route result
     - partition
   * - 3
     - request in the ``xbo_req_`` output register
     - partition
   * - 4
     - request in the top input register
     - top
   * - 5
     - grant register (the top's output register to the partition)
     - top
   * - 6
     - grant in the ``xbi_grant_`` input register
     - partition
   * - 7
     - ingress SRAM samples the read of word 0
     - partition
   * - 8
     - read data in the capture flip-flops at the SRAM pins
     - partition
   * - 9
     - ``xbo_`` output register
     - partition
   * - 10
     - crossbar input register
     - top
   * - 11
     - crossbar output register (the top's output register to the partition)
     - top
   * - 12
     - ``xbi_`` input register of the egress
     - partition
   * - 13
     - egress SRAM write and ``tx_`` output register
     - partition

The first word is offered on ``tx_`` 13 cycles after the header was transferred, against the limit of 20. For a grant loaded at edge G, word k of a packet whose word count is known reaches the crossbar input register at edge G + 5 + k, and the arbiters schedule the next packet of a source or destination from this. A word loaded into the ``xbi_`` input register at edge E reaches the ``tx_`` output register at edge E + 1 when the egress is idle.

The 7 spare cycles may pay for a header lookup that slips one cycle behind a route table access, for a write delayed by a read in the ingress array, and for one extra register on a long route. Any other use of them needs a note in this section.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - basis
   * - register to register in ``clk``
     - 8.445 ns
     - 8.695 ns period less 0.25 ns uncertainty
   * - 512x64 SRAM clock to ``A_DOUT``
     - 6.42 to 6.56 ns at slow, 7.1 to 7.3 ns derated
     - kit slow model, sharp clock edge, over the model's load range
   * - 256x16 SRAM clock to ``A_DOUT``
     - 5.0 ns at slow, 5.55 ns derated
     - kit slow model
   * - partition to top, top to partition
     - one wire between two registers
     - boundary registered on both sides
   * - link ports
     - 3.5 ns input delay, 3.9 ns output delay
     - against the mean clock arrival at the port registers
   * - APB ports
     - 12 ns input delay, 12 ns output delay
     - 25 ns ``pclk`` period
   * - logic between registers
     - about 10 to 12 levels (estimate)
     - a 4-input multiplexer or an adder step takes about 1 ns at slow

The 512x64 SRAM leaves about 1.1 ns of the 8.445 ns for the wire to the next register and its setup time. Every ``A_DOUT`` bit is therefore captured by a flip-flop placed at the SRAM pin with no logic before it, and the SRAM and its capture flip-flops share the clock tree down to their last common buffer. The clock-to-output time grows by about 0.08 ns at a clock transition of 0.35 ns, so the SRAM clock pins are kept well inside the 0.45 ns clock transition limit. The 256x16 SRAM leaves about 2.9 ns, and its output is registered as the route result.

The SRAM inputs need hold time. The kit's slow model asks up to about 1.05 ns on ``A_DIN`` and 0.85 ns on ``A_ADDR`` at its sharpest edges, and the fast model (characterized at -55 C) about 0.41 ns and 0.34 ns. Hold repair at slow is expected to add delay on the write data and address paths of all four arrays. These figures are taken from the kit's Liberty tables and are estimates until the placed design is timed.

Sizing
------

Each buffer array is two 512x64 SRAMs side by side, addressed together as one single-port array of 512 words of 128 bits. It holds ``SLOTS`` slots of 18 words, and the slot base address is the slot number times 18. ``SLOTS`` may be 20 to 28, chosen after trial synthesis, and is planned at 28, which uses 504 of the 512 rows. The egress buffer has as many slots as the ingress buffer, and the egress ackID window is at most min(``SLOTS``, 31), which is 28.

A read for the crossbar takes the ingress array's one port ahead of a write, so a granted packet streams one word per cycle once its words are in. After a packet of L words, its source and its destination stay unused for L cycles at the crossbar input register. Reads therefore take at most half of an ingress array's cycles and writes get the rest, which is 0.5 words per cycle each way against the 0.34 of line rate. The framer covers the read cycles with ``rx_ready`` low and its two-word skid register. The destination gap limits crossbar writes into an egress array in the same way, and the transmit FIFO refills in the cycles between.

The transmit FIFO holds 8 words. An 18-word packet writes the egress array for 18 cycles in a row, and a link that takes 3 words in 8 cycles (5.5 Gb/s, the fastest sink of the workload run) drains at most 6.75 words in that time, so the FIFO keeps the link supplied.

Buffering in packets follows ``SLOTS`` and line rate must not. Line rate for short packets holds while an egress slot returns, from grant to credit, within (``SLOTS`` - R1) / 0.23 cycles, where 0.23 packets per cycle is line rate at the short run's mean of 1.5 words. With the reset reserve R1 of 6 this is about 97 cycles at 28 slots and about 62 cycles at 20 slots (estimate). The link partner's acknowledgement delay is the main part of that loop, and the testbench's link model must acknowledge within it.

The rate of one port in the workload run varies with the traffic over short windows. The link partners offer their packets in their own order, and a refused packet holds its link until a slot of its ingress frees, so under uniform traffic a port is fed a quarter of what the four ingresses accept. The number of packets held for one port wanders with the draw of destinations, and now and then the port's packets run out in all four ingress buffers while these hold packets for the other ports, whose egress buffers are full. With the sinks of the workload run, which take 3 words in 8 cycles, a port that never waits delivers about 5.25 Gb/s. Over 4,000 cycles the lowest port of 2 of 44 seeds falls under 5.0 Gb/s, and over 400,000 cycles every one of them gives 5.023 Gb/s or more (runs/017-workload-seeds.rst). A cap of ingress slots for each destination lowers the rate, because it leaves each port less buffering and the order of the partners' packets unchanged, so the ingress has none.

Floorplan
---------

The figures in this section are estimates. The partition outline is computed again from the first synthesized, scan-inserted netlist at 53% utilization, and the top follows from it as described below.

Partition
~~~~~~~~~

.. list-table:: ``swf_port`` area (estimate)
   :header-rows: 1

   * - item
     - area
     - basis
   * - standard cells
     - 335,000 um2
     - about 3,600 scan flip-flops at 64 um2 (230,400 um2) and 10,400 other cells at 10 um2 (104,000 um2)
   * - macros
     - 628,537 um2
     - four 512x64 SRAMs of 784.48 x 191.34 um and one 256x16 SRAM of 236.8 x 118.78 um
   * - outline
     - 1,650 x 1,100 um
     - (335,000 + 628,537) / 1,815,000 is 53.1%

The width of 1,650 um is set by the two 512x64 SRAMs of a row (1,568.96 um side by side) and the height by the utilization. The partition is described in its own orientation, with the link edge west and the crossbar edge east.

.. list-table:: ``swf_port`` placement
   :header-rows: 1

   * - object
     - place
   * - ingress SRAMs
     - side by side along the south edge, pins facing north
   * - egress SRAMs
     - side by side along the north edge, pins facing south
   * - route SRAM
     - in the band between the rows, near the framer at the west
   * - standard cells
     - in the band between the rows, about 677 um high inside the halos (estimate)
   * - ``rx_`` pins
     - west edge, southern part of the band
   * - ``tx_`` pins
     - west edge, northern part of the band
   * - ``xbo_``, ``xbi_``, ``cfg_``, ``evt_``, ``rst_n``, scan and test pins
     - east edge, southern part of the band
   * - ``clk`` pin
     - east edge, at the south end of the band
   * - macro halos
     - at least 20 um

The SRAMs block Metal1 to Metal4 and bring all their pins out on one long edge. With the rows along the outer edges and the pins facing inward, every SRAM pin faces the band that holds its logic and its capture flip-flops, and the band stays free for routing. A row leaves only 81 um of the 1,650 um width free, which cannot carry pin routes, so every partition pin sits within the band. The crossbar pins and the clock pin are at the southern part of the east edge because the top's mirrors bring that corner of all four partitions to the die center, where the crossbar and the clock trunk are.

Top
~~~

.. list-table:: Partition instances
   :header-rows: 1

   * - instance
     - orientation
     - position
   * - ``u_port0``
     - R0
     - north-west
   * - ``u_port1``
     - MX
     - south-west
   * - ``u_port2``
     - MY
     - north-east
   * - ``u_port3``
     - R180
     - south-east

The mirrors put every crossbar edge on the spine and every clock pin beside the die's horizontal centerline. The spine between the west and east partitions holds the crossbar and the arbiters at its center, with the APB slave, bridge, reset synchronizers, register block, counters and maintenance responder below them and in the south strip. The channel between the two partitions of a side is 30 um, a plain channel within the 40 um limit. The spine holds logic and is not a plain channel.

The spine is at least 400 um wide. About 550 to 680 crossbar wires and about 250 control wires cross the die's centerline in the north-south direction, on the vertical layers Metal2 and Metal4 (0.48 um pitch). A 300 um spine has 1,250 such tracks, or about 860 after the power straps, the clock trunk and the pin access are taken off, and the 800 to 930 wires would fill 93% to 108% of them. At 400 um the same derating gives about 1,150 tracks, filled to 70% to 81% (estimates).

.. list-table:: Die (estimate)
   :header-rows: 1

   * - dimension
     - derivation
     - value
   * - width
     - two partitions, 400 um spine, 30 um west and east margins: 2 x 1,650 + 400 + 2 x 30
     - 3,760 um
   * - height
     - two partitions, 30 um channel, 60 um north and south strips: 2 x 1,100 + 30 + 2 x 60
     - 2,350 um
   * - aspect
     - 3,760 / 2,350
     - 1.6:1

When the partition outline is recomputed, the die height follows from the partitions and the die width from the 1.6:1 aspect, and the spine takes what remains. Where the spine would come out narrower than 400 um, the north and south strips grow, which widens the die, and the strips hold top logic.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at the landing of the first full pass (runs/011-first-full-pass.rst). The outline below is derived from that pass and joins the limits as a goal.

.. list-table:: Outline from the first full pass
   :header-rows: 1

   * - item
     - derivation
     - value
   * - partition cells
     - first synthesis of the frozen RTL, 22 slots
     - 19,288 cells, 966,320 um2 with the macros
   * - partition instances at the floorplan
     - scan flip-flops in, 628,537 um2 of macros
     - 1,027,306 um2
   * - partition core
     - width set by the two SRAMs of a row and an 81 um channel, height by 53% utilization: 1,027,306 / 0.53 / 1,650.24
     - 1,650.24 x 1,175.58 um (53.0%)
   * - partition die
     - core and a margin of 4.8 um east and west and one row north and south
     - 1,659.84 x 1,183.14 um, 1,963,823 um2
   * - die height
     - two partitions, a 30 um channel and strips of about 68 um north and south, rounded to the row grid
     - 2,532.60 um
   * - die width
     - 1.6 x the height
     - 4,052.16 um
   * - die area
     - width x height
     - 10,262,500 um2 (10.26 mm2)
   * - spine
     - die width less two partitions and two 30 um margins
     - 672.48 um, above the 400 um minimum

The partition outline came out 2% larger than the estimate of the plan, because the partition has 19,288 cells against about 14,000 planned (see Cell count). The spine is wider than the minimum because the die width follows from the height at 1.6:1, and the strips keep their plan width.

.. list-table:: Die edges
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``rx0_`` and ``tx0_`` beside ``u_port0``, ``rx1_`` and ``tx1_`` beside ``u_port1``
   * - east
     - ``rx2_`` and ``tx2_`` beside ``u_port2``, ``rx3_`` and ``tx3_`` beside ``u_port3``
   * - south
     - ``apb_``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - north
     - none

The link pins of the die are placed level with the pin bands of the partition beside them.

::

   +----------------------+----------+----------------------+
   | egress row (pins S)  |          |  egress row (pins S) |
   | tx0    u_port0 R0    | arbiters |  u_port2 MY    tx2   |
   | rx0                  | crossbar |                rx2   |
   | ingress row (pins N) |   clk    |  ingress row (pins N)|
   +----------------------+  center  +----------------------+
   | ingress row (pins S) |          |  ingress row (pins S)|
   | rx1                  | registers|                rx3   |
   | tx1    u_port1 MX    | counters |  u_port3 R180  tx3   |
   | egress row (pins N)  |          |  egress row (pins N) |
   +----------------------+----------+----------------------+
   | south strip: APB slave, bridge, registers, counters    |
   +--------------------------------------------------------+
      south edge: apb_, clk, pclk, rst_n, presetn, scan

Cell count
~~~~~~~~~~

The plan estimated about 14,000 cells for a partition and 13,000 for the top, about 69,000 placed cells in all. The builds of the RTL freeze place 29,876 cells in a partition and 25,440 at the top, so the fabric has 4 x 29,876 + 25,440 = 144,944 placed cells. The planned size is corrected to about 30,000 cells a partition and 25,500 at the top, about 145,000 in all. The figures below were counted by ``make cell-count`` (``scripts/cell_count.tcl``) on the databases of the first full pass (runs/012-cell-count.rst). Placed cells are every instance but the SRAMs, the partitions, filler and antenna diodes.

.. list-table:: ``swf_port`` placed cells by stage
   :header-rows: 1

   * - stage
     - placed cells
     - cells added
   * - scan insertion
     - 19,283
     - 4,199 flip-flops, 15,025 logic cells, 59 clock gates and tie cells
   * - detailed placement
     - 27,384
     - 3,360 tie cells, 4,741 repair and port buffers
   * - final
     - 29,876
     - 1,503 clock tree buffers, 937 hold buffers, repair and port buffers up to 4,787 (527 antenna diodes are not counted)

.. list-table:: ``swf_top`` placed cells by stage
   :header-rows: 1

   * - stage
     - placed cells
     - cells added
   * - detailed placement
     - 24,180
     - 3,874 flip-flops, 13,643 logic cells, 1,222 tie cells, 5,396 repair and port buffers, 45 other cells
   * - final
     - 25,440
     - 1,180 clock tree buffers, 20 hold buffers, repair and port buffers up to 5,443 (3,281 antenna diodes are not counted)

The netlist is already larger than planned at scan insertion, with 4,199 flip-flops in a partition against about 3,600. The egress alone takes about 8,800 cells, of which the 8-word transmit FIFO is 1,088 flip-flops (runs/002-slots-trial.rst), and no slot count in the allowed range brings a partition near 14,000. The flow then adds cells that the plan did not count:

* Every flip-flop of the kit has an asynchronous reset pin. A flip-flop without reset in the RTL, such as a data register of the buffers or the crossbar, gets a tie cell on that pin, which gives 3,360 tie cells in a partition and 1,222 at the top.
* Every switching port gets its own buffer, and the repair of slew, capacitance and setup buffers long nets, most of all the nets in the channels beside the 784 um SRAM rows of a partition. Port and repair buffers come to 4,787 in a partition and 5,443 at the top.
* The clock trees add 1,503 buffers in a partition and 1,180 at the top, and hold repair adds 937 in a partition and 20 at the top.

No cell was added to reach a size, and no function was removed to meet the plan.

Release 1.3 takes out the cells that the flow added without a need for each one, on the same RTL, floorplan and constraints (runs/033-cells-and-power.rst gives where the cells went, runs/035-area-power-trials.rst the trials). The figures below are from its whole run (runs/037-release-1-3.rst), counted by ``make cell-count CELL_STAGES=6_final``.

.. list-table:: placed cells of the final databases, release 1.2 and release 1.3
   :header-rows: 1

   * - class
     - ``swf_port``, 1.2
     - ``swf_port``, 1.3
     - ``swf_top``, 1.2
     - ``swf_top``, 1.3
   * - logic
     - 15,121
     - 15,126
     - 13,687
     - 13,692
   * - flip-flops and clock gates
     - 4,256
     - 4,256
     - 3,907
     - 3,907
   * - tie cells
     - 3,360
     - 531
     - 1,213
     - 189
   * - clock tree
     - 1,524
     - 1,096
     - 1,111
     - 739
   * - hold buffers
     - 1,477
     - 1,026
     - 197
     - 46
   * - port and repair buffers
     - 4,849
     - 4,846
     - 5,471
     - 5,430
   * - placed
     - 30,587
     - 26,881
     - 25,586
     - 24,003

The four partitions and the top place 131,527 cells in release 1.3, against 147,934 in release 1.2.

* Tie cells are shared once their loads are placed: the loads of one kind are taken in 40 um rows, and each run of at most 8 loads within 40 um along the row gets one tie cell at its centre. 8 is the kit's fanout limit, and the span keeps a tie net within one register group or one stretch of an SRAM's pin edge. A tie cell that drives a port keeps its own net.
* The clock trees have fuller leaves, no dummy loads and merged leaves on the gated nets (see Clock tree).
* The scan chains are ordered by clock leaf once the tree is final (see Test), which takes most of the hold buffers off the shift paths. Hold repair still pads the SRAMs' data and address inputs, whose hold time is up to 1.05 ns at slow, and the link and crossbar inputs.

The port and repair buffers stay. The fanout limit of 8 alone forces 2,638 of a partition's repair buffers, and sign-off wants a buffer at every port that switches, also where a link port of the top runs straight to a partition pin.

Release 1.4 places 25,332 cells in a partition and 23,373 at the top, 124,701 in all (runs/042-release-1-4.rst, ``make cell-count CELL_STAGES=6_final``). In a partition, 13,126 logic cells against 15,126 in release 1.3, because the gated registers need no enable logic, 219 clock gates against 57, 1,382 clock tree cells against 1,096 and 989 hold buffers against 1,026. At the top, 12,557 logic cells, 3,978 flip-flops with the mends' registers, 113 clock gates, 913 clock tree cells and 94 hold buffers.

Clock tree
----------

``clk`` enters at the middle of the south edge. Its trunk runs north through the spine on Metal4 to the die center and branches on Metal5 to the four partition clock pins, which lie close together beside the centerline, and to the spine's own tree. The trunks follow the long-life rule of 0.40 um width and 0.42 um spacing.

.. list-table:: Clock targets
   :header-rows: 1

   * - item
     - value
   * - insertion delay, port to every flip-flop and SRAM clock pin
     - at most 5.1 ns
   * - skew across the core registers of all four partitions and the top
     - at most 0.7 ns
   * - budget, port to partition clock pins
     - 1.5 ns (estimate)
   * - budget, inside a partition
     - 3.0 ns (estimate)
   * - mean register arrival
     - about 4.5 ns (estimate)

Both targets are measured flat, across the hierarchy, by the project's own timing script at the slow and at the fast corner. Insertion delay is the late arrival of the rising edge, with the corner's derates. Skew is the spread of the arrivals taken midway between early and late, because on-chip variation already counts in the slack. The top's own registers are balanced to the partitions' mean register arrival, with each partition clock pin's internal latency given to the top's clock tree as a sink offset. A top tree built only to its own registers would clock the top about 3 ns ahead of the partitions, and every boundary path would then fail hold (about -2.2 ns at slow) as well as the skew limit. The link layers balance their trees to this insertion delay.

The top's tree is built in three steps. The tree builder first makes the spine's own tree from the clock port, with the partition clock pins taken off the clock, and gives the registers and the clock gates a root each. The trunk then goes in between the port and those roots, as ``sg13g2_buf_16`` stages at most 450 um apart on the die's vertical centerline up to the die center. The tree builder would buffer again a net that a clock buffer already drives, so the trunk must come after the tree. At the center one ``sg13g2_buf_16`` for each partition drives that partition's clock pin, and a chain of ``sg13g2_buf_4`` cells ahead of the spine's roots delays the top's registers to the partitions' mean register arrival at the slow corner. That arrival is the pin arrival plus the mean register arrival behind the pin, which is measured when each partition view is written and stored beside it. Buffers are added while one more brings the mean of the top's registers nearer to that arrival, judged by the delay that the last one added. Registers that the tree builder hangs on a net that also drives a clock buffer get a buffer of their own, so that they have as many stages as the other registers. The chain is made of buffers rather than delay cells, so that its delay scales across corners as the partitions' own trees do.

Both levels cluster the registers on the clock itself into leaves of at most 8 within 100 um, and the tree builder places no dummy loads. In a partition the leaves and the roots of the gated nets are ``sg13g2_buf_4``. At the top the roots are ``sg13g2_buf_16`` and the leaves ``sg13g2_buf_8``, because the top's roots drive long trunks in the spine, where ``sg13g2_buf_4`` roots let the gated trees drift 0.2 ns apart, and a ``sg13g2_buf_4`` leaf's input was over the antenna rule on a long drawn trunk (runs/035-area-power-trials.rst). The tree builder clusters only the registers on the clock itself and gives each gated net a plain tree whose leaves drive 4 or 5 sinks, so two leaves under one parent whose sinks add up to at most 8 within 100 um are merged into one, which keeps the tree's depth. A merged leaf whose two buffers were ``sg13g2_buf_4`` becomes a ``sg13g2_buf_8``, so that it drives its 8 sinks about as fast as the two drove 4 each.

Every net of the tree that drives a clock buffer or a clock gate, and each branch to a partition clock pin, carries the long-life rule and routes on Metal4 and Metal5. A partition's clock pin counts as a trunk because it drives the root of the partition's own tree.

The flow draws the trunks itself instead of leaving them to the router, which joins nearby pins on Metal2 and Metal3 whatever guides and layer ranges it is given. A stage of its own at each level, between the clock tree (after its legalization and hold repair) and global route, draws every trunk as a rectilinear tree on the Metal4 tracks (upright, 0.48 um pitch) and the Metal5 tracks (across, 0.42 um pitch) at the rule's 0.40 um width, keeping 0.42 um from the power straps, the SRAMs, the partitions and every other trunk. Each cell pin is reached by a via stack from Metal1 to Metal4 at one of that pin's access points from the router's pin access analysis, with a Metal3 jog of at most 16 tracks (7.7 um, inside the 8 um of pin access) where the pin's own track is taken, and with Metal2 and Metal3 of the layers' minimum area between its vias; a port or partition pin is joined on its own layer. A trunk does not step one track across between two runs on the other layer, and runs beside its own wire only in line with it, since its 0.40 um runs on neighbouring tracks would be 0.02 um (Metal5) or 0.08 um (Metal4) apart. Each branch is found by a best-first search over the two layers' tracks, with a via costing as much as about six tracks of wire; each node is taken in the order of its own cost and estimate, so that a branch runs straight and changes layer only where it turns or meets an obstruction (a via is 20 ohm, as much as about 80 um of the 0.40 um Metal4). The drawn trunks are checked against the antenna rule in the same stage, since a long Metal4 run can reach a gate before its Metal5 joins the driver; while a pin is over the rule, the stage runs again from the clock tree database with that pin's branch leaving its landing by a via up to Metal5, so that at Metal4's etch the gate sees only its landing, up to three passes. The result is a FIXED wire, and the cells and nets of the trunks are kept from placement changes and repair from that stage on. The global router gives a net that has a wire no route and takes the wire's tracks off its capacity. The detailed router routes such a net again, so from the end of global route to the end of detailed routing, and around the ECO's routing, each trunk is held as a special net whose shapes the router treats as obstructions, its pins leave the net while the router runs, and it then gets back its regular wire shape for shape. A special net carries no routing rule, so while the trunks are held each Metal4 and Metal5 run outside the pin access (8 um from a pin of the net) is covered by a routing obstruction 0.21 um wider on every side, from which every other wire keeps the layer's spacing and so 0.42 um from the trunk; each stage fails if a trunk's shapes changed or a net breaks the antenna rule with the trunks back. A partition input that is a trunk gets its antenna diode in the trunk stage, so that the diode is drawn with the trunk. Since the global router gives the trunks no route, its estimate alone would time them with no wire: the trunks are extracted once after the trunk stage, and each estimate at global route carries their extracted networks, scaled to each corner as sign-off scales its extraction, in place of their estimates, so that hold is repaired there on the trunks' own delays rather than in the ECO stage. At the top, the track of every other partition pin, and the tracks beside it, stay free of trunks for 20 tracks out from the partition's edge, so that the router can take those pins' wires out.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
   * - partition
     - Metal1
     - standard cell rails
   * - partition
     - Metal5
     - straps across the logic and across the SRAMs, connected to the SRAMs' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
   * - partition
     - TopMetal1
     - straps, which are the partition's supply pins
   * - top
     - TopMetal2
     - straps across the die, connected to the partitions' TopMetal1 pins and to the top's own grid, with the supply pins at the west and east edges

Partitions route signals on Metal1 to Metal5 and the top up to TopMetal2. Static IR drop is limited to 1.5% at each level, because the drops of the two levels add and the total must stay within 3% per rail.

Clock gating
------------

Every register group that holds its value in some cycles is clocked through a ``swf_clock_gate``. A group is the set of registers of one module that the RTL loads under one condition, and the gate's enable is exactly that condition, synchronous clears included. Each entry of an indexed array is a group of its own. The test enable of every gate is ``test_mode`` or ``scan_en``, so every gate is open in scan shift and capture. The registers behind a gate keep their asynchronous reset and have no enable multiplexer.

A gated register whose reset value has a one would start at zero in the testbench, which holds ``rst_n`` low from time zero, because the simulator then sees no reset edge and the closed gate gives no clock edge (design review R21). Such a register is stored inverted where that changes nothing else (the arbiters' round-robin orders as ``dest_after`` and ``src_after``, the quiet flag as ``recent``), and the reserves and their copies, which must reset to 6, 4 and 2, open their gates while ``rst_n`` is low.

The registers under no gate fall in four classes, each listed by netlist name in the table below, which ``make clock-gating`` reads.

.. list-table:: classes of registers under no clock gate
   :header-rows: 1

   * - class
     - rule
     - figure (runs/038-register-loads.rst)
   * - every cycle
     - the RTL computes a next state in every cycle
     - load rate 1
   * - narrow
     - a load condition of fewer than 4 registers that no other group of the module shares
     - a gate saves at most 17 uW on such a group, about 0.1 mW for all of them in a partition, for a gate cell, an enable and a clock trunk of its own
   * - synchronizer
     - stages of ``swf_sync`` and ``swf_reset_sync``
     - every stage must see every clock edge
   * - late enable
     - a load condition computed in the cycle of output arbitration, which would reach the gate too late
     - none: every load condition on the arbitration path comes from a register, with at least 4.35 ns of setup slack at slow at the registers' D pins in release 1.3

.. list-table:: registers under no clock gate
   :header-rows: 1

   * - level
     - registers
     - class
     - reason
   * - swf_port
     - ``rx_ready``, ``rx_retry``, ``framer.in_valid``, ``framer.in_restart``, ``framer.abort_pending``, ``framer.stopped``, ``framer.skid_count``, ``framer.reserve``, ``framer.free_base``, ``framer.free_count``, ``framer.free_slot``, ``ingress.slots.discard``, ``ingress.slots.free_onehot``, ``ingress.slots.released_last``, ``ingress.slots.used``, ``ingress.complete``
     - every cycle
     - link receive, framer and slot state, computed in every cycle
   * - swf_port
     - ``route.ack_data``, ``route.ack_stage``, ``route.busy``, ``route.cfg_addr``, ``route.cfg_req``, ``route.cfg_wdata``, ``route.cfg_write``, ``route.entry``, ``route.serve``, ``route.slip_*``, ``route.stage_*``
     - every cycle
     - route lookup pipeline and configuration access, computed in every cycle
   * - swf_port
     - ``ingress.queues.ahead_*``, ``ingress.queues.dying_*``, ``ingress.queues.head_complete``, ``ingress.queues.nonempty``, ``ingress.queues.push_index``, ``ingress.queues.refresh*``, ``ingress.queues.result_*``, ``ingress.queues.room``, ``ingress.queues.withhold``, ``ahead_slot``
     - every cycle
     - queue flags, requests and lookup results, computed in every cycle
   * - swf_port
     - ``ingress.reading``, ``ingress.reader_*``, ``ingress.issue_*``, ``ingress.capture_valid``, ``ingress.capture_sop``, ``ingress.capture_eop``, ``ingress.capture_mod``, ``ingress.capture_abort``, ``ingress.capture_dest``, ``ingress.capture_gate.enable``, ``ingress.abort_*``, ``ingress.discard_*``, ``ingress.done_*``
     - every cycle
     - array read pipeline and slot release, computed in every cycle
   * - swf_port
     - ``xbo_valid``, ``xbo_sop``, ``xbo_eop``, ``xbo_mod``, ``xbo_abort``, ``xbo_dest``, ``xbo_req_*``, ``xbo_credit``, ``xbo_idle``, ``grant_*``, ``credit``, ``cfg_rt_ack``, ``evt_pulse``
     - every cycle
     - crossbar, grant, configuration and event registers at the partition's pins, loaded in every cycle
   * - swf_port
     - ``egress.array_low.write_data``, ``egress.array_high.write_data``, ``egress.in_*``
     - every cycle
     - the crossbar word and its flags at the partition's pins, written to the egress arrays. A gate on ``xbi_valid``, which arrives 5.2 ns into the cycle, would leave under 0.8 ns of setup slack at slow (0.969 ns to ``egress.in_valid`` in release 1.3)
   * - swf_port
     - ``egress.capture_id``, ``egress.capture_side``, ``egress.capture_valid``, ``egress.capture_gate.enable``, ``egress.stage_id``, ``egress.stage_side``, ``egress.abort_slot``, ``egress.abort_hold``, ``egress.alloc_slot``, ``egress.idle``, ``egress.evt_*``, ``egress.slots.free``, ``egress.slots.freeing_slot``, ``egress.queue.front_*``, ``egress.queue.nonempty``, ``egress.window.ack_valid``, ``egress.window.ack_value``, ``egress.window.retry_valid``, ``egress.window.retry_value``, ``egress.window.ignored_pending``
     - every cycle
     - egress read pipeline, slot release, queue front and link acknowledge registers, computed in every cycle
   * - swf_port
     - ``egress.slot_prio``, ``egress.slot_sent``
     - narrow
     - two registers and one register for each slot, each slot on its own load condition
   * - swf_port
     - ``egress.fifo.read_pointer``, ``egress.fifo.write_pointer``, ``egress.fetch_active``, ``egress.tx_mid``, ``tx_valid``, ``egress.window.synced``, ``egress.window.retry_pending``, ``egress.window.walk_active``, ``egress.window.walk_fetch``, ``framer.open``, ``framer.keep``, ``framer.skid_read``, ``framer.skid_write``, ``ingress.queues.last_listed``, ``ingress.written_valid``, ``route.sweep_gate.enable``, ``cfg_swept``
     - narrow
     - fewer than 4 registers on their load condition
   * - swf_top
     - ``u_arbiter.port_valid_q``, ``u_arbiter.idle_in``, ``u_arbiter.accept_q``, ``u_arbiter.mask_q``, ``u_arbiter.stale_q``, ``u_arbiter.word_sop``, ``u_arbiter.word_eop``, ``u_arbiter.g_order[*].source_order_gate.enable``, ``u_arbiter.g_word[*].word_count_gate.enable``, ``u_arbiter.g_dest[*].u_credit.*``, ``u_arbiter.g_dest[*].u_pace.*``, ``u_arbiter.g_src[*].u_pace.*``, ``grant_dest``, ``grant_slot``, ``room``
     - every cycle
     - registered requests' valids, grants, credits, pacing and the grant and word flags that drive the arbiters' gates, computed in every cycle
   * - swf_top
     - ``u_arbiter.ingress_room``
     - every cycle
     - the ports' room bits delayed by three cycles for the responder's request, loaded in every cycle
   * - swf_top
     - ``u_crossbar.maint_src``, ``u_crossbar.src_abort``, ``u_crossbar.src_dest``, ``u_crossbar.src_mod``, ``u_crossbar.out_*``, ``u_counters.event_bit``, ``counter_clear``
     - every cycle
     - crossbar control and event registers, loaded in every cycle
   * - swf_top
     - ``u_maint.state``, ``u_maint.send``, ``u_maint.in_*``, ``u_maint.evt_*``, ``maint_credit``, ``maint_idle``, ``maint_out_sop``, ``u_regs.rt_ack_q``, ``u_regs.swept_q``, ``u_regs.reserve_written``, ``core_reset``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - every cycle
     - responder, register block, bridge and APB slave state, computed in every cycle
   * - swf_top
     - ``u_arbiter.skip_count``, ``u_regs.state``, ``cfg_rt_req``, ``u_maint.has_data``, ``u_maint.tx_busy``, ``maint_reg_req``, ``u_apb_bridge.armed``, ``core_ack``, ``core_idle``, ``bridge_reg_req``, ``request_n``
     - narrow
     - fewer than 4 registers on their load condition
   * - swf_top
     - ``u_reset_core.*``, ``u_reset_apb.*``, ``u_apb_bridge.u_sync_request.meta``, ``u_apb_bridge.request_high``, ``u_apb_slave.u_sync_*``, ``u_apb_slave.ack_seen``, ``u_apb_slave.idle_seen``, ``u_apb_slave.reset_seen``
     - synchronizer
     - reset synchronizers and pipelines, and the stages of the request, acknowledge, idle and reset crossings between ``clk`` and ``pclk``

Power
-----

Power is the sign-off command's figure at the typical corner, on the pin activity of the testbench's workload run and the extracted parasitics of the routed layout. The figures below are from the run of release 1.4 (runs/042-release-1-4.rst).

.. list-table:: power at typical on the workload (mW)
   :header-rows: 1

   * - level
     - total
     - clock network
     - registers
     - logic and buffers
     - SRAMs or partitions
   * - ``swf_port``
     - 26.95
     - 5.29
     - 8.16
     - 3.32
     - 10.19
   * - ``swf_top``, with its four partitions
     - 122.68
     - 5.67
     - 6.18
     - 3.01
     - 107.82

Leakage is under 0.01 mW at each level. In a partition the registers, the SRAMs and the clock network draw most of the power. The clock trees are built to keep their own share small (see Clock tree): leaves of up to 8 registers on ``sg13g2_buf_4``, no dummy loads and merged leaves on the gated nets took a partition's clock network from 8.67 to 6.03 mW against release 1.2. The SRAMs are enabled only in cycles that read or write them, 0.57 of the cycles for an ingress array and 0.53 for an egress array in the workload run, so the RTL leaves no SRAM power to recover (runs/033-cells-and-power.rst).

Release 1.3 drew 33.09 mW in a partition (registers 12.71 mW, clock network 6.03 mW) and 152.63 mW at the top with its partitions (runs/037-release-1-3.rst). The clock gating of the Clock gating section takes most of the difference from the registers, whose clock pins now toggle only in their load cycles. The gated partition's sign-off at 46e88e2 (runs/041-gated-partition.rst) gave 27.09 mW, and 36.70 mW in the estimate below, which was not made again for release 1.4.

The power command evaluates the SRAM Liberty's energies, which depend on the three enables together, as if the enables were independent. An estimate from the Liberty's energies and the measured enable rates puts each partition's SRAM power about 9.6 mW above the figure (runs/033-cells-and-power.rst). The figures of both releases rest on the same evaluation.

Test
----

Every flip-flop is a scan flip-flop. A chain stays within one clock domain and one level and holds at most 500 flip-flops. A partition has 10 chains on ``scan_in[9:0]`` and ``scan_out[9:0]``, which the top brings to its own ``scan_in`` and ``scan_out`` bits 10p+9 to 10p for partition p. The top has 9 chains of its own on bits 48 to 40, eight in the ``clk`` domain and one in the ``pclk`` domain. The plan had 8 chains in a partition and 8 at the top. The partition's 4,188 flip-flops at 22 slots gave 524 a chain on 8, and the top's 3,784 ``clk`` flip-flops gave 541 a chain on 7, so both were raised. The RTL declares the scan ports and ties the outputs to 0, and the flow stitches the chains by location after global placement. Once the clock tree is final, each chain is ordered again over the same registers so that neighbours on the chain share a clock leaf wherever possible, because a shift path between two leaves needs hold repair whenever the capture leaf is clocked later. The leaf groups are walked in an order that avoids hops whose capture leaf is late against the launch leaf at fast.

Clock gates are ``sg13g2_slgcp_1`` cells, instantiated only inside ``swf_clock_gate``, with the test enable driven by ``test_mode`` or ``scan_en``. Because ``test_mode`` holds every gate open in capture as well, a fault in a gate's enable logic is not observed by the scan test (design review R23). SRAMs, clock gates and synchronizers are instantiated only inside their wrapper modules. The SRAMs' ``A_DLY`` is tied to 1, ``A_BM`` to all ones, and their BIST inputs to their inactive values.

Verification
------------

The testbench checks the rules of this specification and of Interface at the ports of ``swf_top``. Three runs measure the throughput and latency targets, and no other run prints these figures.

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - printed figure
     - limit
   * - ``test=workload``
     - back-to-back packets of random length (1 to 18 words), random priority and uniform destination on every ingress, every egress link taking at most 3 words in 8 cycles and acknowledging every packet
     - ``FIGURE min_port_gbps``, the lowest egress port's packet data in Gb/s at 115 MHz
     - at least 5.0
   * - ``test=short``
     - as the workload run, with one- and two-word packets
     - ``FIGURE short_port_gbps``
     - at least 5.0
   * - ``test=cut_through``
     - one packet at a time from every ingress to every egress on an idle fabric
     - ``FIGURE cut_through_cycles``, the worst number of cycles from header accepted to first word valid
     - at most 20

The workload run measures over 4,000 cycles, in which the lowest port of a seed can still fall under 5.0 Gb/s (see Sizing). ``make workload-seeds`` (``scripts/workload_seeds.sh``) therefore runs ``test=workload`` for seeds 1 to 20 with a window of 400,000 cycles (``+window=400000``), and every seed must reach 5.0 Gb/s.

In ``test=replay`` the link model of ``tx1`` retries every priority-0 packet under traffic, and when the traffic stops, every packet of priority 1 to 3 must be acknowledged within the bound that Interface derives (Link transmit port) while priority 0 is still retried. ``make replay-seeds`` (``scripts/replay_seeds.sh``) runs it for seeds 1 to 20, and every seed must pass.

The link model discards every ack and retry that it holds when a core reset alone begins, as Interface requires (Reset of the core alone). ``test=core_reset`` ends with an ack of ackID 0 that is still on its way at the reset, while the packet after the reset goes out as ackID 0 again. With ``+stale_ack_passed`` the link model passes that ack on once the new packet is outstanding, and the run must fail because the ack frees a packet that the partner never accepted. ``make stale-ack-negative`` (``scripts/stale_ack_negative.sh``) checks both runs (review row R19).

After a retry the bench's link model resends the highest-priority packet first, in arrival order within a priority, as Interface requires of the link partner. ``test=resend_order`` gives that rule a test of its own (review row R18), and ``+resend_arrival_order`` makes the link model resend in the original order, with which that run fails.

The egress ackID and replay rules of Interface are model-checked in Murphi before the egress RTL is written (``model/egress_messages.m``, run by ``make model`` outside CI).

Testbench runs
~~~~~~~~~~~~~~

The bench check of ``signoff`` runs ``tb/swf_tb.sv`` once for each entry of the plusargs lists in ``design.json`` and ``designs/swf_port.json``, which name the same twelve runs. Each run ends once the fabric is quiet. The reference model in ``tb/swf_model.sv`` then checks that every packet taken without ``rxN_retry`` left exactly once, whole and in order within its flow, or was discarded for a reason that Interface gives, that the retry pulses match the refused headers, that no egress still holds a packet, and that every packet counter reads the model's count.

.. list-table:: Runs of the bench check
   :header-rows: 1
   :widths: 20 80

   * - run
     - checks
   * - ``test=workload``
     - ``FIGURE min_port_gbps`` as above, round-robin among the sources of every egress, and priority 3 waiting less than the lower priorities over the measured window
   * - ``test=short``
     - ``FIGURE short_port_gbps`` as above
   * - ``test=cut_through``
     - ``FIGURE cut_through_cycles`` from every ingress to every egress, one-word packets granted without competition, and at least L idle cycles on ``txN_`` after a packet of L words
   * - ``test=shares``
     - ingress and egress shares with every reserve 0, at the reset values and at other values, the ``rxN_retry`` pulse and the retry stop until ``rxN_restart``, back-to-back one-word packets into an egress one slot above its reserve, a higher-priority header two cycles after a waiting request, round-robin among three sources at a held egress, queue order beside aborted, cut and overlong packets, the pacing of sources and destinations, one source granted by four destinations at once, and the resend order behind a refused packet
   * - ``test=replay``
     - retried packets returning to their queues with the highest priority first, an ack and a retry in one cycle, acks and retries outside the window ignored and counted, a retry with nothing outstanding, a retry while a long packet is sent, the drain bound of priorities 1 to 3 while the partner of ``tx1`` retries priority 0, and random retries, readiness and acks outside the window on every port
   * - ``test=abort``
     - an abort at every gap after the header and behind a granted head in every queue, the credits after them, overlong and unroutable packets beside waiting ones and in every ingress slot, a cut-through abort that leaves with ``txN_abort`` and whose ackID is reused, one-word aborts, early ``sop``, overlong and stray words at a busy egress, aborted maintenance requests, every egress full and cut-through after that, a packet right behind an aborted one while a full ingress gets a slot back, at each of 40 edges from the aborted packet's header to past its end (every port), slow queue heads, queue heads beside a packet cut short, and unroutable destIDs and tt
   * - ``test=maint``
     - reads from every port at every priority, writes with wdptr 0 and 1, error responses, writes to read-only registers, hop counts, requests from all ports together and back to back, responder throughput beside long packets, and a retried response
   * - ``test=registers``
     - reset values, unmapped addresses and address bits 1:0, read-write and read-only fields, the route table of each port, a header taken right after a route write's ``apb_pready``, an APB and a maintenance write to one register, headers beside route table reads, and the counters with their clear
   * - ``test=core_reset``
     - a core reset during an open APB access and in mid-traffic, an ack from the partner as the core leaves reset, ``STATUS`` during the sweep, words offered in the first cycle after the reset taken after the sweep and dropped, a retry with nothing outstanding, a ``rst_n`` pulse shorter than a clock period, route writes during the sweep, a reset during a retry stop with a partner that kept its ackIDs, and a stale ack discarded by the link model
   * - ``test=apb_reset``
     - ``presetn`` at 14 points of an access and at 200 offsets across a write of ``INGRESS_RESERVE``, with the write carried out once or not at all and the first access after the reset waiting for the core
   * - ``test=random +seed=1``, ``test=random +seed=2``
     - mixed traffic of routed, unroutable and tt other than 0 data packets, maintenance requests and responses, random readiness and retries, stray aborts and ``rxN_restart`` pulses, acks outside the window, and APB reads beside it

The bench check allows twelve runs, so ``test=resend_order`` is not in the lists. Its sequence also runs inside ``test=shares``.

Mutant survivors
~~~~~~~~~~~~~~~~

The mutant check draws 30 mutants over all modules and 20 in control logic at each level. At the partition level only ``dut.u_port0`` of the same bench is mutated. The table lists every survivor of the mutant runs since release 1.1 (runs/029-mutant-survivors.rst), with the run that now catches it or the reason that it stays. The draw follows the text of each expression, so the RTL changes of release 1.4 moved some lines and drew some mutants anew. The sign-off runs of release 1.4 (runs/042-release-1-4.rst) leave 6 survivors at the top and 5 in the partition: at the top ``swf_reset_sync.sv`` line 29, ``swf_ingress_queues.sv`` line 67, ``swf_ingress.sv`` line 354, ``swf_egress_queue.sv`` line 137, ``swf_framer.sv`` line 74 and ``swf_egress.sv`` line 199, and in the partition ``swf_ingress_queues.sv`` lines 67 and 214, ``swf_sram_512x64.sv`` line 14, ``swf_egress.sv`` line 380 and ``swf_egress_free.sv`` line 42. Rows of earlier survivors that these runs did not draw stay with their verdicts. A survivor stays when it changes no output that Interface defines, or only in a state that no run reaches.

.. list-table:: Survivors of the mutant check
   :header-rows: 1
   :widths: 12 22 26 40

   * - level, draw
     - place
     - change
     - verdict
   * - ``swf_port``, all
     - ``swf_ingress_queues.sv`` line 67
     - bit 0 of ``done_a_slot`` stuck at 0 where a new queue head takes a completion of its cycle
     - Stays. The term counts only when a last word is written in the cycle after a grant has taken the head in front of it. The grant's read takes the array's one port in that cycle unless the granted packet has no word written yet, which would need the completing word, the granted packet and the header behind it all waiting in the two-word skid register for the whole request and grant. The pacing of the source gives the skid register write cycles before each grant, and no run reaches this.
   * - ``swf_port``, all
     - ``swf_sram_512x64.sv`` line 14
     - ``read_enable`` of the ingress array's upper SRAM stuck at 1
     - Stays. A write then also drives the written word on ``A_DOUT`` (write-through), but the capture flip-flops at the SRAM pins load only in the cycle after a read, so no output changes.
   * - ``swf_port``, control
     - ``swf_route.sv`` line 114
     - ``slip_valid`` stuck at 1 where the cancel flag of a lookup is chosen
     - Caught by ``test=abort``. A lookup that did not slip takes the cancel flag of the previous cycle. While the ingress is full the slot offered to the next header reads as slot 0, so an aborted packet that ends in slot 0 cancels a header taken in the next cycle, and that packet never leaves although it got no ``rxN_retry``. With this change the run fails at edge 11 of the sweep on every port.
   * - ``swf_port``, control
     - ``swf_port.sv`` line 86
     - ``in_sop`` never reset
     - Stays. It is loaded from the top's crossbar output register, which is reset, at every edge of the partition's reset, and that reset lasts until the fifth edge after ``rst_n`` rises.
   * - ``swf_top``, all
     - ``swf_crossbar.sv`` line 108
     - bit 3 of the responder's ``mod`` into every destination stuck at 1
     - Not drawn since the responses end with ``mod`` 2 or 10. It would change the ``txN_mod`` of a done read response from 2 to 10, which ``test=maint`` checks, and no run has shown it caught.
   * - ``swf_top``, all
     - ``swf_regs.sv`` line 75
     - ``rt_ack_q`` never reset
     - Stays. It is loaded from ``cfg_rt_ack``, which is 0 while the partitions are in reset, at every edge of the core reset.
   * - ``swf_top``, all
     - ``swf_reset_sync.sv`` line 29
     - the early reset pipeline stages never reset
     - Stays. The two edges that release the synchronizer load them with 0 while the last stage is still held clear, so the core still leaves reset at the fifth edge.
   * - ``swf_top``, all
     - ``swf_ingress_queues.sv`` line 67 (``u_port3``)
     - bit 0 of ``refresh_slot`` inverted where a new queue head takes the end of a packet cut short in its cycle
     - Stays, for the reason given for line 67 above. The end of a packet cut short is written like a last word.
   * - ``swf_top``, control
     - ``swf_ingress.sv`` line 354 (``u_port1``)
     - ``capture_valid`` never reset
     - Stays. It is loaded from ``issue_valid``, which is reset, at every edge of the partition's reset.
   * - ``swf_top``, control
     - ``swf_ingress_queues.sv`` line 222 (``u_port3``)
     - the word count of a queue head never taken from the end of a packet cut short
     - Stays. Such an end is always an aborted one, and the packet leaves its queue at the same edge unless it was granted before, so the count is never used.
   * - ``swf_top``, control
     - ``swf_framer.sv`` line 74 (``u_port3``)
     - ``in_valid`` never reset
     - Stays. It is loaded from ``rxN_valid`` and ``rxN_ready``, and ``rxN_ready`` is low in reset.
   * - ``swf_top``, control
     - ``swf_egress.sv`` line 199 (``u_port1``)
     - ``in_write`` stuck at 1 in the clock enable of a slot descriptor
     - Stays. The crossbar qualifies ``eop`` with a valid word, and every word it delivers belongs to a packet that it started with ``sop``, so ``in_eop`` never comes without a write.
   * - ``swf_top``, control
     - ``swf_apb_slave.sv`` line 89
     - ``penable`` stuck at 1 in the load of the held address and data
     - Stays. The held registers then load in the setup phase as well, with the address, direction and data that APB keeps unchanged into the access phase, and the core copies them only after the request opens.
   * - ``swf_top``, all
     - ``swf_maint.sv`` line 126
     - bit 1 of ``state`` stuck at 0 in the enable of the write data gate
     - Survived the gated RTL's runs at 53dd278 and was not drawn in release 1.4's, whose responder loads its write data through other gates. The enable then also held in the hand-off state, and loaded the write data there only when the request carried none. The access had already used the data by then, so no output changed.
   * - ``swf_top``, control
     - ``swf_egress_queue.sv`` line 137 (``u_port3``)
     - the back write stuck at 0 in the enable of the link gate of slot 19
     - Stays, a miss. The link of slot 19 is then written only from the front of a list, and no run catches the missed back write. Which runs append behind slot 19 of that egress was not measured.
   * - ``swf_port``, all
     - ``swf_egress.sv`` line 380
     - ``fetch_word`` never reset
     - Stays, a miss. Its reads are qualified by ``fetch_active`` or ``writing``, which are reset, and every fetch start loads it through its gate before either is set.
   * - ``swf_port``, control
     - ``swf_ingress_queues.sv`` line 214
     - the list match stuck at 1 in the refresh term of the head word count gates
     - Stays, a miss, not analysed further. In a refresh cycle every list's head then takes the refreshed word count, and no run sees it.
   * - ``swf_port``, all
     - ``swf_egress_free.sv`` line 42
     - ``group_any[0]`` inverted in the choice of the next free slot
     - Stays. While slots 0 to 3 hold a free one, the egress then allocates the lowest free slot of the other groups, and it falls back to the lowest free slot of slots 0 to 3 once the others are full, so it never allocates a held slot. Which free slot a packet takes is not seen at any port.
