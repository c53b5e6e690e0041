.. ----------------------------------------------------------------------------
.. 018-release-1.1.rst  Release build 1.1 (with release 1.0)
.. ----------------------------------------------------------------------------

==================================================
Run 018: Release 1.1
==================================================

This run is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release
RUN=018`` from a fresh clone of ``f4445ee`` into an empty build folder,
every stage at 8 threads, 189 minutes in all, with a CI run beside it for its
first 15 minutes. The commit holds the design, flow and ECO scripts of run
017 (``6cf7d49``) with run 017's record of ``psf_eco`` in
``runs/signoff.csv``, and is tagged ``v1.1``. It built release 1.0, its
views and hand-off set, ran the sign-off of 1.0 and its own checks, then
built the ECO with its views and hand-off set, and ran the sign-off of the
ECO and its own checks.

1. Release 1.0
==============

The 1.0 database was written 79 minutes after the start, and its hand-off
set 7 minutes later. ``signoff run signoff/psf.toml -D variant=base
--release`` gave::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 180 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS psf: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check was not applicable in this run: the clone's folder did not
lie where the locked limits are found, so there was nothing to compare.
``signoff lock`` and ``signoff run --only lock`` of both configurations
from a checkout of ``f4445ee`` where they are found printed ``LOCK PASS``
and ``PASS lock`` (2 of 2 items for ``psf``, 1 of 1 for ``psf_eco``). Run
014, the 1.0 release, had the lock check among its 31 passed checks.

Setup +16.4 ps, hold +7.8 ps, 53,736 placed cells, 447,887 um of wire and
the record's 17 figures are those of runs 013 and 014. Every own check of
1.0 passed (latency on RTL and routed netlist, stage balance 65.3, 61.5
and 76.0 ps at SS, TT and FF, SLVT 4.98%, floorplan 9 rules, scan shift
through all 8 chains, the four-state reset simulation, the views).

2. Release 1.1
==============

The edit and its routing rounds gave the same lines as runs 016 and 017
(155, 92, 37, 19, 13, 7, 2 and 0 new markers in eight rounds), and the ECO
stage the same two hold buffers and four rerouted nets (hold -4.9 ps
before, +7.8 ps after). ``make handoff`` of the ``eco`` variant wrote
``build/handoff-eco`` with a manifest that names commit ``f4445ee``, run
018 and the change (release 1.1, the IMPORT_COUNT ECO on the release 1.0
database). ``signoff run signoff/psf_eco.toml --release`` gave (the
failed checks and the verdict)::

   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 746 (at most 560) [open: ...]
   ERROR faults       1 of 2 items passed, 52 s
           error eco_time_over_goal: the command fails without the fault: ... check-eco-time [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL psf_eco (not signed off): 29 passed; failed: goals, faults; not applicable: lock, antenna, levels

With the release bars an open item fails, so the two rows of
``signoff/pending`` make this a FAIL where run 017 gave OPEN; nothing else
failed. Frozen 7 of 7, routing, DRC and LVS clean, slack 36 of 36, bench
16 of 16, gatesim 24 of 24, equivalence, RTL comparison, coverage and
mutants passed, and every figure of run 017's record was met. Setup
+15.9 ps, hold +7.8 ps, 305 cells added, 119 removed, 0 moved, 746 nets
rerouted, 53,922 placed cells, 449,890 um of wire.

Every own check on the 1.1 database passed (latency on RTL and routed
netlist, stage balance 65.8, 61.2 and 75.6 ps at SS, TT and FF, SLVT
5.11%, floorplan 9 rules, scan shift through all 8 chains, the four-state
reset simulation, the views with the arc rule) except the ECO run time::

   ECO run time: 55.3 min in all against 45
   check-eco-time: FAILED: over the goal

``make signoff`` ended with ``make signoff: failed: signoff(1.1)
check-eco-time(1.1)``.

3. Verdict
==========

Release 1.0 is signed off again at this commit. Release 1.1 goes out not
signed off, on two goals of the ECO that three routing attempts (run
records 015 and 016) left, as ``signoff/pending`` gives them: 746 rerouted
nets against the derived 560, which the 530 changed nets and the 119 nets
of the removed gates exceed by themselves, and an ECO run time of 55.3
minutes against 45 (48.8 in run 016, 62.7 in run 017), of which the pin
access in the rounds' checks is about a quarter (run record 017). The 1.1
views are not optimistic for hold: the view check's arc rule passed.

4. Not Run
==========

``make clock-report``, ``make congestion`` and ``make eco-picture`` were
not run on this build; the routed 1.1 database gave the same sign-off
figures as run 017, whose pictures equal run 016's. CI (``.ci/run`` in a
fresh clone with an empty HOME) passed at ``f4445ee`` with 6 steps passed
and 0 failed, in 14.4 minutes.
