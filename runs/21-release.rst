Run 21: release 1.0
===================

We cloned commit bcbc8da into an empty folder, linked its build folder to an empty folder, and ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` once. It rebuilt the block from the frozen RTL
to GDS and its views, ran the sign-off command with the release bars on the base layout, applied
the late kit update by ECO, built the ECO's views, ran the sign-off command with the release bars
on the ECO, and then every project check. It took 105 minutes and ended ``signoff: 0 failed``.

A first attempt passed ``--release --record`` together, which the sign-off command refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That attempt was stopped and its build folder emptied before this run. The release compares its
figures with the record of runs 14 and 16, and found them within 2%. The ECO's record was then
written again from this layout in a run of its own::

    signoff run signoff/gfsk_demod_eco.toml --record -j 8     (57 min)
    SIGNOFF PASS gfsk_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

It renewed the ECO's rows of ``runs/signoff.csv`` (setup 0.570383 to 0.569306 ns, cell area,
power and wire length by under 0.02%). The base rows of run 14 equal this layout's figures and
were left as they were.

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 758 s
    PASS  ir           2 of 2 items passed, 1150 s
    PASS  drc          3 of 3 items passed, 2437 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gfsk_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 439 s
            note: placement: frozen.except allows 13 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  slack        42 of 42 items passed, 754 s
    PASS  ir           2 of 2 items passed, 1007 s
    PASS  drc          3 of 3 items passed, 2840 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gfsk_demod_eco: 31 passed; not applicable: rebuilt, levels, faults

Both reports carry ``"release": true``, with no check left out. The base layout is the one of runs
13 and 18, and every base figure equals run 14's. The ECO is the one of run 20.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup, func, ss
     - +0.754 ns
     - +0.569 ns
   * - Hold, func, ff (ss)
     - +0.114 ns (+0.336 ns)
     - +0.118 ns (+0.345 ns)
   * - Shift setup at ss, hold at ff
     - +17.70 ns, +0.120 ns
     - +17.59 ns, +0.118 ns
   * - Clock latency at ss, skew at ss, port skew
     - 4.23 ns, 0.212 ns, 0.086 ns
     - 4.44 ns, 0.269 ns, 0.101 ns
   * - Clock slew at tt
     - 111 ps
     - 117 ps
   * - Wire capacitance at ss, ff
     - 941 pF, 760 pF
     - 1,075 pF, 868 pF
   * - IR drop
     - 0.35% (6.3 mV)
     - 0.35% (6.4 mV)
   * - Power at tt
     - 170.3 mW
     - 172.6 mW
   * - Placed cells, cell area
     - 118,716, 1,223,176 um2
     - 118,770, 1,223,402 um2
   * - Hold buffers (share of cell area)
     - 348 (0.16%)
     - 379 (0.18%)
   * - Die area (goal at most 7,175,000 um2)
     - 7,170,517 um2
     - 7,170,517 um2
   * - DRC, LVS, antennas, router markers
     - 0, pass, 0, 0
     - 0, pass, 0, 0

The ECO changed 523 instances (0.44%), replaced all 469 banned cells, moved 13 cells by 5.06 um at
most and added 54. Its table of replaced cells, written by ``make eco``, is the one committed with
the integration notes from run 20, unchanged. Equivalence proves the ECO netlist equal to the
synthesised one, register by register.

Project checks
--------------

All passed: the floorplan and scan check on the placed, routed and ECO DEFs (27 of 27 each), the
view timing of both sets, the view test's failing case, the ECO counts and their test, the
kit-update test, the scan shift through all eight chains of the routed base and ECO netlists and
its test on two broken chains, and the four-state check with its test. The views, timed alone in
OpenSTA with the kit's Liberty, gave every worst setup and hold slack of both modes at ss, tt and
ff equal to sign-off's to 1 ps, on both layouts::

    test_views: all 12 figures within the limit      (base)
    test_views: all 12 figures within the limit      (ECO)
    test-views-sdc: a functional SDC that sources a file outside the views fails the test

Notes and what was not checked
------------------------------

- Sign-off's RTL comparison is not a full proof: 1,550 of 49,488 compare points rest on 20,000
  random cycles, as in earlier runs. The netlists are proved equal to the synthesised one.
- Every slack through an SRAM, and power and IR drop, rest on the SRAMs' typical-only views and
  are estimates. Density was not checked by the DRC step.
- Six mutants survive, the same six as in run 14, explained in the verification plan.
