Run 11: first whole sign-off
============================

We ran the whole sign-off once on the routed design of run 10 (pass D), with the functional and
shift modes, 8 jobs and ``--record``. It took 94 minutes, and the KLayout DRC deck was the last
check to finish. It ended::

    SIGNOFF FAIL gfsk_demod (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, structure, crossings; not applicable: frozen, rebuilt, levels, faults, record

Every layout, deck and timing check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Items
     - Figures
   * - slack
     - 42 of 42
     - setup +0.990 ns (func, ss), hold +0.059 ns (func and shift, ff); shift setup +17.96 ns
   * - clocks
     - 13 of 13
     - latency 4.38 ns at ss, skew 0.427 ns, port skew 0.251 ns, clock slew 101 ps
   * - electrical
     - 19 of 19
     - 170 SRAM address and mask pins held to the SDC's 1.0 ns limit
   * - routing
     - 6 of 6
     - no router marker, 5.08 m of wire on met1 to met4, nothing on met5
   * - antenna
     - 1 of 1
     -
   * - drc, lvs
     - 3 of 3, 11 of 11
     - SRAMs black boxes, density not checked
   * - grid, ir
     - 7 of 7, 2 of 2
     - 0.36% (6.5 mV) static drop, fed at 352 strap ends a rail
   * - power
     - 3 of 3
     - 170.4 mW, of it 62.7 mW in the SRAMs and 33.3 mW in the clock
   * - placement, macros
     - 4 of 4, 11 of 11
     - 119,231 cells, utilisation 46.5% of the core
   * - equiv, rtl
     - 6 of 6, 7 of 7
     - rtl: 1,488 of 49,479 points rest on random cycles
   * - sdc, constrained, exceptions, corners, parasitics
     - all
     -

The failures all lie outside the layout:

- bench: ``run/test=resets`` fails in channel 2 (``ERROR 348800000 channel 2: a packet starts at
  sample 4957, but no new packet has been sent``, 3 errors in 95,808 cycles). Coverage and
  mutants stop on the same run, and gatesim fails it on the synthesised and the final netlist
  from every start.
- structure: ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]`` are unread and not listed.
- crossings: the two resets' synchronizers had no ``[[crossing]]`` entry.

The configuration has since listed the reset crossings and allowed the unread byte-offset bits.
What is still open stands in ``signoff/pending``.

The static drop is small because the straps reach the die edge every 27 um on two sides of each
layer. The SRAMs count at 4 mW each and have typical views only, so power, IR drop and every path
through them are estimates. The record check only wrote ``runs/signoff.csv`` on this first run.
