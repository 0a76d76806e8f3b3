Run 26: the derivative's reset bound, its tree, and a whole sign-off
====================================================================

Run 25 left the derivative with one setup miss, on the register reset's path
into its data synchronizer, and with a tree over both of its budgets (mean
insertion 4.499 ns against 4.4 ns, skew 0.639 ns against 0.40 ns). This run
fixed the first at its cause, tried three designs of the tree, and ended
with one ``make LEVEL=gfsk_demod_4ch signoff SIGNOFF_FLAGS=--record`` on a
clean clone.

Register reset bound
--------------------

The SDC bounds the wire from each reset pin to its synchronizers by a
``set_max_delay 5.0 -ignore_clock_latency``. The register reset's input delay
was given on ``reg_clk``, a generated clock, and the timer adds that clock's
source latency (the core tree down to the register-clock gate, 4.08 ns at ss
on the derivative) to the input's arrival. ``-ignore_clock_latency`` takes it
off the capture side only, so 0.46 ns were left for the wire. The input delay
is now given on ``core_clk``, which has no source latency, as for ``rst_n``.
The bound then holds the wire alone.

The three-channel block reads the same SDC. We rebuilt it from the new SDC
and compared it with the release 1.1 run: the synthesized netlist, the routed
DEF and the ECO's DEF have the same SHA-256 as before (``1e462e21``,
``b78aae5e``, ``0964e9b5``). The GDS differs only in its timestamps (3,390
bytes, same size). With every change of this run in (commit d8d1a89), the
three files were built again and kept the same hashes.

Tree designs
------------

Each design was first judged after the tree with placement parasitics and
the updated kit's wire values, on the placement of the current synthesis
(``Latency`` from the builder's report, mean and skew of the flops' arrivals
at ss):

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean
     - Skew
     - Path depth
   * - builder, data paths timed (run 25's settings)
     - 4.709 ns
     - 0.110 ns
     - 18 to 23
   * - builder, without the data paths' timing
     - 4.199 ns
     - 0.164 ns
     - 15 to 20
   * - the same, leaf clusters of 40 within 150 um
     - 4.993 ns
     - 0.164 ns
     - 15 to 18
   * - the same, clkbuf_16 for every tree cell
     - 7.237 ns
     - 0.221 ns
     - 20 to 25
   * - the same, clock slew aim 0.12 ns (0.18 ns)
     - 5.245 ns (4.816 ns)
     - 0.167 ns (0.143 ns)
     - 22 to 27 (16 to 20)
   * - the same, buffers at most 400 um apart
     - 5.673 ns
     - 0.157 ns
     - 24 to 29
   * - gate copies of 20 (40) flops by our script, then the builder
     - 6.029 ns (4.312 ns)
     - 0.149 ns (0.119 ns)
     - 19 to 25 (15 to 20)

With the data paths timed the builder makes its tree 0.5 ns later, and it
reports 454 ps "kept back" for skew on purpose. Without them it builds the
shortest tree that we found. A skew limit of 0.3 ns in place of 0.13 ns and
buffer distances of 800 and 1,500 um gave the same tree. The level now builds
its tree without the data paths' timing (``LEVEL_TREE_TIMING = off``).

A path to a median flop shows where the time goes: 0.23 ns to the first tree
cell, nine trunk levels to 2.78 ns, two leaf buffers to the gate at 3.26 ns,
0.46 ns through the gate (sdlclkp_4) and four levels below it to 4.41 ns. The
builder's own note says that the core clock reaches one gate 2.09 ns before
that gate's last register. Copies of the gates at the leaves, which would
take those levels out, made the tree deeper above them, as on the
three-channel block (run 23).

Routing spreads the arrivals
----------------------------

Routed, the tree without data-path timing came out at 4.467 ns and 0.651 ns
(the clock-tree check). Per flop, routing added 0.06 to 0.60 ns to the
placement estimate, and the added delay goes by region: 0.13 to 0.17 ns in
the south-east quarter, 0.31 to 0.36 ns in the east half above it. The added
delay is the trunk nets' coupling and detours, which the estimate leaves out,
as found on the three-channel block (run 24). Global routing of this layout
ends with 3,752 tracks of overflow, mostly on met2, and the tightest gcell is
at (897, 1242) um, 170% full, at the south-west corner of channel 2's
survivor memory. Detailed routing ends clean.

Routed tree stage
-----------------

The routed design is now repaired in two steps before the fillers:

- In the router's own session, a timing repair on extracted parasitics
  (``tools/routed_timing.tcl``). A first pass of the tree repair runs there
  too, and its round is undone, because the router left 8 violations in
  crowded wires. The timing repair after it kept three of five rounds and
  took setup from -0.154 to +0.545 ns by its own reading. Without the tree
  pass it undid every round, in this session and in a session of its own,
  each round losing setup slack. We did not find why.
- In a session of the slow corner alone, two calls of the tree repair on
  extracted parasitics with an aim of 0.20 ns (``tools/routed_tree.tcl``).
  Its rounds are judged on setup at ss, and it routes the nets that change.
  By its own extraction the skew went 0.521 to 0.370, 0.326 and 0.312 ns.

The tree repair's extraction reads less delay than the clock-tree check,
whose SPEF comes from OpenROAD's extraction of the routed DEF: 4.367 ns and
0.524 ns against 4.467 ns and 0.651 ns on the same layout. The timer is not
the cause, since it reads the check's SPEF to the check's figures. The repair
therefore stops short of the budget.

.. list-table::
   :header-rows: 1

   * - Routed layout (clock-tree check, ss, max RC)
     - core_clk mean
     - core_clk skew
     - reg_clk mean, skew
   * - run 25, builder with data paths timed
     - 4.499 ns
     - 0.639 ns
     - not read
   * - builder with data paths timed, current placement
     - 4.895 ns
     - 0.462 ns
     - 5.137 ns, 0.109 ns
   * - builder without data-path timing
     - 4.467 ns
     - 0.651 ns
     - 4.394 ns, 0.249 ns
   * - the same with the routed tree stage, before the don't-use fix below
     - 4.481 ns
     - 0.414 ns
     - 4.390 ns, 0.060 ns
   * - the same, clean build of commit 4254553 (the sign-off run below)
     - 4.444 ns
     - 0.428 ns
     - 4.352 ns, 0.110 ns
   * - budget
     - 4.4 ns
     - 0.40 ns
     - 4.4 ns, 0.40 ns

In a trial outside the flow, three calls of the tree repair on the same
start gave 0.379 ns and 4.480 ns by the check. The flow's two calls did not
reproduce it (0.414 ns); a third call found nothing. Once the router's step
had the level's don't-use list (below), its own pass of the tree repair kept
two rounds, the timing repair after it undid all of its rounds, and the
layout of the sign-off run below has 4.444 ns and 0.428 ns.

Three designs of the tree have now missed the budget on the derivative: the
builder with the data paths timed, the builder without them, and the routed
tree repair on top of it. The sign-off run's layout has 4.444 ns and
0.428 ns, and the best skew seen in the flow is 0.414 ns, all over. They stand
in ``signoff/pending``. At ff the same layout gives 1.617 ns of mean
insertion and 0.168 ns of skew (the check's script with the ff Liberty and
the min-RC SPEF).

Other findings
--------------

- The router's step sets no don't-use list, and the timing repair there
  used clkbuf_1, which the updated kit bans, for six slew buffers. The
  routed banned-cell check found them. The step now takes the level's list,
  which the back-end settings must expand late: read as a simple variable
  before a clean build had written the kit files, the list came out empty.
- The derivative's hand-off views named mode constraints of their own and
  stopped at the SDC. They now read the shared mode SDCs.
- The planted clock-tree test swapped the first leaf buffer in the DEF for
  clkbuf_1 and passed, but on this layout the planted copy had the same
  skew as the layout itself (0.427988 ns both), so it passed only because
  the layout fails. The check now names the latest flop and its clock
  driver, the test plants the weak cell there, and it also requires a wider
  skew than the layout's own: 0.428 to 0.732 ns.
- Since the flow was split by level, the routed floorplan and banned-cell
  checks had a prerequisite of ``/final.done`` and could not run. The
  back-end folder is now set with the other build folders.
- The four-state reset check and the scan shift bench had the three-channel
  ports and top written in. They now take the bench defines of the level's
  design description. At four channels the reset check passes on the RTL
  and on the synthesized netlist, both planted copies fail it, and the scan
  shift passes on the placed netlist (8 chains, 21,678 flops).

Whole sign-off
--------------

One ``make LEVEL=gfsk_demod_4ch signoff SIGNOFF_FLAGS=--record THREADS=8``
on a clean clone of commit 4254553 with an empty build folder and an empty
home folder, 77 minutes, 21.7 GB at most::

    FAIL  electrical   11 of 19 items passed
          fail slew/func/ss_100C_1v60: 31 pins over; worst u_demod.u_channel[2].
          u_demod_channel.u_survivor_memory.u_sram.u_port0_gate.u_cell/SCE 2.389 ns (at most 1)
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew29640/X 263.2 fF
          (at most 198.7)
          fail setup/func/ss_100C_1v60: -0.11909 ns (at least 0), bit_end[3] to u_demod.
          u_channel[3].u_demod_channel.u_survivor_memory.u_output_fifo.packet_bits[7]$_DFFE_PP0P_/D;
          2 of 44077 endpoints miss, by 0.1905 ns in all [open: ...]
    SIGNOFF FAIL gfsk_demod_4ch (not signed off): 27 passed; failed: electrical; open: slack
    signoff: 2 failed

The two failures are the sign-off run and ``check-clock-tree`` (4.444 ns,
0.428 ns). Every other project step passed: both floorplan checks, the
hand-off views against sign-off (12 figures) and the SDC test, the scan
shift on the routed netlist (8 chains, 21,678 flops) and its test, the
four-state check on RTL and netlist and its test, the three banned-cell
steps, and the planted clock-tree test (its earlier form). The rows of
``runs/signoff.csv`` for the derivative are from this run.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run 26)
     - Measured
     - Target
   * - setup at ss; hold at ff (at ss)
     - -0.119 ns on 2 endpoints; +0.064 ns (+0.242 ns)
     - 0
   * - slew and load limits
     - 31 pins over 1.0 ns at ss, 1 over its load limit
     - none
   * - clock-pin slew at tt, port skew at ss
     - 118.0 ps, 0.179 ns
     - 150 ps, 0.5 ns
   * - power at tt on the workload
     - 131.0 mW
     - at most 186.7 mW
   * - static IR drop, VDD and VSS
     - 0.29%, 0.28% (5.3 mV)
     - 2%
   * - DRC, LVS, antennas, routing
     - 236 rules clean, LVS passes (810,545 instances), 0, 0
     - none
   * - gate-level runs, coverage, mutants
     - 18 of 18; 98.7% lines, 97.7% branches; 26/30, 17/20
     - pass, 90%, 85% and 70%

The setup miss is a port path. ``bit_end[3]`` comes in on the east edge
with its 6.25 ns budget, counted from the port registers' reference clock
pin at 4.67 ns, and reaches channel 3's output FIFO, whose flop is clocked at
4.14 ns. The skew between them costs 0.53 ns, and the path also drives two
nets of 0.46 and 0.48 pF. The slew failures come from detours: the worst
nets run about 3 mm of wire between a driver and sinks 150 um apart, round
the south-west corner of channel 2's survivor memory in row 2, the gcell
that global routing left 170% full.

Two trials after the run
------------------------

Neither is in the flow. Both were judged on the data of the sign-off run's layout
and are the next steps for closure.

- A repair on the routed database (``flow/experiments/routed_repair.tcl``):
  slew and load repair with test mode set free, then setup repair, with the
  cells that stand locked and only the changed nets routed again. It changed
  39 cells and 54 nets and, by the router's extraction, took setup from
  -0.013 to +0.125 ns and the slew and load violations from 28 to 4. A
  second pass changed 5 cells and left the same 4: the detoured nets, which
  the repair's estimate does not see as long. The same script with hold
  repair as well changed 1,680 cells and left setup at -1.128 ns.
- Soft placement blockages over the eight 60 um channels between the
  macros. At global route the tightest gcell fell from 170% to 124% full,
  and the area over 100% from 0.5% to 0.2% of the die, but the overflow grew
  from 3,752 to 4,326 tracks, mostly on met1. Not kept.

Not done
--------

- No ``--release`` run, since the derivative's own rows are open.
- No RTL freeze. The derived die stays 3,648.72 x 2,431.68 um
  (8,872,725 um2), as in run 25.
- The routed repair, a cure for the detours at the crowded macro corner,
  and the port path of ``bit_end[3]`` were not carried into the flow.
- The global route overflow of 3,752 tracks was not cleared before detailed
  routing.
