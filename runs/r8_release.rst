r8: release run of release 1.5
==============================

A clean clone of commit 41aff61, with an empty HOME and its build folder
empty, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It built both
revisions from synthesis to the GDS, ran the whole sign-off with the release
bars and the project's own checks on each, and ended with exit 0 after 64
minutes::

    SIGNOFF PASS contagem_fma-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS contagem_fma-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check now passed too (19 of 19 items in each revision), against
the rows that run s16 wrote. Every figure equals run s16's: setup at SS
+66.7 and +72.8 ps, hold at FF +12.4 and +11.3 ps, 144.4 and 145.9 mW at the
workload, 10,383.5 and 10,682.8 um2 of standard cells and 60,672 and 61,891
cells after routing. Every own check passed with its failing case: the scan
shift through 32 chains, the four-state reset check, the floorplan check, the
pin table, the final revision's pin and outline match against the base, and
the views with their reading.

Beside it, a second clean clone of 41aff61 ran ``.ci/run`` with an empty HOME
and passed in 9.7 minutes. The long workloads (48 runs of 200,000 cycles)
passed at 1.000 writes a cycle on the same RTL in the working tree (run t4).
Not run: the Murphi models (``make model``), which are outside CI.
