.. ----------------------------------------------------------------------------
.. 014-release.rst  Release build 1.0
.. ----------------------------------------------------------------------------

==================================================
Run 014: Release 1.0
==================================================

This run is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release
RUN=014`` from a fresh clone of ``09878e8`` into an empty build folder,
every stage at 8 threads, 116 minutes in all, with a CI run beside it for
the first 19 minutes. The commit holds the
design and flow of run 013 (``1b81aaf``) with run 013's record in
``runs/signoff.csv``, and is tagged ``v1.0``. ``signoff`` refuses
``--release`` and ``--record`` in one run, so the release is held to the
record that run 013 wrote.

``signoff`` gave::

   SIGNOFF PASS psf: 31 passed; not applicable: frozen, antenna, levels

and ``make signoff`` ended with ``make signoff: sign-off and all own
checks ran without a failure``. ``make handoff`` wrote the hand-off set into
``build/handoff`` with its manifest, and the view check printed::

   PASS views: 26 ports, 838 signal pins agree in the LEF, both Liberty views, both
   netlists and the pin order; outline 189.540 x 126.360 um; OpenSTA reads both
   Liberty views; set aside in Liberty as supply pins: VSS, VDD

1. Figures
==========

Every stage reproduced run 013: the same stage figures in
``corner_slack.rpt``, the same ECO lines and the same sign-off figures.
The ``record`` check passed all 17 items against run 013's record, and
``rebuilt`` held the committed pin order equal to the one just built. Of
the sign-off figures in ``report.json`` only the RTL simulation time
differs. The routed netlist is the same file as run 013's, and the SPEF
differs only in its date line.

.. table:: Figures of runs 013 and 014

   ===============================  ==============  ==============
   Figure                           Run 013         Run 014
   ===============================  ==============  ==============
   Setup, worst (func SS)           +16.4 ps        +16.4 ps
   Hold, worst (FF)                 +7.8 ps         +7.8 ps
   Placed cells                     53,736          53,736
   Cell area                        7,468.9 um²     7,468.9 um²
   Wire length                      447,887 um      447,887 um
   Tree skew, SS                    66.1 ps         66.1 ps
   Stage balance SS, TT, FF         65.3, 61.5,     65.3, 61.5,
                                    76.0 ps         76.0 ps
   SLVT share                       4.98%           4.98%
   IR drop, worst rail (estimate)   2.17%           2.17%
   Power, TT (estimate)             69.8 mW         69.8 mW
   ECO stage                        1.2 min, no     0.8 min, no
                                    change          change
   ===============================  ==============  ==============

The worst path of each mode and corner, the stage balance and the clock
report are those of run 013 (run record 013, sections 2 and 4).
``make picture`` on this run's ``6_final.odb`` wrote the same file as on
run 013's, at 1,500 and at 600 pixels, so the README shows run 013's
600 pixel file (``img/013-routed-600.png``).

2. Not Run
==========

``make clock-report`` and ``make congestion`` were not run on this build.
CI (``.ci/run`` in a fresh clone with an empty HOME) passed at ``09878e8``
with 5 steps passed and 0 failed.
