Run 20: clock cells for the clock tree in the ECO
==================================================

The ECO of runs 15 and 16 turned all 389 clkbuf_1 cells into buf_1, the only allowed cell of the
same footprint. Eight of them are in the clock tree, and buf_1 is not a clock cell. Core clock
skew at ss had risen from 0.212 ns (run 14) to 0.295 ns (run 16).

Cause
-----

buf_1 and clkbuf_1 have the same Liberty tables to within 0.2 ps, and putting the eight cells
back to clkbuf_1 moved no sink by more than 0.5 ps. The skew rise came from the raised wire
capacitance: every core clock sink arrived 0.14 to 0.26 ns later at ss than in run 14, by uneven
amounts. Each of the eight cells drives a buf_16 input of 13 fF, with a rise slew of 0.276 ns
against 0.155 ns for fall.

Fix
---

``eco/eco.tcl`` now finds the banned cells on the clock network by the timer's clock network (an
output pin that carries a clock) and tries every allowed clock buffer of the kit in each. It
keeps the smallest one whose clock arrival at the sinks under the cell's driver lies within 5 ps
of the best match to the start, at ss and ff, the SRAMs' clock pins on both edges since their
read data follows the falling edge. clkbuf_2 on all eight cells, tried first, gave 0.406 ns of
skew, because three of them drive large subtrees whose sinks then came up to 0.125 ns early.
clkbuf_1 off the clock network still becomes buf_1. The wider cells are legalised with every
other start cell locked.

.. list-table::
   :header-rows: 1

   * - Instance
     - New cell
     - Sinks
     - Arrival moved at most
     - Moved
   * - clkbuf_9_2_0_clk
     - clkbuf_2
     - 175
     - 0.021 ns
     - 4.22 um
   * - clkbuf_9_8_0_clk
     - clkdlybuf4s18_2
     - 418
     - 0.025 ns
     - 2.72 um
   * - clkbuf_9_12_0_clk
     - clkdlybuf4s18_2
     - 104
     - 0.027 ns
     - 2.72 um
   * - clkbuf_4_2_0__000515_
     - clkdlybuf4s18_2
     - 552
     - 0.041 ns
     - none
   * - clkbuf_11_8__f_clk
     - clkbuf_4
     - 29
     - 0.009 ns
     - 2.76 um
   * - clkbuf_11_10__f_clk
     - clkbuf_2
     - 5
     - 0.005 ns
     - 3.22 um
   * - clkbuf_11_15__f_clk
     - clkbuf_4
     - 27
     - 0.024 ns
     - 2.30 um
   * - clkbuf_11_72__f_clk
     - clkbuf_4
     - 80
     - 0.026 ns
     - 2.72 um

Results
-------

The ECO of the run 13 layout was run again with the new script (``make eco``, 75 s), and the
sign-off command's timing groups were run on it (``--only slack,clocks``, 514 s: slack 42 of 42,
clocks 13 of 13). Sign-off's pulse-width report gives the single worst pin of each corner (an
SRAM's clk0). The high and low pulse of each clock were read in a timer session of our own on
sign-off's extracted parasitics, whose worst pin equals that report's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 14)
     - ECO, buf_1 (run 16)
     - ECO, clock cells (run 20)
   * - Core clock skew, ss / ff
     - 0.212 / 0.150 ns
     - 0.295 / 0.170 ns
     - 0.269 / 0.149 ns
   * - Register clock skew, ss / ff
     - 0.084 / 0.024 ns
     - 0.091 / 0.028 ns
     - 0.091 / 0.028 ns
   * - Clock slew at tt
     - 110.7 ps
     - 116.6 ps
     - 116.6 ps
   * - Port skew
     - 0.086 ns
     - 0.102 ns
     - 0.101 ns
   * - core_clk high / low at least, ss
     - 6.019 / 6.004 ns
     - 5.982 / 5.991 ns
     - 5.982 / 5.991 ns
   * - core_clk high / low at least, ff
     - 6.151 / 6.120 ns
     - 6.142 / 6.114 ns
     - 6.142 / 6.114 ns
   * - reg_clk high / low at least, ss
     - 6.520 / 18.173 ns
     - 6.527 / 18.138 ns
     - 6.526 / 18.138 ns
   * - reg_clk high / low at least, ff
     - 6.362 / 18.520 ns
     - 6.369 / 18.507 ns
     - 6.369 / 18.507 ns
   * - Setup, func, ss
     - +0.754 ns
     - +0.570 ns
     - +0.569 ns
   * - Hold, func, ff
     - +0.114 ns
     - +0.118 ns
     - +0.118 ns
   * - Changed instances (share), moved
     - 
     - 522 (0.44%), 6
     - 523 (0.44%), 13
   * - Banned cells left
     - 469
     - 0
     - 0

On the 795 sinks under the changed cells the shortest high phase at ss (earliest fall less latest
rise) grew from 5.700 to 5.784 ns, so their duty cycle moved back towards 50%. Hold repair added
31 buffers (30 before). The frozen table's except list is unchanged in its names (six delay
gates and the eight clock cells), with a new reason. Two ECO runs on the same base gave the same
DEF, so the list holds as long as the base layout repeats, which run 18 showed it does.

The same ECO on the rebuilt layout of run 18 gave the same swaps, moves and counts (523 changed,
13 moved, the same 14 names for the except list). Sign-off's frozen, equivalence, placement and
macro checks passed on it (``--only frozen,equiv,placement,macros``, 201 s)::

    PASS  frozen       7 of 7 items passed, 198 s
            note: placement: frozen.except allows 13 changes
            note: clock_tree: frozen.except allows 8 changes

Cell area 1,223,402 um2 and 118,770 placed cells by that run. Not run here: the ECO's routing,
DRC, LVS, electrical and IR checks. The whole sign-off of the ECO is part of the release run.
