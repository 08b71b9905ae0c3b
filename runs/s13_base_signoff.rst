s13: whole sign-off of the base revision, stopped by a full disk
================================================================

Right after run s12, the same clean clone of commit 505af64 ran the base
revision's whole sign-off with ``--record``
(``make VARIANT=base revision-signoff SIGNOFF_FLAGS=--record``) on the base
layout built with the route stage of run h5. The machine's disk filled up
while it ran, and the sign-off ended SIGNOFF FAIL with eleven checks that
could not run::

    ERROR power        0 of 1 items passed
            error run: make exited with 2: Vbench__Syms.h:53:2: fatal error: cannot write
            PCH file: No space left on device
    ERROR ir           0 of 1 items passed
    ERROR parasitics   0 of 1 items passed
            error run: openroad exited with 1: no output; see .../timing/shift/SS/sta.log
    ERROR slack, clocks, electrical, sdc, constrained, exceptions, corners (the same)
    ERROR goals        3 of 4 items passed
            error power_mw: this run measured no figure power_mw
    SIGNOFF FAIL contagem_fma-base (not signed off): 17 passed; failed: power, ir, corners,
    parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals

The failures come from the full disk, not from the layout, so nothing was
changed for them. The figures it wrote into the clone's record were not
taken. The checks that ran passed (lock, size, design, structure, crossings,
grid, coverage, LVS, equivalence, bench, RTL, routing, macros, gate-level
simulation, DRC with 0 markers beyond stock, mutants), and so did the
project's own checks after it. Mutants 3 and 29 survive here, since the
bench is that of commit 505af64, before run t3.

The layout has 57,694 cells, 4,072 hold cells, 9,991.4 um2 of standard
cells and an SLVT share of 3.1%, and its routed DEF has SHA-256
c2684fd5ed6e756d. The base revision's whole sign-off on this layout is that
of the release run.
