.. ----------------------------------------------------------------------------
.. 003-filter-split.rst  Placement after the filter, merge and store rework
.. ----------------------------------------------------------------------------

==============================================
Run 003: Filter Stages Balanced at Placement
==============================================

Run 002 left the filter stages 646 ps apart and the merge, the pair FIFO
count and the SRAM inputs short. The paths and their fixes were:

* Filter stages 2 and 3 carried the whole sum of squares and the 36-bit
  adder, while stage 4 held only the compare. Stage 2 now reduces each square
  from nine rows to two and the six rows of the sum to four. Stage 3 reduces
  four rows to two and adds the low 16 bits of r². Stage 4 adds the high 20
  bits and compares r² with the cutoff in carry-save form, so the compare
  does not wait for the adder (``32a2119``, ``35a5185``).
* The merge formed its first and second picks and its count of full FIFOs
  as serial chains. They are now trees, and hold depends only on the FIFO
  flags and registers (``32a2119``, ``24f6784``).
* The store's replay path ran through the crossbar to the SRAM pins in the
  north band. Hold is now the only select of a 2:1 mux in front of each SRAM
  pin (``32a2119``).
* The sequencer's home cell search began with a zero test of all 32 cell
  counts. A filled flag per cell is now kept beside each count
  (``79d72d5``).

The RTL of commit ``35a5185`` was placed in variant ``tim11`` in the same way
as run 002. The worst slack of each group follows.

.. table:: Worst setup slack by group after detailed placement (ps)

   =============================  ========  ========
   Group                          Run 002   Run 003
   =============================  ========  ========
   Filter stage 1                 -33       +57
   Filter stage 2                 -89       +36
   Filter stage 3                 -55       +106
   Filter stage 4 (FIFO entry)    +406      +81
   Pair FIFO count                -22       +78
   Merge and lane queues          -32       +110
   SRAM address and ce pins       -69       +65
   Sequencer                      -67       +59
   Control registers              +40       +19
   Block WNS / TNS                -89 / -7,990   +19 / 0
   =============================  ========  ========

The stage balance script (``scripts/stage_balance.py``) gives a spread of
70 ps against the 80 ps rule. Stage 1 figures of run 002 include the
magnitude registers, which synthesis had named after other wires.

The placement holds 48,715 standard cells plus 3,603 taps, 6,684 um² of cell
area, and 3.7% SLVT cells. The bench passes with the same figures as before
(7,362 cycles and 153 hold cycles in the workload run).

The margin is small and moves between placements: with the filters not
fenced, one filter's registers spread over about 120 um, and the same
stage 1 logic measured from -177 to +75 ps across trial placements on the
way. A placement in the preceding trial missed the balance window by 13 ps.
Fences for the filter rows are the next floorplan change if the routed
figures show the same spread.

.. image:: img/003-place.png
   :width: 600

Not run on this commit: clock tree, routing, extraction.
