Run 23: clock-tree designs, the ECO on the 1.1 base and the recorded sign-off
==============================================================================

Run 22 left the 1.1 layout with 3.67 ns of mean core-clock insertion delay at
ss, over the 3.2 ns bound. Its tree is the builder's: a binary tree of about
ten levels across the die, then up to six more under the largest gates (the
channel gates hold 1,579 flops each, the branch stores 832). We tried two
more designs on the placed 1.1 database, each judged after the tree at ss
with placement parasitics by ``tools/tree_experiment.sh``, which also
measures the clock-pin slew.

Tree designs
------------

- Gate copies by the tree script, one for each group of 20 flops found by
  bisection on location, with the builder on top. The gates now sit at the
  leaves, but the builder's tree to 837 gates and 573 free clock pins still has
  19 levels: 4.21 ns.
- Our own trunk of four branches a level (``flow/experiments/tree_trunk.tcl``).
  The script copies each gate for every dozen flops within 80 um and 35 fF
  (3,083 copies), gives the 573 free clock pins delay buffers in the same groups,
  splits the leaf cells into 64 regions of about 50, and places a clkbuf_16
  at the centre of each region and of each quarter above it, with as many
  drivers in parallel as keep each within 250 fF (120 fF at the taps). A
  root buffer beside the pin drives the top. Six stages reach every flop and
  the mean insertion falls to 3.11 ns. The stage delays spread with the
  drivers' loads, which follow the regions' shapes around the macros: the
  tap outputs arrive between 2.50 and 3.32 ns, and the skew is 0.98 ns.
- The same leaves with the builder from the pin to the 54 drivers of the
  second level: the builder adds 12 levels, 4.06 ns.
- Balancing the trunk by sizing its drivers, splitting the late ones and
  putting delay cells in front of the early leaf cells (2,596 of them) made
  every stage later: 3.67 ns with 0.64 ns of skew.

A trunk whose four wires of 1.4 mm each take 0.6 ns per stage cannot reach the
0.212 ns skew of 1.0 without a balancing step finer than the kit's cell
sizes, and each balancing we tried raised the mean over 3.2 ns. The layout
keeps the builder's tree of run 22, which passes every sign-off check, and
the clock-tree check stays open in ``signoff/pending`` for both layouts.

.. list-table::
   :header-rows: 1

   * - Tree (after the tree, placement parasitics, ss)
     - Mean insertion
     - Skew
     - Clock-pin slew, median and largest
   * - builder with its own gate copies (the layout)
     - 3.709 ns
     - 0.132 ns
     - 0.136, 0.196 ns
   * - builder on gate copies of 20 flops
     - 4.211 ns
     - 0.085 ns
     - 0.167, 0.197 ns
   * - trunk, gate copies of 20 flops
     - 2.740 ns
     - 0.964 ns
     - 0.308, 0.686 ns
   * - trunk, gate copies of a dozen flops
     - 3.108 ns
     - 0.979 ns
     - 0.118, 0.216 ns
   * - trunk, builder from the pin to the second level
     - 4.060 ns
     - 0.651 ns
     - 0.119, 0.221 ns
   * - trunk, balanced (2,596 delay cells)
     - 3.668 ns
     - 0.643 ns
     - 0.148, 0.216 ns

The trunk with copies of 20 flops is the fastest, but its gates drive up to
0.69 ns of slew at ss, far past the sign-off limit of 150 ps at tt. On the
routed layout the builder's tree reads 3.670 ns and 0.321 ns (the project's
check with the hand-off SPEF at max RC), so routing adds more to the skew
than the placement estimate shows.

ECO on the 1.1 base
-------------------

``make eco`` replaced the kit update's 1,446 banned cells (1,383 clkbuf_1,
61 delay gates, 2 xnor3) in the routed 1.1 base. 113 clkbuf_1 cells of the
clock tree became clkbuf_2, 4 or 8, and the clock arrival at their sinks
moved by 27 ps at most. 1,533 instances changed (1.42%), 75 moved by 8.2 um
at most, and repair added 87 cells. Slack with the raised capacitance went
from +0.261 to +0.260 ns (setup) and +0.109 to +0.115 ns (hold). The frozen
table's except list is the 130 instances that ``eco_count.py`` lists, and the
frozen check passes with it.

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--record`` of commit 0e31c86 (8 threads)
built the base to GDS and its views, signed it off, applied the ECO and
signed that off, then ran the project's checks, and renewed
``runs/signoff.csv``:

- ``SIGNOFF PASS gfsk_demod: 29 passed``
- ``SIGNOFF PASS gfsk_demod_eco: 30 passed``

Every project check passed except ``check-clock-tree`` and
``check-clock-tree-eco``, which stand in the pending list. The hand-off
views timed alone gave every slack within 1 ps of sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 base / ECO (run 21)
     - 1.1 base / ECO (run 23)
   * - Power on the workload at tt (goal at most 140 mW)
     - 170.3 / 172.6 mW
     - 102.0 / 103.9 mW
   * - of which SRAMs, registers, clock network, logic (base)
     - 62.8, 55.6, 33.7, 18.2 mW
     - 42.8, 23.7, 19.0, 16.5 mW
   * - Clock gates, and the share of flops behind one
     - 4 (three channel gates, the register clock)
     - 94 (222 copies after the tree), 15,763 of 16,320
   * - Tree levels, clock wire (builder's report, base)
     - 16, 245,660 um
     - 17, 277,712 um
   * - core_clk mean insertion at ss (ff)
     - 4.19 (1.59) ns
     - 3.670 (1.374) / 3.837 (1.432) ns
   * - core_clk skew at ss
     - 0.212 / 0.269 ns
     - 0.321 / 0.410 ns
   * - Setup at ss, hold at ff
     - +0.754, +0.114 / +0.569, +0.118 ns
     - +0.533, +0.101 / +0.357, +0.102 ns
   * - Port skew, clock slew at tt
     - 0.086 ns, 111 ps / 0.101 ns, 117 ps
     - 0.151 ns, 135 ps / 0.197 ns, 149 ps
   * - IR drop
     - 0.35% / 0.35%
     - 0.23% / 0.24%
   * - Hold buffers (share of cell area)
     - 348 (0.16%) / 379 (0.18%)
     - 1,424 (0.53%) / 1,503 (0.56%)
   * - Placed cells
     - 118,716 / 118,770
     - 108,039 / 108,126

The base layout is run 22's, rebuilt, and its slack equals run 22's. The ECO's
clock-pin slew at tt reads 149 ps against the limit of 150 ps, with the
kit update's raised wire capacitance; it is the narrowest margin of the
layout.

Open
----

- The clock-tree check fails on both layouts (figures above).
- No ``--release`` run was made, since the pending list is not empty.
