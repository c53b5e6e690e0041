.. ----------------------------------------------------------------------------
.. 017-eco-record.rst  Record run of the IMPORT_COUNT ECO (release 1.1)
.. ----------------------------------------------------------------------------

==================================================
Run 017: Record of Release 1.1
==================================================

This run builds release 1.0 and the ECO of release 1.1 from the scripts of
``6cf7d49`` (the edit and routing rounds of run 016, whose later commits
changed only comments in ``eco/check.tcl`` and ``eco/route.tcl``) in an
empty build folder on a new machine of the same kind, every step at 8
threads, and writes the ECO's record:

1. ``make finish NUM_CORES=8``: the 1.0 database, 69 minutes (4,147 s by
   the flow's own table).
2. ``make eco-release NUM_CORES=8 RUN=017``: the patched copy, its
   synthesis, the edit and the routing rounds, the ECO stage, the finish
   stage, the 1.1 views and the 1.1 hand-off set (``build/handoff-eco``).
3. ``make signoff-eco NUM_CORES=8 SIGNOFF_ARGS=--record``: sign-off of
   ``signoff/psf_eco.toml``, which wrote 15 figures of ``psf_eco`` to
   ``runs/signoff.csv``, and every own check on the 1.1 database.

The 1.0 sign-off was not run on this build.

1. Edit and Routing Rounds
==========================

The edit report (``5_0_eco_edit.rpt``) gave the same lines as run 016: 16
new registers, 287 gates, 16 changed register inputs, 119 dead gates
removed, 0 unchanged cells moved, 530 changed nets, and routing rounds with
the same counts as run 016's table (run record 016, section 4): 155, 92,
37, 19, 13, 7, 2 and 0 new markers in eight rounds, 173 keep-outs in all.
The ECO stage (``5_3_eco_changes.rpt``) printed the same lines as in run
016 (hold -4.9 ps at FF, two hold buffers, four nets routed again, hold
+7.8 ps after). ``make eco-picture`` wrote the same files, byte for byte,
as run 016's pictures (``img/016-eco-changes.png`` and its 600 pixel
copy), so no new picture is committed.

The run times were longer on this machine:

.. table:: Run time of the edit and rounds (minutes, 5_0_eco_edit.rpt)

   =========================  ========  ========
   Step                       Run 016   Run 017
   =========================  ========  ========
   Round 1 (530 nets)         7.0       8.2
   Edit and eight rounds      46.5      59.9
   ECO stage                  2.3       2.8
   In all                     48.8      62.7
   =========================  ========  ========

The router's logs of the rounds (``5_0_eco_route_N.log`` and
``5_0_eco_check_N.log``, elapsed times of its DRT-0267 lines) show where
the 59.9 minutes went:

.. table:: Time of the edit and rounds by step (minutes, run 017)

   ======================================  ========
   Step                                    Minutes
   ======================================  ========
   Edit (eco/eco.tcl)                      2.4
   Pin access in the routing rounds        5.4
   Detailed routing in the rounds          24.4
   Pin access in the checks (rounds 1-7)   14.9
   Rest of the checks (loading, the        8.5
   boxed check, writing the database)
   Rest of the rounds (loading, holding,   4.3
   writing the database)
   ======================================  ========

Round 1's detailed routing took 6.3 minutes, 2.7 of them in its last
(stubborn tiles) iteration. The pin access that each check runs for the
next round (PSF Block: Release 1.1 Engineering Change, section 3, step
7) is a quarter of the whole;
without it the edit and rounds would have taken about 45 minutes, still
over the goal with the ECO stage's 2.8. This is read from the logs, not
measured by a run without it.

2. Sign-Off
===========

``signoff run signoff/psf_eco.toml -j 8 --record`` printed (the open
checks and the verdict)::

   OPEN  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 746 (at most 560) [open: ...]
   OPEN  faults       1 of 2 items passed, 61 s
           error eco_time_over_goal: the command fails without the fault: ... check-eco-time [open: ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN psf_eco (not signed off): 29 passed; open: goals, faults; not applicable: antenna, levels, record

Frozen 7 of 7 (119 placement and 16 clock-tree changes allowed by
``except``), routing, DRC and LVS clean (0 router violations, 0 DRC
violations on 50 of 247 windows), slack 36 of 36, bench 16 of 16, gatesim
24 of 24, equivalence, RTL comparison, coverage (100% of lines, 99.1% of
branches) and mutants (96.7%, 95% in control) passed.

.. table:: Figures of run 017 (report.json)

   ===============================  ===========================
   Figure                           Run 017
   ===============================  ===========================
   Setup, worst (func SS)           +15.9 ps
   Hold, worst (func and shift FF)  +7.8 ps
   Cells added, removed, moved      305, 119, 0
   Nets rerouted                    746 (goal 560, open)
   Placed cells                     53,922
   Cell area                        7,489.6 um²
   Wire length                      449,890 um
   Tree skew, SS                    66.1 ps
   IR drop, worst rail (estimate)   2.17%
   Power, TT (estimate)             69.8 mW
   ===============================  ===========================

The worst setup and hold slack of each mode and corner in ``report.json``
equals that of run 016's table of worst paths (run record 016, section 6).
The paths themselves were not printed again in this run.

3. Own Checks
=============

``make signoff-eco`` ran every own check on the 1.1 database::

   PASS latency: every filter within 11 cycles                      (RTL and routed netlist)
   PASS stage-balance: ... within 65.8 ps (limit 80 ps)             (SS)
   PASS stage-balance: ... within 61.2 ps (limit 80 ps)             (TT)
   PASS stage-balance: ... within 75.6 ps (limit 80 ps)             (FF)
   PASS slvt: SLVT cells are 5.11% of the standard cells, within 25%
   PASS floorplan: 9 rules hold
   PASS scan-shift: the pattern passes intact through all 8 chains
   PASS reset-sim netlist: every control output is known after reset
   PASS views: 26 ports, 838 signal pins agree ...
   ECO run time: 62.7 min in all against 45
   check-eco-time: FAILED: over the goal

4. Open
=======

* ``nets_rerouted``: 746 against 560. The goal was derived before the
  first ECO run (run record 015, section 1) and stays as derived; the 530
  changed nets of the edit and the 119 nets of the removed gates, which
  the frozen check counts, already exceed it.
* ECO run time: 62.7 minutes against 45 (48.8 in run 016 with the same
  rounds). The planted run-time fault cannot be told from the clean copy.

Both stand in ``signoff/pending``. Not run on this build: the 1.0
sign-off, ``make clock-report`` and ``make congestion`` of the ECO
database.
