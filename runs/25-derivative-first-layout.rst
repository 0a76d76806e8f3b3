Run 25: the four-channel derivative, first synthesis to a first routed layout
==============================================================================

The derivative ``gfsk_demod_4ch`` is built by the same scripts as the block,
with its settings in ``flow/levels/gfsk_demod_4ch.mk``: its own build folder
``build/gfsk_demod_4ch``, four channels and ten macros, and the updated kit
from the start. The kit-update script writes the banned cells, the
technology LEF and the extraction rules into ``build/gfsk_demod_4ch/updated_kit``.
Synthesis and every placement, tree and repair step take the banned cells as
don't-use, and the flow reads the raised wire capacitance in place of the
platform's.

We built a first layout while the derivative's specification was written and
reviewed, to see whether the floorplan and the tree hold at this size. It
stands as a probe. The review then changed the keep-out's rounding and the ID
register, and the layout was built again from the new synthesis. Neither
layout has had a whole sign-off run.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First synthesis
     - After the review
   * - cells at synthesis (the floorplan's count)
     - 125,073
     - 127,067
   * - registers
     - 21,678
     - 21,678
   * - cell area
     - 1,249,080 um2
     - 1,257,974 um2
   * - banned cells
     - 0
     - 0 (``make LEVEL=gfsk_demod_4ch check-banned``)
   * - die
     - 3,644.12 x 2,431.68 um
     - 3,648.72 x 2,431.68 um
   * - keep-out
     - 728.64 um, under a fifth of the width (review row V6)
     - 730.02 um
   * - placed at ss: setup WNS, hold WNS
     - -0.033 ns, +0.126 ns
     - not timed

The ID register change adds one constant bit to the read data, yet the
derivative's synthesis came out 1,994 cells larger, with the same register
count. We did not trace where the synthesis took a different path. The count
by unit (``make LEVEL=gfsk_demod_4ch units``) gives 31,658 cells a channel
and 127,527 in all, against 31,116 and 94,170 for the three-channel block.

The first placement met the milestone of slow-corner timing within 5% of the
period (-0.033 ns against 0.625 ns), with scan flops, 125 clock gates, OCV and
uncertainty in. Eight chains of 2,709 and 2,710 flops were stitched. The
floorplan check passes on the placed design with the level's macro count and
the rule that every channel's three memory ports face one band.

First routed layout
-------------------

The tree builder reported a latency of 4.35 to 4.42 ns and 68 ps of skew with
placement parasitics. Detailed routing finished with no antenna violation.
``signoff run signoff/gfsk_demod_4ch.toml --only slack,clocks,electrical`` on
this layout read::

    FAIL  slack        41 of 42 items passed
          fail setup/func/ss_100C_1v60: -0.060678 ns (at least 0), reg_rst_n to
          u_demod.u_reg_sync_reset_synchronizer.stage1$_DFF_P_/D; 1 of 44068 endpoints miss
    PASS  clocks       13 of 13 items passed
    PASS  electrical   19 of 19 items passed

.. list-table::
   :header-rows: 1

   * - Figure (first routed layout)
     - Measured
     - Budget
   * - setup at ss, worst
     - -0.061 ns, one endpoint
     - 0
   * - hold at ss and ff
     - +0.318, +0.092 ns
     - 0
   * - core-clock mean insertion at ss, tt, ff
     - 4.499, 2.506, 1.685 ns
     - at most 4.4 ns at ss
   * - clock skew at ss
     - 0.639 ns
     - at most 0.40 ns
   * - port skew, clock-pin slew at tt
     - 0.278 ns, 110.7 ps
     - sign-off's clocks check passes

The only setup miss is the register reset's path into its data synchronizer,
held by the SDC's 5.0 ns bound with ``-ignore_clock_latency``. The port's
input delay is given on ``reg_clk``, and its arrival carries the generated
clock's source latency (4.08 ns at ss), because the register-clock gate is
copied to the leaves of the core tree. Only 0.46 ns is then left for the
input buffer and the wire, and 0.51 ns was needed. The three-channel layout
has the same path with a shorter tree. The fix belongs to the closure of the
derivative and is not made yet.

The skew has the cause found on the three-channel layout (run 24). The latest
flop sits under the largest gate of channel 2's trellis, six levels below it,
and the branch picks up delay on trunk nets after routing. The mean misses
the derived 4.4 ns by 0.10 ns.

Tree after the review
---------------------

Review row V11 asked for the builder's skew aim to fall from 0.2 to 0.13 ns.
On the placement built from the new synthesis the builder gave the same tree
with either aim: a latency of 4.66 to 4.77 ns and 110 ps of skew (the tree
step's own report, run once with ``LEVEL_TREE_SKEW=0.2``). The aim stays at
0.13 ns, as the specification has it, but it does not decide the tree. The
new placement's tree is 0.3 ns later than the first one's. We have not yet
found why.

Not done
--------

- No whole sign-off run of the derivative, so DRC, LVS, IR, power and the
  gate-level runs are not known for it.
- The clock-tree check and its planted test (``make LEVEL=gfsk_demod_4ch
  check-clock-tree test-check-clock-tree-planted``) need the hand-off views,
  which were not built for the derivative.
- The scan shift and four-state checks were not run at four channels.
