Run r7: release 1.4, both metal revisions from a clean clone
============================================================

A clean clone of commit e8e28e8 (``git clone``, with an empty build folder,
beside the project's other checkouts, so that the lock check compares
``signoff/`` with the locked limits) ran one command with an empty HOME:

::

    make signoff SIGNOFF_FLAGS=--release

For each revision, base first, it builds release 1.3's layout from synthesis
through every layout stage to the GDS, checks that layout's DEF hash against
run r6's, applies the metal change, synthesizes the changed RTL for the
equivalence check, and runs the whole sign-off with the release bars and the
project's own checks with their failing cases: scan shift through all 32
chains, the four-state reset check, the floorplan and scan check, the pin
table of release 1.2, the GDS layer comparison with release 1.3's GDS, the
hand-off views and their reading, and for the final revision the pin and
outline match against the base metal layout. The run started at 23:42 UTC
with 4 sign-off threads and 6 layout threads and took 93 minutes
(5,552 s). It ended with exit 0.

A second clean clone of the same commit ran the long workloads beside it:

::

    make -j4 long-workloads

It ran the three workloads over 200,000 cycles with seeds 1 to 8 in both
simulators on the RTL of the metal revisions, 48 runs, and every run took
1.000 writes a cycle. It took 128 s and ended with exit 0.

::

    start layout build/base/final/contagem_fma.def: 21652ac776489df3, release 1.3: 21652ac776489df3
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS contagem_fma-base-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: 32 chains, 1054 shifts, 17818 scan_out bits and every position at every shift
    RESET X PASS: both core cfg
    floorplan check: 0 failures
    PIN TABLE PASS: build/base-metal/final/contagem_fma.def has the outline and the 2,176 pins of runs/pins_release_1_2.txt
    GDS LAYERS PASS, 13 layers differ, all allowed
    NETLIST 57932 instances and 2174 ports linked, 0 constraints or parasitics unmatched

::

    start layout build/final/final/contagem_fma.def: ef366613622b7ee6, release 1.3: ef366613622b7ee6
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 2 changes
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS contagem_fma-final-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: 32 chains, 1088 shifts, 18389 scan_out bits and every position at every shift
    RESET X PASS: both core cfg
    floorplan check: 0 failures
    PIN TABLE PASS: build/final-metal/final/contagem_fma.def has the outline and the 2,176 pins of runs/pins_release_1_2.txt
    PIN MATCH PASS: build/final-metal/final/contagem_fma.def keeps the outline and every pin of build/base-metal/final/contagem_fma.def
    GDS LAYERS PASS, 13 layers differ, all allowed
    NETLIST 62958 instances and 2174 ports linked, 0 constraints or parasitics unmatched

The two changes that the frozen check allows are the renamed spare flops of
each revision (run l1).

Each own check also failed on its damaged input, as it must: the scan shift
on two links of chain 7 swapped, the reset check on a response credit
counter without reset, the pin table and pin match on a pin moved by a track
and a die a site wider, and the GDS layer comparison on one cell moved by a
site, which it failed on every base layer of that cell (well, fin, gate,
active, select, LIG, LISD, V0 and the cell's M1 pins).

The rebuilt start layouts had run r6's DEF hashes, and the metal layouts'
DEFs were byte for byte those of runs s14 and s15 (SHA-256 b1be3fdd0fb00c70
and 49c3146954b979e1). The record check found every figure within 2% of
``runs/signoff.csv``, whose metal rows came from those runs.

By the files' times, release 1.3's base layout took 2.5 minutes from
synthesis to GDS, its metal stage 27 s, and the base metal sign-off 39
minutes. Release 1.3's final layout took 6 minutes, its metal
stage 36 s and the final metal sign-off 40 minutes. The pictures
``runs/routed.png`` and ``runs/routed_final.png`` are of the working tree's
metal layouts, whose DEFs are byte for byte this run's.

Figures against the README
--------------------------

===================================  ===============  ===============  ===============  ===============
Figure                               Base, r6 (1.3)   Base, r7 (1.4)   Final, r6 (1.3)  Final, r7 (1.4)
===================================  ===============  ===============  ===============  ===============
Setup, func at SS (ps)               +64.1            +64.1            +63.0            +62.9
Hold at FF, func and shift (ps)      +11.7            +12.3            +12.8            +12.8
Hold at SS (ps)                      +16.9            +17.7            +29.2            +29.5
Power at the workload (mW)           143.5            143.5            146.0            146.1
Standard-cell area (um2)             10,004.3         10,004.3         10,716.5         10,716.5
Cells after routing                  57,917           57,917           62,943           62,943
SLVT share of cells                  3.1%             3.1%             2.1%             2.1%
Static drop, VDD and VSS             1.51%, 1.26%     1.51%, 1.26%     1.50%, 1.11%     1.50%, 1.11%
Wire length (um)                     497,622          499,314          554,542          559,325
Port register spread, SS (ps)        15.2             15.2             12.6             12.5
Clock skew (ps)                      27.5             27.5             28.6             28.3
Lines and branches covered           99.76%, 99.64%   99.76%, 99.65%   99.79%, 99.51%   99.79%, 99.68%
Mutants caught, all and control      29/30, 20/20     29/30, 20/20     30/30, 19/20     30/30, 19/20
Spare cells used                     -                32               -                81
Nets rerouted                        -                83               -                141
===================================  ===============  ===============  ===============  ===============

The metal change moved setup and hold by 0.6 ps at most, and the wire
length grew by 0.3% (base) and 0.9% (final). The SLVT share is counted by
``scripts/vt_mix.py`` and utilization by ``scripts/utilization.py`` on this
run's layouts, which hold the same cells as release 1.3's.

What missed
-----------

Nothing that this run judges. Still open, as before: base mutant 29 neither
caught nor proved (run u2), the final revision's control mutant 104, which
is equivalent at the ports but was proved only on release 1.2's RTL, and the
three project aims of ``signoff/pending``, whose figures the metal change
leaves as they were. The equivalence tool is not among the own checks, since it gives no
answer on routed netlists (run l1).
