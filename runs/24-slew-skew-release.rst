Run 24: the ECO's clock-pin slew, the cause of the routed skew, and the release run of 1.1
==========================================================================================

Run 23 left two findings on the 1.1 layouts: the ECO layout's largest
clock-pin slew at tt was 149 ps against sign-off's 150 ps, and the builder's
tree read 0.132 ns of skew after the tree but 0.321 ns on the routed layout,
with no cause given. This run fixes the first, finds the second's cause and
tries the one fix that it points to, then makes the release run of 1.1.

ECO clock-pin slew
------------------

Sign-off's clocks check reads the slew at every register clock pin at tt,
with the updated kit's nominal extraction. On the run 23 ECO layout its ten
worst pins were the ten flops of bank B's port-0 registers (148.6 ps), all on
``clknet_leaf_163_clk``: a buf_16 driving ten sinks over 350 um, 514 um of
wire, 142 um of it on met1 and met2. The next pins were 133 ps.

The ECO now plans the repair before it routes, in a session of its own at tt
with the raised capacitance (``eco/clock_slew.tcl``), and the ECO script
applies the plan. Each leaf driver whose sinks exceed 135 ps (the 142 ps aim
less a margin for extraction and rerouting) is tried, worst first, with each
stronger size of its cell, then with a copy of itself at the centre of the
far half of its sinks. A try is kept only if its own sinks come under 135 ps,
no other clock pin rises over it, and the span of clock arrivals at the flops
widens by at most 3 ps. The first plan had no span rule. Its copy of the
buf_16 loaded the clkbuf_2 above it, whose slew went to 0.43 ns at ss, and
sign-off's skew rose from 0.410 to 0.594 ns. With the rule, the plan also
sizes that clkbuf_2 up to clkbuf_8.

The plan of the release layout:

- ``clkbuf_leaf_163_clk``: a copy takes 5 of its 10 flops, and the clkbuf_2
  above them both becomes clkbuf_8;
- two sdlclkp_1 gates become sdlclkp_2, and two buf_6 leaf drivers buf_8;
- two drivers (a clkinv_16 with 49 flops, a gate with 4) are left, since
  neither a size nor a copy served, at 135.4 ps.

.. list-table::
   :header-rows: 1

   * - ECO layout
     - Run 23
     - Run 24
   * - Largest clock-pin slew at tt (sign-off)
     - 148.6 ps
     - 133.2 ps
   * - core_clk skew at ss (sign-off, project check)
     - 0.410 ns
     - 0.407 ns
   * - core_clk mean insertion at ss (ff)
     - 3.837 (1.432) ns
     - 3.836 (1.432) ns
   * - Instances changed
     - 1,533 (1.42%)
     - 1,542 (1.43%)
   * - Frozen table
     - 130 instances
     - 141 instances

The count now also takes the five flops whose clock connection changed as
changed instances. The frozen check passes with the renewed table.

Routed skew
-----------

``flow/experiments/skew_pair.tcl`` follows the clock path of the earliest and
the latest flop stage by stage, once on the routed SPEF at max RC and once on
the tree's own estimate (placement parasitics), and
``flow/experiments/clock_wires.py`` gives each net's routed length by layer,
detour and capacitance. The earliest flop, behind a copy of channel 1's
correlator gate, arrives at 3.509 ns routed against 3.512 ns estimated. The
latest, a register of bank B, arrives at 3.830 ns against 3.603 ns. All of
its 0.227 ns is picked up on the trunk:

.. list-table::
   :header-rows: 1

   * - Net on the latest path
     - Routed length
     - Ground, coupling
     - Stage delay, routed less estimated
   * - ``clknet_1_0_0_clk``
     - 612 um
     - 0.084, 0.028 pF
     - +0.034 ns
   * - ``clknet_3_0_0_clk``
     - 768 um
     - 0.132, 0.026 pF
     - +0.022 ns
   * - ``clknet_5_0_0_clk``
     - 998 um
     - 0.137, 0.046 pF
     - +0.045 ns
   * - ``clknet_10_3_0_clk``
     - 418 um
     - 0.036, 0.054 pF
     - +0.038 ns
   * - ``clknet_11_6_0_clk``
     - 134 um
     - 0.019, 0.012 pF
     - +0.039 ns

No trunk net detours (routed length within 6% of the pins' span), and the
trunk runs on met3 and met4 as the estimate assumes. The routed delay grows
with the net's coupling to the signal wires around it, which the tree's
estimate leaves out: coupling is 0.2 to 1.5 times the ground capacitance on
these nets, while the earliest flop's two long trunk nets
(``clknet_5_2_0_clk``, 1,017 um, and ``clknet_11_37__f_clk``, 354 um) carry
0.13 and 0.07 of it and come out 0.014 and 0.010 ns faster than estimated. So the cause is how the clock nets
are routed among the signal wires.

The one fix tried gave every clock net double spacing and sent the nets at
the registers, which the clock layers leave on met1 and met2, up to met3 and
met4 as well (``tools/clock_route_experiment.tcl`` as the global-route hook,
then detailed routing and extraction):

.. list-table::
   :header-rows: 1

   * - Routed base layout
     - Builder's routing (layout)
     - Double spacing, met3 and met4
   * - core_clk mean insertion at ss
     - 3.670 ns
     - 3.802 ns
   * - core_clk skew at ss
     - 0.321 ns
     - 0.550 ns

The global route's own estimate cannot judge this fix, since it counts no
coupling (0.490 ns of skew before, 0.533 ns after). After detailed routing
the coupling on the trunk did not fall: ``clknet_5_0_0_clk``, which had the
builder's double spacing already, went from 0.046 to 0.079 pF, since the
leaf nets now run beside it on met3 and met4, and one leaf net of ten flops
detoured to 2,080 um (4.6 times its span). 180 nets lost their rule to
congestion. The skew rose, so the layout keeps the builder's routing, and the
pending row names the cause.

Release run
-----------

One ``make signoff`` (8 threads, no flags) of release commit 5647646 on a
clean clone with an empty build folder, with the lock beside it, rebuilt the
base to GDS and its views, signed it off, applied the ECO, built its views,
signed it off and ran the project's checks, in 101 minutes:

- ``SIGNOFF PASS gfsk_demod: 30 passed``
- ``SIGNOFF PASS gfsk_demod_eco: 31 passed``
- ``signoff: 2 failed``, which are ``check-clock-tree`` and
  ``check-clock-tree-eco``, the two rows of the pending list.

Every other project check passed: the floorplan and scan check on the placed,
routed and ECO layouts (27 checks each), the hand-off views of both layouts
against sign-off (``test_views: all 12 figures within the limit``) and the
SDC test, the dry count, the ECO count (1,542 instances changed, 1.43%, no
banned cell left) and its test, the kit-update test, the scan shift through
every chain of both netlists and its test, the four-state check and its test,
and the test of the clock-tree check on the release 1.0 layout. The run was
made without ``--release``, since the release bars refuse any open item. Both
sign-off runs' record checks passed against ``runs/signoff.csv``, whose ECO
rows the record run of this commit's parent renewed (47 minutes,
``SIGNOFF PASS gfsk_demod_eco: 30 passed``, without the lock beside it).

The clock-tree check read::

    clock_tree: base core_clk flops 16211  mean 3.670  min 3.508  max 3.829  skew 0.321063 ns  FAIL
    clock_tree: base reg_clk  flops   109  mean 3.808  min 3.793  max 3.822  skew 0.028715 ns  FAIL
    clock_tree: eco  core_clk flops 16211  mean 3.836  min 3.652  max 4.059  skew 0.407023 ns  FAIL
    clock_tree: eco  reg_clk  flops   109  mean 4.021  min 4.007  max 4.036  skew 0.028947 ns  FAIL

At ff with the min-RC SPEF the same script gives 1.374 ns (skew 0.159 ns) on
the base and 1.432 ns (0.164 ns) on the ECO layout, which the integration
notes give. Every other figure equals run 23's: setup +0.533 / +0.357 ns,
hold +0.101 / +0.102 ns, power 102.0 / 103.9 mW, IR 0.23% / 0.24%, port skew
0.151 / 0.198 ns, and the largest clock-pin slew at tt 135.0 ps on the base
and 133.2 ps on the ECO layout.

Not done
--------

- No ``--release`` run: the release bars refuse the two listed clock-tree
  rows.
- A first attempt of the release run lost both sign-off runs to the machine's
  memory limit, while a layout of the four-channel derivative was built
  beside it. It was made again with only small runs beside it (synthesis,
  one tree step and bench runs of the derivative).
