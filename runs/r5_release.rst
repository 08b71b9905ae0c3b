Run r5: release 1.3, both revisions from a clean clone
======================================================

A clean clone of commit 755bc21 (``git clone``, with no build folder) ran one
command:

::

    make signoff SIGNOFF_FLAGS=--release

It builds and judges the base and then the final revision, each from
synthesis through every layout stage to the GDS, the whole sign-off with the
release bars, and the project's own checks with their failing cases (scan
shift through all 32 chains, four-state reset check, floorplan and scan
check, pin table of release 1.2, and for the final revision the pin and
outline match against the base). The run started at 09:31 UTC with 4
sign-off threads and 6 layout threads and took 157 minutes (9,409 s). It
ended with exit 0.

A second clean clone of the same commit ran the long workloads beside it:

::

    make -j4 long-workloads

It ran the three workloads over 200,000 cycles with seeds 1 to 8 in both
simulators, 48 runs, and every run took 1.000 writes a cycle (the base with
its fenced and ordered mix, the final revision on windows 0 to 15 and on 16
windows in 16 completion words). It took 253 s and ended with exit 0.

Both routed DEFs are byte for byte those of the layouts of runs s12 and s13
(SHA-256 c2684fd5ed6e756d for the base, ef366613622b7ee6 for the final
revision), built with the route stage of run h5. Commits after 505af64
changed the testbench's cases (run t3), the Murphi model (run m3), documents
and run records.

::

    PASS  goals        4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS contagem_fma-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: 32 chains, 1054 shifts, 17818 scan_out bits and every position at every shift
    RESET X PASS: both core cfg
    floorplan check: 0 failures
    PIN TABLE PASS: build/base/final/contagem_fma.def has the outline and the 2,176 pins of runs/pins_release_1_2.txt

    PASS  frozen       4 of 4 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS contagem_fma-final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: 32 chains, 1088 shifts, 18389 scan_out bits and every position at every shift
    RESET X PASS: both core cfg
    floorplan check: 0 failures
    PIN TABLE PASS: build/final/final/contagem_fma.def has the outline and the 2,176 pins of runs/pins_release_1_2.txt
    PIN MATCH PASS: build/final/final/contagem_fma.def keeps the outline and every pin of build/base/final/contagem_fma.def

Each own check also failed on its damaged input, as it must. The lock check
had no lock folder beside the clone, so it compared nothing (N/A); the
limits in ``signoff/`` are those of the earlier runs. The record check found
every figure within 2% of ``runs/signoff.csv``, whose base rows held run
s10's figures and whose final rows held run s12's. The base rows now hold
this run's figures, copied from the base run's ``report.json`` (six
significant digits), since the release run does not record. The release bars
passed with the three rows of ``signoff/pending`` that name the project's own
aims (clock latency, cell area and port register spread), which sign-off
does not judge. The mutants check names survivor 29 in the base (release
1.2's 26, ``get_reread_base``, not proved, run t3) and control survivor 104 in
the final revision (proved equivalent, runs u1 and t3).

Figures against the README
--------------------------

The README's table took its figures from runs s10 and s11, the layouts
before run h5's route stage.

===================================  ===============  ===============  ===============  ===============
Figure                               Base, s10        Base, r5         Final, s11       Final, r5
===================================  ===============  ===============  ===============  ===============
Setup, func at SS (ps)               +62.3            +64.1            +65.3            +63.0
Hold at FF, func and shift (ps)      +10.1            +9.7             +12.7            +12.8
Hold at SS (ps)                      +16.8            +17.2            +27.1            +29.2
Power at the workload (mW)           143.6            143.5            146.2            146.0
Standard-cell area (um2)             10,030.4         9,991.4          10,769.2         10,716.5
Hold cells                           4,433            4,072            4,763            4,302
SLVT share of cells                  3.1%             3.1%             2.1%             2.1%
Static drop, VDD and VSS             1.51%, 1.26%     1.51%, 1.26%     1.50%, 1.11%     1.50%, 1.11%
Cells after routing                  58,054           57,694           63,403           62,943
Utilization after routing            48.2%            48.1%            51.8%            51.5%
``clk`` latency at SS (ps)           198.9 to 226.5   198.5 to 225.5   197.2 to 225.3   197.0 to 225.5
Port register spread, SS (ps)        15.1             15.2             12.5             12.6
Lines and branches covered           99.68%, 99.29%   99.76%, 99.64%   99.36%, 98.38%   99.79%, 99.51%
Mutants caught                       28 of 30         29 of 30         28 of 30         30 of 30
===================================  ===============  ===============  ===============  ===============

Coverage and mutants of s10 and s11 are those of CI at commit 7944680, since
they were on the testbench before run t3. Hold cells are counted in the
routed netlist (``HB`` cells and cells named by hold repair), utilization by
``scripts/utilization.py``, the SLVT share by ``scripts/vt_mix.py`` and the
latency by the finishing stage's clock report.

What missed
-----------

The base revision's hold at FF is +9.7 ps (9.69 in func and in shift),
0.3 ps under the block's 10 ps that release 1.3 holds from release 1.2 for
the chip's flat timing (plan, Hold margin). Sign-off still passes, since its
limit is the specification's 8 ps of hold uncertainty, which is already
taken. Thirteen ends read under 10.5 ps at FF, three under 10.0, and every one
is a host write data register of entry 0 or 1 behind its ``host_wdata``
input and one hold cell. The worst is ``host_wdata[136]``.

We read that path in the layout tool on the ECO stage's own extraction and
constraints: it gives +16.4 ps there, against +9.7 in sign-off. Of the
6.7 ps between them, 4.4 ps come from the register that the port budgets
count from (the register nearest the mean clock arrival, which each tool
picks on its own timing): sign-off's reference is clocked at 129.3 ps at
FF, the layout tool's at 133.7 ps, so every input's minimum delay starts
4.4 ps earlier in sign-off. The capturing register's clock comes 2.2 ps
later in sign-off (144.0 against 141.8 ps) and the data path 0.1 ps sooner.
The ECO stage repairs every end to 13 ps, which leaves port ends 3 ps
short once both differences add up. The cure that follows from this is a
larger hold margin for the ends of input ports alone in the ECO stage, for
example by tightening the minimum input delays of a copy of the constraints
by the measured 6.7 ps for the hold repair only. It was not run, since a new
layout of both revisions and a new release run did not fit in the time of
this run's session.

Not checked here: ``make views`` and ``make read-views`` on this run's
layouts (run v1 built and read them on the same DEFs in another clone).
