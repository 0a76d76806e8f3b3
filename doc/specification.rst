GFSK trellis demodulator: specification
========================================

The block demodulates three Bluetooth LE 2M channels at once for a gateway
radio SoC. Each channel takes complex samples from the channelizer at
16 MS/s, finds the preamble, estimates the modulation index and the timing,
and decodes the packet coherently with a 16-state trellis that tracks the
carrier phase on every survivor. It delivers one bit every 40 core cycles on
a valid/ready stream. Two coefficient banks, an AXI4-Lite register file and
a coefficient loader are shared by the channels.

The top module and sign-off level are ``gfsk_demod``. It is built in sky130
(sky130_fd_sc_hd) for an 80 MHz core clock and signed off flat. The channel
count is the parameter ``NUM_CHANNELS``. The RTL elaborates for 2 to 4
channels, and the product is built with 3, which gives eight SRAM macros.
The four-channel derivative ``gfsk_demod_4ch`` is built with 4 (see
*Four-channel derivative* below).

The port and register behaviour that a user of the block sees is specified
in the interface document (*GFSK trellis demodulator: interface*). This
document covers the units, their formats and schedules, the clocks, resets
and modes, and the floorplan.

Units and data flow
-------------------

Every channel holds six units in its wrapper ``demod_channel``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work per symbol (40 cycles)
   * - Sample buffer
     - ``sample_buffer``
     - Writes each sample into a 512x32 SRAM, one sample a word. Reads
       interpolator taps through the second port.
   * - Farrow interpolator
     - ``farrow_interpolator``
     - Reads 11 samples and produces 8 cubic interpolations at the
       fractional delay mu. Keeps the symbol position and applies the timing
       error.
   * - Preamble correlator
     - ``preamble_correlator``
     - Works on the live samples. Detects the preamble, estimates the
       modulation index and selects a filter set, and gives the start
       address, the initial mu and the initial frequency offset.
   * - Matched-filter bank
     - ``matched_filter_bank``
     - Correlates the 8 interpolated samples with 8 complex waveforms of
       8 taps, reading 32 coefficient words from its bank port.
   * - Trellis
     - ``trellis``
     - 16-state add-compare-select in one cycle, per-survivor phase and
       frequency, four time-shared rotators, timing error.
   * - Survivor memory
     - ``survivor_memory``
     - Writes 16 decisions a symbol into a 256x32 SRAM, traces back 64
       steps every 16 symbols, reorders the bits and queues them in the
       output FIFO.

Samples arrive at one every 5 cycles. The decode path processes one symbol
(8 samples) every 40 cycles, so it runs at exactly the input rate with a
constant lag behind the write pointer. No unit stalls the one before it:
each accepts one symbol in any 40 cycles.

A channel is in one of three states.

* ``SEARCH``: the correlator examines the live samples. The decode path is
  idle.
* ``DECODE``: the decode path runs from the start address that the
  correlator gave, and bits are delivered.
* ``FLUSH``: the decode path, the survivor memory and the FIFO are cleared
  over a fixed number of cycles, after which the channel returns to
  ``SEARCH``, or to idle when it is disabled.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Input sample
     - I and Q, 10-bit two's complement. Nominal magnitude 256 to 480.
   * - Sample buffer word
     - I in bits 9:0, Q in bits 19:10, bits 31:20 zero.
   * - Fractional delay mu
     - 8-bit unsigned fraction of a sample. The position accumulator keeps
       8 more fraction bits.
   * - Interpolated sample y
     - I and Q, 12-bit two's complement, 1.5 times the input scale.
   * - Boundary discriminator q
     - 16-bit two's complement, saturated.
   * - Coefficient word
     - Two taps: bits 7:0 I and 15:8 Q of tap 2j, bits 23:16 I and 31:24 Q
       of tap 2j+1, each 8-bit two's complement with 127 = 1.0.
   * - Coefficient address
     - page (1 bit), set (3), waveform (3), tap pair j (2): 9 bits.
   * - Filter output z
     - I and Q, 16-bit two's complement, saturated.
   * - Phase
     - 12-bit unsigned, 4096 = one turn, wrapping.
   * - Survivor frequency
     - 16-bit two's complement, in 1/16 of a phase unit per symbol
       (65536 = one turn per symbol), saturated.
   * - Sine and cosine
     - 10-bit two's complement, 511 = 1.0.
   * - Branch metric
     - 14-bit two's complement, saturated.
   * - Phase error e
     - 14-bit two's complement, saturated.
   * - Path metric
     - 18-bit, compared modulo 2^18.
   * - Timing error
     - 12-bit two's complement, the signed discriminator clipped.

Every right shift in this document is arithmetic and rounds towards minus
infinity (``>>>``). Saturation clips to the most positive or most negative
value of the stated width. No other rounding is used.

The algorithm's constants (phase steps of each set, sine table, loop gains,
correlator thresholds and scalings) are generated by the reference model into
the package ``gfsk_demod_tables_pkg``, so that the model and the RTL use the
same numbers.

Waveforms and the trellis
-------------------------

The transmitter is GFSK with BT = 0.5 and modulation index h, and a 1 bit
is a positive frequency deviation. The phase change over one symbol depends
on the symbol's own bit and on its two neighbours, because the Gaussian pulse
spreads into them (79% of a symbol's phase change falls in its own symbol,
10.6% in each neighbour and under 10^-5 further out). The matched-filter
waveform of symbol k is therefore one of eight, indexed by
w = 4 b[k-1] + 2 b[k] + b[k+1], and starts at phase 0. Its phase at the end
of the symbol is the phase step Δ(set, w).

The eight filter sets are designed for h = 0.43, 0.45, ..., 0.57 (set 0 to
7). Each set holds the 8 waveforms, sampled at t = kT + mT/8 (m = 0 to 7),
as conjugated taps c[w,m] = round(127 · exp(-j θ_w(mT/8))). The phase steps
are Δ(set, w) = round(θ_w(T) · 4096 / 2π) modulo 4096.

Matched filter. For each waveform, with y[m] the 8 interpolated samples of
the symbol::

    z[w] = sat16((Σ_m y[m] · c[w,m]) >>> MF_SHIFT)

computed separately for I and Q (z_i = Σ y_i c_i - y_q c_q,
z_q = Σ y_i c_q + y_q c_i, each sum exact before the shift). The
matched-filter bank passes q[k] on unchanged as ``z_disc``.

Trellis. The state after step k is the last four bits (b[k-3], b[k-2],
b[k-1], b[k]), with b[k] as bit 0. Step k+1 uses the filter outputs of
symbol k and hypothesises b[k+1]. The branch from state s with new bit b
ends in state s' = {s[2:0], b} and uses waveform w = {s[1:0], b}. Each new
state has two predecessors, {0, s'[3:1]} and {1, s'[3:1]}, and the decision
bit is the leading bit of the chosen one.

For each old state s the sine and cosine come from the table entry
i = φ[11:4] of its survivor phase φ: sin = SINE_TABLE[i] and
cos = SINE_TABLE[(i + 64) mod 256]. For each of the 32 branches::

    re = z_i[w] · cos + z_q[w] · sin
    im = z_q[w] · cos - z_i[w] · sin
    BM = sat14(re >>> BM_SHIFT)
    e  = sat14(im >>> ERR_SHIFT)

The add-compare-select forms, for each new state, the two candidates
(M[p] + BM) modulo 2^18, one for each predecessor p. It takes the one with
the leading bit 1 when the difference (candidate of 1 - candidate of 0),
read as a signed 18-bit number, is greater than zero, and the one with the
leading bit 0 otherwise. Path metrics are never normalised. The new state
then takes the chosen branch's phase and frequency update::

    φ' = (φ + Δ(set, w) + (f >>> 4) + (e >>> KP_SHIFT)) mod 4096
    f' = sat16(f + (e >>> KI_SHIFT))

where φ and f are the chosen predecessor's and w and e those of the chosen
branch. The best state is the lowest-numbered state among those with the
largest new path metric, comparing modulo 2^18 as above.

At the start of a packet the path metrics are zero, state s takes the phase
256 s (sixteen carrier-phase hypotheses, so no phase estimate is needed),
and every state takes the correlator's frequency estimate. The wrong
hypotheses lose during the preamble. The bits of the packet are read from
the survivor path: bit j (j = 1, 2, ...) is bit 0 of the state after step j,
so the first bit delivered is that of the second decoded symbol.

Timing error. The interpolator passes, with each symbol, the discriminator
q[k] = sat16((y_q[k,1] · y_i[k-1,7] - y_i[k,1] · y_q[k-1,7]) >>> DISC_SHIFT),
which is Im(y[k,1] · conj(y[k-1,7])), a centred frequency estimate at the
boundary between symbols k-1 and k. For the first symbol of a packet,
y[k-1,7] is taken as zero. After step k+1 the trellis takes the best
state's bits b[k] (bit 1) and b[k-1] (bit 2). The timing error is
sat12(q[k]) when b[k] = 1 and b[k-1] = 0, sat12(-q[k]) when b[k] = 0 and
b[k-1] = 1, and zero when they are equal. A positive value means that the
symbols are sampled late.

The 12-cycle phase loop
~~~~~~~~~~~~~~~~~~~~~~~

The add-compare-select of one step and the branch metrics of the next form
a loop through the survivor phases. We close it in 12 cycles. The phase
update takes a single cycle, and the sine and cosine lookup is shared in
time with the rotators, so that only four table reads are built instead of
32.

A step starts in the cycle in which ``z_valid`` is high (cycle 0 below).
The 32 branches are taken in eight groups. Group g (0 to 7) holds the four
branches of old states 2g and 2g+1, and rotator r (0 to 3) takes the branch
of old state 2g + r/2 with new bit r mod 2, whose waveform is
4 (g mod 2) + r. Each rotator therefore chooses between two filter outputs.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - g + 1
     - Sine and cosine of the phases of states 2g and 2g+1, registered.
   * - g + 2
     - Four rotators multiply and add. ``re`` and ``im`` are registered at
       26 bits, which holds them exactly because the sine table stays
       within ±511. For the same reason ``im >>> ERR_SHIFT`` always fits
       14 bits and e needs no saturation.
   * - g + 3
     - Shift and saturation to BM and e. The group is shifted into the
       branch store.
   * - 11
     - Add-compare-select of all 16 states. Path metrics and decisions are
       registered.
   * - 12
     - Phase and frequency update of all 16 states. First level of the
       best-state search (16 to 4).
   * - 13
     - Second level of the best-state search (4 to 1).
   * - 14
     - ``decision_valid`` is high with ``decisions`` and ``best_state``.
       The timing error is formed.
   * - 15
     - ``timing_valid`` is high with ``timing_error``.

Counted from the add-compare-select, the new phases are registered at the
end of cycle 1. A step whose ``z_valid`` came in cycle 1 would look them up
from cycle 2 and fill the branch store by the end of cycle 11, and its
add-compare-select would run in cycle 12. The phase loop alone would
therefore allow a step every 12 cycles. In the channel ``z_valid`` comes
every 40 cycles.

The trellis keeps no copy of its inputs. It reads ``z_i`` and ``z_q`` in
cycles 2 to 9 and ``z_disc`` in cycle 14. The matched-filter bank must hold
them from ``z_valid`` until its next ``z_valid``, which must come at least
15 cycles later. ``clear`` and ``start`` empty the pipeline, and a step
that they cut short gives no outputs.

Interpolator
------------

The Farrow structure evaluates the cubic Lagrange interpolator through the
four samples x[n-1], x[n], x[n+1], x[n+2] at x[n + mu]. We keep its
coefficients at six times their value, so that no division is needed, and
take one more factor of 1.5 into the output scale::

    c3 = (x[n+2] - x[n-1]) + 3 (x[n] - x[n+1])
    c2 = 3 (x[n+1] + x[n-1]) - 6 x[n]
    c1 = 6 x[n+1] - x[n+2] - 3 x[n] - 2 x[n-1]
    c0 = 6 x[n]
    v  = ((c3 · mu) >>> 8) + c2
    v  = ((v · mu) >>> 8) + c1
    v  = ((v · mu) >>> 8) + c0
    y  = v >>> 2

with mu the 8-bit unsigned fractional delay. The coefficients fit in 14 bits
and y in 11, so no step saturates, and I and Q are computed alike.

A symbol starting at sample position p = n + mu produces y[k,m] at
n + m + mu for m = 0 to 7, which needs the 11 samples n-1 to n+9. The
position is held as a 9-bit sample address and a 16-bit fraction, of which
mu is the upper 8 bits. At ``start`` the address is ``start_addr``, the
fraction is ``start_mu`` · 256 and the previous y[k-1,7] is cleared. After
each symbol the position advances by 8 samples. Each timing error e_t
subtracts (e_t >>> KT_SHIFT) from the position (in 1/65536 sample, with the
address wrapping modulo 512) before the next symbol starts.

In the channel, the timing error of the step that used symbol k reaches the
interpolator after it has started symbol k+1 and before it starts symbol
k+2, so that it moves the start of symbol k+2. The reference model uses
this latency.

Preamble correlator
-------------------

The LE 2M preamble is 16 alternating bits. Over one symbol its phase rises
or falls by about 0.58 πh, so the phase change measured across 8 samples
alternates in sign with a period of two symbols (16 samples). The correlator
measures the strength of this alternation against the signal power to
estimate h, its position to find the symbol boundaries, and the phase turned
over two symbols to find the carrier offset. It sees each live sample once,
with the buffer address that the sample is written to.

Per live sample. The correlator keeps the 16 previous live samples, all zero
after arming. With x[n] the new sample and every product shifted by
CORR_PRODUCT_SHIFT::

    u[n] = (x[n] · conj(x[n-8]))  >>> CORR_PRODUCT_SHIFT
    v[n] = u[n] - u[n-8]           (u[n-8] from x[n-8] and x[n-16])
    l[n] = (x[n] · conj(x[n-16])) >>> CORR_PRODUCT_SHIFT
    p[n] = (x_i[n]^2 + x_q[n]^2)  >>> CORR_PRODUCT_SHIFT
    g[n] = v[n] · (c - j s),  c = W[k], s = W[(k + 12) mod 16]

where the real and imaginary parts of each product are shifted separately
(u_re = (x_i x'_i + x_q x'_q) >>> 7, u_im = (x_q x'_i - x_i x'_q) >>> 7),
k is bits 3:0 of the sample's address and W = ``CORR_WEIGHT_TABLE``, which
holds round(16 cos(2πk/16)). The sample address is 0 for the first sample
after each arming and counts every sample modulo 512. Taking u[n] - u[n-8] removes the mean of u, so
that partial blocks at the ends of the preamble do not leak into G.

Block sums. A block is the 16 samples with address bits 3:0 from 0 to 15.
The correlator keeps five leaky sums for detection: G (complex, from g), F
(complex, from l) and P (from p). At the sample with address bits 3:0 equal
to 0, each sum S first becomes S - (S >>> CORR_LEAK_SHIFT), and then every
sample adds its terms. For the edge search and the estimate it also keeps
plain sums of g, l and p over the current block alone (block G, block F and
block P), which start again at each block's first sample. The sums never
overflow at these widths: G 26 bits, F 21 bits, both signed, and P 20 bits
unsigned. The sums run from arming on.

Detection. At the end of each block (the sample with address bits 3:0
equal to 15, after its terms are added) the correlator forms
``|G| ≈ max(|G_re|, |G_im|) + (min(|G_re|, |G_im|) >>> 1)``. The block is above
the threshold when ``|G|`` > (P · DETECT_FACTOR) >>> DETECT_SHIFT and P is at
least DETECT_POWER_MIN.

The first WARMUP_BLOCKS block ends after arming never count, and the last
of them stores P + (P >>> 1) as the reference power. P is a leaky sum that
starts at zero, so after four blocks it holds only 175/256 of its settled
value, and a reference of P alone would let steady noise double it. The
search then waits until a block end at which P is at least twice the
reference and at least DETECT_POWER_MIN, and block P << CORR_LEAK_SHIFT is
at least P, so that P is not falling. It stores P as the reference and
counts blocks from the next block end on. Every other block end of the
wait lowers the reference to P or to block P · WAIT_FLOOR_FACTOR,
whichever is less, where that is below it. A channel armed inside a packet
therefore waits for the packet to end and the next one to arrive, and one
armed in a gap goes on as soon as the next packet's power arrives. Block
ends count for detection from the sixth after arming, so a burst (ramp and
carrier included) that starts 64 samples or more after arming is searched
in full.

After a packet P keeps a tail that loses only a quarter a block, while
block P falls to the noise in the first block without the packet. The
reference therefore drops to three times the noise's settled P at once,
and a packet that follows, however much weaker, doubles it. The tail's own
blocks fall short of their share of P, so the tail never ends the wait.
With WAIT_FLOOR_FACTOR = 12, a block of noise would need a sixth of its
mean power to take the reference below half of the noise's P, which 16
samples of noise practically never give.

The search runs for SEARCH_BLOCKS block ends from the last doubling of P
or the last carrier block. A block end of the search at which P is again at
least twice the reference stores P as the reference and starts the count
again, so the ramp and the first blocks of a packet that arrives during a
search restart it. A carrier block is one whose sums at its end have
``|G|`` < CARRIER_G_FACTOR · P and ``|F|`` ≥ P >>> CARRIER_F_SHIFT, with ``|F|``
formed from F as ``|G|`` is from G, and it also starts the count again. An
unmodulated carrier gives ``|F|`` close to P at any offset, since the offset
only turns F (by 83 degrees at 230 kHz), and almost no G, so every block of
a carrier lead restarts the count, however long the lead is. The preamble
gives a large G, so it does not hold the count. A run of equal bits is a
tone as well, and a long one in the payload can restart the count (see
*Margins*). When none of the
SEARCH_BLOCKS block ends completes a detection, the last one stores P as
the reference, the count of blocks above the threshold is cleared, and the
search waits again as above. SEARCH_BLOCKS = 11 covers up to 4 blocks from
the rise of P or the carrier's end to the preamble's first alternating
block, and the 7 blocks that the edge search reaches back from a
detection, beyond which it could no longer find the preamble's edge. A
preamble that the search misses at low Eb/N0 therefore leaves the channel
waiting for the next packet, and an alternating run in the payload after
it is not taken for a preamble.

The carrier test uses the leaky sums, since a single block's F and G at
20 dB pass and fail it at random.

The power floor DETECT_POWER_MIN = 1024 keeps a quiet input from
detecting. In a gap at 40 dB the noise gives P of about 5 to 90, and the
flooring of each product by CORR_PRODUCT_SHIFT then leaves a bias in G of
the same size, which passes the ratio test in most armings. A preamble at
the least amplitude of the input range (256) gives P of about 14,000 at
the first block that can detect, so the floor costs no detection there; it
stands for an input amplitude of about 45 in steady state. The floor also
holds the wait, since P of 5 to 90 in a quiet gap doubles often, and a
search started there could end in the ramp of the next packet and miss it.

Edge search. At each block end the correlator keeps, for the last
EDGE_HISTORY blocks, block P >>> EDGE_POWER_SHIFT and two flags: the block
alternates when ``|block G|`` ≥ block P << EDGE_G_SHIFT, and it is weak when
``|block G|`` ≥ block P << EDGE_BRIDGE_SHIFT, with ``|block G|`` formed as ``|G|`` is
for detection. Arming clears these entries. When DETECT_BLOCKS block ends
in a row are above, the block that completes the detection (D) looks back
from itself for the preamble's edge. A block counts when it alternates and
16 times its kept power is at least EDGE_POWER_FACTOR times the sum of the
kept powers of D and the block before D. The search stops at the first block
that does not count, but one weak block can be bridged, and the edge moves
beyond it only when EDGE_CONFIRM_BLOCKS counting blocks in a row follow.
The edge block E is the earliest counting block reached, or D itself.

The preamble alternates in every block, and its power is steady. The noise
and ramp before a burst fall short of the power, and a carrier lead has
full power but no alternation, so the search stops at the preamble's first
blocks. Its edge does not depend on when the detection came, which comes
later as the Eb/N0 falls. The bridge lets a block that noise weakens pass
inside the preamble. An abrupt carrier onset also looks like alternation,
but it is a single block beyond the carrier, which the confirmation rule
leaves out.

Estimate window. The window holds ESTIMATE_BLOCKS blocks from block
E + WINDOW_OFFSET on. Where that block already lies behind D, the window
takes D's block sums and those of the blocks before it back to E +
WINDOW_OFFSET, or back to the last WINDOW_HISTORY blocks where it lies
further back. The correlator keeps the block G and block F of the last
WINDOW_HISTORY blocks of the search for this. They shift at each block end
of the wait and the search and hold still from D on. Later blocks are added
as they end, after any blocks between D and E + WINDOW_OFFSET have passed.
D and each block end of the window store P as the new reference. With the
window three blocks after the edge block, the terms that l[n] and g[n] take
from before the preamble (16 samples back) stay out of it, and the preamble
still holds the whole window when the edge is found up to one block late.

Estimate. One serial CORDIC and one serial divider are shared:

1. CORDIC vectoring of G gives angle_G and mag_G, then of F gives angle_F
   and mag_F. Angles are 16-bit, 65536 = one turn. A vector (x, y) with
   x < 0 is first negated, with the angle starting at 32768 (otherwise 0).
   Then, for i = 0 to CORDIC_ITERATIONS - 1: when y ≥ 0,
   (x, y) becomes (x + (y >>> i), y - (x >>> i)) and the angle grows by
   ``CORDIC_ANGLE_TABLE`` entry i, otherwise (x - (y >>> i), y + (x >>> i))
   and the angle falls by it, modulo 65536. The magnitude is the final x.
   Both updates use the values before the step. x needs 2 bits more than
   its input.
2. The divider gives the ratio R = floor(mag_G · 2^RATIO_SHIFT / mag_F),
   clipped to RATIO_WIDTH bits (R is the largest value when mag_F is 0).
3. When R < RATIO_MIN or R ≥ RATIO_MAX the estimate is dropped. The
   count of blocks above the threshold is cleared, the sums and samples
   are kept, and the search waits as after the warm-up. A dropped
   estimate therefore never leads to a detection inside the packet that it
   came from, or in the noise after it.
4. The set index is the number of entries of ``SET_THRESHOLD_TABLE`` that
   are less than or equal to R.
5. The carrier offset is f = angle_F >>> 1 (angle_F read as signed), the
   phase turned in one symbol, which is ``freq_init`` in the survivor
   frequency format.
6. The boundary is b = (f - angle_G + TIMING_OFFSET) mod 65536, a position
   in 1/65536 of 16 samples. The start, in 1/256 sample, is
   s = (E's first address - START_BACK) · 256 + (b >>> 4). ``start_addr``
   is bits 16:8 of s modulo 512 and ``start_mu`` bits 7:0.

``found`` pulses once with the set index, ``start_addr``, ``start_mu`` and
``freq_init``, within 80 cycles of the block end that completed the window.
The correlator then stays idle until it is armed again. Arming clears the
samples, the leaky sums and the counts. The block sums start again at the
first sample after arming, whose address is 0.

The thresholds of ``SET_THRESHOLD_TABLE`` are the ratios at the boundaries
between sets (h = 0.44, 0.46, ..., 0.56), taken from noise-free runs of the
model. The start chosen this way is a boundary before a 0 symbol. In the
correlator's sweep of the margins below it lies between 2 symbols before
and 4 symbols after the preamble's start at 20 to 40 dB, and 99% of the
starts at 12 and 14 dB lie between 2.1 before and 6.9 after it. ``found``
comes at most 17 symbols after the start, so the decode path starts with a
lag of at most 136 samples behind the write pointer, well inside the
512-sample buffer.

Survivor memory and output
--------------------------

Each step writes its 16 decisions, two steps a 32-bit word. Every 16 steps
a traceback starts from the best state of the newest step, follows 64 steps
back and delivers the oldest 16 bits of the path in order. The read
addresses of a traceback are a fixed sequence of words, newest first, so
they never depend on the read data. The traceback therefore reads one word
(two steps) a cycle, and the state update that selects a decision bit runs
on the data side of the macro. A read never meets a write of the same word.
The output FIFO holds 64 entries. An entry is either a bit, with the
filter-set index of its packet, or an end-of-packet mark.

Coefficient banks and loader
----------------------------

Each bank is a 512x32 SRAM holding two pages of 256 words (8 sets of 32).
Both banks hold the same data. Bank A's port 0 serves channel 0 and the
loader, its port 1 channel 1. Bank B's port 0 serves channel 2 and the
loader, and its port 1 channel 3 when ``NUM_CHANNELS`` is 4. A channel's
filter reads 32 of the 40 cycles of a symbol. The loader writes a word into
a bank in a cycle in which the channel on that port 0 does not read, and
completes the write only when both banks hold it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - port ``clk``
     - 12.5 ns
     - ``func``
   * - ``reg_clk``
     - output of the register-clock gate ``u_reg_clock_gate``, one high
       phase of ``core_clk`` in two periods
     - 25 ns
     - ``func``
   * - ``scan_clk``
     - port ``clk``
     - 40 ns
     - ``shift``

The register clock is the core clock gated by the SoC's strobe
``reg_clk_en`` in the kit's latch-based gate (sdlclkp), so both clocks come
from one tree root and every path between them is timed as synchronous. A
register-clock edge is a core-clock edge, which lets the register file and
the core exchange data without synchronisers.

Each channel has its own gate on the core clock, opened while the channel
is enabled or flushing. The output FIFO, the output handshake registers and
the channel control stay on the free-running clock, so a disabled channel
still drives steady outputs. The coefficient banks are on the free-running
clock.

Resets. ``rst_n`` resets the core domain (channels, loader, bank control,
core copies and page flags). It is asserted asynchronously and released
through a two-stage synchroniser on the core clock. ``reg_rst_n`` resets the
register domain synchronously. It clears only the first stage of a
three-stage synchroniser on the register clock, whose output resets every
register-domain flop from the third edge after ``reg_rst_n`` falls, however
short the pulse, to the third edge after it rises. A two-stage synchroniser
with asynchronous assertion holds the AXI handshake outputs low from the
moment ``reg_rst_n`` asserts until the slave has taken that reset.

Signals between the two reset domains change only on clock edges. The
register file reads ``core_ready`` and the core's status through flops
without asynchronous reset, one core cycle behind the core, and the core
reads only register-domain flops, which no reset changes between edges. The
project's reset-crossing check holds the synthesised netlist to this, since
sign-off's crossing check does not judge reset domains. The core copies of
CTRL, PAGE and MAX_BITS follow the registers on every core cycle and are
reset by ``rst_n`` alone, so either reset alone leaves the two sides
consistent within a few cycles of its end (see the interface document,
*Resets*).

Modes. ``func`` holds ``test_mode`` and ``scan_en`` low. ``shift`` holds
``test_mode`` high, which opens every clock gate and bypasses the reset
synchronisers, and shifts eight scan chains (``scan_in[7:0]`` to
``scan_out[7:0]``) on ``scan_clk``. Every flop is a scan flop. The chains
are stitched by placement and none ends on a synchroniser's first stage.

Clock gating
~~~~~~~~~~~~

Registers are gated in the RTL behind the clock-gate wrapper, on the kit's
latch gate with a test enable (sdlclkp), rather than inferred by synthesis.
Synthesis keeps every register under its RTL name for the register-by-register
comparison, and it would not connect the test enable. In ``shift``,
``test_mode`` opens every gate.

A group is worth a gate at 16 bits or more with an enable high in well under
half of the cycles. Every gate takes the free-running clock, and the
channel's own enable is folded into the enable of each gate in the channel,
so a flop never sits behind two gates. The enable is exactly the load
condition of its registers, which then lose their hold multiplexer.

.. list-table::
   :header-rows: 1

   * - Unit (per channel)
     - Gated registers
     - Enable, and when the gate opens
   * - trellis
     - branch store (896 bits), path metrics (304), survivor phases (451)
     - ``store_valid`` in cycles 3 to 10 of a step; ``acs_valid`` or
       ``start`` in cycle 11; ``update_valid`` or ``start`` in cycle 12
   * - survivor memory
     - write registers and start state (32), traceback word (32)
     - ``decision_valid``, once a step; for the traceback word, the cycle in
       which the macro's read data is valid, one cycle after the registered
       read enable
   * - matched-filter bank
     - captures (192), discriminator (16), outputs (272)
     - each sample, once a symbol, the last pair cycle
   * - preamble correlator
     - history (349) and 17 groups of sums, products and estimates
     - the history on each captured sample outside a flush; products and
       sums in their own steps of the sample's sequence, the leaky sums also
       in the cycles that clear them (``clear``, or arming after a packet);
       the size and magnitude groups at the block's last sample; the window
       at the block ends that open and fill it, and the reference power at
       those and at the end of the warm-up; the
       CORDIC and divider on their load, start and busy cycles; the
       estimate and result groups on the divider's load and done strobes
   * - output FIFO
     - storage (320), group shift (16)
     - each bit or mark write
   * - SRAM ports (4 a channel, 3 on the banks)
     - the macro's clock pin
     - the port's select, in the cycle that presents the access

History entries written before a flush stay masked until the sample count
shows that new samples have replaced them, so the history needs no clearing
at arming. A step starts on ``z_valid`` (cycle 0). After ``start`` the path-metric and
phase gates open once to load their initial values, and ``clear`` zeroes the
step's valid flags, so a step cut short leaves only branch-store contents
that the next step overwrites before the add-compare-select reads them.

The enable must reach the gate's latch before the rising edge at the gate.
At ss, with the gate's clock up to 0.5 ns ahead of its flops, 0.3 ns of
uncertainty, the gate's setup and a register's clock-to-output, about 10 ns
remain for the enable logic, which is a few gates from registers everywhere.
The register-clock gate's enable is the port ``reg_clk_en``, which the SoC
drives within 5.0 ns of the clock edge (0.1 ns at the earliest). The
register clock ``reg_clk`` is defined on the output of every clock gate
whose name holds ``u_reg_clock_gate``, so the copies that the tree makes of
that gate carry it too.

Clock tree
~~~~~~~~~~

The clock enters at ``clk`` on the south edge, 1,490 um from the west
corner of the 3,279 x 2,187 um die. The tree reaches 16,336 clock pins,
16,211 core-clock and 109 register-clock flops and the SRAMs' clock pins,
through the 94 gates. The farthest flops lie about 3.9 mm of wire from the
pin, in the north-east corner, since the keep-out holds none.

The kit's clock buffers set the sizes at ss. A clkbuf_16 takes 0.26 ns
unloaded and 0.48 ns with 181 fF, and its output slew there is 0.29 ns.
A gate (sdlclkp_4) takes 0.43 ns with 24 fF. The sign-off limit of 150 ps
on the flops' clock pins at tt is about 0.21 ns at ss, which a gate meets
with about 35 fF, a dozen flops within 80 um, and a clkbuf_16 with about
120 fF. From these, a tree of four branches a level needs about 3,000 gate
copies at the leaves (one for each dozen gated flops), 64 tap regions of
about 50 leaf cells, and six stages from the pin (a root buffer beside the
pin, three trunk levels, the tap drivers and the gate). The top two
levels drive single wires of 1.0 to 1.4 mm, whose 0.2 to 0.3 pF sets their
delay near 0.6 ns, and the lower stages take 0.4 to 0.5 ns, so the mean
insertion delay at ss comes to about 3.1 ns. The skew budget is the 1.0
layout's 0.212 ns at ss. At ff the kit's cells are about 2.6 times
faster, so insertion delay and skew there come to about 40% of the ss
figures.

The trunk's wires stay on met3 and met4 (the router's clock layers), as
every signal stays on met1 to met4, and the builder puts its default
non-default rule on the upper half of its levels.

The layout keeps the tree builder's result, built by the tree script
(``flow/cts_setup.tcl``) from the gates and sinks that it finds by query,
with a skew limit of 0.2 ns and copies of the gates next to their sink
clusters (222 copies). The builder makes a binary tree: 17 levels, 754
leaf buffers and 277,712 um of clock wire, with up to six levels under the
largest gates. At ss its mean core-clock insertion delay was 3.67 ns and
its skew 0.321 ns on release 1.1's routed layout, and 1.37 ns and 0.159 ns
at ff. On the RTL of run 34 the builder's tree gives 4.394 ns and 0.359 ns
at ss (1.621 ns and 0.151 ns at ff). Both miss the 3.2 ns and 0.212 ns
bounds, which stay open. Leaf clusters of 40, as at four channels, gave
3.734 ns and 0.410 ns on a base layout of run 35, but the kit update's ECO
on that layout missed setup by 0.044 ns.

The builder's result depends strongly on how it gathers the leaves. It
evens out the leaf drivers' delays with chains of small buffers in front of
the early leaves, and the slowest branch, a trunk to a gate with its
subtree of 300 to 1,600 flops, then sets the whole tree's insertion delay.
On run 37's placement its own clusters gave 4.81 to 4.97 ns at the tree
stage, and clusters of at most 80 um (``LEVEL_TREE_SPAN``) 3.64 to
3.80 ns, with 3.69 to 3.86 ns at 75 um and 4.52 to 4.65 ns at 85 um. The
level takes 80 um. Routed, run 37's base gave 3.843 ns and 0.387 ns at ss
and its ECO layout 3.995 ns and 0.451 ns. On run 39's placement of the
current RTL the same setting gives 3.633 ns and 0.395 ns on the base and
3.809 ns and 0.468 ns on the ECO layout (4.608 ns and 4.853 ns on run 38's
placement), so the 3.2 ns and 0.212 ns bounds stay open.

Three designs were measured against the bounds at ss after the tree, with
placement parasitics (run 23):

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean insertion
     - Skew
     - Largest clock-pin slew
   * - builder, gate copies by the builder (the layout's)
     - 3.71 ns
     - 0.132 ns
     - 0.196 ns
   * - builder, a gate copy for every 20 flops by the tree script
     - 4.21 ns
     - 0.085 ns
     - 0.197 ns
   * - four branches a level, a gate copy for every dozen flops
     - 3.11 ns
     - 0.979 ns
     - 0.216 ns

The trunk of four branches a level meets the insertion bound, but its
drivers see loads that differ with the regions' shapes and the macros, and
the spread of their delays gives about 1 ns of skew. Sizing the drivers and
gates and adding delay cells in front of the early leaves brought the skew
to 0.5 to 0.65 ns and the mean insertion to 3.3 to 3.7 ns, so no design met
both bounds.

Floorplan
---------

The block is a 3:2 rectangle sized for 45% starting utilisation, counted as
the standard-cell area of the synthesised netlist plus the macro area, over
the core area less the keep-out. The floorplan script derives the outline
from the synthesised netlist's area on every build, but never makes it wider
than release 1.0's, which joined the limits at RTL freeze. Release 1.0's
netlist had 1,012,574 um2 of standard cells (105,387 cells), which with the
macros' 1,994,830 um2 gave a die of 3,278.88 x 2,186.88 um (7,170,517 um2,
where the limits' goal allows 7,175,000). A netlist that needs more keeps
that outline and starts at a higher utilisation. The current RTL's
1,036,082 um2 (105,217 cells) would size a die of 3,290.84 um, and on
release 1.0's outline the floorplan script reads 45.32% (run 39). The
plan's 2,950 x 1,970 um rested on the estimate of 37,000 cells, which the
full RTL exceeds by about 2.9 times (see *Cell count* below). The keep-out
is a square of one fifth of the width, rounded up to 655.96 um, at the
north-west corner. It holds no cells, no routing on any layer and no grid.

The macros stand in two unrotated rows with 60 um gaps and three logic
bands around them, so that both ports of every macro face logic.

.. list-table::
   :header-rows: 1

   * - Band or row
     - y (um)
     - Contents, west to east
   * - band 2
     - 1,505 to 2,187, east of the keep-out
     - channel 1 datapath
   * - row 2
     - 1,088 to 1,505
     - bank B, sample buffer 1, bank A, survivor memory 1 (FS)
   * - band 1
     - 718 to 1,088
     - channel 2 and channel 0 datapaths, channel 1 capture, loader
   * - row 1
     - 302 to 718
     - sample buffer 2, survivor memory 2 (FS), sample buffer 0,
       survivor memory 0 (FS)
   * - band 0
     - 5 to 302
     - channel 2 and 0 capture, registers, outputs

Bank B sits under the keep-out with its unused port 1 facing it. A strip
of 150 um along the west edge below the keep-out holds the I/Q capture
registers. Port 0's pins of every macro are on its bottom edge and west
side, port 1's data on its top edge and most of its address on its east
side. The floorplan script reads these sides from the LEF and places each
macro so that its write port faces the band of the unit that writes it.

Pins: I/Q on the west edge below the keep-out in channel order, bit streams
on the east edge beside the output logic of their channel, the AXI4-Lite
port, clock, resets and scan ports on the south edge around its centre.

Power: met4 vertical and met5 horizontal straps, a macro grid joining the
SRAMs' rings, and no grid in the keep-out. Signals use met1 to met4. The
block is fed where its straps meet the die edge.

Cell count
~~~~~~~~~~

The estimate counted cells by channel and shared logic only. The first
synthesis of the full RTL and the RTL of release 1.1 gave these counts,
against the estimate. Both come from the synthesis that keeps every unit
apart for counting (``make units``). For release 1.1 its total is 94,170
cells, 0.6% under the 94,729 of the flat netlist that the layout is built
from.

.. list-table::
   :header-rows: 1

   * - Part
     - Planned cells
     - First synthesis
     - Release 1.1
   * - one channel
     - 11,000
     - 35,053
     - 31,116
   * - shared logic
     - 4,000
     - 825
     - 822
   * - block
     - 37,000
     - 105,992
     - 94,170

Within one channel:

.. list-table::
   :header-rows: 1

   * - Unit
     - First synthesis
     - Release 1.1
   * - trellis
     - 18,089
     - 15,999
   * - preamble correlator
     - 6,666
     - 5,497
   * - matched-filter bank
     - 4,985
     - 4,715
   * - Farrow interpolator
     - 2,714
     - 2,678
   * - survivor memory and FIFO
     - 2,161
     - 1,818
   * - sample buffer, control
     - 438
     - 409

Release 1.1 gates the register groups on their enables, so synthesis no
longer puts a hold multiplexer in front of each loaded flop:

.. list-table::
   :header-rows: 1

   * - Block
     - Release 1.0
     - Release 1.1
   * - cells at synthesis (the floorplan's count)
     - 105,379
     - 103,567
   * - cell area at synthesis
     - 1,012,574 um2
     - 1,007,254 um2
   * - clock gates
     - 4 (three channel gates, the register-clock gate)
     - 94, with 15,763 of the 16,320 flops behind one
   * - die at 45% starting utilisation
     - 3,278.9 x 2,186.9 um
     - 3,275.20 x 2,181.44 um

The frozen RTL of release 1.0 synthesises to 105,387 cells. The specification's size
ceiling is 111,000 cells, 1.5 times its cell figure of 74,000, which is
twice the planned 37,000.

The trellis alone is larger than the planned channel. Its four rotators
(5,535 cells), the survivor phase and frequency update (4,132) and the
add-compare-select of 16 states in one cycle (3,756) are set by the
one-cycle ACS and the 12-cycle phase loop. The planned size in this
document is corrected to the measured one, and the outline follows it.
Synthesis keeps every register under its RTL name (about 5% of the cells),
so that the netlist can be compared with the RTL register by register.

Unit interfaces
---------------

Every unit has ``clk`` (the channel's gated core clock unless noted) and
``rst_n`` (the synchronised core reset, asserted asynchronously), and
``clear``, a synchronous flush that returns it to its idle state in one
cycle. All outputs listed come from registers. Memory read latencies are
counted from the cycle in which the requester's registered ``*_read_en``
is high (cycle t) to the cycle in which the registered data is seen (t+3):
address register at the macro's pins (end of t), macro input register (end
of t+1), data register at the output pins (end of t+2).

``sample_buffer``

.. code-block:: systemverilog

    input  logic        sample_valid,   // raw port strobe, ignored in reset
    input  logic [9:0]  sample_i, sample_q,
    output logic        live_valid,     // captured sample, one cycle later
    output logic [9:0]  live_i, live_q,
    output logic [8:0]  live_addr,      // address it is written to
    output logic [8:0]  write_addr,     // next address to write
    input  logic        read_en,
    input  logic [8:0]  read_addr,
    output logic        read_valid,     // read_en delayed by 3
    output logic [9:0]  read_i, read_q

``preamble_correlator``

.. code-block:: systemverilog

    input  logic        arm,            // level: search while high
    input  logic        live_valid,
    input  logic [9:0]  live_i, live_q,
    input  logic [8:0]  live_addr,
    output logic        found,          // one-cycle pulse, then idle until re-armed
    output logic [2:0]  set_index,
    output logic [8:0]  start_addr,     // sample n of the first decoded symbol
    output logic [7:0]  start_mu,
    output logic [15:0] freq_init       // survivor frequency format

``farrow_interpolator``

.. code-block:: systemverilog

    input  logic        start,          // pulse: load position, then run
    input  logic [8:0]  start_addr,
    input  logic [7:0]  start_mu,
    input  logic [8:0]  write_addr,
    output logic        read_en,
    output logic [8:0]  read_addr,
    input  logic        read_valid,
    input  logic [9:0]  read_i, read_q,
    output logic        y_valid,        // 8 a symbol, m = 0 to 7 in order
    output logic [2:0]  y_index,
    output logic [11:0] y_i, y_q,
    output logic        disc_valid,     // once a symbol, after its y[7]
    output logic [15:0] disc,           // q[k], saturated
    input  logic        timing_valid,
    input  logic [11:0] timing_error

A symbol starts at most once in 40 cycles, and only when its last sample
(n+9) has been written.

``matched_filter_bank``

.. code-block:: systemverilog

    input  logic        start,          // pulse at packet start
    input  logic [2:0]  set_index,
    input  logic        page,
    input  logic        y_valid,
    input  logic [2:0]  y_index,
    input  logic [11:0] y_i, y_q,
    input  logic        disc_valid,
    input  logic [15:0] disc,
    output logic        coef_read_en,   // 32 consecutive cycles a symbol
    output logic [8:0]  coef_read_addr, // {page, set, waveform, pair}
    input  logic [31:0] coef_read_data, // coef_read_en delayed by 3
    output logic        z_valid,        // one pulse a symbol
    output logic [8*16-1:0] z_i, z_q,   // waveform w in bits 16w+15:16w
    output logic [15:0] z_disc

``trellis``

.. code-block:: systemverilog

    input  logic        start,          // pulse at packet start
    input  logic [2:0]  set_index,
    input  logic [15:0] freq_init,
    input  logic        z_valid,
    input  logic [8*16-1:0] z_i, z_q,
    input  logic [15:0] z_disc,
    output logic        decision_valid, // one pulse a step
    output logic [15:0] decisions,      // bit s' = chosen predecessor's leading bit
    output logic [3:0]  best_state,
    output logic        timing_valid,
    output logic [11:0] timing_error

``survivor_memory``

.. code-block:: systemverilog

    input  logic        free_clk,       // ungated core clock: FIFO and output
    input  logic        start,          // pulse at packet start
    input  logic [2:0]  set_index,      // latched at start
    input  logic        decision_valid,
    input  logic [15:0] decisions,
    input  logic [3:0]  best_state,
    input  logic        drop,           // level: FIFO empty, output idle
    input  logic [11:0] max_bits,
    output logic        packet_done,    // pulse: MAX_BITS reached or overflow
    output logic        overflow,       // pulse with packet_done on overflow
    output logic        bit_data, bit_valid, bit_sync,
    output logic [2:0]  bit_index,
    input  logic        bit_ready, bit_end,
    output logic        end_request     // pulse: bit_end taken while still decoding

The decision store and the traceback run on the gated clock, and the output
FIFO (``output_fifo``) and the bit-stream registers on ``free_clk``. Step i
of a packet (i = 0, 1, ...) is written to half i[0] of word i[8:1] through
the byte mask. After steps 64, 80, 96 and so on, the traceback reads the 32
newest words, one a cycle and newest first, starting one cycle after the
newest word's write reaches the macro's pins. The read address never
depends on the read data, so only the 4-bit state loop runs at the data
pins. The group of 16 bits reaches the FIFO 36 cycles after the step's
``decision_valid``. ``clear`` or ``start`` stops a traceback in flight, and
its bits are never queued.

A group is admitted when the entries it needs, its bits and the end mark,
fit in the 64 entries together with the entries queued and the bit held at
the output. The bits of a group are min(16, MAX_BITS less the bits already
queued for the packet). A group that does not fit ends the packet with
``overflow``. A packet that ends with no bits queued gets no end mark. A
``bit_end`` in the cycle in which the packet's end mark is being written
takes the packet as ended, so its queued bits are discarded without
``end_request``.

``channel_control``

.. code-block:: systemverilog

    input  logic        clk,            // free-running core clock
    input  logic        enable,
    input  logic        active_page,
    input  logic        found,
    input  logic [2:0]  found_set,
    input  logic [8:0]  found_addr,
    input  logic [7:0]  found_mu,
    input  logic [15:0] found_freq,
    input  logic        packet_done,
    input  logic        end_request,
    output logic        gate_enable,    // channel clock gate
    output logic        arm,            // high in SEARCH
    output logic        start,          // pulse, the cycle after found
    output logic        clear,          // high in FLUSH
    output logic        drop,           // enable low, one cycle later
    output logic [2:0]  set_index,      // latched at found
    output logic        latched_page,
    output logic [8:0]  start_addr,
    output logic [7:0]  start_mu,
    output logic [15:0] freq_init,
    output logic [1:0]  state,          // 0 idle, 1 search, 2 decode, 3 flush
    output logic        in_packet       // high in DECODE

The channel's control runs on the free-running clock, so that it sees an
enable while the gate is closed. At ``found`` in SEARCH it latches the set,
the active page and the timing, and enters DECODE with a one-cycle
``start``. A ``packet_done``, an ``end_request`` or a low ``enable`` in
DECODE, or a low ``enable`` in SEARCH, enters FLUSH, which holds ``clear``
for four cycles, one more than a memory read in flight. FLUSH then returns
to SEARCH, or to IDLE when the channel is disabled. A disable wins over a
``found`` in the same cycle. The clock gate is open in every state but
IDLE, so it closes only after the flush. In reset the gate is open and
``clear`` is high, so that the units behind it take the reset on a clock
edge even when the reset was already low at power-up. Both stay high in the
first cycle after the reset, so that the one more edge that the gate lets
through clears the units instead of taking a sample. The set and page stay
latched until the next ``found`` and are reported in CH_STATUS.

Coefficient bank ports
~~~~~~~~~~~~~~~~~~~~~~

``coefficient_bank`` wraps one ``sram_512x32`` and serves two channels and
the loader. It registers the addresses at the macro's pins and the read data
at its output pins. Port 0 gives the channel priority. The loader's request
waits for a cycle without a channel read.

.. code-block:: systemverilog

    input  logic        port0_read_en,  input logic [8:0] port0_read_addr,
    output logic [31:0] port0_read_data,
    input  logic        port1_read_en,  input logic [8:0] port1_read_addr,
    output logic [31:0] port1_read_data,
    input  logic        load_req,       // held until load_ack
    input  logic        load_write,
    input  logic [8:0]  load_addr,
    input  logic [31:0] load_wdata,
    input  logic [3:0]  load_wmask,
    output logic        load_ack,       // pulse: write done or read data valid
    output logic [31:0] load_rdata

``demod_channel``

.. code-block:: systemverilog

    input  logic        clk,            // free-running core clock
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        enable,         // CTRL bit and active page valid
    input  logic        active_page,
    input  logic [11:0] max_bits,
    input  logic        iq_valid,
    input  logic [9:0]  iq_i, iq_q,
    output logic        bit_data, bit_valid, bit_sync,
    output logic [2:0]  bit_index,
    input  logic        bit_ready, bit_end,
    output logic        coef_read_en,
    output logic [8:0]  coef_read_addr,
    input  logic [31:0] coef_read_data, // coef_read_en delayed by 3
    output logic [1:0]  state,          // 0 idle, 1 search, 2 decode, 3 flush
    output logic [2:0]  set_index,
    output logic        latched_page,
    output logic        in_packet,      // page in use
    output logic        overflow        // one-cycle pulse

The channel holds its own clock gate, opened while it is enabled, while it
flushes and while the core domain is in reset.

Algorithm constants
~~~~~~~~~~~~~~~~~~~

``gfsk_demod_tables_pkg`` is generated by ``model/make_cases.py`` and holds
the tables as packed localparam vectors, indexed with ``+:`` (entry i at
bits [W·i +: W]), so that every tool reads them alike:

* ``PHASE_STEP_TABLE``, 64 entries of 12 bits, entry 8·set + w;
* ``SINE_TABLE``, 256 entries of 10 bits, sin(2π i/256);
* ``CORR_WEIGHT_TABLE``, 16 entries of 6 bits, round(16 cos(2π k/16));
* ``CORDIC_ANGLE_TABLE``, 14 entries of 16 bits, atan(2^-i) in 1/65536 turn;
* ``SET_THRESHOLD_TABLE``, 7 entries of ``RATIO_WIDTH`` bits;
* the shifts and the correlator's scalings and limits as ``localparam int``.

The correlator's constants:

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - ``CORR_PRODUCT_SHIFT``
     - 7
   * - ``CORR_LEAK_SHIFT``
     - 2
   * - ``CORDIC_ITERATIONS``
     - 14
   * - ``DETECT_FACTOR``, ``DETECT_SHIFT``
     - 120, 4 (a threshold of 7.5 P)
   * - ``DETECT_BLOCKS``
     - 2
   * - ``DETECT_POWER_MIN``
     - 1024
   * - ``WARMUP_BLOCKS``
     - 4
   * - ``SEARCH_BLOCKS``
     - 11
   * - ``CARRIER_G_FACTOR``, ``CARRIER_F_SHIFT``
     - 3, 1 (``|G|`` below 3 P, ``|F|`` at least P/2)
   * - ``WAIT_FLOOR_FACTOR``
     - 12 (three times the settled P of a block's power)
   * - ``ESTIMATE_BLOCKS``
     - 4
   * - ``EDGE_HISTORY``, ``EDGE_POWER_SHIFT``
     - 8, 4
   * - ``EDGE_POWER_FACTOR``
     - 5 (5/8 of the mean power of D and the block before it)
   * - ``EDGE_G_SHIFT``, ``EDGE_BRIDGE_SHIFT``
     - 2, 1 (``|block G|`` of 4 and 2 times block P)
   * - ``EDGE_CONFIRM_BLOCKS``
     - 2
   * - ``WINDOW_OFFSET``, ``WINDOW_HISTORY``
     - 3, 3
   * - ``RATIO_SHIFT``, ``RATIO_WIDTH``
     - 8, 13
   * - ``RATIO_MIN``, ``RATIO_MAX``
     - 2150, 4600
   * - ``TIMING_OFFSET``
     - 16712
   * - ``START_BACK``
     - 8
   * - ``SET_THRESHOLD_TABLE``
     - 2990, 3102, 3212, 3318, 3422, 3522, 3618

The datapath shifts follow from the nominal input magnitude A = 256 to 480:

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Sizing
   * - ``MF_SHIFT``
     - 5
     - ``|z|`` ≈ 8 · 1.5 A · 127 / 32 = 47.6 A, 12,200 to 22,900, about 3 dB
       below the 16-bit limit for noise.
   * - ``BM_SHIFT``
     - 11
     - BM ≈ 47.6 A · 511 / 2048 = 11.9 A, 3,040 to 5,700 of 8,191. Any state
       reaches any other in 4 steps, so path metrics stay within
       8 · 8,191 of each other, well inside 2^17.
   * - ``ERR_SHIFT``
     - 12
     - e ≈ 5.9 A per radian of phase error, 1,520 to 2,850.
   * - ``KP_SHIFT``
     - 2
     - Corrects 0.58 to 1.09 of the phase error each symbol. The high gain
       lets a survivor follow the phase steps of a filter set that is up to
       0.14 away from the signal's h.
   * - ``KI_SHIFT``
     - 5
     - Frequency gain of 0.005 to 0.009 of the phase error per symbol.
   * - ``DISC_SHIFT``
     - 3
     - q ≈ 0.04 A^2 per sample of timing offset, so the largest boundary
       frequency (about 0.4 rad over 2 samples) stays below 2^15.
   * - ``KT_SHIFT``
     - 1
     - Moves the symbol by 0.02 to 0.07 of its timing offset at each
       transition.

Reference model
---------------

The reference model in ``model/`` is written unit by unit with the ports
of the unit interfaces above and the integer arithmetic of this document.
``model/make_cases.py`` regenerates the tables package, the coefficient
page, the test cases and the unit vectors from fixed seeds, demodulates
every case with the model, and fails on a bit error from the access address
on, on a filter set other than the one a case requires, and on a count of
delivered preamble bits outside 8 to 20. It fails, as it should, when the
phase steps are wrong by 400 units (``--phase-step-error 400``). Its
channel is GFSK with the BT = 0.5 pulse, carrier offset and phase, timing
and sample-rate offset, white Gaussian noise over the full 16 MHz band
(Eb/N0 counted with N0 over that band) and rounding and clipping to 10 bits.

The model's survivor memory traces back from the best state at steps 64,
80, 96 and so on, and releases the bits of steps T-63 to T-48 at step T.
The model applies each timing error two symbols after the symbol that it
came from, as the interpolator section requires.

Margins. Packets of 16 preamble, 32 access-address and 200 further bits,
at a random set with h within 0.01 of the set's value, amplitude 256 to
480, random phase and timing, 200 packets a point (``model/margins.py
--packets 200``, with ``--sweep noise``, ``offset`` and ``ppm``):

.. list-table::
   :header-rows: 1

   * - Condition (others at 20 dB, ±50 kHz, ±20 ppm)
     - Missed packets
     - Bit errors
     - Set exact, within one
     - Preamble bits delivered
   * - Eb/N0 30 dB
     - 0
     - 0 of 51,200
     - 52%, 96%
     - 14 to 16
   * - Eb/N0 20 dB
     - 0
     - 0 of 51,200
     - 27%, 62%
     - 13 to 17
   * - Eb/N0 16 dB
     - 3
     - 0 of 51,200
     - 21%, 45%
     - 13 to 18
   * - Eb/N0 14 dB
     - 6
     - 0 of 51,200
     - 23%, 47%
     - 8 to 17
   * - Eb/N0 12 dB
     - 33
     - 140 of 51,200
     - 16%, 29%
     - 3 to 19, two packets outside 8 to 20
   * - Eb/N0 10 dB
     - 111
     - 90 of 51,200
     - 17%, 37%
     - 5 to 18, one packet outside 8 to 20
   * - Carrier offset ±300 kHz
     - 0
     - 0 of 51,200
     - 28%, 62%
     - 13 to 17
   * - Sample rate ±400 ppm
     - 0
     - 0 of 51,200
     - 32%, 68%
     - 13 to 17

The correlator alone, 2,400 packets a point at each set's own h, half of
them without the ramps, amplitude 256 to 480, random phase and access
address, ±50 kHz and ±20 ppm (``model/margins.py --sweep sets --packets
2400``):

.. list-table::
   :header-rows: 1

   * - Eb/N0
     - Missed
     - Set exact, within one, worst
     - Start from the preamble's start (symbols)
   * - 40 dB
     - 0
     - 97.7%, 100%, 1
     - -2 to +2
   * - 30 dB
     - 0
     - 57.9%, 97.4%, 2
     - -2 to +4
   * - 20 dB
     - 0
     - 27.7%, 63.4%, 7
     - -2 to +4.1
   * - 14 dB
     - 105
     - 18.4%, 40.8%, 7
     - 99% within -2 to +4.1, 3 packets outside -4 to +8
   * - 12 dB
     - 439
     - 15.2%, 36.0%, 7
     - 99% within -2.1 to +6.9, 16 packets outside -4 to +8

The correlator alone behind an unmodulated carrier that starts abruptly
10 to 40 symbols before the preamble, 400 packets a point, h 0.45 to 0.55,
amplitude 256 to 480, random phase, ±20 ppm (``model/margins.py --sweep
lead --packets 400``):

.. list-table::
   :header-rows: 1

   * - Eb/N0, carrier offset
     - Missed
     - Start from the preamble's start (symbols)
   * - 40 dB, ±50 kHz
     - 0
     - -2 to +1
   * - 40 dB, ±150 kHz
     - 0
     - -2 to +2
   * - 40 dB, ±200 kHz
     - 0
     - -2 to +2
   * - 40 dB, ±300 kHz
     - 0
     - -2 to +2
   * - 20 dB, ±50 kHz
     - 0
     - -7.1 to +2.1, 12 packets outside -4 to +8
   * - 20 dB, ±150 kHz
     - 0
     - -6 to +2, 8 packets outside -4 to +8
   * - 20 dB, ±200 kHz
     - 0
     - -7 to +2, 4 packets outside -4 to +8
   * - 20 dB, ±300 kHz
     - 0
     - -7 to +2, 5 packets outside -4 to +8
   * - 14 dB, ±50 kHz
     - 28
     - -9 to +5.1, 53 packets outside -4 to +8

The correlator alone, armed 0 to 400 samples before the end of a strong
packet (432 bits after the preamble, amplitude 460 to 480), with a weak
packet (amplitude 256 to 286) whose ramp starts a gap after the strong one
has left the air, both h 0.45 to 0.55, ±50 kHz, ±20 ppm, and noise at the
Eb/N0 of amplitude 256, 400 pairs a point. The last rows have noise alone
for 3,000 samples after the strong packet (``model/margins.py --sweep pair
--packets 400``):

.. list-table::
   :header-rows: 1

   * - Eb/N0, gap
     - Weak packets missed
     - Detections elsewhere
     - Start from the weak preamble's start (symbols)
   * - 40 dB, 400 to 450 cycles
     - 0
     - 0
     - -2 to +1
   * - 40 dB, 450 to 600 cycles
     - 0
     - 0
     - -2 to +1
   * - 40 dB, 600 to 1,600 cycles
     - 0
     - 0
     - -2 to +1
   * - 20 dB, 400 to 600 cycles
     - 0
     - 0
     - -2 to +2.1
   * - 14 dB, 400 to 600 cycles
     - 116
     - 5
     - -2.1 to +6
   * - 40, 20 and 14 dB, noise alone
     - 
     - 0, 0 and 0
     - 

Notes on these figures:

* Below about 14 dB packets are lost in detection. The search ends 11
  blocks after P last doubled or the carrier ended, so it finds no packet
  later than that, but
  at 12 dB the edge search still misses the preamble's first blocks in
  0.8% of the packets found (16 of 1,961), and those start up to 12
  symbols late, with too few preamble bits. In the noise sweep at 400
  packets a point, one such packet, whose estimate is also six sets off,
  gave 124 of the 144 bit errors at 12 dB.
* Behind a carrier lead at 20 dB and below, a few packets start early,
  up to 9 symbols before the preamble. Noise lets some carrier blocks pass
  the edge search's alternation test, and the edge then moves into the
  carrier's last blocks.
* A run of equal bits passes the carrier test once it fills most of the
  leaky sums, so a search that has missed its preamble can run on into
  the payload. Of bursts of 400 random bits without a preamble (±300 kHz,
  amplitude 256 to 480, 400 a point, ``model/margins.py --sweep payload
  --packets 400``), 7 at 40 dB, 4 at 20 dB, 2 at 14 dB and 1 at 12 dB
  were detected more than 30 symbols after the burst's start, which a
  search from the power rise alone cannot reach.
* After a strong packet the weak one is missed at 14 dB, in 29% of the
  pairs, because the reference cannot fall below three times the noise's
  settled P, which there is more than half of the weak packet's P, until
  the strong packet's tail has decayed.
* The estimate rests on 64 samples of the preamble, so its noise sets the
  set's accuracy: at 30 dB 2.6% of packets are two sets off. The trellis
  still decodes every packet down to 14 dB, since its phase loop absorbs a
  mismatch of up to 0.14 in h.
* The testbench's ``preamble`` run holds packets behind a carrier lead of
  4 to 8 symbols, bursts at full amplitude from their first sample, and
  named access addresses at all 16 block phases, and its ``noise`` run
  packets at 12 dB, a search after an arming inside a packet, a whole
  packet 24 blocks into a burst, which must not be found, packets behind
  carrier leads of 10 to 39 symbols, also 180 to 300 kHz off, and weak
  packets 80 to 90 samples after strong ones in which the channel was
  armed again (see the verification plan).
* In steady noise the search waits on the reference power, and P over
  about four blocks of noise varies far less than twofold, so the wait,
  not the threshold, keeps a gap in noise from detecting, whatever the
  arming took its reference from. The noise-only ratio ``|G|``/P passes the
  threshold in some blocks.
* False detection after arming in a gap: ``model/make_cases.py`` arms the
  correlator at every 97th sample of each gap of the gaps case (40 dB) and
  fails on any detection away from a preamble. None detects.
* Only the workload case has long packets (2,092 bits at ±20 ppm); the
  offset and sample-rate sweeps used 200 bits.
* The noise is white over 16 MHz. A channelizer that filters the noise
  would correlate neighbouring samples, which biases the lag-16 sum F.

The test cases are drawn so that the testbench can check them exactly:

* ``sets`` is at 40 dB, and every packet selects its own set at each of
  eight block phases (0 to 101 samples); the draw is repeated until it
  does.
* ``gaps`` is at 40 dB with each channel at the h of set 3, 4 or 5, and is
  drawn until every packet is found once, and nothing else, at each block
  phase. Where the selected set changes with the block phase, the set word
  of the case information has bit 31 set, and the testbench checks only
  that ``bit_index`` holds one value through the packet.
* ``workload`` is at 20 dB with h = 0.50, which lies between two sets, so
  its set words are flagged the same way.

Four-channel derivative
-----------------------

The derivative ``gfsk_demod_4ch`` is the block at ``NUM_CHANNELS`` = 4, for
a gateway SoC that listens on four BLE channels. Its top module
``gfsk_demod_4ch`` holds one instance of ``gfsk_demod`` with the parameter
set to 4. It is a sign-off level of its own, with its own design
description (``designs/gfsk_demod_4ch.json``) and limits, and it is signed
off flat. No unit changes its function. What grows with the channel count
is each per-channel port, register field and status bit, which the
interface document gives at four channels (*GFSK trellis demodulator:
interface*, *Registers*). Release 1.1's level ``gfsk_demod`` and its ECO
stay as they are.

The derivative has ten SRAMs: a sample buffer and a survivor memory for
each channel, and the two coefficient banks. It is built on the updated kit
from the start and has no ECO. Its targets are the three-channel block's,
except that power on the sustained workload is at most 186.7 mW (the
three-channel goal of 140 mW scaled by 4/3) and the clock tree has a budget
of its own (*Clock tree at four channels* below).

Bank ports at four channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel 2b reads bank b through port 0 and channel 2b+1 through port 1, so
at four channels every port of both banks serves a channel.

.. list-table::
   :header-rows: 1

   * - Bank
     - Port 0
     - Port 1
   * - A (``u_coefficient_bank[0]``)
     - channel 0 reads, loader writes
     - channel 1 reads
   * - B (``u_coefficient_bank[1]``)
     - channel 2 reads, loader writes
     - channel 3 reads

The loader still writes each word into both banks through port 0, in a
cycle in which that port's channel does not read. Bank B's port 1 now has a
clock gate of its own, where at three channels it takes the free-running
clock.

Floorplan at four channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script derives the outline from the netlist and the LEF, as
for three channels. The current synthesis of the derivative has 1,383,388
um2 of standard cells (141,087 cells), and the ten macros take 2,470,081 um2
(six 512x32 of 284,538 um2 and four 256x32 of 190,713 um2). At 45% of the
core less the keep-out, this gives a die of 3,709.44 x 2,475.20 um, with the
keep-out at the north-west corner of one fifth of the width, 741.98 um on a
side (run 39). The first synthesis (125,073 cells, 1,249,080 um2) gave a die
3,644.12 um wide, and the first placement below was made on it.

The macros stand in two rows of five, each of three 512x32 and two 256x32
macros, from x = 155.48 um (after the 150 um west strip) to 3,404.46 um.
The script spaces them 60 um apart and puts each x on the 0.46 um site
grid, so the gaps are 60.26, 59.80, 59.80 and 60.26 um from west to east,
as at three channels. The 0.2 um is well inside the routing budget of a
gap, and the three-channel level must stay as released, so the rounding
stays. Row 1 spans y = 377.76 to 794.3 um and row 2 y = 1,254.06 to
1,670.6 um. The 256x32 macros are 397.5 um tall and align with the top of
their row. An unrotated macro (R0) has port 0's pins on the bottom edge and
on the west side within 185 um of the bottom. Its port 1 has data, clock
and the lowest address bits (two on a 512x32, one on a 256x32) on the top
edge and the chip select on the east side near the top, but the rest of its
address crosses to port 0's end (see *Port-1 address pins* below). A
flipped macro (MX) has every pin mirrored, so it faces port 0 up. In a sample buffer and a survivor memory, port 0
writes and port 1 reads.

.. list-table::
   :header-rows: 1

   * - Macro
     - Row, x (um)
     - Orientation
     - Port 0 faces
     - Port 1 faces
   * - sample buffer 2
     - 2, 155.48
     - MX
     - the channel under the keep-out
     - band 1 (channel 2)
   * - survivor memory 2
     - 2, 898.84
     - R0
     - band 1 (channel 2)
     - band 2
   * - bank B
     - 2, 1,438.42
     - R0
     - band 1 (channel 2)
     - band 2 (channel 3)
   * - sample buffer 3
     - 2, 2,181.32
     - R0
     - band 1
     - band 2 (channel 3)
   * - survivor memory 3
     - 2, 2,924.68
     - MX
     - band 2 (channel 3)
     - band 1
   * - sample buffer 1
     - 1, 155.48
     - MX
     - band 1
     - band 0 (channel 1)
   * - survivor memory 1
     - 1, 898.84
     - R0
     - band 0 (channel 1)
     - band 1
   * - bank A
     - 1, 1,438.42
     - MX
     - band 1 (channel 0)
     - band 0 (channel 1)
   * - sample buffer 0
     - 1, 2,181.32
     - R0
     - band 0
     - band 1 (channel 0)
   * - survivor memory 0
     - 1, 2,924.68
     - MX
     - band 1 (channel 0)
     - band 0

Each channel works in the band that its bank port, its sample buffer's read
port and its survivor memory's write port face.

.. list-table::
   :header-rows: 1

   * - Band
     - y (um)
     - Channels
     - Area
   * - band 2
     - 1,670.6 to 2,469.76, east of the keep-out above 1,733.22
     - channel 3
     - 2.41 mm2
   * - band 1
     - 794.3 to 1,254.06
     - channel 2 (west) and channel 0 (east)
     - 1.70 mm2
   * - band 0
     - 5.44 to 377.76
     - channel 1
     - 1.38 mm2

A band's area is its height times the core's width of 3,698.4 um, less the
keep-out. A channel takes about 0.35 mm2 of cells at synthesis (a quarter of
the block's cell area, since the shared logic is under 1% of it). Band 1
carries two channels, so the script gives it 55% of the height that bands 0
and 1 share below row 2, and their cells fill about 41% of it. The register file
and the loader stand around bank A, above the south pins. In the first
placement, at ss with scan flops, clock gates, OCV and the uncertainty but
ideal clocks, the worst setup slack is -0.033 ns (on the
trellis rotators) and the worst hold slack +0.126 ns. Timing is repaired
after the tree, whose arrivals the port budgets follow.

Port-1 address pins
~~~~~~~~~~~~~~~~~~~

Five address bits of a 512x32 (bits 6 to 2) and three of a 256x32 (bits 3
to 1) lie on the east side 68 to 97 um from port 0's face, and two of a
512x32 (bits 8 and 7) and four of a 256x32 (bits 7 to 4) lie on port 0's
face itself, 616 um and 414 um from the macro's west edge. Port 1 of every
macro therefore has address pins in the gap or strip east of the macro and
on the face that looks at the other band. The east strip runs from the
last macro of a row (3,404.46 um) to the core's edge (3,643.2 um). The table gives them for every macro in
the current floorplan, with the address registers as the placement of the
current netlist puts them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Port 1 faces
     - East-side bits: y (um), in
     - Bits on port 0's face: x (um), facing
     - Registers (farthest pin)
   * - sample buffer 2 (MX)
     - band 1
     - 1,539 to 1,568, gap 838.58 to 898.84
     - 771.8 to 772.4, the channel under the keep-out
     - east gap (0.45 mm)
   * - survivor memory 2 (R0)
     - band 2
     - 1,307 to 1,322, gap 1,378.62 to 1,438.42
     - 1,312.5 to 1,314.5, band 1
     - west gap (0.65 mm)
   * - bank B (R0)
     - band 2
     - 1,288 to 1,316, gap 2,121.52 to 2,181.32
     - 2,054.7 to 2,055.4, band 1
     - east gap and band 2 (0.44 mm)
   * - sample buffer 3 (R0)
     - band 2
     - 1,288 to 1,316, gap 2,864.42 to 2,924.68
     - 2,797.6 to 2,798.3, band 1
     - west gap (0.95 mm)
   * - survivor memory 3 (MX)
     - band 1
     - 1,553 to 1,568, east strip
     - 3,338.3 to 3,340.3, band 2
     - west gap (0.77 mm)
   * - sample buffer 1 (MX)
     - band 0
     - 684 to 712, gap 838.58 to 898.84
     - 771.8 to 772.4, band 1
     - east gap and band 1 (0.45 mm)
   * - survivor memory 1 (R0)
     - band 1
     - 451 to 466, gap 1,378.62 to 1,438.42
     - 1,312.5 to 1,314.5, band 0
     - band 0 below the macro (0.55 mm)
   * - bank A (MX)
     - band 0
     - 684 to 712, gap 2,121.52 to 2,181.32
     - 2,054.7 to 2,055.4, band 1
     - east gap, bands 0 and 1 (0.48 mm)
   * - sample buffer 0 (R0)
     - band 1
     - 432 to 461, gap 2,864.42 to 2,924.68
     - 2,797.6 to 2,798.3, band 0
     - band 0 below the macro (0.48 mm)
   * - survivor memory 0 (MX)
     - band 0
     - 697 to 712, east strip
     - 3,338.3 to 3,340.3, band 1
     - west gap (0.63 mm)

The placer keeps each port's address registers together near the logic that
computes the address rather than one at each pin. The farthest pin is
0.95 mm of Manhattan distance from its register (sample buffer 3, whose
registers stand in the gap west of it), which is a route of about 1.1 mm
around the macro and about 0.7 ns of buffered met3 (0.61 ns a millimetre,
*Bank read path* below). The address has a whole period from its register
to the macro, so at ss about 10 ns of the 12.5 ns remain after the
uncertainty, the skew and clock OCV terms of the bank read path, a
register's clock-to-output, this route and the macro's address setup of
0.10 ns. The bank ports' port-0 addresses stay at their own end, on the
west side 141 to 184 um from port 0's face and on that face.

Bank read path
~~~~~~~~~~~~~~

A macro drives its read data from after the falling edge of its port clock,
and the port's read-data register in ``coefficient_bank``, the first
register of the channel's coefficient path, takes it at the next rising
edge. That leaves half a period for the wire, with the raised capacitance
on every route. At ss:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - half period
     - 6.25
   * - uncertainty
     - -0.30
   * - setup of the register (sdfxtp_1, falling data)
     - -0.50
   * - clock of the register ahead of the macro port's
     - -0.40
   * - OCV on the two clock paths below the point where they part, 5% of
       each (4.1 ns each if they part at the pin, 1.8 ns if they share the
       upper 2.3 ns)
     - -0.41 to -0.18
   * - what remains for the data path, less 5% OCV ((4.64 to 4.87) / 1.05)
     - 4.42 to 4.64
   * - macro clock to data at its largest load of 27.6 fF, with the 10%
       derate
     - -0.58
   * - left for the wire and its buffers
     - 3.84 to 4.06

The clock term compares the macro's clock pin, behind its port gate, with
the register's clock pin. The skew budget of *Clock tree at four channels*
counts flops only, so its 0.40 ns stands here as an estimate, which rests
on the tree balancing the SRAM clock pins with the flops (*Design review*,
R6). Sign-off's setup check at ss on the routed layout times the real
arrivals.

The macro's view allows only 27.6 fF on a data pin, so a buffer must stand
within about 110 um of the pin on met4 (0.160 fF/um with the raised
capacitance, and 9 fF for a buf_12). Beyond it, a buf_12 every millimetre
of met3 (0.247 fF/um) takes 0.61 ns a millimetre at ss, against 0.56 ns
at the kit's capacitance, with each stage's input slew taken from the stage
before. The 3.84 ns left in the worst case therefore carry about 6.3 mm of
wire.

In this floorplan every bank port faces the band of its own channel, so the
register can stand at the port. In the first placement the read-data
registers lie at most 0.56 mm (bank A port 0), 0.22 mm (bank A port 1),
0.46 mm (bank B port 0) and 0.71 mm (bank B port 1) of Manhattan distance
from their pins. The longest takes about 0.43 ns, a ninth of what fits,
and a register at the far corner of its band (under 3 mm away) would still
fit. The raised capacitance costs about 10% a millimetre here, so it does
not close this path. The binding rule is the 27.6 fF at the pin, which
placement repair meets with a buffer at each data pin. The read ports of
the sample buffers and survivor memories have the same half period, and
each faces the band of the unit that reads it.

Channel under the keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro port is in use at four channels, so sample buffer 2 under the
keep-out cannot face a spare port up as bank B does at three channels. It
is flipped and turns its write port up, into a channel between row 2's top
(1,636.1 um) and the keep-out's bottom edge (1,701.66 um). The script puts
row 2's top at least 60 um below the keep-out (20 um at three channels) and
rounds it down onto the strap grid of 6.9 um, which leaves 65.56 um. The
channel holds 23 whole cell rows and 96 met3 tracks.

The write port has 38 pins on the macro's top edge at x = 236 to 452 um,
all under the keep-out: 32 data, 4 mask and 2 address. Only 20 data and the
2 address pins carry signals, because the upper 12 data bits and the mask
are constants from tie cells. The other 7 address bits, the clock, the chip
select and the write enable lie on the macro's west side, which faces the
west strip.

Two pins of the read port share this edge: port 1's address bits 8 and 7,
at x = 771.8 and 772.4 um, 42 um east of the keep-out's edge (see
*Port-1 address pins*). Their registers stand with the port's other seven in
the gap east of the macro (x = 841 to 880 um and y = 1,526 to 1,572 um in
the placement of the current netlist), so both routes run up the gap and
about 70 um west along the channel, 0.13 and 0.14 mm in all. The channel
thus carries 24 signal pins of the macro. Its routes are the 22 of the
write port west of x = 452 um and the two address bits between x = 772 and
841 um, against 96 met3 tracks along its whole length.

Channel 2's samples enter at its I/Q pins on the west edge (y = 850.83 to
1,266.25 um), meet the capture registers in the west strip, and reach the
port's pin registers a cycle later, which stand in the west strip and in
the channel. In the first placement the capture registers lie at x = 37 to
106 um and y = 1,333 to 1,355 um, and the pin registers reach up to
y = 1,654 um. The farthest data pin is about 0.68 mm from the capture
registers. Both steps have a whole period, so the route costs about 0.4 ns
of 12.5 ns.

The power grid has met4 straps 1.6 um wide at 27.14 um for each net (VSS
at x = 19.09 + 27.14k um, VDD 13.57 um east of each) and met5 straps 2.4 um
wide at 27.2 um (VSS at y = 19.04 + 27.2k um, VDD 13.6 um above each),
placed from the core's corner, which the derivative shares with the first
layout. Between x = 155 and 730 um no met4 strap reaches the channel from
above or below, since sample buffer 2 cuts them under it and the keep-out
over it. The grid leaves a met4 stub across the channel at every strap
position, and five met5 straps cross the channel (VDD at y = 1,637.44,
1,664.64 and 1,691.84 um, VSS at 1,651.04 and 1,678.24 um), running from
the west edge of the die to the east edge. The rows of the channel are
therefore fed from the met5 straps through the stubs, and along their met1
rails from the full-height met4 straps of the west strip. In the routed
layout of the first synthesis the stubs run from about 1,645 to 1,700 um
and the same met5 straps from x = 0 to the east edge. Sign-off's static IR
check on the routed layout covers this corner.

Pins at four channels
~~~~~~~~~~~~~~~~~~~~~

The flow places pins on met3 on the west and east edges and on met2 on the
south edge (the horizontal and vertical pin layers of its settings). The
pin placer sets each group at its least pitch of two tracks, 1.36 um on
met3 and 0.92 um on met2, inside the stretch that the pin script gives it,
so a channel's 21 I/Q pins take 27.2 um of their 415 um stretch. The routed
layout of the first synthesis has exactly these layers and pitches.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer, pitch
     - Placement
   * - west, below the keep-out
     - ``iq_i``, ``iq_q``, ``iq_valid``
     - 84 (21 a channel)
     - met3, 1.36 um
     - y = 20 to 1,681.66 um in four stretches of 415.42 um, channel 0
       lowest, each in port order
   * - east
     - ``bit_*``
     - 32 (8 a channel)
     - met3, 1.36 um
     - beside the band that the channel's survivor memory faces with its
       traceback port: channel 0 at y = 5.44 to 363.96 um, channels 1 and 3
       at 780.5 to 1,000.03 and 1,000.03 to 1,219.56 um, channel 2 at
       1,636.1 to 2,426.24 um
   * - south
     - AXI4-Lite (106), ``clk``, ``rst_n``, ``reg_rst_n``, ``reg_clk_en``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 128
     - met2, 0.92 um
     - x = 1,424.36 to 2,224.36 um, 800 um around the centre

Scan and clock gates at four channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every flop is a scan flop. The flow replaces the 21,678 flops of the first
synthesis by their scan twins after the floorplan, and placement stitches
them into the eight chains of the shift mode. In the first placement six
chains hold 2,710 flops and two hold 2,709 (21,678 / 8 = 2,709.75), and no
chain ends on a synchroniser's first stage. A load of the longest chain
takes 2,710 shift cycles, 108.4 us at 25 MHz.

The netlist holds 125 clock gates (sdlclkp_4): 30 in each channel,
including its four SRAM port gates, one on each of the four bank ports, and
the register-clock gate. At three channels the banks have three gates, which
gives 94. In the first placement 20,962 of the 21,678 flops are behind a
gate and 716 stay on the free-running clock. In ``shift``, ``test_mode``
opens every gate, as at three channels.

Clock tree at four channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three-channel bound of 3.2 ns and the 1.0 layout's skew do not apply to
the derivative. Its budget is derived here from its die, its clock pins and
the updated kit, and the clock-tree check holds its routed layout to it.

The clock enters at ``clk`` on the south edge of the 3,649 x 2,432 um die,
where the pin placer puts it within the 800 um around the middle: 1,553 um
from the west corner in the placement of the current netlist, and 1,852 um
in the first placement. The tree reaches 21,698 clock pins (21,568
core-clock and 110 register-clock flops and the 20 clock pins of the SRAMs)
through the 125 gates. The farthest flops, in the north-east corner, lie
about 4.5 mm of wire from the pin (4.2 mm in the first placement), against
3.9 mm at three channels.

The updated kit takes clkbuf_1 out of the clock cells. The ECO of release
1.1 replaced the 113 clkbuf_1 of its tree by larger clock buffers and kept
every sink within 27 ps of its arrival, so the ban costs the tree little.
The raised capacitance makes every clock wire slower. A clkbuf_16 that
drives 1 mm of wire and the next clkbuf_16 takes 0.63 ns on met3 and
0.49 ns on met4 at ss, against 0.57 and 0.47 ns at the kit's capacitance,
with each stage's input slew taken from the stage before.

The budget is sized from the builder's tree of release 1.1, as the
clock-tree check measured it: 3.670 ns of mean core-clock insertion at ss
on the routed base, and 3.836 ns on the ECO layout, which keeps that tree
under the raised capacitance.

* Raised capacitance. About 14% more wire capacitance at ss moved the mean
  by 0.166 ns, so about 1.2 ns of the mean is set by the wires and about
  2.5 ns by the cells.
* Larger die. Every level's wire is an eighth longer (3,649 / 3,238 =
  1.127), which adds 0.127 x 1.2 x 1.14, about 0.17 ns.
* More pins. 21,698 pins are 1.33 times the 16,336 of release 1.1, which is
  0.41 of a level more in a binary tree, so the deepest paths go from 17 to
  18 levels. At about 0.26 ns a level (3.836 ns over the mean of the path
  depths of 13 to 17 that the builder reported), this adds about 0.10 ns.

The mean core-clock insertion at ss comes to 3.836 + 0.17 + 0.10, about
4.11 ns. The register clock's flops lie behind the register-clock gate and
its copies, whose mean came 0.14 ns (base) and 0.18 ns (ECO) after the core
clock's, so it comes to about 4.29 ns.

A count of the builder's binary tree level by level agrees. One path to
the farthest flops was timed with the kit's ss Liberty: a buffer at the pin,
ten levels that halve the die in turn (a wire of 1.49 mm to the middle, then
0.91 mm down to 0.04 mm, at the raised met3 capacitance), clkbuf_16 on wires
of 0.3 mm and more and clkbuf_8 or clkbuf_4 below, each driving two of the
next, then a gate copy and a flop. About 1,000 leaf buffers still need ten
levels, so the count does not see the extra pins. It leaves out wire
resistance and the builder's sizing and gives 5.21 ns for the derivative
against 5.01 ns for the same count on release 1.1 with the raised
capacitance, which measured 3.836 ns. Scaled by that ratio (0.766), the
derivative's tree comes to about 3.99 ns, 0.12 ns under the figure above
(an estimate).

The builder balanced release 1.1 to 0.132 ns of skew with placement
parasitics, under its limit of 0.2 ns, and routing added 0.19 ns to the
measured 0.321 ns. The derivative's tree is balanced with the raised
parasitics from the start, so the 0.086 ns that the ECO layout added by
raising the capacitance under a finished tree is not expected. The routing
share grows with the delay that the wires set, by 1.127 x 1.14 = 1.28 times
to 0.24 ns, and the skew comes to about 0.37 ns.

The builder's limit of 0.2 ns would let the tree leave placement with up to
0.2 ns, which the routing share takes to 0.44 ns, over the bound. The
derivative's builder therefore aims at 0.13 ns, the bound of 0.40 ns less
the routing share of 0.24 ns and 0.03 ns of margin, so the tree must leave
placement with at most 0.16 ns (0.40 - 0.24) to meet the bound after
routing. The aim is a setting of the level, and 0.2 ns stays for the
three-channel block. Both figures will be measured on the derivative's
layout.

The clock-tree check holds each clock of the routed layout to these two
bounds at ss, with the max-RC parasitics of the updated rules:

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget at ss
     - Expected at ss
     - Expected at ff
   * - mean insertion delay, each clock
     - at most 4.4 ns
     - 4.11 ns (core clock), 4.29 ns (register clock)
     - 1.54 ns, 1.60 ns
   * - skew, latest less earliest flop arrival
     - at most 0.40 ns
     - 0.37 ns
     - 0.18 ns

The ff figures take the measured ratios of the release 1.1 base: 0.374 of
the ss insertion for the core clock (1.374 / 3.670), 0.372 for the register
clock (1.415 / 3.808) and 0.495 of the ss skew (0.159 / 0.321). The ECO
layout's ff insertion of 1.432 ns gives the same ratio (1.432 / 3.837 =
0.373). Its ff skew has not been measured since the ECO's clock-slew repair,
which moved its ss skew from 0.410 to 0.407 ns, so the skew ratio rests on
the base alone. The skew budget stays under the ECO layout's 0.407 ns, with
the same capacitance.

The insertion bound is checked against the path that the insertion delay
reaches, the bit-stream outputs. At ss an output must be at its pin
12.5 - 6.25 - 0.3 = 5.95 ns after the clock edge, with 50 fF on the pin.
Its register (sdfrtp_1) takes 1.01 ns from clock to output into the 50 fF
alone, or 0.61 ns into a buffer and 0.33 ns more through a buf_4 into the
50 fF (the kit's ss Liberty, 0.21 ns of clock slew). The port budgets count
from the mean clock arrival at the block's registers (*GFSK trellis
demodulator: integration notes*, *Port budgets*). Sign-off times them
against a register near the mean, whose latency enters the required time
with the same late derate as the launching register's, so the mean
insertion cancels on the block's side. The path then needs 1.05 x (the
launching register's clock arrival after the mean + clock to output +
route) to stay within 5.95 ns. With that arrival at most the 0.40 ns skew,
0.61 ns into the first buffer and 0.33 ns out of the last, 4.33 ns are left
for the route between, about 7 mm of buffered met3. In the placement of the
current netlist the longest is channel 2's, 3.5 mm, because its output
registers stand in band 1 while its pins lie beside band 2. Counted from the clock pin instead, as if the SoC did
not match the insertion delay, the same path would allow a mean of only
(5.95 - 1.05 x (0.40 + 1.01)) / 1.05 = 4.26 ns with every register at its
pin, and about 2.2 ns with that route. No path of the block therefore needs
the mean below 4.4 ns. The bound stays at the register clock's expected
4.29 ns with 0.1 ns of margin, so that the check catches a tree that grows
past its derivation, and the SoC must match the insertion delay that the
integration notes give.

The tree script (``flow/cts_setup.tcl``) finds the gates and sinks by
query, the builder aims at the level's skew and places copies of the gates
next to their sink clusters, and the trunk stays on met3 and met4. At the
21.7 pins a leaf of release 1.1 (754 leaf buffers for 16,336 pins), the tree
needs about 1,000 leaf buffers. The four-branch trunk measured at three
channels is not used, since its skew was 0.98 ns.

The derivative's tree differs from the three-channel layout's in five steps.

* No data paths. The builder builds the tree without looking at the data
  paths, which made it 0.5 ns earlier (4.20 against 4.71 ns with placement
  parasitics).
* Leaf clusters of 40. Left to itself, the builder copied the clock gates of
  the current netlist 216 times, down to clusters of a few flops, and built
  18 to 21 levels above them. With up to 40 sinks a leaf buffer
  (``LEVEL_TREE_CLUSTER``) it makes 20 copies and 13 to 16 levels, and its
  own estimate of the latency falls from 4.39 to 4.56 ns to 4.18 to
  4.47 ns. A cluster span of up to 100 um, or clkbuf_16 for every tree
  buffer, made the tree later (4.86 and 6.74 ns routed, run 35).
* Root at the pin. The builder left the root inverter where its trunk
  starts, 514 um of wire from ``clk`` in an earlier placement, so the SoC's
  driver (clkbuf_8 in the SDC) drove 0.135 pF before the first gain stage.
  After the builder, ``flow/clock_root.tcl`` moves the root to the pin and
  spaces any single-sink repeaters behind it evenly along the trunk's path
  to its first branch, with the path's corners kept outside the macros, each
  at the strongest clock cell of its function.
* Routed evening-out. Once the design is routed, its timing is repaired and
  the tree is evened out again on extracted parasitics, because routing
  spreads the flops' arrivals. The router's own session repairs no tree: on
  run 34's layout that repair resized 1,071 cells and moved the mean 0.43 ns
  later for 16 ps less skew.
* Trim on sign-off's extraction. The router's extraction reads the trunk
  nets' capacitance 16 to 23% below the OpenROAD extraction that sign-off
  uses, so the router's even tree is not even to sign-off. Last in the
  routing stage, the layout is extracted as sign-off extracts it, and
  ``flow/clock_trim.tcl`` places a window of 0.36 ns where the core clock's
  flops lie outside it by the least time in sum. For the flops outside it,
  it tries every other size of the leaf driver and of up to five tree cells
  above it (buffers, inverters of every family and clock gates), judges each
  on the flops below the cell's parent, and keeps the size that leaves the
  least time outside. The register clock's flops are held to the same
  window. No size may raise a clock pin's slew above the worst that the tree
  had before the trim, because weak leaf drivers broke sign-off's clock-slew
  limit of 150 ps at tt. Moving the window earlier gained at most 20 ps of
  mean for more skew.

On the routed layout of run 35 the clock-tree check measures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget at ss
     - At ss
     - At ff
   * - mean insertion, core clock
     - at most 4.4 ns
     - 4.445 ns
     - 1.681 ns
   * - mean insertion, register clock
     - at most 4.4 ns
     - 4.548 ns
     - 1.689 ns
   * - skew, core clock (register clock)
     - at most 0.40 ns
     - 0.336 ns (0.166 ns)
     - 0.133 ns (0.059 ns)

Both means stay over the budget, so the tree is open. By its own
measurement the trim took the core clock's skew from 0.497 to 0.336 ns and
the register clock's mean from 4.626 to 4.550 ns, and moved the core
clock's mean by 3 ps. The latency is set before the trim: on the path to
the latest register-clock flop, the root inverter at the pin drives 0.38 pF
of trunk to the die's middle, where the next inverter takes 0.55 ns with
0.40 ns of input slew, and behind the register-clock gate three levels take
1.14 ns to its 111 flops, which lie about 250 um south of it.

On run 39's layout, the layout of the current RTL, the same flow gives
4.907 ns and 0.467 ns for the core clock and 4.838 ns for the register
clock at ss (1.792 and 1.750 ns at ff, sign-off's mean at the port
registers), so the means and the core clock's skew miss the budget (run 38
gave 5.085 ns and 0.416 ns, run 37 4.715 ns and 0.466 ns). The
builder balances every leaf to its slowest branch, a trunk to a clock gate
with a subtree of up to 1,600 flops, with chains of small buffers in front
of the early leaves, and its result moves by more than a nanosecond with
the placement: clusters of at most 80 um gave 4.11 to 4.30 ns at the tree
stage of run 36's placement and 6.01 to 6.19 ns on run 37's, where
clusters of 40 alone gave 4.62 to 4.91 ns.

Power and IR drop at four channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate scales the groups of release 1.1's power, measured by
sign-off on the sustained workload at tt, by what the derivative adds. Every
figure of the last column is an estimate, and the SRAMs' part rests on
their Liberty power.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1
     - Scaled by
     - Four channels (estimate)
   * - SRAMs
     - 42.8 mW
     - ten macros for eight
     - 53.5 mW
   * - registers
     - 23.7 mW
     - 21,678 flops for 16,320
     - 31.5 mW
   * - clock network
     - 19.0 mW
     - 21,698 clock pins for 16,336, with the trunk an eighth longer
     - 26 mW
   * - logic
     - 16.5 mW
     - 127,067 cells for 94,729
     - 22.1 mW
   * - raised capacitance
     - 1.9 mW (ECO layout against the base)
     - four channels for three
     - 2.5 mW
   * - total
     - 102.0 mW
     -
     - 136 mW

If the SRAM power grew with the channel count (4/3) rather than with the
number of macros, it would be 57.1 mW and the total 139 mW. Either way the
derivative stays about a quarter under the goal of 186.7 mW, which
sign-off's power check holds it to.

Static IR drop was 0.23% (4.2 mV) on the release 1.1 base and 0.24% on its
ECO layout. The derivative has the same grid, with straps at the same
pitch, fed where they meet the die edge and not along the keep-out. For an
edge-fed grid of fixed pitch and aspect ratio the drop grows with the
block's total current rather than its size, so scaling by 136 / 102 gives
about 0.31% (5.6 mV), an estimate, against the limit of 2% per rail. The
IR check counts each of the ten SRAMs at 4 mW.

Updated kit
~~~~~~~~~~~

The derivative is built on the updated kit from the start, as a new
tape-out after the kit update would be. A build-time script writes the
updated files from the installed kit, and it only removes or tightens: the
list of banned cells, the technology LEF and layer parasitics with the
raised capacitance, and the extraction rules of the three RC corners.

The 14 banned cells are dlygate4sd1_1, dlygate4sd2_1, dlygate4sd3_1,
dlymetal6s2s_1, dlymetal6s4s_1, dlymetal6s6s_1, clkbuf_1, mux4_1, xor3_1,
xor3_2, xor3_4, xnor3_1, xnor3_2 and xnor3_4.

* Synthesis never maps to a banned cell, and the first synthesis has none.
* Placement repair, the tree and hold repair take the same list as cells
  not to use. Hold repair therefore pads with buffers instead of delay
  gates, which takes more area for the same delay. The hold-buffer limit
  stays under 8% of the standard-cell area (0.53% on the release 1.1 base).
  The tree builds from clkbuf_2 up.
* The flow's wire parasitics, used in placement, repair and the tree, and
  sign-off's extraction at every corner have the raised capacitance.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit (fF/um)
     - Updated (fF/um)
     - Rise
   * - met1
     - 0.172
     - 0.198
     - 15%
   * - met2
     - 0.136
     - 0.157
     - 15%
   * - met3
     - 0.215
     - 0.247
     - 15%
   * - met4
     - 0.148
     - 0.160
     - 8%
   * - met5
     - 0.154
     - 0.166
     - 8%

The derivative has no ECO, so the ECO's counts of replaced cells and
changed instances do not apply to it.

Cell count at four channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's count by unit is added once its count synthesis has run.
The first synthesis, the one made after ID took the channel count, and
run 39's give the block total.

.. list-table::
   :header-rows: 1

   * - Part
     - Planned cells
     - First synthesis
     - After ID took the count
     - Run 39
   * - block
     - 48,000 (4 x 11,000 + 4,000)
     - 125,073
     - 127,067
     - 141,087

The count is the floorplan's, of standard cells. The synthesis reports
(125,083, 127,077 and 141,097) also count the ten macros. 21,678 of the
cells are registers in the first two and 23,223 in run 39's, whose RTL has
the correlator's repairs since release 1.2. Release 1.1's 94,729 cells
scaled by 4/3 predict 126,305, 1.0% above the first count and 0.6% below
the second. The
size ceiling is 144,000 cells, 1.5 times the cell figure of 96,000, which is
twice the planned 48,000.
