.. ----------------------------------------------------------------------------
.. 005-release.rst  Release build at RTL freeze and its sign-off run
.. ----------------------------------------------------------------------------

==================================================
Run 005: Release Build at RTL Freeze
==================================================

The RTL is frozen at commit ``35a5185``. The die outline that 53% starting
utilization over a 3:2 rectangle gave for that netlist is fixed with it:
189.540 x 126.360 um (23,950 um²), core 187.380 x 124.200 um (23,273 um²).
Later RTL changes need a reason from a report, a review or a failing test.

This run built the frozen RTL in variant ``base``, every stage at 8
threads. It fixes what the rebuild of the same RTL in variant ``be5`` showed
at global route: -226 ps of setup at SS. The database came about in three
invocations, since the ECO stage was written while the run went on:

1. ``make signoff FLOW_VARIANT=base NUM_CORES=8`` at the flow of ``d00647d``
   ran synthesis to detailed routing. The outline was frozen (``6f57c3e``)
   after its floorplan had run; a scratch floorplan with the frozen outline
   gave the same die, and the input hashes of every stage through detailed
   routing agree with the flow of ``29f241d``.
2. The ECO stage then ran on that routed database twice: the first pass
   (``bb39b29``) was discarded (section 4); the second (``29f241d``) ran in
   a copy of the variant with ``make finish``, and that copy became ``base``.
3. ``make signoff FLOW_VARIANT=base NUM_CORES=8 SIGNOFF_ARGS=--record`` at
   ``29f241d`` found every stage current but the GDS merge: KLayout's layer
   file still named the copy's folder, a merge with it had lost the vias of
   the technology LEF, so file and GDS were made again. It then wrote the
   views and ran sign-off and the own checks.

1. The Cause at Global Route
============================

Variant ``be5`` (flow of ``286c4cc``) put 2,711 ``BUFx2`` on hold paths at
the clock tree stage, 813 of them in the 2.8 um strip between the west
pass-through fence and the first SRAM. The fret stage 1 registers see the
clock about 35 ps after the mean at FF, so each ``fret_in`` bit needed about
60 ps of delay, three buffers. The global-route repair then added 196 slew
buffers and 177 hold buffers, found the strip full, and legalization pushed
310 cells up to 37 um away, across bank 0 into the channel of banks 0 and 1.
The paths through them were the worst of the block::

   Startpoint: fret_in_data[206] (input port clocked by clk)
   Endpoint: u_fret.stage1_data[206]$_DFF_P_
      hold8724 28.24 110.16 um (was 6.80 120.69 at the clock tree stage)
      hold6735 30.40 111.78 um, input176 6.43 122.04 um, hold6736 27.16 109.08 um
      -226.0 ps slack at SS

The import write data into the SRAM ``wd_in`` pins (-145 ps) went through
moved hold buffers of the same strip.

2. Changes
==========

* Hold repair at the clock tree stage may use the LVT delay cells
  ``HB1xp67`` to ``HB4xp67``, which the platform bars with every other xp
  cell. One ``HB4xp67`` delays as much as three ``BUFx2`` in 0.38 um of row
  in place of 0.81 (``d00647d``).
* The input, output and hold buffers of each pass-through register join its
  fence, which stood half empty (``d00647d``).
* Setup is repaired with 10 ps to spare, which run 004 lost from global
  route to extraction (``d00647d``).
* An ECO stage before the fill cells (``flow/eco.tcl``, ``71cee84`` to
  ``29f241d``): extraction at both corners; threshold voltage swaps that
  change no wire; where a miss remains, resizer repair, legalization of new
  and resized cells only, and detailed routing of every signal net from the
  guides.
* The die outline is fixed (``6f57c3e``), Liberty views at SS and FF and the
  abstract LEF are written one corner a session (``1669ef6``), and the stage
  balance on sign-off timing is judged at every corner (``d741871``).

3. Stages
=========

.. table:: Stage figures (ps)

   ============================  ==========  ==========  ==========  ==========
   Stage                         Setup SS    Setup FF    Hold SS     Hold FF
   ============================  ==========  ==========  ==========  ==========
   Detailed placement            +19.8
   Clock tree, repaired          +10.7       +252.3      +25.7       +9.6
   Global route                  +8.1        +248.1      +26.6       -0.7
   Detailed route, extracted     +8.7        +254.5      +20.9       +6.3
   ============================  ==========  ==========  ==========  ==========

The clock tree stage inserted 1,424 hold cells (2,711 in ``be5``). All 514
port buffers of the stage 1 fence and all 460 of the stage 2 fence joined
their fences, which came to 75% and 66% full. Global-route repair added 172
slew buffers and 146 hold buffers with at most 18.7 um of displacement.
Global routing ended without overflow, and detailed routing with no
violation after 70 minutes (20.9 GB).

A second variant ``alt`` with the delay cells but without the fence joins
was taken to global route beside it: +10.8 ps setup at SS and +10.0 ps hold
at FF, 46 hold buffers and at most 3.5 um of displacement in the last
repair. The delay cells alone removed the crowding; the fence joins were
kept, since the release had already passed that stage.

.. image:: img/005-congestion.png
   :width: 600

4. ECO
======

The routed block met setup and hold at both corners. It missed the slew
limit on 36 pins, all on the nets of the scan enable: ``SE`` pins of clock
gates and scan flip-flops at up to 443 ps against 320. The functional
constraints hold ``scan_en`` by case analysis, and the flow's slew repair,
which reads them, did not bring those nets under the limit.

The first ECO pass (eco.tcl of ``bb39b29``) swapped two drivers to SLVT and
then released the scan enable for ``repair_design``. The resizer had no
parasitic estimates for the nets it changed, fell back to wire load models,
judged every net repaired after 8 buffers, and the rerouted nets came back at
420 ps. It had also extracted the routed block in its own session, which
drops the router's patches: the database it wrote broke the minimum area of
M2 at 15,918 places, lost 7 M2 shapes in the GDS, and failed ``routing``,
``drc`` and ``lvs`` in sign-off. That database was replaced.

The second pass (``29f241d``) extracts in a second OpenROAD process and
repairs slew and capacitance on placement estimates to half the limit.
It kept setup and hold as they were (no miss), swapped two drivers to SLVT,
and repaired 36 slew misses with 508 new, resized or moved instances on 993
nets. Detailed routing of every signal net from the guides ended with no
violation after 65 minutes. Extracted again, the block met the slew and
capacitance limits everywhere, but the reroute moved two endpoints: setup
-2.3 ps at SS on one path into bank 1, and hold -7.3 ps at FF on one scan
link. The ECO does not run its threshold swaps again after the reroute;
both stand open. The variant of this pass replaced the first pass's
``base``.

5. Sign-Off
===========

``signoff run signoff/psf.toml -D variant=base --record`` (from ``make
signoff``) gave SIGNOFF FAIL with 24 checks passed. It read the open items
of run 004, so ``electrical``, ``faults`` and ``record`` failed only on rows
that no longer fail; those rows were removed. What remains open:

* ``slack``: setup -2.3 ps at SS in func mode, 1 of 13,333 endpoints, and
  hold -7.3 ps at FF in func and shift mode, 1 endpoint.
* ``ir``: VDD drop 3.24% (22.7 mV) against 3%, 14 pins over 3% in the top
  row of the channel between banks 2 and 3, beside the clock buffers of both
  SRAMs and an import clock buffer; VSS 2.71%. An estimate on the typical
  SRAM view.
* ``rtl``: 389 of 389 outputs proved equal; 23 of 6,573 registers and 8 of
  600 SRAM inputs differ, behind 23 sequencer registers that synthesis left
  without an RTL name.

With the open items of this run in ``signoff/pending``, a second whole run
on the same database (``signoff run signoff/psf.toml -D variant=base --out
build/signoff-confirm``) ended SIGNOFF OPEN: 27 checks passed, ``rtl``,
``ir`` and ``slack`` open, and ``record`` found every figure within 2% of
``runs/signoff.csv``.

Worst path of each mode, corner and check (made by
``scripts/timing_excerpt.py`` from the run's reports):

   =====  ======  =====  ========  ==========  ==================================================  =====================================================
   Mode   Corner  Check  Slack ps  Group       Startpoint                                          Endpoint
   =====  ======  =====  ========  ==========  ==================================================  =====================================================
   func   SS      setup  -2.3      clk         g_filter[7].u_fifo.count[1]$_SDFFE_PN0P_            u_store.u_bank1.u_ram
   func   SS      hold   +11.1     clk         g_filter[1].u_filter.stage3_carry_high[32]$_DFF_P_  g_filter[4].u_filter.stage2_partial_carry[13]$_DFF_P_
   func   TT      setup  +191.0    clk         lane0_ready                                         u_merge.g_lane[0].u_second_gate.u_icg
   func   TT      hold   +0.7      clk         g_filter[1].u_filter.stage3_carry_high[32]$_DFF_P_  g_filter[4].u_filter.stage2_partial_carry[13]$_DFF_P_
   func   FF      setup  +253.5    clk         fret_in_data[105]                                   u_fret.stage1_data[105]$_DFF_P_
   func   FF      hold   -7.3      clk         g_filter[1].u_filter.stage3_carry_high[32]$_DFF_P_  g_filter[4].u_filter.stage2_partial_carry[13]$_DFF_P_
   shift  SS      setup  +361.9    path delay  rst_n                                               u_rst_sync.sync_stage[0]$_DFF_P_
   shift  SS      hold   +11.1     clk         g_filter[1].u_filter.stage3_carry_high[32]$_DFF_P_  g_filter[4].u_filter.stage2_partial_carry[13]$_DFF_P_
   shift  TT      setup  +520.2    path delay  rst_n                                               u_rst_sync.sync_stage[0]$_DFF_P_
   shift  TT      hold   +0.7      clk         g_filter[1].u_filter.stage3_carry_high[32]$_DFF_P_  g_filter[4].u_filter.stage2_partial_carry[13]$_DFF_P_
   shift  FF      setup  +609.2    path delay  rst_n                                               u_rst_sync.sync_stage[0]$_DFF_P_
   shift  FF      hold   -7.3      clk         g_filter[1].u_filter.stage3_carry_high[32]$_DFF_P_  g_filter[4].u_filter.stage2_partial_carry[13]$_DFF_P_
   =====  ======  =====  ========  ==========  ==================================================  =====================================================

.. table:: Sign-off figures

   ==============================  ======================================
   Figure                          Value
   ==============================  ======================================
   Die / core area                 23,950 / 23,273 um²
   Placed cells, cell area         52,611, 7,396 um², 56.4% of the core
   Wire length, vias               429 mm, 553,800
   DRC, router violations          0, 0 (29,548 stock-rule markers)
   LVS, equivalence, gatesim       pass
   Slew, capacitance, fanout       met, both modes, every corner
   Power (workload run, TT)        69.5 mW, 37.4 mW of it in the SRAMs
   Static IR drop                  VDD 3.24%, VSS 2.71%, limit 3%
   Clock latency / skew            393 ps / 73 ps at SS
   Port skew                       21.7 ps
   Clock pin slew (TT)             32 ps
   ==============================  ======================================

Power and IR drop rest on the typical-only SRAM view and are estimates, as
are the slacks of paths into and out of the SRAMs.

.. table:: Clock tree of ``clk`` (``make clock-report`` on 6_final.odb and its SPEF)

   ========  ==============  =========  ==================  ===============
   Corner    Mean insertion  Skew       SRAM clock pins     Clock pin slew
                                        from the mean
   ========  ==============  =========  ==================  ===============
   SS        393 ps          73 ps      +35 ps              37 ps
   TT        281 ps          64 ps      +31 ps              32 ps
   FF        219 ps          58 ps      +29 ps              31 ps
   ========  ==============  =========  ==================  ===============

The ``cfg_clk`` tree has 77 sinks with 7 ps of skew at SS.

.. image:: img/005-routed.png
   :width: 600


6. Own Checks
=============

``make signoff`` ran the block's own checks on the routed database of this
run after sign-off; every one passed.

.. table:: Own checks on the routed database

   ===============================  ==========================================
   Check                            Result
   ===============================  ==========================================
   Latency, RTL and routed netlist  7 cycles on the pair path, 9 on the
                                    longest register path (limit 11)
   Filter stage balance, sign-off   34.0 ps at SS, 20.6 at TT, 21.3 at FF
   timing                           (limit 80 ps)
   SLVT share                       4.31% of the standard cells (limit 25%)
   Floorplan and scan rules         all 9 hold; chains 893, 894, 893, 893,
                                    893, 894, 893 and 75
   Scan shift simulation            a pattern passes intact through all 8
                                    chains of the routed netlist
   Four-state reset simulation      no control output unknown after reset
   ===============================  ==========================================

Next: threshold swaps after the ECO's reroute for the setup endpoint, a
delay cell on the scan link that misses hold, the clock buffers at the top
of the channel between banks 2 and 3 spread for the drop, and the sequencer
registers that synthesis renames kept under their RTL names.

