Clock gating rule and its review
================================

Release 1.3 gates 2,240 of a partition's 4,199 registers and 2,283 of the top's 3,862, all of them data arrays and crossbar words. The rest load through an enable multiplexer or in every cycle. This record gives the rule that release 1.4 applies, the gates planned from the register groups of runs/038-register-loads.rst, and the findings of the review of both, which was made before the RTL changed.

Rule
----

A register group is the set of registers of one unit that the RTL loads under one condition. Every group that holds its value in some cycles is clocked through one ``swf_clock_gate`` whose enable is exactly that load condition, synchronous clears included, and whose test enable is ``test_mode`` or ``scan_en``, as for the gates of release 1.3. The registers behind a gate keep their asynchronous reset and lose their enable multiplexer. Registers of one unit with equal load conditions share one gate, and the gate is instantiated in the unit that holds the registers.

The following classes stay under no gate.

.. list-table::
   :header-rows: 1

   * - class
     - registers
     - reason
   * - every cycle
     - groups whose RTL computes a next state in every cycle (request, grant and pipeline registers, slot bitmaps)
     - there is no load condition to gate with
   * - narrow
     - a load condition that covers fewer than 4 registers and matches no other group's condition
     - the gate, its enable and its clock tree branch cost about as much as the clock pins that it stops
   * - synchronizer
     - stages of ``swf_sync`` and ``swf_reset_sync``
     - each stage must see every edge of its clock
   * - late enable
     - a group whose load condition is computed in the cycle that the requirements fix (output arbitration from requests and free space to grant) and arrives at the gate, whose clock comes earlier than its registers', with negative slack
     - a gate there would break the one-cycle arbitration

Three groups of 128 data registers in each partition and the registered requests and two configuration copies at the top load in every cycle, but their value is read only in the cycles where a valid or strobe of the same unit is asserted. Each gets that condition as its load condition and a gate, where the unit's outputs stay the same in every cycle and the interface specification leaves the data free while its valid is low.

Planned gates
-------------

From ``make register-loads`` on the RTL of release 1.3 (load rates on ``test=workload``, the partition's the mean of its four instances).

.. list-table:: swf_port
   :header-rows: 1

   * - unit
     - registers (load rate)
     - enable
   * - egress window
     - ``ring`` 160 (0.030)
     - ``fetch_end``
   * - ingress queues
     - ``next_slot`` 110 (0.010), ``head``, ``tail`` 100 each (0.002), ``head_words`` 100 (0.005), ``last_slot``, ``last_list``, ``last_prev`` and ``last_dest`` 18 (0.030)
     - link, list update and push conditions
   * - egress queue, slots
     - ``link`` 110 (0.001), ``head``, ``tail`` 20 each (0.007), ``slot_prio`` 44 (0.001), ``slot_sent`` 22 (0.003)
     - queue and slot updates
   * - egress write and fetch
     - ``write_address``, ``write_slot``, ``write_word`` 19 (0.287), ``fetch_address``, ``fetch_word`` 14 (0.286), window ``fetch_id``, ``release_id``, ``done_id``, ``fetch_slot``, ``walk_id``, ``walk_left``, ``retry_from``, ``retry_to`` 5 each
     - array write, fetch and window conditions
   * - framer, route
     - ``address`` 9 and ``index`` 5 (0.299), route ``cfg_rdata`` 16 (0.001), ``sweep_address`` 8 (0.033), slots ``close_slot`` 5 (0.043)
     - framer write, ``ack_data``, ``sweeping``, ``header``
   * - new load conditions
     - framer ``in_data``, egress ``capture_data`` and ``array_low.write_data``, 128 each (loaded every cycle, changed in 0.74, 0.28 and 0.29 of cycles)
     - the valid of each word

.. list-table:: swf_top
   :header-rows: 1

   * - unit
     - registers (load rate)
     - enable
   * - register block
     - ``cfg_rt_wdata`` 64, ``cfg_rt_addr`` 32 (0.002), ``rdata``, ``wdata``, ``apb_wdata`` 32 each, ``address`` 24, ``apb_addr`` 16 (0.007), ``component_tag`` 32, ``device_id`` 8, ``ingress_reserve`` 15 (0)
     - request and write strobes
   * - maintenance responder
     - ``resp_data`` 32, ``header`` 26 and 12 more (``handoff``), ``reg_wdata``, ``read_data`` 32 each, ``reg_addr`` 22, ``source_id``, ``tid`` 8 each (0 on the workload)
     - ``handoff`` and request conditions
   * - APB bridge and slave
     - bridge ``rdata`` 32 (0.007) on ``clk``, slave ``hold_wdata`` 32 and ``hold_addr`` 16 (0.019) on ``pclk``
     - read return and APB setup
   * - arbiters
     - ``dest_before``, ``src_before`` 50 each (0.024), ``holder_q`` 25 (0.024), ``word_count`` 25 (0.229), ``quiet_count`` 20 (0.269), ``skip_count`` 15, credit ``reserve`` 15
     - grant, word and configuration conditions
   * - new load conditions
     - registered requests ``port_slot_q``, ``port_prio_q``, ``port_words_q``, ``port_cut_q`` (240 in all, loaded every cycle, changed in under 0.02), ``rt_rdata_q`` 64 and ``cfg_reserve`` 60 (never changed on the workload)
     - each request's valid, the read and write strobes

Review
------

The rule and the planned gates were reviewed against the requirements and the Specification before the RTL changed. Four of the findings were shown on copies of the RTL of release 1.3 with gates added by hand, run on the locked bench in Verilator (three builds of about 8 minutes each on two threads), and R23 rests on reasoning. Each finding is a row of the design review table with its fix and test.

.. list-table::
   :header-rows: 1

   * - id
     - finding
     - severity
     - change to the rule or plan
   * - R20
     - the new load conditions were the valid of the cycle that reads each register, one cycle late (``test=cut_through`` delivered nothing)
     - serious
     - each new load condition is the valid at the register's input
   * - R21
     - a gated register with a non-zero reset value keeps its start value in the bench, which drives ``rst_n`` low from time zero (``test=shares`` failed on the reserves)
     - serious
     - gated registers reset to zero, stored inverted where needed, and the reserves open their gates during reset
   * - R22
     - one gate for an indexed array loaded every entry (``test=replay`` failed on the window ring)
     - serious
     - each indexed entry has its own gate
   * - R23
     - ``test_mode`` opens every gate in capture, so a gate's enable logic is not tested by scan
     - minor
     - not changed, since the test enable is fixed by the Clocks, resets and modes section, and the gap is listed in the Test section
   * - R24
     - three planned groups named by a net of another unit, the requests counted as 240 registers for 260, ``slot_sent`` listed as gated but narrow
     - minor
     - gates and exceptions are named by netlist instance in the Specification and the generated table

The review found the reads of the data groups that are left unloaded qualified by their valid in every case it read (the framer's room, lookup and write fields, the route table address, the egress ``fill_word``, the arbiters' eligibility, offer and accept), the four-state run passing on the corrected copy, the synchronizers and the APB slave's held registers sound under the rule, and the case analysis of both modes unchanged. The arbiters' planned enables come from registers (``dest_taken``, ``src_taken``, ``word_valid``, ``grant_cut``), so no enable is computed inside the one-cycle arbitration. It did not time the enables, run the scan shift, the crossings check, power or sign-off, and it read but did not simulate the maintenance responder, the register block's other groups and the framer's address counters.
