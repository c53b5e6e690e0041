.. ----------------------------------------------------------------------------
.. 009-closure-record.rst  Recorded clean build of the closure flow
.. ----------------------------------------------------------------------------

==================================================
Run 009: Recorded Clean Build
==================================================

This run is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record RUN=009``
from a fresh clone of ``e83e12a`` into an empty build folder, every stage at
8 threads, 77 minutes in all. It carries the two fixes of run 008 (enable
net names, slew repaired to 70%). The routed block reached the ECO stage
with no slew, capacitance or fanout miss and no setup or hold miss, so the
ECO stage passed it on unchanged. ``signoff`` gave SIGNOFF FAIL with 29
checks passed and ``faults`` failed, and the own stage-balance check failed
at 80.7 ps against 80. The record of this run (``runs/signoff.csv``,
``89d30c3``) is the one that later runs are held to.

1. Scan Enable
==============

The enable tree was built as in run 008 (6,402 pins, 334 leaves, 12
branches, 4 trunks). Its worst slew at SS, all of it on the ``SE`` pins and
enable buffer inputs, is given below. The routed figure was read with
OpenSTA on the ECO stage's extraction of ``5_2_route.odb``.

.. table:: Worst scan-enable slew at SS (limit 320 ps)

   =====================  ==========  ==========  ==============================
   Stage                  Run 006     Run 009     Pin in run 009
   =====================  ==========  ==========  ==============================
   Detailed placement                 138.0 ps
   Global route           256 ps      164.1 ps
   Detailed route         331.8 ps    167.8 ps    ``u_store.u_replay_gate.u_icg/SE``
   =====================  ==========  ==========  ==============================

The routed enable came out 2% slower than its global-route estimate. The
clock tree stage moves clock gates after the enable tree is built, so a few
leaves reach gates up to 115 um away. The worst routed pin is such a gate.

2. Stages
=========

The figures below come from the flow's ``corner_slack.rpt``.

.. table:: Stage figures (ps)

   ============================  ==========  ==========  ==========  ==========
   Stage                         Setup SS    Setup FF    Hold SS     Hold FF
   ============================  ==========  ==========  ==========  ==========
   Clock tree, repaired          +8.8        +238.7      +22.7       +14.7
   Global route                  +10.1       +241.9      +23.8       +6.0
   Detailed route, extracted     +2.2        +236.8      +14.1       +6.2
   Final                         +2.2        +236.8      +14.1       +6.2
   ============================  ==========  ==========  ==========  ==========

The ECO stage printed::

   ECO: routed, extracted: setup 2.2 ps, hold 6.2 ps, 0 slew and 0 capacitance misses
   ECO: nothing missed, the routed database passes on unchanged
   ECO: run time 0.6 min

and the hold swaps of the final stage printed ``Hold ECO: no hold miss, the
block passes on unchanged``. The hold repair at global route ended at
+15.0 ps, and the legalization of its 355 buffers (up to 19.1 um of
displacement) took it to +6.0 ps.

3. Sign-Off and Own Checks
==========================

``signoff run signoff/psf.toml -j 8 -D variant=base --record`` gave SIGNOFF
FAIL: 29 checks passed, ``faults`` failed, and ``record`` wrote the
figures. The planted fault ``stage_balance_slow_fifo`` could not be judged,
since the stage-balance check fails on the clean copy too. Every timing,
electrical, layout, equivalence and simulation check passed. The own
checks passed but the stage balance:

.. code-block:: text

   stage   endpoints   worst_ps  endpoint
   1             592       39.1  g_filter[4].u_filter.stage1_magnitude[1][10]
   2            1184        2.2  g_filter[4].u_filter.stage2_partial_sum[0][15]
   3             632       82.9  g_filter[3].u_filter.stage3_low_carry
   4             768       72.7  g_filter[0].u_fifo.entry0_data[47]

   FAIL stage-balance: the worst stage slacks spread over 80.7 ps, more than the limit of 80 ps

The block's worst setup path is that stage 2 endpoint. It starts at
``g_filter[4].u_filter.stage1_magnitude[3]``, whose bit fans out to 19
partial products through a ``BUFx24``, and crosses eight buffers. Routing
took 7.9 ps of setup from global route, which had kept only the 10 ps of
the flow's margin. The repair at global route now keeps 20 ps
(``1073dad``), while the clock tree stage keeps 10 ps, so every stage
before global route builds as here.

The layout and the global-route usage of this run are shown below
(``make picture`` on ``6_final.odb``, ``make congestion`` on
``5_1_grt.odb``).

.. image:: img/009-routed.png
   :width: 600

.. image:: img/009-congestion.png
   :width: 600

4. Clock Skew
=============

``make clock-report`` on the routed database and its SPEF splits the
register sinks of ``clk`` by class. The tree skew at SS is 94.4 ps. It is
set by one gated branch: the replay-word registers behind
``u_store.u_replay_gate.u_icg`` arrive up to 69.7 ps after the mean, and
the next latest leaves are of the same branch. That gate is an ``ICGx1``
that drives a long wire into a three-level tree. The balance rounds can
only delay early branches, so a late branch stays late. The earliest
registers are small branches of the filter's stage 1 and the home atom
shadows, down to -24.6 ps.

.. table:: Sinks of ``clk`` at SS, routed (ps from the mean of the registers)

   ============  ======  ========  ========  ========
   Class         Sinks   Min       Mean      Max
   ============  ======  ========  ========  ========
   Free          203     -18.3     -2.3      +24.0
   Gated         5,344   -24.6     -0.5      +69.8
   Port          179     -11.2     +1.1      +9.8
   Pass-through  514     -0.7      +6.2      +14.9
   SRAM          8       +7.7      +25.7     +54.1
   ============  ======  ========  ========  ========

The port classes hold the registers on functional port paths, the rule's
own set. The farthest of them, ``u_fret.stage1_data[227]``, lies 14.9 ps
from the mean at SS, as in sign-off (limit 44 ps). ``make clock-report``
counted the registers after ``scan_in`` as port registers too before
``79f7973``, which put the replay words at +42.9 ps. A static what-if on this
database put the replay gate at ``ICGx2``: skew 70.6 ps, and at ``ICGx3``
65.0 ps. The balance rounds now give a late gated branch the next gate
size (``bfcc3a7``). Rerun from this run's ``3_place.odb``, the clock tree
stage took the replay gate to ``ICGx3`` and the register skew at SS from
68.2 to 48.7 ps on placement parasitics, with setup and hold as before.

.. table:: Clock tree of ``clk`` (``make clock-report``, routed)

   ========  ==============  ==============  ==========  ==========
   Corner    Mean insertion  Mean insertion  Skew        Skew
             run 006         run 009         run 006     run 009
   ========  ==============  ==============  ==========  ==========
   SS        385 ps          385.3 ps        80 ps       94.4 ps
   TT        277 ps          277.1 ps        75 ps       73.3 ps
   FF        217 ps          217.6 ps        71 ps       61.1 ps
   ========  ==============  ==============  ==========  ==========

5. ECO Trials
=============

The ECO stage's repair path was tried on a copy of this run's
``5_2_route.odb`` in a build folder of its own, with ``flow/eco.tcl`` of
``e83e12a`` sourced from a hook that plants misses first.

* Three enable buffers with the widest nets (the spine, the east band
  trunk and one filter leaf) were swapped to ``BUFx2``. No slew or
  capacitance miss followed, and the stage passed the block on unchanged.
* The hold uncertainty of ``clk`` was raised from 8 to 18 ps, which left
  hold at FF at -3.8 ps. The threshold swaps (24 to SLVT for setup, 5 to
  LVT for hold) were followed by a reading of -510.3 ps of setup at SS.
  The same 29 swaps replayed in a session of their own, on the same
  extraction, gave +15.3 ps, so the cause of that reading was not found.
  Step 2 then repaired timing on it, rerouted 371 nets around 51,135
  unchanged nets held as obstacles, and stopped with 3 routing violations.

The repair path of the ECO stage is therefore not proven on a real miss.
Clean builds do not reach it.
