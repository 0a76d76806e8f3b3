Run 33: the derivative's release run
====================================

We ran ``make LEVEL=gfsk_demod_4ch signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit 99ca523, which holds run 32's record, with an empty
build folder and an empty HOME. It rebuilt the derivative from synthesis to
GDS and took 61 min::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gfsk_demod_4ch: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: 0 failed

Every figure equals run 32's, so the record check passed: setup +0.141 ns
at ss, hold +0.034 ns at ff, 130.6 mW on the workload at tt, cell area
1,547,140 um2 and 6.264 m of wire. Every project step passed: both
floorplan checks, the views test (12 figures within the limit) and the SDC
test, the routed scan shift and its test, the four-state check and its test,
the three banned-cell steps, the clock-tree check (4.296 ns mean, 0.391 ns
skew; register clock 4.203 ns) and its planted test (0.391 to 0.470 ns).
Commit 99ca523 is release 1.2.

Not run here: the three-channel level and its ECO, which this target does
not build. Their stage keys do not hold the derivative's new steps. In the
work tree that rebuilt them at commit f06a130, ``make -n LEVEL=gfsk_demod
final eco gds`` with the files of commit fbd4291 finds no synthesis,
placement, tree, routing, final or ECO stage to rebuild, only the GDS, which
that tree never built. Their netlist, routed DEF and ECO DEF were last
rebuilt and compared with release 1.1's at f06a130.
