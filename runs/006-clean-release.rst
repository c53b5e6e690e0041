.. ----------------------------------------------------------------------------
.. 006-clean-release.rst  One make signoff from a clean checkout
.. ----------------------------------------------------------------------------

==================================================
Run 006: Clean Release Build
==================================================

This run is one ``make signoff FLOW_VARIANT=base NUM_CORES=8
SIGNOFF_ARGS=--record`` from a fresh clone of commit ``ed2ea42`` into an
empty build folder, every stage at 8 threads. It took 235 minutes from
synthesis to the last own check and reached a verdict on every check in
both modes at every corner: SIGNOFF FAIL with 28 checks passed and
``slack`` failed on one hold endpoint at FF. The RTL is the frozen RTL of
``35a5185``.

1. Causes and Changes
=====================

Run 005 left four items open. Each was traced to its cause, and the fix
went into the flow of ``ed2ea42``.

* Slew on the scan enable. The functional constraints hold ``scan_en`` by
  case analysis, so no repair after the scan stitch touched its nets, and
  36 ``SE`` pins came out of routing over the limit. That forced the ECO's
  full reroute, which in turn cost the setup and hold endpoints below. The
  flow now reads ``flow/constraints/psf_flow.sdc``, the functional
  constraints with ``scan_en`` released and timed as an input of each clock
  domain. A trial of this file to global route showed 85 setup misses of
  up to -36 ps from ``scan_en`` to the ``cfg_clk`` registers, timed as a
  crossing. The enable serves both domains and changes only while the
  clocks are stopped or shifting, so the clock-to-clock paths through it
  are false paths, and it has an input delay against each clock.
* Setup after the reroute. The threshold swaps of the ECO now run again
  after its reroute where a miss remains.
* IR drop. The hot spot of run 005 lay in the top rows of the channel
  between banks 2 and 3, 9 um above the last M8 strap, where the clock
  buffers of both SRAMs are placed beside their clock pins. The grid of the
  run 005 database was rebuilt with ``pdngen`` in four layouts and each
  judged by ``signoff run --only ir``:

  .. table:: IR drop of the run 005 database with the grid rebuilt

     ====================================  ==========  ==========
     Grid                                  VDD         VSS
     ====================================  ==========  ==========
     As built (M8 and M9 at 21.6 um)       3.24%       2.71%
     M8 at 10.8 um, offset 4.0 um          2.88%       1.99%
     M8 and M9 at 10.8 um                  2.77%       1.97%
     M8 at 10.8 um, offset 7.6 um          2.13%       2.09%
     ====================================  ==========  ==========

  The last layout puts an M8 pair 6 um below the top row and was taken.
* RTL comparison. Synthesis merged the registered indices of the neighbor
  offset table into the read port of a ROM (``memory_dff``), which left 15
  registers after the table without an RTL name, and widened the replay
  word array so that its bits were named after other words. Register
  arrays are now mapped before the memory pass (``flow/synth_names.tcl``)
  and ``-nordff`` keeps the index registers. Two bits of
  ``u_sequencer.phase[1]`` remain only in the RTL: they feed logic that is
  constant, since slot 2 never holds the home cell, and synthesis removes
  them. The comparison does not count them as a miss.

2. Stages
=========

The figures below come from the flow's own reports (``corner_slack.rpt``
and the stage logs).

.. table:: Stage figures (ps)

   ============================  ==========  ==========  ==========  ==========
   Stage                         Setup SS    Setup FF    Hold SS     Hold FF
   ============================  ==========  ==========  ==========  ==========
   Detailed placement            -49.7
   Clock tree, repaired          +10.5       +241.7      +19.5       +9.2
   Global route                  +9.3        +227.1      +24.7       +9.9
   Detailed route, extracted     +2.7        +231.9      +25.0       +3.5
   ECO, threshold swaps          +7.0        +231.9      +25.0       +3.5
   ECO, rerouted and extracted   -19.1       +231.3      +18.2       -4.4
   ECO, swaps after the reroute  +9.6        +231.3      +18.2       -4.4
   ============================  ==========  ==========  ==========  ==========

The synthesized netlist has 48,021 cells (47,684 in run 005). Its worst
path at detailed placement runs from a FIFO count through the hold logic to
an SRAM address (-49.7 ps before any timing repair); repair after the clock
tree brought it to +10.5 ps, as in run 005. The clock tree stage inserted
1,541 hold cells and 132 balance buffers; all 514 and 486 port buffers
joined the pass-through fences (75% and 66% full). Global-route repair
added 194 slew buffers, 46 setup buffers and 463 hold buffers, with at most
18.8 um of displacement, and global routing ended without overflow.
Detailed routing ended with no violation after 77 minutes (21.2 GB).

.. image:: img/006-congestion.png
   :width: 600

3. ECO
======

The routed block met setup and hold at both corners but missed the slew
limit on 23 ``SE`` pins, by up to 11.8 ps (331.8 ps against 320). With the
enable free in the flow, its tree had been repaired to 80% of the limit on
global-route estimates; the routed wire came out up to 30% slower. The
threshold swaps took 16 cells to SLVT for setup and 2 drivers to SLVT for
slew, which left 4 slew misses, so the resizer repaired slew on placement
estimates (633 new, resized or moved instances on 1,172 nets) and every
signal net was routed again from the guides: no violation, 94 minutes for
the whole stage. The reroute cost 29 ps of setup at SS, which 21 more swaps
to SLVT recovered (+9.6 ps), and left one hold miss at FF that no threshold
swap can mend: the scan link from ``g_filter[0].u_filter.stage3_low_carry``
through the hold buffer ``hold9072`` (``BUFx2_ASAP7_75t_L``) to the scan
input of ``u_merge.lane1_data[3]``, -4.4 ps.

4. Sign-Off
===========

``signoff run signoff/psf.toml -j 8 -D variant=base --record`` (from ``make
signoff``) gave SIGNOFF FAIL: 28 checks passed, ``slack`` failed, and
frozen, antenna, rebuilt, levels and record were not applicable (record
wrote ``runs/signoff.csv``). The failure:

* ``slack``: hold -4.4 ps at FF in func and shift mode, 1 of 13,300
  endpoints, the scan link of section 3. Every setup check and every other
  hold check passed.

``rtl`` passed (7 of 7 items; 57 of 20,262 compare points rest on random
cycles), and so did ``ir`` (VDD 2.05%, VSS 2.11%). The mutants check
passed its bars with three survivors, listed in section 6.

Worst path of each mode, corner and check (``scripts/timing_excerpt.py``
on the run's reports):

   =====  ======  =====  ========  ==========  =============================================  ================================================
   Mode   Corner  Check  Slack ps  Group       Startpoint                                     Endpoint
   =====  ======  =====  ========  ==========  =============================================  ================================================
   func   SS      setup  +9.6      clk         u_sequencer.unclaimed[2]$_SDFFE_PN0N_          u_sequencer.g_slot[0].at_last$_DFF_P_
   func   SS      hold   +18.2     clk         g_filter[3].u_filter.stage3_r2_low[3]$_DFF_P_  g_filter[2].u_filter.stage3_sum_high[33]$_DFF_P_
   func   TT      setup  +166.4    clk         fret_in_data[255]                              u_fret.stage1_data[255]$_DFF_P_
   func   TT      hold   +4.9      clk         g_filter[0].u_filter.stage3_low_carry$_DFF_P_  u_merge.lane1_data[3]$_DFF_P_
   func   FF      setup  +222.6    clk         fret_in_data[255]                              u_fret.stage1_data[255]$_DFF_P_
   func   FF      hold   -4.4      clk         g_filter[0].u_filter.stage3_low_carry$_DFF_P_  u_merge.lane1_data[3]$_DFF_P_
   shift  SS      setup  +373.3    path delay  rst_n                                          u_rst_sync.sync_stage[0]$_DFF_P_
   shift  SS      hold   +18.2     clk         g_filter[3].u_filter.stage3_r2_low[3]$_DFF_P_  g_filter[2].u_filter.stage3_sum_high[33]$_DFF_P_
   shift  TT      setup  +526.7    path delay  rst_n                                          u_rst_sync.sync_stage[0]$_DFF_P_
   shift  TT      hold   +4.9      clk         g_filter[0].u_filter.stage3_low_carry$_DFF_P_  u_merge.lane1_data[3]$_DFF_P_
   shift  FF      setup  +610.9    path delay  rst_n                                          u_rst_sync.sync_stage[0]$_DFF_P_
   shift  FF      hold   -4.4      clk         g_filter[0].u_filter.stage3_low_carry$_DFF_P_  u_merge.lane1_data[3]$_DFF_P_
   =====  ======  =====  ========  ==========  =============================================  ================================================

.. table:: Sign-off figures

   ==============================  ======================================
   Figure                          Value
   ==============================  ======================================
   Die / core area                 23,950 / 23,273 um²
   Placed cells, cell area         53,468, 7,428 um², 56.5% of the core
   Wire length, vias               453 mm, 569,724
   DRC, router violations          0, 0 (34,141 stock-rule markers)
   LVS, equivalence, rtl, gatesim  pass
   Slew, capacitance, fanout       met, both modes, every corner
   Power (workload run, TT)        69.9 mW, 37.4 mW of it in the SRAMs
   Static IR drop                  VDD 2.05%, VSS 2.11%, limit 3%
   Clock latency / skew            385 ps / 80 ps at SS
   Port skew                       24.8 ps
   Clock pin slew (TT)             45.8 ps
   ==============================  ======================================

Power and IR drop rest on the typical-only SRAM view and are estimates, as
are the slacks of paths into and out of the SRAMs.

.. table:: Clock tree of ``clk`` (``make clock-report`` on 6_final.odb and its SPEF)

   ========  ==============  =========  ==================  ===============
   Corner    Mean insertion  Skew       SRAM clock pins     Clock pin slew
                                        from the mean
   ========  ==============  =========  ==================  ===============
   SS        385 ps          80 ps      +16 ps mean,        51 ps
                                        +61 ps at most
   TT        277 ps          75 ps      +12 ps mean,        46 ps
                                        +54 ps at most
   FF        217 ps          71 ps      +9 ps mean,         44 ps
                                        +49 ps at most
   ========  ==============  =========  ==================  ===============

Port registers lie within 24.8 ps of the mean at SS (limit 44 ps). The
``cfg_clk`` tree has 77 sinks with 11.5 ps of skew at SS.

.. image:: img/006-routed.png
   :width: 600

5. Own Checks
=============

``make signoff`` ran the block's own checks on the routed database after
sign-off; every one passed.

.. table:: Own checks on the routed database

   ===============================  ==========================================
   Check                            Result
   ===============================  ==========================================
   Latency, RTL and routed netlist  7 to 9 cycles for every filter, on both
                                    (limit 11)
   Filter stage balance, sign-off   32.6, 32.7 and 41.8 ps at SS, TT and FF
   timing                           (limit 80 ps)
   SLVT share                       4.93% of the standard cells (limit 25%)
   Floorplan and scan rules         all 9 hold; chains 891, 891, 891, 892,
                                    891, 891, 891 and 75
   Scan shift simulation            a pattern passes intact through all 8
                                    chains of the routed netlist
   Four-state reset simulation      no control output unknown after reset
   ===============================  ==========================================

6. Open
=======

* Hold at FF, one scan link, -4.4 ps. The final report stage gained hold
  swaps that change no wire (``f920f2e``), and run 007 closed it.
* The enable tree still reaches routing over the slew limit, so the ECO
  reroutes the block, which costs an hour and moves timing.
* Three mutants survived the bench. The at-least-three term of the merge's
  full count (``rtl/psf_merge.sv``, line 38) is now caught by the bench run
  ``merge``, which checks that a case the model finds free of holds raises
  none while both lanes stay ready. The carry into bit 23 of the saturating
  stall counter (``rtl/psf_csr.sv``, line 52) needs 2^23 - 1 stall cycles.
  A run stalls for as long as a lane keeps its ready low, so a run could
  reach the carry, but it would have to simulate more than 8.4 million core
  cycles, which lies beyond the bench's time budget, since the mutants check
  runs the bench once for every mutant. The state
  match of the list build for ``list_first`` (``rtl/psf_sequencer.sv``, line
  613) writes that register only while the list is empty, when no slot
  reads it, so no output can differ.
