Flat timing with the parasitics of the crossing nets joined
===========================================================

The flat hold miss at slow of runs/020-whole-run.rst (-0.046 and -0.015 ns, partition outputs into the arbiter's port registers) was traced on the databases and sign-off extractions of ``make signoff`` at be7c4f3, and the flat timing script was corrected (c1f39e6).

Cause
-----

The same endpoint was timed both ways at slow. On the views, in a session that reads the top's sign-off database, SPEF and constraints as the sign-off command does, ``u_port3/xbo_req_cut[0]`` drives 0.128 pF with a slew of 0.337 ns, the arc gives 2.483 ns (the view's table at that load with the early derate), and the register's hold time is -0.332 ns: slack +0.359 ns. Flat, the output buffer ``u_port3/output15925`` (sg13g2_buf_2) took 0.121 ns, the wire to the register's D pin 0.000 ns, and the hold time was -0.228 ns: slack -0.046 ns.

``report_dcalc`` on that buffer in the flat session gave a total output capacitance of 0.00 pF. OpenSTA looks a driver's parasitics up on the highest net that the driver reaches, which for a partition output is the top's net. The top's SPEF holds that net only up to the partition's pin, without the driver's node, and the partition's own piece, read with ``-path``, sits on the lower net and was not used. Every partition output was therefore timed flat with no wire and no load but the pins, early and sharp, which is pessimistic for hold and optimistic for setup. The old script counted such nets as annotated "up to the pin on the driver's level"; that was wrong. The explanation given in runs/020 (a single late table in the slow view) was wrong too: the views were written again from the same database with and without the partition's derates, and ``write_timing_model`` gave identical Liberty, so the view holds delays without derates and the top derates them once, as flat timing does.

Correction
----------

``scripts/stitch_spef.py`` reads both levels' SPEF for a corner and writes one D_NET for each net that crosses a partition's edge, under the top's name: the top's piece and the piece of each partition instance whose pin it reaches, joined at that pin, coupling capacitors grounded on the net's own node as ``read_spef`` does by default. It also writes both SPEFs without the joined pieces, and flat timing reads those copies and the joined nets. Each partial annotation now counts as an unannotated load, with no exemption at the edge.

Results on the databases of be7c4f3
-----------------------------------

``scripts/flat_timing.sh`` with the sign-off command's extractions (``build/signoff/LEVEL/parasitics/%.spef`` of that run), 4 threads, 6 minutes. The stitch joined 2,996 top nets with 755 partition nets at each corner, in 12 s a corner.

.. list-table::
   :header-rows: 1

   * - figure
     - slow, before
     - slow, joined
     - fast, before
     - fast, joined
   * - unannotated drivers, partially annotated drivers
     - 0, not counted
     - 0, 0
     - 0, not counted
     - 0, 0
   * - insertion delay (ns)
     - 3.429
     - 3.429
     - 1.404
     - 1.411
   * - skew (ns)
     - 0.519
     - 0.506
     - 0.192
     - 0.199
   * - setup WNS (ns)
     - +0.164
     - +0.164
     - +3.227
     - +3.218
   * - hold WNS (ns)
     - **-0.046**
     - +0.120
     - +0.030
     - +0.030
   * - hold on ``xbi_`` and ``cfg_`` paths (ns)
     - +0.740, +0.080
     - +0.787, +0.193
     - +0.217, +0.094
     - +0.232, +0.127

Verdict: **FLAT PASS** (0 failed, 0 unparsed lines). The worst hold path at slow is now ``u_port0/xbo_req_slot[17]_reg`` into the top (+0.120 ns); at fast it is the partitions' ``route.cfg_wdata[7]_reg`` (+0.030 ns), as before.

The negative case, ``make flat-timing-negative`` on the same slow extractions, renames the partition's first net and deletes the port line of ``xbo_req_cut[0]``, so that this net cannot be joined. It failed as expected: unparsed warnings for the stale net, 12 in the unannotated count, 4 partially annotated drivers at each corner, and the old miss again at slow (-0.033 ns on ``u_arbiter.port_cut_q[15]_reg``).

Flat setup against the partition's sign-off
-------------------------------------------

Flat setup at slow (+0.164 ns, ``u_port3/egress.window.release_id[4]_reg`` to the clock gate of ``egress.fifo.entries[7]``) was 0.254 ns under the partition's sign-off figure for the same path (+0.418 ns). The partition alone, timed in ``sta`` from its netlist, its sign-off SPEF and constraints as flat timing times it, gave +0.164 ns with the standard cells' Liberty of the kit (``libs.ref/sg13g2_stdcell/lib``, revision 0.1.4), which the flow and the project's scripts read, and +0.418 ns with the copy in the flow's platform folder (revision 0.1.3, ``$FLOW_HOME/platforms/ihp-sg13g2/lib``), which the sign-off command reads. The two files differ in 7,066 diff lines, tables included. The difference is the libraries', not the hierarchy's: the flow and flat timing judge with the kit's newer tables, which on this path are the slower ones.
