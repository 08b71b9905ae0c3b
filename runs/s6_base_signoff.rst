s6: the base revision signed off with spare cells and the ECO stage
===================================================================

This run judged the ECO stage's first form, which also padded hold ends that
met its margin narrowly (run h3). The released layout has about 1,500 fewer
hold cells and was signed off in the release run r3. The figures of this run
are those that ``runs/signoff.csv`` records, and the release run's lie within
2% of them.

The base revision was laid out again with the flow of release 1.1: spare
cells after global placement, macros exactly on the M5 tracks from the
floorplan on, the route stage's repair on extracted parasitics at 10 ps of
hold, and the ECO stage after routing (run h3). ``make VARIANT=base
revision-signoff SIGNOFF_FLAGS=--release`` rebuilt it from routing, judged it
with the release bars and ran the project's own checks, on the files of
commit d2379b0 (the RTL is the frozen base). The whole sign-off took 62
minutes with four jobs, beside other work.

::

    PASS  structure    7 of 7 items passed, 70 s
            note: constant outputs that are listed: 500
    PASS  equiv        6 of 6 items passed, 384 s
    PASS  lvs          7 of 7 items passed, 520 s
    PASS  slack        42 of 42 items passed, 940 s
    PASS  routing      5 of 5 items passed, 1477 s
    PASS  gatesim      24 of 24 items passed, 3481 s
    PASS  drc          3 of 3 items passed, 3505 s
    PASS  mutants      2 of 2 items passed, 3706 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS contagem_fma-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    SCAN SHIFT PASS: 32 chains, 1048 shifts, 17726 scan_out bits and every position at every shift
    RESET X PASS: both core cfg
    floorplan check: 0 failures

The structure check counts the outputs of the spare cells among the constant
outputs it allows, and the equivalence checks pass with them, since nothing
reads them. The spare flops shift in their chains like the others (15,842
flops in 32 chains of 190 to 516). The route stage reported all 15 macros on
the M5 tracks and moved none.

=================================  ==================  ==================
Figure                             s4 (release 1.0)    s6
=================================  ==================  ==================
Setup at SS, func (ps)             +77.4               +72.9
Hold at FF, func and shift (ps)    +9.3                +14.9
Hold at SS (ps)                    +29.1               +37.3
Shift setup at SS (ps)             +1,576              +1,527
Clock skew, port skew (ps)         24.5, 12.5          18.8, 9.9
Cells after routing, taps apart    60,323              62,805
Cell area (um2), utilization       10,082.9, 48.5%     10,267.9, 49.4%
Wire length (um)                   469,663             466,457
Power at the workload (mW)         157.1               157.4
Static drop, VDD                   1.54%               1.54%
Router violations, DRC beyond      0, 0                0, 0
stock
SLVT share                         0.7%                1.3%
=================================  ==================  ==================

The record check compared the run with release 1.0's figures in
``runs/signoff.csv`` and passed, since every figure lies within 2% (slack
within 2% of the period). A run with ``--release`` cannot also record, so
the base rows of that file were then set to this run's figures from its
report.

Not checked here: the workload over 200,000 cycles, which fails on the base
revision by design (run w1), and the DRC deck beyond the 59 of 294 windows
that it draws.
