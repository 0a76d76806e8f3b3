Run 35: the derivative's tree with leaf clusters of 40 and a new trim
=====================================================================

Run 34 left the clock-tree check failing on every layout, the derivative's
at 5.017 ns of mean core-clock insertion against its budget of 4.4 ns. This
run changed the derivative's tree in four ways and laid the derivative out
again; the RTL and constraints are those of run 34.

- The tree builder gathers up to 40 sinks under each leaf buffer
  (``LEVEL_TREE_CLUSTER``). Left to itself it copied the clock gates 216
  times and built 18 to 21 levels; with 40 it makes 20 copies and 13 to 16
  levels, and its own estimate falls from 4.386-4.556 to 4.183-4.469 ns.
- The router's session repairs no tree. On run 34's layout that repair
  resized 1,071 tree cells and moved the mean 0.43 ns later for 16 ps less
  skew and 65 ps less setup slack.
- The repeaters that ``flow/clock_root.tcl`` moves take the strongest clock
  cell of their function.
- The trim on sign-off's extraction (``flow/clock_trim.tcl``) now minimises
  the summed time of the flops outside a window of 0.36 ns, judges each
  size on the flops below the cell's parent, tries inverters of every
  family, buffers and clock gates up to five levels above a leaf, and holds
  the register clock's flops to the same window.

Commands
--------

In a work tree whose build folder held the synthesis of the same RTL, with 8
threads, from commit fea9f0e::

    make LEVEL=gfsk_demod_4ch signoff SIGNOFF_FLAGS=--record
    make LEVEL=gfsk_demod_4ch layout-picture

Synthesis was reused by its key; the floorplan, placement and every later
stage were built again. The three-channel block and its ECO were not signed
off again: the builder's arguments at three channels are unchanged
(``-max_skew 0.2 -clone_clock_gates``), and a rebuild of the three-channel
layout from fea9f0e to its routed views gave the clock-tree check's run 34
figures to the last digit (mean 4.394 ns, skew 0.358964 ns), so their
figures stay those of run 34.

Results
-------

::

    SIGNOFF PASS gfsk_demod_4ch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable because the work tree has no locked copy beside
it, and ``record`` in a run that writes the record. Every project step
passed except the clock-tree check: both floorplan checks, the views test
(12 of 12 figures within the limit) and the SDC test, the routed scan shift
and its test, the four-state check and its test, the hold-buffer check
(1.16% of the standard-cell area) and its planted test, the reset-crossing
check and its planted test, the banned-cell steps and the planted
clock-tree test.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four channels, run 34
     - Four channels, run 35
   * - setup at ss
     - +0.257 ns
     - +0.473 ns
   * - hold at ff, functional; shift (functional at ss)
     - +0.098; +0.087 ns
     - +0.095; +0.095 ns (+0.359 ns)
   * - clock-tree check at ss: core mean, skew; register mean
     - 5.017, 0.395; 5.119 ns
     - 4.445, 0.336; 4.548 ns
   * - the same at ff
     - 1.791, 0.214; 1.832 ns
     - 1.681, 0.133; 1.689 ns
   * - port skew at ss, clock slew at tt
     - 0.166 ns, 116.8 ps
     - 0.167 ns, 115.8 ps
   * - power at tt, workload
     - 130.5 mW
     - 130.8 mW
   * - static IR, worse rail
     - 0.28%
     - 0.29% (5.2 mV)
   * - cells at synthesis; placed
     - 128,736; 151,437
     - 128,736; 151,514
   * - cell area
     - 1,528,562 um2
     - 1,571,292 um2
   * - hold buffers (share of cell area)
     - 0.75%
     - 1.16% (4,118)
   * - global-route overflow
     - 6,310
     - 6,244
   * - coverage; mutants
     - 98.4%, 97.5%; 27/30, 18/20
     - 98.4%, 97.5%; 26/30, 18/20

Five of the six surviving mutants are those of run 34, which the
verification plan explains. The sixth, survivor 14 of the whole draw, sets
channel 0's ``read_in_macro`` in the sample buffer's clear branch, so that a
read can appear valid in the cycle after a clear; run 34 caught it, this run
did not, and no bench run has been written for it. The verification plan
gives a reading of the RTL by which the ports should not see it, and the
README lists it.

The clock tree
--------------

::

    clock_tree: gfsk_demod_4ch core_clk flops 21044  mean 4.445  min 4.326  max 4.662  skew 0.335693 ns  FAIL
    clock_tree: gfsk_demod_4ch reg_clk  flops   111  mean 4.548  min 4.459  max 4.625  skew 0.166269 ns  FAIL

Both skews are within 0.40 ns; both means are over 4.4 ns. The trim's own
log, on its extraction before its cells were routed::

    clock_trim: start core skew 0.497 ns, mean 4.450 ns, register clock skew 0.166 ns, mean 4.626 ns
    clock_trim: end, before routing, core skew 0.336 ns, mean 4.447 ns, register clock skew 0.166 ns, mean 4.550 ns

On the path to the latest register-clock flop (sign-off's SPEF at max RC,
ss), the root inverter at ``clk`` drives 0.375 pF of trunk to the die's
middle, where the next inverter takes 0.554 ns with 0.401 ns of input slew.
Behind the register-clock gate, which arrives at 3.25 ns, three levels take
1.14 ns to the gate's 111 flops, which lie about 250 um south of it.

Experiments
-----------

Each was built from the same placement in a copy of the work tree, with
the flow of fea9f0e and one setting changed, and measured by the clock-tree
script on the routed layout. None is kept.

.. list-table::
   :header-rows: 1

   * - Setting
     - Builder's estimate
     - Core mean, skew; register mean (routed)
   * - builder's own clusters (the flow of dbdb774)
     - 4.386-4.556 ns, depth 18-21
     - 4.650, 0.373 ns by the earlier trim's log
   * - clusters of 40, trim left out
     - 4.183-4.469 ns, depth 13-16
     - 4.448, 0.496; 4.623 ns
   * - clusters of 40 and the trim (this run's flow)
     - the same
     - 4.445, 0.336; 4.548 ns
   * - the trim's window 0.1 ns earlier
     - the same
     - 4.440, 0.349; 4.537 ns
   * - the window 0.2 or 0.3 ns earlier
     - the same
     - by the trim's log 4.430, 0.386 and 4.416, 0.633 ns
   * - cluster span up to 100 um
     - 4.683-5.037 ns, depth 13-17
     - 4.863, 0.649; 5.025 ns
   * - clkbuf_16 for every tree buffer
     - 6.393-6.721 ns, depth 19-24
     - 6.736, 0.265; 6.752 ns
   * - builder's skew limit 0.25 ns
     - the same tree as 0.13 ns
     - the same

Three-channel block with clusters of 40
---------------------------------------

The same setting was tried on the three-channel block, in a branch that was
not kept. The builder made 181 gate copies and 12 to 15 levels (229 and 15
to 19 without it), and its estimate fell from 4.202-4.293 to 3.537-3.640 ns.
The base layout gave ``SIGNOFF PASS gfsk_demod`` (28 checks) with setup
+0.237 ns at ss and the clock-tree check at 3.734 ns and 0.410 ns (register
clock 3.906 ns), against 4.394 and 0.359 ns in run 34. The kit update's ECO
on it kept the tree at 3.941 ns and 0.436 ns, but sign-off's setup check
failed on one endpoint by 0.044 ns: a rotator sum of channel 2's trellis,
which the ECO's repair on estimated wires passed at +0.237 ns and its own
extraction of the start layout already put 0.315 ns short. A repair of setup
on the ECO's extraction after routing resized 53 cells, and the router then
left two nets open, so that ECO was stopped. The three-channel level keeps
the builder's own clusters, and its run 34 layouts stand.

Not run
-------

- No run with the release bars, which refuse the open rows.
- No run from a clean clone of the final commit: the layout was built in a
  work tree at fea9f0e, whose later commits changed only documents, records
  and the picture.
