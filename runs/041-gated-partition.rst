Gated partition to sign-off
===========================

The partition of the gated RTL was taken to GDS and signed off on the flow of 46e88e2, in the working build, as the first level of release 1.4. ``make port-gds THREADS=11`` ran on from the trunk stage of runs/040 (07:14 to 07:33 UTC), and ``make signoff-port THREADS=11`` followed (07:33 to 07:48 UTC). This is not the whole run of a release: it did not start from an empty ``build/`` and the top was not signed off with it.

::

    SIGNOFF PASS swf_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: the partition against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3 (runs/037)
     - gated RTL
   * - power at typical on the workload (sign-off)
     - 33.09 mW
     - 27.09 mW
   * - of which registers, SRAMs, clock network (``scripts/power_split.py``)
     - 12.71, 10.60, 6.03 mW
     - 8.18, 10.19, 5.32 mW
   * - estimate with the SRAM enables as driven (runs/033, the same enable duties in both)
     - 42.70 mW
     - 36.70 mW
   * - registers under a gate (``make clock-gating`` trace of ``6_final.odb``, against the specification's table)
     - 2,240 of 4,199 (53.3%)
     - 3,375 of 4,199 (80.4%), 737 every cycle and 87 narrow, 0 offenders
   * - clock gates
     - 57
     - 219
   * - placed cells (``scripts/cell_count.tcl``, filler and antenna diodes aside)
     - 26,881
     - 25,457
   * - setup and hold slack, every corner and mode (sign-off)
     - +0.438, +0.045 ns
     - +0.527, +0.044 ns
   * - worst gate enable setup at slow, hold at fast (``scripts/gate_slack.tcl`` on the sign-off SPEF)
     - +0.438, +0.350 ns
     - +0.733 ns (``egress.window.g_ring[23]``), +0.230 ns (``ingress.slots.g_descriptor[11]``)
   * - register spread at the clock tree stage, slow and fast
     - 0.395, 0.160 ns
     - 0.534, 0.242 ns
   * - trunks (``make port-trunks``)
     - 486, none off the rule or under 0.42 um
     - 856, none off the rule or under 0.42 um
   * - die, utilization at the start of placement (``make check-floorplan``)
     - 1,659.84 x 1,183.14 um, 54.23%
     - 1,659.84 x 1,171.80 um, 54.19%

The partition draws 18% less than in release 1.3, against the target of 10% (at most 29.8 mW). Most of it comes from the registers, whose clock pins now toggle only in their load cycles, and the rest from the clock tree below the gates. The ingress arrays' internal power fell from 2.94 to 2.74 mW each with the same enable duties, and the cause of that was not measured. The floorplan's outline follows the cell area, which the removed enable logic took down by about 1%, so the die is 11.3 um lower and the utilization at the start of placement stays within 53% +-1.5.

The margins given away against release 1.3 are the register spread at the clock tree stage (0.139 ns more at slow, 0.082 ns at fast), the partition's hold (0.001 ns) and the worst hold at a gate enable (0.120 ns less at fast). The insertion delay at the clock tree stage grew by 0.47 ns at slow (mean 2.354 to 2.823 ns), because the gates add a stage to every gated branch.

The top and the whole run
-------------------------

The top's flow was started on this partition's views (``make top-gds top-abstract THREADS=6``, 07:39 UTC). It reached global route without overflow and detailed route with 0 violations (08:13 UTC), and was still in its ECO's routing when it was stopped for landing, so it has no final database. At its clock tree stage the skew over both levels came to 0.889 ns at slow against the limit of 0.7 ns (top registers 3.464 to 4.195 ns, the partitions' up to 4.252 ns), so the flat skew would fail (runs/040 gives the cause as far as it was found). No top sign-off, flat timing, whole ``make signoff`` from an empty ``build/``, release run or hand-off views of release 1.4 were made, and doc/clock_gates.rst was not generated.

Worst paths
-----------

From ``make worst-paths WORST_PATHS_BUILD=build`` on this run, which fails because the top's reports and the flat timing are missing. The partition's part:

::

    swf_port sign-off, setup at slow
      1. slack +0.527 ns, from ingress.array_high.memory to ingress.capture_data[68]_reg
         7.159 ^ ingress.array_high.memory/A_DOUT[4] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      2. slack +0.527 ns, from egress.array_low.memory to egress.capture_data[14]_reg
      3. slack +0.528 ns, from ingress.array_high.memory to ingress.capture_data[87]_reg
    swf_port sign-off, hold at fast
      1. slack +0.044 ns, from egress.array_low.write_data[31]_reg to egress.array_low.memory
         0.251 ^ hold15120/X (sg13g2_dlygate4sd3_1), library hold time +0.369

The three worst setup paths are SRAM reads into their capture registers, limited by the array's 7.16 ns from clock to output at slow, so the gate enables that set the worst path of release 1.3 now have 0.733 ns. The worst hold path is the SRAM's own hold time of 0.369 ns at its data input, met by a delay cell.
