.. ----------------------------------------------------------------------------
.. spec.rst  Specification of the psf block
.. ----------------------------------------------------------------------------

=================================
PSF Block: Specification
=================================

1. Design
=========

The ``psf`` block is the half-shell pair scheduler and distance filter bank
of one force-pipeline cluster. The chip carries 16 copies, one for each
cluster. A copy stores the positions of a region of 32 cells (2,048 atoms) in
eight SRAM banks, walks a programmed range of home cells against their 13
half-shell neighbor cells, and sends every atom pair whose squared distance is
at or below a programmed cutoff on two pair lanes. The 256-bit force-return
bus of the neighboring cluster crosses the block through two register stages.

Positions arrive over 9 Gb/s serial links that are deserialized 1:8. The core
clock of 1.125 GHz is this word rate, and the import port takes one link word
per clock.

The block holds N home atoms (``HOME_ATOMS``) in double-buffered registers and
compares each against two fetch streams, so 2N filters evaluate 2N pairs per
clock. N is 4 and may be set from 3 to 5 after the first synthesis. The block
is hardened as one flat ASAP7 macro of about 50,000 placed standard cells
(estimate) and eight ``fakeram_256x64`` macros.

What is visible at the ports and registers is specified in the PSF Block:
Ports and Registers document, which is binding for verification. This
document gives the internal structure, the floorplan and the budgets.

2. Ports
========

The ports are summarized by interface in the table below. The full port list,
the data formats and the register map are given in Ports and Registers,
sections 2, 3 and 5. Port names are fixed, because the sign-off limits match
them by prefix.

.. table:: Interfaces

   ====================  ==================================  ====  =====  =====  ========  ===============
   Interface             Ports                               Pins  Edge   Layer  Clock     Budget in, out
   ====================  ==================================  ====  =====  =====  ========  ===============
   Core clock, reset     ``clk``, ``rst_n``                  2     North  M5               asynchronous
   Config clock, reset   ``cfg_clk``, ``cfg_rst_n``          2     North  M5               asynchronous
   Import                ``imp_valid``, ``imp_ready``,       130   North  M5     clk       356 ps
                         ``imp_data[127:0]``
   Control               ``csr_*``                           73    North  M5     cfg_clk   2.0 ns
   Pair lanes            ``lane0_*``, ``lane1_*``            100   South  M5     clk       400 ps
   Pass-through in       ``fret_in_valid``,                  257   West   M6     clk       489 ps
                         ``fret_in_data[255:0]``
   Pass-through out      ``fret_out_valid``,                 257   East   M6     clk       489 ps
                         ``fret_out_data[255:0]``
   Scan                  ``scan_en``, ``scan_in[7:0]``,      17    North  M5     both      3.0 ns in shift
                         ``scan_out[7:0]``
   ====================  ==================================  ====  =====  =====  ========  ===============

A budget is the part of the period taken outside the block and is counted
from the mean clock arrival at the block's registers. It applies to inputs and
outputs alike. The constraints drive every input from a ``BUFx2_ASAP7_75t_R``
and load every port with 10 fF.

Inputs may feed logic directly, and the lane ready inputs drive the lane
queues without a register (section 8.2). In the RTL ``scan_out`` is tied low
and ``scan_in`` is unread until the chains are stitched.

3. Clocks, Resets and Modes
===========================

3.1 Clocks and modes
--------------------

The block has two clocks and two modes. The mode names are fixed by the
sign-off limits, and the clocks are as follows.

.. table:: Clocks by mode

   =====  ===========  ========  ====================  ==============  =============
   Mode   Clock        Period    Relation              Setup uncert.   Hold uncert.
   =====  ===========  ========  ====================  ==============  =============
   func   ``clk``      888.8 ps                        27 ps           8 ps
   func   ``cfg_clk``  5.0 ns    asynchronous to clk   27 ps           8 ps
   shift  ``clk``      10.0 ns                         27 ps           8 ps
   shift  ``cfg_clk``  10.0 ns                         27 ps           8 ps
   =====  ===========  ========  ====================  ==============  =============

``scan_en`` is 0 in functional mode and 1 in shift mode, where every flip-flop
takes its scan input and every clock gate is open.

3.2 Corners
-----------

Timing is signed off at the corners below, with parasitics extracted from the
routed block.

.. table:: Corners and derates

   =====  ========================  ==============================
   Check  Corner                    Derate
   =====  ========================  ==============================
   Setup  SS, 0.63 V, 100 C         5% OCV on cells and nets
   Hold   SS and FF                 5% OCV on cells and nets
   SRAM   Typical view at all       10% on the macro's arcs
   =====  ========================  ==============================

The kit has a typical view only for the SRAM macro. It is used at every corner
with twice the derate, and every figure that depends on it is an estimate.

3.3 Resets
----------

Each clock domain has an active-low reset input. The input passes through a
two-stage synchronizer of plain flip-flops in that domain (``psf_sync``,
instances ``u_rst_sync`` and ``u_cfg_rst_sync``). Every other register has a
synchronous reset from the synchronizer output or no reset at all, because
the kit has no scan flip-flop with an asynchronous reset. Payload registers
that travel behind a valid bit need no reset. The clocks must run during
reset.

A core reset alone returns the control registers, the cell counts, the
sequencer, the filter pipelines, the pair FIFOs and the lane queues to their
reset state, and a run in progress is abandoned. The SRAM contents are kept.
The 514 pass-through flip-flops have no reset and keep forwarding, because the
bus has no ready signal and words dropped during the reset could not be sent
again. A configuration reset alone clears only the configuration side of the
control crossing. The behavior seen at the ports, and the minimum reset
length, are given in Ports and Registers, section 9.

3.4 Control crossing
--------------------

The configuration side (``psf_csr_cdc``) registers ``csr_req``, ``csr_we``,
``csr_addr`` and ``csr_wdata`` on ``cfg_clk``. The registered request level
crosses to the core through a two-stage synchronizer. Address and data cross
without synchronization, since the four-phase handshake holds them stable
until the acknowledge has returned. The core performs the access and
registers its acknowledge and read data. The acknowledge crosses back through
a two-stage synchronizer, and the configuration side then registers the read
data and drives ``csr_ack`` and ``csr_rdata`` from registers. All control and
status registers are in the core domain.

Every access is performed once across a reset of either side. The core's
request synchronizer has no reset. The core clears its acknowledge and read
data only while the synchronized request is low, and it acts on a request
only while its acknowledge is low. The configuration side follows the same
rule. A configuration reset clears its request register only while
``csr_req`` is low, and ``csr_ack`` is held low while the reset lasts. The
resulting outcomes are listed in Ports and Registers, section 9.1.

Every path between the two clocks is constrained to one core period
(888.8 ps) with a maximum delay and has no hold check. The handshake holds
the data for at least two cycles of the receiving clock before it is used, so
a bound of one core period keeps the data ahead of its qualifier.

3.5 Scan and clock gating
-------------------------

The block has full scan. Synthesis maps to plain flip-flops, and ``SDFHx*``
scan flip-flops are swapped in and stitched into eight chains after
synthesis. Chains 0 to 6 hold the ``clk`` registers and chain 7 the
``cfg_clk`` registers. The two reset synchronizers are left off the chains,
so the reset pins alone control the reset state during test.

Pipeline enables, hold among them, act through clock gates. Each is a
``psf_clock_gate`` wrapper of an ``ICGx*_ASAP7_75t_*`` cell whose test enable
is driven by ``scan_en``, so every gated register shifts.

The implementation flow times both modes with one set of constraints, the
functional one with ``scan_en`` released. There the enable is an input of
each clock domain, due within that clock's period, so that the test enables
of the clock gates are timed and shift paths get hold repair. Sign-off holds
``scan_en`` at 0 or 1 in the constraints of each mode.

The enable reaches about 6,400 pins (every ``SE`` pin of the scan
flip-flops and the clock gates). Its tree is built after the chains are
stitched, along the floorplan of section 9.2, in the levels below.

.. table:: Scan enable tree

   ===========  ==========================================================  ==========================
   Level        Placement                                                   Fanout
   ===========  ==========================================================  ==========================
   Input        ``scan_en`` input buffer at the north edge                  the spine buffer
   Spine        center of the four trunks                                   4 trunks
   Trunk        west and east halves of the SRAM band and of the logic      3 to 6 branches
   Branch       each pass-through column, each SRAM pair with its channel,  up to 12, with extra
                west and east halves of the middle band and of each         levels where needed
                filter row
   Leaf         mean of its pins                                            up to 24 pins within 20 um
   ===========  ==========================================================  ==========================

Every driver of the tree is then sized until no pin sees more than 160 ps at
SS on placement estimates, half the 320 ps limit of the enable pins. In run
006 the stock repair had left the enable at 80% of the limit on global-route
estimates (256 ps), and the routed wire came out up to 30% slower (331.8
ps), so a target for placement estimates must leave more than that 30% of
room: at 160 ps, a routed net could be twice as slow as its estimate and
still meet the limit.

4. Units
========

The RTL has one module per file in ``rtl/``. The units are listed below in
data-flow order.

.. table:: Units

   ==================  ==============================  ===================================================
   Module              Instances                       Function
   ==================  ==============================  ===================================================
   ``psf_import``      ``u_import``                    Import register, bank decode, store write, counts
   ``psf_store``       ``u_store``                     Eight banks, write path, two-stream read crossbar
   ``psf_sram``        ``u_bank0`` to ``u_bank7``      Wrapper of one ``fakeram_256x64`` (``u_ram``)
   ``psf_sequencer``   ``u_sequencer``                 Cell walk, cell list, bank arbitration, replay
   ``psf_stream``      ``u_stream0``, ``u_stream1``    Bank read mux, stream and broadcast registers
   ``psf_home``        ``u_home``                      N double-buffered home registers with valid bits
   ``psf_filter``      ``u_filter0`` to ``u_filter7``  Difference, squares, sum and cutoff compare
   ``psf_pair_fifo``   ``u_fifo0`` to ``u_fifo7``      Two-entry pair FIFO beside each filter
   ``psf_merge``       ``u_merge``                     Merge onto two lanes, lane queues and registers
   ``psf_csr``         ``u_csr``                       Control and status registers, counters
   ``psf_csr_cdc``     ``u_csr_cdc``                   Configuration-side port registers, crossing
   ``psf_fret``        ``u_fret``                      Pass-through stages ``stage1_*`` and ``stage2_*``
   ``psf_sync``        ``u_rst_sync``,                 Two-stage reset synchronizer
                       ``u_cfg_rst_sync``
   ``psf_clock_gate``  one for each gated group        Clock gate cell wrapper, test enable on ``scan_en``
   ==================  ==============================  ===================================================

The banks sit inside ``u_store``. Filters 0 to N-1 take stream 0 and filters
N to 2N-1 take stream 1. Home register k feeds filters k and N+k.

From release 1.1, ``u_csr`` also holds IMPORT_COUNT (Ports and Registers,
section 6.1). It is a 16-bit saturating count of the import unit's registered
beats (``write_valid``), cleared by the core reset and by the same clear that
zeroes the cell counts, and read at address 0x0B. Release 1.1 is built as an
ECO on the routed 1.0 database (PSF Block: Release 1.1 Engineering Change).
Its RTL, model and testbench are those of release 1.0 with the patches in
``eco/`` applied.

5. Memories and Bank Mapping
============================

5.1 SRAM macro
--------------

Each bank is one ``fakeram_256x64`` macro inside the ``psf_sram`` wrapper. A
word holds one atom in the layout of the import beat's bits 63:0. The timing
figures below are taken from the kit's typical view, and the power is the
specification's figure for the drop analysis.

.. table:: SRAM macro

   ==================  ===================================
   Figure              Value
   ==================  ===================================
   Organization        256 words of 64 bits, single port
   Outline             16.72 x 42.0 um (702 um\ :sup:`2`)
   Clock to output     218 ps
   Setup               50 ps
   Pins                West edge, M4
   Blockage            M1 to M4 over the whole macro
   Supply              M4 stripes
   Power               1.5 mW
   ==================  ===================================

The macro performs one read or one write per clock. Its output is undefined
in the cycle after a clock with ``ce_in`` low, so the sequencer keeps
``ce_in`` high for every read whose data is used, a repeated read during hold
included.

The kit's behavioral model ORs a write into the stored word. A slot written
twice would then read back the OR of both atoms, so every simulation uses the
block's model (``model/fakeram_256x64.v``), which writes plainly and starts
with unknown contents.

5.2 Bank mapping
----------------

The ``REGION`` register holds the region shape as three base-2 logarithms
(LX, LY, LZ), each 1 to 3 and summing to 5. The bank of a cell is given by the
parities of its coordinates as x[0] + 2 y[0] + 4 z[0]. Every dimension is
even, so each bank holds exactly four cells of any shape. The word address is
8 bits, with the cell's coordinates shifted right by one in the upper two bits
and the atom index in the lower six.

.. table:: Word address by region shape

   =============  ==  ==  ==  ===============================
   Shape (cells)  LX  LY  LZ  Address bits 7:6
   =============  ==  ==  ==  ===============================
   8 x 2 x 2      3   1   1   x[2:1]
   2 x 8 x 2      1   3   1   y[2:1]
   2 x 2 x 8      1   1   3   z[2:1]
   4 x 4 x 2      2   2   1   y[1], x[1] (reset shape)
   4 x 2 x 4      2   1   2   z[1], x[1]
   2 x 4 x 4      1   2   2   z[1], y[1]
   =============  ==  ==  ==  ===============================

The upper address bits are therefore the cell index with its three parity
bits removed. The parity classes of section 6.2 are written in x, y, z order,
so class 110 changes the bank index by XOR with 3. Neighbor cells outside the region are skipped, so the host
keeps the halo atoms in the region's outer cells.

6. Sequencing
=============

6.1 Batches
-----------

The sequencer walks the home cells of ``HOME_RANGE`` in increasing index
order and skips a cell whose count is 0. A home cell with count C is taken
in batches of N home atoms (N = ``HOME_ATOMS`` = 4). Batch b holds the home
slots bN to min(bN + N, C) - 1. Each home register carries a valid bit, set
only for a slot below the count, so a short last batch issues nothing from
its empty registers.

The home atoms of the first batch of a home cell are loaded by a load sweep.
Stream 0 reads slots 0 to min(N, C) - 1 of the cell, and these reads are
marked as loads only, so no filter evaluates them. The home atoms of every
later batch are captured from stream 0 while it reads the home cell in the
previous batch, which always covers slots (b + 1)N to (b + 1)N + N - 1. The
load sweep of the next home cell is issued after the last batch of the
current one.

6.2 Cell list
-------------

A batch reads up to 14 cells. They form one list in the fixed order below.
An entry is dropped when its cell lies outside the region or has no atoms
to read. The home entry reads slots bN + 1 to C - 1 (the atoms above the
batch's first slot). Every other entry reads slots 0 to count - 1.

.. table:: Cell list of a batch

   ========  ================  ============  =================
   Position  Offset (x,y,z)    Parity class  Pass rate at 1.0
   ========  ================  ============  =================
   0         ( 0,  0, 0)       000 (home)    about 91%
   1         (-1, -1, 1)       111           about 2%
   2         ( 1, -1, 1)       111           about 2%
   3         (-1,  1, 1)       111           about 2%
   4         ( 1,  1, 1)       111           about 2%
   5         (-1,  1, 0)       110           about 9%
   6         ( 1,  1, 0)       110           about 9%
   7         ( 1,  0, 1)       101           about 9%
   8         (-1,  0, 1)       101           about 9%
   9         ( 0,  0, 1)       001           about 34%
   10        ( 0,  1, 1)       011           about 9%
   11        ( 0,  1, 0)       010           about 34%
   12        ( 0, -1, 1)       011           about 9%
   13        ( 1,  0, 0)       100           about 34%
   ========  ================  ============  =================

The parity class is the offset's (x, y, z) parity. It is also the bank of the
neighbor cell relative to the home cell's bank (bank = home bank XOR class).
With full cells, stream 0 covers positions 0 to 6 and stream 1 positions 7
to 13, and the two halves use disjoint banks.

6.3 Streams
-----------

Each stream reads one atom per clock and has up to two open cells. Stream 0
takes cells from the front of the list and stream 1 from the back, and a
cell is taken by one stream only. At the start of a batch the cells open in
the order stream 0, stream 1, stream 0, stream 1.

After that, a stream with fewer than two open cells takes the next untaken
cell from its own end of the list when it has no open cell at all, or when
the reads left in its open cells are fewer than those of the other stream.
Stream 0 also takes on equal counts, and takes the last cell when both
streams may. The counts are those at the start of the cycle, and the cell
opens in the next cycle. A cell whose last read issues in the cycle no longer
counts as open. This keeps the two streams' work level, so they end a batch
close together whether the cells are full or uneven. When no cell is left,
each stream finishes its open cells.

With two cells open, a stream interleaves them. Each stream counts its
issues from the start of the batch. When one of its cells is the home cell,
the stream reads the home cell on every issue whose count is a multiple of
eight and the other cell on the other seven, so the home cell's high pass
rate is spread over the batch. With one home read in four, the workload run
held the pipeline for 202 cycles; with one in eight it held for 153, at the
same number of issue cycles. Otherwise the stream reads its older cell on
even counts and its newer cell on odd counts. A stream with one open cell
reads it on every issue. Stream 0 therefore interleaves the home cell with
its corner and edge cells, and stream 1 interleaves its face cells
(positions 13, 11 and 9) with its edge cells (positions 12, 10 and 8).

When stream 0 and stream 1 address the same bank in one cycle, stream 1
waits for that cycle without counting an issue, and picks its next read again
by the rules above. Each such cycle is counted in STALL_CYCLES.

A batch ends when both streams have issued their last read. The next batch
starts in the following cycle, so its reads follow the old batch's reads in
the pipeline with no gap. A flag that travels with the first reads of the
new batch switches the active home registers to the shadow copy when those
reads reach the filters.

6.4 Throughput
--------------

With all 14 cells holding 64 atoms, a batch reads 13 x 64 + (63 - bN) atoms.
Stream 1 keeps its seven full cells, so every batch takes 448 cycles, and a
64-atom home cell takes 16 batches or 7,172 cycles including the load sweep,
plus the cell list build and the pipeline depth. The read order keeps the
offered pair rate below the two records per clock that the lanes carry, so
with lanes always ready the backpressure holds are few. With uniform positions
and a cutoff of 1.0, the holds depend on how many pairs pass and how they
cluster. A run then takes about 7,300 cycles from START to the end of BUSY,
and with both lanes always ready at most 7,199 cycles plus HOLD_CYCLES: 16
cycles before the first batch read (START decode, home cell search, the
13-cycle list build that hides the load sweep, batch start), 7,168 batch
reads, 7 to the last FIFO write, and at most 8 to empty the FIFOs and lane
queues and clear BUSY. Each hold cycle stops the pipeline (section 6.5) and
adds one to HOLD_CYCLES. Once the last record is written, a cycle without hold
leaves no FIFO full, so at most five cycles without hold empty the FIFOs at
two records per clock. The goal is at most 7,400 cycles for the data of the
workload run (section 11.1).

6.5 Backpressure
----------------

Hold is the OR of the pair FIFOs' full flags, leaving out a FIFO that the
merge pops in the same cycle. Hold stops every stage from the sequencer to
the last filter stage in the same cycle, through the clock gate enables. A
memory read that is in flight when hold rises would be lost, so while hold is
high each bank's address input selects the address of its previous read,
and the read is repeated until hold falls. Latency is counted in the cycles
in which the pipeline advances.

7. Pipeline and Filter
======================

7.1 Pipeline
------------

The pipeline runs from the sequencer's bank address register to the write
into a pair FIFO. Edge 0 is the clock edge at which the bank address register
captures an address, and the registers that follow are listed below.

.. table:: Pipeline edges

   ====  ================================  ==============================================
   Edge  Register                          Logic before it
   ====  ================================  ==============================================
   0     Bank address register             Address generation, bank arbitration
   1     SRAM input                        Crossbar, replay mux
   2     Stream register                   8:1 bank read mux
   3     Broadcast register, one a filter  Broadcast to N filters
   4     Filter stage 1                    Differences with the cell offset, magnitudes
   5     Filter stage 2                    Partial products of the squares, carry-save
   6     Filter stage 3                    Sum of the three squares into the exact r²
   7     Pair FIFO entry                   Cutoff compare, record packing, FIFO write
   ====  ================================  ==============================================

The latency is 7 cycles against the limit of 11, counted in
cycles in which the pipeline advances. The four spare cycles can take a
second broadcast level or an SRAM output register if placement shows a need.

7.2 Arithmetic
--------------

The filter's arithmetic is exact up to the record's truncation. Its widths
are given below for raw coordinate units (2\ :sup:`-16` of a cell edge).

.. table:: Filter arithmetic

   ================  =========  ===============================================
   Quantity          Width      Range or form
   ================  =========  ===============================================
   Coordinate        16 bits    Unsigned, 0 to 65,535
   Difference        18 bits    Signed, (n + 65,536 d) - h with d = -1, 0 or 1
   Magnitude         17 bits    0 to 131,071
   Square            34 bits    Exact
   r²                36 bits    Exact sum of three squares
   Cutoff            33 bits    At most 2\ :sup:`32` (1.0 cell edge squared)
   Record r²         26 bits    r² bits 32:7, truncated toward zero
   ================  =========  ===============================================

A passing r² is at most 2\ :sup:`32`, so its bits 35:33 are zero and the
record loses only the seven bits below 2\ :sup:`-25`.

7.3 Stage split and balance
---------------------------

The sum of the squares crosses the stage 2 register in carry-save form, and
the carry-propagate adder is split between stages 3 and 4. The final
compression, the 36-bit adder and the compare were first planned in one stage
with the wire to the FIFOs. That stage would have missed timing at SS by
about 140 ps while stages 2 and 3 kept about 400 ps of slack, a spread far
outside the balance window. Moving the partial products into stage 1 instead
would have added about 3,264 scan flip-flops.

Every filter stage has the register-to-register budget of section 10, and
the worst slacks of the four stages must lie within 80 ps of each other at
routed sign-off. The table gives the present content of each stage.

.. table:: Filter stages

   =====  ================================================  ==========================================
   Stage  Logic                                             Result registered
   =====  ================================================  ==========================================
   1      Two 18-bit subtractions, magnitude select         Three 17-bit magnitudes
   2      Partial products, nine rows to two per square,    Sum of squares as four carry-save rows
          six rows to four
   3      Four rows to two, low 16 bits of r²               Low r² bits, their carry, two high rows
   4      High 20 bits of r², cutoff compare in             48-bit pair record in the FIFO
          carry-save form, record packing
   =====  ================================================  ==========================================

The compare does not wait for the high adder: r² is compared with the cutoff
in carry-save form, and the adder only forms the record's r² field.

Logic was moved between the stages from placed timing until the worst slacks
were level. In the placement of variant ``tim11`` (commit ``35a5185``) the
four stages ended at +57, +36, +106 and +81 ps, a spread of 70 ps.

8. Backpressure and Busy
========================

8.1 Hold and replay
-------------------

Each filter writes a passing pair into a two-entry FIFO. The FIFO's
full flag is a register, and hold is formed from the 2N flags as in 6.5. It
must reach every pipeline clock gate and the replay mux of every bank within
one cycle. A full FIFO therefore sees no write at the next edge, since the
stage that feeds it is stopped.

The replay mux sits in the bank channel ahead of the SRAM inputs. While hold
is high it feeds the SRAM the address of its previous read with ``ce_in``
high, so the SRAM output keeps the word that the stopped stream register has
not yet taken.

8.2 Merge and lane queues
-------------------------

The merge moves up to one record per lane per clock from the 2N FIFOs into
two lane queues. A full FIFO is served before the others, so that hold falls
as early as possible. Among the others the merge rotates a turn over the
FIFOs. A FIFO that has waited seven cycles at the turn is served first, even
when it is full, at the cost of a hold cycle, so that no FIFO starves while
two others stay full. The order of records on the lanes is free.

Each lane has a two-entry output queue. The lane's valid and data outputs are
registers, and the lane ready input advances the queue head and its count
directly, one mux level ahead of those registers. A receiver that drops ready
therefore neither loses a record nor takes one twice.

8.3 Busy
--------

BUSY rises on START and falls when the sequencer is idle and no SRAM read,
filter stage, pair FIFO or lane queue holds a valid entry. Configuration
writes and imports are accepted only while BUSY is low. A run's last pairs
are then never compared against a new cutoff, and no import can meet a
repeated SRAM read.

9. Floorplan and Clocking
=========================

9.1 Outline
-----------

The outline is a 3:2 rectangle (width to height) at 53% starting
utilization. About 50,000 cells at an average of 0.13 um\ :sup:`2` take about
6,500 um\ :sup:`2`, and the eight SRAMs take 8 x 702 = 5,618 um\ :sup:`2`.
The sum of 12,118 um\ :sup:`2` at 53% gives a core of about
23,000 um\ :sup:`2`, or about 186 by 124 um.

The outline was computed from the synthesized netlist at each synthesis and
is fixed since RTL freeze (commit ``35a5185``): the netlist's standard cells,
with every flip-flop counted as the scan flip-flop that replaces it, and the
eight SRAMs at 53% give the die below, rounded to whole 1.08 um rows. The
flow takes it from ``PSF_DIE_SIZE`` in its configuration.

.. table:: Outline at RTL freeze

   ========================  ===============================  ========================
   Figure                    Planned                          Frozen
   ========================  ===============================  ========================
   Standard cells            about 50,000                     47,684 synthesized
   Standard cell area        6,500 um\ :sup:`2`               6,684 um\ :sup:`2`
   SRAM area                 5,618 um\ :sup:`2`               5,618 um\ :sup:`2`
   Utilization               53%                              52.9%
   Die width x height        \-                               189.540 x 126.360 um
   Die area                  \-                               23,950 um\ :sup:`2`
   Core width x height       186 x 124 um                     187.380 x 124.200 um
   Core area                 23,000 um\ :sup:`2`              23,272 um\ :sup:`2`
   North band height         46 um                            44.2 um of rows
   ========================  ===============================  ========================

9.2 Placement
-------------

Data flows from north to south and the pass-through from west to east. The
regions of the core are listed below.

.. table:: Placement regions

   ========================  ==========================================================
   Region                    Contents
   ========================  ==========================================================
   North band, 46 um         Eight SRAMs in one row as four facing pairs, import
                             registers along the north edge above the channels
   West end of north band    Pass-through stage 1 column
   East end of north band    Pass-through stage 2 column
   Middle band               Sequencer, both stream muxes and stream registers, home
                             registers
   South half                2N filters in two rows of N, stream 0 above stream 1, each
                             home register between its two filters, each FIFO beside
                             its filter
   South edge, center        Merge, lane queues and lane registers
   North-east corner         Control crossing and control registers
   ========================  ==========================================================

The SRAM pins lie on the macro's west edge. In each pair one macro is
mirrored, so the two pin edges face a shared channel that holds both banks'
crossbar, replay mux and write logic. The row of eight macros is 133.8 um
wide and leaves about 52 um of the width for the four channels and the two
pass-through columns. The band's height is the macro's 42.0 um plus a row of
import registers.

9.3 Pins
--------

North and south pins are on M5 and spread over the 186 um edges. The
pass-through pins are on M6 and spread over the north band's height at the
west and east edges. The north edge carries the import (130 pins), control
(73), clock and reset (4) and scan (17) pins. The pin pitch follows from the
counts below.

.. table:: Pin pitch by edge

   =====  ====  =====  ======  =============  ==============
   Edge   Pins  Layer  Span    Mean pitch     Tracks per pin
   =====  ====  =====  ======  =============  ==============
   North  224   M5     186 um  0.83 um        17
   South  100   M5     186 um  1.86 um        39
   West   257   M6     46 um   0.179 um       2.8
   East   257   M6     46 um   0.179 um       2.8
   =====  ====  =====  ======  =============  ==============

The M5 and M6 track pitches are 48 nm and 64 nm. The west and east pins
therefore take every second or third M6 track. The bus crosses the SRAM field
on M6, where the macros block nothing. The import pins lie above the bank
channels, ``clk`` at the middle of the north edge and the control pins with
``cfg_clk`` near the north-east corner. Signals route on M2 to M7.

9.4 Power grid
--------------

The standard cell rows have rails on M1 and M2, and straps on M5 to M7 tie
them into M8 and M9 straps that carry power from the top. The block's supply
pins are on M9. The SRAMs' M4 supply stripes are joined by M5 straps over
each macro. The straps are listed below, each entry a pair of one VDD and
one VSS strap.

.. table:: Power straps

   =====  =========  ==========  ========  ========  ===========
   Layer  Direction  Width       Spacing   Pitch     Offset
   =====  =========  ==========  ========  ========  ===========
   M5     vertical   0.120 um    0.072 um  5.40 um   0.300 um
   M6     horizontal 0.288 um    0.096 um  5.40 um   0.513 um
   M7     vertical   0.544 um    0.128 um  10.80 um  2.000 um
   M8     horizontal 1.600 um    0.400 um  10.80 um  7.600 um
   M9     vertical   1.600 um    0.400 um  21.60 um  4.000 um
   =====  =========  ==========  ========  ========  ===========

M8 runs at half the pitch of M9 and is shifted so that its last pair lies
about 6 um below the top row. The SRAM clock buffers sit in the top rows of
the channels, beside the SRAM clock pins, and with M8 at the M9 pitch they
were fed over 9 um of M7.

9.5 Clock trees
---------------

``clk`` enters at the middle of the north edge and is built as one balanced
tree. The SRAM clock pins are sinks of the register tree. The clock gates sit
in the tree ahead of the groups they stop. Registers at the ports must see
the clock within 44 ps of the mean arrival, so the register columns at the
west, east and south edges are balanced against the interior. ``cfg_clk``
drives a separate small tree in the north-east corner for the configuration
side of the crossing and scan chain 7.

The tree is built in three steps:

1. The tree builder clusters the registers and clock gates under BUFx12
   leaves, with the SRAM clock pins held off it and clock wires modelled on
   M5.
2. Each SRAM clock pin is then hung on the nearest leaf net of the free tree
   (no clock gate ahead of it) whose driver feeds no further tree buffer, so
   that the SRAM is clocked at the depth of the registers that drive its
   address and data.
3. Branches are balanced as wholes: a gated branch by buffers ahead of its
   clock gate, a leaf by buffers ahead of its leaf buffer, and registers that
   the builder hangs directly on an inner buffer of its H-tree by buffers at
   their own clock pins, in rounds of about 20 ps at SS until the branch's
   mean arrival lies within 10 ps of a target at the 85th percentile of the
   branch means. A gated branch that arrives more than 10 ps after the
   target, with no balance buffer ahead of it, gets the next size of clock
   gate in each round, up to ``ICGx3``.

A buffer put ahead of an inner H-tree buffer would delay every leaf below it
too. In run 007 that placed 42 registers two buffers late and fed one SRAM
a stage above its registers; the third rule of step 3 and the leaf rule of
step 2 remove both (placement estimates: register skew at SS from 70.3 to
46.2 ps). In run 009 the replay gate of ``u_store``, an ``ICGx1`` on a long
wire, set the routed skew of 94.4 ps at SS alone; at ``ICGx3`` the clock
tree stage put the register skew at 48.7 ps instead of 68.2 ps.

10. Budgets
===========

The main budgets are derived below from the core period of 888.8 ps, the
setup uncertainty of 27 ps and the port budgets of section 2. Each is checked
by sign-off or by one of the block's scripts.

.. table:: Budgets

   ===============================  ==================================  ==================================
   Item                             Derivation                          Budget
   ===============================  ==================================  ==================================
   Register to register             888.8 - 27                          861.8 ps, less 5% OCV
   Import in, ``imp_ready`` out     888.8 - 356 - 27                    505.8 ps inside the block
   Lane ready in                    888.8 - 400 - 27, less 44 ps skew   about 390 ps to the lane queue
                                    and setup
   Lane valid and data out          888.8 - 400 - 27                    461.8 ps from the lane registers
   Pass-through in and out          888.8 - 489 - 27                    about 370 ps for buffer and wire
   Control port                     5,000 - 2,000 - 27                  2,973 ps
   Scan ports in shift              10,000 - 3,000 - 27                 6,973 ps
   Crossings, reset inputs          One core period                     888.8 ps maximum delay
   SRAM read to stream register     861.8 - 218 x 1.10                  about 620 ps for about 100 um of
                                                                        wire, the 8:1 mux and setup
   Hold signal                      One cycle                           2N flags to every clock gate and
                                                                        replay mux, across about 180 um
   Pass-through stage 1 to 2        One cycle                           About 180 um of M6 over the SRAMs
   Port register skew               Specification                       44 ps from the mean arrival
   Filter stage balance             Specification                       Worst slacks within 80 ps
   Latency                          Section 7.1                         7 cycles, limit 11
   SLVT share                       Specification                       At most 25% of cells
   Static IR drop                   Specification                       3% of the supply on each rail
   SRAM power                       Specification                       1.5 mW for each macro
   ===============================  ==================================  ==================================

The SRAM read path carries the macro's 218 ps with the 10% derate, about
240 ps, and is an estimate. The hold signal was estimated at about 150 ps of
slack with LVT cells. LVT cells may be used without limit.

11. Verification
================

11.1 Model and testbench
------------------------

The reference model (``model/psf_model.py``) computes the expected pair set
of a run and the cycle count of the schedule in section 6. The self-checking
testbench (``tb/psf_tb.sv``) is written from this specification and from
Ports and Registers. It compares the records of both lanes with the model as
a set, because their order is free. A run is selected with ``+test=NAME``,
and the runs are listed below.

.. table:: Testbench runs

   ================  ==================================================================
   Run               Content
   ================  ==================================================================
   ``workload``      One 64-atom home cell with 13 full neighbors, uniform positions,
                     cutoff 1.0, lanes always ready
   ``partial``       Home counts not a multiple of N, below N and zero over a home
                     range, and cells that make both streams meet on one bank, with
                     STALL_CYCLES held exactly to the model's
   ``uneven``        Full home cell, class 110 and 111 cells empty, the rest full, with
                     the cycle count held to the model's
   ``backpressure``  Random and bursty lane ready, then lanes stopped after the last
                     issue with configuration writes and an import tried
   ``reset_core``    Core reset in mid-run with ``imp_valid`` high, a reset swept across
                     a control read, memory kept through the reset, access in the
                     first cycle after it
   ``reset_start``   Core reset swept across a START write, START never performed twice
   ``reset_config``  Configuration reset in mid-run, START held through a reset that
                     outlasts its run, START raised before and during a reset
   ``handover``      ``imp_valid`` held high across the end of a run and a core reset,
                     the beat taken in the START cycle
   ``config``        Reset values, every dropped write, REGION rules, CUTOFF above 1.0,
                     cutoff changed in both directions, pairs at, just below and just
                     above four cutoffs, a slot written twice, REGION rewritten after
                     imports
   ``shapes``        Every region shape
   ``merge``         Bursts that leave two FIFOs of one group full while both lanes
                     stay ready, HOLD_CYCLES held at 0
   ``import_count``  Release 1.1 only: IMPORT_COUNT through full and partial imports,
                     a slot written twice, saturation, every clearing event and every
                     event that must not clear it, reads during imports, a clear
                     during an import, each reset alone in mid-import with the first
                     access after it
   ================  ==================================================================

Every run also checks the pass-through bus on every cycle, the lanes and the
import port during resets, and after each run STALL_CYCLES and PAIR_COUNT
against the model exactly. Where the model finds that two lanes that stay
ready never need a hold, HOLD_CYCLES must read 0 after a run in which both
lanes stayed ready.

The workload run prints ``FIGURE home_cell_cycles N`` (core cycles from START
to the fall of BUSY) and ``FIGURE hold_cycles N`` (from HOLD_CYCLES). It also
gives the activity for power analysis.

11.2 Block scripts
------------------

The block's scripts in ``scripts/`` cover what the sign-off command does
not measure. A script fails when its tool, input file or report section is
missing, as it does on a limit that is not met.

.. table:: Block checks

   ======================  ==============================  ==========================================
   Check                   Runs on                         Limit
   ======================  ==============================  ==========================================
   Latency                 RTL and routed netlist          At most 11 cycles, address to FIFO write
   Stage balance           Placed and routed timing        Filter stage worst slacks within 80 ps
   SLVT share              Routed netlist                  At most 25% of cells
   Floorplan and scan      Placed design, flow settings    Utilization, keep-outs, pin sides, macro
                                                           orientation, chains, routing layers
   Scan shift              Stitched netlist                A pattern through every chain
   Reset state             RTL in Icarus, four-state       No control output unknown after reset
   ======================  ==============================  ==========================================

11.3 Sign-off
-------------

Sign-off is the installed ``signoff`` command with the configuration in
``signoff/`` and the specification's limits. It judges the testbench on RTL
and netlists, coverage and mutants, equivalence, the clock-domain crossings,
timing in both modes at the slow and fast corners, port budgets and skew,
electrical rules, the layout, the power grid with its static drop, DRC and
LVS. It also holds ``home_cell_cycles`` of the workload run to at most 7,400.
Results are recorded in ``runs/``. Until runs are recorded there, the sizes
and margins in this document are planned values.
