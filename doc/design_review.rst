.. ----------------------------------------------------------------------------
.. design_review.rst  Design review findings of the psf block
.. ----------------------------------------------------------------------------

=================================
PSF Block: Design Review
=================================

The plan was reviewed before design work by working concrete cases through
it, and the table below lists each fault that held, with the fix now in the
specification or the reason for none, and the test or run that covers it.
Rows 1 to 10 come from the first review and rows 11 to 15 from the second.
Sections are cited from the PSF Block: Specification (Spec) and the PSF
Block: Ports and Registers (Ports).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The kit's SRAM model ORs each write into the stored word, so a slot
       written twice reads back the OR of both atoms.
     - Medium
     - Every simulation uses the block's SRAM model, which writes plainly and
       starts unknown (Spec 5.1).
     - Bench run ``config`` (a slot written twice)
   * - 2
     - At a cutoff of one cell edge the home-cell sweep offers about 3.6
       passing pairs per clock to two lanes. Cycle estimates gave 8,060 to
       8,420 cycles per home cell instead of about 7,200, and the holds
       pushed about 500 pairs past the 11-cycle latency.
     - High
     - The read order spreads the home and face reads among low-pass cells
       (Spec 6.3). A full FIFO popped in the same cycle is left out of hold,
       and latency counts only cycles in which the pipeline advances
       (Spec 6.5).
     - Workload run (``home_cell_cycles`` at most 7,400, ``hold_cycles``),
       latency script on RTL and routed netlist
   * - 3
     - A home cell of 62 atoms with N = 4. Shadow registers 2 and 3 of the
       last batch still hold slots 54 and 55, so their pairs are sent twice.
       A cell with fewer than N atoms loads unwritten words.
     - High
     - Each home register has a valid bit, set only below the count, and the
       load sweep reads min(N, C) slots (Spec 6.1).
     - Bench run ``partial`` (counts not a multiple of N, below N and zero)
   * - 4
     - Atoms are imported under REGION 8 x 2 x 2, then REGION 4 x 4 x 2 is
       written and a run started. Cell 5 is walked with the words of cell 9.
     - Medium
     - A REGION write clears every cell count, and REGION is written before
       the imports (Ports 5.3).
     - Bench run ``config`` (REGION rewritten after imports) and ``shapes``
   * - 5
     - With CUTOFF at 1.5 cell edges squared, a pair 1.2 cell edges apart
       passes the compare, but the partner's cell lies outside the half-shell
       and is never read, so the pair is lost.
     - Medium
     - CUTOFF accepts at most 1.0 cell edge squared, and a larger write is
       dropped and sets WERR (Ports 5.3).
     - Bench run ``config`` (CUTOFF of 1.25 dropped, WERR set, old value kept)
   * - 6
     - A core reset just after the core acknowledges a read. The
       configuration side catches the cleared acknowledge or misses it, so
       the read returns 0 or the access, a START among them, is repeated with
       reset values.
     - High
     - The core's request synchronizer has no reset. The core clears its
       acknowledge and read data only while the synchronized request is low,
       and acts only on a request seen with its acknowledge low (Spec 3.4).
     - Bench runs ``reset_core`` (reset swept across a read) and
       ``reset_start`` (reset swept across a START write)
   * - 7
     - The sequencer is idle one cycle after its last issue, but the last
       pairs are compared up to seven cycles later and may wait at the lanes.
       A CUTOFF write or an import accepted then changes results or meets a
       repeated SRAM read.
     - Medium
     - BUSY lasts until no SRAM read, filter stage, pair FIFO or lane queue
       holds an entry, and writes and imports wait for it (Spec 8.3).
     - Bench run ``backpressure`` (writes and an import tried while the
       lanes hold the last records)
   * - 8
     - A core reset of 10 cycles clears the pass-through valid bits and drops
       ten of the neighbor's force words, because the bus has no ready.
     - Medium
     - The 514 pass-through flip-flops have no reset and forward through a
       core reset (Spec 3.3).
     - Bench run ``reset_core``, with every pass-through word checked in
       every run
   * - 9
     - Filter split at SS. The last stage (final compression, 36-bit adder,
       compare, write enable and the wire to distant FIFOs) came to about
       -140 ps while stages 2 and 3 kept about +400 ps, a spread of 410 to
       540 ps against the 80 ps window.
     - High
     - The squares cross stage 2 in carry-save form, stage 3 forms the exact
       r², and stage 4 holds the compare with the FIFO beside its filter
       (Spec 7.3). Partial products in stage 1 were rejected, because they
       add about 3,264 scan flip-flops.
     - Stage balance script on placed timing of the trial netlist and on
       routed timing
   * - 10
     - With a registered lane ready, a record shown in the cycle in which the
       receiver drops ready is lost, or shown again and taken twice.
     - Medium
     - Each lane has a two-entry output queue whose head and count follow the
       ready input directly, and the outputs are registers (Spec 8.2).
     - Bench run ``backpressure`` (random and bursty lane ready, every
       record counted once)
   * - 11
     - A run ends while the link holds the next step's atoms with
       ``imp_valid`` high. About 50 atoms are taken before the host can read
       STATUS and write CLEAR, and CLEAR then zeroes their counts, so a cell
       whose atoms all came early is never walked. Without CLEAR, a cell that
       shrank keeps its old atoms.
     - High
     - The import port closes on START and reopens only on CLEAR or REGION,
       and after a core reset only on REGION (Ports 5.3 and 6).
     - Bench runs ``handover`` (``imp_valid`` held high across the end of a
       run and a core reset) and ``reset_core``
   * - 12
     - CUTOFF is checked on each word. From 1.0 to 0.5 with the low word
       first, the low write would give 0x1_8000_0000 and is dropped, and the
       high write then leaves 0. High word first fails the change from 0.5
       to 1.0 in the same way.
     - High
     - The low word is staged, and the CUTOFF_HI write checks and loads all
       33 bits together (Ports 5.3).
     - Bench run ``config`` (cutoff 1.0, then 0.5, then 1.0, each with a run)
   * - 13
     - The count is the highest atom index plus one. A cell imported at
       slots 0 and 5 walks slots 1 to 4 with stale or unknown words and
       sends false pairs.
     - Medium
     - Each cell must be filled from slot 0 without gaps before START, and
       what a gap reads is specified (Ports 4). Valid bits for each slot were
       not added, because they cost 2,048 flip-flops.
     - Bench runs ``workload`` and ``partial`` (beats in random order) and
       ``reset_core`` (slots below the count read the atoms kept in memory)
   * - 14
     - Sharing cells between streams conflicted with interleaving in each
       stream's own banks. With a full home cell whose class 110 and 111
       neighbors are empty, fixed banks leave stream 0 at most 63 reads per
       batch against 448 for stream 1, four evaluations per clock without a
       single conflict.
     - Medium
     - Each stream keeps at most two open cells and takes the rest from its
       own end of one shared list, while it has no more reads left than the
       other stream (Spec 6.3). The model follows the same rules.
     - Bench run ``uneven``, cycle count against the model
   * - 15
     - ``cfg_rst_n`` alone is asserted during a START access, after the core
       has performed it and before ``csr_ack`` returns. A short run ends
       within the reset. With ``csr_req`` still high after it, START is sent
       and performed again, and every pair is delivered twice.
     - High
     - A configuration reset clears the request only while ``csr_req`` is
       low and holds ``csr_ack`` low while it lasts (Ports 9.1).
     - Bench run ``reset_config`` (START held through a configuration reset
       with a run shorter than the reset)

The outline, the pin counts of every edge, the SRAM read path, the hold
signal, the broadcast, the port paths, the pass-through, the bank mapping of
every region shape, the filter widths and the 7-cycle latency were
recomputed without a fault.

Changes made during implementation were checked against the same kinds of
case, and the table below lists each with the case that called for it.

.. list-table:: Changes after the review
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Case
     - Severity
     - Change
     - Covered by
   * - 16
     - Workload with all cells full: stream 0 ran out of its own cells in
       batches 8 to 15 and took position 7, so the batch grew to 448 plus
       the home reads and both streams met on one bank. The schedule took
       7,308 cycles with 8 stalls, and the run missed 7,400.
     - Medium
     - A stream takes a cell only while it has no more reads left than the
       other stream (Spec 6.3). The schedule falls to 7,172 cycles with no
       stall.
     - Bench runs ``workload`` and ``partial`` (STALL_CYCLES held exactly
       to the model)
   * - 17
     - With one home read in four, the workload held the pipeline for 202
       cycles, mostly while stream 0 read the home cell, and took 7,424
       cycles.
     - Medium
     - The home cell is read on one issue in eight (Spec 6.3). Holds fall to
       153 and the run to 7,362 cycles.
     - Bench run ``workload`` (``home_cell_cycles``, ``hold_cycles``)
   * - 18
     - Placed at SS, the filter stages were 646 ps apart and stages 2 and 3
       missed, because stage 4 held only the compare.
     - High
     - The adder is split between stages 3 and 4 and the compare works in
       carry-save form (Spec 7.3).
     - Stage balance script on placed timing (70 ps, run 003) and on routed
       timing

Release 1.1 adds IMPORT_COUNT as an ECO on the 1.0 layout (Ports 6.1 and the
PSF Block: Release 1.1 Engineering Change, ECO). Before the patch was settled,
the register's text and the ECO plan were reviewed in the same way, with the
requirements, the register text and the plan only. The table below lists the
faults found.

.. list-table:: Release 1.1 review findings
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 19
     - The plan counted a beat of its own, formed from ``imp_valid`` and the
       port's open flag. A block whose ``imp_ready`` follows the open flag a
       cycle later would count a beat that was never taken, and the new
       register would load the ``imp_valid`` pin.
     - Medium
     - The count takes the import unit's registered beat, which writes the
       store and the cell counts (ECO 2). No port gains a load.
     - Bench run ``import_count`` (count equal to the beats taken, at the
       port, through full and partial imports)
   * - 20
     - Synthesis numbers unnamed gates afresh, so a copied gate could take
       the name of an unrelated gate of the 1.0 layout.
     - Medium
     - Every copied gate and net takes the prefix ``eco_``, and registers
       keep their RTL names (ECO 3).
     - ECO run record (cells added, equivalence)
   * - 21
     - The frozen table excepts only removed gates and new clock pins, while
       the ECO adds gates and registers and the ECO stage may size cells.
     - Medium
     - Added cells are outside the placement rule, which concerns the 1.0
       cells. Scan links are nets, which the table does not keep. Sizing by
       the ECO stage that moves a cell is reported as a moved cell and
       fails the ECO's goal (ECO 3 and 4).
     - ECO run record (frozen figures)
   * - 22
     - All new registers lie together, so the nearest leaf buffer would take
       all 16 new sinks and delay its own registers' clock.
     - Medium
     - A leaf buffer takes at most four new sinks (ECO 3). The chain grows by
       16, and the scan rules set no length.
     - ECO run record (clock report), scan shift simulation
   * - 23
     - The plan chose each register's leaf and chain before it had a
       position.
     - Low
     - Cells are placed first, then clocked and stitched, then legalized
       (ECO 3).
     - ECO run record
   * - 24
     - The plan's last step built the views as in release 1.0, whose output
       arcs are optimistic for hold.
     - Low
     - The views come from ``eco/views.tcl`` (ECO 3 and 5).
     - View check with the arc rule
   * - 25
     - 2,048 beats with one slot sent twice and one never sent read the same
       count as a full import.
     - Low
     - The register text says that a slot written twice counts twice, so a
       matching count does not prove every slot written (Ports 6.1).
     - Bench run ``import_count`` (slot written twice)
   * - 26
     - A clearing write that reached the core before a configuration reset
       is performed during it, so a read after the reset does not include
       every beat taken during it. No read can be performed in the first
       core cycle after a configuration reset.
     - Low
     - The text gives the read after a configuration reset with that
       exception and refers to Ports 9.1 (Ports 6.1).
     - Bench run ``import_count`` (configuration reset in mid-import)
   * - 27
     - The clear was defined in core cycles only, so a testbench at the
       ports could not decide the count after a CLEAR during an import.
     - Low
     - A table gives the beats that a clearing write removes by its
       handshake (Ports 6.1).
     - Bench run ``import_count`` (clear during an import)

The cases of a clear and a beat in one cycle, saturation with a clear and a
beat in the same cycle, a core reset in mid-import, the read table, dropped
writes, START with the port open and a slot written twice were worked
through without a fault.
