.. ----------------------------------------------------------------------------
.. spec.rst  Specification of the psf block
.. ----------------------------------------------------------------------------

=================================
PSF Block: Specification
=================================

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

The home atoms of the first batch of a home cell are loaded by a load sweep:
stream 0 reads slots 0 to min(N, C) - 1 of the cell, and these reads are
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
batch's first slot); every other entry reads slots 0 to count - 1.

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

The parity class is the offset's (x, y, z) parity, which is also the bank of
the neighbor cell relative to the home cell's bank (bank = home bank XOR
class). With full cells, stream 0 covers positions 0 to 6 and stream 1
positions 7 to 13, and the two halves use disjoint banks.

6.3 Streams
-----------

Each stream reads one atom per clock and has two open cells. Stream 0 takes
cells from the front of the list and stream 1 from the back. A stream that
finishes a cell takes the next untaken cell from its own end of the list, so
when the cells are uneven the streams still meet wherever the work divides
evenly. A cell is taken by one stream only. When no cell is left, each
stream finishes its open cells.

With two cells open, a stream interleaves them. When one of them is the home
cell, the stream reads the home cell on one issue in four and the other cell
on the other three, so the home cell's high pass rate is spread over the
batch. Otherwise the stream alternates between its two cells. A stream with
one open cell reads it on every issue. Stream 0 therefore interleaves the
home cell with its corner and edge cells, and stream 1 interleaves its face
cells (positions 13, 11 and 9) with its edge cells (positions 12, 10 and 8).

A stream takes its next cell without losing an issue cycle where the cell
is known in time. When stream 0 and stream 1 address the same bank in one
cycle, stream 1 waits for that cycle and issues the same read in a later
cycle. Each such cycle is counted in STALL_CYCLES.

A batch ends when both streams have issued their last read. The next batch
starts in the following cycle, so its reads follow the old batch's reads in
the pipeline with no gap. A flag that travels with the first reads of the
new batch switches the active home registers to the shadow copy when those
reads reach the filters.

6.4 Throughput
--------------

With all 14 cells holding 64 atoms, a batch reads 13 x 64 + (63 - bN) atoms,
or about 448 per stream. A 64-atom home cell takes 16 batches, about 7,000
cycles, plus the load sweep and the pipeline depth. The read order keeps the
offered pair rate below the two records per clock that the lanes carry, so
with lanes always ready the backpressure holds are few. The goal is at most
7,400 cycles from START to the end of BUSY for this workload.

6.5 Backpressure
----------------

Hold is the OR of the pair FIFOs' full flags, leaving out a FIFO that the
merge pops in the same cycle. Hold stops every stage from the sequencer to
the last filter stage in the same cycle, through the clock gate enables. A
memory read that is in flight when hold rises would be lost, so while hold is
high each bank's address input selects the address of its previous read,
and the read is repeated until hold falls. Latency is counted in the cycles
in which the pipeline advances.
