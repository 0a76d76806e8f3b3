Run 22: register clock gating and a new clock tree (1.1 work)
=============================================================

The release 1.0 layout spends half of its 170.3 mW in the clock: every flop
that loads through an enable is clocked in every cycle, and every SRAM port
is clocked whether it is selected or not. We gated the register groups on
their enables in the RTL, behind the clock-gate wrapper, and gated each SRAM
port on its own enable. Every gate takes the free-running clock with the
channel's enable folded into its own, so no gate stands behind another.

The RTL now holds 94 gates: per channel the channel gate, 15 in the
correlator, 3 in the matched-filter bank, 3 in the trellis (branch store,
path metrics, survivor phases), 2 in the survivor memory, 2 in the output
FIFO and 4 on the SRAM ports; at the top the register-clock gate and three
gates on the coefficient banks' ports. Bank B's unused port 1 keeps the free
clock, since a clock that never runs would leave its pins untimed (the
placed-design check failed on it once with an unclocked register pin).

The locked bench passes (39.836 cycles a bit). Coverage and mutants pass
with the six known survivors (renumbered 0, 7, 19, 92, 95, 108). The
correlator's history now holds still while the correlator is flushed; entries
0 and 8 stay masked until refilled, so no port sees a difference, which a
bench run that compared the old and new units cycle by cycle at their ports
showed (0 mismatches in all nine tests).

Figures
-------

Partial sign-off on the routed base layout (``--only power,slack,clocks,electrical``,
4 passed) and the project's clock-tree check:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 21)
     - 1.1 work (run 22)
   * - Power on the workload at tt
     - 170.3 mW
     - 102.0 mW
   * - of which SRAMs (macro), registers, clock network, logic
     - 62.8, 55.6, 33.7, 18.2 mW
     - 42.8, 23.7, 19.0, 16.5 mW
   * - Cells at synthesis
     - 105,387
     - 94,729
   * - Die
     - 3,278.9 x 2,186.9 um
     - 3,238.4 x 2,159.7 um
   * - Clock gates (copies after the tree)
     - 4
     - 94 (222 copies)
   * - Tree levels, clock wire (builder's report)
     - 16, 245,660 um
     - 17, 277,712 um
   * - core_clk mean insertion delay at ss (project check)
     - 4.191 ns
     - 3.670 ns
   * - core_clk skew at ss (project check)
     - 0.212 ns
     - 0.321 ns
   * - Worst setup, hold (sign-off)
     - +0.754, +0.114 ns
     - +0.533, +0.101 ns
   * - Port skew, clock slew at tt
     - 0.086 ns, 111 ps
     - 0.151 ns, 135 ps

The power goal of 140 mW is met by this layout. The insertion delay misses
its bound of 3.2 ns and the skew exceeds the 1.0 layout's.

Tree attempts
-------------

All were judged after the tree on the placed 1.1 netlist, by the builder's
report and a measurement of the late arrival at every flop:

- The builder's own settings gave 3.8 to 4.3 ns: it builds a binary tree of
  about ten levels over the die and then a second one below each gate.
  Larger leaf clusters, other buffer lists and a looser skew limit moved this
  by a tenth of a nanosecond either way.
- Gates folded onto the free clock (one gate to any flop) alone did not
  shorten the builder's tree.
- Our own root at the pin with trees built per gate net left the gated
  branches unbalanced (5 ns of skew), and the builder's repair did not even
  them out.
- Gate copies at the sink clusters put each gate at the leaf level: 3.48 to
  3.61 ns at placement, 3.67 ns after routing. This is the tree of run 22.

Open
----

- The insertion delay (3.670 ns) and skew (0.321 ns) checks fail; they stand
  in the pending list. A trunk with four or more branches per level, which
  the builder does not build, is the next attempt.
- The whole sign-off, the IR drop with the new outline's feed points, the
  equivalence proof with the gate copies, the scan shift and the ECO on the
  1.1 base were not run.
