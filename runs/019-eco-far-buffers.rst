Top slew: buffers at the drivers of slow nets in the ECO stage
=============================================================

The top's sign-off rerun from detailed route (runs/018-closure-runs.rst) left 4 pins over the 1.0 ns slew limit at slow, all on one net: ``u_arbiter.g_src[1].u_pace.grant_words[2]``, driven by a ``sg13g2_sdfrbpq_2`` at (1,785.6, 1,077.3) um, with a scan load beside it and two loads (``place11695/A``, ``_13012_/A``) 363 um north of it in the spine. The net's pins were the same from detailed placement on. Its global route (``7_groute.guide``) ran east to x = 2,324 um and back, since the spine's vertical layers are full where it crosses the die's centreline (``reports/centre_cut.rpt``: Metal2 590 nets on 490 tracks after the adjustment), so the net carried about 1.7 mm of wire. The ECO stage's ``repair_design`` saw it at 1.226 ns and left it: it buffers along the straight line between the pins and judges its new nets by placement estimates, and the new route takes the detour again.

Both trials ran the ECO stage alone (``ECO_LEVEL=top openroad -threads 8 -exit flow/eco.tcl``) on the 8_droute database of the top's rerun, in copies of the repository, then the top's final stage and ``signoff run signoff/swf_top.toml --only electrical`` (4 cores) on the result. The partition's views and GDS were those of the rerun.

.. list-table::
   :header-rows: 1

   * - trial
     - what the ECO stage did
     - nets buffered
     - stage time (s)
     - worst slew at slow, own report after extraction
     - worst slew at slow, sign-off
   * - rerun of runs/018 (before)
     - ``repair_design`` and ``repair_timing`` only
     - 0
     - 
     - 1.226 ns, ``place11695/A``
     - 1.223 ns, ``place11695/A`` (4 pins over)
   * - 1
     - after the repair, a ``sg13g2_buf_8`` beside the driver of each data net still over 1.0 ns, driving its loads more than 60 um away
     - 1
     - 1,109
     - 1.016 ns, ``ANTENNA_201/A`` on the scan enable's leaf net to three counter clock gates
     - 0.9993 ns, ``ANTENNA_201/A`` (0 pins over)
   * - 2 (kept)
     - ahead of the repair, the same buffer for each data net over 0.9 ns on its extracted wires, diodes among the far pins
     - 9
     - 1,333
     - 1.007 ns, ``u_counters.g_counter[32].u_gate.gate/SCE``
     - 0.9446 ns, ``u_counters.g_counter[32].u_gate.gate/SCE`` (0 pins over)

In trial 2 the stage's own figures after its extraction were setup WNS +0.579 ns and hold WNS +0.022 ns (both corners loaded in one session), against +0.543 and -0.017 ns before it. Sign-off's capacitance and fanout items passed in both trials (worst fanout 7 of 8). The stage's own slew count (10 pins over 1.0 ns after trial 2) reads the nominal extraction scaled by 1.12 at slow, and counts diode pins as loads; sign-off's extraction read the same scan enable pins 6% lower.

Trial 2 is committed in ``flow/eco.tcl`` (ee1f306), and with it the top's slew row left the pending list. The partition's ECO stage runs the same step; the tightest slew pin of its sign-off rerun was an SRAM input under its own limit (0.5865 of 0.5952 ns), and it was not run with the step before the whole run. The whole ``make signoff`` at ee1f306 (runs/020) is the first run of both levels with it.
