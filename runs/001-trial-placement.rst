.. ----------------------------------------------------------------------------
.. 001-trial-placement.rst  First placement of the full-size netlist
.. ----------------------------------------------------------------------------

=========================================
Run 001: First Placement at 888.8 ps
=========================================

The full-size RTL with ``HOME_ATOMS`` = 4 was synthesized, floorplanned and
placed at 888.8 ps with scan flip-flops swapped in (RTL as of commit
``1781d26``, flow as of ``461523b``). Timing is at the slow corner with 5%
OCV, 27 ps uncertainty, ideal clocks and placement parasitics.

The synthesized netlist has 46,940 cells, 5,826 flip-flops and 85 clock
gates. After placement the block holds 53,225 instances, of which 3,555 are
taps, so about 49,700 placed standard cells. N = 3 would give about 40,000,
so N = 4 is the value nearest the 50,000-cell estimate and is kept.

The outline follows from the synthesized area at 53% over a 3:2 rectangle.

.. table:: Outline and size

   ==========================  ========================
   Item                        Value
   ==========================  ========================
   Die                         187.92 x 125.28 um
   Core                        185.76 x 123.12 um
   Starting utilization        52.8%
   Utilization after placing   53.9%
   SLVT share (placed)         5.6%
   ==========================  ========================

Timing missed by 401 ps after global placement (TNS -59,054 ps) and by
387 ps after detailed placement. The worst path ran from ``lane0_ready``,
which arrives 400 ps into the cycle, through the handshake decode into the
32-bit saturating ``PAIR_COUNT`` incrementer::

   Startpoint: lane0_ready (input port clocked by clk)
   Endpoint: u_csr.pair_count[30]$_SDFF_PP0_
   ...
   -387.37   slack (VIOLATED)

Failing endpoints by unit were ``u_csr`` 190 (worst -401 ps), the filters
319 (-156 ps), ``u_merge`` 234 (-151 ps), ``u_sequencer`` 67 (-93 ps) and the
SRAM inputs about 41 (-76 ps). Hold at the fast corner missed by 8.8 ps at
the SRAM ``wd_in`` pins, which need about 50 ps of hold, before any repair.
A trial global route had no overflow and used 25% of the routing
resources.

The fix was in the RTL: the run events (lane handshakes, stalls, holds) are
registered before they reach the counters (commit ``ea43c03``), and the
batch-end logic was shortened (``cc8ba10``). Run 002 shows the result.

.. image:: img/001-place-gp.png
   :width: 600

Not run: clock tree, routing, parasitic extraction, hold repair.
