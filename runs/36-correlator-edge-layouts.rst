Run 36: both levels on the correlator's edge search
===================================================

The correlator of run 34 opened its estimate window at the block that
completed the detection and put the start a fixed distance before it, so at
low Eb/N0 the start followed a late detection into the access address; a
window opened on the preamble's second block took products from before the
preamble; and after an arming inside a packet the wait kept a reference from
inside it, so the search ran unguarded in the noise after the packet. The
RTL of this run looks back from the detection for the preamble's edge and
places the start and the window from it, and the wait's reference follows
the power down. Both levels were laid out again from synthesis, the late
kit update was applied to the three-channel layout again by ECO, and each
was signed off with ``--record``.

Runs on the way
---------------

Each of these decided a change that the final layouts carry.

- Four channels, density 0.55: global routing stopped with 10,406 tracks of
  overflow, 314% of what detailed routing can fill under channel 2's
  survivor memory, between its sample buffer and bank B. Global placement
  in its routability mode gave the same placement. At density 0.50 global
  routing ended with 5,711 and at 0.45 with 3,137, and both routed; 0.50 is
  kept at both levels. The final layouts end global routing with 1,329
  (three channels) and 1,048 (four) tracks of overflow.
- Three channels, first sign-off: ``scan_in[1]`` missed shift-mode hold at
  the first flop of channel 2's chain by 0.131 ns at ss (0.084 at tt,
  0.050 at ff). The functional SDC gives the scan inputs half a period, so
  the layout's hold repair never saw their shift-mode hold, which
  ``flow/shift_paths.tcl`` now sets. The same run's RTL comparison found 336
  registers of the edge search and the window to differ: it paired the
  unpacked one-bit flag arrays with other netlist registers, although the
  netlist shifts them as the RTL does. The flags are now packed vectors, and
  the comparison passes.
- Three channels, second sign-off (density 0.55): 25 pins of detoured nets
  over the 1 ns slew limit at ss, the worst at 1.394 ns. At 0.50 the
  hand-off extraction still showed one pin at 1.041 ns and at 0.45 two
  (1.179 ns), so the three-channel level now runs the routed slew and load
  repair of the derivative's flow after detailed routing, on the installed
  kit's rules. It started from 0 violations by its own extraction, resized
  or added 7 cells and routed 38 nets again; the hand-off extraction then
  showed no pin over the limit.
- Four channels, first sign-off: every item passed that ran but the
  mutants (25 of 30, 83.3% against 85%), and the run was stopped before the
  routing item. The new survivor held the edge search's power test at 1 at
  distance 7, the history's last entry. Variant 10 of the preamble case
  kills it (three of its packets fail with it), and an earlier survivor
  of the three-channel draw, a missed confirmation beyond a bridged block,
  is killed by variants 8 and 9.

Commands
--------

The three-channel level was built from commit 71d9d14 and signed off at
1975b71 in one work tree, and the derivative built from 49641df and signed
off at 6be5aee in another; both build folders were empty at the session's
start::

    make THREADS=7 signoff SIGNOFF_FLAGS=--record
    make LEVEL=gfsk_demod_4ch THREADS=6 signoff SIGNOFF_FLAGS=--record

After each layout, ``flow/power_sources.py`` wrote the IR feeds of its die
(both dies grew with the edge search's cells), and after the ECO
``eco/eco_count.py`` gave the frozen check's except list and the
replaced-cell table. These files are not inputs of any stage.

Results
-------

::

    SIGNOFF PASS gfsk_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gfsk_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gfsk_demod_4ch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project step passed except the clock-tree check on each layout: both
floorplan checks and the ECO's, the views test (12 of 12 figures within the
limit) and its SDC test, the routed scan shift and its test, the four-state
check and its test, the hold-buffer check and its planted test, the
reset-crossing check and its planted test, the ECO's counts and kit-update
tests, and at four channels the banned-cell steps and the planted
clock-tree test.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 34 / run 36
     - ECO, run 34 / run 36
     - Four channels, run 35 / run 36
   * - setup at ss
     - +0.514 / +0.255 ns
     - +0.307 / +0.025 ns
     - +0.473 / +0.710 ns
   * - hold at ff, functional
     - +0.096 / +0.106 ns
     - +0.112 / +0.102 ns
     - +0.095 / +0.102 ns
   * - clock-tree check at ss: core mean, skew
     - 4.394, 0.359 / 4.237, 0.484 ns
     - 4.592, 0.471 / 4.430, 0.519 ns
     - 4.445, 0.336 / 5.522, 0.332 ns
   * - power at tt, workload
     - 101.5 / 102.5 mW
     - 103.4 / 104.4 mW
     - 130.8 / 132.5 mW
   * - cells at synthesis; placed
     - 96,482; 110,748 / 101,939; 118,228
     - 111,064 / 118,420 placed
     - 128,736; 151,514 / 137,452; 161,049
   * - hold buffers
     - 0.84% / 0.77%
     - 0.95% / 0.84%
     - 1.16% / 1.13%
   * - mutants, all and control
     - 27/30, 17/20 / 27/30, 17/20
     - 27/30, 17/20 / 28/30, 17/20
     - 26/30, 18/20 / 26/30, 18/20

The ECO's setup slack of +0.025 ns is the margin that this run leaves the
kit update; its worst path is in ``build/signoff/gfsk_demod_eco/timing``.
The derivative's tree is 1.08 ns later than run 35's on the same tree flow,
on a die 42 um wider and a placement at density 0.50; the cause was not
measured.

Not checked
-----------

- No run with the release bars.
- The correlator's margins come from the model, whose RTL agreement rests
  on the bench's cases; the 12 dB figures at the ports come from the
  ``noise`` run's five packets a channel only.
- The three-channel sign-off ran the bench with the preamble case of
  commit 1ccdd53 (variant 10 with two packets at 40 dB). The final
  case adds the packets at 30, 20 and 12 dB; a run of ``signoff run
  signoff/gfsk_demod.toml --only lock,design,bench`` on it passed.
