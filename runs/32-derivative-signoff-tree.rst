Run 32: whole sign-off of the derivative with its trimmed tree
==============================================================

We ran ``make LEVEL=gfsk_demod_4ch signoff SIGNOFF_FLAGS="--record
--release"`` on a clean clone of commit 107b301, with an empty build folder
and an empty HOME. It rebuilt the derivative from synthesis to GDS with run
31's clock root and trim, whose logs match run 31 line for line (the same
three cells resized, 0.390 ns before routing). Sign-off refused the two
flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's steps ran all the same. Every one passed but the views test,
which reads sign-off's report and so had nothing to compare::

    clock_tree: gfsk_demod_4ch core_clk flops 21568  mean 4.296  min 4.102  max 4.493  skew 0.391317 ns  PASS
    clock_tree: gfsk_demod_4ch reg_clk  flops   110  mean 4.203  min 4.137  max 4.289  skew 0.151849 ns  PASS
    clock_tree: gfsk_demod_4ch passes
    test-check-clock-tree-planted: core_clk skew 0.391317 ns, 0.470013 ns with the weak driver

On the same build we then ran ``signoff run signoff/gfsk_demod_4ch.toml -j 8
--record`` (60 min) and ``make LEVEL=gfsk_demod_4ch test-views``::

    SIGNOFF PASS gfsk_demod_4ch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    test_views: all 12 figures within the limit

The derivative's rows of ``runs/signoff.csv`` and its layout picture come
from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 32
   * - clock-tree check at ss: core_clk mean, skew; reg_clk mean
     - 4.445 ns, 0.435 ns; 4.353 ns (fails)
     - 4.296 ns, 0.391 ns; 4.203 ns (passes)
   * - sign-off's clock latency and skew; clock-pin slew at tt
     - 4.445 ns, 0.435 ns; 118.0 ps
     - 4.296 ns, 0.391 ns; 118.7 ps
   * - setup at ss; hold at ff (at ss)
     - +0.374 ns; +0.064 (+0.239) ns
     - +0.141 ns; +0.034 (+0.194) ns
   * - power at tt, workload
     - 130.9 mW
     - 130.6 mW
   * - static IR, VDD and VSS
     - 0.29%, 0.28%
     - 0.29%, 0.28%
   * - cell area; wire length
     - 1,552,110 um2; 6.319 m
     - 1,547,140 um2; 6.264 m
   * - DRC, LVS, antennas; gate-level runs; coverage; mutants
     - clean; 18 of 18; 98.7%, 97.7%; 26/30, 17/20
     - the same

The sign-off run with the release bars is run 33, from a clean clone of
the commit that holds this record.
