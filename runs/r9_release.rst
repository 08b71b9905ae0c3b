r9: release run of release 1.6
==============================

A clean clone of commit 1e5d97a, with an empty HOME and its build folder
empty, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It built both
revisions from synthesis to the GDS, ran the whole sign-off with the release
bars and the project's own checks on each, and ended with exit 0 after
102 minutes (64 in run r8). Both routed DEFs are byte for byte those that
the working tree built for run s17::

    SIGNOFF PASS contagem_fma-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS contagem_fma-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed in both revisions (19 of 19 items each), against the
base rows of run s16 and the final rows of run s17. Every figure equals those
runs': setup at SS +66.7 and +70.9 ps, hold at FF +12.4 and +12.7 ps, 144.4
and 146.4 mW at the workload, 10,383.5 and 10,883.4 um2 of standard cells and
60,672 and 64,535 cells after routing. Every own check passed with its
failing case: the scan shift through 32 chains, the four-state reset check,
the floorplan check, the pin table, the final revision's pin and outline
match against the base, and the views with their reading.

Beside it, a second clean clone of 1e5d97a ran ``.ci/run`` with an empty
HOME and passed in 14.3 minutes (9.7 minutes beside run r8), while the
release run took eight threads. The
long workloads (48 runs of 200,000 cycles) passed at 1.000 writes a cycle on
the same RTL in the working tree (run t5). Not run: the Murphi models
(``make model``), which are outside CI.
