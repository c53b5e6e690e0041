.. ----------------------------------------------------------------------------
.. 004-first-routed.rst  First routed block and whole sign-off run
.. ----------------------------------------------------------------------------

==============================================
Run 004: First Routed Block and Sign-Off Run
==============================================

Variant ``be3`` took the RTL of commit ``79d72d5`` (filter, merge and store
of ``32a2119``, filled flags of ``79d72d5``) through the whole flow of commit
``2615d43`` to GDS with ``make signoff FLOW_VARIANT=be3``, and ran
``signoff run signoff/psf.toml -D variant=be3`` on it. The RTL has moved on
since (``24f6784``, ``35a5185``), so this run describes the block one
revision before the present RTL.

The flow placed and stitched the scan chains, built the clock tree with the
SRAM clock pins on the register tree, repaired setup and hold at both
corners, routed on M2 to M7 and streamed the GDS. Global routing ended with
no overflow, and detailed routing with no violation and no antenna
violation. The routed block holds 55,840 instances before fill (3,599 taps
and the eight SRAMs among them) and 487 mm of signal wire.

.. table:: Stage figures (ps, slow corner unless named)

   ==========================  ==========  ==========  ==========  ==========
   Stage                       Setup WNS   Setup TNS   Hold SS     Hold FF
   ==========================  ==========  ==========  ==========  ==========
   Clock tree, repaired        -0.8        -1          +12.1       +9.9
   Global route                +0.1        0           +14.2       +10.0
   Final, extracted            -9.9        -37         +11.9       +2.6
   ==========================  ==========  ==========  ==========  ==========

The clock tree was measured on the tree's database with placement
parasitics by ``flow/clock_report.tcl``.

.. table:: Clock tree of clk

   ========  ==============  =========  ==================  ===============
   Corner    Mean insertion  Skew       Port register from  Clock pin slew
                                        the mean
   ========  ==============  =========  ==================  ===============
   SS        424 ps          57 ps      +25.6 ps            44 ps
   TT        302 ps          42 ps      +21.9 ps            39 ps
   FF        235 ps          37 ps      +19.5 ps            37 ps
   ========  ==============  =========  ==================  ===============

The SRAM clock pins arrive within 22 ps of the registers' mean, and the
``cfg_clk`` tree has 77 sinks with 12 ps of skew at SS.

Sign-off gave SIGNOFF FAIL with 25 checks passed, and these failed:

* ``slack``: setup in func mode at SS, -9.9 ps on 10 endpoints (TNS
  -37 ps), all in the sequencer's cell list build::

     Startpoint: u_sequencer.build_step[1]$_DFFE_PP_
     Endpoint: u_sequencer.start_offset[1]$_SDFF_PP0_
        1.2770   data arrival time
        1.2671   data required time

  and hold in shift mode at FF, -9.1 ps on 2 endpoints, from ``scan_in[6]``
  to the first flip-flop of chain 6 (``u_fret.out_data[246]``), which the
  flow's hold repair did not see because the flow times only the functional
  mode.
* ``electrical``: 140 pins over the 320 ps slew limit at SS (64 at TT, 70 at
  FF), the worst at 437 ps, on placement buffers of long nets.
* ``rtl``: the layout is older than the RTL it is compared with (see above).
* ``faults``: the planted faults of the block's own checks run on the base
  variant, which held no routed database.
* ``record``: ``runs/signoff.csv`` has no row yet.

The figures that passed are listed below.

.. table:: Passing sign-off figures

   ==============================  ======================================
   Figure                          Value
   ==============================  ======================================
   Die / core area                 24,361 / 23,678 um²
   Cell area                       7,790 um², utilization 57.1%
   Power (workload run)            72.9 mW, 37.4 mW of it in the SRAMs
   Static IR drop                  2.95% (20.7 mV), limit 3%
   DRC, router violations          0, 0 (28,683 stock-rule markers)
   LVS, equivalence, gatesim       pass
   Crossings, structure            pass
   Clock latency / skew            395 ps / 62 ps
   Port skew                       24 ps
   Clock pin slew (TT)             41 ps
   ==============================  ======================================

Power and IR drop rest on the typical-only SRAM view and are estimates.

.. image:: img/004-routed.png
   :width: 600

The congestion picture of the global route shows the SRAMs, whose lower
four layers are blocked, and the band just south of them, where the 512 read
data bits turn toward the stream multiplexers.

.. image:: img/004-congestion.png
   :width: 600

Next: a routed database built from the present RTL, then an ECO stage on it
for the slew repairs, the sequencer's setup paths and a hold buffer at the
scan inputs, and a run with ``--record``.

``make signoff`` then ran the block's own checks on this variant. The filter
stage balance on the routed sign-off timing came to 75 ps, within the 80 ps
rule. The planted faults of those checks read the base variant and could not
run, as listed under ``faults``.
