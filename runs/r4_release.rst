Run r4: release 1.2, both revisions from a clean clone
======================================================

A clean clone of commit 057af66 (``git clone``, with no build folder) ran one
command:

::

    make signoff SIGNOFF_FLAGS=--release

It builds and judges the base and then the final revision, each from
synthesis through every layout stage to the GDS, the whole sign-off with the
release bars, and the project's own checks with their failing cases (scan
shift through all 32 chains, four-state reset check, floorplan and scan check,
and for the final revision the pin and outline match against the base). The
run started at 19:46 UTC with 4 sign-off threads and 6 layout threads, shared
the machine with a CI run for its first 13 minutes, and took 119 minutes.
It ended with exit 0.

Both routed DEFs are byte for byte those of runs s8 and s9 (SHA-256
2bddb9cdd98f140c for the base, bb05a84dcf25b73d for the final revision), so
every figure of those runs, and the views that run v1 read, hold for this
release. Commits after 71003b7 changed documents, run records, the scan
check's failing case and a directed test only. The route stage reported all
15 macros on the M5 tracks in both revisions, and the ECO stage added 6 and
7 hold cells.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS contagem_fma-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: 32 chains, 1048 shifts, 17726 scan_out bits and every position at every shift
    RESET X PASS: both core cfg
    floorplan check: 0 failures

    PASS  frozen       4 of 4 items passed, 377 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS contagem_fma-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: 32 chains, 1084 shifts, 18321 scan_out bits and every position at every shift
    RESET X PASS: both core cfg
    floorplan check: 0 failures
    PIN MATCH PASS: build/final/final/contagem_fma.def keeps the outline and every pin of build/base/final/contagem_fma.def

Each own check also failed on its damaged input, as it must. The record check
found every figure within 2% of ``runs/signoff.csv``, which holds those of
runs s8 and s9. The release bars passed with the three rows of
``signoff/pending`` that name the project's own aims (clock latency, cell
area and port register spread), which sign-off does not judge.

===================================  ===============  ===============  ===============  ===============
Figure                               Base, r3         Base, r4         Final, r3        Final, r4
===================================  ===============  ===============  ===============  ===============
Power at the workload (mW)           157.4            146.4            158.0            145.8
Standard-cell area (um2)             10,179.4         9,892.9          10,845.4         10,600.5
Hold cells                           9,516            4,386            9,394            4,215
``clk`` latency at SS (ps)           238 to 258       192 to 222       245 to 269       204 to 229
Setup, func at SS (ps)               +72.8            +87.2            +73.1            +79.7
Hold at FF (ps)                      +11.3            +12.7            +11.9            +11.5
Port register spread at SS (ps)      9.9              13.5             11.9             10.0
Static drop, VDD (%)                 1.54             1.50             1.54             1.49
===================================  ===============  ===============  ===============  ===============

The README's table agrees with these figures, which it takes from runs s8 and
s9 of the same layouts.
