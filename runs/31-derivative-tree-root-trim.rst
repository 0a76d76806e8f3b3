Run 31: the derivative's clock root at the pin and a trim on sign-off's extraction
==================================================================================

Runs 26 to 30 missed the derivative's tree budget at ss (4.4 ns of mean
core-clock insertion, 0.40 ns of skew) with 4.445 ns and 0.435 ns. Run 28
found why the routed tree repair could not close the skew: its extraction
reads the trunk nets 16 to 23% below sign-off's. This run adds two steps
to the derivative's flow (commit 4ec41b3). It was built in a work tree from
run 29's placement, from the tree onwards, and judged by the clock-tree
check and by ``signoff run signoff/gfsk_demod_4ch.toml --only
slack,electrical,clocks``.

Insertion. The clock path of the latest flop in run 29 starts::

     1    0.135    0.363    0.292    0.292 ^ clk (in)
     1    0.156    0.179    0.252    0.544 v clkbuf_0_clk/Y (sky130_fd_sc_hd__inv_12)
     1    0.127    0.144    0.200    0.765 ^ clkbuf_1_0_0_clk/Y (sky130_fd_sc_hd__clkinv_16)
     3    0.156    0.116    0.156    0.940 v clkbuf_2_0_0_clk/Y (sky130_fd_sc_hd__inv_16)

The builder put the root inverter at (1,430, 392) um, 514 um of wire from
the pin at (1,553, 0), so the SoC's driver (clkbuf_8 in the SDC) drove
0.135 pF. ``flow/clock_root.tcl`` now moves the root to the pin and the
one repeater behind it to the middle of the trunk's path to its first
branch, in the 60 um gap west of bank A. The same path now reaches the
branch's output at 0.775 ns in place of 0.940 ns, and the mean insertion
fell by 0.149 ns.

Skew. ``flow/clock_trim.tcl`` runs last in the routing stage. The repaired
layout is written as DEF, extracted by OpenROAD with the max rules as
sign-off extracts it, and read back. Leaves outside an aim of 0.36 ns, and
up to three levels above them, are tried at every size of their own
function, keeping the size with the least skew. The first version let
leaves fall to buf_1 and clkinv_1 (seven cells, skew 0.336 ns), and sign-off
failed them::

    fail slew/func/tt_025C_1v80: 479.09 ps (at most 150), ...disc_sum[4]$_DFFE_PP_/CLK; 54 of 21678 pins over

No size may now raise the slew on the nets around the cell above the worst
clock-pin slew that the tree had before the trim (0.186 ns at ss). Three
cells changed: clkbuf_3_5__f__000674_ to inv_12, clkbuf_leaf_2__000658_ to
inv_16 and clkbuf_leaf_203_clk to buf_2. The trim's estimate of 0.390 ns
became 0.391 ns after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 31
   * - core_clk mean insertion at ss, skew (clock-tree check)
     - 4.445 ns, 0.435 ns
     - 4.296 ns, 0.391 ns
   * - reg_clk mean insertion at ss, skew
     - 4.353 ns, 0.108 ns
     - 4.203 ns, 0.152 ns
   * - core_clk and reg_clk at ff (min RC)
     - not measured (run 26: 1.617 ns, 1.561 ns)
     - 1.586 ns (skew 0.193 ns), 1.511 ns
   * - setup at ss; hold at ff (sign-off)
     - +0.374 ns; +0.064 ns
     - +0.141 ns; +0.034 ns
   * - slack, electrical, clocks
     - pass
     - pass

The skew passes with 9 ps to spare. Setup fell to +0.141 ns on the input
path from ``bit_end[3]`` to channel 3's output FIFO, which is captured by a
free-clock leaf 0.51 ns before the port's reference register. Hold fell to
+0.034 ns. Global routing ended with 4,010 tracks of overflow (3,752 in run
29), and detailed routing with no violation. Not run here: the rest of sign-off and the project's other
steps, which run 32 runs from a clean clone.
