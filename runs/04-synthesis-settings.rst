Runs 5 and 6: synthesis settings for the placed timing
======================================================

The equivalence proof needs the flow's netlist to carry the register names of its synthesis
stages, which a synthesis with kept units does not (run 4), so synthesis now builds the flow's
netlist flat. The count by unit comes from a second synthesis with the units kept
(``make units``). The flat netlist placed with 0.26 ns less slack, all of it on the survivor phase
update, whose sum runs through a chain of the kit's full-adder cells at about 1 ns each at ss. We
then tried three settings, each placed in the same flow.

.. list-table:: Setup slack at ss after detailed placement (ns)
   :header-rows: 1

   * - Synthesis
     - Cells
     - Cell area (um2)
     - WNS
     - ACS
     - Rotators
     - Phase update
     - Correlator
   * - units kept, medium effort (run 3)
     - 105,992
     - 1,009,278
     - +0.209
     - +0.635
     - +0.209
     - +0.478
     - +0.310
   * - flat, medium effort
     - 107,377
     - 1,028,551
     - -0.056
     - +0.621
     - +0.188
     - -0.056
     - +0.038
   * - flat, medium, no full or half adder cells
     - 123,185
     - 1,081,552
     - +0.583
     - +1.218
     - +0.583
     - +1.423
     - +0.916
   * - flat, medium, no full adder cells
     - 123,426
     - 1,078,353
     - +0.749
     - +1.201
     - +0.805
     - +1.416
     - +0.999
   * - flat, high effort
     - 103,951
     - 1,011,733
     - +0.080
     - +0.790
     - +0.239
     - +0.080
     - +0.416
   * - flat, high effort, 0.5 ns margin on the trellis loop (kept, run 6)
     - 104,066
     - 1,011,025
     - +0.377
     - +0.955
     - +0.461
     - +0.481
     - +0.454

Without the adder cells every part of the trellis has the 0.4 ns margin that the ECO asks for,
but the netlist holds about 115,000 cells besides buffers and ties, over the 111,000 that the
size check allows against the locked 74,000. High effort gives the fewest cells and positive
slack everywhere, so it stays. The ECO's margin then comes from synthesis itself: it keeps 0.5 ns
of margin on the registers of the add-compare-select, the rotators and the phase update, which
costs no area, gives all three more than 0.4 ns after placement (run 6), and leaves the survivor
memory's output FIFO as the worst path at +0.377 ns. The RTL in the tree moved between run 3 and
the others (channel control and survivor memory), which does not touch the trellis.

Synthesis at high effort takes about 3 minutes of CPU, and the flow to the placed timing report
1 min 53 s on 8 threads.
