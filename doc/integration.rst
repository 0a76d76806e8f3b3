GFSK trellis demodulator: integration notes
============================================

These notes are for the engineers who place ``gfsk_demod`` in the gateway
SoC. The block is a hard macro with its own power grid, eight SRAMs inside,
one clock input and two resets. Its ports and registers are specified in
*GFSK trellis demodulator: interface*.

Clocks
------

The block takes one clock, ``clk`` at 80 MHz, and makes the 40 MHz register
clock itself by gating ``clk`` with ``reg_clk_en``. The SoC's clock
controller drives ``reg_clk_en`` high in every core cycle that ends on a
rising edge of its own 40 MHz fabric clock, so the AXI4-Lite port runs in
phase with the fabric. ``reg_clk_en`` is sampled by a latch-based clock gate
and must arrive within 5.0 ns of the core clock edge.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Used in
   * - ``core_clk``
     - port ``clk``
     - 12.5 ns
     - functional mode
   * - ``reg_clk``
     - ``clk`` gated by ``reg_clk_en`` (one high phase in two periods)
     - 25 ns
     - functional mode
   * - ``scan_clk``
     - port ``clk``
     - 40 ns
     - scan shift

Both functional clocks come from one tree root, so every path between them
is timed. There is no asynchronous clock.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The SoC's clock must reach ``clk`` so that the block's registers are clocked
in step with its own. From ``clk`` to the flops' clock pins, the routed
layouts of run 39 give these mean late arrivals (``make check-clock-tree``
at ss with the max-RC SPEF, and sign-off's mean clock arrival at ff):

.. list-table::
   :header-rows: 1

   * - Layout
     - ``core_clk`` at ss (skew)
     - ``reg_clk`` at ss
     - ``core_clk`` at ff
     - ``reg_clk`` at ff
   * - base
     - 3.633 ns (0.395 ns)
     - 3.811 ns
     - 1.350 ns
     - 1.420 ns
   * - late kit update (ECO)
     - 3.809 ns (0.468 ns)
     - 4.027 ns
     - 1.412 ns
     - 1.494 ns

Run 38's layouts gave 4.608 and 4.853 ns at ss with the same tree settings
on another placement, run 37's 3.843 and 3.995 ns, release 1.1's (run 24)
3.670 and 3.836 ns, and release 1.0's 4.19 ns. The specification's bound of
3.2 ns at ss is not met (see the README).

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. The
SoC side must meet them with the drivers and loads given.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver, load
   * - ``iq_*``
     - ``core_clk``
     - 5.0 ns
     - 
     - buf_2
   * - ``bit_*``
     - ``core_clk``
     - 6.25 ns
     - 6.25 ns
     - buf_2, 50 fF
   * - ``axi_*``
     - ``reg_clk``
     - 12.5 ns
     - 12.5 ns
     - buf_2, 20 fF
   * - ``reg_clk_en``
     - ``core_clk``
     - 5.0 ns
     - 
     - buf_2

``rst_n`` and ``reg_rst_n`` are asynchronous. Each reaches only its
synchroniser, within 5.0 ns of the pin. ``test_mode`` is static in every
mode. ``scan_en``, ``scan_in`` and ``scan_out`` are timed on ``scan_clk`` in
shift mode.

Pins
----

The I/Q ports lie on the west edge below the keep-out, in channel order,
next to the front end. The bit streams lie on the east edge, each beside the
output logic of its channel. The AXI4-Lite port, the clock, the resets and
the scan ports lie on the south edge around its centre.

Keep-out
--------

The north-west corner of the block, a square of one fifth of the block's
width, holds the RF synthesizer's VCO and loop filter. The block has no
cells, no routing on any layer and no power grid there. The abstract view
obstructs every layer over the rest of the block and leaves the keep-out
open, so the SoC places and wires the VCO there. Nothing of the SoC may be
routed across the rest of the block.

Power
-----

The grid uses met4 (vertical) and met5 (horizontal) straps, with a macro
grid joining the SRAMs' rings. The block is fed where its straps meet the
die edge, as the SoC's ring feeds it, and the keep-out's edges feed nothing.
Static IR drop within the block is held to 2% of the supply on each rail,
counting each SRAM at 4 mW. The SoC's own drop to the block edge comes on
top of that figure.

Signals use met1 to met4 only. Met5 carries the block's own straps, and the
abstract view obstructs it with the other layers.

Software sequence
-----------------

After both resets:

#. Write the 256 words of a page into the coefficient window and write its
   number to COEF_COMMIT.
#. Select it in PAGE.
#. Set the channel enables in CTRL.

To change coefficients while channels run, load and commit the page that is
not active, then write PAGE. A channel keeps the page it latched at its
packet's start until the packet ends. After a core reset alone, both pages
are invalid: reload and commit the active page, and the channels resume with
their programmed enables.

Memories
--------

The eight SRAMs are the PDK's OpenRAM macros, which have a typical timing
view only. Timing through them is derated by 10% at the slow and fast
corners, and every figure that depends on them is an estimate.

Hand-off
--------

The block is handed over twice: the base layout as signed off, and the same
layout after the late kit update. ``make views`` writes the base set to
``build/backend/views`` and ``make eco-views`` the ECO set to
``build/eco/views``. Both sets hold the same files, which the installed open
tools read without the sign-off installation.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner
   * - ``gfsk_demod.gds``
     - layout, ports drawn on metal as well as on the pin datatype
     - 
   * - ``gfsk_demod.lef``
     - abstract, every layer obstructed over the block but the keep-out
     - 
   * - ``gfsk_demod.v``
     - routed netlist with the antenna diodes, without fillers and taps
     - 
   * - ``gfsk_demod_max.spef``
     - extracted parasitics, max RC
     - with ss_100C_1v60
   * - ``gfsk_demod_nom.spef``
     - extracted parasitics, nominal RC
     - with tt_025C_1v80
   * - ``gfsk_demod_min.spef``
     - extracted parasitics, min RC
     - with ff_n40C_1v95
   * - ``gfsk_demod_func.sdc``, ``gfsk_demod_shift.sdc``
     - constraints of each mode
     - every corner
   * - ``gfsk_demod_ss_100C_1v60.lib``
     - timing model in functional mode, timed with max RC
     - ss_100C_1v60
   * - ``gfsk_demod_ff_n40C_1v95.lib``
     - timing model in functional mode, timed with min RC
     - ff_n40C_1v95

The SDCs are written from the routed database. Their port delays are
numbers, counted from the clock pin of a port register whose arrival lies
at the mean of the port registers', and their clocks are propagated. They
source no file. The SPEFs are extracted from the routed DEF with the kit's
rules, as sign-off extracts them. ``make test-views`` and ``make
test-eco-views`` time each set in fresh OpenSTA sessions with the kit's
cell Liberty and the SRAMs' own, for both modes at the three corners, and
compare the worst setup and hold slack with sign-off's. The release run's
figures are in the README.

Every path through an SRAM rests on its typical-only view, so the timing
models and every slack through the SRAMs are estimates. The static IR drop
figure assumes supplies at the ends of the met4 and met5 straps on the die
edge, fed from the SoC's ring, and none along the keep-out's edges.

Late kit update
~~~~~~~~~~~~~~~

The ECO set is built from the updated kit. Its SPEFs come from extraction
rules with the wire capacitance raised by 15% on met1 to met3 and by 8% on
met4 and met5, its timing models are timed with them, and its LEF is
written from the ECO layout. Between the two sets:

- no macro, pin, obstruction or keep-out moved, and the outline is the
  same, so the abstract views differ in nothing that the SoC places against;
- every banned cell was replaced (see the table below), mostly in place.
  A few delay gates and clock buffers moved by a few microns, and repair
  added a few dozen buffers;
- the clock tree keeps clock-class cells throughout, and the clock
  arrival at its sinks moved by tens of picoseconds;
- the wire capacitance at ss rose by about 14% on the same wires, which
  costs setup slack at ss and leaves hold at ff about as it was.

The README gives the sign-off figures of both layouts from the release run
(run 21). ``make eco`` writes the list of replaced banned cells with the
changed-instance counts. The tables below were generated by it in run 20
and came out the same in run 21.

.. include:: replaced_cells.rst

The updated kit files that the ECO and its sign-off read (banned-cell list,
technology LEF and extraction rules) are derived from the installed kit
into ``build/eco/kit``. ``build/eco/eco_changes.tsv`` lists every changed
instance with its cell before and after.

Four-channel derivative
-----------------------

``gfsk_demod_4ch`` is the same block at four channels, for a gateway that
listens on four BLE channels. Its ports are those of ``gfsk_demod`` with
each per-channel bus one channel wider, and its registers are those of
*GFSK trellis demodulator: interface* at four channels (the ID register
reads 0x4746_0104). It is built on the updated kit from the start and has no
ECO. Release 1.2 is commit 99ca523, whose layout gave ``SIGNOFF PASS
gfsk_demod_4ch`` under the release bars with the clock tree within its
budget (run 33, see the README). The pins, outline and clock figures below
are those of run 39, the layout of the current RTL, unless a run is named.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span
   * - west, below the keep-out
     - ``iq_*`` of channels 0 to 3 (84 pins), channel 0 lowest
     - 201.6 to 1,318.2 um up the edge
   * - east
     - ``bit_*`` (32 pins)
     - 122.7 to 1,681.3 um up the edge
   * - south
     - ``axi_*`` (106 pins), ``clk``, ``rst_n``, ``reg_rst_n``,
       ``reg_clk_en``, ``test_mode`` and the scan ports (17 pins)
     - 1,454.8 to 2,254.2 um along the edge

The block is 3,709.44 x 2,475.20 um with the keep-out of 741.98 um at its
north-west corner. Signals use met1 to met4 and the grid met4 and met5, as on
the three-channel block.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layout
     - ``core_clk`` at ss (skew)
     - ``reg_clk`` at ss
     - ``core_clk`` at ff (skew)
     - ``reg_clk`` at ff
   * - run 39
     - 4.907 ns (0.467 ns)
     - 4.838 ns
     - 1.792 ns
     - 1.750 ns
   * - run 38
     - 5.085 ns (0.416 ns)
     - 5.198 ns
     - 1.909 ns
     - 1.964 ns
   * - run 37
     - 4.715 ns (0.466 ns)
     - 4.793 ns
     - 1.752 ns
     - 1.748 ns
   * - run 36
     - 5.522 ns (0.332 ns)
     - 5.620 ns
     - 2.067 ns
     - 2.083 ns
   * - run 35
     - 4.445 ns (0.336 ns)
     - 4.548 ns
     - 1.681 ns (0.133 ns)
     - 1.689 ns
   * - run 34
     - 5.017 ns (0.395 ns)
     - 5.119 ns
     - 1.791 ns (0.214 ns)
     - 1.832 ns
   * - run 31
     - 4.296 ns (0.391 ns)
     - 4.203 ns
     - 1.586 ns (0.193 ns)
     - 1.511 ns
   * - run 29
     - 4.445 ns (0.435 ns)
     - 4.353 ns
     - not measured
     - not measured
   * - run 26
     - 4.444 ns (0.428 ns)
     - 4.352 ns
     - 1.617 ns (0.168 ns)
     - 1.561 ns

These are mean arrivals from ``clk`` to the flops' clock pins, each flop
taken at the midpoint of its early and late arrival, from the clock-tree
check at ss with the max-RC SPEF and the same measurement at ff with the
min-RC SPEF. The specification's budget at ss is 4.4 ns with 0.40 ns of
skew, which run 31's layout meets and runs 26, 29 and 34 to 39 miss on the
mean (runs 37 to 39 on their skew too). Run 39 is the layout of the
current RTL, and its ff figures (and those of runs 36 to 38) are
sign-off's mean clock arrival at the port registers. Since run 31 the root
inverter stands at the ``clk`` pin, so the SoC's clock driver sees a short
stub. The port budgets count from the mean arrival at the port
registers, as on the three-channel block.

Memories and power
~~~~~~~~~~~~~~~~~~

Ten SRAMs: four sample buffers and the two coefficient banks (512x32) and
four survivor memories (256x32). Bank B serves channels 2 and 3. The SRAMs
have a typical timing view only, derated by 10% at the slow and fast
corners, so every slack through them is an estimate. Power on the sustained
workload at tt is 132.1 mW (run 39), and the static IR drop within the
block 0.28% (5.0 mV) on the worse rail, each SRAM counted at 4 mW. Both rest on the
SRAMs' Liberty power and are estimates.

Updated kit
~~~~~~~~~~~

The derivative's netlists hold none of the cells that the late kit update
bans, and its timing views and SPEFs come from the extraction rules with
the raised wire capacitance. ``make LEVEL=gfsk_demod_4ch views`` writes the
same set of views as for the three-channel block to
``build/gfsk_demod_4ch/backend/views``.
