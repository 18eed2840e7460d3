Integration
===========

``swf_top`` is delivered as one hard block of 4,052.16 x 2,532.60 um for IHP SG13G2, with the four ``swf_port`` partitions placed and routed inside it. The chip places it between the link layers of its four ports and an APB master, feeds it two clocks, two resets and the test controls, and connects its supply straps at the west and east edges. It contains no pads. ``swf_port`` is delivered beside it with the same views, for the top's own assembly and for timing of the whole fabric across the hierarchy. It is not meant to be placed on its own, because its boundary budgets assume the top's registers beside its pins.

What is seen at the ports is specified in the chapter Interface, and the structure and physical plan in Specification.

Views
-----

``make handoff`` builds both levels to GDS and writes the views below into ``build/handoff/swf_top/`` and ``build/handoff/swf_port/``. Every view is taken from the level's final database (``build/LEVEL/6_final.odb``) or written beside it by the final stage.

.. list-table:: Hand-off views of each level
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``LEVEL.gds``
     - layout, with the kit's cells and SRAMs merged (the top's with the partitions merged)
     - ``make port-gds`` and ``make top-gds``
   * - ``LEVEL.lef``
     - abstract with pins, supply pins and obstructions over every layer that the level uses
     - ``write_abstract_lef``, in the slow session below
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model of the functional mode at each corner
     - ``write_timing_model``, one openroad session for each corner
   * - ``LEVEL.v``
     - netlist of the final database
     - ``write_verilog``
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics of the final stage's extraction at the kit's nominal rules, with the capacitance scaled by 1.12 at slow and 0.88 at fast
     - the final stage, and ``make handoff`` for the top's scaled copies
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the functional and the shift mode
     - ``constraints/``
   * - ``swf_port_CORNER.arrival``
     - the partition's earliest, mean and latest register arrival behind its clock pin, in ns
     - ``flow/top_abstract.tcl``

``build/handoff/flow/longlife.tcl`` is the long-life set-up script that the constraints read. The constraints are read with ``build/handoff`` as the working directory, and they also read the SDC helpers of the ``signoff`` command, which give ``at_mean_arrival``. The views of a level are written one corner to a session because a session with several corners loaded gives every view the slow corner's clock-to-output, which hides hold misses. Each level's Liberty is written with that level's functional constraints, read without ``set_driving_cell`` because the timing model would count the driving cell of the clock port into every arc. The top's Liberty times each partition by the partition's Liberty of the same corner.

``make handoff HANDOFF_STAGE=5_dplace`` writes the views that an earlier database can give, with estimated wires, and then fails on the GDS and SPEF, which exist only for the final database. The views of release 1.0 come from the databases of ``make signoff`` at e3bad96 (runs/022-whole-run.rst), which give ``SIGNOFF PASS`` on both levels; the design is not signed off while the clock trunks off their rule stand open (see the README).

Corners
-------

.. list-table::
   :header-rows: 1

   * - corner
     - kit corner of the cells
     - kit corner of the SRAMs
     - late cell derate
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
     - 1.11 (5% OCV and 6% aging)
   * - typ
     - typ_1p20V_25C
     - typ_1p20V_25C
     - 1.05
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - 1.05

The early cell derate is 0.95 and the net derates are 1.05 and 0.95 at every corner. The kit characterizes its SRAMs at -55 C only for the fast corner, so that view stands in for -40 C.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
     - shift
     - notes
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns
     - enters at the middle of the south edge and reaches every partition through the spine
   * - ``pclk``
     - 25 ns (40 MHz), asynchronous to ``clk``
     - 40 ns
     - APB slave and the ``pclk`` chain only
   * - ``rst_n``
     - asserted asynchronously, released through a two-stage synchronizer and a three-stage pipeline
     - held high
     - the core leaves reset at the fifth rising edge of ``clk`` after ``rst_n`` rises
   * - ``presetn``
     - asserted asynchronously, released through a two-stage synchronizer in the ``pclk`` domain
     - held high
     - resets the APB side alone

The clock uncertainty is 0.25 ns for setup and 0.05 ns for hold in both modes, and the clock transition limit is 0.45 ns. Both resets may be asserted in any cycle. Their wires are bounded to 8.0 ns from the port and have no hold check, because each is released through its own synchronizer. What a reset of one domain alone does at the ports is given in Interface.

The link layers and the fabric must see ``clk`` at the same time at their port registers, so each link layer balances its tree to the fabric's insertion delay. The fabric's targets are an insertion delay of at most 5.1 ns from ``clk`` to every register and SRAM clock pin and a skew of at most 0.7 ns over the core registers of both levels. In the flat timing of the RTL freeze (runs/011-first-full-pass.rst, ``make flat-timing``) the latest clock pin was reached 3.333 ns after ``clk`` at slow and 1.400 ns at fast, and the registers of both levels lay between 3.25 and 3.33 ns at slow. In the flat timing of ``make signoff`` at e3bad96 (runs/022-whole-run.rst, ``build/flat_timing/report.txt``), the latest clock pin was reached 3.429 ns after ``clk`` at slow and 1.411 ns at fast, over 20,588 clock sinks; the skew over them was 0.506 ns at slow and 0.199 ns at fast. At slow the latest sinks were 3.268 to 3.302 ns in the four partitions and 3.429 ns at the top. The partition's own views give its register arrival behind its ``clk`` pin as 1.787 to 2.136 ns (mean 1.931 ns) at slow and 0.768 to 0.921 ns (mean 0.830 ns) at fast, and its SRAM clock pins 1.802 to 1.966 ns and 0.779 to 0.845 ns (``swf_port_CORNER.arrival``).

.. list-table:: the top timed on the partition's views and flat, ``make signoff`` at e3bad96
   :header-rows: 1

   * - figure
     - on the views (top sign-off)
     - flat (``make flat-timing``)
   * - setup slack at slow
     - +0.519 ns
     - +0.164 ns
   * - hold slack at slow
     - +0.164 ns
     - +0.120 ns
   * - hold slack at fast
     - +0.096 ns
     - +0.030 ns
   * - insertion delay from ``clk`` at slow
     - 2.968 ns, mean arrival at the top's 16 port registers of ``clk``
     - 3.429 ns, latest sink of both levels
   * - insertion delay from ``clk`` at fast
     - 1.211 ns, mean arrival at the top's 16 port registers of ``clk``
     - 1.411 ns, latest sink of both levels

Flat timing joins the parasitics of each of the 2,996 nets that cross a partition's edge from both levels' SPEF (``scripts/stitch_spef.py``), because OpenSTA looks a driver's parasitics up on the highest net it reaches: without that, every partition output was timed flat with no wire, and flat hold at slow read -0.046 ns where the joined nets give +0.120 ns on the same databases (runs/021-flat-boundary-parasitics.rst). The partition's views carry no derate; the top derates their arcs as it derates its own cells. Flat setup at slow lies on a path inside a partition (``u_port3/egress.window.release_id[4]_reg`` to a clock gate of its egress FIFO), which the partition's sign-off gives +0.418 ns: the flow, the views and the project's scripts read the standard cells' Liberty of the kit (``libs.ref``, revision 0.1.4), while the sign-off command reads the copy in the flow's platform folder (revision 0.1.3), and on this path the kit's tables are 0.254 ns slower. A chip team that times with the kit's Liberty gets the flat figures. Every boundary figure that rests on the views is an estimate, and the flat timing judges it.

Timing budgets at the ports
---------------------------

Every port delay is taken from the ``clk`` or ``pclk`` edge as it arrives at a register of that clock with the mean clock arrival, so that the budget holds for a link layer whose tree is balanced to the fabric's. Every input is driven by an ``sg13g2_buf_2`` and every output loaded with 15 fF. The budgets are the same at every corner.

.. list-table:: ``swf_top`` port budgets
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input delay, max and min (ns)
     - output delay, max and min (ns)
   * - ``rxN_*``, ``txN_*``
     - func
     - ``clk``
     - 3.5 and 0.0
     - 3.9 and 0.0
   * - ``apb_*``
     - func
     - ``pclk``
     - 12.0 and 0.0
     - 12.0 and 0.0
   * - ``scan_in[47:0]``, ``scan_out[47:0]``
     - func, idle
     - ``clk``
     - 3.5 and 0.0
     - 3.9 and 0.0
   * - ``scan_in[48]``, ``scan_out[48]``
     - func, idle
     - ``pclk``
     - 3.5 and 0.0
     - 3.9 and 0.0
   * - ``scan_en``, ``test_mode``
     - func, held at 0
     - ``clk``
     - 0.0 and 0.0
     - 
   * - ``rst_n``, ``presetn``
     - func
     - none
     - at most 8.0 to the first register, no hold check
     - 
   * - every switching port
     - shift
     - ``clk``, or ``pclk`` for ``apb_*`` and bit 48 of the chains
     - 10.0 and 0.0
     - 10.0 and 0.0

Every ``rxN_`` input is captured in a register of the partition at its pin, and every ``txN_`` output comes from one, so the link layer has the rest of the 8.695 ns period less the uncertainty for its own logic and wire.

.. list-table:: ``swf_port`` port budgets
   :header-rows: 1

   * - ports
     - mode
     - input delay, max and min (ns)
     - output delay, max and min (ns)
   * - ``rx_*``, ``tx_*``
     - func
     - 3.5 and 0.0
     - 3.9 and 0.0
   * - ``xbi_*``, ``cfg_*`` inputs, ``xbo_*``, ``cfg_*`` and ``evt_*`` outputs, ``scan_in``, ``scan_out``
     - func
     - 5.2 and 0.0
     - 5.2 and 0.0
   * - ``rst_n``
     - func
     - 2.0 and 0.0
     - 
   * - ``scan_en``, ``test_mode``
     - func, held at 0
     - 0.0 and 0.0
     - 
   * - every switching port
     - shift
     - 10.0 and 0.0
     - 10.0 and 0.0

The crossbar, configuration and event ports are registered on both sides, and the top's spine wiring takes 5.2 ns of the period. ``rst_n`` comes from the top's last reset pipeline register beside the partition's pin, which leaves the partition 6.4 ns to spread it over its flip-flops.

Scan and test
-------------

``scan_en`` and ``test_mode`` are 0 in functional operation. In shift mode both are 1, both resets are held high, ``test_mode`` opens every clock gate and replaces each synchronized reset by its port, and every flip-flop takes its scan input. The chains are below, with at most 500 flip-flops in each and each within one clock domain and one level.

.. list-table::
   :header-rows: 1

   * - bits of ``scan_in`` and ``scan_out``
     - chains
     - clock
   * - 10p + 9 to 10p, for partition p (0 to 3)
     - the ten chains of ``u_portp``
     - ``clk``
   * - 47 to 40
     - eight chains of the top's own flip-flops
     - ``clk``
   * - 48
     - one chain of the top's own flip-flops
     - ``pclk``

The chains are stitched by location after global placement, so their order follows the layout and is read from the final netlist. ``make scan-shift-final`` shifts a pattern through every chain of both final databases.

Supplies
--------

The fabric has one supply, ``VDD`` at 1.2 V nominal, and its ground ``VSS``. The top's supply pins are its TopMetal2 straps, 10 um wide with the straps of each net 40 um apart, which run across the whole die and reach its west and east edges. The chip's grid connects to them at those edges. They feed the top's own grid and, through vias to their TopMetal1 straps, the four partitions. A partition's supply pins are its TopMetal1 straps, 2.2 um wide with the straps of each net 75.6 um apart.

Static IR drop is limited to 1.5% of the supply at each level, with each level fed at its own supply pins, so the drop of the fabric stays within 3% of the supply. The chip's grid must hold its own drop to the top's pins within the chip's budget. In the sign-off runs of ``make signoff`` at e3bad96 the static drop was 0.117% at the partition (VSS, at its clock root buffer) and 0.531% at the top (VSS, at an input buffer by the east edge), 0.648% in sum.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - ``swf_top``
     - ``swf_port``
   * - outline
     - 4,052.16 x 2,532.60 um
     - 1,659.84 x 1,183.14 um
   * - signal layers
     - Metal1 to TopMetal2
     - Metal1 to Metal5
   * - supply pins
     - TopMetal2
     - TopMetal1
   * - over the block
     - nothing, because the abstract obstructs every layer that the top uses
     - TopMetal2 only, because the abstract obstructs Metal1 to TopMetal1 over the whole outline

.. list-table:: ``swf_top`` pins
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - ``rx0_``, ``tx0_``, ``rx1_``, ``tx1_``, each level with the partition pin that it feeds
     - Metal3
   * - east
     - ``rx2_``, ``tx2_``, ``rx3_``, ``tx3_``, likewise
     - Metal3
   * - south
     - ``clk`` at the middle, ``pclk`` and ``presetn`` west of it and ``rst_n``, ``test_mode`` and ``scan_en`` east of it, the APB ports further west and the scan ports further east, four Metal2 tracks (1.92 um) apart
     - Metal2
   * - north
     - none
     - 

The link ports sit on the west and east edges, level with the partitions' pin bands, so the link layers belong beside those edges. The clock, reset, APB and test ports are on the south edge. The exact pin places are in ``swf_top.lef``.

Power
-----

Power is taken by the sign-off command's power check, on the final netlist with its extracted parasitics, in the functional mode at the typical corner (typ_1p20V_25C), with the switching activity of the testbench's ``test=workload`` run at the 8.695 ns period. The partition's activity is that of ``u_port0``. The top's figure counts each partition at the power of the partition's own run. Each run writes its figures to ``build/signoff/LEVEL/report.json`` (``power_mw``, ``internal_power_mw``, ``switching_power_mw``, ``leakage_power_mw``, ``clock_power_mw`` and ``macro_power_mw``) and each instance's power to ``build/signoff/LEVEL/power/instances.tsv``.

swf_port
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - RTL freeze (runs/011-first-full-pass.rst)
     - ``make signoff`` at e3bad96 (runs/022-whole-run.rst)
   * - total
     - 35.0 mW
     - 35.75 mW
   * - dynamic (internal and switching)
     - not recorded
     - 35.74 mW (29.32 and 6.42)
   * - leakage
     - not recorded
     - 0.009 mW

swf_top
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - RTL freeze (runs/011-first-full-pass.rst)
     - ``make signoff`` at e3bad96 (runs/022-whole-run.rst)
   * - total, four partitions included
     - 169.1 mW
     - 164.75 mW
   * - dynamic (internal and switching), the top's own cells
     - not recorded
     - 21.75 mW (15.49 and 6.26)
   * - leakage, the top's own cells
     - not recorded
     - 0.006 mW
   * - four partitions (``macro_power_mw``)
     - not recorded
     - 142.99 mW
