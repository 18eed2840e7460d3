The flat skew at slow
=====================

``make flat-timing`` measures the skew as the spread of the mean of early and late arrival over every clock sink of the top and its four partitions, SRAM clock pins included. Release 1.1 gave 0.640 ns at slow against the 0.7 ns limit, where release 1.0 had 0.506 ns. ``scripts/flat_timing.tcl`` now also writes each corner's ``clock_ends.rpt``: the clock paths of the sinks at the early and the late end, and the mean arrivals of each level's registers and SRAM clock pins. The figures below are from the build of runs/030-trunk-spacing.rst (the flow of release 1.1), timed on the flow's own extraction of each level, which gave the same skew and insertion as the sign-off run of release 1.1.

The two ends
------------

.. list-table:: mean arrival at slow (ns), release 1.1 flow
   :header-rows: 1

   * - sinks
     - earliest
     - latest
     - average
   * - top registers (3,772)
     - 2.800
     - 3.378
     - 3.066
   * - ``u_port0`` registers (4,199)
     - 2.783
     - 3.127
     - 2.936
   * - ``u_port2`` registers (4,199)
     - 2.738
     - 3.082
     - 2.891
   * - SRAM clock pins, any partition
     - 2.759
     - 2.978
     - 

The early end is ``u_port2/framer.g_skid[1].stored[23]_reg`` at 2.738 ns: the partition whose clock pin the top reaches first, at its own earliest register. The partition's internal spread of 0.344 ns is the same in all four. The late end is ``maint_reg_addr[15]_reg`` at 3.378 ns (late arrival 3.663 ns, the insertion delay). Its clock path ends in ``clkbuf_leaf_12_clk_regs`` and then ``clkbuf_registers_13``, a buffer that the top's clock tree stage adds ahead of registers that hang on a net that also drives a buffer. The 50 registers behind ten such buffers lie at 3.232 to 3.378 ns, all other top registers at 2.800 to 3.268 ns. Each of these ten nets is a leaf net whose only other load is a dummy load of the tree builder (``clkload`` cells, no output net), so the buffer put its registers one stage behind the other leaves, about 0.11 ns. Without them the skew would have been 0.530 ns.

The second part is the balance between the levels. The top's registers came out 0.155 ns later on average than the partitions' registers. The top's clock tree stage balances its own registers to the partitions' mean register arrival with buffers ahead of the spine tree, and stopped only once the mean was within 0.05 ns under the target. It placed four buffers, and its own balance report then gave the top's registers 0.13 ns later on average than the partitions' (3.183 against 3.053 ns at slow, on placement estimates).

What the drawn trunks changed
-----------------------------

Release 1.0 (e3bad96) was built again beside this work (``make port-gds top-gds THREADS=4``, at low priority) and timed the same way: skew 0.506 ns and insertion 3.429 ns at slow, the figures of runs/022. The clock trees of the partition are the same in both releases up to the clock tree stage, so its nets can be compared one by one. The top's tree is not, since the top is placed and balanced against the partition's views, which the drawn trunks changed.

.. list-table:: the trunks of each level, release 1.0 and release 1.1 flow (wire from the final databases, capacitance from the slow extraction)
   :header-rows: 1

   * - figure
     - partition 1.0
     - partition 1.1
     - top 1.0
     - top 1.1
   * - trunks
     - 507
     - 507
     - 316
     - 293
   * - wire over half-perimeter of the pins
     - 67.4 mm, 1.10 times
     - 74.2 mm, 1.22 times
     - 48.5 mm, 1.21 times
     - 53.5 mm, 1.31 times
   * - of which on Metal4 and Metal5
     - 63.5 mm
     - 71.3 mm
     - 43.8 mm
     - 51.5 mm
   * - vias
     - 6,974
     - 8,781
     - 5,502
     - 6,880
   * - wire capacitance, of which coupling
     - 8.9 pF, 0.3 pF
     - 10.0 pF, 0.2 pF
     - 6.9 pF, 0.4 pF
     - 7.5 pF, 0.2 pF

The drawn trunks are longer, since each branch runs on the two layers with a via stack at every pin, and so carry more capacitance to ground, while their double spacing roughly halves the coupling.

- Early branch: the path to ``u_port2/framer.g_skid[1].stored[23]_reg`` has the same cells in both releases. Its late arrival went from 2.902 to 2.986 ns (mean 2.664 to 2.738 ns), 0.039 ns of it in the top's branch buffer ``clock_u_port2`` and 0.024 ns in the partition's ``clkbuf_0_clk``, the rest a few picoseconds a stage. Every partition register moved by about the same amount, 0.085 ns at the earliest.
- Late branch: ``maint_reg_addr[15]_reg`` went from a mean of 3.065 ns to 3.378 ns. In release 1.1 its path runs through the delay net ``delaynet_11_clk`` (447.5 um of trunk, 57.3 fF) and the level-5 net ``clknet_5_18_0_clk_regs`` (825.7 um of trunk over a half-perimeter of 575.6 um, 133.9 fF, 0.186 ns with a 0.162 ns transition into the leaf buffer), then the leaf and the register buffer. In release 1.0 the same register hung on a level-5 net of 185.1 um (30.3 fF, 0.142 ns). The 32 level-5 nets of the top average 404 um of wire over 315 um in release 1.1 and 379 um over 304 um in release 1.0, so this branch is longer because the tree came out differently, not because the drawing detours more.
- The register buffers on leaf nets with dummy loads were there in release 1.0 as well (17 groups), and its late end ``reg_rdata[16]_reg`` (3.159 ns) sat behind one of them. The top's registers were 0.15 ns later on average than the partitions' in both releases, with five delay buffers in release 1.0 and four in release 1.1.

So the skew grew by 0.134 ns because the top's own spread grew from 0.416 to 0.578 ns, its late registers by 0.22 ns, while the partitions, which set the early end, moved by 0.085 ns. Both flow choices named above, the extra stage of the register buffers and the 0.05 ns margin of the balance, were in release 1.0 too, and release 1.0 was within its limit with them.

The fix and its trial
---------------------

234e64c keeps the registers of a leaf net whose only other loads are dummy loads, and stops the delay buffers when one more would not bring the mean nearer to the target, judged by the delay that the last one added. A trial took the top from its clock tree stage to GDS with 234e64c and the spacing obstructions of 992b38c, with the partition's abstract of the same build (``make top-gds THREADS=6`` in a folder of its own, 17:10 to 17:52 UTC). The stage moved 6 register groups instead of 16 and placed 3 delay buffers (the top's registers at 3.057 ns on average against 3.115 ns, then 3.057 against 3.053 ns in the stage's balance report). Flat timing on the trial top and the partition of the same build:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (runs/022)
     - release 1.1 flow
     - trial
   * - skew at slow (ns, at most 0.7)
     - 0.506
     - 0.640
     - 0.513
   * - insertion delay at slow (ns)
     - 3.429
     - 3.663
     - 3.449
   * - skew at fast (ns)
     - 0.199
     - 0.268
     - 0.296
   * - setup WNS at slow, hold WNS at fast (ns)
     - +0.164, +0.030
     - +0.167, +0.025
     - +0.167, +0.025
   * - hold on ``xbi_`` at fast, on ``cfg_`` at slow (ns)
     - +0.232, +0.193
     - +0.202, +0.412
     - +0.147, +0.490
   * - hold buffers at the top
     - 
     - 686
     - 571
   * - top's setup and hold at its final stage (ns)
     - 
     - +0.46, +0.05
     - +0.35, +0.05

After the change both ends lie at the top: ``count[972]_reg`` at 2.668 ns and ``cfg_rt_req[3]_reg`` at 3.182 ns. The top's registers now average 2.928 ns and the partitions' 2.896 to 2.941 ns, and the top's own spread of 0.513 ns holds the partitions' inside it. At fast the late end moved into ``u_port0`` (1.390 ns) against the top's earliest register (1.094 ns). The top's setup at its final stage fell by 0.11 ns, since the top's registers capture the partitions' outputs earlier.

The trial's late end, ``cfg_rt_req[3]_reg``, sits behind a register buffer on a level-5 net (``clkbuf_registers_5``), whose output drives five registers over 0.168 pF with a 0.276 ns stage. The register buffers of that kind are kept, since they give their registers the same number of stages as the others, and their placement at the registers' mean location is not changed here.
