Run 1: first synthesis of the full RTL
======================================

The first synthesis of the complete tree (all 28 files of the design description) gives 105,992
cells, of which 16,317 are flops, and 1,009,278 um2 of standard-cell area at the slow corner. The
first estimate was 37,000 cells (11,000 a channel and 4,000 shared) and about 460,000 um2, and the
design review (*Design review*) expected 12,000 to 14,000 cells a channel. A channel comes out at 35,053 cells and the
shared logic at 825.

.. list-table:: Cells by unit, channel 0 (the other two are equal)
   :header-rows: 1

   * - Unit
     - Cells
   * - trellis
     - 18,089
   * - preamble correlator
     - 6,666
   * - matched-filter bank
     - 4,985
   * - Farrow interpolator
     - 2,714
   * - survivor memory and output FIFO
     - 2,161
   * - sample buffer
     - 252
   * - channel control, clock gate and wrapper
     - 186
   * - channel total
     - 35,053

.. list-table:: Trellis of channel 0
   :header-rows: 1

   * - Part
     - Cells
   * - four rotators
     - 5,535
   * - survivor phase update
     - 4,132
   * - add-compare-select
     - 3,756
   * - best-state search
     - 1,357
   * - sine and cosine tables
     - 756
   * - metric and error stores, control
     - 2,528

The shared logic is the register file (410 cells), the two coefficient banks' port logic (243),
the loader (107), the core copies (28) and the synchronizers.

Registers keep their RTL names and are never merged (about 5% more cells), so the RTL check can
pair them. Every flop is mapped to a type that has a scan twin.

Decision
--------

The outline is sized from this area and not from the estimate. At 45% of the core less the
keep-out, the die is 3,277 x 2,187 um against the 2,950 x 1,970 um first planned, and the keep-out side
is 655.5 um. The macro rows keep their planned order and 60 um gaps, with room to spare at their east
ends (row 2 ends at 2,864 um of 3,271 um). The planned size in the documents and the locked
``cells`` setting (74,000) need correcting by their owners; the netlist is within the 1.5 times
that the size check allows, with about 5% to spare.

Findings for the RTL
--------------------

- ``cordic_vector.sv`` reads a table with an index that can pass its end, so simulation and the
  netlist may differ there.
- The synthesis estimate misses the clock by 1.47 ns, from the matched filter's ``pair_count``
  to its ``ring_q``, but placement with repair meets it (run 3), so no RTL change is needed for
  timing yet.
