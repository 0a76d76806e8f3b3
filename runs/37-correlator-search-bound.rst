Run 37: both levels on the correlator's search bound
====================================================

Run 36's correlator placed the start from the preamble's edge, but a
search that missed the preamble at low Eb/N0 ran on into the payload and
could detect on an alternating run there, so a few packets started many
symbols late (two at 59 and 68 symbols in the model at 12 dB). The RTL of
this run ends the search 11 blocks after P last doubled and waits for the
next packet; the wait ends only where P also reaches the detection floor;
and the warm-up reference is 1.5 P, since the leaky sum holds only 175/256
of its settled value after four blocks. Both levels were laid out again
from synthesis, the late kit update was applied to the three-channel layout
again by ECO, and each was signed off with ``--record``.

Runs on the way
---------------

Each of these decided a change that the final layouts carry.

- Correlator, first form: the search ended 7 blocks after the rise. The
  bench's ``preamble`` run failed at both levels (6 errors at three
  channels, 9 at four): the packets behind a carrier lead of 4 to 8 symbols
  (variant 5) and the 14 dB packet of variant 9 were never delivered, and
  the reference model missed them too. P doubles at the lead's onset, so the
  count now restarts at every doubling during the search, runs 11 blocks (a
  lead of 4 blocks and the edge search's reach of 7), and the wait starts
  only at the detection floor, since in a quiet gap P doubles on noise and
  a search started there ended in the next packet's ramp.
- The warm-up reference of P alone let steady noise end the wait in 23 of
  300 armings at 14 dB in the model (3 of 300 at 1.5 P).
- A test for the bound: the ``noise`` run's ``late_preamble`` case holds a
  whole packet 24 blocks into a burst. On the RTL of a0f4249 the run fails
  on every channel (``a packet delivered from the first burst of the
  late_preamble case``); with the bound the bench passes at both levels.
- Clock tree, four channels: clusters of at most 80 um gave 4.11 to
  4.30 ns at the tree stage of run 36's placement (5.36 to 5.54 ns with
  the builder's clusters of 40), but 6.01 to 6.19 ns on this run's
  placement, where clusters of 40 alone gave 4.62 to 4.91 ns. Three
  channels on this run's placement: 4.81 to 4.97 ns with the builder's own
  clusters, 3.64 to 3.80 ns at 80 um, 3.69 to 3.86 ns at 75 um and 4.52 to
  4.65 ns at 85 um. The bound went to the three-channel level. In both
  trees the builder evens out the leaves with chains of small buffers in
  front of the early ones, 1.22 ns on average on run 36's four-channel
  tree, and the slowest branch (the trunk to a clock gate with a subtree of
  300 to 1,600 flops) sets the insertion delay. Copies of the large gates
  made before the tree, a root buffer and other settings were measured on
  run 36's placement and gave no setting whose neighbours came out alike.
- Four channels, first layout: sign-off's antenna check failed on two nets
  that the routed steps had routed again (met3 ratios 494 and 467 against
  400), and the router had left two met1 spacing markers where a buf_1 and
  a sdfxtp_2 abutted the keep-out's obstructions. Rows started two sites
  east of the keep-out gave another placement, whose global routing
  stopped with 10,021 tracks of overflow near channel 3's survivor memory,
  so the floorplan stayed as it was. The derivative's clock trim now moves
  the cells that abut the keep-out's east edge two sites east behind a
  temporary placement blockage (7 cells, 20 nets routed again, no marker
  left), and bridges any antenna violation that its routing leaves; on the
  final layout its check found none.

Commands
--------

The three-channel level was built from commit 140a68d and signed off at
a9d3f8a, and the derivative built and signed off at 8303e90, in one work
tree whose build folder held run 36's results::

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

Every project step passed except the clock-tree check on each layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 36 / run 37
     - ECO, run 36 / run 37
     - Four channels, run 36 / run 37
   * - setup at ss
     - +0.255 / +1.065 ns
     - +0.025 / +0.926 ns
     - +0.710 / +0.276 ns
   * - hold at ff, functional
     - +0.106 / +0.096 ns
     - +0.102 / +0.100 ns
     - +0.102 / +0.077 ns
   * - clock-tree check at ss: core mean, skew
     - 4.237, 0.484 / 3.843, 0.387 ns
     - 4.430, 0.519 / 3.995, 0.451 ns
     - 5.522, 0.332 / 4.715, 0.466 ns
   * - power at tt, workload
     - 102.5 / 103.4 mW
     - 104.4 / 105.3 mW
     - 132.5 / 131.3 mW
   * - cells at synthesis; placed
     - 101,939; 118,228 / 103,567; 119,504
     - 118,420 / 119,608 placed
     - 137,452; 161,049 / 137,533; 159,970
   * - banned cells before the ECO; changed by it
     - 2,002; 2,195 / 1,026; 1,131
     -
     -
   * - hold buffers
     - 0.77% / 0.42%
     - 0.84% / 0.45%
     - 1.13% / 0.65%
   * - mutants, all and control
     - 27/30, 17/20 / 28/30, 17/20
     - 28/30, 17/20 / 28/30, 17/20
     - 26/30, 18/20 / 27/30, 18/20

The base's setup slack rose by 0.81 ns, on a tree 0.39 ns earlier; which
paths gained was not analysed. The ECO keeps +0.926 ns. Its thinnest
margin is shift-mode hold at tt, +0.001 ns, from ``axi_araddr[9]``.

Correlator, in the model (``model/margins.py --sweep sets --packets 2400``):

.. list-table::
   :header-rows: 1

   * - Eb/N0
     - Missed, run 36 / run 37
     - Starts outside -4 to +8 symbols, run 36 / run 37
   * - 14 dB
     - 101 / 105
     - 5 / 3
   * - 12 dB
     - 423 / 439
     - 22 / 16

At 20 to 40 dB nothing changed. The noise sweep at 200 packets a point
still counts 140 bit errors in 51,200 at 12 dB; at 400 packets a point one
late packet, whose set is also six off, gives 124 of 144, and release
1.2's model gives 5 on the same draw while finding 44 fewer packets.

Not checked
-----------

- No run with the release bars.
- The 12 dB figures at the ports come from the ``noise`` run's five
  packets a channel only; the port measurement of 1,800 packets that
  showed the late starts was not repeated.
- The derivative's tree is the builder's with clusters of 40. Three
  settings were measured on this placement (clusters of 40 alone, and
  spans of 70 and 80 um), and none gave a tree within the 4.4 ns budget.
