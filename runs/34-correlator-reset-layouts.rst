Run 34: both levels laid out again after the correlator and register-reset repairs
===================================================================================

The RTL changed in three places, so both levels were built again from
synthesis in one empty build folder: the three-channel block with the kit
update applied again by ECO, and the four-channel derivative.

- The correlator makes its estimate from four whole blocks of the preamble,
  from the block that completes the detection on, instead of from leaky sums
  two blocks before a peak that could lie inside the access address. It
  waits on a reference power after its warm-up and after a dropped estimate.
- A register reset that no register-clock edge sees now resets the register
  domain too: the first stage of a three-flop synchroniser is cleared by
  ``reg_rst_n`` itself.
- The AXI slave takes the synchronous register reset, and the register file
  reads the core's status through flops without asynchronous reset, so no
  reset of one domain reaches a capture of the other through logic.

The testbench's new ``preamble`` and ``register_reset`` runs fail on the RTL
of commit 2d69d93 (32 of 114 packets at three channels, and every part of the
reset run) and pass on this RTL at both levels.

Commands
--------

In a work tree whose build folder was empty, with 8 threads, the stages
were built from commit 7844440 on::

    make place; make LEVEL=gfsk_demod_4ch place
    make gds views eco eco-views; make LEVEL=gfsk_demod_4ch gds views
    make signoff SIGNOFF_FLAGS=--record
    make LEVEL=gfsk_demod_4ch signoff SIGNOFF_FLAGS=--record
    signoff run signoff/gfsk_demod_eco.toml -j 8 --record; make test-eco-views

The derivative's die came out 0.92 um narrower (3,647.80 um), so its IR
feeds were written again from the placed DEF by ``flow/power_sources.py``.
The three-channel die did not change and its feeds are the same. After the
ECO, ``eco/eco_count.py`` gave the frozen check's new except list and the
replaced-cell table. These files are not inputs of any stage, so no stage
was built again after they changed.

Two sign-off runs at a time did not fit in the machine's 47 GB: sign-off's
own process took 15 to 19 GB, and the first derivative run and the first ECO
run were each stopped by the kernel when a second one ran beside them. Both
were run again alone.

Results
-------

::

    SIGNOFF PASS gfsk_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gfsk_demod_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS gfsk_demod_4ch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable because the work tree has no locked copy beside
it. ``record`` is not applicable in a run that writes the record.

Every project step passed on every layout except the clock-tree check: both
floorplan checks, the views test (12 of 12 figures within the limit on the
base, ECO and derivative views) and the SDC test, the routed and ECO scan
shift and its test, the four-state check and its test, the hold-buffer check
and its planted test, the reset-crossing check and its planted test, the ECO
counts, the kit-update test, the banned-cell steps of the derivative and both
planted clock-tree tests.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 24
     - Base, run 34
     - ECO, run 34
     - Four channels, run 32
     - Four channels, run 34
   * - setup at ss
     - +0.533 ns
     - +0.514 ns
     - +0.307 ns
     - +0.141 ns
     - +0.257 ns
   * - hold at ff, functional; shift
     - +0.101 ns
     - +0.096; +0.038 ns
     - +0.112; +0.033 ns
     - +0.034 ns
     - +0.098; +0.087 ns
   * - clock-tree check at ss: mean, skew
     - 3.670, 0.321 ns
     - 4.394, 0.359 ns
     - 4.592, 0.471 ns
     - 4.296, 0.391 ns
     - 5.017, 0.395 ns
   * - power at tt, workload
     - 102.0 mW
     - 101.5 mW
     - 103.4 mW
     - 130.6 mW
     - 130.5 mW
   * - static IR, worse rail
     - 0.23%
     - 0.23%
     - 0.24%
     - 0.29%
     - 0.28%
   * - cells at synthesis; placed
     - 94,729; 108,039
     - 96,482; 110,748
     - 111,064 placed
     - 127,067; 149,013
     - 128,736; 151,437
   * - cell area
     - 1,151,225 um2
     - 1,146,608 um2
     - 1,147,901 um2
     - 1,547,140 um2
     - 1,528,562 um2
   * - hold buffers (share of cell area)
     - 0.53%
     - 0.84%
     - 0.95%
     - 0.77% (a rebuild of 2d69d93)
     - 0.75%
   * - global-route overflow
     - not recorded
     - 2,138
     - the base's
     - 4,010
     - 6,310
   * - coverage; mutants
     - 98.5%, 97.1%; 28/30, 17/20
     - 98.4%, 97.5%; 27/30, 17/20
     - the same
     - 98.7%, 97.7%; 26/30, 17/20
     - 98.4%, 97.5%; 27/30, 18/20

The ECO replaced 1,804 banned cells (1,711 clkbuf_1, 85 delay gates and 8
three-input gates) and changed 2,128 cells, 1.92% of the standard-cell
instances. The throughput figure is 40.023 cycles a bit at both levels,
against 39.836 and 40.006 before, because every channel's first packet in
the workload case now starts 14 symbols later.

The clock tree
--------------

The clock-tree check fails on every layout::

    clock_tree: base core_clk flops 15819  mean 4.394  min 4.199  max 4.558  skew 0.358964 ns  FAIL
    clock_tree: eco  core_clk flops 15819  mean 4.592  min 4.369  max 4.840  skew 0.470894 ns  FAIL
    clock_tree: gfsk_demod_4ch core_clk flops 21044  mean 5.017  min 4.822  max 5.217  skew 0.394538 ns  FAIL

Both levels' trees are about 0.72 ns slower than those of the same flow on
the RTL of commit 2d69d93 (3.670 and 4.296 ns). We traced the derivative's:

- The builder's tree for the new netlist is two levels deeper above the
  clock gates (15 against 13 on the latest flop's path), and its own
  estimate of the latency is 4.39 to 4.56 ns, against 4.13 to 4.31 ns.
- The routed tree repair then resizes 1,074 of the tree's 3,331 cells one or
  two sizes down, the root among them. On the latest flop's path the
  latency rises from 4.16 ns at the tree to 4.96 ns routed.
- Each repair alone moves the tree: the correlator's RTL alone gives a mean
  of 4.618 ns, the register-reset RTL alone 4.644 ns, and both 5.017 ns.
- Without the routed tree repair (an experiment in a copy of the flow, not
  kept) the mean is 4.687 ns with 0.395 ns of skew, still over the 4.4 ns
  budget.

The tree that release 1.2 closed at 4.296 ns with 9 ps of skew to spare
therefore does not survive a change of the netlist, and no tree design was
tried for this RTL. The three rows stand in ``signoff/pending``.

Not run
-------

- No run with the release bars, which refuse the open rows.
- No run from a clean clone of the final commit: the layouts were built in
  one work tree, whose later commits changed only the sign-off
  configurations' feeds and except list, documents and records.
