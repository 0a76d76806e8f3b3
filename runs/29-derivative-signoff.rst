Run 29: whole sign-off of the derivative
========================================

We ran ``make LEVEL=gfsk_demod_4ch signoff SIGNOFF_FLAGS=--record`` on a
clean clone of commit f06a130, with an empty build folder and an empty
HOME. It rebuilt the derivative from synthesis to GDS with run 28's routed
repair, ran the sign-off command and the project's steps, and took 76 min::

    SIGNOFF PASS gfsk_demod_4ch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    === check-clock-tree FAILED
    signoff: 1 failed

Every other project step passed: both floorplan checks, the hand-off views
against sign-off and the SDC test, the routed scan shift and its test, the
four-state check and its test, the three banned-cell steps and the planted
clock-tree test (skew 0.435 to 0.744 ns). The derivative's rows of
``runs/signoff.csv`` come from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 29
   * - sign-off
     - FAIL: electrical; setup open
     - PASS, 29 checks
   * - setup at ss; hold at ff
     - -0.119 ns; +0.064 ns
     - +0.374 ns; +0.064 ns
   * - pins over the slew or load limit
     - 31 and 1
     - 0
   * - power at tt, workload
     - 131.0 mW
     - 130.9 mW
   * - static IR, VDD and VSS
     - 0.29%, 0.28%
     - 0.29%, 0.28%
   * - DRC (236 rules), LVS, antennas
     - clean
     - clean
   * - gate-level runs; coverage; mutants
     - 18 of 18; 98.7%, 97.7%; 26/30, 17/20
     - the same
   * - core_clk mean insertion and skew at ss (clock-tree check)
     - 4.444 ns, 0.428 ns
     - 4.445 ns, 0.435 ns

The clock tree stays over the derivative's budget (4.4 ns and 0.40 ns) and
stands in the pending list with run 28's cause. Not run: the release bars
(``--release``), so the derivative has no release.

The three-channel netlist, routed DEF and ECO DEF, rebuilt at commit
f06a130 in a work tree, keep the SHA-256 of release 1.1 (``1e462e21``,
``b78aae5e``, ``0964e9b5``).
