Run r3: release 1.1, both revisions from a clean clone
======================================================

A clean clone of commit 9fc95b6 (``git clone``, with no build folder) ran one
command:

::

    make signoff SIGNOFF_FLAGS=--release

It builds and judges the base and then the final revision. For each it runs
synthesis and every layout stage to the GDS, spare cells and the ECO stage
included, the whole sign-off with the release bars (every check, and nothing
may be open), and the project's own checks: the scan shift through all 32
chains, the four-state reset check, the floorplan and scan check, and for the
final revision the pin and outline match against the base's routed layout,
each with its failing case. The final revision is laid out on the base's
floorplan database from the same run. The run started at 14:35 UTC with 4
sign-off threads and 6 layout threads, and took 113 minutes.

Both routed DEFs are byte for byte those that the working tree built from the
same files (SHA-256 10ddd05cb0678578 for the base, e882bec947e11090 for the
final revision), whose views run v1 read. The route stage reported in both
revisions::

    all 15 macros have their pin columns on the M5 tracks

so it did not stop, and no macro moved after the floorplan.

Base revision
-------------

The layout took about 3.5 minutes and the sign-off 52 minutes:

::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed, 2773 s
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS contagem_fma-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    SCAN SHIFT PASS: 32 chains, 1048 shifts, 17726 scan_out bits and every position at every shift
    RESET X PASS: both core cfg
    floorplan check: 0 failures

The scan shift and reset checks failed on their damaged inputs, as they must.
The ECO stage added 40 hold cells. The record check found every figure within
2% of ``runs/signoff.csv``, which holds run s6's.

Final revision
--------------

The layout on the base's floorplan took about 3.5 minutes and the sign-off
52 minutes:

::

    PASS  frozen       4 of 4 items passed, 306 s
    PASS  slack        42 of 42 items passed, 613 s
    PASS  gatesim      24 of 24 items passed, 2804 s
    PASS  drc          3 of 3 items passed, 2924 s
    PASS  mutants      2 of 2 items passed, 3132 s
            note: survivor 104 (control): fma_packet_builder.sv:296: '!core_busy' stuck at 1 in 'q_head_valid && !core_busy'
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS contagem_fma-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

    SCAN SHIFT PASS: 32 chains, 1084 shifts, 18321 scan_out bits and every position at every shift
    RESET X PASS: both core cfg
    floorplan check: 0 failures
    PIN MATCH PASS: build/final/final/contagem_fma.def keeps the outline and every pin of build/base/final/contagem_fma.def

The ECO stage added 47 hold cells. The frozen check found no change in
ports, pins, pin order and outline against the base's routed layout of this
run, the record check found every figure within 2% of run s7's, and the one
surviving control mutant is that of run s5, which no test at the ports can
reach. The scan shift, reset and pin match checks failed on their damaged
inputs, as they must.

Figures
-------

=================================  ==================  ==================
Figure                             Base                Final
=================================  ==================  ==================
Setup at SS, func (ps)             +72.8               +73.1
Hold at FF, func and shift (ps)    +11.3               +11.9
Hold at SS (ps)                    +29.9               +29.6
Shift setup at SS (ps)             +1,527              +1,640
Clock skew, port skew (ps)         18.8, 9.9           22.0, 11.9
Cells after routing, taps apart    61,285              66,133
Cell area (um2)                    10,179.4            10,845.4
Wire length (um)                   465,709             510,920
Power at the workload (mW)         157.4               158.0
Static drop, VDD and VSS           1.54%, 1.33%        1.54%, 1.33%
Coverage, lines and branches       99.7%, 99.4%        99.2%, 98.4%
Mutants, all and control           100%, 100%          100%, 95%
=================================  ==================  ==================

Setup at SS is within 5 ps of release 1.0 in the base (+77.4 ps in run s4)
and 27 ps above it in the final revision (+45.5 ps in run s5). Hold at FF is
above the block's 10 ps in both (plan, Hold margin). The worst hold path at FF
of the base runs from ``u_packet_builder.d2_kind[2]`` into the buffer macro
of lane 1, whose 50 ps hold time comes from its typical view, so that figure
is an estimate.

The final revision alone
------------------------

Before this run, a clean clone of commit 0a5b884 ran ``make VARIANT=final
revision-signoff SIGNOFF_FLAGS="--only lock,frozen"`` to show that the final
revision no longer needs the base's layout to be there. Make built the base
revision's routed layout first (``make VARIANT=base
build/base/final/contagem_fma.def``), then the final revision, and sign-off's
frozen check and the own checks passed, in 12 minutes::

    PASS  frozen       4 of 4 items passed, 238 s
    PIN MATCH PASS: build/final/final/contagem_fma.def keeps the outline and every pin of build/base/final/contagem_fma.def

Only the lock and frozen checks of sign-off ran there, and that clone's ECO
stage still had its first form (run h3). The whole sign-off of the final
revision ran in run s7 in the working tree and here after the base.

Not checked here: the DRC deck beyond the 59 of 294 windows that it draws,
and the long workload on the netlists.
