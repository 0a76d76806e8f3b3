Runs 18 and 19: one functional SDC, and the keep-out in the final DEF
=====================================================================

Two faults were found by reading the constraints and the routed DEF of run 13.

- ``constraints/gfsk_demod_func.sdc`` held ``scan_en`` at 0 only when the sign-off command's
  mode variable was set. The layout flow read the same file with ``scan_en`` free, so the file
  had two meanings. The functional SDC now holds ``test_mode`` and ``scan_en`` at 0 for every
  reader. The layout still times the stitched shift paths on the core clock, so that hold repair
  covers them: ``flow/shift_paths.tcl`` sets ``scan_en`` free right after the flow reads the
  SDC, once when the synthesised netlist is loaded (the flow's SDC for the later stages is
  written from there) and once where the clock-tree step reads the SDC again.
- The stock final step deletes every routing obstruction before it writes ``6_final.def``. The
  final database kept the keep-out's obstructions on li1 to met5, but the DEF that sign-off, the
  floorplan check and the hand-off read had only the placement blockage. ``flow/final_def.tcl``
  now writes the DEF again from the final database, and ``make check-floorplan-routed`` runs the
  floorplan check on the routed base DEF in ``make signoff``.

Run 18: rebuild
---------------

``make gds`` from an empty build folder on 8 threads, 3 min 15 s. The synthesised netlist is
byte for byte the one of run 13, and the routed DEF differs from run 13's in the BLOCKAGES
section alone (10 lines of ``diff``). The layout is therefore unchanged, and so are its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (SDC with the mode variable)
     - Run 18 (one SDC, flow script)
   * - Setup, func, ss (sign-off)
     - +0.754 ns
     - +0.754 ns (run 19)
   * - Hold, func, ff (sign-off)
     - +0.114 ns
     - +0.114 ns (run 19)
   * - Hold buffers in the routed layout
     - 348
     - 348
   * - Hold buffers inserted after the clock tree
     - 34
     - 34
   * - Routing obstructions in the final DEF
     - none (placement blockage only)
     - li1, met1 to met5, each over the whole keep-out

The floorplan check on the DEF of run 13 failed, and on the DEF of run 18 it passed::

    FAIL keep-out routing: no obstruction on li1, met1, met2, met3, met4, met5
    26 passed, 1 failed

    27 passed, 0 failed

Its test on broken inputs now also takes the met3 obstruction off the placed DEF, as the stock
step does, and the check fails on it (8 of 8 cases caught).

Run 19: whole sign-off with the release bars
--------------------------------------------

``signoff run signoff/gfsk_demod.toml --release`` on the layout of run 18, 46 minutes on 8
threads::

    FAIL  exceptions   2 of 3 items passed, 917 s
            fail reasons: 2 of 10 exceptions have no reason (a comment of three words or more right
            above or after it, or -comment): set_case_analysis at constraints/gfsk_demod_func.sdc:30,
            set_case_analysis at constraints/gfsk_demod_func.sdc:31
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL gfsk_demod (not signed off): 29 passed; failed: exceptions; not applicable: frozen, rebuilt, levels, faults

The two case-analysis lines of the functional mode stood under a one-word heading. Each now has
a comment that gives its reason. Every other check passed, the die-area goal of the locked limits
(7,175,000 um2 at most) included: the die is 7,170,517 um2. The record check found every main
figure within 2% of run 14, so the change of constraints moved no figure.
