Runs 13 and 14: layout rebuilt from the frozen RTL, whole sign-off
==================================================================

We rebuilt the block from a clean build folder on the RTL of commit fd250b9, the first with the
correlator's detection power floor and the last change to the RTL (``make gds views``, 8 threads).
Synthesis gave 105,387 cells and 1,012,574 um2 of standard cells, so the floorplan script sized
the die at 3,278.88 x 2,186.88 um, 0.92 um wider than the die of run 10, with a keep-out of
655.96 um. Synthesis, placement, the clock tree, routing, GDS and the views took about four
minutes together. We then ran ``make signoff``, the whole sign-off and the project's own checks.

Run 13: two configuration faults
--------------------------------

The whole sign-off took about 45 minutes and ended::

    SIGNOFF FAIL gfsk_demod (not signed off): 28 passed; failed: gatesim, ir; not applicable: frozen, rebuilt, levels, faults
    fail pending/synth/test=resets: nothing fails under the pending row gfsk_demod:gatesim:synth/test=resets: remove the row
    ERROR ir           1 of 2 items passed, 1002 s
            error drop/VDD: power.sources: ['met4', 656.88, 2186.38] lies on no wire of VDD

The gate-level runs now pass on both netlists, ``resets`` included, so the two pending rows that
waited for them had to go. The IR feed list in the configuration came from the DEF of run 10.
The keep-out is one fifth of the die's width, so it grew with the die, and the grid script now
cuts the VDD strap at x = 656.88 um short of the top edge. We wrote the list again from the new
DEF with ``flow/power_sources.py`` (351 VDD ends, 352 VSS) and emptied the pending list.

The project's own checks all passed on this layout: the floorplan and scan check (26 checks,
utilisation 44.97%, eight chains of 2,040 flops), the scan shift through every chain of the
routed netlist and its test on two broken chains, the four-state check on the RTL and the
synthesised netlist and its test with the overflow flags' reset removed, and the ECO dry count.

Run 14: sign-off passes
-----------------------

The same layout, with the bench of commit 86cb14f (channel 2 of the fade run at -300 kHz) and
``--record``. It took about 47 minutes, the KLayout DRC deck last::

    PASS  slack        42 of 42 items passed, 976 s
    PASS  ir           2 of 2 items passed, 1226 s
            note: static, with ideal supplies: VDD at the 351 points of power.sources; VSS at the 352 points of power.sources
    PASS  drc          3 of 3 items passed, 2650 s
    SIGNOFF PASS gfsk_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (RTL of 81ef983)
     - Run 14 (RTL of fd250b9)
   * - Setup, func, ss
     - +0.990 ns
     - +0.754 ns
   * - Hold, func, ff (ss)
     - +0.059 ns (+0.351 ns)
     - +0.114 ns (+0.336 ns)
   * - Shift setup at ss, hold at ff
     - +17.96 ns, +0.059 ns
     - +17.70 ns, +0.120 ns
   * - Clock latency at ss, skew, port skew
     - 4.38 ns, 0.427 ns, 0.251 ns
     - 4.23 ns, 0.212 ns, 0.086 ns
   * - Static IR drop
     - 0.36% (6.5 mV)
     - 0.35% (6.3 mV)
   * - Power (SRAMs, clock)
     - 170.4 mW (62.7, 33.3)
     - 170.3 mW (62.8, 33.7)
   * - Placed cells, cell area, utilisation
     - 119,231, 1,236,280 um2, 46.5%
     - 118,716, 1,223,176 um2, 46.3%
   * - Wire on met1 to met4
     - 5.08 m
     - 4.99 m
   * - Hold buffers (share of cell area)
     - 466 (0.20%)
     - 348 (0.16%)
   * - Banned cells of the kit update
     - 579 (0.49%)
     - 469 (0.40%)

The worst setup path lost 0.24 ns against run 11, and every path keeps the 0.4 ns that the
plan asks of the ACS, rotator and phase-update paths, since the worst slack of the block is
0.754 ns. The mutants check caught 27 of 30 mutants over all modules and 17 of 20 in control
logic. Coverage reached 98.5% of lines and 97.5% of branches. The record check wrote
``runs/signoff.csv`` and compared nothing.

Paths through the SRAMs, the power and the IR drop rest on the SRAMs' typical-only views and
the 4 mW a macro that the specification states, so they are estimates. The DRC deck treats the
SRAMs as black boxes and does not check density.
