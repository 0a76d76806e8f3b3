Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and were given only the requirements and the plan. They worked concrete
cases through it and reported each fault with its failing case. A second
reading of the plan added five cases about packet ends, resets and the
output FIFO. The table keeps every finding, the fix that went into the plan
or the specification, and the bench run or flow run that covers it. Runs
named ``test=NAME`` are runs of the top-level testbench (see
*GFSK trellis demodulator: verification*).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A retired page is rewritten under a live packet. Channel 0 latches
       page 0, software swaps to page 1 and reloads page 0, and channel 0
       reads mixed taps. A port-0 write can also meet a port-1 read of the
       same word. A swap sent while a coefficient write waits for a free
       slot lands the write in the new active page.
     - high
     - Each channel latches its page at packet start. Writes to a page in
       use, or to the active page while a channel runs, get SLVERR. The
       slave takes one transaction at a time and answers a coefficient
       write only when both banks hold it, so a swap can't overtake it.
       COEF_STATUS shows pages in use.
     - ``test=coef``: swap, then an immediate write of the old page during
       a packet (SLVERR, decode unchanged).
   * - R2
     - Sizing the channel count from the cell estimate can give 2 or 4
       channels, breaking the three-channel requirement or the floorplan.
     - high
     - ``NUM_CHANNELS`` stays 3. The RTL also elaborates at 2 and 4. A cell
       count off the estimate corrects the planned size in the documents.
     - Elaboration at 2 and 4 channels in CI's design check; cell count by
       unit at first synthesis in the run records.
   * - R3
     - The plan had the macro pin sides wrong. Port 0's clock, select and
       upper address are on the west edge, port 1's address and select
       mostly on the east edge. The traceback loop runs from one edge to
       the other.
     - medium
     - The floorplan script reads pin sides from the LEF. Port-1 address
       registers sit at the pins with one cycle of latency. The traceback
       takes two cycles a step.
     - Floorplan check in CI; placed timing of the bank A port-1 address
       and the traceback loop at ss.
   * - R4
     - Disable or a register-domain reset freezes a channel mid-packet with
       ``bit_valid`` high, and re-enable resumes stale state. The
       asynchronous assertion of ``reg_rst_n`` changes control fields under
       running core logic.
     - high
     - Core-domain copies of every control field. Disable is a synchronous
       flush before the clock gate closes. The output handshake stays on
       the free-running clock.
     - ``test=disable`` and ``test=resets`` (``reg_rst_n`` alone with
       ready low), each with an access in the first cycle after.
   * - R5
     - With ready held low, a stalling decoder lets capture overwrite the
       packet, and a non-stalling one overflows with no stated outcome.
     - medium
     - Decoding never stalls. On overflow the rest of the packet is
       dropped, the queued bits are delivered, ``bit_sync`` falls, a sticky
       flag is set and the channel re-arms.
     - ``test=overflow``: ready low past the FIFO depth, then back-to-back
       packets.
   * - R6
     - The late kit update's 15% change budget is at risk from banned hold
       buffers and slowed datapaths.
     - medium
     - Each routed run records banned cells and hold-buffer area. SRAM
       clock arrival is balanced with the flops'. At least 0.4 ns of setup
       margin is kept on the ACS, rotator and phase-update paths.
     - Run records from the first routed run; the ECO dry count.
   * - R7
     - The per-channel estimate of 11,000 cells looks low, so a die sized
       from it would be too small.
     - medium
     - The outline is sized from the measured cell area at RTL freeze.
     - First-synthesis count by unit in the run records; utilisation from
       the floorplan check.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Nothing ends a packet of variable length. A channel set for the
       longest packet keeps decoding noise after an empty packet and misses
       the peer's next packet 388 us later.
     - high
     - A per-channel ``bit_end`` input from the link layer ends the packet
       at the output and re-arms the correlator. MAX_BITS stays as an upper
       limit.
     - ``test=gaps``: empty packet, reply and next packet with 150 us gaps.
   * - S2
     - After an overflow, bits of the old packet are delivered under the
       next packet's sync and index.
     - high
     - FIFO entries carry the filter-set index, and an end mark follows the
       last bit of a packet. ``bit_sync`` and ``bit_index`` come from the
       head of the FIFO, so queued bits of a truncated packet are delivered
       before sync falls.
     - ``test=overflow``: queued bits, then sync low, then the next packet
       with its own index.
   * - S3
     - A core reset during a coefficient write leaves bank B with the old
       word, or hangs the bus if the slave waits for the loader.
     - medium
     - The write is answered only when both banks hold the word, and with
       SLVERR when a core reset interrupts it. Core reset invalidates both
       pages, and a channel runs only while its active page is valid.
     - ``test=resets``: ``rst_n`` during a pending coefficient write.
   * - S4
     - Asserting ``reg_rst_n`` in the cycle in which the core copies load
       lets them take a mixed or metastable value.
     - medium
     - Every register-domain flop is reset synchronously from
       ``reg_rst_n`` synchronised on assertion as well as release, also
       for a pulse that no register-clock edge samples, so the flops that
       feed the core change only on register-clock edges, which timing
       analysis covers. The register file reads the core's status through
       flops without asynchronous reset.
     - ``make check-reset-crossings`` on the synthesised netlist (no flop
       takes a flop that the other domain's reset clears), with its test
       on a planted crossing; sign-off's crossings and timing checks;
       ``test=resets``.
   * - S5
     - After either reset alone, the registers and the core copies
       disagree until the next register write.
     - medium
     - After either reset ends, every core copy reloads once from the
       registers. Core reset restores the programmed settings, and
       register reset disables the channels by a flush.
     - ``test=resets``: CTRL read and channel state after each reset.

Clock gating and clock tree (release 1.1)
-----------------------------------------

The gating plan and the tree were reviewed from the requirements, the
specification and the release 1.1 plan alone, with the trellis's first step
and a step cut short by ``clear``, a gate opening in the cycle its enable
rises, the survivor memory and output FIFO beside gated units, a reset of
one domain, scan shift and capture, hold at ff, the register clock at the
AXI4-Lite boundary and the IR drop as cases. Ten cases showed no fault,
among them the trellis's table of cycles, the enable timing at ss (about
10.5 ns to spare), scan (``test_mode`` opens every gate) and the IR drop,
which cannot rise as power falls. Five faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The tree as specified gives 3.4 to 3.7 ns of insertion delay at ss,
       so it fails the 3.2 ns bound of the clock-tree check, and its
       derivation left out the trunk's layers, the cells of each level and
       the skew budget at ff.
     - high
     - The specification derives the tree from the die and the kit's clock
       buffers at ss, and three tree designs were built and measured,
       among them a trunk of four branches a level with gate copies at
       the leaves. None met both bounds. The best insertion delay came with
       a skew over the bound, so the layout keeps the builder's tree and
       the check stays open with its figures.
     - ``make check-clock-tree`` and ``check-clock-tree-eco`` (open);
       run 23.
   * - G2
     - 222 gate copies cannot all stand at the leaf level: the gated groups
       hold over 9,000 flops, so a copy would drive 45 flops, past the
       clock-slew limit, or the gate needs a subtree of its own.
     - medium
     - The specification counts the copies from the leaf load. A gate copy
       (sdlclkp_4) meets 150 ps at tt with about 35 fF, a dozen flops
       within 80 um, which gives about 3,000 copies. The builder's tree
       that the layout keeps puts a subtree of up to six levels under the
       largest gates instead, and the insertion delay follows from that.
     - Sign-off's clocks check (clock-pin slew at tt) on both layouts;
       run 23.
   * - G3
     - The gating table gave the correlator's groups "the capture and step
       cycles of each sample while it searches". At that rate the serial
       CORDIC and divider of the estimate would miss the 80-cycle bound
       after the block end, and the history would not be cleared at arming.
     - high
     - The table was wrong, not the RTL. Each correlator group has its own
       load condition (the history on each captured sample outside a
       flush, the estimate groups on the CORDIC's and divider's own load
       and done strobes), and the history entries written before a flush
       stay masked until new samples replace them. The table now says so.
     - The locked bench, whose ``gaps`` case re-arms at every 97th sample
       and is compared exactly with the model (run 22).
   * - G4
     - The traceback word's gate was said to open "the cycle after each
       traceback read", which could be read as one cycle too early.
     - low
     - The table now names the cycle in which the macro's read data is
       valid, the cycle after the registered read enable.
     - The locked bench's workload and packet cases (run 22).
   * - G5
     - If ``reg_clk`` were defined on the register-clock gate alone, its
       copies would leave register-file flops on ``core_clk``, and
       ``reg_clk_en`` had no stated delay.
     - medium
     - The SDC defines ``reg_clk`` on every clock-gate output whose name
       holds ``u_reg_clock_gate``, copies included, and the integration
       notes give ``reg_clk_en`` 5.0 ns of input delay (0.1 ns minimum)
       against ``core_clk``. The specification now states both.
     - The clock-tree check counts the 109 register-file flops on
       ``reg_clk`` in both layouts; sign-off's timing of ``reg_clk_en``.

Four-channel derivative (release 1.2)
-------------------------------------

The derivative was reviewed twice. Its plan was read at four channels
before design work (D1 to D3). Once its specification section
(*GFSK trellis demodulator: specification*, *Four-channel derivative*) and
the register map at four channels were written, they were read again from
the requirements, the plan and those two documents alone, and each case
below was worked through them (V1 to V13). Where a row names a run, it is
the derivative's configuration at four channels.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan's "same RTL at ``NUM_CHANNELS`` = 4" cannot be signed off.
       The design description names ``gfsk_demod``, whose default is 3,
       and the sign-off bench instantiates the design once with no
       parameter. The bench had three channels and no channel-3 case, and
       its ``axi`` run expects SLVERR at 0x02C, which is channel 3's status
       at four channels. A layout of eight macros would also miss the
       macro area of 2,470,000 um2.
     - high
     - The level's top is ``gfsk_demod_4ch``, one instance of
       ``gfsk_demod`` at four channels, with its own design description.
       The testbench takes the channel count and the top from a define,
       with channel-3 cases and the unmapped words of the register map,
       and every three-channel run keeps what it asserts.
     - The bench and coverage at four channels, and the three-channel
       bench in CI.
   * - D2
     - The three-channel clock-tree check (3.2 ns and the 1.0 layout's
       skew) cannot serve the derivative. Its die is 12% longer each way,
       with the raised capacitance and about 21,800 clock pins, so the
       insertion will pass 3.84 ns, and no 1.0 skew exists for it.
     - medium
     - The specification derives the derivative's own insertion and skew
       budget at ss and the tree that meets it, and the check holds the
       derivative to that budget, with a skew no looser than the 1.1 ECO
       layout's.
     - The clock-tree check on the derivative's routed layout.
   * - D3
     - The power goal worded as 140 mW a channel times four gives 560 mW,
       where the locked goal is 186.7 mW.
     - low
     - Worded as the three-channel goal scaled by 4/3, with release 1.1's
       groups scaled to about 136 to 139 mW as the estimate.
     - Sign-off's power check.
   * - V1
     - No register holds the channel count. The only documented way to
       tell the counts apart, a read of 0x02C, answers SLVERR at both
       counts while the core domain is in reset, so a driver that probes
       before ``rst_n`` is released reads four channels as three. The
       interface's sentence that 0x02C is the only difference is also
       wrong: CTRL bit 3 on write and read-back and writes to 0x02C differ
       as well.
     - medium
     - ID[7:0] holds the channel count in the RTL (0x4746_0103 at three
       channels, as before, and 0x4746_0104 at four), and the
       three-channel netlist is unchanged (same hash). The interface drops
       the sentence and lists every access that differs.
     - ``test=axi``: ID and each listed access. Open until the run
       expects 0x4746_0104.
   * - V2
     - The Resets table says that the registers return to their reset
       values after ``reg_rst_n`` alone and keep them after ``rst_n``
       alone. COEF_STATUS, OVERFLOW and CH_STATUS live in the core, so
       both statements are wrong for them, and the page flags are reset
       by ``rst_n`` only.
     - medium
     - The interface gives each register's domain and its value after
       each reset alone, read from the RTL.
     - ``test=resets``: the core registers after each reset alone. Open:
       an OVERFLOW flag set before ``reg_rst_n`` and read as kept after
       it.
   * - V3
     - "SLVERR until the third rising edge of ``clk`` after ``rst_n``
       rises" counts core edges, while the slave acts on register-clock
       edges, and it does not say which event of the access is compared.
     - low
     - The interface states the window at the address handshake, from the
       RTL. A handshake is refused from the second core-clock edge after
       ``rst_n`` falls to the third after it rises, so the first
       register-clock edge after the release is always refused and the
       third never is.
     - ``test=resets``: an access in the first cycle after the core
       reset. Open: handshakes on the second and third register-clock
       edges after the release, at both phases of ``reg_clk_en``.
   * - V4
     - On disable, ``bit_sync`` was said to fall at once, but the copy
       into the core and the flush put its fall up to 5 core cycles after
       the CTRL write's response.
     - low
     - The interface counts the disable from the edge that accepts the
       write, after which ``bvalid`` is high: a bit can transfer up to
       edge 3, ``bit_valid`` and ``bit_sync`` are low from edge 3, and the
       channel is idle at edge 6.
     - ``test=disable``: outputs low within 6 cycles of the response.
       Open: a bit taken at edge 3 and the outputs low from it.
   * - V5
     - The bank read budget takes its clock term from the skew bound,
       which counts flops only, and leaves out OCV on the clock paths that
       the macro and the register do not share (about 0.18 to 0.41 ns).
       The path still fits: 3.82 to 4.05 ns are left against 0.43 ns used.
     - low
     - The budget takes 5% OCV on the unshared clock paths and marks its
       clock term as the flop bound borrowed for the macro's clock pin.
       3.84 to 4.06 ns remain for the wire, about 6.3 mm.
     - Sign-off's setup check at ss on the routed layout.
   * - V6
     - The keep-out was rounded down to 728.64 um, under a fifth of the
       3,644.12 um width.
     - medium
     - The floorplan script rounds the keep-out side up to the site grid.
       After the ID change the synthesis gives 127,067 cells, so the die
       is 3,648.72 x 2,431.68 um, the keep-out 730.02 um (a fifth is
       729.74 um) and the utilisation 45.02%. The specification's figures
       follow.
     - The floorplan check, which holds the keep-out within 2 um of a
       fifth and so passed 728.64 um too. Open: a check that the side is
       at least a fifth.
   * - V7
     - The port-1 address pins of every read port cross to the other face
       of the macro, on the east side near the bottom and a few on the
       bottom edge. Sample buffer 2's port-1 address bits on the channel
       under the keep-out are missing from the channel's pin and track
       budget.
     - medium
     - The specification gives each port's pin sides by orientation, the
       gap and placed register site of every port-1 address (farthest pin
       0.95 mm, about 0.7 ns of a whole period), and adds sample buffer
       2's bits 8 and 7 to the channel (24 pins and routes against 96
       tracks).
     - The floorplan check (every channel's three memory ports face one
       band) and sign-off's setup check at ss on the routed layout.
   * - V8
     - Two gaps in each row are 59.80 um, not 60 um, since the site grid
       rounds the x positions. The three-channel layout has the same.
     - low
     - The specification gives the gaps as placed (60.26, 59.80, 59.80 and
       60.26 um). No change: the three-channel level must stay as
       released, and 0.2 um is well inside a gap's routing budget.
     - Sign-off's routing checks on the routed layout.
   * - V9
     - The rows of the channel under the keep-out between x = 155 and
       729 um get no met4 strap from above or below, and the strap pitch
       and positions are not given.
     - low
     - The specification gives the grid's widths, pitches and positions.
       The rows are fed from five met5 straps that cross the channel from
       the west edge to the east edge, through met4 stubs, and along their
       met1 rails from the west strip, as the routed layout of the first
       synthesis shows.
     - Sign-off's static IR check on the routed layout, read at that
       corner of the IR map.
   * - V10
     - No pin layer or pitch is stated for any edge.
     - low
     - met3 at 1.36 um on the west and east edges and met2 at 0.92 um on
       the south edge, from the flow's settings and the routed layout.
     - The floorplan check (pin sides, pin layers within met1 to met4).
       Open: the layer and pitch of each edge.
   * - V11
     - The tree builder runs with a skew limit of 0.2 ns, so a tree that
       leaves placement with 0.2 ns, plus the routing share of 0.24 ns,
       gives 0.44 ns against the bound of 0.40 ns.
     - medium
     - The derivative's tree aims at 0.13 ns (0.40 - 0.24 - 0.03), a
       setting of the level, and must leave placement with at most
       0.16 ns. Both are to be measured.
     - The clock-tree check on the routed layout. Open: the skew after
       the tree with placement parasitics against 0.16 ns.
   * - V12
     - The insertion bound of 4.4 ns is the expected figure plus 0.1 ns,
       not derived from a path that needs it. On the ``bit_*`` outputs
       (12.5 - 6.25 - 0.3 = 5.95 ns at ss), 5% OCV on the latency leaves
       1.33 ns, or 0.91 ns for the latest flops, for clock-to-output and
       pin drive, which are not given.
     - medium
     - The specification checks the bound against the ``bit_*`` path with
       the kit's clock-to-output at ss into 50 fF (1.01 ns, or 0.61 and
       0.33 ns through a port buffer). The port budgets count from the
       mean register arrival, so the insertion cancels on the block's side
       and 4.33 ns remain for the route. Counted from the clock pin, the
       path would allow a mean of 4.26 ns. The bound stays at 4.4 ns as a
       check of the tree, and the SoC must match the insertion. A level
       count of the builder's tree (about 3.99 ns) replaces the trunk
       count.
     - The clock-tree check on the routed layout, and sign-off's setup
       check at ss on the ``bit_*`` budgets.
   * - V13
     - The ff figures use two different ratios, where the measured skew
       ratio is 0.495. The ECO layout's ff figures are not given, and its
       skew should read 0.407 ns after the ECO's clock-slew repair
       (0.410 ns before it).
     - low
     - The ff figures take the measured ratios of the base (0.374 and
       0.372 of the insertion, 0.495 of the skew), giving 1.54, 1.60 and
       0.18 ns. The ECO layout's ff insertion is 1.432 ns, and its ff
       skew has not been measured since the repair.
     - The clock-tree check at ff on the routed layout.

Checked and found sound at four channels: the register offsets and the
unmapped words, the loader's slot with all four channels decoding (74 of 80
cycles), and the disable flush against a read in flight. So were the bank
read length that fits against 0.71 mm placed and under 3 mm at a band's far
corner, the macro area, utilisation and row lengths, the 84 I/Q pins on the
west edge (room for 19.8 um a pin) and channel 2's capture route (0.63 to
0.73 mm). The static IR of about 0.31% (an estimate), the scan chains
(21,678 flops, a load of 108.4 us at 25 MHz) and the arithmetic of the
clock-tree budget held as well.
