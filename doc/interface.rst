GFSK trellis demodulator: interface
====================================

This document gives what the SoC sees at the ports and registers of
``gfsk_demod``. A testbench can be written from it alone. Widths are given
for ``NUM_CHANNELS`` = N, which is 3 in the product and 4 in the
four-channel derivative ``gfsk_demod_4ch``. The derivative has the same
ports and behaviour at N = 4, so ``iq_i`` and ``iq_q`` are 40 bits wide and
``bit_index`` 12. Channel c uses bit c of every per-channel port and bits
10c+9:10c (or 3c+2:3c) of the wide ones.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 80 MHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core-domain reset, active low. Asserted asynchronously, released
       inside the block two core cycles after it rises.
   * - ``reg_clk_en``
     - in
     - 1
     - ``clk``
     - Register-clock strobe from the SoC's clock controller. High in the
       core cycle that ends on a register-clock rising edge, and never high
       in two cycles in a row. Normally high every other cycle, giving
       40 MHz. Longer gaps, from a slower or paused register clock, are
       allowed.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-domain reset, active low. Asserted inside the block two
       register-clock edges after it falls, also for a pulse that no edge
       samples, and released three edges after it rises.
   * - ``iq_i``, ``iq_q``
     - in
     - 10N
     - ``clk``
     - Samples, 10-bit two's complement per channel.
   * - ``iq_valid``
     - in
     - N
     - ``clk``
     - Sample strobe per channel. Samples must be at least 5 cycles apart,
       at a mean rate of one every 5 cycles (16 MS/s, 8 samples a symbol).
       There is no ready: the channel takes every sample.
   * - ``bit_data``
     - out
     - N
     - ``clk``
     - Demodulated bit.
   * - ``bit_valid``
     - out
     - N
     - ``clk``
     - Bit available. Held with ``bit_data`` stable until taken.
   * - ``bit_ready``
     - in
     - N
     - ``clk``
     - The link layer takes the bit in a cycle with valid and ready high.
   * - ``bit_sync``
     - out
     - N
     - ``clk``
     - The channel is in a packet at the output (see below).
   * - ``bit_index``
     - out
     - 3N
     - ``clk``
     - Filter set of the packet at the output, valid while ``bit_sync``
       is high, zero otherwise.
   * - ``bit_end``
     - in
     - N
     - ``clk``
     - End of packet from the link layer, a one-cycle pulse, taken while
       ``bit_sync`` is high and ignored otherwise.
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - register clock
     - AXI4-Lite slave: ``awaddr`` and ``araddr`` 12 bits, ``wdata`` and
       ``rdata`` 32 bits, ``wstrb`` 4 bits, ``bresp`` and ``rresp`` 2 bits,
       no PROT signals.
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test: opens every clock gate and bypasses the reset
       synchronisers. Low in functional mode.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``clk``
     - Scan chains, shifted at up to 25 MHz.

The register clock is ``clk`` gated by ``reg_clk_en``. Every AXI4-Lite
signal is sampled on the core clock edges that end a cycle in which
``reg_clk_en`` is high, and changes only after such edges.

Bit stream
----------

Each channel delivers the bits of a packet from the preamble on. The first
bit is a symbol near the start of the preamble, as the correlator finds it,
so the stream begins with between 8 and 20 alternating preamble bits, of
which the first four can be wrong while the carrier phase is acquired. Near
the sensitivity limit a few packets start outside that range (0.8% of those
found at 12 dB, see the specification's *Margins*). An unmodulated carrier
of any length may come before the preamble, at any offset up to the
±300 kHz of the *Margins*. Behind a carrier at 20 dB a few packets start up
to 7 symbols early (4 to 12 of 400 a point in the *Margins*). The access
address and the PDU follow with no gap. The link layer finds its access
address in the stream and asserts ``bit_end`` once it has all the bits it
needs. A channel that ends a packet while it is still on air (``bit_end``
or MAX_BITS) ignores the rest of it and finds the next packet, also one
that starts 80 samples after the first has left the air at a third of its
power, at 20 dB and above (see the *Margins*).

``bit_sync`` rises with ``bit_valid`` for the first bit of a packet and stays
high between bits of that packet, also while the FIFO is empty. It falls
when the packet ends at the output:

* after ``bit_end``, in the next cycle;
* after the last queued bit of a packet that the channel ended itself
  (overflow or the MAX_BITS limit), once that bit has been taken, in the
  next cycle, except where MAX_BITS is written below the bits already
  queued (see *Packet end*);
* when the channel is disabled, three core cycles after the CTRL write is
  accepted (see *Disable*), and at once when the core domain is reset,
  since the FIFO is then emptied.

Between two packets ``bit_sync`` is low for at least one cycle.
``bit_index`` is the filter set that the channel selected for the packet.

A bit transfer takes place on a cycle with ``bit_valid`` and ``bit_ready``
high. Bits reach the FIFO in groups of 16, one group every 16 symbols (640
cycles), about 64 symbols after they were on air. Near the MAX_BITS limit a
group holds only the bits that remain.

Packet end and the output FIFO
------------------------------

The FIFO holds 64 entries: bits of a packet and end-of-packet marks.

* ``bit_end`` while ``bit_sync`` is high. If the channel is still decoding
  that packet, the FIFO is cleared, the decode path is flushed and the
  correlator re-armed. If the channel had already ended that packet, its
  queued bits up to its end mark are discarded, one entry a cycle, with
  ``bit_valid`` low, and the next packet's bits follow. The next packet's
  first bit is valid k + 3 cycles after ``bit_end``, where k is the number
  of bits discarded. Either way ``bit_valid`` and ``bit_sync`` are low from
  the next cycle.
* MAX_BITS. When a packet has put MAX_BITS bits into the FIFO, the channel
  ends it: an end mark is queued and the correlator re-armed. The queued
  bits are delivered first. If MAX_BITS is written below the bits that a
  packet has already queued, the packet ends at its next group time, after
  at most one more bit, and ``bit_sync`` stays high without a bit until
  then.
* Overflow. When a group of bits does not fit, leaving room for the end
  mark, the rest of the packet is dropped, the end mark is queued, the
  channel's sticky overflow flag is set and the correlator re-armed. The
  bits already queued are delivered before ``bit_sync`` falls. The FIFO
  holds 63 bits and a mark (the bit held at the output counts as an
  entry), so it takes three groups while ``bit_ready`` is low and the
  fourth overflows. ``bit_ready`` may therefore be held low for 1,900 cycles
  (47 bit times) without loss, and for up to 2,560 depending on the group
  phase.

Registers
---------

All registers are 32 bits wide and word aligned. Reserved bits read 0 and
ignore writes. A write applies the bytes that ``wstrb`` selects.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4746_0100 + N
     - [31:8] block identifier 0x4746_01, [7:0] channel count N.
   * - 0x004
     - CTRL
     - RW
     - 0
     - [N-1:0] channel enable.
   * - 0x008
     - PAGE
     - RW
     - 0
     - [0] active coefficient page.
   * - 0x00C
     - COEF_STATUS
     - RO
     - 0
     - [1:0] page valid, [5:4] page in use.
   * - 0x010
     - COEF_COMMIT
     - WO
     - 
     - A write with ``wstrb[0]`` set marks page [0] valid. Reads 0.
   * - 0x014
     - MAX_BITS
     - RW
     - 2112
     - [11:0] bits delivered per packet at most, 1 to 4095.
   * - 0x018
     - OVERFLOW
     - RW1C
     - 0
     - [N-1:0] sticky overflow flag per channel; write 1 to clear. An
       overflow in the cycle of its clear leaves the flag set.
   * - 0x020 + 4c
     - CH_STATUS c
     - RO
     - 0
     - [1:0] state (0 idle, 1 search, 2 decode, 3 flush), [4:2] filter
       set, [5] latched page, [6] running.
   * - 0x800 to 0xFFC
     - COEF
     - RW
     - (SRAM)
     - Coefficient word. Address bits [10:2] are the bank address: page,
       set, waveform and tap pair.

CTRL, PAGE and MAX_BITS are copied into the core domain by registers that
follow the register file. A write takes effect in the core at the first
core-clock edge after the register-clock edge that accepts it, which is the
edge after which ``bvalid`` is high. Channel c runs while its enable is set
and the active page is valid. A write to a read-only register is answered
OKAY and ignored.

Three and four channels
~~~~~~~~~~~~~~~~~~~~~~~

The per-channel fields hold one bit or one word a channel, and the bits
above them are reserved.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - N = 3
     - N = 4
   * - 0x000
     - ID
     - 0x4746_0103
     - 0x4746_0104
   * - 0x004
     - CTRL
     - [2:0] enables of channels 0 to 2
     - [3:0] enables of channels 0 to 3
   * - 0x00C
     - COEF_STATUS
     - [1:0] page valid, [5:4] page in use
     - the same
   * - 0x018
     - OVERFLOW
     - [2:0] flags of channels 0 to 2
     - [3:0] flags of channels 0 to 3
   * - 0x020, 0x024, 0x028
     - CH_STATUS 0 to 2
     - mapped
     - mapped
   * - 0x02C
     - CH_STATUS 3
     - unmapped
     - mapped
   * - other words below 0x800
     - unmapped
     - 0x01C, 0x02C to 0x7FC
     - 0x01C, 0x030 to 0x7FC

Channel c has bit c of CTRL and OVERFLOW. COEF_STATUS is kept by page at
either count. Page p is in use while a channel that latched page p is in
``DECODE``.

Each CH_STATUS word holds [1:0] state (0 idle, 1 search, 2 decode,
3 flush), [4:2] the filter set, [5] the latched page and [6] running, which
is the channel's enable and the active page's valid flag as the core copies
see them. Bits [31:7] read 0.

Software reads the channel count from ID[7:0]. ID does not reach the core,
so it is also answered while the core domain is in reset. Besides ID and the
widths of the ports, the two counts differ in these accesses and in nothing
else:

.. list-table::
   :header-rows: 1

   * - Access
     - N = 3
     - N = 4
   * - CTRL write of 0x8
     - bit 3 is ignored, so the write clears every enable and is never
       refused
     - enables channel 3 alone, and is refused with SLVERR while the active
       page is not valid
   * - CTRL read
     - bit 3 reads 0
     - bit 3 reads channel 3's enable
   * - OVERFLOW write and read
     - bit 3 ignored, reads 0
     - bit 3 is channel 3's flag
   * - read of 0x02C
     - SLVERR, data 0
     - CH_STATUS 3, OKAY (SLVERR in core reset)
   * - write to 0x02C
     - SLVERR
     - OKAY and ignored (SLVERR in core reset)

Coefficient pages
-----------------

A coefficient write stores the word in both banks, clears the valid flag of
its page, and is answered when both banks hold it (within 2 symbols while
channels decode, within 8 core cycles otherwise). A read returns the word from
bank A. COEF_COMMIT marks a page valid. Each channel latches the active page
when a packet starts, and the page is in use until the channel leaves
``DECODE``. Since the slave takes one transaction at a time, a PAGE write
cannot overtake a coefficient write: it is accepted only after the
coefficient write's response.

Error responses
---------------

The slave answers SLVERR (``2'b10``) and changes nothing in these cases:

* a coefficient write to a page in use, or to the active page while any
  channel runs;
* a CTRL write whose resulting value, after ``wstrb``, has any enable bit
  set while the active page is not valid;
* a PAGE write that selects a page that is not valid while any enable bit
  is set;
* any access to COEF, COEF_COMMIT, COEF_STATUS, OVERFLOW or CH_STATUS while
  the core domain is in reset (reads return 0);
* an unmapped address (reads return 0).

The slave reads the core's status, the page valid flags among them,
through copies that follow the core one core-clock edge late.

Whether the core domain is in reset is decided at the access's address
handshake, the register-clock edge at which ``awvalid`` and ``awready`` (a
write) or ``arvalid`` and ``arready`` (a read) are both high. The slave sees
the core reset from the first core-clock edge after ``rst_n`` falls up to
and including the third core-clock edge after it rises. An access that
reaches the core gets SLVERR if its handshake falls after the first of these
edges and not after the second. With ``reg_clk_en`` high every other cycle,
a handshake on the first register-clock edge after ``rst_n`` rises is
always refused, one on the second is refused when that edge is the third
core-clock edge, and from the third register-clock edge on every access is
handled normally.

A handshake on the first core-clock edge after ``rst_n`` falls still counts
as out of reset and sees the core as it was before the reset. A core
register then reads its value from before the reset with OKAY, a write to
one is answered OKAY and changes nothing, a CTRL or PAGE write is judged on
the page flags from before the reset, and a coefficient access or commit is
answered SLVERR once the reset is seen. A read of COEF_COMMIT is a
core-register read. A coefficient access or commit in progress when
``rst_n`` asserts is answered SLVERR as soon as the reset is seen, or OKAY
if it completed before the reset was seen. Either way both pages are
invalid after the reset.

Ordering
--------

The slave handles one transaction at a time. It sees a request only at a
register-clock edge at which it is idle, from the edge after the previous
response was taken. A write is accepted in the register-clock cycle after
both ``awvalid`` and ``wvalid`` are seen high (``awready`` and ``wready``
rise together), and a read in the cycle after ``arvalid`` is seen. A write
waits until both ``awvalid`` and ``wvalid`` are high, and a read presented
meanwhile goes first. If a read and a write are both waiting, the write
goes first. A register access is answered at the register-clock edge of its
handshake, and a commit or a coefficient read within the bounds given for a
coefficient write.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Result
   * - ``rst_n`` alone
     - Channels, loader and banks' control are reset: ``bit_valid`` and
       ``bit_sync`` low, samples ignored, FIFOs empty, both pages invalid.
       The core-domain registers return to their reset values and the
       register-domain ones keep theirs (table below). When the reset ends,
       the core copies reload from the registers, so the programmed settings
       return, and the channels search again once the active page has been
       reloaded and committed.
   * - ``reg_rst_n`` alone
     - The AXI port accepts nothing. CTRL, PAGE and MAX_BITS return to their
       reset values at the third register-clock edge after ``reg_rst_n``
       falls, and the core copies take them one core cycle later, so every
       channel is disabled by a flush (see *Disable*): queued bits are
       dropped, and ``bit_valid`` and ``bit_sync`` fall. The core-domain
       registers keep their values, apart from what the flush changes.
   * - Both
     - Both of the above.

The master must hold ``awvalid``, ``wvalid`` and ``arvalid`` low while
``reg_rst_n`` is asserted, as AXI4 requires of a master in reset. The port
shows no ready from the moment ``reg_rst_n`` falls, but the slave takes the
reset only at the third register-clock edge after it, so a request held
valid over the first two edges can still be acted on without a handshake
at the port.

The table gives each register's domain and what it reads after each reset
alone.

.. list-table::
   :header-rows: 1

   * - Register
     - Domain
     - After ``rst_n`` alone
     - After ``reg_rst_n`` alone
   * - ID
     - constant
     - 0x4746_0100 + N
     - 0x4746_0100 + N
   * - CTRL, PAGE, MAX_BITS
     - register
     - kept
     - 0, 0 and 2112
   * - COEF_STATUS
     - core
     - 0 (both pages invalid, none in use)
     - page valid flags kept, page in use 0 from the flush on
   * - OVERFLOW
     - core
     - 0
     - kept
   * - CH_STATUS c
     - core
     - 0 (idle, filter set 0, latched page 0, not running)
     - Running 0. A channel that was enabled shows state 3 (flush) for four
       core cycles, then 0 (idle). Filter set and latched page keep their
       last packet's values.
   * - COEF words
     - SRAM
     - kept, in pages marked invalid
     - kept

No port accepts a transfer while the logic behind it is in reset: in core
reset the channels ignore ``iq_valid`` and hold ``bit_valid`` low, and in
register reset ``awready``, ``wready`` and ``arready`` are low from the
moment ``reg_rst_n`` asserts. A coefficient write cut off by a register
reset still completes in both banks but gets no response, and the slave
accepts nothing until the loader is idle.

Disable
-------

Clearing a channel's enable flushes it: ``bit_valid`` and ``bit_sync`` fall,
the FIFO, pointers and trellis are cleared, and the correlator is re-armed.
Only then does the channel's clock gate close. Setting the enable again
starts a search.

Counted in core-clock edges from the register-clock edge that accepts the
CTRL write (edge 0, after which ``bvalid`` is high):

* Edge 1. The core copy of the enable clears.
* Edge 2. The channel starts its flush, and the output may still load the
  next bit from the FIFO.
* Edge 3. This is the last edge at which a bit can transfer. From it on,
  ``bit_valid`` and ``bit_sync`` are low and the FIFO is empty.
* Edge 6. The flush ends and the channel's clock gate closes. CH_STATUS
  follows one edge late, so it shows state 3 (flush) from edge 3 and 0
  (idle) from edge 7.

At 40 MHz the write response can be taken at edge 2 at the earliest, so the
link layer may still take one bit in the core cycle after it.
