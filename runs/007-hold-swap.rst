.. ----------------------------------------------------------------------------
.. 007-hold-swap.rst  Hold swap in the final report stage, sign-off pass
.. ----------------------------------------------------------------------------

==================================================
Run 007: Hold Swap and Sign-Off
==================================================

Run 006 ended with one hold miss at FF, -4.4 ps on a scan link that the
ECO's reroute had shortened. Its path runs from the ``QN`` of
``g_filter[0].u_filter.stage3_low_carry`` through one hold buffer,
``hold9072`` (``BUFx2_ASAP7_75t_L``), to the scan input of
``u_merge.lane1_data[3]``. No threshold swap applies, since the buffer is
LVT already, and a delay cell with its own net would need the block routed
again. A trial of that on the run 006 database (one ``HB1xp67`` cell, its
two nets without wires, ``detailed_route`` in the same session) read the
guides of every net and was still in its first pass after 17 minutes at
20 GB; it was stopped.

``HB2xp67_ASAP7_75t_L`` is as wide as ``BUFx2_ASAP7_75t_L`` (0.27 um), its
input pin contains the buffer's, and its output pin keeps the buffer's
vertical bar. The router had reached ``hold9072`` on those shapes, so the
swap leaves every wire in place. ``flow/eco_hold.tcl`` (commit ``f920f2e``)
makes such swaps in the final report stage: it extracts the filled block in
a second process, walks each path that misses hold from its endpoint back,
and swaps a buffer only where every routed point at its pins lies on the
delay cell's pins and the endpoint keeps 10 ps of setup.

1. Run
======

``make signoff FLOW_VARIANT=base NUM_CORES=8 SIGNOFF_ARGS=--record`` in the
build folder of run 006, after moving that checkout to ``f920f2e``. The
input hash of the final report stage had changed, so that stage, the GDS,
the views, sign-off and the own checks ran again (29 minutes); every
earlier stage was current. The stage printed::

   filled, extracted      fast        231.3          0.0       -4.4         -4.4
   Hold ECO: hold9072 from BUFx2_ASAP7_75t_L to HB2xp67_ASAP7_75t_L, hold slack at u_merge.lane1_data[3]$_DFF_P_/SI now 4.3 ps
   hold swaps             fast        231.3          0.0        1.0          0.0
   Hold ECO: 1 buffers swapped to delay cells, 0 endpoints still miss hold

2. Sign-Off
===========

``signoff run signoff/psf.toml -j 8 -D variant=base --record`` gave
**SIGNOFF PASS psf: 29 passed**; frozen, antenna, rebuilt, levels and record
were not applicable (record wrote ``runs/signoff.csv``). DRC and LVS passed
on the new GDS. The other figures are those of run 006 but for the hold
slack.

   =====  ======  =====  ========  ==========  ================================================  ================================================
   Mode   Corner  Check  Slack ps  Group       Startpoint                                        Endpoint
   =====  ======  =====  ========  ==========  ================================================  ================================================
   func   SS      setup  +9.6      clk         u_sequencer.unclaimed[2]$_SDFFE_PN0N_             u_sequencer.g_slot[0].at_last$_DFF_P_
   func   SS      hold   +18.2     clk         g_filter[3].u_filter.stage3_r2_low[3]$_DFF_P_     g_filter[2].u_filter.stage3_sum_high[33]$_DFF_P_
   func   TT      setup  +166.4    clk         fret_in_data[255]                                 u_fret.stage1_data[255]$_DFF_P_
   func   TT      hold   +10.0     clk         g_filter[3].u_filter.stage3_r2_low[3]$_DFF_P_     g_filter[2].u_filter.stage3_sum_high[33]$_DFF_P_
   func   FF      setup  +222.6    clk         fret_in_data[255]                                 u_fret.stage1_data[255]$_DFF_P_
   func   FF      hold   +2.5      clk         g_filter[7].u_filter.stage1_magnitude[5]$_DFF_P_  u_stream1.g_broadcast[3].broadcast_x[9]$_DFF_P_
   shift  SS      setup  +373.3    path delay  rst_n                                             u_rst_sync.sync_stage[0]$_DFF_P_
   shift  SS      hold   +18.2     clk         g_filter[3].u_filter.stage3_r2_low[3]$_DFF_P_     g_filter[2].u_filter.stage3_sum_high[33]$_DFF_P_
   shift  TT      setup  +526.7    path delay  rst_n                                             u_rst_sync.sync_stage[0]$_DFF_P_
   shift  TT      hold   +10.0     clk         g_filter[3].u_filter.stage3_r2_low[3]$_DFF_P_     g_filter[2].u_filter.stage3_sum_high[33]$_DFF_P_
   shift  FF      setup  +610.9    path delay  rst_n                                             u_rst_sync.sync_stage[0]$_DFF_P_
   shift  FF      hold   +2.5      clk         g_filter[7].u_filter.stage1_magnitude[5]$_DFF_P_  u_stream1.g_broadcast[3].broadcast_x[9]$_DFF_P_
   =====  ======  =====  ========  ==========  ================================================  ================================================

.. table:: Before and after the hold swap

   ===========================  ==============  ==============
   Figure                       Run 006         Run 007
   ===========================  ==============  ==============
   Setup, func SS               +9.6 ps         +9.6 ps
   Hold, func and shift FF      -4.4 ps         +2.5 ps
   Hold, func TT                +4.9 ps         +10.0 ps
   Sign-off                     FAIL, 28 pass   PASS, 29 pass
   ===========================  ==============  ==============

The own checks passed again: latency 7 to 9 cycles for every filter on the
RTL and the routed netlist, stage balance 33.1, 33.1 and 42.1 ps at SS, TT
and FF, SLVT 4.93%, all 9 floorplan and scan rules, the scan shift through
all 8 chains and the four-state reset simulation.

3. Notes
========

* Hold at FF has 2.5 ps to spare. The flat timing of a top may read a
  block's hold a few ps worse than the block alone, so the top should
  check these paths.
* The database is that of one ``make signoff`` from a clean checkout of
  ``ed2ea42`` (run 006) with the final report stage run again at
  ``f920f2e``. Every stage before it had the same inputs in both commits, so
  a clean build of ``f920f2e`` at 8 threads runs the same steps; such a
  build was not run.
