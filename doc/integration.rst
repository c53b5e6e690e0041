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
cluster. Each copy is the same flat ASAP7 hard macro with N = 4 home atoms,
clocked at 1.125 GHz, with eight ``fakeram_256x64`` SRAMs inside. Its
function, ports and registers are given in the PSF Block: Ports and
Registers, and its structure, floorplan and budgets in the PSF Block:
Specification.

2. Deliverables
===============

The views below are handed to chip integration. Every view is built by the
block's Makefile from a clean checkout.

.. table:: Hand-off views

   ===========  ============================================  ==================================
   View         Content                                       Corner or mode
   ===========  ============================================  ==================================
   GDS          Layout of the macro
   LEF          Outline, pins, blockages and supply pins
   Netlist      Verilog of the routed macro, scan stitched
   Liberty      Timing model of the macro                     SS (0.63 V, 100 C) and FF
   SPEF         Parasitics of the routed macro                RC of each corner
   SDC          Block constraints                             ``func`` and ``shift``
   Pin order    Pins of each edge in placed order
   ===========  ============================================  ==================================

The kit's SRAM is an abstract macro whose layout cell is empty. The macro's
GDS therefore holds empty ``fakeram_256x64`` cells, and its DRC and LVS are
clean only to the level of a stock block of the kit.

3. Instantiation
================

The macro is placed in R0, so that the pass-through enters from the west and
leaves to the east, the import and control ports face north and the pair
lanes face south. It has no parameters. A copy is instantiated as follows.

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

Every output is driven from a register inside the macro.

4. Clocks and Resets
====================

The clocks and resets must meet the requirements below.

.. table:: Clock and reset requirements

   ==============  ===================================================================
   Signal          Requirement
   ==============  ===================================================================
   ``clk``         888.8 ps (1.125 GHz), running during reset
   ``cfg_clk``     5.0 ns (200 MHz), asynchronous to ``clk``, running during reset
   ``rst_n``       Active low, asynchronous, at least four ``clk`` cycles
   ``cfg_rst_n``   Active low, asynchronous, at least four ``cfg_clk`` cycles
   ==============  ===================================================================

Each reset is synchronized inside the macro and takes effect two to three
cycles of its own clock after it is asserted. Both resets must be asserted at
power-up with both clocks running. Either reset may then be asserted alone at
any time, and what each does is listed in Ports and Registers, section 9.
After a core reset the import port stays closed until REGION is written.

The port budgets are counted from the mean clock arrival at the macro's
registers. The top therefore balances its clock to those registers, taking
the macro's clock insertion delay from the Liberty model. In the signed-off
block (runs 006 and 007, whose clock trees are the same) the mean insertion
delay of ``clk`` was 385 ps at SS, 277 ps at TT and 217 ps at FF, with 80 ps
of skew at SS, measured on the routed database with its extracted
parasitics (``make clock-report``).

5. Port Budgets
===============

Each budget below is the part of the period that the top may use outside the
macro, counted from the mean clock arrival at the macro's port registers.
Every port is constrained with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF
load, and port registers see the clock within 44 ps of the mean arrival.

.. table:: Port budgets

   =========================  ==========  =============  ============  ============
   Ports                      Clock       Input delay    Output delay  Edge, layer
   =========================  ==========  =============  ============  ============
   ``imp_*``                  clk         0 to 356 ps    0 to 356 ps   North, M5
   ``lane0_*``, ``lane1_*``   clk         0 to 400 ps    0 to 400 ps   South, M5
   ``fret_in_*``              clk         0 to 489 ps                  West, M6
   ``fret_out_*``             clk                        0 to 489 ps   East, M6
   ``csr_*``                  cfg_clk     0 to 2.0 ns    0 to 2.0 ns   North, M5
   All ports in shift mode    both        0 to 3.0 ns    0 to 3.0 ns
   =========================  ==========  =============  ============  ============

The reset inputs are asynchronous and carry no budget beyond one core period
to the synchronizers. ``clk``, ``cfg_clk`` and the scan ports are on the
north edge on M5.

6. Pass-Through Bus
===================

``fret_out_valid`` and ``fret_out_data`` repeat ``fret_in_valid`` and
``fret_in_data`` two ``clk`` cycles later. Stage 1 sits at the west edge and
stage 2 at the east edge, and the bus carries no logic. The pins are spread
on M6 over the height of the north band, 44.2 um of rows.

The bus has no reset and keeps forwarding through a core reset and through a
configuration reset. Its outputs are unknown for the first two cycles after
``clk`` starts. It has no ready signal, so the receiver must take every valid
word.

The top-level path from the neighbor's launching register to ``fret_in_*``
must fit within 489 ps, including that register's clock-to-output delay and
the clock skew between the two. The path from ``fret_out_*`` to the
capturing register must fit within 489 ps in the same way, including its
setup. A direct connection between two copies is not covered by these
budgets and must be timed at the top.

7. Power
========

The supply pins ``VDD`` and ``VSS`` are on M9. The top brings power on M8
and M9 over the macro, and the macro's grid continues down from M7 to the
M1 and M2 rails.

The static IR-drop limit of 3% of the supply on each rail covers the whole
path from the chip supply to the cells. The macro's drop below its M9 pins
adds to the drop of the chip grid above them, so the 3% is shared between
the two levels. The top must hold the drop at the macro's pins to the
part that the macro's measured drop leaves. The macro's analysis takes
1.5 mW for each SRAM and the cell activity of the workload run.

.. table:: Power figures

   ===========================  ==================
   Figure                       Value
   ===========================  ==================
   SRAM power, each of eight    1.5 mW (estimate)
   Macro power, workload, TT    69.9 mW (estimate, run 007)
   Static IR drop, worst rail   2.11% VSS, 2.05% VDD (estimate, run 007)
   ===========================  ==================

8. Scan
=======

The macro has full scan with eight chains. Shift runs at 100 MHz on both
clocks with ``scan_en`` high, which also opens every clock gate. The reset
synchronizers are not on any chain. The chains are listed below.

.. table:: Scan chains

   ==========  ===========  =================  ==================  ================
   Chain k     Clock        Input              Output              Length
   ==========  ===========  =================  ==================  ================
   0 to 6      ``clk``      ``scan_in[k]``     ``scan_out[k]``     891 or 892
   7           ``cfg_clk``  ``scan_in[7]``     ``scan_out[7]``     75
   ==========  ===========  =================  ==================  ================

In the RTL ``scan_out`` is tied low and ``scan_in`` is unread, so the chains
exist only in the placed and routed netlist. The lengths were counted on the
routed netlist of run 007 by tracing each chain from its input port to its
output port, and a pattern passed intact through every chain in the scan
shift simulation. Each flip-flop passes the inverted output of the
one before it, since SDFHx1 has only an inverted output, so a chain of odd
length inverts and one of even length does not (chain 3 in run 007). The
scan shift simulation (``make check-scan-shift``) derives the expected
polarity of each chain from the netlist.

9. Integrator Requirements
==========================

The macro relies on the top for the following.

* ``scan_en`` is held at 0 in functional mode.
* The control master follows the four-phase handshake of Ports and
  Registers, section 5.1. It holds ``csr_req``, ``csr_we``, ``csr_addr`` and
  ``csr_wdata`` stable until ``csr_ack`` rises and starts a new request only
  once ``csr_ack`` is low. It never repeats a request after a reset of
  either side.
* REGION is written after every core reset and before the imports of a
  region shape.
* Before START, every cell is filled from slot 0 without gaps, in any order.
  Between steps CLEAR or REGION is written before the next step's atoms.
* The cutoff is changed by writing CUTOFF_LO and then CUTOFF_HI.
* The pair lane receivers follow the valid and ready rule, and the receiver
  of the pass-through bus takes every valid word.
* Both clocks run during reset, and each reset lasts at least four cycles of
  its own clock.

10. Estimates and Open Figures
==============================

The kit has a typical view only for the SRAM. It is used at every corner
with a 10% derate, and every figure that rests on it is an estimate. The
table lists those figures and the ones still to be measured.

.. table:: Figure status

   ================================  ==================================  ======================
   Figure                            Rests on                            Status
   ================================  ==================================  ======================
   SRAM clock-to-output and setup    Typical SRAM view, 10% derate       Estimate
   Slack of SRAM read and write      Typical SRAM view, 10% derate       Estimate
   SRAM power                        Specification figure                Estimate
   Static IR drop                    SRAM power, workload activity       Estimate
   Outline                           53% of synthesized area at 3:2      Fixed at RTL freeze: 189.540 x 126.360 um
   Cell count                        Synthesis of the frozen RTL         48,021 cells; 53,468 placed (run 006)
   Setup and hold slack              Routed macro                        +9.6 and +2.5 ps in run 007
   Clock insertion delay             Routed macro                        385 ps at SS (run 006)
   Scan chain lengths                Stitched netlist                    891, 892 and 75 (section 8)
   ================================  ==================================  ======================

The outline was fixed at RTL freeze (commit ``35a5185``) from that
netlist's synthesized area, and the figures of this document follow the
recorded runs.
