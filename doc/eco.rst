.. ----------------------------------------------------------------------------
.. eco.rst  Release 1.1 engineering change on the 1.0 layout
.. ----------------------------------------------------------------------------

=========================================
PSF Block: Release 1.1 Engineering Change
=========================================

1. Change
=========

Release 1.1 adds one read-only register, IMPORT_COUNT at address 0x0B, which
counts the beats taken on the import port (Ports and Registers, section 6.1).
Software that loads a region can then see how many beats were taken before
it writes START. Every other register, port, pin, clock and reset behavior
stays as in release 1.0. The timing views of release 1.1 also change
(section 5).

The change is made as an engineering change order (ECO) on the routed 1.0
database. The 1.0 RTL, testbench and flow scripts stay as they are, and
``make`` still builds the 1.0 database from them. The ECO is kept apart:

.. table:: ECO sources

   =========================  ==================================================
   File                       Content
   =========================  ==================================================
   ``eco/*.patch``            RTL change, and the reference model and
                              testbench change, for ``patch -p1`` on a copy
                              of the 1.0 sources
   ``eco/cones.py``           Changed registers and their fan-in cones, from
                              the 1.0 and 1.1 synthesized netlists
   ``eco/eco.tcl``            The edit of the routed database
   ``eco/route.tcl``          One routing round of the changed nets
   ``eco/check.tcl``          Routing check after each round, with the nets
                              and keep-outs of the next round
   ``eco/eco.mk``             Make targets of the ECO, the round loop and
                              the run-time check
   ``eco/frozen_except.py``   Generator of the ``except`` list of the frozen
                              table in ``signoff/psf_eco.toml``, from the
                              edit report
   ``eco/picture.py``         Layout picture with the new cells marked
   ``eco/views.tcl``          Liberty views and abstract of release 1.1
   ``eco/early_arcs.py``      Output arcs of the 1.1 views from the block's
                              own early and late arrivals
   ``eco/config.mk``          Flow settings of the ``eco`` variant
   ``signoff/psf_eco.toml``   Sign-off configuration of release 1.1
   =========================  ==================================================

2. Logic
========

The change lies in ``psf_csr``. The module takes the import unit's registered
beat (``write_valid``, the signal that writes the store and the cell counts)
as a new input, so the count and the cell counts see every beat in the same
cycle, and a clear in the cycle after a beat removes that beat from both. The
16-bit counter ``import_count`` rises by one on each registered beat unless
it holds 0xFFFF. It is cleared by the core reset and by ``clear_counts``,
which is high for a performed REGION write and a performed CLEAR command and
for nothing else. The read multiplexer returns the count at address 0x0B.
No port gains a load.

No clock gate is added. The 16 new registers take ``clk`` from leaf buffers
of the ungated tree and hold their value through a multiplexer on D. The
read data register of the crossing (``u_csr_cdc.read_data``, bits 15:0)
changes its fan-in, since its multiplexer gains an input. The registers that
change are found by comparing the fan-in cones of the 1.0 and 1.1
synthesized netlists, register by register, and equivalence proves that the
edited layout matches the 1.1 netlist.

3. Procedure
============

The ``eco`` flow variant starts from the 1.0 variant's ``6_final.odb`` of the
same build folder and takes these steps:

1. The patched copy of the sources is synthesized with the 1.0 settings.
2. ``eco/cones.py`` compares the two synthesized netlists and writes the
   changed registers and the gates of their fan-in cones, with each cone's
   inputs named by the register or port that drives them. Synthesis numbers
   its unnamed gates afresh in each run, so every copied gate and net takes
   the prefix ``eco_``. Registers keep their RTL names.
3. ``eco/eco.tcl`` removes the filler cells, adds the cone gates and the new
   registers, connects each cone to its register's D pin and removes the
   gates that then drive nothing. A new register becomes the scan twin of
   its synthesized cell.
4. New cells are placed at the mean position of the pins they connect to,
   over several rounds, so that the counter follows the read data registers
   and the import unit's beat register.
5. Each new register then takes its clock from the nearest leaf buffer of
   the ungated ``clk`` tree that has taken fewer than four new sinks, and the
   registers are stitched in nearest order into the ``clk`` chain whose
   flip-flop lies nearest them. The chain grows by 16, which the scan rules
   allow (they set no length).
6. The new cells are legalized with every other cell locked, and the script
   stops if any other cell moved.
7. Global routing is incremental, and only nets whose pins changed lose
   their wires before detailed routing (``eco/route.tcl``). Every other net
   is held for the router as a special net, with its shapes near the
   changed nets as obstacles, as the 1.0 ECO stage does. The router cannot
   move a held wire, so a round stops after six iterations, and the nets
   that its violation markers name join the next round. The router does
   not judge every rule against a held net's shapes, so after each round
   ``eco/check.tcl`` checks the box of the round's nets' regions with every
   net regular (``drt::check_drc -box``) against the markers of the same
   check on the whole 1.0 block. A new marker above M2 that names a routed
   net becomes a keep-out, an obstruction on its layer in every later
   round; the held nets of other new markers join the next round. Each
   later round routes only the nets that markers name, so that nets routed
   clean keep their wires, up to ten rounds (run record 016).
   Pin access is computed again in that session, because the router drops
   the access points of pins that it found without a net, which a held
   net's pins are, and ``pin_access`` run in a routing session left the
   router with every net of the block.
8. The fill stage of the flow runs ``flow/eco.tcl`` as in release 1.0, which
   extracts the block, times it at both corners, and repairs any miss by
   threshold swaps, sizing and a local reroute, recording each change. The
   filler cells follow.
9. The finish stage and the GDS are as in release 1.0. The views come from
   ``eco/views.tcl`` (section 5).

``flow/eco.tcl`` runs ahead of the filler cells, as in release 1.0, because
its sizing and buffering need free sites. Its threshold swaps keep each
cell's footprint. Its sizing can change a cell's width and move it, which
the frozen placement check would then report as a moved cell.

4. Sign-off
===========

``signoff/psf_eco.toml`` includes the specification's locked limits, takes the
patched copy as its design and the 1.1 synthesized netlist for equivalence,
and holds the layout to the 1.0 database with a frozen table. Ports, pins,
pin order, outline, placement and the clock tree are kept. Added cells do
not break the placement rule, which concerns the cells of the 1.0 database.
The exceptions are the removed gates, which leave the placement, and the new
registers' clock pins, which join the tree. The changed scan links are nets,
which the frozen table does not keep. The ECO's own goals on cells added, removed and
moved, on nets rerouted and on the ECO's run time are derived in its run
record from the size of the patch before the first ECO run.

Every check of release 1.0 is run on the 1.1 database too: latency on RTL and
routed netlist, stage balance, SLVT share, floorplan and scan rules, a scan
shift through every chain, the four-state reset simulation and the view
check.

5. Views
========

The 1.0 timing views give output arcs up to 26.9 ps later than the block's
early arrival at FF, and 33.1 ps on ``scan_out`` (Integration Notes, section
2.2), which is optimistic for hold at the top. The Liberty area of 1.0 is the
cells' area. The 1.1 views take each output's hold arc from the block's own
early arrival at that corner, so that no arc is later than it, and give the
outline as the area. The view check fails on any arc later than the early
arrival.
