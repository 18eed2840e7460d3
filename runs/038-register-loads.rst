Register loads and clock power of release 1.3
=============================================

Release 1.3 (ee9246c) gates the data arrays, the crossbar words, the FIFO entries, the skid registers and the descriptors, 57 gates in each partition and 45 at the top. Every other register is clocked in every cycle, through an enable multiplexer where the RTL gives it a load condition. This record counts those registers by group, measures how often each group loads on the sign-off workload and how much of a register's power its clock pin draws, and finds which groups lie on the paths that the requirements fix in one cycle.

Register groups and their loads
-------------------------------

``make register-loads`` reads the RTL of ``design.json`` into Yosys (``scripts/register_loads.tcl``), runs ``proc`` and ``opt_dff -nosdff``, so that a synchronous clear stays part of a register's load condition, and writes the netlist with a named wire on the clock, the enable, D and Q of every register cell (``scripts/register_loads.py instrument``). The locked bench runs ``+test=workload`` on that netlist in Verilator and counts, for each register cell, the rising edges of its clock with ``rst_n`` high, the edges at which its enable is high (every edge for a register without one), and the loads that change its value. ``scripts/register_loads.py report`` groups the cells by level, clock and RTL signal into ``build/register_loads/groups.tsv``. A partition's figures are the mean of its four instances. The bench run gave the same throughput figures as the sign-off bench (``FIGURE min_port_gbps 5.219``, 7,852 cycles). This was run on the RTL of ee9246c.

.. list-table:: registers by clock and load condition (RTL, before synthesis)
   :header-rows: 1

   * - level
     - under a gate
     - load condition, 4 registers or more
     - load condition, fewer than 4
     - every cycle
   * - ``swf_port``
     - 2,240 in 16 groups
     - 931 in 34 groups, mean load rate 0.032
     - 26 in 20 groups
     - 1,026 in 144 groups, mean change rate 0.219
   * - ``swf_top``
     - 2,400 in 3 groups
     - 758 in 34 groups (48 on ``pclk``), mean load rate 0.024
     - 29 in 24 groups (2 on ``pclk``)
     - 851 in 61 groups (42 on ``pclk``), mean change rate 0.064

Synthesis merges and removes a few of them, so the final netlists hold 4,199 and 3,862 registers (runs/037). The change rate counts the loads that change a register's value, and the load rate of a group without a load condition is 1.

.. list-table:: largest groups under no gate, swf_port
   :header-rows: 1

   * - group
     - registers
     - load rate
     - change rate
     - load condition
   * - ``egress.window.ring``
     - 160
     - 0.030
     - 0.001
     - ``fetch_end``
   * - ``ingress.queues.next_slot``
     - 110
     - 0.010
     - 0.000
     - list link
   * - ``egress.queue.link``
     - 110
     - 0.001
     - 0.001
     - queue link
   * - ``ingress.queues.head``, ``tail``, ``head_words``
     - 100 each
     - 0.002, 0.002, 0.005
     - 0.001 to 0.005
     - list updates
   * - ``egress.slot_prio``, ``slot_sent``
     - 44, 22
     - 0.001, 0.003
     - 0.001, 0.003
     - slot updates
   * - ``egress.queue.head``, ``tail``
     - 20 each
     - 0.007
     - 0.007
     - queue updates
   * - ``egress.array_low.write_data`` (the egress words to both arrays)
     - 128
     - 1
     - 0.287
     - every cycle
   * - ``egress.capture_data``
     - 128
     - 1
     - 0.281
     - every cycle
   * - ``framer.in_data``
     - 128
     - 1
     - 0.743
     - every cycle
   * - ``ingress.queues.xbo_req_slot``, ``xbo_req_words``
     - 25 each
     - 1
     - 0.069, 0.085
     - every cycle
   * - ingress and egress slot bitmaps (``free``, ``used``, ``complete``, ``discard``, ``free_onehot``)
     - 22 each
     - 1
     - 0 to 0.060
     - every cycle

.. list-table:: largest groups under no gate, swf_top
   :header-rows: 1

   * - group
     - registers
     - load rate
     - change rate
     - load condition
   * - ``u_arbiter`` registered requests (``req_slot``, ``req_words``, ``req_prio``)
     - 100, 100, 40
     - 1
     - 0.015, 0.018, 0.008
     - every cycle
   * - ``u_regs.rt_rdata_q``, ``cfg_reserve``
     - 64, 60
     - 1
     - 0
     - every cycle
   * - ``u_regs.cfg_rt_wdata``, ``cfg_rt_addr``
     - 64, 32
     - 0.002
     - under 0.001
     - route table request
   * - ``u_arbiter.dest_before``, ``src_before`` (round-robin order)
     - 50 each
     - 0.024
     - 0.015
     - a grant of the destination or source
   * - ``u_maint`` request and response registers
     - 150 in 12 groups
     - 0
     - 0
     - ``handoff`` and request strobes
   * - ``u_regs`` APB and register data, ``u_apb_bridge.rdata``
     - 200 in 8 groups
     - 0 to 0.007
     - 0 to 0.007
     - APB strobes
   * - ``u_arbiter`` pacing counters (``g_src``, ``g_dest`` ``count``)
     - 30 each
     - 1
     - 0.432
     - every cycle
   * - ``u_counters.event_bit``
     - 33
     - 1
     - 0.184
     - every cycle
   * - ``u_apb_slave.hold_wdata``, ``hold_addr`` (``pclk``)
     - 32, 16
     - 0.019
     - 0.019
     - APB setup

Each of the largest groups with a load condition loads in under 3% of cycles, and every group with one loads in under a third of cycles (the framer's and egress's address counters are the busiest, at 0.29 to 0.33). The three 128-bit data groups of the partition load in every cycle but change only with the words that pass. At the top the registered requests and two copies of configuration registers load in every cycle and hardly change.

Clock pin and data power of a register
--------------------------------------

``make gating-estimate MEASURE_BUILD=<release 1.3 build> GATING_GROUPS=build/register_loads/groups.tsv`` runs ``scripts/estimate_power.tcl`` twice on each level's final database, one thread a session, with the typical libraries, the sign-off run's typical SPEF and its workload activity. The first session reads the activity as it is, and gave 33.131 mW for the partition (sign-off 33.09, +0.11%) and 152.49 mW for the top with its partitions (sign-off 152.63). The top's own cells came out 1.45% low, because the tool ignores the activity on the pins that a partition view drives. The second session gives every pin of every register except its clock no transitions, while each pin keeps its duty, so that a register's internal power is that of its clock pin alone. ``scripts/register_clock_power.py`` and ``scripts/gating_estimate.py`` take the figures apart. The whole target took 90 seconds.

.. list-table:: register power at typical on the workload
   :header-rows: 1

   * - figure
     - ``swf_port``
     - ``swf_top`` (``clk``)
   * - register internal power, data active and data idle (mW)
     - 12.104 and 8.777
     - 9.507 and 8.402 (both clocks)
   * - share of the clock pin
     - 72.5%
     - 88.4%
   * - clock pin of a register clocked in every cycle (uW)
     - 4.188 (1,959 registers)
     - 4.731 (1,489 registers)
   * - leaf buffers with their wires, for each register (uW)
     - 1.466
     - 2.013
   * - one ``sg13g2_slgcp_1``, fitted over the gates of release 1.3 (uW)
     - 1.733 + 4.970 x enable rate
     - 1.809 + 5.472 x enable rate
   * - one more load on a clock net above the leaves (uW)
     - 2.309
     - 3.204

The clock pin of a register draws most of its power, so a register that a gate stops saves about 5.7 uW in the partition and 6.7 uW at the top, with its share of the leaf buffers, in each cycle that it does not load. A gate costs its own power, one more load on the tree above the leaves, one more load on its enable net and the buffers of its branch at its enable rate. Only 25 enable multiplexers of the partition and 120 of the top were found as ``sg13g2_mux2`` cells (0.01 to 0.02 uW each), because synthesis builds most enables into AND-OR logic.

.. list-table:: estimate of a gate for every group with a load condition
   :header-rows: 1

   * - level and clock
     - groups, registers
     - groups where a gate pays, registers
     - net saving (mW)
     - smallest group that pays, at a load rate of 0.03 and 0.3
   * - ``swf_port``, ``clk``
     - 54, 957
     - 49, 952
     - 4.967
     - 1 and 2
   * - ``swf_top``, ``clk``
     - 54, 737
     - 53, 736
     - 4.560
     - 1 and 2
   * - ``swf_top``, ``pclk``
     - 4, 50
     - 4, 50
     - 0.140
     - 1 and 2

The largest saving is the egress window's ring, 0.867 mW in each partition. With the four partitions the estimate comes to 24.6 mW for the top with its partitions, before the three data groups of each partition and the top's registered requests, which load in every cycle. A gate pays in power even on one register that loads in 3% of cycles, but a group of fewer than 4 registers saves at most 17 uW (about 0.1 mW for all of them in a partition) for a gate cell, an enable and a clock trunk of its own. The estimate takes the tree above the leaves as unchanged and the branch cost from the gated branches of release 1.3, and it leaves out the timing of the new enables and the area.

Groups on the one-cycle paths
-----------------------------

The requirements fix two paths. Output arbitration runs in one cycle from the arbiters' registered requests and the egress free space to the registered grants, and the cut-through path carries a word from the framer through the ingress array, the crossbar and the egress to ``tx_data`` in 13 cycles.

.. list-table::
   :header-rows: 1

   * - path
     - groups under no gate in release 1.3
     - how they load
   * - output arbitration
     - registered requests (``port_slot_q``, ``port_prio_q``, ``port_words_q``, ``port_cut_q``, ``port_valid_q``), room and credit registers, grant registers (``accept_q``, ``grant_slot``, ``grant_dest``, ``mask_q``, ``stale_q``)
     - every cycle
   * - output arbitration, state updated by a grant
     - round-robin orders (``dest_before``, ``src_before``), ``holder_q``, ``quiet_count``, ``word_count``
     - a grant or word of the cycle before, from registers (``dest_taken``, ``src_taken``, ``word_valid``)
   * - cut-through
     - framer ``in_data``, egress array and capture words (``write_data``, ``capture_data``), egress write and fetch positions
     - every cycle, and the array write and fetch

Every load condition of these groups comes from a register, and in the sign-off timing of release 1.3 at slow the worst setup slack at their D pins is 4.35 ns (``holder_q``) to 6.03 ns (the request registers). The arbitration itself, from the registered requests to ``accept_q``, has 2.24 ns and feeds only registers that load in every cycle. The worst setup paths of release 1.3 already end at clock gate enables: in the partition at the egress FIFO entry gates (+0.438 ns from ``egress.window.release_id``), and in the flat timing at the same gates from ``tx_ready`` (+0.150 ns), because a gate's clock pin comes about 0.55 ns ahead of its registers' (``make gate-slack``: mean gate clock 1.75 to 1.95 ns against 2.28 to 2.50 ns at the registers of the descriptor gates at slow).
