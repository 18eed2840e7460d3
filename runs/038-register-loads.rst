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
