Run r2: release, both revisions from a clean clone
==================================================

A clean clone of commit 504789b (``git clone``, with no build folder) ran one
command:

::

    make signoff SIGNOFF_FLAGS=--release

It builds and judges the base and then the final revision. For each it runs
synthesis and every layout stage to the GDS, the whole sign-off with the
release bars (every check, and nothing may be open), and the project's own
checks: the scan shift through all 32 chains, the four-state reset check, the
floorplan and scan check, and for the final revision the pin and outline
match against the base's routed layout, each with its failing case. The final
revision is laid out on the base's floorplan database from the same run. The
run started at 02:16 UTC with 4 sign-off threads and 6 layout threads.

Base revision
-------------

The layout took about 4 minutes and the sign-off 65 minutes:

::

    PASS  gatesim      24 of 24 items passed, 3444 s
    PASS  mutants      2 of 2 items passed, 3693 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS contagem_fma-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run s4's, which is the same layout rebuilt from the same
files: setup +77.4 ps at SS, hold +9.3 ps at FF, 60,323 cells after routing,
157.1 mW, static drop 1.54%, 0 DRC markers beyond stock, coverage 99.7% of
lines and 99.4% of branches, mutants 100% and control mutants 100%, 1.000
writes a cycle. The record check found every figure within 2% of
``runs/signoff.csv``. The own checks passed:

::

    SCAN SHIFT PASS: 32 chains, 1046 shifts, 17700 scan_out bits and every position at every shift
    RESET X PASS: both core cfg
    floorplan check: 0 failures

and the scan shift and reset checks failed on their damaged inputs, as they
must.

Final revision
--------------

The layout on the base's floorplan took about 3 minutes and the sign-off 71
minutes:

::

    PASS  frozen       4 of 4 items passed, 398 s
    PASS  gatesim      24 of 24 items passed, 3465 s
    PASS  mutants      2 of 2 items passed, 4170 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS contagem_fma-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run s5's: setup +45.5 ps at SS, hold +4.8 ps at FF, 63,461
cells after routing, 157.7 mW, static drop 1.54%, 0 DRC markers beyond
stock, coverage 99.2% of lines and 98.4% of branches, mutants 100% and control
mutants 95%, 1.000 writes a cycle with signaling. The frozen check held its
ports, pins, pin order and outline to the base's routed DEF of the same run.
The own checks passed:

::

    SCAN SHIFT PASS: 32 chains, 1082 shifts, 18303 scan_out bits and every position at every shift
    RESET X PASS: both core cfg
    floorplan check: 0 failures
    PIN MATCH PASS: build/final/final/contagem_fma.def keeps the outline and every pin of build/base/final/contagem_fma.def

and each failed on its damaged inputs (the pin match on a pin moved one track
and on a die one site wider).

Result
------

``make signoff`` ended with exit status 0 after 141 minutes 48 seconds
(02:16 to 04:38 UTC), so both revisions are signed off with the release bars
at commit 504789b. The figures of both equal those in the README, which came
from runs s4 and s5 in the working tree. Nothing was pending.

Not run in the release: the hand-off views (``make views``, runs v1 and m1
built them from the same layouts) and the hold ECO trial of run h2, which is
not part of the flow.
