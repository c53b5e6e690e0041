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
