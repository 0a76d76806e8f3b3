Runs 15 to 17: late kit update by ECO
=====================================

We applied the late kit update to the routed base layout (118,716 standard cells, sign-off setup
+0.754 ns at ss and hold +0.114 ns at ff) with ``make eco``. The kit script found 14 banned cells
in the kit's LEF (every size of dlygate4sd1 to 3, dlymetal6s2s, 6s4s, 6s6s, xor3 and xnor3, and
clkbuf_1 and mux4_1) and raised 4,395 capacitance figures: CPERSQDIST and EDGECAPACITANCE in the
technology LEF, coupling and fringe capacitance in the three extraction rule files, and the flow's
layer capacitance, by 15% on met1 to met3 and 8% on met4 and met5. Sign-off's extracted wire
capacitance at ss rose from 941 pF to 1,075 pF, 14% on the same wires.

Run 15: swaps, repair and the first checks
-------------------------------------------

The ECO script works on a copy of the base database. Every banned cell was replaced where it
stood:

.. list-table:: Replacements
   :header-rows: 1

   * - Cell
     - Instances
     - Replaced by
   * - clkbuf_1
     - 389
     - buf_1, same footprint and delay
   * - dlygate4sd3_1
     - 56
     - clkdlybuf4s50_1, same footprint, 60 ps quicker at ff
   * - dlygate4sd1_1
     - 9
     - clkdlybuf4s18_1, one site wider
   * - dlygate4sd2_1
     - 2
     - clkdlybuf4s25_1, one site wider
   * - xnor3_1, xnor3_2
     - 9
     - xor2_1 and xnor2_1, in the old footprint
   * - xor3_1
     - 4
     - two xor2_1, in the old footprint

Each three-input gate keeps its name on the gate that drives its output, and the input with the
least setup slack goes to that gate. Only the six wider delay gates moved, by 0.46 to 5.06 um.
Slew repair then added 10 buffers for 7 slew violations, and hold repair 30 buffers at a margin
of 0.05 ns, with every start cell locked. Setup repair was not needed.

.. list-table:: Counts (``make eco-count``)
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Banned cells
     - 469
     - 0
   * - Standard cells
     - 118,716
     - 118,769
   * - Added, removed
     -
     - 53, 0
   * - Resized (of them moved)
     -
     - 469 (6)
   * - Changed, share of standard cells
     -
     - 522, 0.44% (budget under 15%)
   * - Nets routed again
     -
     - 1,025

.. list-table:: Sign-off slack, functional mode (ECO with the uprated rules)
   :header-rows: 1

   * - Corner
     - Base setup
     - Base hold
     - ECO setup
     - ECO hold
   * - ss_100C_1v60
     - +0.754
     - +0.336
     - +0.570
     - +0.345
   * - tt_025C_1v80
     - +2.682
     - +0.180
     - +2.579
     - +0.185
   * - ff_n40C_1v95
     - +3.457
     - +0.114
     - +3.391
     - +0.118

Scan shift holds +0.118 ns at ff and +17.59 ns of setup at ss. Clock skew rose from 0.212 to
0.295 ns and clock slew from 111 to 117 ps, both within their limits.

The first sign-off run of ``signoff/gfsk_demod_eco.toml`` (frozen, slack, electrical, placement,
routing, parasitics, clocks) failed only on frozen::

    fail placement: 6 changes: hold17980 (was 1419.1 533.12 R0, is 1414.04 533.12 R0), ...
    fail clock_tree: 8 changes: clkbuf_11_10__f_clk (was sky130_fd_sc_hd__clkbuf_1 on ..., is sky130_fd_sc_hd__buf_1 on ...), ...
    fail logic: 135 changes: u_channel[0].u_demod_channel.u_trellis.g_rotator[0].u_rotator.real_sum[18] (its logic differs from eco_split_13.X on), ...

The six moves and the eight clock buffers are what the ECO is meant to do, so they are listed
under ``except`` with their reason. The logic comparison reads each split xor as new logic, so
``logic`` is not kept and equivalence is left to prove the function. With that change the same
checks ended::

    PASS  frozen       7 of 7 items passed, 276 s
    PASS  routing      6 of 6 items passed, 1124 s
    SIGNOFF PARTIAL gfsk_demod_eco (not signed off): 7 passed; not run: lock, design, bench, ...

An earlier try ran setup repair although no path missed its margin. It resized 13,838 cells
(8,386 up, 5,452 down) for area, 11.7% of the standard cells, so setup repair now runs only when
the swaps leave a path under 0.05 ns.

Run 16: whole sign-off of the ECO
---------------------------------

We then ran ``signoff run signoff/gfsk_demod_eco.toml`` whole, with 8 jobs and ``--record``.
It took about 43 minutes and ended::

    PASS  equiv        6 of 6 items passed, 302 s
    PASS  frozen       7 of 7 items passed, 486 s
            note: placement: frozen.except allows 6 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  slack        42 of 42 items passed, 739 s
    PASS  ir           2 of 2 items passed, 1210 s
    PASS  drc          3 of 3 items passed, 2543 s
    SIGNOFF PASS gfsk_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Equivalence proves the split xor and xnor gates, and the gate-level runs of the bench pass on the
ECO netlist. Under the raised capacitance the static drop is 0.35% (6.4 mV), the power 172.6 mW
(170.3 mW on the base), the clock latency 4.44 ns at ss and the port skew 0.102 ns. The record
check wrote the ECO's figures into ``runs/signoff.csv`` under ``gfsk_demod_eco``.

The project's own checks on the ECO layout: the floorplan and scan check passes all 27 of its
checks on the ECO's DEF (``make check-floorplan-eco``: no cell, wire, via or supply shape in the
keep-out, pins on their edges, macros in their rows, signals on met1 to met4, eight chains of 2,040
flops), and the scan shift through every chain of the ECO netlist passes (``make scan-shift-eco``). The
count (``make eco-count``) fails on the base layout, which still holds its banned cells, and the
kit script fails on a capacitance factor of 0.95 and on a cell LEF without the xor3 cells.

Run 17: ``make signoff`` from a clean clone
-------------------------------------------

We cloned commit 516fbb9 into an empty folder and ran ``make signoff`` with 8 threads. It rebuilt
the block to GDS and its views, ran the base sign-off, built the ECO, ran its sign-off and then
every project check, in 102 minutes::

    SIGNOFF PASS gfsk_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gfsk_demod_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS 8 macros in place, no banned cell, 0.44% of standard cells changed
    scan_shift: PASS 8 chains, 16320 flops, lengths and data as stitched

The record check passed in both runs, so every main figure lies within 2% of runs 14 and 16. The
floorplan check passed 27 of 27 on the placed base and on the ECO layout, the scan shift passed on
the routed base and ECO netlists, the four-state check on the RTL and the synthesised netlist,
and each project check's test failed on its planted fault as it should.

Weaknesses we noticed:

- The eight clock-tree cells that were clkbuf_1 are now buf_1, a data buffer with unequal rise
  and fall, because it is the only allowed cell of that footprint. The clocks check passes, but
  clkbuf_2 with a one-site move would be the cleaner choice.
- The ``except`` list of the frozen check names the 14 instances of this ECO result. The ECO gave
  the same DEF on two runs, but a change of the base layout needs the list written again.
- The base layout under the raised capacitance, before any swap, was timed only by the flow's own
  extraction (setup +0.487 ns, hold +0.122 ns), not by sign-off.
- The base layout's final DEF has lost the keep-out's routing obstructions, which its database
  still holds (the ECO's DEF, written from that database, has them). No wire or via lies in the
  keep-out of either layout.
