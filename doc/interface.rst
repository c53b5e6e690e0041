.. ----------------------------------------------------------------------------
.. interface.rst  Ports, formats and registers of the psf block
.. ----------------------------------------------------------------------------

====================================
PSF Block: Ports and Registers
====================================

1. Overview
===========

The ``psf`` block stores the positions of one region of 32 cells, walks a
programmed range of home cells against their half-shell neighbor cells, and
sends every atom pair whose squared distance is at or below a programmed
cutoff on two pair lanes. This document gives everything that is visible at
the ports and registers. Internal structure is described in the PSF Block:
Specification.

All core-domain ports are sampled and driven on the rising edge of ``clk``.
The control port is on ``cfg_clk``. Every output is driven from a register,
and no path runs combinationally from an input to an output.

2. Ports
========

The block has the following ports. Budgets are counted from the mean clock
arrival at the block's registers.

.. table:: Port list

   ============================  =====  =====  ========  ======  ==========================================
   Port                          Dir    Width  Clock     Edge    Function
   ============================  =====  =====  ========  ======  ==========================================
   ``clk``                       in     1                North   Core clock, 888.8 ps
   ``rst_n``                     in     1      async     North   Core reset, active low
   ``cfg_clk``                   in     1                North   Configuration clock, 5.0 ns
   ``cfg_rst_n``                 in     1      async     North   Configuration reset, active low
   ``imp_valid``                 in     1      clk       North   Import beat valid
   ``imp_ready``                 out    1      clk       North   Import beat accepted when both high
   ``imp_data``                  in     128    clk       North   Import beat
   ``csr_req``                   in     1      cfg_clk   North   Control request level
   ``csr_we``                    in     1      cfg_clk   North   Write (1) or read (0)
   ``csr_addr``                  in     6      cfg_clk   North   Register word address
   ``csr_wdata``                 in     32     cfg_clk   North   Write data
   ``csr_ack``                   out    1      cfg_clk   North   Acknowledge level
   ``csr_rdata``                 out    32     cfg_clk   North   Read data, valid while ``csr_ack`` is high
   ``lane0_valid``               out    1      clk       South   Pair lane 0 record valid
   ``lane0_ready``               in     1      clk       South   Pair lane 0 record taken when both high
   ``lane0_data``                out    48     clk       South   Pair lane 0 record
   ``lane1_valid``               out    1      clk       South   Pair lane 1 record valid
   ``lane1_ready``               in     1      clk       South   Pair lane 1 record taken when both high
   ``lane1_data``                out    48     clk       South   Pair lane 1 record
   ``fret_in_valid``             in     1      clk       West    Pass-through valid in
   ``fret_in_data``              in     256    clk       West    Pass-through data in
   ``fret_out_valid``            out    1      clk       East    Pass-through valid out
   ``fret_out_data``             out    256    clk       East    Pass-through data out
   ``scan_en``                   in     1      both      North   Scan shift enable, 0 in functional mode
   ``scan_in``                   in     8      both      North   Scan chain inputs
   ``scan_out``                  out    8      both      North   Scan chain outputs
   ============================  =====  =====  ========  ======  ==========================================

Scan chains 0 to 6 are clocked by ``clk`` and chain 7 by ``cfg_clk``. The
reset synchronizers are not on any chain. In functional mode ``scan_en`` must
be held at 0.

3. Data Formats
===============

3.1 Import beat
---------------

An import beat carries one atom and its slot address.

.. table:: Import beat (``imp_data``)

   ========  ========  ==================================================
   Bits      Field     Meaning
   ========  ========  ==================================================
   15:0      x         Cell-relative x coordinate, unsigned
   31:16     y         Cell-relative y coordinate, unsigned
   47:32     z         Cell-relative z coordinate, unsigned
   63:48     id        Atom ID, stored and not used by the block
   74:64     slot      Slot address: cell index in 74:70, atom index in 69:64
   127:75    reserved  Ignored
   ========  ========  ==================================================

A coordinate is in units of 2\ :sup:`-16` of a cell edge, so one cell edge is
65,536 units.

3.2 Slot address and cell index
-------------------------------

A slot address is 11 bits: the cell index (bits 10:6) and the atom index
within the cell (bits 5:0). The region shape is given by the ``REGION``
register as three base-2 logarithms ``lx``, ``ly`` and ``lz``. The cell
coordinates of cell index ``c`` are

* x = c[lx-1:0]
* y = c[lx+ly-1:lx]
* z = c[4:lx+ly]

so the cell index is ``x + (y << lx) + (z << (lx + ly))``.

3.3 Pair record
---------------

Each record on a pair lane describes one pair that passed the cutoff.

.. table:: Pair record (``lane0_data``, ``lane1_data``)

   ========  ==========  ====================================================
   Bits      Field       Meaning
   ========  ==========  ====================================================
   10:0      home        Slot address of the home atom
   21:11     neighbor    Slot address of the neighbor atom
   47:22     r2          Squared distance, 1 integer and 25 fraction bits
   ========  ==========  ====================================================

The squared distance is computed exactly and then truncated toward zero.
With raw coordinate units, ``r2 = dx*dx + dy*dy + dz*dz`` is a 36-bit value in
units of 2\ :sup:`-32` cell edge squared, and the record holds bits 32:7 of it.

4. Pair Selection
=================

A run walks every home cell whose index lies in the range given by
``HOME_RANGE``, in increasing order. For each home atom ``h`` in a home cell
``H``, the block evaluates every atom ``n`` of the cells ``N`` in the
half-shell of ``H``:

* ``H`` itself, only for atoms with an atom index above that of ``h``;
* the 13 neighbor cells at offsets (dx, dy, dz) with dz = 1 (nine cells),
  with dz = 0 and dy = 1 (three cells), and (1, 0, 0).

A neighbor cell outside the region is skipped; the region does not wrap. The
difference along each axis is ``(n + 65536 * d) - h``, with ``d`` the cell
offset on that axis, and r2 is the sum of the three squares. A pair is sent
when r2 is at or below ``CUTOFF``. Every pair is sent exactly once.

The atoms of a cell are the slots from 0 up to, but not including, the cell's
count. The count of a cell is one more than the highest atom index imported
into it since the last ``CLEAR`` or ``REGION`` write. Before ``START``, each
cell must be filled from slot 0 without gaps, in any order. A slot below the
count that was not imported in this step is read as whatever its memory word
last stored, which after a change of region shape is an atom of another slot,
or an unknown value after power-up. A slot written twice holds the second atom.

The order of records on the lanes, and the choice of lane, is free. A
checker must compare records as a set.

5. Control Registers
====================

5.1 Access protocol
-------------------

The control port uses a four-phase handshake on levels. The master raises
``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` stable, and holds
them until ``csr_ack`` rises. ``csr_rdata`` is valid while ``csr_ack`` is
high. The master then lowers ``csr_req``, and ``csr_ack`` falls after it. A new
request may start only once ``csr_ack`` is low. Each request is performed
exactly once in the core, in the order received. A transfer takes about 3
configuration clocks and 6 core clocks in each direction.

5.2 Register map
----------------

The registers lie at word addresses given by ``csr_addr``. Reads of an
unlisted address return 0, and writes to it are ignored.

.. table:: Register map

   =======  ==============  ======  =============  ============================================
   Address  Name            Access  Reset value    Function
   =======  ==============  ======  =============  ============================================
   0x00     CONTROL         W       n/a            Commands, reads 0
   0x01     STATUS          R/W1C   0x0000_0000    Busy, done, write error, import open
   0x02     REGION          RW      0x0000_001A    Region shape, 4 x 4 x 2 cells
   0x03     HOME_RANGE      RW      0x0000_1F00    First and last home cell
   0x04     CUTOFF_LO       RW      0x0000_0000    Cutoff bits 31:0
   0x05     CUTOFF_HI       RW      0x0000_0001    Cutoff bit 32
   0x08     STALL_CYCLES    R       0x0000_0000    Bank-conflict stall cycles
   0x09     HOLD_CYCLES     R       0x0000_0000    Backpressure hold cycles
   0x0A     PAIR_COUNT      R       0x0000_0000    Records taken on both lanes
   0x0B     IMPORT_COUNT    R       0x0000_0000    Beats taken on the import port (release 1.1)
   =======  ==============  ======  =============  ============================================

The fields of each register are listed below.

.. table:: Register fields

   ============  ======  ===========  =========================================================
   Register      Bits    Field        Meaning
   ============  ======  ===========  =========================================================
   CONTROL       0       START        Start a run over the home range
   CONTROL       1       CLEAR        Zero every cell count and open the import port
   STATUS        0       BUSY         A run is in progress (read only)
   STATUS        1       DONE         The last run has ended; cleared by START (read only)
   STATUS        2       WERR         A write was dropped; write 1 to clear
   STATUS        3       IMPORT_OPEN  The import port accepts beats (read only)
   REGION        1:0     LX           log2 of the region's size in x, 1 to 3
   REGION        3:2     LY           log2 of the region's size in y, 1 to 3
   REGION        5:4     LZ           log2 of the region's size in z, 1 to 3
   HOME_RANGE    4:0     FIRST        First home cell index
   HOME_RANGE    12:8    LAST         Last home cell index
   CUTOFF_LO     31:0    CUTOFF_LO    On write: staged low word. On read: active cutoff bits 31:0
   CUTOFF_HI     0       CUTOFF_HI    On write: loads the cutoff. On read: active cutoff bit 32
   IMPORT_COUNT  15:0    COUNT        Beats taken since the last clear, saturating at 0xFFFF
   ============  ======  ===========  =========================================================

Unused bits read 0. The three run counters (STALL_CYCLES, HOLD_CYCLES and
PAIR_COUNT) are 32 bits, saturate at 0xFFFF_FFFF, and are cleared by START and
by a core reset. STALL_CYCLES counts the cycles without hold in which
stream 1 waited because both streams addressed one bank. HOLD_CYCLES counts
the cycles of a run in which backpressure held the pipeline. PAIR_COUNT counts
records taken on the lanes (0 to 2 per cycle). IMPORT_COUNT is described
in 6.1.

5.3 Write rules
---------------

A configuration write is a write to CONTROL, REGION, HOME_RANGE, CUTOFF_LO or
CUTOFF_HI. A configuration write while BUSY is high is dropped and sets WERR.
A write to STATUS is always performed and never sets WERR.

The following writes are also dropped and set WERR, leaving every register
unchanged:

* a CONTROL write with both START and CLEAR set;
* a REGION write in which a field is 0 or the three fields do not sum to 5;
* a CUTOFF_HI write for which the 64-bit value {``csr_wdata``, staged low word}
  is above 2\ :sup:`32` (1.0 cell edge squared).

The cutoff is loaded as a whole. A CUTOFF_LO write stores the low word in a
staging register, and a later CUTOFF_HI write checks and loads all 33 bits
together. To change the cutoff, write CUTOFF_LO and then CUTOFF_HI. A
CUTOFF_LO write alone leaves the active cutoff unchanged. A core reset clears
the staged low word.

A REGION write that is performed sets the region shape, clears every cell
count and opens the import port, even when the value is unchanged. A CLEAR
command clears every cell count, and opens the import port if REGION has
been written since the last core reset. A CONTROL write with neither bit set
does nothing.

5.4 Runs
--------

A START command sets BUSY, clears DONE and the three counters, closes the
import port, and starts a run over the home range. If FIRST is above LAST the
run walks nothing. BUSY stays high until the sequencer has finished and no
memory read, filter stage, pair FIFO or lane queue holds a record. BUSY then
falls and DONE rises. Every record of the run has been taken on the lanes by
the time BUSY falls.

6. Import Port
==============

A beat is taken in every cycle in which ``imp_valid`` and ``imp_ready`` are
both high. ``imp_ready`` is high only while the import port is open and the
block is neither busy nor in core reset. The port opens on a REGION write or
a CLEAR command as described in 5.3, and closes on a START command and on a
core reset. After a core reset the port stays closed until REGION is written.
A beat taken in the cycle in which START is performed in the core is still
stored and walked by that run.

Each beat writes its atom to the slot's word and raises the cell's count to
the atom index plus one if that is larger. A slot may be written more than
once, and the last write wins.

This rule lets a host leave ``imp_valid`` high with the first atom of its next
step while a run ends: no atom is taken until the host has written CLEAR or
REGION, so every atom taken belongs to the new step.

6.1 Import count
----------------

IMPORT_COUNT exists from release 1.1. In release 1.0 its address reads 0. It
lets software see how many beats the port took before it writes START. Where
the host sends each slot once, a short import can then be told from a full
one. A slot written twice counts twice, so a count that matches the slots
sent does not prove that every slot was written.

The count rises by one for every beat taken, so a slot written twice counts
twice. It stops at 0xFFFF and holds there until it is cleared. Bits 31:16
read 0.

The following table gives the events that clear the count and those that
leave it unchanged.

.. table:: IMPORT_COUNT clearing

   ==========================================  ===========
   Event                                       Count
   ==========================================  ===========
   Core reset                                  Cleared
   REGION write that is performed              Cleared
   CLEAR command, whether or not it opens      Cleared
   the import port
   Write dropped with WERR                     Unchanged
   START command                               Unchanged
   Configuration reset                         Unchanged
   ==========================================  ===========

A clear removes every beat taken in the core cycles before the clearing
write is performed. A beat taken in the very cycle in which the write is
performed is counted after the clear, in the same way as the beat's atom is
kept in its cell count. A CONTROL write with START and CLEAR both set is
dropped and clears nothing. At the ports, the clearing write's own handshake
bounds the beats that it removes, as the following table gives.

.. table:: Beats removed by a clearing write

   ===============================================================  ===============
   Beat taken                                                       After the clear
   ===============================================================  ===============
   Before ``csr_req`` rises for the clearing write                  Removed
   After ``csr_req`` rises and before ``csr_ack`` rises             Either
   After ``csr_ack`` rises                                          Counted
   ===============================================================  ===============

A read returns the count as it stands in the core in the cycle in which the
core performs the read. An import may go on while a read crosses the
control port, so the value can lag the port by the beats taken during the
read's own crossing. The following table gives which beats taken since the
last clear a read includes.

.. table:: Beats included in an IMPORT_COUNT read

   ===============================================================  ===============
   Beat taken (``imp_valid`` and ``imp_ready`` high at a ``clk``    In the result
   edge)
   ===============================================================  ===============
   Before ``csr_req`` rises for the read                            Included
   After ``csr_req`` rises and before ``csr_ack`` rises             Either
   After ``csr_ack`` rises                                          Not included
   ===============================================================  ===============

A read that follows the acknowledge of a clearing write sees that clear. A
read requested after a core reset returns 0 until the port has been opened
again. A read requested after a configuration reset alone includes every
beat taken during that reset, unless a clearing write that had reached the
core before the reset is performed during it (section 9.1). A read that was
performed before a reset and held across it returns the count read then.

7. Pair Lanes
=============

Each lane follows the valid/ready rule. A record moves when ``laneN_valid`` and
``laneN_ready`` are both high in a cycle. While ``laneN_valid`` is high and
``laneN_ready`` is low, the record is held unchanged. The lanes accept
``laneN_ready`` at any time, including before a run and during reset.

8. Pass-Through Bus
===================

``fret_out_valid`` and ``fret_out_data`` repeat ``fret_in_valid`` and
``fret_in_data`` two ``clk`` cycles later. The bus has no reset and keeps
forwarding through a core reset and a configuration reset. Its outputs are
unknown for the first two cycles after ``clk`` starts.

9. Resets
=========

Each reset input is synchronized in its own domain by two flip-flops, so it
takes effect two to three clock cycles after it is asserted and ends two to
three cycles after it is released. The clocks must run during reset. A reset
must last at least four cycles of its own clock.

The following table gives what each reset alone does.

.. table:: Reset behavior

   ========================  ======================================  ===========================================
   Item                      Core reset (``rst_n``)                  Configuration reset (``cfg_rst_n``)
   ========================  ======================================  ===========================================
   Control registers         To reset values, counters cleared       Unchanged
   Cell counts               Cleared                                 Unchanged
   Import port               Closed until REGION is written          Unchanged
   Run in progress           Abandoned, BUSY and DONE cleared         Continues
   Pair lanes                Emptied, valid low                      Unchanged
   SRAM contents             Kept                                    Kept
   Pass-through bus          Keeps forwarding                        Keeps forwarding
   Control transfer          See 9.1                                 See 9.1
   ========================  ======================================  ===========================================

9.1 Control transfers across a reset
------------------------------------

While either domain is in reset the control port takes no new request and
``csr_ack`` does not rise. The core performs no access while the core is in
reset. A request that had reached the core before a configuration reset is
performed by the core even while that reset lasts.

A core reset clears the core side of the crossing only while the request
seen in the core is low. A transfer whose request reached the core before the
reset keeps its acknowledge: if the core had performed it, it is not
performed again and ``csr_ack`` rises with the data read before the reset; if
the core had not performed it, it is performed once after the reset ends.
The master never needs to repeat a request. Note that a transfer performed
just before a core reset may have its effect undone by the reset itself (a
START, for example, starts a run that the reset then abandons); the read data
of a read performed before the reset are those read then.

A configuration reset holds ``csr_ack`` low while it lasts. It clears the
configuration side's request only while ``csr_req`` is low. If the master
holds ``csr_req`` high through the reset, a transfer that the core had
already performed is not performed again, and ``csr_ack`` rises after the
reset ends. A transfer that had not yet left the configuration side before
the reset is performed once after it.
