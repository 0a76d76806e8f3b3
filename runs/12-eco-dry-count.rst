Run 12: ECO dry count on the routed database
============================================

We counted, on the routed DEF of run 10 (pass D), the cells that the late kit update bans and the
cells that hold repair added (``make eco-count``). Standard cells here are the core cells less
taps, fillers and decap; clock buffers and antenna diodes are counted. Every size of a banned
name that the kit's LEF holds was searched for.

.. list-table:: Banned cells in the routed design
   :header-rows: 1

   * - Cell
     - Instances
     - Of them hold buffers
   * - clkbuf_1
     - 481
     - 289
   * - dlygate4sd3_1
     - 57
     - 57
   * - dlygate4sd1_1
     - 12
     - 9
   * - dlygate4sd2_1
     - 3
     - 3
   * - xnor3_1
     - 15
     - 0
   * - xor3_1
     - 11
     - 0
   * - dlymetal6s2s, 6s4s, 6s6s, mux4_1, other sizes of xor3 and xnor3
     - 0
     - 0
   * - total
     - 579
     - 358

The 579 banned cells are 0.49% of the 119,231 standard-cell instances, so the ECO's replacements
stay far inside its 15% budget even where an xor3 or xnor3 becomes two gates (26 of them, 52
changes at most). The clkbuf_1 cells outside hold repair came from timing repair.

Hold repair added 466 buffers of 2,521 um2, 0.20% of the 1,236,281 um2 of standard-cell area
against the 8% allowed. The SRAMs' clock pins are sinks of the same tree as the flops and arrive
within 0.18 ns of their mean at ss, and the 466 buffers were added at a hold margin of 0.05 ns.
Followed through their chains, 292 of them end at a flop's scan input (SCD), 158 at a data input
and 16 at logic. The scan paths get hold repair because the flow times them in the functional
mode with the scan enable free.

.. list-table:: Hold buffers by cell
   :header-rows: 1

   * - Cell
     - Instances
   * - clkbuf_1
     - 289
   * - dlygate4sd3_1
     - 57
   * - clkdlybuf4s50_1
     - 40
   * - clkbuf_2
     - 32
   * - buf_2
     - 23
   * - dlygate4sd1_1
     - 9
   * - buf_1
     - 6
   * - clkdlybuf4s25_1
     - 4
   * - dlygate4sd2_1
     - 3
   * - clkbuf_4
     - 3

The flow's own extraction gives the trellis loop +0.929 ns (add-compare-select), +0.903 ns
(rotators) and +0.889 ns (phase update) at ss, above the 0.4 ns that the capacitance rise is
planned to take. Sign-off's timing was not split by path group, and the capacitance rise itself
has not been applied yet.

Not checked: the capacitance rise, and the ECO's own swaps and legalising moves.
