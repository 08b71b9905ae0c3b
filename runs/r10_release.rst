r10: release run of release 1.7
===============================

A clean clone of commit d73f1da, with an empty HOME and its build folder
empty, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It built both
revisions from synthesis to the GDS, ran the whole sign-off with the release
bars and the project's own checks on each, and ended with exit 0 after
81 minutes (102 in run r9). Both routed DEFs are byte for byte those
that the working tree built, the base's for run r9 and the final's for run
s18::

    SIGNOFF PASS contagem_fma-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS contagem_fma-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed in both revisions (19 of 19 items each), against the
base rows of run s16 and the final rows of run s18. Every figure equals
those runs': setup at SS +66.7 and +68.3 ps, hold at FF +12.4 and +12.1 ps,
144.4 and 145.9 mW at the workload, 10,383.5 and 10,743.1 um2 of standard
cells and 60,672 and 62,901 cells after routing. Every own check passed with its failing case: the scan shift
through 32 chains, the four-state reset check, the floorplan check, the pin
table, the final revision's pin and outline match against the base, and the
views with their reading.

Beside it, a second clean clone of d73f1da ran ``.ci/run`` with an empty
HOME and passed in 15.8 minutes (14.3 minutes beside run r9), while the
release run took eight threads. The long workloads (48 runs of 200,000
cycles) passed at 1.000 writes a cycle on the same RTL in the working tree
(run t6). Not run: the Murphi models (``make model``), which are outside CI.
