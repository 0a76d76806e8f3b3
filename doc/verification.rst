GFSK trellis demodulator: verification
======================================

The top-level testbench ``gfsk_demod_tb`` drives ``gfsk_demod`` at its
ports only, as the SoC would, and checks every delivered bit against the
reference model. It was written from the interface document
(*GFSK trellis demodulator: interface*), the specification and the design
review, without the RTL. It runs in Verilator (``--binary --timing``) and in
the four-state simulator, from the project root, once for each run below.
The same bench signs off the four-channel level, ``gfsk_demod_4ch``.

Testbench
---------

The bench holds one instance of the design, ``dut``. Its channel count and
top come from the bench defines ``CHANNELS`` and ``DUT``, 3 and
``gfsk_demod`` by default. The four-channel level's design description sets
them to 4 and ``gfsk_demod_4ch``, a wrapper that sets ``NUM_CHANNELS``, so no
parameter of the design is overridden. The bench has these modules:

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Role
   * - ``axi_lite_master``
     - 1
     - Register accesses, and the checks of the slave's side of AXI4-Lite.
   * - ``iq_source``
     - 1 a channel
     - One sample of the case every 5 cycles. Channel c sends in cycle c of
       every five. The case starts again after its last sample, so that a
       run can take more packets than the case holds. Nothing is sent while
       the bench holds the traffic off, nor past the sample count that the
       bench allows.
   * - ``bit_sink``
     - 1 a channel
     - The link layer: ``bit_ready`` (high, held low, or low at random),
       ``bit_end`` after the last bit of each packet, and the checks of
       the bit stream.

The random stalls come from a generator in the bench, seeded by ``+seed=N``
(default 1) and the channel number, so that every simulator and every
netlist sees the same pattern for a seed.

The clock period comes from ``+period_ns`` (12.5 ns). ``reg_clk_en`` is
high every other cycle. Every input changes 1 ns after a rising edge, AXI4-Lite
inputs only after register-clock edges, and outputs are sampled at the
falling edge. Both resets are held low for the first 16 cycles. Each run
has a watchdog in core cycles and ends with ``BENCH PASS`` or
``BENCH FAIL``. The bench stops after 20 errors.

Reference cases
---------------

``make cases`` has the reference model write each case into ``tests/cases``
for channels 0 to 3, and a three-channel bench reads the first three. Per
channel c there are the samples (``CASE_chC.iq.hex``), the expected bits of
each packet from the first access-address bit to its last bit
(``CASE_chC.bits.hex``), and a table (``CASE_chC.info.hex``) with the sample
count and, for each packet, its preamble start, bit count, offset and filter
set. ``coef_page.hex`` is one coefficient page. Packets are numbered across
repeats of a case, so packet g is packet g mod P of the case in repeat g / P.
The ``fade`` and ``flush``
cases come from ``tb/fade_case.py``, and their expected bits are the model's
whole output from its first delivered bit.

The ``preamble`` case comes from ``tb/preamble_case.py``, which takes the
waveform from the model's channel but none of its demodulation. Each channel
holds 51 segments of 2,304 samples, one LE 2M packet each (16 preamble bits,
the access address and a 64-bit PDU). The bench arms the channels again
with the samples held before every segment. A disable clears the channel's
pointers (the interface document, *Disable*), so a segment's first sample
is written at sample address 0. A probe on the RTL of commit 2d69d93 showed
address 0 at all 114 armings of a three-channel run and all 152 of a
four-channel run. Each variant is moved by one sample from one packet to
the next, so it meets all 16 block phases even if the arming sample were
another. The set word of each packet holds the set whose h is nearest the
packet's, the variant in bits 7:4 and the block phase in bits 11:8, and bit
29 asks for the preamble checks of the ``preamble`` run.

.. list-table::
   :header-rows: 1

   * - Variant
     - Packet
     - Preamble start (sample address)
   * - 0, 1
     - Access address 0x576A3557, h 0.455, amplitude 320, no offset,
       carrier phase 0.3 rad, no noise. Variant 0 has the model's 2-symbol
       ramps and variant 1 is at full amplitude from its first sample.
     - 489.25 to 504.25
   * - 2, 3
     - Access address 0x59BC2133, PDU of zeros, h 0.55, -122.25 kHz,
       35.69 ppm, carrier phase 1.2942 rad, no noise, with and without
       ramps.
     - 492.66 to 507.66
   * - 4
     - Access address 0xD12C576E, h 0.57, +140 kHz, -50 ppm, carrier phase
       2.0 rad, no noise, with ramps.
     - 490.5 to 505.5
   * - 5
     - 4 to 8 symbols of unmodulated carrier ahead of the preamble, after a
       2-symbol ramp in every other packet. 40 dB, h 0.47 to 0.53, up to
       ±50 kHz, ±20 ppm, random access address.
     - 489 to 505
   * - 6
     - Full amplitude from the first sample, 40 dB, each set's own h in
       turn, up to ±50 kHz, ±20 ppm, random access address.
     - 489 to 505
   * - 7
     - Full amplitude from the first sample, 40 dB, access address
       0xB07630BA, h 0.53, amplitude 425.6, +1224 Hz, -4 ppm, carrier phase
       6.1819 rad. Its PDU and noise come from a seed of the channel's own,
       with which a noise block before the burst has already ended the
       search's wait.
     - 385.84
   * - 8
     - Ramped, 14 dB, one packet for each channel with its own h (0.453 to
       0.486), amplitude, carrier offset, ±20 ppm and seed. Noise weakens
       one block inside each preamble, and the edge lies two or three
       alternating blocks beyond it.
     - 491.16 to 500.47
   * - 9
     - Ramped, five packets at 14 dB (the third at 12 dB), h 0.453 to
       0.543, each with its own seed. The second alternating block beyond
       the bridged one lies 2, 3, 4, 6 and 7 blocks back from the detection.
     - 489.08 to 498.09
   * - 10
     - Six packets, each with its own seed: at 30, 30 and 20 dB (h 0.479,
       0.456, 0.517), and at 12 dB (h 0.509, 0.52, and 0.537 without the
       ramp). One block of the noise or ramp before the preamble alternates
       by chance, 2, 3 and 4 blocks back from the detection in the first
       three and 7 back, the history's last entry, in the others, and only
       the power test keeps the edge off it.
     - 489.24 to 500.51

Channels 0 to 2 share variants 0 to 6 at all 16 phases (variant 6 at 18
packets). Channel 3 takes variants 0 to 4 at five phases each, six packets
of variant 5 and seven of variant 6. Every channel ends with one packet of
variant 7, one of variant 8, the five of variant 9 and the six of variant
10. Every access address keeps the Bluetooth Core rules for access
addresses.

The ``low_snr`` case comes from ``tb/low_snr_case.py``, in the same way.
Each channel has noise alone for 20 symbols, then five packets 120 symbols
apart, each with 16 preamble bits, a random access address and a 260-bit
PDU, at an Eb/N0 of 12 dB (N0 over 16 MHz, as in the specification's
margins). h is 0.45 to 0.55, the amplitude 256 to 480, the carrier offset
up to ±50 kHz and the sample rate ±20 ppm, drawn once for each channel.
Bit 28 of the set word has the sink count wrong bits rather than end the
packet at the first.

The ``rearm`` case comes from ``tb/rearm_case.py``. A channel's samples
start where the bench arms it, inside a packet at amplitude 464 (h 0.50,
+20 kHz) that goes on for 24 symbols. Steady noise follows, at the level
of an Eb/N0 of 28 dB for that amplitude. The case lists only the next
packet, whose preamble starts at sample 1400.25, with h 0.468, -49 kHz,
amplitude 310, a random access address and a 64-bit PDU. The sample rate
is -20 ppm throughout, and each channel draws its bits and noise from a
seed of its own.

The ``late_preamble`` case comes from ``tb/late_preamble_case.py``. Each
channel has noise alone for 20 symbols, then a burst that stands for the
tail of another transmission. It opens with 48 random bits, of which no
more than 3 in a row alternate, and goes on with a whole packet (16
preamble bits, a random access address and a 64-bit PDU), so its preamble
has no rise of power before it. A second such packet follows 40 symbols
after the burst, and the case lists only that one. The Eb/N0 is 35 dB, and
h, amplitude, carrier offset and sample rate are drawn once for each
channel as in the ``low_snr`` case. The seed was picked so that the
correlator of commit a0f4249 finds the preamble inside the burst on every
channel.

The ``carrier_lead`` case comes from ``tb/carrier_lead_case.py``. Each
channel has noise alone for 40 symbols, then nine packets (16 preamble bits,
a random access address and a 40-bit PDU). Each packet follows an
unmodulated carrier at the packet's own frequency, phase and amplitude,
which starts at full amplitude with no ramp. The carrier leads of packets 0
to 8 are 10, 14, 19, 22, 24, 27, 31, 35 and 39 symbols on every channel,
and bits 21:16 of the set word hold them. Every packet draws its own h
(0.45 to 0.55), amplitude (256 to 480), carrier offset (up to ±50 kHz) and
sample rate (±20 ppm), and the noise around it is at an Eb/N0 of 40 dB for
that amplitude. Packet 4 of channel 1 has h 0.499, -31.3 kHz, -8 ppm and
amplitude 401. A packet's last bit leaves the channel up to about 80
symbols after it was on air, so 128 to 130 symbols of noise lie between a
packet's end and the next carrier, and the channel has been searching for
at least 240 samples when that carrier starts. The spread of the gaps puts
the onsets at random block phases. The correlator of commit df33385
never finds the packets behind the longer leads (see *Carrier before the
preamble* below).

The ``offset_carrier`` case comes from the same generator
(``tb/carrier_lead_case.py --case offset_carrier``) and has the same layout,
with carriers 180 to 300 kHz off the channel, on either side. The leads of
packets 0 to 8 are 12, 20, 23, 25, 28, 30, 33, 36 and 39 symbols, and the
PDU has 12 bits, so that a packet with 20 preamble bits still ends within
MAX_BITS 64. Bits 15:8 of the set word hold the carrier offset in signed
steps of 5 kHz. Packet 4 of channel 0 has h 0.451, +230.0 kHz, -3 ppm and
amplitude 335, and its preamble starts at sample 7,998.8 of the case
(cycle 39,994 after the arming), 28 symbols after its carrier.

The ``weak_after_strong`` case comes from ``tb/weak_after_strong_case.py``.
Each channel has six pairs of packets in noise at an Eb/N0 of 40 dB for
amplitude 256, and of 20 dB from the strong packet of each odd pair on to
the next pair, so that the noise changes only under a strong packet. At
20 dB the reference of the wait falls to 12 times the noise's block power,
about half of a weak packet's P, so the pairs there also test that floor's
size. A pair opens with a strong packet (16 preamble
bits, a random access address and a 400-bit PDU) at amplitude 460 to 480.
A weak packet (a 40-bit PDU) at amplitude 256 to 270 starts 80 to 90
samples after the strong one leaves the air, so it lies 4.7 to 5.4 dB
below it. Both have full amplitude from their first symbol to their last,
and every packet draws its own h (0.45 to 0.55), carrier offset (up to
±50 kHz) and sample rate (±20 ppm). Packets 2k and 2k + 1 are pair k. Bits
15:8 of a weak packet's set word hold its gap in samples, bits 23:16 its
level below the strong packet in tenths of a dB and bit 24 marks a pair at
20 dB. The pairs start every
5,424 samples on every channel, with the strong packet up to 2 symbols
later, so that one MAX_BITS write serves all channels, and 128 symbols of
noise follow each weak packet. In pair 0 of channel 0 the strong packet
(amplitude 466) is on air until sample 4,596.4 (cycle 22,982 after the
arming), and the weak one starts at sample 4,680.6 (cycle 23,403) with
access address 0xB576E77D, h 0.459, -20.2 kHz, 0 ppm and amplitude 259.

Checks in every run
-------------------

Bit stream, on each channel:

* The packet at the output is the last one whose preamble has been sent
  when ``bit_sync`` rises. A packet delivered twice, or before its
  preamble, is an error.
* The access address must start among the first 24 delivered bits. Every
  later bit must match, up to the last bit of the packet. The sink then
  pulses ``bit_end``, with ``bit_ready`` low in that cycle.
* In a packet whose set word has bit 28 set, the access address is taken
  at the start, among the first 24, with the fewest wrong bits. More than 4
  wrong is an error. The wrong bits from there to the packet's last bit, and
  any break of the preamble's alternation after its first four bits, are
  counted as bit errors, and the packet goes on.
* ``bit_index`` equals the packet's filter set when ``bit_sync`` rises, and
  stays constant within the packet. It is zero while ``bit_sync`` is low.
  Where the case information flags a packet's set (bit 31 of its set word),
  the set that the model selected moves with the moment the channel was
  armed, and only the constant value is checked.
* ``bit_sync`` rises only with ``bit_valid``. ``bit_valid`` is never high
  without ``bit_sync``. In the cycle after ``bit_end`` both are low.
* ``bit_sync`` falls only after ``bit_end``, after the MAX_BITS-th bit, after
  an overflow that the run provokes, or during a flush that the run
  provokes. A packet that the run ends early with ``bit_end`` counts as
  cut.
* While ``bit_valid`` is high and ``bit_ready`` low, ``bit_valid``,
  ``bit_data`` and ``bit_index`` hold, except across a flush or a reset that
  the run provokes.
* ``bit_valid`` and ``bit_sync`` are never unknown after the first reset.

Register port:

* ``bvalid`` and ``rvalid`` hold, with their response and data, until
  taken. Responses are OKAY or SLVERR, and a refused read returns 0.
* Write address and data are accepted in the same cycle. No address is
  accepted while a response is open, and a write and a read are never
  accepted together.
* No response comes without an open transaction. A register reset ends
  every open transaction, also one that no register-clock edge sees.
* While ``reg_rst_n`` is low, ``awready``, ``wready`` and ``arready`` are
  low.
* A coefficient write is answered within 84 cycles of its acceptance while
  channels run, and within 12 otherwise. These are the interface's 2 symbols
  and 8 cycles, plus 4 cycles for the register-clock edges at both ends.

Runs
----

Each run is named by ``+test=NAME``. The last column names the
requirements, the sections of the interface document and the findings of
*Design review* that the run covers.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - What it drives and checks
     - Covers
   * - ``workload``
     - Page 0 loaded and committed, every channel enabled, case
       ``workload`` (one packet of 2,092 bits a channel) with ``bit_ready``
       high. Every bit checked, at least 2,000 bits a channel. Prints
       ``FIGURE cycles_per_bit``.
     - Throughput target, activity for power
   * - ``sets``
     - Case ``sets``, all eight filter sets across the channels, ready low
       20% of cycles. ``bit_index`` checked, and CH_STATUS polled every 400
       cycles while a channel decodes: set, latched page and running flag.
       Four words of the page in use read back at each poll, so that reads
       wait for slots between channel 0's coefficient reads.
     - ``bit_index``, CH_STATUS
   * - ``gaps``
     - Case ``gaps`` (empty packets, a reply and a longer packet, 150 us
       apart), ready low 30% of cycles. ``bit_end`` after each packet, and a
       stray ``bit_end`` four cycles after each packet end, which must be
       ignored. Every packet complete.
     - S1, packet end
   * - ``coef``
     - Page 0 and an inverted page 1 loaded and read back, page 1 reloaded,
       both committed, COEF_STATUS after each step. With case ``gaps``
       running: a write to the page in use (SLVERR), a write to the shadow
       page (OKAY, clears its valid flag), a swap to it refused, the swap
       after commit, then at once a write to the old page while channel 0
       is mid-packet (SLVERR, word unchanged, packet decoded intact). Next
       packets latch page 1. A swap sent behind a coefficient write with
       ``bready`` held for 10 register cycles: the write is answered OKAY
       and the swap SLVERR, since the write has made its page invalid.
     - R1, coefficient pages, error responses
   * - ``resets``
     - Case ``gaps`` with MAX_BITS at 64. ``rst_n`` alone while channel 0
       is mid-packet: outputs low, core registers refused, CTRL and
       MAX_BITS kept. A coefficient write in the first cycle after, with a
       sample in that cycle, must be either refused or done. Pages invalid,
       then reloaded in a gap, and the next packet ends at MAX_BITS.
       ``rst_n`` right after a coefficient write is accepted (SLVERR), CTRL
       enable refused until reload. ``reg_rst_n`` alone with bits waiting
       and ready low, right after a coefficient write is accepted: outputs
       low from 16 cycles on, waiting bits dropped, no write response, reset
       values read in the first cycle after, the cut-off word written,
       COEF_STATUS page 0 still valid. The core reset comes with a bit
       waiting on every channel. Each part ends with the next packet
       decoded.
     - Requirement on each reset alone, R4, S3, S4, S5
   * - ``disable``
     - Case ``gaps``. Channel 1 disabled while a bit waits with ready low:
       its outputs low from 6 cycles after the response (the 4-cycle copy
       into the core, then the flush), the bit dropped,
       CH_STATUS idle, a read in the first cycle after. The other channels
       undisturbed. Re-enabled in a gap: CH_STATUS search and running, the
       next packet complete. Then each channel is disabled between bits 8
       and 40 of a packet, while its correlator's history still holds that
       packet's preamble. With the samples stopped, all are enabled again
       and take case ``flush`` from its first sample. Its packet must equal
       the model's output bit for bit (1,200 bits), and the model arms with
       an empty history.
     - R4, disable, correlator flush
   * - ``overflow``
     - Case ``gaps``, ready held low on channel 0 for 80 bit times from the
       16th bit of its 232-bit packet. OVERFLOW bit 0 set, 48 to 63 queued
       bits delivered before ``bit_sync`` falls, RW1C clear. The next two
       packets decoded with their own ``bit_index``. Then, with MAX_BITS at
       64, every channel takes 56 bits of a packet, holds ready low for 2,000
       cycles while the channel ends the packet itself, and pulses
       ``bit_end``. The queued bits must be discarded, and the next packet
       ends at MAX_BITS. Again with ``bit_end`` held back until 100 symbols
       after the next packet's preamble, so that its first group waits
       behind the end mark. Then, at MAX_BITS 56, ready held low for a
       whole packet: its last group of 8 bits fits, nothing overflows.
       Each channel's packet end is checked in the cycle that it ends.
     - R5, S2, packet end
   * - ``fade``
     - Case ``fade`` (``tb/fade_case.py``): a short packet on each channel
       at 20 dB, then noise alone, decoded for 800 bits until the sink
       pulses ``bit_end``. Every delivered bit must equal the model's own
       output (flag bit 30 of the set word), which holds only where every
       branch metric, phase and timing step equals the model's. Channel 2
       is at a carrier offset of -300 kHz, so its lag-16 sum points
       left and the carrier estimate takes the CORDIC's half-turn path.
     - Bit-exact decoding in every unit
   * - ``preamble``
     - Case ``preamble`` at MAX_BITS 128, every channel armed again before
       each segment. Every packet found once, with 8 to 20 preamble bits
       before the access address that alternate into it (the first four may
       be wrong), then the access address and PDU exactly. The filter set
       in CH_STATUS, read after the packet, within one set of the set whose
       h is nearest the packet's. No packet may start inside another.
     - Bit stream, preamble correlator, the specification's margins
   * - ``noise``
     - Case ``low_snr`` sent once at MAX_BITS 300, with ``bit_ready``
       high. Every packet found has 8 to 20 preamble bits. At least half of
       the packets are found, and at most 2 bit errors are counted in all,
       since the specification's margins miss 10 of 40 packets and give no
       bit error in 10,240 bits at 12 dB. Then every channel is disabled,
       enabled again with the samples held, and takes case ``rearm`` from
       its first sample. Exactly one packet is delivered on each channel,
       the listed one, whole. Then every channel is armed again in the
       same way and takes case ``late_preamble``. The search ends
       SEARCH_BLOCKS block ends after P last doubles early in the burst, so
       no packet may start before the listed packet's preamble, and that
       packet must be delivered whole. Last, every channel is armed again
       and takes case ``carrier_lead``. Every packet must be delivered
       whole, with 8 to 20 preamble bits and a filter set in CH_STATUS
       within one of the nearest, and must have left the output 240 samples
       before the next carrier starts. The packets never delivered are
       listed in one line for each channel. Then case ``offset_carrier`` is
       sent in the same way at MAX_BITS 64, with the same checks. Last,
       case ``weak_after_strong`` is sent. MAX_BITS is 40 while the strong
       packets arrive, and each must end at MAX_BITS before its weak packet
       starts, so the channel is armed again inside it. MAX_BITS is then
       128, and every weak packet must be delivered whole with the checks
       of ``carrier_lead``, the filter set only at 40 dB, and must have left
       the output 240 samples before the next strong packet.
     - Bit stream, preamble correlator, the specification's margins
   * - ``register_reset``
     - Started from every register at 1 (``+verilator+rand+reset+1``),
       since the bench never reaches inside the design. A netlist run's own
       start, from ones or random values, follows it and wins. Both resets
       with ``reg_clk_en`` held low from before they assert until after
       they end: the first access answered, CTRL, PAGE and MAX_BITS at 0, 0
       and 2112. Then, with page 1 active, MAX_BITS 200 and case ``gaps``
       decoding, a coefficient write to page 0 cut off by ``reg_rst_n`` low
       for 15.5 ns from 3 ns after its address handshake (no register-clock
       edge inside), and again by ``reg_rst_n`` low for 10 core cycles while
       ``reg_clk_en`` is held low. Each time: no write response, a CTRL read
       accepted once the loader is idle, the reset values, the word read
       back from page 0, page 1 still valid, and the next packet decoded on
       page 1.
     - Register reset alone, resets without a register-clock edge
   * - ``axi``
     - No traffic. Reset values of every register, writes to read-only
       registers (OKAY, ignored), reserved bits, byte strobes on MAX_BITS,
       COEF_COMMIT and coefficient words, unmapped
       addresses (0x01C, the two words after the last CH_STATUS, 0x400,
       0x7FC), enable and swap
       refused without a valid page, write to the active page refused while
       a channel runs, OVERFLOW write-one-to-clear. A read and a write
       presented together (the write first), and a read held behind a write
       response.
     - Registers, error responses, ordering

The queued-bit range follows from the FIFO. It holds 64 entries, bits
arrive in groups of 16, and one entry is kept for the end mark, so a group
is dropped when 48 or more bits wait.

Throughput figure
-----------------

The window runs from the first bit taken on any channel to the last bit
taken on any channel in the ``workload`` run. The figure is the window's
length in core cycles divided by the number of bits that the channel with
the fewest bits took. Bits leave in groups of 16 every 16 symbols, so the
figure is about 40 when the channels keep up with the input.

Results
-------

With the bench of commit 86cb14f, in the whole sign-off run 14 of the run
records: all nine runs pass, together 5.8 s of Verilator wall time, and
``workload`` prints ``cycles_per_bit`` 39.836. Coverage over all runs
passes the 90% line and branch target (98.5% of lines, 97.5% of
branches). The points left uncovered are the saturation branches of the
branch rotator, the matched filter, the serial divider and the phase
update (never reached at the cases' amplitudes), the correlator's return
to search on an unusable ratio, ``test_mode`` of the reset synchronizer,
and four branches of the register file's request arbiter.

The mutants check passes with 27 of 30 caught over all modules and
17 of 20 in control logic. Seven mutants survived the bench of commit
9d7abf5. Channel 2's fault on bit 5 of the CORDIC's negated x survived
because every case kept channel 2's carrier offset small, so the negation
never ran on its lag-16 sum. The fade run now puts channel 2 at -300 kHz,
and that fault fails it (bit 265 of the packet differs from the model's).
We analysed the other six and found no stimulus at the ports that the
specification supports and that tells them apart:

.. list-table::
   :header-rows: 1

   * - Surviving mutant
     - Why no run fails
   * - Port-0 select of channel 2's survivor memory stuck on
     - Port 0 only writes, and its pins load only with a decision, so the
       extra writes repeat the last word at its own address. The one
       effect is a read and a write of the same word in one cycle, which
       the SRAM model only warns about and the bench can't see at the
       ports.
   * - Write enable of channel 2's sample buffer stuck on
     - The same mechanism: each extra write repeats the newest sample. The
       one new word, caught as a flush starts, is written over before any
       read reaches it.
   * - Bit 3 of the serial divider's step count inverted when not starting
     - Equivalent. From the reload value 13 the changed count still takes
       13 busy cycles, and every start reloads it (20,000 random start
       sequences in a scratch simulation).
   * - Bank 0's ``load_ack`` stuck at 0 in the coefficient loader
     - A coefficient access answers 8 core cycles after acceptance in
       place of 6. The interface allows 8, so a tighter bound would not
       come from the specification.
   * - ``disc_valid`` of channel 0's interpolator on the wrong index
     - The extra captures fall after ``disc`` has settled for the symbol,
       so the matched filter takes the same word (measured in the fade,
       workload and overflow runs).
   * - Write-response condition stuck true in the register file
     - The slave reaches that state only after both write valids, which
       AXI requires the master to hold. Only a master that breaks the
       protocol could see a difference, and the interface defines none.

Earlier, on the first complete RTL, ``resets`` failed: channel 2, enabled
again in the gap after packet 4, raised ``bit_sync`` with no preamble sent.
The model did the same: armed in a quiet gap, the flooring of the
correlator's products left a bias in G that passed the ratio test while P
was near 0. The correlator now has a power floor (see the specification,
*Preamble correlator*), and the case generator arms the model in every gap
and fails on a detection away from a preamble.

The netlist runs (gate-level simulation) pass on the synthesised and the
routed netlist of the layout rebuilt from the current RTL (run 13 of the
run records).

Release 1.1
-----------

With the gated RTL, the whole sign-off run 23 passed the bench (12 runs,
39.836 cycles a bit), coverage (98.5% of lines, 97.1% of branches), the
netlist runs and the equivalence proof. The mutants check drew from the
gated RTL and passed with 28 of 30 caught over all modules and 17 of 20 in
control logic. Two mutants were proved equivalent (a CORDIC gate enable
with the channel enable stuck at 1, and one gate's test enable inverted),
and the check set three aside: the survivor memory's port-0 select stuck
on, the flush term of the correlator's capture stuck at 1, and the survivor
memory's step-gate enable stuck at 1. The five survivors are four of the
six above (the divider's step count, ``load_ack``, ``disc_valid`` and the
write response) and the sample buffer's write enable stuck on, which the
table above explains for channel 2.

The correlator's history now holds still in a flush, and entries written
before it stay masked until new samples replace them. No run can see the
history during a flush, so the capture's flush term is covered only by the
comparison of the old and new units at their ports (run 22), not by the
bench. This is a listed weakness of the 1.1 bench.

Release 1.2: four channels
--------------------------

With ``CHANNELS`` at 4 every run drives and checks channel 3 as it does the
others. What each run adds at four channels:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Channel 3 and the four-channel register map
   * - ``workload``
     - A 2,092-bit packet on channel 3 (set 6). The figure takes the window
       over all four channels and the fewest bits of any of them.
   * - ``sets``
     - Sets 7, 2 and 4 on channel 3, each checked on ``bit_index`` and in
       CH_STATUS 3 (0x02C).
   * - ``gaps``
     - Channel 3's packets at the h of set 6, with ``bit_end`` after each.
   * - ``coef``
     - All four channels enabled (CTRL 0xF) while pages are refused and
       swapped.
   * - ``resets``
     - A bit waiting on all four channels at the core reset, CTRL 0xF kept
       through it, CH_STATUS 3 after both resets.
   * - ``disable``
     - Channel 3 undisturbed while channel 1 is disabled, then flushed and
       armed afresh with the others (set 4 in case ``flush``).
   * - ``overflow``
     - Channel 3 ends packets at MAX_BITS and by a held-back ``bit_end``.
       OVERFLOW is read under the mask 0xF.
   * - ``axi``
     - CH_STATUS 3 at 0x02C reads 0 after reset and ignores a write. 0x030
       and 0x034 are the unmapped words after it.
   * - ``fade``
     - Channel 3 at +200 kHz, set 1, 800 bits equal to the model's.
   * - ``preamble``
     - Channel 3's own segments (variants 0 to 4 at five block phases each,
       six packets of variant 5, seven of variant 6, one each of
       variants 7 and 8, the five of variant 9 and the six of variant 10),
       CH_STATUS 3 read after each.
   * - ``noise``
     - Channel 3's own ``low_snr`` packets, counted with the others, and its
       own ``rearm``, ``late_preamble`` and ``carrier_lead`` samples.
   * - ``register_reset``
     - CTRL 0xF before each cut-off write, and channel 3's next packet
       decoded on page 1.

The cases of channels 0 to 2 are the same files as before. At three channels
every run but ``disable``, which gained the flush part, prints what it
printed before the bench took the defines.

Correlator flush
~~~~~~~~~~~~~~~~

The correlator's history holds still in a flush, and entries written before
the flush stay masked until the sample count shows that new samples have
replaced them. The second part of the ``disable`` run checks the masking at
the ports. Each channel is flushed while its history holds a preamble, and
the packet that follows must equal the model's, which arms with an empty
history. The flush case puts every channel at another set than the fade
case, so the bit-exact checks now cover eight pairs of channel and set.

We showed the check failing on a scratch copy of the RTL in which the flush
does not clear the sample count, so the held entries count as known at once.
The bench before this change passed all nine runs on it. With the check, the
``disable`` run fails on every channel at both counts (at three channels,
channel 0 differs from the model at bit 122, channel 2 at bit 138 and
channel 1 at bit 679).

The holding itself stays unseen. A scratch copy in which the history moves
in a flush (the capture's flush term stuck at 1) passes every run at both
counts, because the mask hides whatever the history holds, so only the
clock activity differs. The mutants check draws that change on channel 1 at
three channels. It stayed a survivor in three of our four runs of the check
and was set aside in the other.

Results
~~~~~~~

Sign-off's bench, coverage and mutants checks in the whole sign-off of run
34 (three channels) and run 35 (four channels), on each level's
configuration:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gfsk_demod``, run 34
     - ``gfsk_demod_4ch``, run 35
   * - Runs passed
     - 14 of 14
     - 14 of 14
   * - Verilator time of all runs
     - 13.0 s
     - 22.2 s
   * - ``cycles_per_bit`` (``workload``)
     - 40.023
     - 40.023
   * - Lines, branches covered
     - 98.4%, 97.5%
     - 98.4%, 97.5%
   * - Mutants caught, all modules
     - 27 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 18 of 20

Every channel's first packet of the workload starts 24 symbols, plus two
for each channel number, after the case begins, and the window runs from
the first bit on any channel to the last. Each channel still delivers a
group of 16 bits every 640 cycles, and the figure is 0.077 under the 40.1
target.

The three-channel draw leaves the five survivors of release 1.1 (the
divider's step count, ``load_ack``, ``disc_valid`` on channel 0, the write
response and the sample buffer's write enable), explained above, and the
capture's flush term (runs 34 and 36). The draws of runs 37 and 38 at
three channels catch 28 of 30 and 17 of 20, with the same five survivors.
Run 39's RTL gives another draw, which catches 26 of 30 and 17 of 20. Its
survivors are the divider's step count, ``load_ack``, ``disc_valid`` on
channel 0, the write response, the sample buffer's write enable and the
capture's flush term, all explained above, and one more:

.. list-table::
   :header-rows: 1

   * - Surviving mutant (three channels, run 39)
     - Why no run fails
   * - The channel's clock enable stuck at 1 in the enable of the CORDIC's
       rotation gate, channel 0
     - By a reading of the RTL, not a proof: the gate opens only with
       ``start``, ``turning`` or ``busy``, which run on the channel's gated
       clock and which the flush of a disable clears before the channel's
       gate closes. While the channel's clock enable is low all three are
       low, so the gate stays shut with or without the mutant. Release
       1.1's check proved the same mutant equivalent on another CORDIC
       gate.

Before the ``weak_after_strong`` case had its pairs at 20 dB, that draw also
kept a mutant with bit 14 of channel 1's floor of the wait inverted. At
40 dB the floor is near zero, and the mutant raises it by 16,384, whose
double a weak packet at amplitude 256 to 270 (P of 32,768 to 36,450) still
reaches. At 20 dB the noise adds about 7,800 to the floor, and the mutant's
floor is then above half a weak packet's P, so the pairs at 20 dB fail with
it (the bench check with mutants at commit be53075, 26 of 30 caught).

The four-channel draw is another one, and in runs 35 to 38 these survive (in run 37 the first five, with
27 of 30 and 18 of 20 caught, in run 38 all six, with 26 of 30 and 18 of
20, and in run 39 the first five again, with 27 of 30 and 18 of 20):

.. list-table::
   :header-rows: 1

   * - Surviving mutant (four channels)
     - Why no run fails
   * - Bit 8 of the discriminator inverted in its upper saturation test,
       channel 1
     - Equivalent. The limit 32,768 is a multiple of 512, and inverting bit
       8 keeps the value within its block of 512, so the test never
       changes. The discriminator does saturate in the workload, fade and
       disable runs (up to 60,108 on a scratch probe).
   * - Bit 8 of the branch rotator's lower saturation value inverted,
       channel 0
     - No case drives a branch metric to its lower limit, and coverage
       shows that branch unreached.
   * - ``discarding`` stuck at 0 in the output FIFO's pop, channel 1
     - Equivalent. ``bit_valid`` is low while the FIFO discards, so
       ``load_output`` already allows every pop.
   * - Matched filter's page and set loaded in every cycle but the start,
       channel 1
     - The channel's page and set change only with ``start``, and the first
       coefficient read comes after the cycle that the mutant skips.
   * - Bit 1 of the interpolator's idle cycle count held at 0, channel 3
     - While idle the counter steps through 37, 38 and 39 instead of
       holding 39, so a symbol that waits for its samples may start up to
       two cycles later, with the same samples. The bench does not time bits
       to the cycle.
   * - ``read_in_macro`` set instead of cleared in the sample buffer's
       clear branch, channel 0 (run 35)
     - Not settled. By a reading of the RTL, not by a run: the read that
       appears valid in the cycle after a clear shifts one tap into the
       interpolator's window and counts it, and the next symbol start, which
       comes only after a detection many cycles later, resets the count and
       shifts four new taps in before the first evaluation, so the ports
       should not see it. Run 34's mutants check caught it and run 35's did
       not, and why is not known; no bench run aims at it.

The FIFO, page and idle-count mutants were also put on all four channels of
a scratch copy on the RTL of release 1.2, which passed every run. That copy
was not made again on this RTL.

Preamble correlator
~~~~~~~~~~~~~~~~~~~

The ``preamble`` run fails on the RTL of commit 2d69d93 at both counts. It
stops after 20 errors, so the counts below come from a scratch copy of the
bench without that limit. Variants 0 and 1 deliver 5 preamble bits and set 3
or 4 at the failing phases (17 bits and set 0 or 1 at the others), and the
packets of variants 2 to 4 that fail are never found.

.. list-table::
   :header-rows: 1

   * - Variant
     - Failing at three channels (block phases)
     - Failing at four channels, channel 3
   * - 0, late start with ramps
     - 2 of 16 (9, 11)
     - 1 of 5 (9)
   * - 1, late start without ramps
     - 3 of 16 (8, 9, 11)
     - 0 of 5
   * - 2, ratio dropped with ramps
     - 3 of 16 (12, 13, 14)
     - 1 of 5 (14)
   * - 3, ratio dropped without ramps
     - 4 of 16 (6, 12, 13, 14)
     - 0 of 5
   * - 4, 0xD12C576E
     - 1 of 16 (1)
     - 1 of 5 (1)
   * - 5, carrier lead
     - 16 of 16, set 0 in 14 of them
     - 6 of 6
   * - 6, full amplitude
     - 3 of 18, each two sets away
     - 2 of 7

The whole run takes 593,181 core cycles at three channels and 593,439 at
four in run 39, which makes it the longest run of the bench.

Register reset without a register-clock edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``register_reset`` run fails on the RTL of commit 2d69d93 at both
counts, in each of its three parts, with the same lines::

    ERROR 25357000 axi: read of 0x004 not accepted
    ERROR 174182000 axi: read of 0x004 not accepted
    ERROR 323282000 axi: read of 0x004 not accepted

After the power-up part the register domain keeps its power-up state and
the first access is never answered. After each cut-off write the slave
accepts no read. The reset of both domains with the register clock running
at the start of the next part frees the port again, so every part is seen.
A part stops at its first unanswered access, and the run then ends after
27,865 cycles with 9 errors. A scratch copy with pulses wide enough for
register-clock edges to see them, which this RTL handles, passes the run
(52,064 cycles, 0.5 and 0.6 s at three and four channels), so the checks
after each reset hold where the reset acts. The start from ones is a
Verilator plusarg, and the run was not made in the four-state simulator.

Correlator in noise
~~~~~~~~~~~~~~~~~~~

The ``noise`` run and variant 7 of the ``preamble`` run fail on the RTL of
commit 9e9bf05 at both counts, and the other ten runs pass. The seeds of
the ``low_snr`` and ``rearm`` cases and of variant 7 were picked with the
reference model's correlator, so that each case shows its fault at that
RTL. Their expectations come from the interface and the specification.

At 12 dB the correlator starts some packets late. On channels 0 to 2 four
packets come with 5 or 6 preamble bits, and the one on channel 1 has 8
wrong bits in its access address. Channel 3 delivers no short packet. The
three-channel run finds 11 of 15 packets and counts 38 bit errors in 3,187
bits, and the four-channel run 14 of 20 and 38 in 4,049::

    ERROR 117738000 channel 1: packet 0: access address dc8d5942 not among the first 24 bits, 8 bits wrong at best
    ERROR 117738000 channel 1: packet 0: 5 preamble bits before the access address, expected 8 to 20
    ERROR 545538000 channel 0: packet 2: 6 preamble bits before the access address, expected 8 to 20
    ERROR 759350000 channel 0: packet 3: 6 preamble bits before the access address, expected 8 to 20
    ERROR 759375000 channel 2: packet 3: 6 preamble bits before the access address, expected 8 to 20
    ERROR 1124338000: low_snr: 38 bit errors in 3187 bits, expected at most 2

After an arming inside a packet the warm-up takes its reference power
there, and the wait ends when the packet does. The search then runs on the
noise of the gap, where P (about 1,100 to 1,600) is above the power floor,
and every channel detects a packet on noise. Its first bits come out at
samples 1,114 to 1,194 of the case, before the listed packet's preamble at
1,400. The sink ends it at once, so the listed packet is still found and
delivered whole, and each channel counts two packets. At four channels
channel 3 adds one line of each kind::

    ERROR 1194400000 channel 0: a packet starts at sample 1114, but no new packet has been sent
    ERROR 1195350000 channel 1: a packet starts at sample 1130, but no new packet has been sent
    ERROR 1198363000 channel 2: a packet starts at sample 1178, but no new packet has been sent
    ERROR 1333275000: channel 0: 2 packets delivered in the rearm case, 1 whole, expected its one packet whole
    ERROR 1333275000: channel 1: 2 packets delivered in the rearm case, 1 whole, expected its one packet whole
    ERROR 1333275000: channel 2: 2 packets delivered in the rearm case, 1 whole, expected its one packet whole

In variant 7 a noise block ends the wait before the burst. Block 24
(addresses 384 to 399) is the first above the threshold, and block 25
completes the detection and opens the window. The window's first lag-8 and
lag-16 products reach samples from before the preamble, and every channel
selects set 7 where h 0.53 is nearest set 5. In the model the ratio is
3,635 to 3,641 on these samples, and a window one block later gives set 5
or 6. At four channels channel 3 adds one line::

    ERROR 5679120000: channel 0: packet 38 (variant 7, block phase 1) selected filter set 7, expected 4 to 6
    ERROR 5679195000: channel 1: packet 38 (variant 7, block phase 1) selected filter set 7, expected 4 to 6
    ERROR 5679270000: channel 2: packet 38 (variant 7, block phase 1) selected filter set 7, expected 4 to 6

The ``noise`` run takes 106,661 core cycles at three channels and 106,662
at four, 1.1 s and 1.8 s of Verilator time. Variant 7 lengthens the
``preamble`` run from 442,771 to 454,341 cycles. In the sign-off bench
check the twelve runs took 13.9 s at three channels and 18.7 s at four.
The bench now has the twelve runs that sign-off allows, so a further run
must join one of them.

On the RTL of this commit all twelve runs pass at both counts: every
packet of the ``low_snr`` case that is found has 8 to 20 preamble bits, and
no packet comes from the gap of the ``rearm`` case. Variants 8 and 9 were added for a
surviving mutant of the edge search, which misses the confirmation at the
second alternating block beyond a bridged one, at one distance from the
detection that the mutant's report does not name. Variant 8 covers a miss
at distance 5 (and 6 on channel 2), variant 9 at 2, 3, 4, 6 and 7; a miss at
distance 0 or 1 cannot follow a bridged block. The packets were drawn with
the model's channel so that the model decodes each without error and
selects a set within one of the nearest, while with the miss the window
falls into the access address and the set, or the start, is out of
bounds. Variant 10 was added for a surviving mutant at four channels that
holds the edge search's power test at 1. The mutated netlist shows that it
acts at distance 7, the history's last entry, where the edge then moves one
block earlier; the three 12 dB packets fail with it (21 preamble bits, and
set 7 where 3 to 5 and 4 to 6 are allowed), and its bench run was made again
on the new case. The first three cover the same test at 2, 3 and 4, and
variant 9 at 5 and 6.

Search after the power rise
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``late_preamble`` part of the ``noise`` run fails on the RTL of commit
a0f4249, whose search runs on until it detects. Every channel finds the
preamble inside the first burst and delivers that packet before the listed
one, which then still comes whole::

    ERROR 1407313000 channel 2: a packet starts at sample 1178, but no new packet has been sent
    ERROR 1443688000: channel 0: a packet delivered from the first burst of the late_preamble case
    ERROR 1565088000: channel 0: 2 packets delivered in the late_preamble case, 1 whole, expected one whole

The run gives 9 errors at three channels, three of each kind. With the
search held to SEARCH_BLOCKS block ends after the last doubling of P, the
part passes at both counts. It adds 18,545 core cycles at three channels
and 18,550 at four, so the run takes 125,206 and 125,212. The four-channel
run on the older RTL was not made.

Carrier before the preamble
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``carrier_lead`` part of the ``noise`` run fails on the correlator of
commit df33385 at both counts, and the other eleven runs pass. Every packet
that is found comes whole, with its preamble bits and filter set within
bounds, and each channel loses the packets behind leads of 24 symbols or
more::

    ERROR 2674463000: channel 0: 5 of 9 carrier_lead packets never delivered: 4 (lead 24 symbols), 5 (lead 27 symbols), 6 (lead 31 symbols), 7 (lead 35 symbols), 8 (lead 39 symbols)

Channels 1 and 2 give the same line, and channel 3 of the four-channel run
also loses packet 3 (lead 22 symbols), so 15 of 27 packets are lost at
three channels and 21 of 36 at four. Channel 1's packet 4 is among them.

The carrier's onset doubles P and starts the search. P is a leaky sum that
goes on rising for some blocks, so in the reference model the last doubling
comes 2 to 5 blocks after the onset, depending on the onset's place in its
block. The carrier does not alternate, so no block is above the threshold
before the preamble, and the search ends SEARCH_BLOCKS block ends after the
last doubling, 13 to 16 blocks after the onset. The detection comes 3.5 to
5.5 blocks after the preamble starts. The preamble does not double P again,
so once the search has ended the channel waits through the whole packet and
searches again only at the next carrier. Armed at 16 block phases before
each carrier of the case, the model finds every packet behind a lead of up
to 19 symbols, those behind 22 symbols at 3 to 8 phases, those behind 24
symbols at 2 or 3, and none behind a longer lead.

A copy of the reference model whose search runs for 30 blocks decodes every
packet of the case with 14 to 16 preamble bits, no bit error and a set
within one of the nearest, so the case asks nothing beyond a search that
outlasts the carrier. The part adds 88,750 core cycles at both counts, so
the run takes 213,956 cycles at three channels and 213,962 at four, 2.3 s
and 2.8 s of Verilator time. In the sign-off bench check the twelve runs
took 16.3 s at three channels and 20.3 s at four.

With the carrier test of commit 3f3c4ea (a block of unmodulated carrier
restarts the search count, see the specification, *Preamble correlator*)
the part passes at both counts, every packet delivered whole within the
checks above, in the bench check runs of commit 3f3c4ea and in the whole
sign-off of run 38, where the ``noise`` run took 213,977 core cycles at
three channels. It passes in run 39 as well.

Carrier far off the channel, and a weak packet after a strong one
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``offset_carrier`` and ``weak_after_strong`` parts of the ``noise``
run fail on the correlator of commit 9c3aa1c at both counts, and the other
eleven runs pass. Every packet that is found comes whole within the
checks, and every strong packet ends at MAX_BITS before its weak packet
starts. At three channels the run gives these lines, and at four channels
channel 3 adds one of each kind::

    ERROR 3717775000: channel 0: 8 of 9 offset_carrier packets never delivered: 1 (lead 20 symbols, -240 kHz), 2 (lead 23 symbols, +270 kHz), 3 (lead 25 symbols, -240 kHz), 4 (lead 28 symbols, +230 kHz), 5 (lead 30 symbols, -275 kHz), 6 (lead 33 symbols, -195 kHz), 7 (lead 36 symbols, -190 kHz), 8 (lead 39 symbols, +245 kHz)
    ERROR 3717775000: channel 1: 6 of 9 offset_carrier packets never delivered: 3 (lead 25 symbols, +205 kHz), 4 (lead 28 symbols, -270 kHz), 5 (lead 30 symbols, +280 kHz), 6 (lead 33 symbols, +275 kHz), 7 (lead 36 symbols, +295 kHz), 8 (lead 39 symbols, +225 kHz)
    ERROR 3717775000: channel 2: 6 of 9 offset_carrier packets never delivered: 3 (lead 25 symbols, -260 kHz), 4 (lead 28 symbols, -255 kHz), 5 (lead 30 symbols, +205 kHz), 6 (lead 33 symbols, -275 kHz), 7 (lead 36 symbols, +220 kHz), 8 (lead 39 symbols, -280 kHz)
    ERROR 5879775000: channel 0: 6 of 6 weak packets of the weak_after_strong case never delivered: 1 (84 samples after strong packet 0, 5.1 dB below it), 3 (84 samples after strong packet 2, 4.8 dB below it), 5 (89 samples after strong packet 4, 5.1 dB below it), 7 (84 samples after strong packet 6, 5.1 dB below it), 9 (83 samples after strong packet 8, 4.9 dB below it), 11 (87 samples after strong packet 10, 5.1 dB below it)

Channels 1 and 2 lose every weak packet as channel 0 does.

.. list-table::
   :header-rows: 1

   * - Packets lost on the RTL of commit 9c3aa1c
     - Three channels
     - Four channels
   * - ``offset_carrier``
     - 20 of 27
     - 28 of 36 (channel 3 loses packets 1 to 8)
   * - ``weak_after_strong``, weak packets
     - 18 of 18
     - 24 of 24

Packet 0, behind 12 symbols of carrier, is found on every channel, and
packets 1 and 2 (20 and 23 symbols) on channels 1 and 2. The carrier test
of that correlator took Re(F), which a carrier more than about 160 kHz off
turns below P/2, so its blocks did not restart the search count, and the
search ended before a preamble that starts more than about 20 symbols
after the carrier's onset. The named packet 4 of channel 0 is among the
lost ones.

After MAX_BITS ends a strong packet, the channel is armed inside it. That
correlator's wait lowered its reference to the leaky P alone, which loses
only a quarter a block, so 5 blocks after the strong packet it still held
about a quarter of the strong packet's power. The weak packet settles at
0.29 to 0.34 of that power, which never doubled the reference, so the wait
went on until the next strong packet.

With the correlator of commit 5a62a07 (the carrier test on ``|F|`` and the
wait's reference lowered to 12 times the block's own power, see the
specification, *Preamble correlator*) both parts pass at both counts in
the bench check runs of that commit. Its first bench check at three
channels failed on seven filter sets of channels 1 and 2, because the
``offset_carrier`` part read every channel's CH_STATUS once channel 0 had
reached its checkpoint, and channel 0's packets 4 to 8 come up to 742
samples after the other channels', so those channels had found their next
packet. The part now checks each channel at its own checkpoint.

On the RTL of commit 9c3aa1c the two parts added 256,404 core cycles at
three channels. On the mended RTL, in run 39's sign-off, the ``noise`` run
takes 471,021 cycles at three channels and 471,437 at four (5.0 s of
Verilator time at three), and the twelve runs 18.3 s at three channels.
These runs were made in Verilator only, not in the four-state simulator.
