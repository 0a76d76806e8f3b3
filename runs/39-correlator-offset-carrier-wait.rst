Run 39: both levels on the correlator's ``|F|`` carrier test and the wait's floor
=================================================================================

Run 38's correlator lost two kinds of packet on a clean channel. Its carrier
test asked for Re(F) of at least P/2, and a carrier turns the lag-16 sum F by
2π f over two symbols, so beyond about 160 kHz no block of a carrier held the
search count, and a lead of more than about 20 symbols ended the search
before the preamble. And after MAX_BITS or ``bit_end`` had ended a packet
still on air, the wait lowered its reference to the leaky P alone. That P
loses a quarter a block, so the reference followed the first packet's tail,
and a packet 5 to 7 blocks later at a third of its power never doubled it.

The RTL of this run forms ``|F|`` from the leaky F as ``|G|`` is formed, and a
carrier block has ``|G|`` below 3 P and ``|F|`` at least P/2 at any offset. The wait
lowers its reference to the lesser of P and 12 times the block's own power,
which falls to the noise in the first block without the packet, and ends
only where the block's power is at least its share of P, so the tail itself,
whose blocks are falling, never ends it. Both levels were laid out again from
synthesis, the late kit update was applied to the three-channel layout again
by ECO, and each was signed off with ``--record``.

Runs on the way
---------------

- Tests for both faults, in the ``noise`` run. The ``offset_carrier`` case
  holds nine packets a channel behind carriers 180 to 300 kHz off with leads
  of 12 to 39 symbols; on the RTL of 9c3aa1c 20 of 27 packets are lost at
  three channels and 28 of 36 at four. The ``weak_after_strong`` case holds
  six pairs a channel, a strong packet ended at MAX_BITS 40 and a weak one
  80 to 90 samples after it; every weak packet is lost there (18 of 18 and
  24 of 24)::

      ERROR 5879775000: channel 0: 6 of 6 weak packets of the weak_after_strong case never delivered: 1 (84 samples after strong packet 0, 5.1 dB below it), ...

- The first bench check on the mended RTL failed on seven filter sets of the
  ``offset_carrier`` case on channels 1 and 2, each the set of the channel's
  next packet. The bench read every channel's CH_STATUS once channel 0 had
  reached its checkpoint, and channel 0's later packets come up to 742
  samples after the other channels', so those had already found their next
  packet. The correlator alone, in a scratch Verilator harness armed at 21
  points before that packet, gave set 6 with the model's ratio of 3,552
  every time. The bench now checks each channel at its own checkpoint.
- The mutants check of the first bench caught 25 of 30 (85 needed). The new
  survivor inverted bit 14 of channel 1's floor of the wait. At 40 dB the
  floor is near zero, the mutant makes it 16,384, and a weak packet at
  amplitude 256 to 270 (P of 32,768 to 36,450) still doubles that. Every odd
  pair of the case now has noise at 20 dB, where the floor is about 7,800
  and the mutant's floor is more than half a weak packet's P, and the check
  catches 26 of 30. Those weak packets are checked whole with 8 to 20
  preamble bits, but not their filter set, which at 20 dB is within one of
  the nearest in only 63% of packets.
- A floor of 8 times the block power, lowered only where 16 times the
  block's power was below P, found the weak packet in 93 of 100 pairs at
  14 dB, against 135 of 200 at 12 times. But a single quiet block of noise
  then let the wait end in the noise after the packet in 1 of 100 armings
  at 14 dB and at 20 dB (4 of 100 at 28 dB with 6 times), and each such
  search could detect on noise. At 12 times, as with run 38's wait, 1 of
  200 armings at 14 dB started a search in the noise and none at 20, 28 or
  40 dB. These were scratch copies of the model, which are not kept.
- Holding the count only while every block since the rise of P, or all but
  one or two, was a carrier block lost 1 to 12 of 400 packets behind a
  carrier at 20 dB, where noise fails the carrier test in single blocks, so
  every carrier block restarts the count.

Model figures
-------------

The noise, offset, sample-rate and set sweeps give the specification's
figures of run 38 exactly.

.. list-table::
   :header-rows: 1

   * - Sweep (400 a point), Eb/N0 and condition
     - Missed, run 38's model / run 39's
   * - Carrier lead, 40 dB, ±200 kHz
     - 262 / 0
   * - Carrier lead, 40 dB, ±300 kHz
     - not run / 0
   * - Carrier lead, 20 dB, ±200 and ±300 kHz
     - not run / 0 and 0
   * - Weak after strong, 40 dB, gap 400 to 450 cycles
     - 168 / 0
   * - Weak after strong, 40 dB, gap 450 to 600 cycles
     - 6 / 0
   * - Weak after strong, 20 dB, gap 400 to 600 cycles
     - 57 / 0
   * - Weak after strong, 14 dB, gap 400 to 600 cycles
     - 212 / 116
   * - Noise alone after the strong packet, 40, 20 and 14 dB
     - 0 detections / 0 detections

The run 38 column of the pair sweep comes from run 38's correlator in a copy
of this commit's ``model/margins.py``. In bursts without a preamble
(``--sweep payload``) 7 of 400 at 40 dB, 4 at 20 dB, 2 at 14 dB and 1 at
12 dB are detected later than a search from the rise of P reaches, since a
long run of equal bits passes the carrier test; with run 38's test a scratch
run gave 1 to 2 at each Eb/N0 on another draw.

Layouts
-------

The correlator's new logic in each channel (the ``|F|`` register, the floor
of the wait and its comparisons) and another mapping of arithmetic took the
three-channel netlist from 1,022,074 to 1,036,082 um2 of cells (103,487 to
105,217 cells). On release 1.0's outline the floorplan reads 45.32%. The
four-channel netlist grew from 1,358,933 to 1,383,388 um2 (141,087 cells),
and the floorplan script sized a die of 3,709.44 x 2,475.20 um from it
(3,697.48 x 2,464.32 um in run 38), so its IR feeds were written again.
Global routing ended with 4,410 tracks of overflow at three channels and
5,232 at four, and detailed routing left no violation.

The base's worst setup path runs in channel 1's Farrow interpolator, at
+0.346 ns, and four rotator paths of the trellis follow at +0.353 to
+0.380 ns, under the 0.4 ns that the design review asks for on them. After
the kit update the ECO layout's worst path is a rotator of channel 2, at
+0.041 ns. Run 38's base had +0.645 ns; which part of the new placement
cost it was not analysed. The base tree came out 0.98 ns earlier than
run 38's with the same leaf clusters of at most 80 um (3.633 ns against
4.608 ns), still over the 3.2 ns bound; its latest flop is channel 2's
divider remainder register.

Commands
--------

The three-channel level was built from commit 5adaef4 and signed off at
be53075, and the derivative built from 5adaef4 and signed off at 7a94f66,
in one work tree::

    make THREADS=7 gds views eco eco-views
    make THREADS=7 signoff SIGNOFF_FLAGS=--record
    make LEVEL=gfsk_demod_4ch THREADS=6 gds views
    make LEVEL=gfsk_demod_4ch THREADS=6 signoff SIGNOFF_FLAGS=--record

After the layouts ``flow/power_sources.py`` wrote the IR feeds of both
dies, and after the ECO ``eco/eco_count.py`` gave the frozen check's except
list and the replaced-cell table.

Results
-------

::

    SIGNOFF PASS gfsk_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gfsk_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gfsk_demod_4ch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project step passed except the clock-tree check on each layout and,
in the four-channel run, the floorplan check on the placed and the routed
layout::

    FAIL macro rows: 3 rows of macros
    FAIL macro port sides: channel 0: bank port 0 band 1, sample buffer read band 1, survivor write band 2; ...

The check put macros in a row by their centres rounded to 10 um and binned
by 100 um. The 512x32 macros of a row stand 19 um lower than the 256x32
ones, which share their top edge, and on the taller die their centres
(586.0 and 595.6 um) fell into two bins. The check now takes the macros
whose vertical spans overlap as one row, its test moves one SRAM above
both rows and sees it fail, and the placed and routed layouts of both
levels pass all 27 items (commit 49b5610, run on the same layouts).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 38 / run 39
     - ECO, run 38 / run 39
     - Four channels, run 38 / run 39
   * - setup at ss
     - +0.645 / +0.346 ns
     - +0.474 / +0.041 ns
     - +0.271 / +0.393 ns
   * - hold at ff, functional
     - +0.092 / +0.102 ns
     - +0.111 / +0.101 ns
     - +0.087 / +0.026 ns
   * - clock-tree check at ss: core mean, skew
     - 4.608, 0.430 / 3.633, 0.395 ns
     - 4.853, 0.444 / 3.809, 0.468 ns
     - 5.085, 0.416 / 4.907, 0.467 ns
   * - power at tt, workload
     - 102.7 / 103.7 mW
     - 104.7 / 105.6 mW
     - 131.3 / 132.1 mW
   * - cells at synthesis; placed
     - 103,487; 118,868 / 105,217; 122,440
     - 119,470 / 122,606 placed
     - 137,959; 160,550 / 141,087; 166,813
   * - banned cells before the ECO; changed by it
     - 1,077; 1,691 (1.42%) / 1,101; 1,267 (1.03%)
     -
     -
   * - hold buffers
     - 0.51% / 0.41%
     - 0.71% / 0.46%
     - 1.04% / 0.94%
   * - IR drop, worse rail
     - 0.23% / 0.24%
     - 0.23% / 0.24%
     - 0.28% / 0.28%
   * - mutants, all and control
     - 28/30, 17/20 / 26/30, 17/20
     - 28/30, 17/20 / 26/30, 17/20
     - 26/30, 18/20 / 27/30, 18/20

What failed or was not checked:

- The clock-tree check on all three layouts, as in run 38
  (``signoff/pending``).
- The design review's 0.4 ns of setup on the rotator paths is not held:
  the base has four at +0.353 to +0.380 ns, and the ECO layout's worst
  path is a rotator at +0.041 ns. The flow repairs setup to 0.05 ns.
- The four-channel layout's hold slack at ff is +0.026 ns, on a path into
  channel 1's trellis lookup register; it was not analysed further.
- The ``make signoff`` of the three channels took 119 minutes, and the
  four-channel one 93; the four-channel run started while the
  three-channel project steps were still running.
