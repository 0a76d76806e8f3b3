Run 30: the derivative's sign-off with the release bars
=======================================================

We ran ``make LEVEL=gfsk_demod_4ch signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit 8aba169, with an empty build folder and an empty
HOME. It rebuilt the derivative from synthesis to GDS with the flow of run
29 and took 88 min::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gfsk_demod_4ch: 30 passed; not applicable: frozen, rebuilt, levels, faults
    === check-clock-tree FAILED
    signoff: 1 failed

The release bars refused nothing. Beside run 29's 29 checks, the record
check compared the run's 16 figures with the derivative's rows of
``runs/signoff.csv`` and passed, and every figure equals run 29's (setup
+0.374 ns, hold +0.064 ns, 130.91 mW, cell area 1,552,110 um2). The clock-tree
check failed with run 29's 4.445 ns of mean insertion and 0.435 ns of skew,
so this layout is not signed off on its tree and is not released. Every other
project step passed.
