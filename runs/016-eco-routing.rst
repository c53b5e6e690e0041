.. ----------------------------------------------------------------------------
.. 016-eco-routing.rst  Third routing attempt of the IMPORT_COUNT ECO
.. ----------------------------------------------------------------------------

==================================================
Run 016: Routing of the IMPORT_COUNT ECO
==================================================

Run 015 left the routing of the ECO open: the routing rounds hold the 1.0
nets as special-net obstacles, the router does not judge every rule
against those shapes, and sign-off found corner spacing, end-of-line and
short faults around the new cells. Its second attempt, which checks the
block after each round and routes the nets of each new marker again, had
67 new markers left after three rounds. This run is the third attempt. It
keeps the edit, the cone list, the goals and the sign-off configuration of
run 015, and changes only the routing rounds (``eco/route.tcl``,
``eco/check.tcl``, the round loop of ``eco/eco.mk``) and the order of the
sign-off target in the ``Makefile``. It ran at 8 threads in the build
folder of run 014 (``/var/cache`` on this machine), whose 1.0 database is
the ECO's start.

1. Router Probes
================

Three probes of the router itself came first, each from a short script in
a scratch folder (not kept), on the edited database of run 015:

.. table:: Router probes

   ==========================================  =========================================================
   Probe                                       Result
   ==========================================  =========================================================
   ``detailed_route`` with only the changed    Track assignment of every net (229,549 vertical wires),
   nets' wires removed                         the first iteration over the whole die, 18.5 GB and 577
                                               violations at 30%; stopped
   ``detailed_route -single_step_dr`` with     ``DRT-0626`` (guide loading failed) with no guides at
   guides only on the nets to route, then      all. With guides on 753 nets only, every other net kept
   steps in marker mode                        its wires (wire length 449,864 um), and the marker-mode
                                               steps did nothing, since no marker exists before a first
                                               full pass
   The same, with a first step in rip-up       The step worked over the whole die: 11.3 minutes,
   mode 3 and two marker-mode steps            19.8 GB, 1,674 violations after it and 657 after the two
                                               repair steps (213 M1 and 378 M2 spacing, 57 M2 shorts),
                                               spread over the whole die, far from the new cells;
                                               722 nets changed their wires. Stopped
   ==========================================  =========================================================

A whole-block check with the held nets near the round as routing
obstructions, so that the check would see rules against them as the
router would, was stopped by the kernel for memory (36.6 GB) beside a
routing round's check; it was not run again alone.

None of the probes gave a way to route only the changed nets with every
other net regular, so the rounds keep the held nets of run 015 and change
what each round takes.

2. Attempts
===========

Each attempt ran ``make eco-edit`` from the edit on; its first round is the
same in all (530 nets, 18 router violations, 155 new markers in the check).

.. table:: Routing rounds of the attempts (nets routed / new markers of the check)

   =======  ===========================  ===========================  ===========================
   Round    A: keep-outs on every layer  B: keep-outs above M2        C: B, and each round only
                                                                      the nets that markers name
   =======  ===========================  ===========================  ===========================
   1        530 / 155                    530 / 155                    530 / 155
   2        568 / 69 (80 router          595 / 80                     158 / 90
            violations against
            keep-outs)
   3        574 / stopped (150 router    stopped                      85 / 43
            violations)
   4                                                                  52 / 28
   5                                                                  32 / stopped
   =======  ===========================  ===========================  ===========================

* A keep-out is the box of a new marker that names a routed net, as a
  routing obstruction on the marker's layer in every later round, so that
  the routed net finds another way and the held net stays. On M2, where
  the router reaches the cells' pins, it left the router with violations
  against the keep-outs (80, then 150), so attempt B puts keep-outs only
  above M2 and sends the held nets of M2 markers to the next round.
* In attempt B, of the 80 markers after round 2, none lay inside a keep-out
  of round 1 and five within 40 nm of one: the keep-outs held, but every
  net of the rounds was routed afresh each round and met new held shapes
  elsewhere. Attempt C therefore routes in each later round only the nets
  that the markers name (``5_0_eco_round_nets.txt``), and the nets routed
  clean keep their wires.
* Attempt C fell by about half a round (155, 90, 43, 28), too slowly for
  the five rounds it had, and each round's check took 3.5 minutes, most of
  it pin access (34 GB, ``DRT-0267`` of the check's log).

Attempt D, this run's routing, is attempt C with up to ten rounds and a
check of the box of the round's nets' regions (``drt::check_drc -box``)
instead of the whole block. On the block after round 4 of attempt C, a
check of 50 by 40 um took 0.3 minutes and found 71 of the whole-block
check's 74 markers inside that box and no other.

3. Attempt D
============

``make eco-edit`` with the scripts of this run's commit, less the fix of
section 4, ran the edit and ten rounds (1.9 minutes of edit, 60.8 minutes
in all by the run-time lines of ``5_0_eco_edit.rpt``):

.. table:: Routing rounds of attempt D

   =====  ===========  ==========  =================  ==============================  ==========
   Round  Nets routed  Obstacles   Router violations  New markers of the check        Keep-outs
                                                                                      added
   =====  ===========  ==========  =================  ==============================  ==========
   1      530          24,674      18                 155                             59
   2      158          27,228      6                  90                              58
   3      85           25,463      2                  43                              20
   4      52           21,309      1                  28                              16
   5      32           21,739      0                  9                               2
   6      10           18,070      0                  6                               3
   7      8            14,782      0                  5                               1
   8      4            9,673       0                  3                               0
   9      3            14,062      0                  3                               0
   10     3            8,899       0                  3                               0
   =====  ===========  ==========  =================  ==============================  ==========

A round took 7.0 minutes with 530 nets and 1.0 minute with three; a
check 2.0 to 3.2 minutes. ``make eco-edit`` stopped after round 10 with
three new markers left, the same three from round 8 on::

   Short           M2  (154.867, 65.826) - (155.885, 65.844)  scan_enable_middle_band_east_leaf9_net,
                                                              clknet_4_13_0_g_filter\[4\].u_filter.stage2_clk
   Short           M2  (154.908, 65.826) - (155.885, 65.844)  the same two nets
   Corner Spacing  M2  (166.802, 49.770) - (166.810, 49.788)  _17100_, net4472

In all, 626 nets were routed in some round, and 159 keep-outs were added.

4. Fault in the Rounds
======================

The two shorts stayed because the clock net never joined a round. The
scripts read the sources of a marker as a Tcl list, which drops the
backslashes of escaped brackets, so a net such as
``clknet_4_13_0_g_filter\[4\].u_filter.stage2_clk`` was looked up as
``clknet_4_13_0_g_filter[4].u_filter.stage2_clk``, was not found, and was
passed over without an error. Every net with a bracket in its name that a
marker named was lost in the same way, in attempts A to D and in the
second attempt of run 015. Both scripts now split the sources on blanks
and stop on a marker net that the database lacks.

The edit and the rounds were run again from the 1.0 database with that
fix (``make eco-edit``, the scripts of this run's commit), and converged:

.. table:: Routing rounds with the fix

   =====  ===========  =================  ========================  ==========
   Round  Nets routed  Router violations  New markers of the check  Keep-outs
                                                                    added
   =====  ===========  =================  ========================  ==========
   1      530          18                 155                       62
   2      167          0                  92                        65
   3      97           1                  37                        25
   4      45           0                  19                        9
   5      27           1                  13                        7
   6      18           0                  7                         4
   7      12           0                  2                         1
   8      4            0                  0                         0
   =====  ===========  =================  ========================  ==========

The edit and its eight rounds took 46.5 minutes by the run-time lines of
``5_0_eco_edit.rpt``, over the ECO's goal of 45 minutes before the ECO
stage runs.

5. State
========

* The routing rounds now end with no new marker of the router's check
  against the 1.0 block. ``make eco-release`` and ``make signoff-eco`` then
  ran on that database in the same build folder. The ECO stage met a hold
  miss of -4.9 ps at FF near the new registers and repaired it with two
  hold buffers and four rerouted nets (``5_3_eco_changes.rpt``).
  ``signoff run signoff/psf_eco.toml`` gave SIGNOFF FAIL, 26 passed:
  routing, drc and lvs failed only because nothing failed under their
  pending rows any more (the rows are now removed); goals open on
  nets_rerouted, 746 against 560; faults errs because the clean copy fails
  ``make check-eco-time`` (48.8 minutes against 45, with the ECO stage's
  2.3); record errs because no psf_eco record exists yet. Setup +15.9 ps,
  hold +7.8 ps; frozen 7 of 7; bench, gatesim 24 of 24, equiv, rtl passed.
  Every own check on the 1.1 database passed except the ECO run time.
* The ECO's run time is over its goal of 45 minutes already in the edit
  and the rounds (46.5 minutes).
* The whole-block check of the 1.0 block in the edit and the pin access of
  each check take up to 34 GB, so ``make signoff`` now runs the sign-off of
  1.0 before the ECO rather than beside it.

6. Sign-Off of the Routed ECO
=============================

``make eco-release NUM_CORES=8`` and ``make signoff-eco NUM_CORES=8`` on the
database of section 4 (commit ``ce877f3``, build folder of run 014). The
ECO stage printed::

   routed, extracted: setup 15.9 ps, hold -4.9 ps, 0 slew and 0 capacitance misses
   new hold9756 HB4xp67_ASAP7_75t_L at (151.146, 67.500)
   new hold9755 HB4xp67_ASAP7_75t_L at (154.764, 63.180)
   step 2: 4 nets routed again

``signoff run signoff/psf_eco.toml -j 8`` printed (lines of the failed and
open checks)::

   PASS  frozen       7 of 7 items passed
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row psf_eco:lvs: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row psf_eco:routing: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row psf_eco:drc: remove the row
   OPEN  goals        6 of 7 items passed
           fail nets_rerouted: 746 (at most 560)
   ERROR faults       1 of 2 items passed
           error eco_time_over_goal: the command fails without the fault: ... check-eco-time
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for psf_eco
   SIGNOFF FAIL psf_eco (not signed off): 26 passed; failed: routing, drc, lvs, faults, record; open: goals

Routing, DRC and LVS are clean: they failed only on their pending rows,
which commit ``0a8c7f2`` removes. The goals gave 305 cells added (at most
318), 119 removed (at most 175), 0 moved, and 746 nets rerouted (at most
560, open). The planted run-time fault errs because its clean copy fails
too: ``make check-eco-time`` gives 48.8 minutes against 45 (edit and
rounds 46.5, ECO stage 2.3). The own checks on the 1.1 database
(``make signoff-eco``) all passed except ``check-eco-time``. No record was
written, and the 1.0 sign-off was not run again in this run.

.. table:: Worst paths of run 016 (scripts/timing_excerpt.py)

   =====  ======  =====  ========  ==========  ================================================  ===================================================
   Mode   Corner  Check  Slack ps  Group       Startpoint                                        Endpoint
   =====  ======  =====  ========  ==========  ================================================  ===================================================
   func   SS      setup  +15.9     clk         g_filter[4].u_filter.stage1_magnitude[4]$_DFF_P_  g_filter[4].u_filter.stage2_partial_sum[14]$_DFF_P_
   func   SS      hold   +17.0     clk         g_filter[7].u_filter.stage2_home_slot[4]$_DFF_P_  g_filter[7].u_filter.stage3_home_slot[4]$_DFF_P_
   func   TT      setup  +177.7    clk         lane0_ready                                       u_merge.g_lane[0].u_second_gate.u_icg
   func   TT      hold   +14.3     clk         scan_in[1]                                        u_import.import_cell[1]$_DFF_P_
   func   FF      setup  +241.9    clk         lane0_ready                                       u_merge.g_lane[0].u_head_gate.u_icg
   func   FF      hold   +7.8      clk         g_filter[3].u_filter.stage2_home_slot[9]$_DFF_P_  g_filter[3].u_filter.stage2_home_slot[8]$_DFF_P_
   shift  SS      setup  +365.2    path delay  rst_n                                             u_rst_sync.sync_stage[0]$_DFF_P_
   shift  SS      hold   +17.0     clk         g_filter[7].u_filter.stage2_home_slot[4]$_DFF_P_  g_filter[7].u_filter.stage3_home_slot[4]$_DFF_P_
   shift  TT      setup  +520.2    path delay  rst_n                                             u_rst_sync.sync_stage[0]$_DFF_P_
   shift  TT      hold   +14.3     clk         scan_in[1]                                        u_import.import_cell[1]$_DFF_P_
   shift  FF      setup  +606.2    path delay  rst_n                                             u_rst_sync.sync_stage[0]$_DFF_P_
   shift  FF      hold   +7.8      clk         g_filter[3].u_filter.stage2_home_slot[9]$_DFF_P_  g_filter[3].u_filter.stage2_home_slot[8]$_DFF_P_
   =====  ======  =====  ========  ==========  ================================================  ===================================================

.. figure:: img/016-eco-changes.png

   Routed block of release 1.1 after run 016, with the cells that the ECO
   added in magenta, east of the middle band beside the control registers.

Not run or not read in this run: the congestion map and ``make
clock-report`` of the ECO database, the stage-balance figures of its own
check (it passed), a record run, and a release run from a fresh clone.
