.. ----------------------------------------------------------------------------
.. 015-eco-import-count.rst  IMPORT_COUNT ECO on the routed 1.0 database
.. ----------------------------------------------------------------------------

==================================================
Run 015: IMPORT_COUNT ECO
==================================================

Release 1.1 adds IMPORT_COUNT (Ports and Registers, section 6.1) as an ECO
on the routed database of release 1.0, as the PSF Block: Release 1.1
Engineering Change describes. This record holds the goals of the ECO,
derived from the patch before the first complete ECO run, and the run
itself.

1. Patch and Goals
==================

The RTL patch (``eco/import_count_rtl.patch``) adds a 16-bit counter and one
read multiplexer input to ``psf_csr`` and connects the import unit's
registered beat to it. Synthesis of the patched copy with the 1.0 settings,
and ``eco/cones.py`` on the two synthesized netlists, gave::

   cones: 48 endpoints differ (32 new), 16 new registers, 287 gates to copy,
   116 gates of the old netlist feed only changed endpoints

The 16 changed endpoints are the D pins of ``u_csr_cdc.read_data[15:0]``,
and the 32 new ones are the D and clock pins of ``u_csr.import_count``.
Synthesis merged no new register with an old one. The copied cones read 192
existing register outputs. ABC maps the whole netlist again, so the cones of
the read data take the whole read multiplexer of their bits, not only its
new input.

The goals below follow from those counts. The frozen check's figures count
instances and nets of the database.

.. table:: Goals of the ECO

   ==============  =========  ====================================================
   Figure          Goal       Derivation
   ==============  =========  ====================================================
   cells_added     <= 318     287 gates and 16 registers of the patch, and up to
                              5% more for buffers of the ECO stage
   cells_removed   <= 175     116 gates that feed only the changed endpoints, and
                              up to 50% more for repair buffers on their nets
   cells_moved     0          Every 1.0 cell is locked during legalization
   nets_rerouted   <= 560     287 gate and 16 register outputs, 176 existing
                              nets that gain a load, one scan link, one scan
                              enable and up to four clock leaves (485), and up
                              to 15% more for nets the router shares a marker with
   ECO run time    <= 45 min  Incremental global route and legalization (about
                              8 min), detailed routing of the changed nets
                              (about 10 min), extraction and two-corner timing
                              in the ECO stage (about 10 min), and margin
   ==============  =========  ====================================================

``signoff`` gives no figure for the run time, so the ECO's own check
(``make check-eco-time``) reads it from the logs of the edit and of the ECO
stage.

2. Run
======

The run is ``make eco-edit`` and ``make eco-finish`` at 8 threads in the
build folder of run 014, whose 1.0 database is the ECO's start, then the
1.1 views and hand-off set and ``make signoff-eco SIGNOFF_ARGS=--record``.
The scripts were brought to their committed form over several attempts on
the same database, each stopped at the first fault, as section 3 tells. The
edit that this record reports ran its first three routing rounds from
``make eco-edit`` with the scripts of ``15956fa`` less that commit's filter
of special nets among the marker nets, and stopped at the limit of three
rounds that it then had. The fourth round ran by hand from the script of
``15956fa``, after VSS was taken out of the net list by hand. The finish
stage then ran from ``make eco-finish``.

The edit (``5_0_eco_edit.rpt``) printed::

   cone list: 16 new registers, 287 gates, 16 changed register inputs
   119 dead gates removed
   new registers centered at (150.3, 65.8) um
   64 ungated leaf buffers of clk
   chain: 16 registers after g_filter\[4\].u_filter.stage2_partial_sum\[49\]$_DFF_P_,
          before g_filter\[4\].u_filter.stage2_partial_sum\[45\]$_DFF_P_
   0 unchanged cells moved
   530 nets changed
   run time 0.2 min

Each of the leaf buffers ``clkbuf_leaf_39``, ``40``, ``41`` and ``44`` of
``clk`` took four of the new registers, 11.2 to 24.8 um away. The removed
gates are the old read multiplexer of ``u_csr_cdc.read_data`` bits 15:0
(37 AND2, 25 OA22, 21 AO21, 17 OAI22, 10 OA222, 7 repair buffers and two
others).

The routing rounds (``eco/route.tcl``) routed the changed nets around the
held ones:

.. table:: Routing rounds of the edit

   =====  ============  ==========  ==========  ============================  ========
   Round  Nets routed   Held nets   Obstacles   Violations left               Time
   =====  ============  ==========  ==========  ============================  ========
   1      530           53,886      24,674      18 (15 more nets named)       6.8 min
   2      545           53,871      25,003      2 (2 more nets)               5.5 min
   3      547           53,869      25,001      2 (one more net, one VSS)     4.5 min
   4      548           53,868      25,000      0                             4.6 min
   =====  ============  ==========  ==========  ============================  ========

Pin access between the rounds took 1.7 to 1.8 minutes a round.

The ECO stage of release 1.0 (``flow/eco.tcl``) then found a real miss on
the extracted block, -3.8 ps of hold at FF near the new registers, and
repaired it without a whole-block reroute, with two hold buffers on the
output net of ``u_csr.import_count[15]`` and on net ``_05264_`` (its
change report lists the four rerouted nets). The path itself was not
reported::

   routed, extracted: setup 15.9 ps, hold -3.8 ps, 0 slew and 0 capacitance misses
   step 1: 0 cells to SLVT for setup, 0 cells to LVT for hold, 0 drivers to SLVT for slew
   new hold9756 HB4xp67_ASAP7_75t_L at (151.146, 67.500)
   new hold9755 HB4xp67_ASAP7_75t_L at (154.764, 63.180)
   step 2: 4 nets routed again
   step 2: 54414 unchanged nets held, 6312 of them as obstacles near the changed nets
   step 2: 0 routing violations
   rerouted, extracted: setup 15.9 ps, hold 7.8 ps, 0 slew and 0 capacitance misses
   run time 2.5 min

The final stage's hold swaps printed ``Hold ECO: no hold miss, the block
passes on unchanged``. The ECO's run time came to 29.4 minutes in all
(section 5).

.. figure:: img/015-eco-changes.png

   Routed block of release 1.1, with the 305 cells that the ECO added in
   magenta, east of the middle band beside the control registers.

3. Faults Met on the Way
========================

Three faults stopped the first attempts, each in routing:

* A plain ``detailed_route`` of the edited block, with only the changed
  nets' wires removed, ran its first iteration over the whole die and
  passed 16 GB at a fifth of it. It was stopped. The routing rounds use the
  held-net routing of ``flow/eco.tcl`` instead.
* With the held nets as fixed obstacles, 18 violations stayed through every
  iteration of the router. The nets of the violation markers are therefore
  routed again in the next round.
* Nets that had been held in one round and were routed in the next
  stopped the router with ``DRT-0218`` (guide not connected to design) and
  ``DRT-0215`` on pins that their guides covered. The router drops the
  preferred access points of pins that it finds without a net, which a held
  net's pins are while it routes (checked on the saved database: one
  preferred access point per pin in 1.0, none after the round). Pin access
  run in the same session left the router with every net of the block
  (396,294 violations at 80% of the first iteration), so it runs in a
  session of its own between rounds. ``eco_release`` of release 1.0 also
  recreates a held net's guides without the flag of a guide at a pin, which
  ``eco/route.tcl`` sets again. Placement padding of one site around the new
  cells, tried once, raised the first round's violations from 18 to 38 and
  was taken out.

4. Sign-Off
===========

``signoff run signoff/psf_eco.toml -j 8 --record`` on the finished block
(the record it wrote is not kept, because the run failed) printed::

   FAIL  frozen       4 of 6 items passed
           fail placement: 119 changes: _55495_ (removed), ... and 114 more
           fail clock_tree: 16 changes: u_csr.import_count[0]$_SDFFE_PP0P_ (added), ... and 11 more
   FAIL  lvs          6 of 7 items passed
           fail shorts: 14 shorts: _05270_ to _32535_ to _32628_ to _32677_, ...
   FAIL  routing      4 of 9 items passed
           fail rules/Corner_Spacing/M2: 26, rules/Corner_Spacing/M3: 52,
                rules/Lef58EolKeepOut/M2: 3, rules/Short/M2: 40, shorts: 21
   FAIL  drc          3 of 5 items passed
           fail rule/M2.S.6: 1, rule/M3.S.6: 9 (corner-to-corner spacing)
   FAIL  goals        6 of 7 items passed
           fail nets_rerouted: 669 (at most 560)
   ERROR faults       1 of 2 items passed

Every other check passed: the testbench (16 items, twelve runs), coverage,
mutants, gate-level simulation (24 of 24), equivalence with the 1.1
netlist, the RTL comparison, crossings, structure, timing in both modes at
every corner, clocks, electrical rules, placement, grid, power and drop.

* The frozen placement and clock tree changes are the 119 removed gates and
  the 16 new clock sinks, which the table did not yet except.
  ``eco/frozen_except.py`` now writes them from the edit report, and a run
  of ``--only frozen,goals,faults`` judged the table again (section 6).
* The routing, LVS and DRC faults all lie around the new cells and the nets
  routed around them. The routing rounds hold the 1.0 nets as special-net
  obstacles, and the router does not judge every rule against those
  shapes: it reported no violation in the fourth round, while sign-off
  found shorts, corner spacing and end-of-line faults against held nets.
  ``drt::check_drc`` on the finished block, which sees every net as a
  regular one, took 182 s and reported 679 markers over the whole die, most
  of them in places where the 1.0 block has its own markers, so a round
  needs that check's 1.0 markers as its baseline. That is the next step and
  was not built in this run. The ECO stage's repair (two hold buffers, four
  nets) lies in the same area and carries the same blind spot.
* ``nets_rerouted`` counts the 119 nets of the removed gates too, which the
  derivation of section 1 left out: 305 added nets, 119 removed ones and 245
  existing nets whose pins or wires changed. The goal stays as derived.
* The view fault's clean copy lacked the hand-off netlists, which the
  copy of a build over 3 GB leaves out unless the fault names them. The
  fault now names them.

The figures of the run follow.

.. table:: Figures of release 1.0 (run 014) and of the ECO (run 015)

   ============================  ==============  ==============
   Figure                        1.0, run 014    1.1, run 015
   ============================  ==============  ==============
   Synthesized cells             48,021          47,358
   Cells added, removed, moved   \-              305, 119, 0
   Nets rerouted                 \-              669
   Cell area                     7,468.9 um²     7,489.6 um²
   Wire length                   447,887 um      449,852 um
   Setup, func SS                +16.4 ps        +15.9 ps
   Hold, func FF                 +7.8 ps         +7.8 ps
   Stage balance SS, TT, FF      65.3, 61.5,     65.8, 61.8,
                                 76.0 ps         76.3 ps
   SLVT share                    4.98%           5.11%
   Power, workload, TT           69.8 mW         69.8 mW (estimate)
   ============================  ==============  ==============

The worst path of each mode and corner (``scripts/timing_excerpt.py``) is
given below. Against run 013, setup at SS lost 0.5 ps on the same filter 4
path, hold at FF is the same scan link, and the worst hold at TT moved to
the scan input of chain 1 (+14.8 ps, from +15.2 ps).

.. table:: Worst paths of run 015

   =====  ======  =====  ========  ================================================  ===================================================
   Mode   Corner  Check  Slack ps  Startpoint                                        Endpoint
   =====  ======  =====  ========  ================================================  ===================================================
   func   SS      setup  +15.9     g_filter[4].u_filter.stage1_magnitude[4]          g_filter[4].u_filter.stage2_partial_sum[14]
   func   SS      hold   +17.1     g_filter[7].u_filter.stage2_home_slot[4]          g_filter[7].u_filter.stage3_home_slot[4]
   func   TT      setup  +178.2    lane0_ready                                       u_merge.g_lane[0].u_second_gate.u_icg
   func   TT      hold   +14.8     scan_in[1]                                        u_import.import_cell[1]
   func   FF      setup  +243.1    lane0_ready                                       u_merge.g_lane[0].u_head_gate.u_icg
   func   FF      hold   +7.8      g_filter[3].u_filter.stage2_home_slot[9]          g_filter[3].u_filter.stage2_home_slot[8]
   shift  SS      setup  +365.2    rst_n                                             u_rst_sync.sync_stage[0]
   shift  SS      hold   +17.1     g_filter[7].u_filter.stage2_home_slot[4]          g_filter[7].u_filter.stage3_home_slot[4]
   shift  TT      setup  +520.8    rst_n                                             u_rst_sync.sync_stage[0]
   shift  TT      hold   +14.8     scan_in[1]                                        u_import.import_cell[1]
   shift  FF      setup  +607.4    rst_n                                             u_rst_sync.sync_stage[0]
   shift  FF      hold   +7.8      g_filter[3].u_filter.stage2_home_slot[9]          g_filter[3].u_filter.stage2_home_slot[8]
   =====  ======  =====  ========  ================================================  ===================================================

5. Own Checks
=============

The block's own checks on the 1.1 database, with the patched design for the
RTL side, gave the lines below. The latency and stage-balance checks first
failed because the scripts read design.json's paths from its own folder,
not from the project's root as sign-off does, and passed once that was
mended.

.. code-block:: text

   PASS latency: every filter within 11 cycles                     (RTL, then routed netlist)
   PASS stage-balance: ... within 65.8 ps (limit 80 ps)            SS
   PASS stage-balance: ... within 61.8 ps (limit 80 ps)            TT
   PASS stage-balance: ... within 76.3 ps (limit 80 ps)            FF, 3.7 ps to spare
   PASS slvt: SLVT cells are 5.11% of the standard cells, within 25%
   PASS floorplan: 9 rules hold
   PASS scan-shift: the pattern passes intact through all 8 chains
   PASS reset-sim netlist: every control output is known after reset
   PASS views: 26 ports, 838 signal pins agree ...; early Liberty views:
        psf_slow_min.lib, psf_fast_min.lib; output arcs within the block's
        arrivals, worst margins slow hold +0.0 ps, slow setup +0.0 ps,
        fast hold +0.0 ps, fast setup +0.0 ps
   ECO run time: 29.4 min in all against 45
   check-eco-time: passed

Chain 5, which took the new registers, grew from 891 to 907 flip-flops.
Sign-off of release 1.0 on the same build folder, with the shared
configuration file, gave ``SIGNOFF PASS psf: 31 passed`` with record 17 of
17.

6. Second Routing Attempt
=========================

The routing faults of section 4 come from rules that the router does not
judge against held shapes. The second attempt (``eco/check.tcl``) checks
the whole block after each round in a session of its own, with every net
regular, and compares the markers with those of the same check on the 1.0
block after its fillers are removed (550 markers, where sign-off finds
none). The nets of each new marker join the next round. The attempt ran
from the committed scripts on the same build folder:

.. table:: Rounds of the second attempt

   =====  ===========  ================================  ==============================
   Round  Nets routed  Router's own markers              New markers of the check
   =====  ===========  ================================  ==============================
   1      530          18 (15 more nets)                 155 (91 more nets)
   2      636          0                                 85 (67 more nets), 76 of them
                                                         corner spacing, 3 shorts
   3      704          0                                 67 (49 more nets), 55 of them
                                                         corner spacing, 2 shorts
   =====  ===========  ================================  ==============================

Each round took 5.5 to 6.9 minutes of routing and 3.4 to 3.5 minutes of
check and pin access, and the check of the 1.0 block added 1.6 minutes to
the edit.

The attempt was stopped there, because the session's time ran out before
it could reach the ECO stage, the finish stage and sign-off. The new
markers fell from 155 to 85 and 67 in three rounds, mostly corner spacing against
held nets, so the check finds what the router misses, but the rounds had
not converged, and each adds nets to the reroute. The goal of rerouted
nets is missed in either attempt, and the run time of five such rounds
would pass the 45 minutes of its goal. Not run for this attempt: the ECO
stage, the finish stage, the views and sign-off.

7. Open
=======

* Routing of the ECO is not clean (``signoff/pending``). A third attempt
  could hold the 1.0 nets as routing obstructions rather than special
  wires, so that the router applies its spacing rules to them, or reroute
  the nets of a window around each new cell in one round.
* ``nets_rerouted`` missed its goal of 560 in run 015 (669).
* Release 1.1 has no record run and no release run from a fresh clone.
