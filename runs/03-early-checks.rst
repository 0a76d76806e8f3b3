Run 4: early sign-off and equivalence of the placed design
==========================================================

Placed-design check
-------------------

The flow's own check of the placed design was seen to fail on a copy of the functional SDC that
lacks the bit streams' maximum output delay and has a false path to a port that does not exist.
It reported the query that matched nothing and the 18 output ports without an output delay, and
stopped the flow. On a copy of the placed database with one SRAM unfixed and turned upside down
it reported the macro as not fixed, turned and outside the core. Run 2 had already seen it stop
on an unconnected supply.

Early sign-off
--------------

The first early run on the placed DEF of run 3 failed three checks:

- exceptions: the two ``set_max_delay`` and ``set_false_path`` lines of the resets had their
  reason in a comment above the block, not next to each line;
- constrained: ``scan_en`` and ``test_mode`` keep one value in every mode, since the
  configuration names only the functional mode;
- sdc: ``reg_clk_en``, ``clk``, the resets and the scan ports have no port entry that gives their
  budget, driver or load.

Each reset exception now has its own reason. The other two need the shift mode and entries for
the ports outside the locked limits in the project's sign-off configuration, which belongs to its
integrator. With the entries proposed for it (the two modes with their SDC files, and budgets,
drivers and loads for ``clk``, ``reg_clk_en``, both resets, ``test_mode``, the scan ports in the
functional mode and every port in the shift mode), a trial configuration outside the tree passed
lock, exceptions, constrained (19 items), sdc (20 items) and the tap rule, for SIGNOFF PARTIAL.
Until the configuration has them, ``make early`` fails, and so does CI.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After, with the proposed configuration
   * - exceptions
     - 2 of 6 without a reason
     - 3 of 3 items
   * - constrained
     - 11 of 12
     - 19 of 19
   * - sdc
     - 7 of 11
     - 20 of 20
   * - placement (taps)
     - not reached
     - 2 of 2

Equivalence
-----------

One proof of the placed netlist against the RTL did not finish. Without a reset it found no
relation between the registers, and with both resets named it ran out of its 40 minutes. Paired
register by register, 120 register bits of the RTL had no partner. They are bits that synthesis
drops as unused (``u_trellis.error_store[224]`` and others), which the RTL reference still wires
to logic. The checker can spare such registers only in designs whose registers all have a reset,
and the datapath registers here have none.

The proof is therefore made in two steps: the synthesised netlist against the RTL, guided by the
stages of its own synthesis run, and the placed netlist against the synthesised one, register by
register with the scan enable held low. The RTL step still ran for 25 minutes with 1,023 points
open, the AXI outputs among them. The reference's findings name an open value: the CORDIC's table
read in ``cordic_vector.sv`` can pass its end, where the RTL gives x. With x in the RTL allowed to
take any value, as the synthesis tool's notes ask where its findings name one, the RTL step proves
the netlist in about a minute.

.. list-table::
   :header-rows: 1

   * - Proof
     - Before
     - After
   * - RTL against the placed netlist, one step
     - no answer after 40 min
     - replaced
   * - RTL against synthesis
     - 1,023 points open after 25 min
     - equivalent, about 1 min
   * - synthesis against the placed netlist
     - not run
     - equivalent, under 1 min
   * - the same, one ``nand2_1`` turned into a ``nor2_1``
     - not run
     - not equivalent, as it must be

Both steps together took 1 min 42 s on two threads. The checker's lines are kept with the tool
notes.
