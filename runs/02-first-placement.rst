Runs 2 and 3: first floorplan and placement
===========================================

The netlist of run 1 was placed through detailed placement with the outline, macro rows, pins,
grid and scan chains as the floorplan scripts build them. From synthesis to the placed timing
report the flow takes about 70 s on 8 threads.

Run 2: taps off the grid under the keep-out
-------------------------------------------

The placed-design check stopped the flow on the power grid: the grid check of VDD found 47
unconnected met1 shapes, the first at (19.32, 1531.12) to (19.78, 1531.60) um. The router's own
lines are kept with the tool notes. All 47 were tap pins in the top row below the keep-out, west of its east edge.
The keep-out's lower edge (1,531.38 um) fell 0.02 um above that row's top edge, so the row was
kept whole, while the keep-out's met1 obstruction cut the rail along its top. The floorplan script
now also cuts a row whose top rail comes within 0.5 um of the keep-out, and the row starts again
at the keep-out's east edge. An earlier netlist had put the keep-out's edge inside a row, which is
why the first placements had passed.

Run 3: placed timing
--------------------

With the row cut, every check passes: no unconstrained endpoint, no constraint that matches
nothing, the eight SRAMs fixed in two unrotated rows, and every supply pin on the grid. The
floorplan check passes all 26 of its items, among them utilization 44.94% of the core less the
keep-out, eight chains of 2,039 or 2,040 flops, and a scan-enable tree whose largest net drives 36
loads.

.. list-table:: Setup slack at ss into each part's registers, after detailed placement
   :header-rows: 1

   * - Part
     - Slack (ns)
     - Register inputs
   * - rotators
     - +0.209
     - 972
   * - preamble correlator
     - +0.310
     - 11,391
   * - Farrow interpolator
     - +0.327
     - 3,699
   * - matched-filter bank
     - +0.476
     - 10,839
   * - survivor phase update
     - +0.478
     - 4,059
   * - add-compare-select
     - +0.635
     - 2,736
   * - rest of the trellis
     - +0.906
     - 8,511
   * - survivor memory and FIFO
     - +1.060
     - 4,989
   * - register file
     - +2.630
     - 323

Setup WNS is +0.209 ns, against the aim of no worse than -0.625 ns, and hold is +0.124 ns with
ideal clocks. These are estimates: the wires are estimated from placement, the clock tree is not
built, and the SRAM paths use the typical view with the 10% derate.

The worst paths and their causes in the RTL:

- Rotator (+0.209 ns): ``trellis.multiply_odd`` selects the filter output (``filter_i``,
  ``filter_q``) in front of the rotator's complex multiply, and the multiply's partial products are
  summed into ``imag_sum`` in the same cycle: 0.8 ns of flop, 1.1 ns of select and buffering, then
  five full adders in series at 0.9 to 1.2 ns each. A register on the selected operands would
  give about 1.5 ns back.
- Correlator (+0.310 ns): ``factor_real`` to ``result_real``, a full multiply in one cycle.
- Interpolator (+0.327 ns): ``disc_step`` to ``disc_sum``, the discriminator's product and sum.
- Phase update (+0.478 ns): the ACS ``decisions`` select the predecessor phase, which then passes
  a chain of full adders (phase step, frequency and loop terms) into ``phases``.

The ECO keeps at least 0.4 ns of setup margin on the ACS, rotator and phase-update paths. The ACS
and phase update have it at this stage. The rotators have 0.209 ns, so they need the operand
register above or more repair before the capacitance update.

Not run here: clock tree, routing, extraction, hold at the fast corner with a built tree.
