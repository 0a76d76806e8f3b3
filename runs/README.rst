Runs
====

Every run that reached a new stage or decided something is listed here, newest last. Timing is
at the slow corner (ss, 1.60 V, 100 C) with 5% derates and 0.3 ns setup uncertainty, and hold at
both corners. Placed figures come from estimated wires and ideal clocks, and every path through
an SRAM rests on its typical-only view with a 10% derate, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - `1 <01-first-synthesis.rst>`_
     - synthesis
     - -2.60
     - -2417
     - not timed
     - not routed
     - not routed
     - 1,009,278
     - 105,992
   * - `2 <02-first-placement.rst>`_
     - detailed placement (failed check)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 1,255,918
     - 118,350
   * - `3 <02-first-placement.rst>`_
     - detailed placement
     - +0.209
     - 0.000
     - +0.124
     - not routed
     - not routed
     - 1,255,918
     - 118,350
   * - `4 <03-early-checks.rst>`_
     - early sign-off, equivalence
     - as run 3
     - as run 3
     - as run 3
     - not routed
     - not routed
     - 1,255,918
     - 118,350
   * - `5 <04-synthesis-settings.rst>`_
     - detailed placement
     - +0.080
     - 0.000
     - +0.136
     - not routed
     - not routed
     - 1,245,109
     - 114,905
   * - `6 <04-synthesis-settings.rst>`_
     - detailed placement
     - +0.377
     - 0.000
     - +0.108
     - not routed
     - not routed
     - 1,240,706
     - 114,923
   * - `10 <10-back-end.rst>`_
     - clock tree, routing, GDS (four passes)
     - +0.990
     - 0.000
     - +0.059
     - 0
     - 0
     - 1,236,280
     - 119,231
   * - `11 <11-first-signoff.rst>`_
     - whole sign-off on the layout of run 10
     - as run 10
     - as run 10
     - as run 10
     - 0
     - 0
     - 1,236,280
     - 119,231
   * - `12 <12-eco-dry-count.rst>`_
     - ECO dry count on the layout of run 10
     - as run 10
     - as run 10
     - as run 10
     - 0
     - 0
     - 1,236,280
     - 119,231
   * - `13 <13-rebuild-signoff.rst>`_
     - layout rebuilt from the frozen RTL, whole sign-off (failed)
     - +0.754
     - 0.000
     - +0.114
     - 0
     - 0
     - 1,223,176
     - 118,716
   * - `14 <13-rebuild-signoff.rst>`_
     - whole sign-off on the layout of run 13, SIGNOFF PASS
     - as run 13
     - as run 13
     - as run 13
     - 0
     - 0
     - 1,223,176
     - 118,716
   * - `15 <15-kit-update-eco.rst>`_
     - late kit update by ECO on the layout of run 13, raised capacitance
     - +0.570
     - 0.000
     - +0.118
     - 0
     - 0
     - 1,223,360
     - 118,769
   * - `16 <15-kit-update-eco.rst>`_
     - whole sign-off of the ECO, SIGNOFF PASS
     - as run 15
     - as run 15
     - as run 15
     - 0
     - 0
     - 1,223,360
     - 118,769
   * - `17 <15-kit-update-eco.rst>`_
     - ``make signoff`` from a clean clone: base and ECO, SIGNOFF PASS, own checks pass
     - as runs 13, 15
     - as runs 13, 15
     - as runs 13, 15
     - 0
     - 0
     - as runs 13, 15
     - as runs 13, 15
   * - `18 <18-mode-constraints-keepout.rst>`_
     - layout rebuilt with one functional SDC and the keep-out in the final DEF
     - +0.754
     - 0.000
     - +0.114
     - 0
     - 0
     - 1,223,176
     - 118,716
   * - `19 <18-mode-constraints-keepout.rst>`_
     - whole sign-off with the release bars on the layout of run 18 (failed: two exceptions without a reason)
     - as run 18
     - as run 18
     - as run 18
     - 0
     - 0
     - 1,223,176
     - 118,716
   * - `20 <20-eco-clock-cells.rst>`_
     - ECO with clock cells in the clock tree, timing sign-off groups
     - +0.569
     - 0.000
     - +0.118
     - 0
     - 0 (router)
     - 1,223,402
     - 118,770
   * - `21 <21-release.rst>`_
     - release 1.0: ``make signoff`` from a clean clone with the release bars, base and ECO SIGNOFF PASS, own checks pass
     - +0.754 (ECO +0.569)
     - 0.000
     - +0.114 (ECO +0.118)
     - 0
     - 0
     - 1,223,176 (ECO 1,223,402)
     - 118,716 (ECO 118,770)
   * - `22 <22-clock-gating.rst>`_
     - 1.1 work: gated RTL routed to GDS, partial sign-off (power, slack, clocks, electrical)
     - +0.533
     - 0.000
     - +0.101
     - 0
     - not run
     - 938,493 (synthesis)
     - 94,729 (synthesis)
   * - `23 <23-tree-and-eco.rst>`_
     - 1.1 work: tree designs; ECO on the 1.1 base; whole sign-off of both layouts with
       ``--record`` (SIGNOFF PASS for both); clock-tree check open
     - +0.533 (ECO +0.357)
     - 0.000
     - +0.101 (ECO +0.102)
     - 0
     - 0
     - 1,151,225
     - 108,039
   * - `24 <24-slew-skew-release.rst>`_
     - 1.1 release run: ECO clock-pin slew repaired (148.6 to 133.2 ps at tt), routed skew traced
       to coupling on the trunk, one routing fix tried (skew 0.55 ns, not kept); clean
       ``make signoff`` of 5647646, SIGNOFF PASS for both; clock-tree check open
     - +0.533 (ECO +0.357)
     - 0.000
     - +0.101 (ECO +0.102)
     - 0
     - 0
     - 1,151,225
     - 108,039
   * - `25 <25-derivative-first-layout.rst>`_
     - four-channel derivative, updated kit: first synthesis, placement, a first routed layout
       (timing, clocks and electrical checks only); not signed off
     - -0.061 (placed -0.033)
     - -0.061
     - +0.092
     - 0
     - not run
     - 1,249,080 (synthesis)
     - 125,073 (synthesis)
   * - `26 <26-derivative-closure.rst>`_
     - four-channel derivative: reset bound, tree without data-path timing, routed tree stage, whole
       sign-off (failed on slew and on setup of one port path); not signed off
     - -0.119
     - -0.190
     - +0.064
     - 3,752 (global route)
     - 0
     - 1,551,910
     - 127,067 (synthesis)
   * - `27 <27-derivative-routed-repair.rst>`_
     - four-channel derivative: routed repair in the flow; sign-off's slack, electrical and clocks
       checks only (6 pins over the slew limit); not signed off
     - +0.377
     - 0
     - +0.064
     - 3,752 (global route)
     - not run
     - not run
     - 127,067 (synthesis)
   * - `28 <28-derivative-length-bounds.rst>`_
     - four-channel derivative: length bounds on the nets that the routed repair routes again;
       sign-off's slack, electrical and clocks checks only (no pin over a limit); not signed off
     - +0.374
     - 0
     - +0.064
     - 3,752 (global route)
     - not run
     - not run
     - 127,067 (synthesis)
   * - `29 <29-derivative-signoff.rst>`_
     - four-channel derivative: whole sign-off from a clean clone, SIGNOFF PASS; the clock-tree
       check fails (4.445 ns, 0.435 ns)
     - +0.374
     - 0
     - +0.064
     - 3,752 (global route)
     - 0
     - 1,552,110
     - 127,067 (synthesis)
   * - `30 <30-derivative-release-bars.rst>`_
     - four-channel derivative: whole sign-off with the release bars from a clean clone of
       8aba169, SIGNOFF PASS (30 checks); the clock-tree check fails as in run 29
     - +0.374
     - 0
     - +0.064
     - 3,752 (global route)
     - 0
     - 1,552,110
     - 127,067 (synthesis)
   * - `31 <31-derivative-tree-root-trim.rst>`_
     - four-channel derivative: clock root at the pin and a trim on sign-off's extraction; the
       clock-tree check passes (4.296 ns, 0.391 ns); slack, electrical and clocks only
     - +0.141
     - 0
     - +0.034
     - 4,010 (global route)
     - not run
     - not run
     - 127,067 (synthesis)
   * - `32 <32-derivative-signoff-tree.rst>`_
     - four-channel derivative: whole sign-off from a clean clone of 107b301 with the trimmed
       tree, SIGNOFF PASS, every project step passes (clock tree 4.296 ns, 0.391 ns)
     - +0.141
     - 0
     - +0.034
     - 4,010 (global route)
     - 0
     - 1,547,140
     - 127,067 (synthesis)
   * - `33 <33-derivative-release.rst>`_
     - four-channel derivative: release run from a clean clone of 99ca523, SIGNOFF PASS with
       the release bars (30 checks), every project step passes; release 1.2
     - +0.141
     - 0
     - +0.034
     - 4,010 (global route)
     - 0
     - 1,547,140
     - 127,067 (synthesis)
   * - `34 <34-correlator-reset-layouts.rst>`_
     - both levels laid out again from synthesis on the repaired correlator and register reset,
       kit update applied again by ECO; SIGNOFF PASS at every level, the clock-tree check fails
       on all three layouts (base / ECO / four channels)
     - +0.514 / +0.307 / +0.257
     - 0
     - +0.038 / +0.033 / +0.087
     - 2,138 / 6,310 (global route)
     - 0
     - 1,146,608 / 1,147,901 / 1,528,562
     - 110,748 / 111,064 / 151,437
   * - `35 <35-derivative-tree-clusters.rst>`_
     - four-channel derivative laid out again with leaf clusters of 40, no tree repair in the
       router's session and a new trim; SIGNOFF PASS, the clock-tree check fails on both
       means (4.445 and 4.548 ns against 4.4)
     - +0.473
     - 0
     - +0.095
     - 6,244 (global route)
     - 0
     - 1,571,292
     - 151,514
   * - `36 <36-correlator-edge-layouts.rst>`_
     - both levels laid out again from synthesis on the correlator's edge search, at placement
       density 0.50, with the routed repair at three channels; kit update applied again by ECO;
       SIGNOFF PASS at every level, the clock-tree check fails on all three layouts (base / ECO / four channels)
     - +0.255 / +0.025 / +0.710
     - 0
     - +0.106 / +0.102 / +0.102
     - 1,329 / 1,048 (global route)
     - 0
     - 1,233,151 / 1,234,140 / 1,663,876
     - 118,228 / 118,420 / 161,049
   * - `37 <37-correlator-search-bound.rst>`_
     - both levels laid out again from synthesis on the correlator's search bound, with leaf
       clusters of at most 80 um at three channels and the derivative's clock trim moving cells
       off the keep-out's edge; kit update applied again by ECO; SIGNOFF PASS at every level, the clock-tree check fails on all three layouts (base / ECO / four channels)
     - +1.065 / +0.926 / +0.276
     - 0
     - +0.042 / +0.001 / +0.077
     - 1,186 / 2,182 (global route)
     - 0
     - 1,239,217 / 1,239,653 / 1,650,868
     - 119,504 / 119,608 / 159,970
   * - `38 <38-correlator-carrier-lead.rst>`_
     - both levels laid out again from synthesis on the correlator's carrier test, the
       three-channel level on release 1.0's outline; kit update applied again by ECO; SIGNOFF
       PASS at every level, the clock-tree check fails on all three layouts (base / ECO / four
       channels)
     - +0.645 / +0.474 / +0.271
     - 0
     - +0.071 / +0.066 / +0.087
     - 927 / 2,229 (global route)
     - 0
     - 1,247,720 / 1,250,267 / 1,671,319
     - 118,868 / 119,470 / 160,550
   * - `39 <39-correlator-offset-carrier-wait.rst>`_
     - both levels laid out again from synthesis on the correlator's ``|F|`` carrier test and the
       wait's floor; kit update applied again by ECO; SIGNOFF PASS at every level, the
       clock-tree check fails on all three layouts (base / ECO / four channels)
     - +0.346 / +0.041 / +0.393
     - 0
     - +0.102 / +0.101 / +0.026
     - 4,410 / 5,232 (global route)
     - 0
     - 1,269,727 / 1,270,500 / 1,703,615
     - 122,440 / 122,606 / 166,813

Runs 10 to 24 are routed (22 to 24 from the gated RTL): their slack is sign-off's, from the kit's extraction (runs 15, 16, 20
and the ECO of 21: the kit update's rules, with wire capacitance raised), and their cells are the count of
sign-off's placement check. Runs 10 to 12 are from the RTL of commit 81ef983,
before the correlator's detection power floor. Runs 13 to 21 are from the frozen RTL of commit
fd250b9.

Run 34's slack is sign-off's, and its cells are the count of sign-off's placement check, for the
base, the ECO and the four-channel layout in that order. Run 35's are the same for the
four-channel layout, and runs 36 to 39's for all three.

Synthesis slack is the synthesis tool's own, with wires by fan-out and ideal clocks, before any
repair. Placed cell area counts standard cells, taps (62,123 of 1.25 um2) and repair buffers, and
leaves out the eight SRAMs (1,994,830 um2). Placed cells leave out taps and macros.

Each run is rebuilt from its commit by ``make place``. ``make ci`` runs the same stages and then
the equivalence, early sign-off and floorplan checks.
