Run 28: length bounds in the derivative's routed repair
=======================================================

Run 27 left six pins over the 1.0 ns slew limit at ss, all on one net of
the test-mode tree (``net27515``). Its driver stands in the 60 um channel
between channel 2's sample buffer and survivor memory, and two of its three
loads, the SCE pins of the SRAM port gates, stand just below the channel's
mouth. The router took the branch out of the channel round the macros, with
2,955 um of wire between pins 294 um apart in half perimeter.

Two things kept the routed repair from mending it. The repair's own
``repair_design`` had resized the driver, which removed the net's wires, so
the detour search, which reads standing wires, never saw it. And a net that
is routed again with the wires around it in place gets the same detour. We
tried the router's length bound on run 27's routed layout first. Bounded to
twice its half perimeter and 300 um (888 um), the branch was routed at
372 um, and the router's extraction then found no slew or load violation.

The flow now does this in ``flow/routed_repair.tcl``:

- every net that the repair routes again gets that bound, the nets of new
  and resized cells included, and so does every standing net whose wire is
  already over it;
- after detailed routing, a net that is still over its bound is routed once
  more with the others in place, in two rounds at most.

We rebuilt the derivative at commit dbd2c3e in a work tree and ran
``signoff run signoff/gfsk_demod_4ch.toml --only slack,electrical,clocks``
and the clock-tree check on its layout. It was not a whole sign-off::

    routed_repair: 27 detoured nets, 39 cells new or resized, 80 nets routed again
    routed_repair: net27515 routed at 2955 um, over its bound of 888 um
    routed_repair: net2798 routed at 524 um, over its bound of 358 um
    routed_repair: 1 nets over their bound
    routed_repair: final setup 0.118 ns, hold 0.045 ns, 0 slew and load violations

    FAIL  electrical   19 of 20 items passed
          fail pending/*: nothing fails under the pending row gfsk_demod_4ch:electrical: remove the row
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 28
   * - pins over the slew limit at ss, tt, ff
     - 6, 2, 2
     - 0, 0, 0
   * - worst slew at ss
     - 2.348 ns (port gate SCE)
     - 0.619 ns (an SRAM address pin, held to the SDC's 1.0 ns)
   * - test-mode branch to channel 2's port gates
     - 2,955 um
     - 385 um
   * - setup at ss; hold at ff (at ss)
     - +0.377 ns; +0.064 (+0.239) ns
     - +0.374 ns; +0.064 (+0.239) ns
   * - core_clk mean insertion and skew at ss (clock-tree check)
     - 4.446 ns, 0.432 ns
     - 4.445 ns, 0.435 ns

The electrical row leaves the pending list, as sign-off asks. One short
net (``net2798``, 524 um against a bound of 358 um) stays over its bound,
with no limit broken.

Clock tree and extraction
-------------------------

The routed tree repair aims at 0.20 ns of skew and reports about 0.31 ns by
its own extraction, while the clock-tree check, which reads the hand-off
SPEF, finds 0.43 ns. We timed run 27's layout with the clock-tree check on
SPEF from each extraction. Sign-off's own SPEF gives the same figures as
the hand-off SPEF, since both use OpenROAD's extraction with the kit's cut
resistances.

.. list-table::
   :header-rows: 1

   * - Extraction of run 27's layout
     - core_clk mean
     - skew
   * - sign-off's, and the hand-off SPEF
     - 4.446 ns
     - 0.432 ns
   * - router's, with the kit's cut resistances
     - 4.351 ns
     - 0.320 ns
   * - router's, with the technology LEF's cut resistances
     - 4.340 ns
     - 0.318 ns
   * - router's older versions (four)
     - 4.257 to 4.351 ns
     - 0.314 to 0.320 ns

Over all nets the router's extraction reads 9% more capacitance than
sign-off's. On the tree's trunk nets it reads 16 to 23% less (``clknet_0_clk``
98.5 fF against 120.1 fF), so the repair balances a tree whose trunks it
sees as faster than sign-off does. No setting of the router's extraction
closes the gap, and the tree stays in the pending list with this cause.

Not run on this layout: DRC, LVS, IR, power, the gate-level runs and the
project's other steps. Run 29 is the whole sign-off of the same commit's
flow.
