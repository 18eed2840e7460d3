Release 1.4
===========

Release 1.4 is the gated RTL of runs/038 to runs/041 with five defects at the ports mended, each with a test of the testbench that failed before its mend, and the clock tree, placement and ECO changes that the mended design needed to close. Its databases were built in one clean clone with an empty ``HOME`` over three invocations, each resuming where the last stopped, since every stage reruns only when the content of its inputs changes:

#. ``make port-gds top-gds top-abstract THREADS=11`` at ec6430a from an empty ``build/`` (19:27 UTC): the partition to GDS, then the top stopped at global route (see Top placement).
#. ``make signoff THREADS=11`` at 4e93c83 (21:12 UTC): the partition's stages reused, the top from synthesis, which stopped in detailed route with one net over the antenna rule (see The ECO).
#. ``make signoff THREADS=11`` at 00a69ad (21:56 to 22:53 UTC): the partition's ECO and final stage and the top from detailed route ran again, then both sign-offs and the project's scripts.

``git diff ec6430a 00a69ad`` changes no input of the partition's stages but ``flow/eco.tcl``, and the top's RTL only in the assertion of ``swf_apb_slave.sv``, which synthesis removes. The last invocation ended with ``signoff: failed: signoff-top clock-gating-negative``.

Defects at the ports
--------------------

Each defect was mended where it arose and its test added to the testbench, which is the project's own from this release on (the limits stay locked). The twelve runs of ``design.json`` and ``designs/swf_port.json`` are unchanged, and the new cases sit in the runs where their subject is.

.. list-table:: defects, mends and tests
   :header-rows: 1
   :widths: 22 38 40

   * - defect
     - mend
     - test, and what it gave on the RTL before the mend (48adcfe)
   * - an unroutable packet that ends aborted before its route result is not counted as dropped
     - ``swf_ingress_queues.sv``: ``evt_dropped`` counts an unroutable result whether or not it was cancelled; the slot release is unchanged
     - ``test=abort``, 20 trials with destID 200 on every port, an abort right behind the header and an early ``sop``, on an idle ingress and behind an 18-word packet: ``dropped +0 aborted +1 ... expected +1 and +1`` in all 8 idle trials and 2 of 4 early ``sop`` trials behind the long packet
   * - the responder takes a freed egress slot ahead of a waiting ingress packet of equal or higher priority
     - ``swf_arbiter.sv``: the responder's request is eligible only where its priority also had room three edges earlier (``ingress_room``, the ports' room bits through three registers, as an ingress request sees them); the decision stays one cycle from registers to grant
     - ``test=maint``, an egress held full by 22 unacknowledged packets, cases A (equal priority, round-robin) and B (priority), two source and destination pairs each: ``the slot freed on tx2 went to the response ahead of packet 203`` in all four
   * - maintenance payload and lengths not as RapidIO lays them out
     - ``swf_maint.sv``: write value from bytes 10 to 13 or 14 to 17 by wdptr, done read response 18 bytes with ``mod`` 2 and the value in the half that wdptr selects, write and error responses 10 bytes with ``mod`` 10
     - the testbench's maintenance packets and model follow RapidIO, with writes of wdptr 0 and 1 each read back over APB: ``ends with mod 8, expected 2`` and ``apb read 0x006c: 0xbb3261b7, expected 0xdeadbeef``
   * - ``SWITCH_PORT_INFO`` gives port 0 on every port
     - ``swf_regs.sv`` takes the port of a maintenance access and returns ``0x0000_0400 | port``, 0 in bits 7:0 for APB
     - ``test=maint`` reads it on all four ports: ``word 1 is 00000400..., expected 0401...`` (this read also fails on the layout, so the defect was not seen failing alone)
   * - a core reset clears the APB read result while the APB side may load it
     - ``swf_apb_bridge.sv``: ``rdata`` and ``error`` have no reset and load only when an access completes
     - ``test=core_reset``, 24 reads of ``DEV_IDENTITY`` with ``rst_n`` falling 40 to 148 ns after ``psel`` in 4.7 ns steps, under an assertion in ``swf_apb_slave.sv`` that the result holds still from the first ``pclk`` edge that samples the acknowledge until the request closes: ``Assertion failed in swf_tb.dut.u_apb_slave``

On the mended RTL every run of the bench passes at both levels with the figures of release 1.3 (5.219 and 5.016 Gb/s, 13 cycles), and the twelve runs take 23.2 s together at the top (sign-off ``rtl_simulation_s``). The busy-ingress trials of the first defect did not reproduce the loss on the old RTL in 8 tries (2 of 4 early ``sop`` trials did): the unroutable header met only the last reads of the long packet. The Interface and Top level chapters state the new behaviour, and the crossing's reason for the read result in ``signoff/swf_top.toml`` follows the mend.

Specification
-------------

Nine places in the Interface and partition chapters were made explicit, documents alone: the reserved header bits of a response, the unused bits of the reserves, the counts of a packet cut at its 19th word, a ``pclk`` that stops outside an access, packets of any ``mod``, the resend order over all held packets, a packet being sent at a retry on an empty window, the access refused just after a core reset ends, and when the link layer may resynchronise on its own.

The clock trees
---------------

The top of runs/041 came 0.889 ns over both levels at its clock tree stage, against 0.7 ns. Two causes were found by tracing the clock path of the latest registers at each level (arrivals from ``::clock_arrival::latencies`` with the port budgets counted from the tree, as the flow reads them).

- In the partition, the swap that takes a trunk cell out from under a Metal4 strap pair chose the nearest clear cell of the same width at any distance along the row. For a ``sg13g2_buf_4`` with none close by that was 340 um away: ``delaybuf_46_clk`` went from x = 715 to 1,055 um, and the 200 registers of the slot descriptors behind it came 0.5 ns late. The partition's spread at its clock tree stage was 0.916 ns at slow (the final view's 0.844 ns, which set the top's figure). A trunk cell now takes the place of the nearest clear cell at least as wide within 60 um along the row and 20 um across it, and that cell is legalized with every trunk cell held: 0 cells left under the straps, 0.554 ns on the same placement, and the trunk stage passes.
- At the top, the tree builder's delay buffers ahead of the free registers' tree had been placed on the way from the clock port at the south edge (``delaybuf_38_clk`` at y = 211 um). Fed from the die centre, the first ran 1 mm back south, and the 466 free registers came at 3.93 ns on average against 3.59 ns for the 3,307 gated ones. Each run of single-load buffers from the centre is now spread on the line from the centre buffer to the first buffer that branches: the top's own registers spread 0.475 ns instead of 0.731 ns on the same views.

.. list-table:: clock tree stage, slow corner (ns)
   :header-rows: 1

   * - figure
     - runs/041 flow
     - release 1.4
   * - partition register spread at its clock tree stage
     - 0.916 (this RTL and placement, 8 threads)
     - 0.431 (11 threads)
   * - partition register window on its final view
     - 0.844
     - 0.482 (2.345 to 2.827)
   * - top's own registers
     - 3.464 to 4.195
     - 3.473 to 3.944
   * - skew over both levels at the top's clock tree stage
     - 0.889
     - 0.584

Top placement
-------------

With the mends, the crossbar carries the responder's payload bits 47:0, which were constant or unused before, and the top's first run of the mended RTL (``make port-gds top-gds top-abstract`` at ec6430a) stopped at global route with 117 overflow after repair (``GRT-0116``). Its first route had no overflow but detoured 141 nets past 0.3 pF around the crossbar at the die centre (``net8162``, 400 um between its pins, at 1.80 pF), for -26.02 ns of setup before repair and 3.98 m of wire. Leaving the spine-root buffers where the tree builder put them gave the same (-44.25 ns). At a placement density of 0.50 instead of 0.60 both routes of the same top ended without overflow, with 2.87 m of wire and +0.25 ns of setup after repair, so ``TOP_PLACE_DENSITY`` is 0.50.

The ECO
-------

The top's detailed route at 4e93c83 left one net over the antenna rule after three rounds of diodes: ``net10600`` at ``u_regs.ingress_reserve[3]_reg/D``, Metal2 ratio 305.15 against 200. Its driver is top logic, so the ECO's buffer at a partition's pin did not apply and the stage stopped. The detailed route now leaves every such net to the ECO with its pins over the rule, and the ECO puts a ``sg13g2_buf_4`` beside each of those pins when the top drives the net (``eco: 1 buffers on nets over the antenna rule``), after which its own antenna repair ended with none.

Results
-------

- **SIGNOFF PASS swf_port, 29 passed**: setup +0.310 ns at slow, hold +0.009 ns at fast; 26.95 mW at typical on ``test=workload`` (clock network 5.29, registers 8.16, logic 3.32, SRAMs 10.19 mW); IR drop 0.122%; worst slew 0.576 ns at ``ingress.array_low.memory/A_DIN[48]`` against 0.595 ns; mutants 86.7% and control 95.0%; lines and branches 100.0% and 100.0%. It ran twice in the build, in the invocations at 4e93c83 and 00a69ad, with the same figures.
- **SIGNOFF FAIL swf_top, 29 passed, failed: gatesim**: setup +0.860 ns, hold +0.104 ns on the partition views; 122.68 mW with its four partitions (14.87 mW of its own cells); IR drop 0.067%; worst slew 0.871 ns at ``place8993/A``; mutants 93.3% and control 80.0%; lines 99.88%, branches 99.30%. In gatesim, 11 of the 12 runs on the synthesized netlist fail from the second random start, the first being ``apb read 0x080c (port 0 counter 3): 0x00000001, expected 0x00000000`` in ``test=registers`` and ``tx0: packet 1 ... carries ackID 16, expected 0`` in ``test=random``. The first random start and all ones pass on that netlist, and all 48 runs on the final netlist pass. A bench that lowers both resets just after time zero, so that the flip-flop models see a falling edge, gave the same failing lines in a trial outside the release, so that is not the cause. The cause was not found, and the item stands in ``signoff/pending``.
- ``make flat-timing``: over 20,704 sinks, slow: skew 0.534 ns, insertion 4.095 ns, setup +0.271 ns, hold +0.115 ns; fast: skew 0.195 ns, insertion 1.671 ns, hold +0.003 ns.
- ``make trunks``: partition 865 trunks and top 478, none off the rule.
- ``make clock-gating``: partition 3,375 of 4,199 registers under a gate (737 every cycle, 87 narrow), top 3,420 of 3,978 (512 every cycle, 31 narrow, 15 synchronizers), 0 offenders, 219 and 113 gates.
- ``make clock-gating-negative`` failed on its case without the core reset synchronizer, a copy of release 1.3's table whose rows for groups now gated gave 610 offenders at the top against the 5 expected. The case was rebuilt from the specification's table (ab2ec6d), and ``make clock-gating-negative`` then passed on the same databases, every case failing as expected.
- ``check-floorplan`` passed (partition utilization 54.19%, top 3,991.68 x 2,494.80 um with a 612 um spine), ``scan-shift-final`` passed at both levels, and ``xcheck``, ``workload-seeds``, ``replay-seeds`` and ``stale-ack-negative`` passed.
- Placed cells (``make cell-count CELL_STAGES=6_final``): 25,332 a partition and 23,373 at the top, 124,701 in all.
- ``make gate-slack`` on the run's databases and SPEF: worst enable setup +0.797 ns at slow (``egress.window.g_ring[26]``) and hold +0.324 ns at fast (``ingress.slots.g_descriptor[10]``) in the partition, +2.399 ns and +0.329 ns at the top (``u_crossbar.g_out[2].output_data_gate``, ``u_regs.reserve_copy_gate``).
- ``signoff run signoff/swf_port.toml --release --out build/release/swf_port`` on the same databases, from the clone at ab2ec6d, whose partition inputs are those of 00a69ad: SIGNOFF PASS swf_port, 30 passed.
- ``make handoff``, ``make trunk-doc`` and ``make clock-gate-table`` wrote the views, doc/clock_trunks.rst and doc/clock_gates.rst from the run's databases.

.. list-table:: release 1.3 against release 1.4
   :header-rows: 1

   * - figure
     - release 1.3 (runs/037)
     - release 1.4
   * - placed cells, four partitions and the top (at most 133,000)
     - 131,527
     - 124,701
   * - registers under a gate, partition and top
     - 53.3%, 59.1%
     - 80.4%, 86.0%
   * - power, top with partitions (mW, at most 137.4)
     - 152.63
     - 122.68
   * - power, partition (mW, at most 29.8); clock network; registers
     - 33.09; 6.03; 12.71
     - 26.95; 5.29; 8.16
   * - flat skew at slow, at fast (ns, at most 0.7)
     - 0.477, 0.203
     - 0.534, 0.195
   * - flat insertion delay at slow (ns, at most 5.1)
     - 3.515
     - 4.095
   * - flat setup at slow, hold at fast (ns)
     - +0.150, +0.034
     - +0.271, +0.003
   * - setup and hold, partition (ns)
     - +0.438, +0.045
     - +0.310, +0.009
   * - setup and hold, top (ns)
     - +0.403, +0.102
     - +0.860, +0.104
   * - trunks, partition and top
     - 486, 289
     - 865, 478

From ``make worst-paths`` on this run, the partition's worst setup path is an SRAM read into its capture register, as in runs/041, and its worst hold path the SRAM's own hold time at its data input:

::

    swf_port sign-off, setup at slow
      1. slack +0.310 ns, from ingress.array_low.memory to ingress.capture_data[0]_reg
         7.218 ^ ingress.array_low.memory/A_DOUT[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    swf_port sign-off, hold at fast
      1. slack +0.009 ns, from egress.array_high.write_data[13]_reg to egress.array_high.memory
         library hold time +0.293
    swf_top sign-off, setup at slow
      1. slack +0.860 ns, from tx3_ready to u_port3

Stage times at 11 threads (the top's from detailed route on 7, beside the partition's sign-off): partition clock tree 131 s, trunks 187 s, global route 134 s, detailed route 664 s, ECO 202 s; top clock tree 144 s, trunks 269 s, global route 307 s, detailed route 1,336 s.

Not done
--------

- ``signoff run --release`` on the top, which cannot pass with an open row.
- The estimate of power with the SRAM enables as driven (runs/033), which gave 36.70 mW for the gated partition of runs/041.
- The cause of the top's gate-level failures.
- Margin on hold: the partition's hold at fast (+0.009 ns) and the flat hold at fast (+0.003 ns) are thinner than in release 1.3 (+0.045 and +0.034 ns), and nothing was done to restore them.
