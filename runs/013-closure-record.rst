.. ----------------------------------------------------------------------------
.. 013-closure-record.rst  Recorded clean build of the closure flow
.. ----------------------------------------------------------------------------

==================================================
Run 013: Recorded Clean Build
==================================================

This run is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record RUN=013``
from a fresh clone of ``1b81aaf`` into an empty build folder, every stage at
8 threads. It carries the closure flow of runs 008 to 012: the designed
scan-enable tree, slew repaired to 70% of the limit, setup repaired at
global route with 20 ps to spare, the stronger gate for a late gated
branch, and slack read from the path ends. The run took 135 minutes, of
which detailed routing took 64, because the trials of section 6 ran beside
it.

``signoff`` gave::

   SIGNOFF PASS psf: 30 passed; not applicable: frozen, antenna, levels, record

and ``make signoff`` ended with ``make signoff: sign-off and all own checks
ran without a failure``. The record of this run (``runs/signoff.csv``) is
the one that the release build is held to. ``signoff`` refuses
``--release`` and ``--record`` in one run ("CI and releases compare
figures with the record; write it in a run of your own"), so the record
and the release are two builds of the same design.

1. Stages
=========

The figures below come from the flow's ``corner_slack.rpt``.

.. table:: Stage figures (ps)

   ============================  ==========  ==========  ==========  ==========
   Stage                         Setup SS    Setup FF    Hold SS     Hold FF
   ============================  ==========  ==========  ==========  ==========
   Clock tree, repaired          +8.8        +238.9      +22.7       +14.9
   Global route                  +20.0       +242.8      +22.8       +7.8
   Detailed route, extracted     +16.4       +238.9      +17.1       +7.8
   Final                         +16.4       +238.9      +17.1       +7.8
   ============================  ==========  ==========  ==========  ==========

The clock tree stage took the replay-word gate to ``ICGx3``. The worst
scan-enable slew was 159.1 ps at global route against 320 ps. The ECO stage
and the hold swaps of the final stage printed::

   ECO: routed, extracted: setup 16.4 ps, hold 7.8 ps, 0 slew and 0 capacitance misses
   ECO: nothing missed, the routed database passes on unchanged
   ECO: run time 1.2 min
   Hold ECO: no hold miss, the block passes on unchanged

2. Sign-Off Timing
==================

The worst path of each mode and corner (``scripts/timing_excerpt.py``) is
given below.

.. table:: Worst paths of run 013

   =====  ======  =====  ========  ================================================  ===================================================
   Mode   Corner  Check  Slack ps  Startpoint                                        Endpoint
   =====  ======  =====  ========  ================================================  ===================================================
   func   SS      setup  +16.4     g_filter[4].u_filter.stage1_magnitude[4]          g_filter[4].u_filter.stage2_partial_sum[14]
   func   SS      hold   +17.1     g_filter[7].u_filter.stage2_home_slot[4]          g_filter[7].u_filter.stage3_home_slot[4]
   func   TT      setup  +179.4    lane0_ready                                       u_merge.g_lane[0].u_second_gate.u_icg
   func   TT      hold   +15.2     g_filter[7].u_filter.stage2_home_slot[4]          g_filter[7].u_filter.stage3_home_slot[4]
   func   FF      setup  +243.9    lane0_ready                                       u_merge.g_lane[0].u_head_gate.u_icg
   func   FF      hold   +7.8      g_filter[3].u_filter.stage2_home_slot[9]          g_filter[3].u_filter.stage2_home_slot[8]
   shift  SS      setup  +365.5    rst_n                                             u_rst_sync.sync_stage[0]
   shift  SS      hold   +17.1     g_filter[7].u_filter.stage2_home_slot[4]          g_filter[7].u_filter.stage3_home_slot[4]
   shift  TT      setup  +521.8    rst_n                                             u_rst_sync.sync_stage[0]
   shift  TT      hold   +15.2     g_filter[7].u_filter.stage2_home_slot[4]          g_filter[7].u_filter.stage3_home_slot[4]
   shift  FF      setup  +608.2    rst_n                                             u_rst_sync.sync_stage[0]
   shift  FF      hold   +7.8      g_filter[3].u_filter.stage2_home_slot[9]          g_filter[3].u_filter.stage2_home_slot[8]
   =====  ======  =====  ========  ================================================  ===================================================

The worst hold path at FF is a scan link between two home-slot registers of
one filter. The filter stage balance on sign-off's routed timing passed at
every corner:

.. code-block:: text

   stage   endpoints   worst_ps  endpoint                                        (FF)
   1             592      401.9  g_filter[4].u_filter.stage1_magnitude[1][10]
   2            1184      355.3  g_filter[4].u_filter.stage2_partial_sum[0][16]
   3             632      431.3  g_filter[3].u_filter.stage3_low_carry
   4             768      416.1  g_filter[0].u_fifo.entry0_data[47]

   PASS stage-balance: the four stages' worst slacks lie within 65.3 ps (limit 80 ps)   SS
   PASS stage-balance: the four stages' worst slacks lie within 61.5 ps (limit 80 ps)   TT
   PASS stage-balance: the four stages' worst slacks lie within 76.0 ps (limit 80 ps)   FF

FF has 4.0 ps to spare. Stage 2 of filter 4 sets the low end at every
corner. Its path is mostly wire, so it gains less from SS to FF than the
cell-bound stage 3 (run 010 missed by 3.0 ps at FF with a tree whose
replay gate was an ``ICGx1``).

3. Layout
=========

The layout (``make picture`` on ``6_final.odb``) and the global-route usage
(``make congestion`` on ``5_1_grt.odb``, worst routing cell at 244% of its
tracks, no overflow) are shown below. Of the core, 56.7% is placed.

.. image:: img/013-routed.png
   :width: 600

.. image:: img/013-congestion.png
   :width: 600

4. Clock Skew
=============

``make clock-report`` on the routed database and its SPEF gives the sinks of
``clk`` at SS by class below. The replay-word branch, which set the skew of
run 009 at +69.7 ps behind an ``ICGx1``, now arrives +42.9 ps after the mean
behind an ``ICGx3`` and still sets the late end. The early end is a leaf of
the filter 4 stage 1 registers at -23.1 ps. The clock tree stage balances
on an M5 wire model, while the routed tree runs mostly on M2 to M4, so the
branches that placement saw within 30 ps of each other spread over about
66 ps when routed (section 6 has the trial that aimed at that cause).

.. table:: Sinks of ``clk`` at SS, routed (ps from the mean of the registers)

   ============  ======  ========  ========  ========
   Class         Sinks   Min       Mean      Max
   ============  ======  ========  ========  ========
   Free          203     -18.5     -2.6      +4.8
   Gated         5,344   -23.1     -0.3      +43.0
   Port          179     -11.6     +6.4      +21.9
   Pass-through  514     -7.3      +2.2      +11.7
   SRAM          8       +6.5      +13.3     +20.0
   ============  ======  ========  ========  ========

The port registers lie within 21.9 ps of the mean at SS (limit 44 ps), and
the clock pin slew at TT is 44.1 ps (limit 60 ps).

.. table:: Clock tree of ``clk`` (``make clock-report``, routed)

   ========  ==============  ==============  ==========  ==========
   Corner    Mean insertion  Mean insertion  Skew        Skew
             run 006         run 013         run 006     run 013
   ========  ==============  ==============  ==========  ==========
   SS        385 ps          388.0 ps        80 ps       66.1 ps
   TT        277 ps          279.3 ps        75 ps       57.7 ps
   FF        217 ps          219.5 ps        71 ps       53.6 ps
   ========  ==============  ==============  ==========  ==========

5. Before and After
===================

The table compares this run with runs 006 and 007, the last builds before
the closure work.

.. table:: Runs 006, 007 and 013

   ==============================  ====================  ====================  ====================
   Figure                          Run 006               Run 007               Run 013
   ==============================  ====================  ====================  ====================
   Setup, func SS                  +9.6 ps               +9.6 ps               +16.4 ps
   Hold, FF                        -4.4 ps               +2.5 ps               +7.8 ps
   Slew misses before the ECO      23 ``SE`` pins,       as run 006            none, enable 159.1 ps
                                   up to 331.8 ps                              at global route
   ECO stage                       94 min, every         as run 006, and one   1.2 min, no change
                                   signal net rerouted   hold swap
   Tree skew SS, TT, FF            80, 75, 71 ps         as run 006            66.1, 57.7, 53.6 ps
   Mean insertion SS, TT, FF       385, 277, 217 ps      as run 006            388.0, 279.3, 219.5 ps
   Placed cells                    53,468                53,468                53,736
   SLVT share                      4.93%                 4.93%                 4.98%
   Stage balance SS, TT, FF        32.6, 32.7, 41.8 ps   33.1, 33.1, 42.1 ps   65.3, 61.5, 76.0 ps
   IR drop VDD, VSS (estimate)     2.05%, 2.11%          2.05%, 2.11%          2.12%, 2.17%
   Power, TT (estimate)            69.9 mW               69.9 mW               69.8 mW
   ==============================  ====================  ====================  ====================

Every margin that the closure work aimed at grew, and the ECO stage no
longer routes the block again. The stage balance spread doubled. Its cause
was not isolated: between runs 007 and 009 the enable tree, the slew margin
and the hold margin changed together, and run 009 missed at SS (80.7 ps).
Repairing setup with 20 ps to spare at global route lifted the worst
stage 2 path, which is also the block's worst setup path, and took the
spread at SS to 65.3 ps. At FF it follows the wire of that one path.

6. Stage Balance Trials
=======================

Three changes aimed at the stage balance at FF were tried on copies of this
run's databases, each in a build folder of its own at 6 threads, and judged
at global route. None was kept. The stage figures below come from
``scripts/stage_balance.py`` with the functional constraints and the RTL
register names, on timing with global-route parasitics, so they are not
sign-off figures. On this run's ``5_1_grt.odb`` the spread read 31.1 ps at
SS and 58.6 ps at FF.

* Repair margins of 40 ps at the clock tree stage and at global route,
  from this run's ``3_place.odb``. The clock tree stage reached +40.3 ps at
  SS, but global route read the filter 4 stage 2 path 26 ps slower than
  placement did. The repair at global route left 8 setup endpoints
  unrepaired and added 768 hold buffers (148 in this run), and setup ended
  at -10.0 ps at SS and +198.3 ps at FF.
* Clock nets on M4 to M7 (``set_routing_layers -clock M4-M7`` ahead of
  global route), so that the routed tree would match the M5 wire model
  that the clock tree stage balances with. The clock guides came out the
  same on every layer as without it (M2 18,521 um, M3 13,553 um, M4
  14,415 um, M5 5,495 um), so the global router of this OpenROAD build does
  not apply the clock layer range.
* Scheduled skew: the clock balance aimed the branches of the filter's
  stage 2 registers 20 ps after its target, from this run's
  ``3_place.odb``. The spread at global route fell to 34.1 ps at SS and
  45.2 ps at FF, but the hold repair at global route added 388 buffers,
  and setup fell to -31.4 ps at SS on the address pins of SRAM bank 0.

7. Not Run
==========

The routed scan-enable slew was not read on its own. The ECO stage's
extraction found no slew miss on any net, and ``electrical`` passed.
