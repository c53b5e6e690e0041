.. ----------------------------------------------------------------------------
.. 002-registered-events.rst  Placement after registering the counter events
.. ----------------------------------------------------------------------------

=============================================
Run 002: Counter Events Registered
=============================================

The RTL of commit ``cc8ba10`` (flow of ``a0a5851``) was placed in the same
way as run 001. Registering the run events before the counters removed the
-387 ps path, and WNS fell to -89 ps (TNS -7,990 ps). The placed block holds
49,181 standard cells plus 3,555 taps and the eight SRAMs, with 2,456 SLVT
cells (4.9%).

The worst slack of each group of endpoints is listed below.

.. table:: Worst setup slack by group after detailed placement (ps)

   =============================  ========  ==========
   Group                          Run 001   Run 002
   =============================  ========  ==========
   Filter stage 1                 n/a       +5
   Filter stage 2                 n/a       -89
   Filter stage 3                 -156      -55
   Filter stage 4 (FIFO entry)    n/a       +557
   Pair FIFO count                n/a       -22
   Sequencer                      -93       -67
   Store and SRAM inputs          -76       -48
   Merge and lane queues          -151      -32
   Control registers              -401      +40
   =============================  ========  ==========

The filter stages are far from balanced: stages 2 and 3 miss while stage 4
has 557 ps to spare, and the spread is 646 ps against the 80 ps rule. The
four stages hold about 420 ps of slack in total, so moving the sum of squares
and part of the final adder one stage later can leave each stage near
+100 ps. That change, a shorter merge arbitration and a simpler last mux in
front of the SRAM pins are the next RTL work.

::

   g_filter[4].u_filter.stage2_partial_sum[22]$_DFF_P_/D   -89.17 (VIOLATED)
   u_store.u_bank7.u_ram/ce_in (fakeram_256x64)             -69.45 (VIOLATED)
   u_sequencer.home_count[4]$_DFFE_PP_/D                    -67.45 (VIOLATED)
   u_sequencer.g_slot[3].bank[2]$_DFFE_PP_/D                -66.12 (VIOLATED)

.. image:: img/002-place.png
   :width: 600

Not run: clock tree, routing, hold repair. The pass-through columns, the
SRAM row and the pin plan are unchanged from run 001.
