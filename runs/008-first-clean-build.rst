.. ----------------------------------------------------------------------------
.. 008-first-clean-build.rst  First clean build with the designed enable tree
.. ----------------------------------------------------------------------------

==================================================
Run 008: First Clean Build of the Closure Flow
==================================================

This run is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS="--release
--record" RUN=008`` from a fresh clone of ``e587626`` into an empty build
folder, every stage at 8 threads. The flow carried the designed scan-enable
tree, the clock balance fix for inner H-tree buffers, a hold margin of
15 ps and the ECO stage that routes only the nets it changes. It reached
the sign-off step after 64 minutes. There ``signoff`` stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off command records figures and applies the release bars in
separate runs, so the closure build is recorded first and the release is a
second build that is held to that record. The build was then judged by
``signoff run signoff/psf.toml -j 6 -D variant=base`` with its own output
folder and by the own checks, which found the two faults below.

1. Faults and Fixes
===================

* Net names. ``flow/scan_enable.tcl`` named each enable buffer's net after
  the buffer. In SPEF a net's inner nodes are written ``net:index`` and an
  instance's pins ``instance:pin``, so every reader took the inner nodes of
  those 391 nets for pins of the buffers. The flow's own timing warned
  (``STA-1652 ... pin scan_enable_upper_filters_west:38 not found``) and
  read the enable without its wire. Sign-off failed ``parasitics`` (391 of
  53,931 nets with no or partial parasitics), and Yosys and Icarus refused
  the routed netlist (``Cannot add cell `\scan_enable_band_east' because a
  signal with the same name was already created``), which stopped
  ``rtl``, ``equiv``, ``structure``, ``crossings``, ``gatesim``,
  ``power``, ``ir``, three planted faults and three own checks. The nets
  are now named ``NAME_net``, and the global route stage stops on any net
  that bears an instance's name (``e4e4908``). Run on this build's
  ``5_1_grt.odb``, that check stops with 391.
* Slew before the ECO. The extracted routed block had one slew miss, the
  pass-through net ``u_fret.stage1_data[69]`` at ``place6224/A``, 320.4 ps
  against 320 ps. It was repaired to 80% of the limit at global route.
  Slew is now repaired to 70% (``SLEW_MARGIN`` 30, ``67c9c3b``).

2. Stages
=========

The figures below come from the flow's ``corner_slack.rpt``.

.. table:: Stage figures (ps)

   ============================  ==========  ==========  ==========  ==========
   Stage                         Setup SS    Setup FF    Hold SS     Hold FF
   ============================  ==========  ==========  ==========  ==========
   Clock tree, repaired          +9.9        +242.2      +24.7       +14.6
   Global route                  -0.3        +243.0      +30.9       +11.4
   Detailed route, extracted     -0.9        +242.1      +32.4       +10.0
   ECO, threshold swaps          +8.4        +242.1      +32.4       +10.0
   Final                         +8.4        +242.1      +32.4       +10.0
   ============================  ==========  ==========  ==========  ==========

The scan-enable tree reached 6,402 pins with 334 leaves, 12 branches and
4 trunks, at a worst slew of 138.0 ps at placement and 147.1 ps at global
route. Its routed figure is not valid in this build, since its wire was not
read. The clock tree stage inserted 120 balance buffers and 2,290 hold
buffers. Global routing ended without overflow, and detailed routing ended
with no violation after 37 minutes (20.8 GB).

The ECO stage made 11 threshold swaps for setup and 1 for the slew miss,
changed no wire and took 0.5 minutes. The hold swaps of the final stage
found no hold miss and passed the block on unchanged.

3. Sign-Off and Own Checks
==========================

``signoff run`` gave SIGNOFF FAIL with 21 checks passed. Every failure
came from the net names but ``record``, which held this build to run
007's record: the wire length was 441,180 um against 452,530 um recorded,
2.5% off. The checks that could read the layout passed, among them
``slack`` (setup +8.4 ps at SS, hold +10.0 ps at FF), ``electrical``,
``drc``, ``lvs``, ``routing`` and ``clocks``. The own checks that read
the routed netlist failed on it. Latency on the RTL, the SLVT share
(4.85%) and the floorplan and scan rules passed. The stage-balance check
found no sign-off timing, because that run had its own output folder.

4. Clock Tree
=============

``make clock-report`` on the clock tree stage's database (placement
parasitics, ``d41810b``) splits the sinks of ``clk`` by class. At SS the
registers spread over 62.3 ps. The latest registers are those of the
replay words behind the gate ``u_store.u_replay_gate.u_icg``, up to
+38.6 ps from the mean. That ``ICGx1`` drives 7.7 fF of wire at 97 ps of
slew to a three-level tree below it, which the balance rounds cannot make
earlier, since they only delay early branches. The earliest are small
branches of filter FIFO entries, down to -23.7 ps. The port class of this
table still counts the registers after ``scan_in``, as the report did before
``79f7973``.

.. table:: Sinks of ``clk`` at SS, clock tree stage (ps from the mean)

   ============  ======  ========  ========  ========
   Class         Sinks   Min       Mean      Max
   ============  ======  ========  ========  ========
   Free          203     -10.2     +0.0      +13.5
   Gated         5,336   -23.7     -0.8      +38.6
   Port          187     -7.9      +5.6      +30.5
   Pass-through  514     -5.9      +6.0      +11.9
   SRAM          8       +12.3     +17.4     +23.0
   ============  ======  ========  ========  ========
