Run 10: clock tree, routing and sign-off timing
===============================================

The back end takes the placed database and its SDC, copies them with the synthesised netlist and
the SRAM views into ``build/backend``, and runs the clock tree, global and detailed routing,
filler cells, the final database and the GDS (``make gds``). On 8 threads the whole chain takes
about four minutes. Between layouts we ran sign-off's slack, electrical and clocks checks, which
extract the routed design with the kit's own rules. The router's and the tree builder's lines are
kept with the tool notes.

Four passes were needed before those three checks passed. The first ran on the placement of
run 3, the others on the placement of the high-effort synthesis (117,387 cells after routing).

Pass A: antenna repeaters and a port without a buffer
-----------------------------------------------------

The tree reached 16,333 sinks through 1,612 buffers with 4.3 ns of latency at ss, and detailed
routing ended with no violation and no antenna fault. Slack and clocks passed, electrical did
not::

    FAIL  electrical   8 of 10 items passed, 361 s
            fail slew/func/ss_100C_1v60: 3 pins over; worst antbuf20402/A 1.068 ns (at most 1), antbuf20528/A 1.018 ns (at most 1)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_wdata[6]

Antenna repair after global routing had put repeaters on long nets after the last repair of
slew, and one of those nets was ``test_mode``, which repair never buffers because case analysis
holds it. Placement repair had taken the buffer off ``axi_wdata[6]``, so its net met logic
directly. We now buffer every input other than ``clk`` whose net reaches logic, repair slew and
load again after antenna repair, never remove buffers, and keep a 20% slew and load margin.

Pass B: the test enable's net to the clock gates
------------------------------------------------

::

    FAIL  electrical   8 of 10 items passed, 379 s
            fail slew/func/ss_100C_1v60: 6 pins over; worst u_channel[1].u_demod_channel.u_clock_gate.u_cell/SCE 2.244 ns (at most 1), u_channel[0].u_demod_channel.u_clock_gate.u_cell/SCE 2.186 ns (at most 1)

The new port buffer on ``test_mode`` drives all four clock gates across the die. Case analysis
still held its net constant, so repair skipped it, and the flow read 0.57 ns there. The repair of
slew and load now runs with ``test_mode`` set free, and the case analysis is put back before
timing repair.

Pass C: a net that detours round row 2
--------------------------------------

::

    FAIL  electrical   9 of 10 items passed, 358 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer1470/A 1.036 ns (at most 1)

The net into ``rebuffer1470``, a repeater in the gap between bank B and sample buffer 1, leaves
band 1 eastward, climbs the gap beside bank A into band 2 and comes back down. The mouth of the
gap under sample buffer 1 is the most crowded spot of global routing (165% of what detailed
routing can fill), because that macro's port-0 pins lie on its west side. The flow read 0.77 ns
on this net, so sign-off's extraction gave 1.35 times its figure. The slew margin is now 35%.

In the same pass the rotators stood at +0.320 ns after routing, under the 0.4 ns that the ECO
needs. Repair after the tree now aims at 0.4 ns on the add-compare-select, rotator and
phase-update registers, by a setup uncertainty 0.4 ns above the SDC's on their clock pins that
is taken off before the constraints are written. The committed SDC is unchanged.

Pass D: passed
--------------

::

    PASS  electrical   10 of 10 items passed, 388 s
    PASS  slack        24 of 24 items passed, 388 s
    PASS  clocks       8 of 8 items passed, 705 s
    figures: period_ns=12.5 setup_slack_ns=0.99011 hold_slack_ns=0.05906

.. list-table:: Sign-off timing and the flow's own routed figures, by pass
   :header-rows: 1

   * - Pass
     - A
     - B
     - C
     - D
   * - Setup slack at ss, sign-off (ns)
     - +0.450
     - +0.563
     - +0.417
     - +0.990
   * - Hold slack at ff, sign-off (ns)
     - +0.120
     - +0.043
     - +0.071
     - +0.059
   * - Electrical faults
     - 4
     - 12
     - 1
     - 0
   * - Rotators, flow (ns)
     - +0.630
     - +0.706
     - +0.320
     - +0.903
   * - Add-compare-select, flow (ns)
     - +0.698
     - +0.799
     - +0.547
     - +0.929
   * - Phase update, flow (ns)
     - +0.631
     - +0.538
     - +0.555
     - +0.889
   * - Hold buffers
     - 694
     - 486
     - not counted
     - 466
   * - Router violations
     - 0
     - 0
     - 0
     - 0

The flow's figures come from its own extraction with both corners loaded. In pass D sign-off
reads 0.375 ns of clock skew, 0.160 ns of skew at the port registers, a latency of 4.16 ns at
ss and 1.55 ns at ff, and 101 ps of clock slew at typical.

Clock tree
----------

The register-clock gate and the three channel gates are balanced with the free branches by the
tree builder itself, and the SRAMs' clock pins are sinks of the same tree. At ss their arrival
lies 0.18 ns before to 0.09 ns after the flops' mean, and at ff 0.10 ns before to 0.02 ns after.
The gates themselves are reached 1.3 to 2.5 ns before the flops at ss. The tree's 4.0 to 4.3 ns
of latency at ss is large for 16,333 sinks and will cost clock power.

Not checked here
----------------

These runs judged only slack, electrical and clocks in the functional mode. The shift mode is
not yet in the sign-off configuration, so scan timing was not judged. Paths through the SRAMs
rest on their typical view with a 10% derate and are estimates.
