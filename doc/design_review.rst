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
     - The register-domain flops that feed the core are reset
       synchronously from ``reg_rst_n`` synchronised on assertion as well
       as release, so they change only on register-clock edges, which
       timing analysis covers.
     - Sign-off crossings and timing checks; ``test=resets``.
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
