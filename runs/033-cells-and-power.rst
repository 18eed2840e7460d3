Cells and power of release 1.2
==============================

Every figure here was measured on the databases of ``make signoff`` at d979ec7 (runs/032, Release 1.2): the stage databases of each level, from ``1_scan.odb`` to ``6_final.odb``, and the sign-off run's own power table, activity and SPEF of each level. No flow stage and no sign-off check was run again. One command makes all of it::

    make cells-and-power MEASURE_BUILD=<build folder of that run>

It dumps every stage database with ``scripts/cell_dump.tcl``, then runs ``scripts/cell_origins.py`` (cells), ``scripts/power_split.py`` (power) and, one corner a session, ``scripts/hold_paths.tcl`` with ``scripts/hold_causes.py`` (hold buffers), writing ``LEVEL.cells.txt``, ``LEVEL.power.txt`` and ``LEVEL.hold.txt`` in ``build/measure/``. Each OpenROAD session runs on one thread. The sections below name the file that each figure comes from.

Cells by class and stage
------------------------

Cells are classed by the names that the flow's commands give them and by master (``cell_origins.py``, first table of ``LEVEL.cells.txt``). The count is taken on each stage's database, so a class grows at the stage whose command added it. Filler and antenna diodes are kept apart, and the totals match ``make cell-count CELL_STAGES=6_final``.

.. list-table:: placed cells of the final databases
   :header-rows: 1

   * - class
     - swf_port
     - swf_top
     - added at (command)
   * - logic
     - 15,082
     - 13,662
     - synthesis
   * - registers
     - 4,199
     - 3,862
     - synthesis and scan
   * - clock gates
     - 57
     - 45
     - synthesis
   * - tie cells
     - 3,360
     - 1,213
     - floorplan (``repair_tie_fanout``), 10 and 9 removed at stitching
   * - port buffers
     - 755
     - 1,308
     - detailed placement (``buffer_ports``, pin buffers, ``scan_en`` and ``test_mode`` buffers)
   * - repair buffers
     - 4,127
     - 4,173
     - global placement 3,798 and 4,042, the rest later (table below)
   * - clock tree
     - 1,530
     - 1,126
     - clock tree stage
   * - hold buffers
     - 1,477
     - 197
     - clock tree stage 1,155 and 189, global route 318 and 7, ECO 4 and 1
   * - placed, in all
     - 30,587
     - 25,586
     -
   * - antenna diodes (apart)
     - 483
     - 3,256
     - trunks 1, global route 369 and 3,186, detailed route and ECO the rest
   * - filler (apart)
     - 61,238
     - 129,513
     - finish, and at the top global route

The tie cells tie the ``RESET_B`` of registers without reset (2,470 in the partition, 1,210 at the top), the SRAMs' BIST inputs, ``A_BM`` and ``A_DLY`` (890, partition only) and 3 register ``D`` pins at the top. Each has its own cell because the floorplan stage runs ``repair_tie_fanout`` for one tie per constant input.

The port buffers are 342 input and 385 output buffers in the partition and 671 and 635 at the top, with 26 pin buffers in the partition (25 ``xbi_data``, one ``rst_n``) and the two test-input buffers at each level. The clock tree stage added, in the partition, 1,186 tree buffers, 298 dummy loads (``clkload``), 25 register buffers, 15 delay buffers, the 5 SRAM clock buffers and the root buffer. At the top it added 995 tree buffers, 102 dummy loads, 16 delay buffers, 3 register buffers, 8 trunk, centre and partition branch buffers and 2 ``pclk`` split buffers.

.. list-table:: repair buffers by name, stage and command
   :header-rows: 1

   * - name
     - command
     - swf_port
     - swf_top
   * - ``place``
     - ``global_placement -timing_driven``, which keeps its ``repair_design`` buffers
     - 3,770
     - 3,988
   * - ``wire``, ``fanout``, ``max_length`` at global placement
     - the same
     - 28
     - 54
   * - ``wire``, ``fanout``, ``load_slew``, ``max_length`` at detailed placement
     - ``repair_design -max_wire_length 800``
     - 277
     - 26
   * - ``wire`` at the clock tree stage
     - ``repair_design``
     - 6
     - 9
   * - ``wire``, ``fanout``, ``load_slew``, ``max_cap``, ``rebuffer`` at global route
     - ``repair_design`` and ``repair_timing``
     - 41
     - 85
   * - ``eco_far`` and ``fanout`` in the ECO
     - the ECO's far-load buffers and ``repair_design``
     - 5
     - 11

Global placement therefore adds 92% of the partition's and 97% of the top's repair buffers. Its log gives the reasons in its first timing-driven pass: in the partition 717 fanout, 498 slew, 90 capacitance violations and 19 long wires, repaired with 4,130 buffers in 1,107 nets (169 more in the second pass), and at the top 228 fanout, 323 slew and 2 capacitance violations and 41 long wires, with 2,960 buffers in 434 nets (277 more in the second pass). Nearly all of these buffers are ``sg13g2_buf_1`` (2,864 in the partition, 2,888 at the top).

Repair buffer trees
-------------------

Each repair buffer is followed back through buffers and hold buffers to its first driver that is not a buffer, and its tree is followed forward to every sink that is not a buffer. With at most 8 loads on each driver, a tree with N sinks needs at least ceil((N - 8) / 7) buffers (``LEVEL.cells.txt``, repair buffer trees).

.. list-table:: repair buffer trees
   :header-rows: 1

   * - figure
     - swf_port
     - swf_top
   * - trees, repair buffers in them
     - 1,568, 4,127
     - 1,827, 4,173
   * - buffers that the fanout limit of 8 forces
     - 2,638
     - 2,088
   * - buffers beyond that (slew, capacitance, wire length)
     - 1,489
     - 2,086
   * - trees of 8 sinks or fewer, their buffers
     - 812, 997
     - 1,543, 1,671
   * - largest tree: sinks, repair buffers, forced
     - ``scan_en``: 4,206, 690, 600
     - ``scan_en``: 3,871, 633, 552
   * - second: sinks, repair buffers, forced
     - ``rst_n``: 1,731, 284, 247
     - ``_26488_`` (``sg13g2_o21ai_1``): 2,612, 427, 372
   * - next ones
     - six logic and register nets of 270 to 310 sinks with 42 to 48 buffers each (``egress.fifo.read_pointer[0]``, 277 sinks, 46)
     - ``counter_clear``: 1,030, 165, 146; then 290-sink nets with 47 to 51 buffers

In the partition the scan enable and the reset alone carry 974 repair buffers (24%), and a hold buffer that the clock tree stage put at the ``scan_en`` port drives the whole scan enable tree. The fanout limit explains 64% of the partition's repair buffers and half of the top's. At the top, 1,543 trees of 8 sinks or fewer carry 1,671 buffers, which are buffers for slew and wire length across the spine.

.. list-table:: where the repair buffers lie
   :header-rows: 1

   * - swf_port
     - count
   * - in the band between the SRAM rows
     - 3,233
   * - along the SRAM rows (within 60 um of a 512x64)
     - 416
   * - in the channel between the two macros of a row
     - 277
   * - at the ports (within 100 um of the west or east edge)
     - 201

At the top, 4,132 of the 4,173 repair buffers are in the spine and 41 in the south strip. Every top cell lies outside the partitions, so none are in the 30 um channels.

Power at typical on the workload
--------------------------------

The sign-off run's ``power/instances.tsv`` gives each instance's power at typical on the activity of ``test=workload``. Its totals are 35.889 mW for the partition and 21.430 mW for the top's own cells, which with four partitions is the sign-off's 164.99 mW (``LEVEL.power.txt``). Leakage is 0.009 mW and 0.006 mW. The switching power of a net is counted at its driver, so the switching power of the clock buffers is that of the trunk and leaf wires and of the register, gate and SRAM clock pins. The internal energy of a register's own clock pin stays in the register's internal power, and it was not split from the register's data energy.

.. list-table:: power by class (mW)
   :header-rows: 1

   * - class
     - swf_port
     - share
     - swf_top (own cells)
     - share
   * - registers
     - 12.766
     - 35.6%
     - 10.432
     - 48.7%
   * - SRAMs
     - 10.606
     - 29.6%
     -
     -
   * - clock network
     - 8.669
     - 24.2%
     - 7.734
     - 36.1%
   * - of which tree buffers, internal and switching
     - 4.251, 3.285
     -
     - 3.909, 2.923
     -
   * - of which dummy loads, clock gates
     - 0.301, 0.108
     -
     - 0.207, 0.097
     -
   * - of which delay, register, root, SRAM, trunk and branch buffers
     - 0.722
     -
     - 0.597
     -
   * - repair buffers
     - 1.796
     - 5.0%
     - 2.110
     - 9.8%
   * - logic
     - 0.764
     - 2.1%
     - 0.379
     - 1.8%
   * - hold buffers
     - 0.675
     - 1.9%
     - 0.052
     - 0.2%
   * - port buffers
     - 0.613
     - 1.7%
     - 0.722
     - 3.4%

Power by unit takes each cell's unit from its name. A cell without one takes the unit of most of the cells that it drives, else of its drivers, and a register named after a port of the level takes the unit whose RTL output drives that net. At the top, 1.185 mW of buffers toward the partition pins are left without a unit.

.. list-table:: power by unit, swf_port (mW)
   :header-rows: 1

   * - unit
     - power
   * - clock network
     - 8.669
   * - ingress arrays (two 512x64 with their wrappers)
     - 5.898
   * - egress arrays
     - 5.762
   * - framer
     - 3.058
   * - ingress queues, own registers, slots
     - 2.623, 2.338, 0.333
   * - egress FIFO, own registers, window, queue, slots, descriptors
     - 2.318, 2.247, 1.122, 0.724, 0.116, 0.085
   * - route (SRAM 0.014)
     - 0.586

.. list-table:: power by unit, swf_top own cells (mW)
   :header-rows: 1

   * - unit
     - power
   * - clock network
     - 7.734
   * - crossbar
     - 5.065
   * - arbiters
     - 3.742
   * - register block
     - 1.784
   * - maintenance responder
     - 1.040
   * - APB bridge, APB slave
     - 0.420, 0.155
   * - packet counters
     - 0.269
   * - reset synchronizers
     - 0.035

Clock gates and SRAM enables
----------------------------

The enable rate is the duty of each ``sg13g2_slgcp_1`` ``GATE`` pin and each SRAM enable in the sign-off activity (``LEVEL.power.txt``).

.. list-table:: clock gate enable rates
   :header-rows: 1

   * - gates
     - registers each
     - fraction of cycles enabled
   * - ``ingress.capture_gate``, ``ingress.output_gate``
     - 128
     - 0.285
   * - ``egress.tx_gate``
     - 136
     - 0.268
   * - ``egress.fifo.entries[0..7]``
     - 136
     - 0.031
   * - ``framer.g_skid[0]``, ``[1]``
     - 160
     - 0.019
   * - 22 ingress and 22 egress descriptor gates
     - 10
     - 0 to 0.0042, mean 0.0013
   * - ``u_crossbar.g_in[0..3]``, ``g_out[0..3]``
     - 128
     - 0.265 to 0.306
   * - ``u_crossbar.g_in[4]``, ``g_out[4]`` (maintenance)
     - 61, 78
     - 0
   * - 35 ``u_counters`` gates
     - 32
     - 19 at 0, 16 from 0.008 to 0.044

Of the partition's 4,199 registers, 1,959 are under no clock gate and draw 9.343 of the 12.766 mW of register power (73.2%). At the top, 1,579 of 3,862 draw 7.412 of 10.432 mW (71.0%).

.. list-table:: SRAM enables, fraction of cycles
   :header-rows: 1

   * - SRAM
     - ``A_MEN``
     - ``A_WEN``
     - ``A_REN``
     - sign-off internal power (mW)
   * - ingress, each of two
     - 0.5695
     - 0.2847
     - 0.2847
     - 2.94
   * - egress, each of two
     - 0.5297
     - 0.2677
     - 0.2621
     - 2.34
   * - route table
     - 0.0650
     - 0.0342
     - 0.0308
     - 0.014

In every SRAM the ``A_MEN`` duty is the sum of the ``A_WEN`` and ``A_REN`` duties, so the memory is enabled exactly in the cycles that read or write and never for both. An ingress array writes and reads at the rate of ``xbo_valid`` (0.2847), and an egress array writes at the rate of ``xbi_valid`` (0.2677), so these enables carry data. Whether each egress read is a word that is later sent was not measured.

The SRAM Liberty (RM_IHPSG13_1P_512x64_c2_bm_bist, typical) puts almost all of the macro's energy on the rising ``A_CLK`` edge, by a ``when`` condition on the three enables: 80.0 pJ for a write, 68.9 pJ for a read, 91.4 pJ for both, 0 with ``A_MEN`` low or with ``A_MEN`` high and no access, and 0.35 to 2.1 pJ with ``A_MEN`` low and a write or read enable high. The power command evaluates these conditions as if the three enables were independent. With the duties above that gives 18.93 pJ a cycle for an egress array and 21.64 pJ for an ingress array (2.18 and 2.49 mW, most of the 2.34 and 2.94 mW in the table). With the enables as the design drives them, 39.47 pJ and 42.40 pJ (4.54 and 4.88 mW). The partition's SRAM power is therefore understated by about 9.6 mW, so the partition would draw about 45.5 mW and the top with its partitions about 203 mW. This is an estimate from the Liberty's energies and the measured duties, not a sign-off figure.

Hold buffers
------------

``scripts/hold_paths.tcl`` times the final database of each level with the sign-off run's libraries and SPEF of one corner, in one session a corner, in the functional mode of ``constraints/LEVEL.func.sdc`` with that corner's derates. For each hold buffer it takes the worst hold path through the buffer's output, with its start and end and the early clock arrival of the rising edge at the launching and capturing clock pins. ``hold_causes.py`` classes each buffer by the path of the corner where its slack is smaller, and compares the clock leaf nets and the clock gates above the two registers in the database (``LEVEL.hold.txt``).

.. list-table:: hold buffers by path
   :header-rows: 1

   * - launch to capture
     - swf_port
     - swf_top
     - corner of the smaller slack
   * - register to SRAM ``A_DIN``
     - 602
     - 0
     - fast
   * - register to SRAM ``A_ADDR``
     - 38
     - 0
     - fast
   * - register to scan data ``SCD`` of the next register in the chain
     - 437
     - 167
     - fast
   * - input port to register ``D`` (``rx_data`` 157, ``xbi_data`` 77, others 102)
     - 336
     - 0
     - slow
   * - register to register ``D``
     - 57
     - 19
     - fast
   * - ``scan_in`` to ``SCD``
     - 6
     - 6
     - slow
   * - register to ``RESET_B``
     - 0
     - 1
     - fast
   * - no functional path (on ``scan_en``, ``test_mode`` and two other nets)
     - 1
     - 4
     -

The partition's 1,477 hold buffers lie on 1,255 distinct worst paths, 221 of which carry two. Every scan path with a hold buffer runs between registers on different clock leaf nets. In the partition, 271 of those 437 sit between registers under two different clock gates, 104 from a gated to an ungated register, 49 from an ungated to a gated one, and 13 between two ungated registers. At the top the same split is 58, 102, 2 and 5 of 167.

.. list-table:: capture minus launch clock arrival on register-to-register hold buffers (ns)
   :header-rows: 1

   * - paths
     - fast, median and range
     - slow, median and range
   * - partition scan (437)
     - +0.023, -0.076 to +0.101
     - +0.052, -0.163 to +0.225
   * - partition functional (57)
     - +0.059, -0.039 to +0.070
     - +0.083, -0.081 to +0.151
   * - top scan (167)
     - +0.035, -0.034 to +0.101
     - +0.063, -0.060 to +0.224
   * - top functional (19)
     - +0.076, +0.007 to +0.079
     - +0.111, -0.019 to +0.116

The scan hold buffers stand where the chain, stitched before the clock tree, links registers whose clocks come through different gates and leaves, so the capturing register is clocked up to 0.10 ns (fast) and 0.22 ns (slow) after the launching one. The buffers at the SRAM data and address inputs are 640, 43% of the partition's, and those behind the input ports have their smaller slack at slow.

Not measured
------------

- The split of a register's internal power between its clock pin and its data. A second power session with the data pins idle would give it.
- Whether egress SRAM reads fetch words that are never sent.
- The SRAM power with the enables as driven, beyond the estimate above. The sign-off power command's result stands as the sign-off figure.
- Power by unit is by name and connectivity, and the 1.185 mW of top buffers toward the partition pins has no unit.
