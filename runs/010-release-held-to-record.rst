.. ----------------------------------------------------------------------------
.. 010-release-held-to-record.rst  Release builds held to the record of run 009
.. ----------------------------------------------------------------------------

==================================================
Runs 010 and 012: Release Builds Held to Run 009
==================================================

Both runs are one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from
a fresh clone into an empty build folder, held to the record of run 009
(``runs/signoff.csv`` at ``89d30c3``). Their build folders were lost with
the machine they ran on, so this record holds the figures that were read
from their logs and reports while they ran, and no picture.

1. Run 010
==========

Run 010 built ``1073dad``, which repairs setup at global route with 20 ps
to spare, in 87 minutes. ``signoff`` gave SIGNOFF PASS with 31 checks
passed, the record check within its bounds. The routed block reached the
ECO stage with setup +16.3 ps at SS, hold +5.3 ps at FF and no slew or
capacitance miss, and the stage passed it on unchanged. Every own check
passed but the stage balance on sign-off's routed timing:

.. table:: Filter stage balance, run 010 (limit 80 ps)

   ========  ==========  ================================================
   Corner    Spread      Stages that set it
   ========  ==========  ================================================
   SS        63.7 ps     pass
   TT        74.2 ps     pass
   FF        83.0 ps     stage 2 ``g_filter[4].u_filter.stage2_partial_sum``
                         at 347.3 ps against stage 3
                         ``g_filter[3].u_filter.stage3_low_carry`` at
                         430.3 ps
   ========  ==========  ================================================

The stage 2 path is the block's worst setup path at SS as well. It starts
at a bit of ``g_filter[4].u_filter.stage1_magnitude`` that fans out to 19
partial products through a ``BUFx24`` and crosses eight buffers, so most of
its delay is wire. From SS to FF its slack grows by 331 ps, the stage 3
path's (a carry chain of cells) by 350 ps, so a spread that passes at SS
can fail at FF. The clock reached both end registers about 22 ps early,
so skew does not set the difference.

Figures of run 010: 53,952 placed cells, 7,487.5 um² of cell area,
452,215 um of wire, 69.94 mW (estimate, typical SRAM view), IR drop 2.19%,
tree skew 93.1 ps at SS, SLVT share 4.98%.

2. Run 012
==========

Run 012 built ``78d74e8``, which adds the stronger gate for a late gated
branch and reads slack from the path ends. The clock tree stage took the
replay-word gate to ``ICGx3``. The flow's figures were:

.. table:: Stage figures of run 012 (ps)

   ============================  ==========  ==========
   Stage                         Setup SS    Hold FF
   ============================  ==========  ==========
   Clock tree, repaired          +8.8        +14.9
   Global route                  +20.0       +7.8
   Detailed route, extracted     +16.4       +7.8
   ============================  ==========  ==========

The worst scan-enable slew was 159.1 ps at global route, and the ECO stage
passed the block on unchanged in 0.5 minutes. ``make clock-report`` on the
routed database read a tree skew of 66.1, 57.7 and 53.6 ps at SS, TT and FF
(94.4, 73.3 and 61.1 ps in run 009), with a mean insertion of 388.0, 279.3
and 219.5 ps; the replay-word leaf came 42.9 ps after the mean at SS
(69.7 ps in run 009). The run stopped before its sign-off step ended, so
its verdict and its own checks were not read.
