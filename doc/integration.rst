.. ----------------------------------------------------------------------------
.. integration.rst  Chip integration notes for the psf macro
.. ----------------------------------------------------------------------------

=================================
PSF Block: Integration Notes
=================================

1. Design
=========

The ``psf`` macro is the half-shell pair scheduler and distance filter bank
of one force-pipeline cluster. The chip carries 16 copies, one for each
cluster. Every copy is the same flat ASAP7 hard macro of 189.540 x 126.360 um
with eight ``fakeram_256x64`` SRAMs inside, clocked at 1.125 GHz. A 256-bit
pass-through bus crosses each copy from west to east, so that neighboring
copies placed side by side connect the bus by abutment.

Function, ports and registers are given in PSF Block: Ports and Registers,
and structure, floorplan and budgets in PSF Block: Specification. The figures
in this document come from run 014, the release build of release 1.0
(commit 09878e8, tag ``v1.0``), which passed sign-off, and each table names
the run it was taken from. Every
figure that depends on a build is printed, by section and table, by
``python3 scripts/integration_figures.py BUILD`` from the build folder's
flow results, hand-off views and sign-off report.

2. Views
========

2.1 Contents
------------

``make handoff`` writes the views below into ``build/handoff/`` from the
routed database of a release build, with a manifest that names the commit
and the run. The views are listed by role.

.. table:: Hand-off views

   ==================  ==================================================  =====================================  ======================
   View                Content                                             Made by                                Corner or mode
   ==================  ==================================================  =====================================  ======================
   Layout              GDS of the macro                                    Final stage of the flow                \-
   Abstract            LEF with outline, pins and blockages                ``write_abstract_lef``                 \-
                                                                           ``-bloat_occupied_layers``
   Netlist             Routed, scan-stitched Verilog without               Final database                         \-
                       physical-only cells
   Physical netlist    The same with tap, decap and filler cells           Final database                         \-
   Liberty, slow       Timing model of the macro                           ``write_timing_model``                 SS, 0.63 V, 100 C,
                                                                                                                  func
   Liberty, fast       Timing model of the macro                           ``write_timing_model``                 FF, 0.77 V, 0 C,
                                                                                                                  func
   Parasitics          SPEF of the routed macro                            Extraction of the final database       SS and FF
   Constraints         SDC of each mode, resolved on the routed database   ``write_sdc``                          func and shift
   Pin order           Every pin with edge, layer, position along the      Committed pin plan                     \-
                       edge, direction and interface
   Manifest            Commit and run of the views                         ``make handoff``                       \-
   ==================  ==================================================  =====================================  ======================

ASAP7 has one set of extraction rules, so one SPEF serves both sign-off
corners. The netlist of run 014 holds 53,736 standard cells and the eight
SRAMs. The physical netlist adds 3,603 tap cells, 42,910 decap cells and
33,010 filler cells.

The kit's SRAM is an abstract macro without layout, so the GDS holds empty
``fakeram_256x64`` cells. Sign-off took the SRAMs as black boxes with their
LEF pins in DRC and LVS. The kit's behavioral model of the SRAM ORs a write
into the stored word, and a simulation of the netlists needs a model that
writes plainly (Specification, section 5.1).

2.2 Timing views
----------------

The Liberty views are written from the routed database and its SPEF, one
corner per session, in functional mode with ``scan_en`` held at 0. The final
constraints are read without their driving cells, the clocks are propagated
from an ideal edge at the clock pins, and the source latency is zero. Every
arc is therefore counted from an ideal edge at the macro's pin, and the top's
own driver and wire lie ahead of it. The top times its driver's delay
itself, but the slower edge that the driver gives reaches the macro's first
cells, and the views do not carry that, since their constraints and clock
tree paths are scalar (section 5.2). The content of the views is listed
below.

.. table:: Liberty views (run 014)

   ==================  ==============================================================
   Item                Content
   ==================  ==============================================================
   Clock pins          Minimum and maximum clock tree path of ``clk`` and
                       ``cfg_clk`` (section 5.2)
   Data inputs         One setup and one hold constraint against the pin's clock,
                       scalar, for an ideal edge at the pin. The reserved bits
                       ``imp_data[127:75]`` are unread and have no constraint
   Outputs             One clock-to-output arc, tabulated over 1.44 to 92.16 fF
   Reset inputs        A setup constraint only, from the bound of one core period
                       between the pin and the synchronizer
   ``scan_en``         Capacitance only, no arc
   ``VDD``, ``VSS``    Plain input pins without capacitance
   Area                12,972 um\ :sup:`2` of cells, not the outline
   Not contained       Shift mode, TT, power, transition and capacitance limits
   ==================  ==============================================================

Each output has one arc, which the top uses for setup and hold alike. It
lies between the block's early and late arrival with their derates. With
every output compared at FF and 10 fF, the block's early arrival lay up to
26.9 ps below the arc on the functional outputs (``imp_ready``, 344.7 ps
against 371.5 ps, run 014). On ``scan_out``, which carries no traffic in
functional mode, the gap reached 33.1 ps. A top that checks hold with the
views therefore applies an early derate to the macro's arcs or keeps that
much margin.

The two mode constraints hold the clocks, the case analysis of ``scan_en``,
the port delays and the exceptions as resolved on the routed database. Port
delays are set against a reference register clock pin at the mean clock
arrival, as the budgets of section 6 are defined. These constraints serve to
time the macro with its netlist and SPEF, flat or as a block.

2.3 Release 1.1 views
---------------------

Release 1.1 (PSF Block: Release 1.1 Engineering Change) is the 1.0 layout
with an ECO that adds IMPORT_COUNT. Its ports, pins, pin order, outline and
abstract are those of release 1.0. ``make handoff`` of the ``eco`` variant
writes its views into ``build/handoff-eco/``, and its manifest names the
change. The Liberty views differ from those of release 1.0 in three ways,
listed below.

.. table:: Liberty views of release 1.1

   ==================  ==============================================================
   Item                Content
   ==================  ==============================================================
   Late library        ``psf_slow.lib`` and ``psf_fast.lib``. Each output arc is not
                       earlier than the block's late arrival at its corner. Read
                       with ``read_liberty -max``
   Early library       ``psf_slow_min.lib`` and ``psf_fast_min.lib``. Each output
                       arc is not later than the block's early arrival at its
                       corner. Read with ``read_liberty -min``
   Output pins         No pin capacitance, because the arcs already carry the
                       macro's own port wire
   Area                The die outline, 23,950.3 um\ :sup:`2`
   ==================  ==============================================================

Both arrivals are timed as the views are written (section 2.2), with the
5% OCV derates, at each of the model's table loads and at the 10 fF of the
port limits. A top that reads only the late library times hold with late
arcs, which is more optimistic than the single arc of release 1.0, so both
libraries must be read. Input constraints and clock tree paths are those of
the timing model, as in release 1.0. ``make check-views`` with the arc rule
(``--early-arrival``) times the block again at both corners and fails on any
output arc of the early library later than the early arrival, or of the
late library earlier than the late arrival, at 10 fF. On the 1.1 builds of
run 015 and of run 018, the release build of release 1.1 (commit
``f4445ee``, tag ``v1.1``, not signed off on two goals of the ECO), every
arc met both rules with no margin to spare, as built, while the views of run 014 missed them by up to 56.8 ps
at SS and 34.0 ps at FF on ``scan_out[0]``, measured by the same check on
run 014's database.

3. Placement and Pins
=====================

3.1 Outline and orientation
---------------------------

The macro is placed in R0. The pass-through bus enters on the west edge and
leaves on the east edge, the import, control, clock, reset and scan pins are
on the north edge, and the pair lanes are on the south edge. Other
orientations move these interfaces to other edges and were not analyzed.
The outline is fixed since RTL freeze and is given below.

.. table:: Outline

   =====================  ========================================
   Figure                 Value
   =====================  ========================================
   Die                    189.540 x 126.360 um (23,950 um\ :sup:`2`)
   Core                   187.380 x 124.200 um, 1.08 um inside the
                          outline on every side
   Site, row              0.054 um, 0.270 um
   =====================  ========================================

The pins are centered on the kit's routing tracks counted from the macro's
origin, the M5 pins at x = 0.012 + 0.048 n um and the M6 pins at
y = 0.016 + 0.064 n um. An origin at a multiple of 0.048 um in x and of
0.064 um in y puts every pin on the top's tracks.

3.2 Pins
--------

The pins are grouped by interface below. Positions are pin centers along the
edge, measured from the west end of the north and south edges and from the
south end of the west and east edges (abstract of run 014). The pin order
view lists every pin.

.. table:: Pin groups (run 014)

   ===========================================  ====  =====  =====  ========================
   Pins                                         Pins  Edge   Layer  Position (um)
   ===========================================  ====  =====  =====  ========================
   ``imp_valid``, ``imp_ready``, ``imp_data``   130   North  M5     3.804 to 87.180
   ``rst_n``, ``clk``, ``scan_en``              3     North  M5     90.972, 94.764, 98.556
   ``scan_in[6:0]``                             7     North  M5     102.348 to 109.932
   ``scan_out[6:0]``                            7     North  M5     111.852 to 119.388
   ``cfg_clk``, ``cfg_rst_n``                   2     North  M5     125.100, 125.868
   ``csr_*``                                    73    North  M5     126.636 to 181.980
   ``scan_in[7]``, ``scan_out[7]``              2     North  M5     183.852, 185.772
   ``lane0_*``                                  50    South  M5     49.260 to 92.892
   ``lane1_*``                                  50    South  M5     96.684 to 140.268
   ``fret_in_valid``, ``fret_in_data``          257   West   M6     83.088 to 124.368
   ``fret_out_valid``, ``fret_out_data``        257   East   M6     83.088 to 124.368
   ===========================================  ====  =====  =====  ========================

Each group starts with its valid and ready pins and continues with the data
bits in ascending order. The M5 pins are 0.024 um wide and the M6 pins
0.032 um high, and both reach 0.240 um into the macro. The pass-through
pins stand 0.128 or 0.192 um apart, on every second or third M6 track.

3.3 Abutment
------------

``fret_in_valid`` and each ``fret_in_data[k]`` lie at exactly the height of
``fret_out_valid`` and ``fret_out_data[k]``, for all 257 pairs (abstract of
run 014). Two copies placed in R0 at the same y, the west edge of one on the
east edge of the other, therefore connect the bus by the abutting M6 pins
with no wire at the top. The timing of that connection is given in
section 7.

The width of 189.540 um is a whole number of sites but not of the 0.048 um
M5 track pitch. In a row of abutted copies only every fourth copy has its
north and south pins on the top's M5 tracks, and the others are offset by
0.036, 0.024 and 0.012 um. A top that abuts copies must therefore let its
router reach the north and south pins off the M5 track grid, and must check
the pin escapes of those copies by DRC, since the block's own checks did not
cover them. A row pitch of a whole number of tracks, 189.552 um, would keep
every copy on the grid but part the abutting M6 pins by 0.012 um, so the bus
would no longer connect without wires. The outline is fixed since RTL freeze.

3.4 Blockages and halo
----------------------

The abstract turns every layer that the block uses into a blockage of the
whole outline. The layers are listed below (abstract of run 014).

.. table:: Layers of the abstract

   ==============================  ==============================================
   Layers                          Content
   ==============================  ==============================================
   M1 to M9                        Blocked over the whole outline
   LVTN, LVTP, SLVTN, SLVTP        Blocked over the whole outline
   M5                              224 pins on the north edge, 100 on the south
   M6                              257 pins on each of the west and east edges
   M9                              ``VDD`` and ``VSS``, nine straps each
   Pad                             Free
   ==============================  ==============================================

The top therefore routes no signal and runs no supply strap over the macro
on any metal layer, M8 and M9 included. The supply reaches the M9 pins from
the Pad layer through V9 (section 8).

The block keeps its cells, rails and supply straps at least 1.057 um inside
its outline, while its signal wires run to within 0.045 um of it (wire
centers, run 014). Since the blockage covers the outline, the top's router
keeps its own spacing to those wires. The block needs no placement halo
beyond its outline, and top cells may stand against any edge. The top keeps
the M5 tracks in front of the north and south pins free for their escapes,
and keeps the west and east edges clear where copies abut. The edges have
not been checked by DRC against top cells or another copy (section 11.2).

4. Instantiation
================

The macro has no parameters. A copy is instantiated as follows.

.. code-block:: systemverilog

   psf u_psf (
     .clk            (core_clk),
     .rst_n          (core_rst_n),
     .cfg_clk        (cfg_clk),
     .cfg_rst_n      (cfg_rst_n),
     .imp_valid      (imp_valid),
     .imp_ready      (imp_ready),
     .imp_data       (imp_data),
     .csr_req        (csr_req),
     .csr_we         (csr_we),
     .csr_addr       (csr_addr),
     .csr_wdata      (csr_wdata),
     .csr_ack        (csr_ack),
     .csr_rdata      (csr_rdata),
     .lane0_valid    (lane0_valid),
     .lane0_ready    (lane0_ready),
     .lane0_data     (lane0_data),
     .lane1_valid    (lane1_valid),
     .lane1_ready    (lane1_ready),
     .lane1_data     (lane1_data),
     .fret_in_valid  (fret_west_valid),
     .fret_in_data   (fret_west_data),
     .fret_out_valid (fret_east_valid),
     .fret_out_data  (fret_east_data),
     .scan_en        (scan_en),
     .scan_in        (scan_in),
     .scan_out       (scan_out)
   );

Every output is driven from a register inside the macro, and no path runs
from an input to an output without one.

5. Clocks and Resets
====================

5.1 Requirements
----------------

The clocks and resets must meet the requirements below.

.. table:: Clock and reset requirements

   =====================  ===================================================================
   Signal                 Requirement
   =====================  ===================================================================
   ``clk``                888.8 ps (1.125 GHz), running during reset
   ``cfg_clk``            5.0 ns (200 MHz), asynchronous to ``clk``, running during reset
   Both, shift mode       10.0 ns (100 MHz)
   Both, uncertainty      Jitter and margin within 27 ps for setup and 8 ps for hold
   ``rst_n``              Active low, asynchronous, at least four ``clk`` cycles
   ``cfg_rst_n``          Active low, asynchronous, at least four ``cfg_clk`` cycles
   =====================  ===================================================================

Both clocks are timed with a 50% duty cycle. Each reset is synchronized in
its own domain and takes effect two to three cycles of its clock after it is
asserted. Both resets must be asserted at power-up with both clocks running.
Either reset may then be asserted alone at any time, and what each does is
listed in Ports and Registers, section 9. After a core reset the import port
stays closed until REGION is written.

The Liberty views give each reset input a setup constraint against its
clock, which stems from the block's bound from the pin to the synchronizer.
The top treats both resets as asynchronous and may leave these checks out.

5.2 Insertion delay and skew
----------------------------

The port budgets of section 6 are counted from the mean clock arrival at the
macro's registers, so the top balances its clock to that mean. The table
gives the arrival at the registers counted from an ideal edge at the
macro's clock pin, as the Liberty views count it. Each arrival is the
midpoint of early and late arrival at a register clock pin, measured on the
run 014 database with its SPEF by the method of ``make clock-report`` and
the constraints of the Liberty views.

.. table:: Clock arrival at the registers from the clock pin (ps, run 014)

   ===========  ======  =========  =====  =====  =====  =====  ==================  ================
   Clock        Corner  Registers  Min    Mean   Max    Skew   Port registers,     Mean with port
                                                               farthest from mean  driver
   ===========  ======  =========  =====  =====  =====  =====  ==================  ================
   ``clk``      SS      6,240      266.9  289.9  333.1  66.1   +22.1               388.0
   ``clk``      TT      6,240      202.6  220.4  260.3  57.7   +16.9               279.3
   ``clk``      FF      6,240      165.0  180.9  218.6  53.6   +14.2               219.5
   ``cfg_clk``  SS      77         83.2   86.2   90.7   7.4    -2.9                187.6
   ``cfg_clk``  TT      77         66.8   69.8   73.2   6.4    -3.0                129.7
   ``cfg_clk``  FF      77         57.1   60.2   63.1   6.0    -3.1                98.8
   ===========  ======  =========  =====  =====  =====  =====  ==================  ================

The last column is the same measurement with the flow constraints, which
drive each clock pin from a ``BUFx2_ASAP7_75t_R``, and matches the figures
of the run records. The difference, 98 ps at SS, 59 ps at TT and 39 ps at FF
for ``clk`` and up to 101 ps for ``cfg_clk``, is mostly that driver's delay,
which the top replaces with its own. The rest is the later arrival through
the tree behind the driver's slower edge, which the views leave out. The
Liberty views carry the range of the arrivals as the clock tree path of each
clock pin, ``clk`` from 260.5 to 338.1 ps at SS and from 161.5 to 221.8 ps
at FF, ``cfg_clk`` from 80.8 to 92.8 ps at SS and from 55.9 to 64.7 ps at FF
(rising edge, run 014).

The top takes the mean as the insertion delay of the macro's ``clk`` pin when
it builds its tree, so that the macro's registers see the clock together
with the top's registers. The macro's port registers lie within 23 ps of
that mean, against the specification's limit of 44 ps, and its internal skew
is covered by its own timing.
The ``cfg_clk`` tree drives 77 registers at the north-east corner and needs
balancing only for the control port, whose budget is 2.0 ns.

6. Port Budgets
===============

Each budget is the part of the period that the top may use outside the
macro, counted from the mean clock arrival at the macro's registers
(section 5.2). The macro was timed with a ``BUFx2_ASAP7_75t_R`` driving every
input and a 10 fF load on every output. The budgets are listed below.

.. table:: Port budgets

   ===========================================  ==========  ===================  ===================
   Ports                                        Clock       Input delay          Output delay
   ===========================================  ==========  ===================  ===================
   ``imp_valid``, ``imp_data``, ``imp_ready``   clk         0 to 356 ps          0 to 356 ps
   ``lane0_*``, ``lane1_*``                     clk         0 to 400 ps          0 to 400 ps
   ``fret_in_*``                                clk         0 to 489 ps
   ``fret_out_*``                               clk                              0 to 489 ps
   ``csr_*``                                    cfg_clk     0 to 2.0 ns          0 to 2.0 ns
   ``scan_in``, ``scan_out``, chains 0 to 6     clk         no traffic in func   no traffic in func
   ``scan_in[7]``, ``scan_out[7]``              cfg_clk     no traffic in func   no traffic in func
   All data and scan ports, shift mode          both        0 to 3.0 ns          0 to 3.0 ns
   ===========================================  ==========  ===================  ===================

The lower bound of 0 means that hold inside the macro is met with no delay
outside it. The top's clock skew between its own register and the macro's
mean arrival counts into the budget. In functional mode the scan ports carry
no traffic and are bounded inside the macro to one core period. The reset
inputs are asynchronous (section 5.1), and ``scan_en`` is held at 0 in
functional mode.

7. Pass-Through Bus
===================

``fret_out_valid`` and ``fret_out_data`` repeat ``fret_in_valid`` and
``fret_in_data`` two ``clk`` cycles later. Stage 1 sits at the west edge and
stage 2 at the east edge, and the bus carries no logic. The specification
and the RTL name the stage 2 registers ``stage2_valid`` and ``stage2_data``,
but synthesis names a flip-flop after the output it drives. The netlists
therefore hold them as ``u_fret.out_valid`` and ``u_fret.out_data[k]``,
beside ``u_fret.stage1_valid`` and ``u_fret.stage1_data[k]``, and hold no
``u_fret.stage2_*``. The bus has no reset and keeps forwarding through a
core reset and a configuration reset. Its outputs are unknown for the first two
cycles after ``clk`` starts. It has no ready signal, so the receiver must
take every valid word.

Between copies that do not abut, the path from the sending register to
``fret_in_*`` must fit within 489 ps, including that register's
clock-to-output delay and the clock skew between the two. The path from
``fret_out_*`` to the capturing register must fit within 489 ps in the same
way, including its setup.

Between abutted copies the path runs from stage 2 of one copy to stage 1 of
the next, inside the two macros, and is timed at the top with the Liberty
views. Its margins in the views of run 014 are given below, for both clock
pins at the same arrival and before the top's uncertainty, derate and skew.
The receiving pins load 0.84 to 1.73 fF, so the setup row reads the output
arc at 1.73 fF and the hold row at 1.44 fF, the lowest load of its table.

.. table:: Abutted pass-through, margins from the Liberty views (run 014)

   =====  ======  ====================================  ==============================  ========
   Check  Corner  Sending copy                          Receiving copy                  Margin
   =====  ======  ====================================  ==============================  ========
   Setup  SS      Clock to ``fret_out``, latest bit,    Setup of ``fret_in``, worst     631.3 ps
                  407.3 ps                              bit, -149.9 ps
   Hold   FF      Clock to ``fret_out``, earliest bit,  Hold of ``fret_in``, worst      79.4 ps
                  226.6 ps                              bit, 147.2 ps
   =====  ======  ====================================  ==============================  ========

The worst bits of the two copies are combined, so each margin is a lower
bound for any single bit. The hold margin is reduced by the top's hold
uncertainty and by its early derate on the output arc (section 2.2). The
block's own early arrival at the ``fret_out`` pins lies up to 19.1 ps below
that arc at FF and 10 fF (``fret_out_data[209]``, run 014). What remains is
the skew by which the receiving copy's ``clk`` pin may lag the sending
copy's.

8. Power
========

8.1 Supply pins and feed points
-------------------------------

``VDD`` and ``VSS`` are on M9, nine straps each, 1.6 um wide at a pitch of
21.6 um and running from y = 1.071 um to y = 125.289 um. The VDD straps are
centered at x = 7.08 + 21.6 n um and the VSS straps at x = 5.08 + 21.6 n um
(n = 0 to 8). The block's grid continues on M8 to M5 down to the M1 and M2
rails (Specification, section 9.4).

The drop analysis of sign-off feeds the straps at the points below, each an
ideal source of 1.6 x 1.6 um on M9. They stand for bumps of 16 um on every
second strap of each rail in rows 50 um apart, each bump feeding its strap
at three points 6 um apart.

.. table:: Feed points of the drop analysis (um from the macro's origin)

   =====  ====================================  ============================================  ======
   Rail   Strap centers fed (x)                 Feed points along each strap (y)              Points
   =====  ====================================  ============================================  ======
   VDD    7.08, 50.28, 93.48, 136.68, 179.88    6.5, 12.5, 18.5, 56.5, 62.5, 68.5, 106.5,     45
                                                112.5, 118.5
   VSS    26.68, 69.88, 113.08, 156.28          6.5, 12.5, 18.5, 56.5, 62.5, 68.5, 106.5,     36
                                                112.5, 118.5
   =====  ====================================  ============================================  ======

The top must feed each rail at these points, or at more of them, from the
Pad layer through V9. The drop figures below hold only for that feed.

8.2 Drop budget
---------------

The static IR-drop limit of 3% of the supply on each rail covers the whole
path from the chip supply to the cells. The macro's drop below its feed
points adds to the drop of the chip's supply network above them, so the 3%
is shared between the two. The analysis is static at TT (0.70 V) with the
cell activity of the workload run and 1.5 mW added for each SRAM. The split
is given below.

.. table:: IR-drop budget at TT (run 014, estimate)

   ==============================  ===================  ===================
   Figure                          VDD                  VSS
   ==============================  ===================  ===================
   Limit, chip supply to cells     3% (21.0 mV)         3% (21.0 mV)
   Macro, feed points to cells     2.12% (14.9 mV)      2.17% (15.2 mV)
   Left for the chip network       0.88% (6.1 mV)       0.83% (5.8 mV)
   ==============================  ===================  ===================

The worst point on both rails is the clock buffer beside the clock pin of
SRAM bank 3, at x = 75.5 um near the north edge (run 014). The power behind
these figures is listed below.

.. table:: Power at TT, workload run (run 014, estimate)

   ===============================  ===================================================
   Figure                           Value
   ===============================  ===================================================
   Macro                            69.8 mW, about 100 mA at 0.70 V
   SRAMs, all eight                 37.4 mW, of which 25.4 mW from the typical view and
                                    1.5 mW for each SRAM from the specification
   ===============================  ===================================================

9. Scan
=======

The macro has full scan with eight chains. Every flip-flop is on a chain
except the four of the two reset synchronizers. The chains traced on the
routed netlist of run 014 are listed below.

.. table:: Scan chains (run 014)

   ==========  ===========  ================  =================  =======  ================
   Chain k     Clock        Input             Output             Length   Output inverted
   ==========  ===========  ================  =================  =======  ================
   0, 1, 2     ``clk``      ``scan_in[k]``    ``scan_out[k]``    891      yes
   3           ``clk``      ``scan_in[3]``    ``scan_out[3]``    892      no
   4, 5, 6     ``clk``      ``scan_in[k]``    ``scan_out[k]``    891      yes
   7           ``cfg_clk``  ``scan_in[7]``    ``scan_out[7]``    75       yes
   ==========  ===========  ================  =================  =======  ================

The scan flip-flops (``SDFHx1`` and ``SDFHx2``) have only an inverted
output, and each one passes it to the next scan input. A chain of odd length
therefore returns its pattern inverted, and one of even length does not. A
pattern shifted through every chain of the routed netlist came out intact in
the scan shift simulation (run 014). That simulation runs without cell
delays and changes ``scan_in`` at the falling clock edge, 5 ns after the
rising one, which lies beyond the 3.0 ns input budget of step 3 below. It
shows that each chain shifts, and the shift timing of the ports rests on the
shift-mode timing of sign-off alone.

Shift follows the steps below, as constrained for sign-off.

1. ``rst_n`` and ``cfg_rst_n`` are held high.
2. ``scan_en`` is set to 1 while both clocks are stopped, which also opens
   every clock gate.
3. ``clk`` and ``cfg_clk`` run at 10 ns. ``scan_in`` arrives within 3.0 ns
   after the mean clock arrival of its chain's clock, and ``scan_out`` is
   valid from 3.0 ns before the next arrival. A full load takes 892 cycles
   (8.92 us).
4. ``scan_en`` returns to 0 while both clocks are stopped, and the capture
   pulses run in functional mode, whose timing covers the functional
   periods and any longer ones.

In functional mode ``scan_out[k]`` follows the last flip-flop of chain k and
toggles, but carries no function. In the RTL ``scan_out`` is tied low and
``scan_in`` is unread, so the chains exist only in the netlists. Sign-off
compared the netlists with the RTL with ``scan_en`` held at 0.

10. Integrator Requirements
===========================

The macro relies on the top for the following.

* The macro is placed in R0, with its origin on the M5 and M6 track grids
  where the abutment allows, and nothing is routed over it on M1 to M9. In a
  row of abutted copies the top's router reaches the north and south pins of
  three copies in four off its M5 tracks (section 3.3).
* Hold at the macro's outputs is checked with an early derate on the arcs of
  the Liberty views or with the netlist and SPEF (section 2.2).
* Each supply rail is fed at the points of section 8.1 or more, and the
  chip network keeps its own drop within the part that section 8.2 leaves
  to it.
* The clock reaches the macro's registers at the mean arrival of
  section 5.2, balanced with the top's registers that face the macro.
* ``scan_en`` is held at 0 in functional mode and changes only while both
  clocks are stopped.
* The control master follows the four-phase handshake of Ports and
  Registers, section 5.1. It holds ``csr_req``, ``csr_we``, ``csr_addr`` and
  ``csr_wdata`` stable until ``csr_ack`` rises, starts a new request only
  once ``csr_ack`` is low, and never repeats a request after a reset of
  either side.
* REGION is written after every core reset and before the imports of a
  region shape.
* Before START every cell is filled from slot 0 without gaps, in any order.
  Between steps CLEAR or REGION is written before the next step's atoms.
* The cutoff is changed by writing CUTOFF_LO and then CUTOFF_HI.
* The pair lane receivers follow the valid and ready rule, and the receiver
  of the pass-through bus takes every valid word.
* Both clocks run during reset, and each reset lasts at least four cycles of
  its own clock.

11. Estimates, Limits and Open Items
====================================

11.1 Estimates
--------------

The kit has a typical view only for the SRAM. It is used at every corner
with a 10% derate, and every figure that rests on it is an estimate. The
estimates are listed below.

.. table:: Estimates (run 014)

   ====================================  =================================================  ==========================
   Figure                                Rests on                                           Value
   ====================================  =================================================  ==========================
   SRAM clock to output and setup        Typical SRAM view, 10% derate                      218 ps and 50 ps before
                                                                                            the derate
   Slack of paths into and out of the    Typical SRAM view, 10% derate                      Within the macro's setup
   SRAMs                                                                                    and hold slack below
   Power                                 Typical SRAM view, 1.5 mW for each SRAM,           69.8 mW
                                         workload activity without cell delays
   Static IR drop                        That power and ideal feed points                   2.12% VDD, 2.17% VSS
   ====================================  =================================================  ==========================

The activity comes from a simulation without cell delays, so glitch power is
left out. The port arcs of the Liberty views end at registers and pass
through no SRAM.

11.2 Limits and open items
--------------------------

Run 014 was built by one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release
RUN=014`` from a fresh clone of commit 09878e8 into an empty build folder.
Sign-off passed 31 checks with the release bars, and three did not apply
to this block (frozen files, antenna rules and hardened sub-blocks). Its
figures equal those of run 013, the recorded build of the same design that
the release is held to. The block's own checks of latency, filter stage
balance, SLVT share, the nine floorplan rules, scan shift, reset simulation
and the views passed as well. The SLVT share is 4.98% of the cells against
the specification's limit of 25%. The filter stage balance came to 65.3 ps
at SS, 61.5 ps at TT and 76.0 ps at FF against the specification's limit of
80 ps, which leaves 4.0 ps at FF.
The worst slack of each mode and corner is given below.

.. table:: Worst slack of sign-off (ps, run 014)

   =====  ======  ======  =====
   Mode   Corner  Setup   Hold
   =====  ======  ======  =====
   func   SS      +16.4   +17.1
   func   TT      +179.4  +15.2
   func   FF      +243.9  +7.8
   shift  SS      +365.5  +17.1
   shift  TT      +521.8  +15.2
   shift  FF      +608.2  +7.8
   =====  ======  ======  =====

The worst setup slack lies in functional mode at SS, and the worst hold
slack at FF in both modes. Slack on the paths into and out of the SRAMs rests
on the typical SRAM view and is an estimate (section 11.1). The following
limits and open items remain.

* Hold at FF has little to spare, and its worst path is a scan link between
  two registers of one filter. A flat top may read the macro's hold a few ps
  worse than the block alone, so the top should check these paths with the
  netlist and SPEF.
* The Liberty views cover only the functional mode at SS and FF, with one
  arc per output for setup and hold, scalar input constraints, and no power
  or limits (section 2.2). Shift-mode timing at the top uses the netlist,
  the SPEF and the shift constraints.
* The output arcs of the views lie above the block's early arrival, by up
  to 26.9 ps at FF on the functional outputs (section 2.2), so they are
  optimistic for hold at the top by that much.
* ``write_timing_model`` counts no port driver, since the views are written
  from constraints without ``set_driving_cell``. Their constraints and clock
  tree paths hold for an ideal edge at each pin, and the later arrival
  behind a real driver's edge is not in them (section 5.2).
* The abstract blocks M1 to M9 and the implant layers LVTN, LVTP, SLVTN and
  SLVTP over the whole outline. The top routes no signal over the macro,
  its grid cannot cross it on M8 and M9, and it feeds the M9 pins from the
  Pad layer.
* In a row of abutted copies three copies in four have their north and south
  pins off the M5 track grid, and the top's router must reach them there
  (section 3.3). The outline is fixed since RTL freeze.
* No DRC has been run across the shared edge of two abutted copies or
  between the macro and top cells, and the abutted pass-through has been
  timed only from the Liberty views (section 7).
* DRC of run 014 ran on 50 of the 247 windows of the die and did not judge
  33,800 markers in 18 rules that stock blocks also break. LVS traced the
  GDS's metal to the cells' pins and extracted no device, because the kit
  has no LVS deck. No antenna check was run, because the kit has no antenna
  rules.
* The SRAM simulation model is not among the views (section 2.1).
* The drop analysis is static. Dynamic drop has not been analyzed.
* No test patterns or fault coverage figures have been made for the scan
  chains.
* The scan shift simulation changes ``scan_in`` at the falling clock edge,
  5 ns after the rising one and beyond the 3.0 ns shift input budget, and
  has no cell delays. It does not exercise the shift port budgets (section 9).
