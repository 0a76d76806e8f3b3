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

Synthesis slack is the synthesis tool's own, with wires by fan-out and ideal clocks, before any
repair. Placed cell area counts standard cells, taps (62,123 of 1.25 um2) and repair buffers, and
leaves out the eight SRAMs (1,994,830 um2). Placed cells leave out taps and macros.

Each run is rebuilt from its commit by ``make place``. ``make ci`` runs the same stages and then
the equivalence, early sign-off and floorplan checks.
