Run 38: both levels on the correlator's carrier test
=====================================================

Run 37's correlator ended its search 11 blocks after P last doubled. An
unmodulated carrier doubles P at its onset and never alternates, so when a
transmitter's carrier came on more than about 18 symbols before the
preamble the count ran out during the carrier, the search stored the
carrier's P as its reference, and the preamble, which does not double P
again, was never found. The RTL of this run restarts the count at every
block of unmodulated carrier, which the leaky sums show as ``|G|`` below 3 P
and Re(F) at least P/2, so the search runs 11 blocks from the carrier's
end, however long the carrier is. Both levels were laid out again from
synthesis, the late kit update was applied to the three-channel layout
again by ECO, and each was signed off with ``--record``.

Runs on the way
---------------

- A test for the carrier: the ``noise`` run's ``carrier_lead`` case holds
  nine packets a channel behind carrier leads of 10 to 39 symbols at
  40 dB. On the RTL of df33385 it fails on every channel, with the packets
  behind leads of 24 symbols or more never delivered (15 of 27 at three
  channels, 21 of 36 at four)::

      ERROR 2674463000: channel 0: 5 of 9 carrier_lead packets never delivered: 4 (lead 24 symbols), 5 (lead 27 symbols), 6 (lead 31 symbols), 7 (lead 35 symbols), 8 (lead 39 symbols)

  With the carrier test the bench passes at both levels.
- First form of the test, on each block's own sums (the block does not
  alternate and its Re(F) is at least half its P). At 40 dB every packet
  was found, but at 20 dB and 150 kHz the model lost 1 of 400 packets
  behind a lead: noise put the carrier blocks' ``|G|`` above 4 P and their
  Re(F) near P/2 at random, the count started seven blocks before the
  preamble, and it ran out before the detection. The leaky sums average
  about four blocks and lost none.
- The leaky test with ``|G|`` below 4 P let 1 packet of the 2,400 at 12 dB in
  the model's correlator sweep detect 29.8 symbols after the preamble's
  start, in the access address. That packet was not traced. In 200
  packets at 12 dB the leaky ``|G|`` of the preamble's blocks lay below 4 P
  in 10% of them and below 2.4 P in 1%, so noise can let the preamble
  itself restart the count. At 3 P the sweep's figures equal run 37's at
  every Eb/N0, and no packet behind a lead is lost at 20 dB.

Model figures
-------------

The correlator behind a carrier of 10 to 40 symbols that starts abruptly,
400 packets a point (``model/margins.py --sweep lead --packets 400``):

.. list-table::
   :header-rows: 1

   * - Eb/N0, offset
     - Missed, run 37 / run 38
     - Starts outside -4 to +8 symbols, run 37 / run 38
   * - 40 dB, ±50 kHz
     - 244 / 0
     - 0 / 0
   * - 40 dB, ±150 kHz
     - 274 / 0
     - 0 / 0
   * - 40 dB, ±200 kHz
     - 262 / 262
     - 0 / 0
   * - 20 dB, ±50 kHz
     - 254 / 0
     - 3 / 11
   * - 20 dB, ±150 kHz
     - 246 / 0
     - 3 / 8
   * - 14 dB, ±50 kHz
     - 267 / 23
     - 17 / 49

A carrier more than about 160 kHz off has Re(F) below
P/2 and is not taken for one, so at 200 kHz nothing changed. The early
starts behind a carrier at 20 dB and below are the edge search's: noise
lets some carrier blocks pass its alternation test, and the edge moves
into the carrier's last blocks. They were there before at leads of 4 to 18
symbols and now show at every lead, since those packets are now found.

Without a carrier the correlator sweep (``--sweep sets --packets 2400``)
and the noise, offset and sample-rate sweeps at 200 packets a point give
run 37's figures exactly. The first forms above and the search's length in
bursts of random bits with no preamble were measured with a scratch copy
of the model's correlator, which is not kept: in 300 such bursts the search
ran 11.0 blocks on average at 12 dB (at most 22), as before, and 11.9 at
20 dB (at most 26, against 24), with the same detections.

Layouts
-------

The carrier test makes the correlator's leaky Re(F) live, which synthesis
had removed as unread, and the netlist came out with 1,022,074 um2 of cells
(103,487 cells) against run 37's 1,007,254 um2 (103,567). Most of the
difference is in the mapping of arithmetic across the channels (834 more
full adders, 1,737 fewer o21ai_0), not in the new logic. The floorplan
script sized a die of 3,283.48 x 2,186.88 um from it, and the first
three-channel sign-off failed on the limits' die-area goal::

    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 7.1806e+06 (at most 7.175e+06)

The goal is release 1.0's outline, which joined the limits at RTL freeze.
The floorplan script now keeps that outline, 3,278.88 x 2,186.88 um, when a
netlist would need a wider die, and the three-channel layout starts at
45.11% (the floorplan check allows 44 to 46%). The four-channel level has
no die-area goal and still sizes its outline from its netlist. Its layout
from commit ef51422 is the same DEF, byte for byte, as the one from
3f3c4ea.

Commands
--------

The three-channel level was built from commit ef51422 and signed off at
c9b9c4b, and the derivative built from ef51422 and signed off at
c9b9c4b, in one work tree::

    make THREADS=7 gds views eco eco-views
    make THREADS=7 signoff SIGNOFF_FLAGS=--record
    make LEVEL=gfsk_demod_4ch THREADS=6 gds views
    make LEVEL=gfsk_demod_4ch THREADS=6 signoff SIGNOFF_FLAGS=--record

After the layouts ``flow/power_sources.py`` wrote the IR feeds of both
dies, and after the ECO ``eco/eco_count.py`` gave the frozen check's except
list and the replaced-cell table. The sub-makes that ``make signoff`` starts
for the ECO and the project steps run at the default of 8 threads, so
synthesis ran again there, with the same netlist.

Results
-------

::

    SIGNOFF PASS gfsk_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gfsk_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gfsk_demod_4ch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project step passed except the clock-tree check on each layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 37 / run 38
     - ECO, run 37 / run 38
     - Four channels, run 37 / run 38
   * - setup at ss
     - +1.065 / +0.645 ns
     - +0.926 / +0.474 ns
     - +0.276 / +0.271 ns
   * - hold at ff, functional
     - +0.096 / +0.092 ns
     - +0.100 / +0.111 ns
     - +0.077 / +0.087 ns
   * - clock-tree check at ss: core mean, skew
     - 3.843, 0.387 / 4.608, 0.430 ns
     - 3.995, 0.451 / 4.853, 0.444 ns
     - 4.715, 0.466 / 5.085, 0.416 ns
   * - power at tt, workload
     - 103.4 / 102.7 mW
     - 105.3 / 104.7 mW
     - 131.3 / 131.3 mW
   * - cells at synthesis; placed
     - 103,567; 119,504 / 103,487; 118,868
     - 119,608 / 119,470 placed
     - 137,533; 159,970 / 137,959; 160,550
   * - banned cells before the ECO; changed by it
     - 1,026; 1,131 / 1,077; 1,691 (1.42%)
     -
     -
   * - hold buffers
     - 0.42% / 0.51%
     - 0.45% / 0.71%
     - 0.65% / 1.04%
   * - mutants, all and control
     - 28/30, 17/20 / 28/30, 17/20
     - 28/30, 17/20 / 28/30, 17/20
     - 27/30, 18/20 / 26/30, 18/20

The base's tree came out 0.77 ns later than run 37's with the same leaf
clusters of at most 80 um, on a placement of the larger netlist in the
same outline; its latest flop is channel 2's output FIFO group register
behind that FIFO's clock gate. Setup slack fell by 0.42 ns on the base and
0.45 ns on the ECO layout. Which paths lost it was not analysed.
The clock-tree check's test (``make test-check-clock-tree``) failed at
first because the work tree of release 1.0 that it uses had lost its git
link on the new machine; with the work tree added again it passed. The
four-channel tree is 0.37 ns later than run 37's on the mean and 0.05 ns
tighter in skew, with the same leaf clusters of 40. Its four-channel
mutants draw leaves the six survivors that the verification plan explains.
