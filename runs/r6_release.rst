Run r6: release 1.3, both revisions from a clean clone
======================================================

A clean clone of commit 1f235e6 (``git clone``, with no build folder, beside
the project's other checkouts) ran one command:

::

    make signoff SIGNOFF_FLAGS=--release

It builds and judges the base and then the final revision, each from
synthesis through every layout stage to the GDS, the whole sign-off with the
release bars, and the project's own checks with their failing cases (scan
shift through all 32 chains, four-state reset check, floorplan and scan
check, pin table of release 1.2, and for the final revision the pin and
outline match against the base). The run started at 18:09 UTC with 4
sign-off threads and 6 layout threads and took 78 minutes (4,703 s). It
ended with exit 0.

A second clean clone of the same commit ran the long workloads beside it:

::

    make -j4 long-workloads

It ran the three workloads over 200,000 cycles with seeds 1 to 8 in both
simulators, 48 runs, and every run took 1.000 writes a cycle (the base with
its fenced and ordered mix, the final revision on windows 0 to 15 and on 16
windows in 16 completion words). It took 126 s and ended with exit 0.

Against run r5, the layouts differ by the ECO stage of run h6, which reads
the constraints again on its extracted wires. The base's routed DEF is byte
for byte that of run h6 (SHA-256 21652ac776489df3); the final revision's is
that of runs r5, s12 and h6 (ef366613622b7ee6).

::

    PASS  lock         2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS contagem_fma-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: 32 chains, 1054 shifts, 17818 scan_out bits and every position at every shift
    RESET X PASS: both core cfg
    floorplan check: 0 failures
    PIN TABLE PASS: build/base/final/contagem_fma.def has the outline and the 2,176 pins of runs/pins_release_1_2.txt

    PASS  frozen       4 of 4 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS contagem_fma-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: 32 chains, 1088 shifts, 18389 scan_out bits and every position at every shift
    RESET X PASS: both core cfg
    floorplan check: 0 failures
    PIN TABLE PASS: build/final/final/contagem_fma.def has the outline and the 2,176 pins of runs/pins_release_1_2.txt
    PIN MATCH PASS: build/final/final/contagem_fma.def keeps the outline and every pin of build/base/final/contagem_fma.def

Each own check also failed on its damaged input, as it must. The clone stood
beside the locked limits this time, so the lock check compared
``signoff/`` with them and passed in both revisions (it was not applicable
in run r5). The record check found every figure within 2% of
``runs/signoff.csv`` (a slack within 2% of the period), whose base rows
held run r5's figures. The base rows now hold this run's figures, copied
from the base run's ``report.json`` (six significant digits), since the
release run does not record; the final revision's figures are those
already in the file, digit for digit. The release bars passed with the
three rows of ``signoff/pending`` that name the project's own aims (clock
latency, cell area and port register spread), which sign-off does not
judge. The mutants check names survivor 29 in the base (release 1.2's 26,
``get_reread_base``, not proved, run t3) and control survivor 104 in the
final revision (proved equivalent, runs u1 and t3).

By the files' times, the base took 39 minutes from the start to its
sign-off report (its longest checks, clocks, sdc, constrained and
exceptions, 37 minutes each), and the final revision 38; run r5 took 157
minutes in all with the same threads.
The reason for the shorter checks was not read.

Figures against the README
--------------------------

The README's table took its figures from run r5.

===================================  ===============  ===============  ===============  ===============
Figure                               Base, r5         Base, r6         Final, r5        Final, r6
===================================  ===============  ===============  ===============  ===============
Setup, func at SS (ps)               +64.1            +64.1            +63.0            +63.0
Hold at FF, func and shift (ps)      +9.7             +11.7            +12.8            +12.8
Hold at SS (ps)                      +17.2            +16.9            +29.2            +29.2
Power at the workload (mW)           143.5            143.5            146.0            146.0
Standard-cell area (um2)             9,991.4          10,004.3         10,716.5         10,716.5
Hold cells                           4,072            4,295            4,302            4,302
SLVT share of cells                  3.1%             3.1%             2.1%             2.1%
Static drop, VDD and VSS             1.51%, 1.26%     1.51%, 1.26%     1.50%, 1.11%     1.50%, 1.11%
Cells after routing                  57,694           57,917           62,943           62,943
Utilization after routing            48.1%            48.1%            51.5%            51.5%
``clk`` latency at SS (ps)           198.5 to 225.5   198.5 to 225.5   197.0 to 225.5   197.0 to 225.5
Port register spread, SS (ps)        15.2             15.2             12.6             12.6
Clock skew (ps)                      27.5             27.5             28.6             28.6
Lines and branches covered           99.76%, 99.64%   99.76%, 99.64%   99.79%, 99.51%   99.79%, 99.51%
Mutants caught                       29 of 30         29 of 30         30 of 30         30 of 30
===================================  ===============  ===============  ===============  ===============

Hold cells are counted in the routed layout by ``scripts/area_kinds.py``
(``HB`` cells and cells named by hold repair), utilization by
``scripts/utilization.py``, the SLVT share by ``scripts/vt_mix.py`` and the
latency by the finishing stage's clock report, each on this run's layouts.

The base now holds every aim of release 1.3: hold at FF +11.7 ps in both
modes against the block's 10 ps, 4,295 hold cells against 4,758 and
10,004.3 um2 of standard cells against 10,090.8 (+1.1% over release 1.2).
Its worst hold end at FF is the write entry 1 data register behind
``host_wdata[489]``.

What missed
-----------

Nothing that this run judges. Still open, as before: base mutant 29 neither
caught nor proved, and the three project aims of ``signoff/pending``.

Not checked here: ``make views`` and ``make read-views`` on this run's
layouts. They ran in the working tree on the same two DEFs (run v1, section
on run h6's ECO stage).
