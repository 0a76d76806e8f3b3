Run 27: the routed repair in the derivative's flow
==================================================

Run 26's layout failed sign-off on slew (31 pins over 1.0 ns at ss) and on
the setup of one port path (-0.119 ns). Its trial of a routed repair fixed
most of both, so the repair now runs in the derivative's route stage, after
the tree has been evened out and before the fillers
(``flow/routed_repair.tcl``).

The repair reads the routed layout's extracted parasitics, each corner with
the rules of its own RC. It repairs slew and load with test mode set free,
then setup, keeps every cell that stands locked while the new ones are
legalised, and routes again the nets of new and resized cells. Nets routed
with over twice their pins' half perimeter and 300 um more are routed again
from the start, since the repair estimates them along their pins. Hold is not
repaired here. With hold repair the same script added 1,680 cells, and their
routing cost 1.1 ns of setup (run 26).

We rebuilt the derivative from the tree on in the clean clone of run 26 at
commit 326d5d2 and ran ``signoff run signoff/gfsk_demod_4ch.toml --only
slack,electrical,clocks``. It was not a whole sign-off::

    OPEN  electrical   13 of 19 items passed
          fail slew/func/ss_100C_1v60: 6 pins over; worst u_demod.u_channel[2].u_demod_channel.
          u_survivor_memory.u_sram.u_port0_gate.u_cell/SCE 2.348 ns (at most 1), ...
    FAIL  slack        42 of 43 items passed
          fail pending/*: nothing fails under the pending row gfsk_demod_4ch:slack: remove the row
    PASS  clocks       13 of 13 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26 (whole sign-off)
     - Run 27 (slack, electrical, clocks)
   * - setup at ss, worst
     - -0.119 ns, 2 endpoints
     - +0.377 ns
   * - hold at ff (at ss)
     - +0.064 ns (+0.242 ns)
     - +0.064 ns (+0.239 ns)
   * - pins over the slew limit at ss, tt, ff; over load
     - 31, 7, 4; 1
     - 6, 2, 2; 0
   * - repair (router's extraction): cells changed, nets routed again
     - 
     - 39, 80 (27 of them detoured)
   * - core_clk mean insertion and skew at ss (clock-tree check)
     - 4.444 ns, 0.428 ns
     - 4.446 ns, 0.432 ns
   * - clock-pin slew at tt, port skew at ss
     - 118.0 ps, 0.179 ns
     - 118.0 ps, 0.185 ns

The pending row of the setup miss is removed, as sign-off asks. The six
pins left over the slew limit are on the test-mode net, whose branch to the
SRAM port gates of channel 2 is routed with 2,955 um of wire between pins
that are 294 um apart in half perimeter. The repair routed it again from the
start and the router laid the same detour. The gates stand in the 60 um
channel between channel 2's sample buffer and survivor memory, at the gcell
that global routing leaves 170% full, and their pins are reached only round
the macros. The cure is in placement: keep these gates out of the channel or
give the channel's mouth room. It is not made.

Not run on this layout: DRC, LVS, IR, power, the gate-level runs and the
project's other steps. Run 26's whole sign-off stands for them, and the
routed repair changed 39 cells and 80 nets after it.

The three-channel level has no routed steps. Its netlist, routed DEF and
ECO DEF, rebuilt at commit cad697a, keep the SHA-256 of release 1.1
(``1e462e21``, ``b78aae5e``, ``0964e9b5``).
