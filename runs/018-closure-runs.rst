Closure runs after the RTL freeze
=================================

These runs took the closure changes (SRAM clocks inside the register window, clock fanout splits, buffers at far inputs, the SRAM grid's halo, the top's chains and its tree, and a scripted ECO stage at each level) to GDS and sign-off. All ran at a fixed thread count in a fresh clone with an empty ``build/``.

Whole run at ff3ae2d
--------------------

``make signoff THREADS=11`` from a clean checkout of ff3ae2d. The partition's flow and its sign-off ran, and the top's flow stopped in its ECO stage after 7,739 s, so the top was not signed off in this run.

.. list-table:: stage times, partition at 11 threads, top at 7
   :header-rows: 1

   * - stage
     - swf_port (s)
     - swf_top (s)
   * - global placement
     - 144
     - 208
   * - detailed placement
     - 73
     - 55
   * - clock tree
     - 294
     - 146
   * - global route
     - 304
     - 522
   * - detailed route
     - 1,593
     - 3,397
   * - ECO (extraction and stage)
     - 17 + 726
     - 23, stopped

The partition's tree put every SRAM clock pin inside the register window (``reports/cts.insertion.rpt``)::

    slow: 4199 registers, insertion delay 2.164 to 2.491 ns, mean 2.299, spread 0.327
    slow: registers and SRAM clock pins 2.164 to 2.491 ns, spread 0.327
    fast: registers and SRAM clock pins 1.104 to 1.288 ns, spread 0.184
    largest clock buffer fanout 8 (clkbuf_leaf_0_clk)

The partition's sign-off run found 43 clock nets open::

    FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 43 of 30804 loaded nets have no or partial parasitics (unrouted or open?)
    FAIL  lvs          10 of 11 items passed
          fail opens: 43 opens: ingress.slots.g_descriptor[7].gate.gated_clk is in 2 pieces, ...
    FAIL  routing      4 of 8 items passed
          fail rules/Min_Area/Metal4: 53 in .../routing/violations.txt: clknet_0_egress.descriptor[11].gate.gated_clk ...

Every open net was a clock trunk. Extracted before and after the ECO stage, the routed database had no partly annotated driver and the ECO's output had 43. The stage's incremental global route guides every net anew on Metal4 and Metal5 for the trunks, and its detailed route cut the short Metal3 runs that the first detailed route had left outside those guides, without a routing violation. The stage now destroys and routes again the wires of every trunk, and it fails when any driver is only partly annotated after its own extraction. That check gave 43 on this run's ECO output. The run also showed the partition's slew row stale (no pin over its limit), and the run was stopped at the partition's DRC once the opens were known. Power and static drop passed, with the SRAM grid's halo at 18 um.

The top's ECO stage stopped in its first repair::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 111 EST-0104

The top's routed database holds fill, and the stage removed it after reading the parasitics. With fill removed first, the resizer ran on the same database.

Partition from its detailed route at 74c3909
--------------------------------------------

The partition's stages from ``8_droute.odb`` of the whole run were run again with the ECO stage that routes every trunk again (``make port-gds THREADS=8``, whose digests left every earlier stage in place), followed by ``make signoff-port THREADS=8``. The ECO stage took 772 s, changed 13 cells and routed 35 nets for the repair and 542 with the trunks.

.. list-table:: ECO stage, extracted, flow session
   :header-rows: 1

   * - figure
     - 8_droute
     - 9_eco
   * - setup WNS (ns)
     - +0.164
     - +0.164
   * - hold WNS (ns)
     - +0.007
     - +0.020
   * - slew violations
     - 2
     - 0

Sign-off gave SIGNOFF PASS on ``swf_port`` (28 checks passed). The lock and record checks were not applicable, because the run's clone had no lock reference beside it, so this run has no row in runs/signoff.csv.

.. list-table:: swf_port sign-off, rerun from detailed route
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow, func
     - +0.418 ns
   * - hold slack, fast
     - +0.040 ns
   * - clock skew, insertion delay at slow
     - 0.352 ns, 2.077 ns
   * - static drop
     - 1.407 mV (0.117%)
   * - power
     - 35.7 mW
   * - mutants, control mutants, branches
     - 93.3%, 90.0%, 100%
   * - placed cells, utilization
     - 30,953, 59.7%
   * - DRC, LVS
     - 0, passed

``make port-trunks`` on the same database found 58 of 507 trunks off the rule (729.5 um on Metal3 and 186.4 um on Metal2 beyond pin access), against 37 of 496 at the RTL freeze. Routing every trunk again in the ECO did not take them onto Metal4 and Metal5. The partition's ten chains flush on the same database (``scripts/scan_shift.sh port``, SCAN SHIFT PASS 10 chains).

Top from its detailed route at 8f5d705
--------------------------------------

The top's ECO stage with fill removed first ran on ``8_droute.odb`` of the whole run. The top kept the partition views of the whole run, which were written from the partition before its ECO was corrected, and the partition's corrected GDS was merged in its place (``PORT_GDS``).

The ECO stage took 19 cells and 34 nets for the repair and 313 with the trunks, with no routing or antenna violation left and no partly annotated driver.

.. list-table:: ECO stage at the top, extracted, flow session
   :header-rows: 1

   * - figure
     - 8_droute
     - 9_eco
   * - setup WNS (ns)
     - +0.543
     - +0.533
   * - hold WNS (ns)
     - -0.017
     - +0.023
   * - slew violations (antenna diode pins included)
     - 11
     - 13
   * - worst slew slack (ns)
     - -0.229 (place11695/A)
     - -0.226 (place11695/A)

``make signoff-top THREADS=13`` then ran with the partition's sign-off of the rerun above beside it, and gave SIGNOFF OPEN on ``swf_top``: 28 checks passed, and slew stands open on its pending row (lock and record not applicable in that clone, as above)::

    OPEN  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 4 pins over; worst place11695/A 1.223 ns (at most 1), _13012_/A 1.223 ns (at most 1)
    PASS  slack        36 of 36 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed

    PASS  drc          3 of 3 items passed, 2852 s
    SIGNOFF OPEN swf_top (not signed off): 28 passed; open: electrical

.. list-table:: swf_top sign-off, rerun from detailed route
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow, func
     - +0.622 ns
   * - hold slack, fast
     - +0.088 ns
   * - clock skew, insertion delay at slow
     - 0.439 ns, 2.885 ns
   * - static drop
     - 6.367 mV (0.531%), 0.648% with the partition's
   * - power
     - 164.5 mW
   * - mutants, control mutants, branches
     - 86.7%, 75.0%, 99.2%
   * - placed cells, utilization
     - 29,267, 81.7%
   * - DRC, LVS
     - 0, passed

``make flat-timing`` on the sign-off extractions of both reruns (the partition's database and SPEF of its rerun, the top's of its own) passed::

    pass slow  clock sinks                   20588  (at least 1)
    pass slow  insertion delay (ns)          3.361  (at most 5.1)
    pass slow  skew (ns)                     0.439  (at most 0.7)
    pass slow  hold WNS (ns)                 0.083  (at least 0)
    pass fast  skew (ns)                     0.230  (at most 0.7)
    pass fast  hold WNS (ns)                 0.030  (at least 0)
    FLAT PASS (0 failed, 0 unparsed lines)

The scan shift through every chain of both levels passed on the final databases (``scripts/scan_shift.sh top``, SCAN SHIFT PASS 49 chains), and ``scripts/check_floorplan.tcl`` passed on both levels. ``make top-trunks`` found 82 of 279 trunks off the rule, against 58 at the RTL freeze, while at global route only 3 trunks had guides on Metal2 or Metal3 beyond their pin cells.

Not run
-------

No whole ``make signoff`` has run at one commit with both corrected ECO stages, so the design is not signed off. Flat timing, the top's scan shift and the top's trunk report are given above only where they ran.
